Top-level testbench
===================

The top-level testbench runs ``modem_top`` in Verilator with four DQPSK
carriers on both antennas, four telemetry inputs and both transmit channels,
and compares every unit boundary of the receive chain, the RS422 outputs and
the transmit pins with the bit-exact model. The bench drives the design only
at its pins. It configures the modem through the maintenance port, its
transceiver model answers the SPI sequencer on the control port and drives
the LVDS pairs (PN-9 while the sequencer holds it in its test mode, sample
words otherwise), and the telemetry inputs and telecommand outputs are RS422
pins.
Internal signals of ``modem_top`` are read, never driven, to feed the model
stages and to time the checks.

The bench has two halves. ``tb/top/tb_modem.sv`` holds the clocks, the pin
drivers, the maintenance port tasks and the scenario. ``tb/top/tb_modem_model.cpp``
links the model library through DPI. It builds the ground transmitters and
the channel, keeps one model stage per unit and compares as the run goes.

Stimulus
--------

Each carrier has its own ground modulator (model, fixed policy) and its own
path to each antenna in the model channel. Carrier 0 sets the noise at an
Eb/N0 of 20 dB, and all four carriers have equal power at a total rms of 0.25
of full scale.

.. list-table::
   :header-rows: 1

   * - Carrier
     - Centre
     - Rows R
     - Offset
     - Drift
     - Symbol rate offset
     - Antenna 1 against antenna 0
   * - 0
     - -9 MHz
     - 8
     - +2.1 kHz
     - +300 Hz/s
     - +35 ppm
     - 0.85 samples later, -2 dB, 40 degrees
   * - 1
     - -3 MHz
     - 8
     - -1.7 kHz
     - -200 Hz/s
     - -25 ppm
     - 0.85 samples later, -3 dB, 110 degrees
   * - 2
     - +3 MHz
     - 8
     - +0.9 kHz
     - +150 Hz/s
     - +15 ppm
     - 0.85 samples later, -4 dB, 180 degrees
   * - 3
     - +9 MHz
     - 10
     - -2.6 kHz
     - -400 Hz/s
     - -45 ppm
     - 0.85 samples later, -5 dB, 250 degrees

Every carrier runs at 2 Msym/s. Carrier c also reaches antenna 0 0.3c
samples late. Carrier 3 uses R = 10 because it carries the command frames,
and a command with two writes needs 32 + 2 x 48 = 128 payload bits, more
than the 106 of R = 8.

Data frames carry random payloads. Every seventh frame of each carrier
(frame number mod 7 = 3) is sent with its CRC word XORed with 0x0811, so the
frame crosses the air intact and fails its CRC at the receiver. In the
middle of every millisecond of traffic (and of every shorter traffic span)
the bench also replaces 800 sample words (25 us, 50 symbols) with
full-scale noise. It sends no burst while a command frame is on its way, so
that every command arrives. Such a burst corrupts about 12 consecutive coded bits in every
interleaver row of the frame it hits on every carrier, more than the
Viterbi decoder repairs, or breaks the frame's sync. Neither kind of frame
may reach an RS422 output.

The telemetry inputs run at 2 MHz, 1 MHz, 500 kHz and 250 kHz. Input i stops
its clock for 4 + i us after every 48 bits. Inputs 0 and 1 share modulator 0
(the reset value of ``TM_ROUTE``) and together offer 3 Mb/s, while one R = 8
frame leaves every 88 us (1.2 Mb/s). The sender therefore waits for room in
the modulator FIFO, the telemetry buffers fill and whole frames are dropped,
which shows as gaps in the sequence numbers that reach the modulator. The
bench reads ``TM_BUILT`` of input 0 at the end and requires a nonzero drop
count. The loop-to-ctrl direction is not held up, because the telecommand
outputs run at 10 Mb/s and empty a buffer faster than frames arrive.

The 40 MHz reference and the 128 MHz data clock come from one oscillator, as
the specification assumes. Its error drifts as 30 + 20 sin(2 pi t / 4 ms)
ppm, and the data clock keeps its own phase.

Configuration
-------------

While the sample port trains after power-up, the bench writes these
registers through the maintenance port. It then restarts every unit datapath
with one ``UNIT_RESET`` write (0x003FFFFF), so that each model stage starts
with its unit.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Value
   * - 0x1001 + 0x100 n
     - down-converter n ``FREQUENCY``
     - 0xB8000000, 0xE8000000, 0x18000000, 0x48000000 for carrier n mod 4
   * - 0x2005 + 0x100 n
     - demodulator n ``SOFT_SHIFT``
     - 5 (four carriers share the port)
   * - 0x3001 + 0x100 c
     - decoder c ``ROWS``
     - 8, 8, 8, 10
   * - 0x4001, 0x4101
     - modulator ``ROWS``
     - 8
   * - 0x4002, 0x4102
     - modulator ``FREQUENCY``
     - 0xD8000000 (-5 MHz), 0x20000000 (+4 MHz)
   * - 0x0200
     - ``TM_ROWS``
     - 8

Every other register keeps its reset value. A maintenance access takes
about 152 us (14 bytes at 921,600 baud), so configuration ends about 4.2 ms
into the run.

Checks
------

Each model stage takes exactly what its RTL unit took, sampled at the
unit's clock edge, and follows the unit's resets. The outputs of the two are
queued and compared in order.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Model input
     - Compared
   * - LVDS pins to down-converters
     - words sent on the pins
     - every word reaching the down-converters was sent, in order. Words
       may be skipped only within 3 us of a reset or a change of the
       transceiver mode. The words sent before each start of the test mode
       are dropped from the check, because the port passes none of them.
   * - Down-converter outputs
     - ``Ddc`` on the words and indices at the down-converter inputs
     - all 48 bits of every output
   * - Soft bits
     - ``Demod`` on the words the demodulator accepted, with ``hold``
     - value, first flag, index, amplitude and lock of every soft bit, and
       the skip flag of every symbol
   * - Decoder output
     - ``Decoder`` on both antennas' soft-bit ports, cycle by cycle
     - every word of every frame
   * - RS422 outputs
     - data frames of the model decoder
     - every payload bit, in order. The frame must also be a good frame
       sent on that carrier, later than the one before.
   * - Telemetry into the modulators
     - bits sent on the RS422 inputs
     - header (input, type 0, sequence), payload and CRC of every frame
   * - LVDS transmit pins
     - ``Modulator`` given the same input frames in the same frame slots
     - both 12-bit rails of both channels, every sample while the port is
       trusted, after alignment

A down-converter keeps its filter line through a reset and may or may not
write the samples in flight into it, so its first 12 outputs after each
reset are not compared. The demodulator model is fed with the words the RTL
demodulator took, so the chain stays exact after them.

The transmit model is aligned on the first 16 pin samples that are not all
zero, searched within 400 samples of the position that the modulator's
output count predicts. The bench realigns after every modulator restart and
after every spell of the port out of trust. The modulator reads a frame at
the start of the frame before the one it fills, so the bench numbers each
frame read from its input by the modulator's output count at that moment
and hands it to the model for the same frame slot. Right after a restart
the modulator builds frame 0 at once and reads the input for frame 1 as soon
as frame 0 is built, about 45 samples later and well before the 64 idle
symbols end, so a read within the first 20 samples fills frame 0 and any
other read before sample 512 fills frame 1.

Resets and exempt frames
------------------------

Three command frames on carrier 3 reset one domain each. Each carries a
write to ``DOMAIN_RESET`` and then a write to a unit in that domain, which
the bridge holds while the domain is in reset and performs as soon as it is
released.

.. list-table::
   :header-rows: 1

   * - Counter
     - Writes
     - Expected
   * - 1
     - ``DOMAIN_RESET`` = 2 (dsp), modulator 0 ``CODE`` = 0x00C0FFEE
     - executed
   * - 1 (late copy)
     - modulator 0 ``CODE`` = 0xBAD0BAD0
     - refused by the counter rule
   * - 2 (bad CRC)
     - modulator 0 ``CODE`` = 0x0BADC0DE
     - dropped by the decoder
   * - 2
     - ``DOMAIN_RESET`` = 4 (loop), decoder 1 ``CONTROL`` = 0x5B
     - executed
   * - 3
     - ``DOMAIN_RESET`` = 1 (rx), sample port ``CONTROL`` = 1
     - executed, then the port retrains

After the rx reset the sequencer's relock writes TEST_MODE, and the
transceiver model sends PN-9 exactly while that register holds 0x01. The
bench then holds antenna 1's four demodulators
(4 to 7) in reset for 10 us while all eight are locked, which is review case
S5. It writes 600 to ``UNIT_RESET_TIME`` and 0xF000 to ``UNIT_RESET`` and
checks the following:

* each of the four is held in reset for 899 to 901 loop cycles (10 us is
  900)
* antenna 0's four demodulators keep ``sb_lock`` high in every loop cycle
  from before the write until the last of the four has locked again
* each of the four locks again within one frame of the specification's
  length (1,094 symbols, 547 us at 2 Msym/s). The bench prints the time
  and whether it was within one of its own frames (88 us at R = 8)
* every decoder's ``STATUS`` shows both antennas usable afterwards
* every decoder's ``FRAMES_GOOD`` has grown by at least 4 after a further
  450 us of traffic

The decoder frames and the RS422 frames are compared with the model
throughout, and this reset opens no exempt window, so every data frame that
the model decodes must reach its RS422 output. The model decoder is fed the
same soft bits, so it pairs the antennas by the same rules and the
comparison also checks the pairing after the reset. Finally the bench
reads back ``CODE``, ``CONTROL``, ``COMMAND_COUNTER`` (0x00010003) and
``COMMAND_STATS`` (three executed, one refused).

The model stages follow every unit and domain reset, so the decoder frames
are compared across the resets with no exemption. Only the RS422 check has
exempt frames, because a loop reset flushes the loop-to-ctrl FIFO and the
telecommand path drops data frames while the port is not trusted. A window
opens when a domain reset is seen and closes 30 us later, or for the rx
reset 30 us after the port is trusted again. A frame of the model decoder is
exempt if it was waiting for its RS422 output when a window opened, or was
decoded while a window was open, or was waiting when its own decoder was
reset. An exempt frame may be missing from the RS422 output, but if it
appears it must match and keep its order. A frame that is not exempt and has
not appeared 60 us after the model decoded it is counted as lost. A frame of
more than 300 payload bits gets the decoder's budget, its line time at 10
MHz and 60 us instead (398.4 us at R = 59), because the model decodes a
frame as its last symbol arrives and the decoder up to its budget later.

With ``+board_reset`` (the long test) the bench also pulses ``rst_n`` in
mid-traffic. The board reset clears every register, so the bench stops the
telemetry clocks first, drops the model stages, checks that the identity
reads back and the down-converter frequency and command counter are cleared,
configures again and restarts the stages as at power-up. Frames decoded
between the board reset and the restart are not compared.

Resets alone
------------

Three options run one reset, or one kind of maintenance traffic, at a time
while every carrier and both transmit channels carry traffic. They all use
``+quick``, so no command frame and no domain reset of the default
scenario runs beside them, and they run no noise burst while a reset or an
update is watched, so that every frame that is lost is lost to the reset.
The first watch starts 300 us after the burst of the first traffic period,
when the decoders have recovered from it.

Bench accesses on the register bus
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A request from the maintenance pins cannot be placed in a chosen ctrl
cycle, because its bytes are sampled by the port's own oversampling. For
the accesses that must start in the first cycle after a reset, the bench
drives the register bus itself, as ``test-top-flash-update`` does. It forces
the maintenance port's request, write flag, address and data inside
``ctrl_top`` while the port is idle, offers the request from the falling
edge of the chosen ctrl cycle, and releases the lines once the bus reports
the access done. An access that ends with a bus error or takes 1,000
cycles counts as failed, unless the bench expects the error.

Unit resets
^^^^^^^^^^^

With ``+unit_resets=letters`` the bench writes 600 to ``UNIT_RESET_TIME``
(10 us) and resets the units that the letters name, one after another. The
letter ``a`` resets all 23 units in turn, each with the register of its
kind below (modulator m ``CODE`` takes 0x5EED0040 + m):

.. list-table::
   :header-rows: 1

   * - Letter
     - Unit
     - ``UNIT_RESET`` bit
     - Register written after the reset
     - Carriers that may lose frames
   * - ``d``
     - down-converter 1 (antenna 0, carrier 1)
     - 1
     - ``FREQUENCY`` (0x1101), 0xE8000000
     - 1
   * - ``m``
     - demodulator 6 (antenna 1, carrier 2)
     - 14
     - ``SOFT_SHIFT`` (0x2605), 5
     - 2
   * - ``k``
     - decoder 2
     - 18
     - ``ROWS`` (0x3201), 8
     - 2
   * - ``t``
     - modulator 1
     - 21
     - ``CODE`` (0x4104), 0x5EED0041
     - none
   * - ``p``
     - sample port
     - 22
     - ``CONTROL`` (0x0100), 1
     - all four

For each unit the bench first reads the register through the bus and
counts the ctrl cycles from the offered request to the rising bridge
request. It then writes ``UNIT_RESET`` through the bus and offers the write
so that its bridge request rises in the first ctrl cycle in which the
unit's reset request is low. The down-converter, demodulator, decoder and
sample port writes carry the value that the register already holds,
because another value would change the traffic that the model compares.
The bench therefore also checks the write where it reaches the unit, with
its offset and data. The modulator's ``CODE`` is unused in DQPSK and takes
a new value.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - Reset length
     - the unit's bit of ``unit_reset`` is high for exactly
       ``UNIT_RESET_TIME`` ctrl cycles
   * - First cycle
     - the bridge request of the write rises in the first ctrl cycle after
       the reset request has fallen, and the access ends without a bus
       error
   * - Landing
     - the unit sees the write strobe, with the offset and data written,
       at its first or second clock edge with its reset low. The request
       and the end of the reset leave ctrl in the same cycle and cross
       through synchronizers of equal depth, and the bridge's far side
       decodes for one cycle more, so the strobe comes at the second edge.
   * - Read-back
     - a bus read after it returns the value written
   * - Frames lost
     - counted on each RS422 output over the good data frames sent from
       the last frame delivered before the reset to the last one delivered
       700 us later. A carrier that the unit serves may lose
       ceil((T + 547 us) / P) + 1, with T the reset (10 us) and P the
       bench's frame period (88 us at R = 8, 106 us at R = 10), so 8 on
       carriers 0 to 2 and 7 on carrier 3. Every other carrier must lose
       none.
   * - Transmit
     - the port's ``TX_UNDERRUNS`` does not grow (except for a port
       reset), the reset modulator restarts and realigns once, every
       other channel neither restarts nor realigns (both realign after a
       port reset, whose transmit words stop), and every compared sample
       equals the model
   * - Relock
     - a reset demodulator locks again within 547 us

The frame limit applies the specification's rule that an upset in filter
and loop state costs at most the frame in flight and that the loops
reacquire within that frame. The frame there is one of the specification's
length, 1,094 symbols (547 us) at 2 Msym/s. The bench's frames are shorter,
so the reacquisition time is counted in its frames, and the frame in
flight is the one more.

A sample port reset drops the words in its receive FIFO, so the order list
of the sent words restarts when the port leaves reset, with 3 us of
settling. The transmit words stop while the port is in reset and the
transceiver still sees the port as trusted, so the transmit comparison
starts again 1 us after the reset ends.

Ports in reset
^^^^^^^^^^^^^^

In every run the bench counts, for each port of every unit, the transfers
that it takes while the logic behind it is in reset, and for a ready that
the unit drives, the cycles in which it is high. Each unit registers its
reset input once before its logic. The logic is therefore in reset from the
edge after the one at which its reset input is first seen, and an output
register is loaded under reset from that edge, so its value shows at the
edge after. An input port is checked at every edge whose previous edge saw
the reset, and an output port at every edge whose two previous edges saw
it. The sample port takes its reset straight into its logic and is checked
an edge earlier. The transfers near a reset that these rules leave out are
printed with each result.

.. list-table::
   :header-rows: 1

   * - Unit
     - Ports checked
   * - Down-converter n
     - output valid
   * - Demodulator n
     - input transfer, input ready, soft-bit valid
   * - Decoder c
     - frame output transfer
   * - Modulator m
     - telemetry input transfer and ready, sample output transfer
   * - Sample port
     - receive word transfer, transmit word transfer and ready
   * - Control domain
     - telecommand buffer input transfer and ready, telemetry sender
       output transfer

A port with no reset cycle in the run fails, so a check that did not run
does not pass. Every run has the restart of all units after configuration.

Control domain resets
^^^^^^^^^^^^^^^^^^^^^

The control domain has no reset of its own. It is reset with every other
domain by the power-on reset, which the board reset pin and a loss of PLL
lock assert. With ``+ctrl_resets`` the bench stops the telemetry clocks
after the first traffic period, drops the stage models as the board reset
of ``test-top-long`` does, and resets three times in a row:

.. list-table::
   :header-rows: 1

   * - Reset
     - Access from the first cycle after it
     - Expected
   * - ``rst_n`` low for 1 us
     - write of 4 to ``SPI_HALF`` (0x0303)
     - served, reads 4, and ``SPI_STATUS`` shows the initialization script
       running at word 0
   * - ``pll_lock`` forced low for 1 us, 22 us later
     - write of 0x200300 to ``FLASH_ADDRESS`` (0x0501)
     - served, reads 0x200300, ``FLASH_STATUS`` reads 0 and ``SPI_HALF`` is
       back at 3
   * - ``rst_n`` low for 1 us, 13 us later
     - read of ``BUS_ERRORS`` (0x000C), a word of the count bank
     - 0, where it read 1 before the reset after a read of the sample port
       while the rx domain was in reset

The first cycle is the one in which the voted ctrl reset has fallen, and
the bench offers each request from its falling edge. The three resets come
within 40 us, well inside the 500 us wait at the start of the
initialization script, so the transceiver sees one script and one relock
after them. The bench then configures the modem again, restarts the units
and the stage models, and runs the traffic period once more with every
check of the default run.

SPI script and flash update beside traffic
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``+maintenance`` the bench uses only the maintenance port pins. It
writes a script at word 16 of the script RAM, starts it and polls
``SPI_STATUS``:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 16
     - transfer: write 0xA5 to transceiver register 0x0123
   * - 17, 18
     - transfer and compare: read 0x0123, expect 0xA5 under mask 0xFF
   * - 19
     - wait 5 us
   * - 20
     - end

It then sends a single read of 0x0123 through ``SPI_SINGLE``. The
transceiver model expects exactly these three transfers in this order, and
the run requires ``SPI_STATUS`` idle with no compare error, word error or
refusal after each, word 20 reached, and the read data 0xA5 after the
script and after the single read.

The flash update follows the update order of the flash controller: erase
the preamble's sector and check that the slot is open, then for each body
page (0x200200 on) read the erased page into the page buffer, write two
words of it (3 and 127), program it, read it back into the buffer and
compare the two words, then write ``FLASH_FINAL`` with the page count and
check it, and program the preamble page (0xFFBD and 0xB3FF at words 15 and
16, the preamble 0xFFFFBDB3 at 0x20011D) last, after which the slot must be
closed. A page over the port takes about 20 ms, so each page carries only
two written words on a buffer of 0xFF. ``FLASH_ADDRESS`` is written only
when it changes. The flash model's slot must then equal the update byte for
byte, with no protocol error and no ignored command.
``test-top-maintenance`` programs one body page and
``test-top-maintenance-long`` eight.

The script and the update take about 7 ms with one body page. From before
the script to 100 us after the update, no carrier may lose a good frame
and neither transmit channel may restart or realign, and every stage
equals the model throughout.

Planted faults
^^^^^^^^^^^^^^

``make selftest-top-resets`` runs six plants, three at a time, and each must
fail its own check:

.. list-table::
   :header-rows: 1

   * - Plant
     - Run
     - Check that must fail
   * - ``late_access``
     - down-converter 1 reset
     - the write launched one ctrl cycle after the reset request ended
   * - ``unit_loss``
     - down-converter 1 reset
     - carrier 0 with its first frame after the reset taken as lost
   * - ``reset_port``
     - down-converter 1 reset
     - down-converter 0 output taken as a unit held in reset
   * - ``ctrl_access``
     - control resets
     - ``BUS_ERRORS`` expected to keep its count through the reset
   * - ``spi_script``
     - SPI script and flash update
     - the transceiver model expecting 0xA4 in place of the script's 0xA5
   * - ``flash_page``
     - SPI script and flash update
     - one expected byte of the body page changed

Faded antenna
-------------

With ``+fade=18`` antenna 1 of every carrier is 18 dB below antenna 0, and
with ``+dead`` it carries noise only. Both runs use an Eb/N0 of 5 dB, where
frames are lost, and 2.5 ms of traffic without the resets. The requirement
they check is that the combined decoder of each carrier loses no more frames
than the good antenna alone. The bench has two references for antenna 0
alone.

The independent reference is a second model receiver per carrier
(``Receiver`` with antenna 1 disabled), fed with antenna 0 of the sample
words at the down-converter inputs and started when the down-converters
restart. It has its own down-converter and demodulator, so it acquires on
its own. At 5 dB an antenna 0 demodulator takes 600 to 1,426 symbols to
assert lock for the first time after the restart, and frames that arrive
before lock are lost on whichever receiver locks later. Its count therefore
differs from the design's by a few frames in either direction, with the seed
and with changes to the demodulator, and the comparison measures the lock
timing of two receivers rather than the combining. ``test-top-fade`` and
``test-top-dead`` check against this reference.

With ``+port_reference`` the bench also runs a model ``Decoder`` per carrier
on the design's own antenna 0 soft-bit port, with an idle antenna 1 port,
cycled every loop cycle and restarted with the decoder under test. It sees
exactly the antenna 0 soft bits that the combined decoder sees, so the two
counts differ only by what antenna 1 adds or spoils. The run then checks
against this port reference instead and prints the independent reference's
count beside it. ``test-top-fade-port`` and ``test-top-dead-port`` are the
two runs with this option.

Either check fails if the modem decodes more than one data frame fewer than
its reference on any carrier. The allowance of one frame covers a frame at
the start that the reference may catch and the modem may not. The check
against the independent reference prints ``figure carrier<c>_frames_decoded
<n>`` and ``figure carrier<c>_frames_short <reference less modem> <=1`` for
each carrier. The port
check keeps the same allowance for the same start reason, although its
counts have been equal to the modem's in every run listed under Results.

``make selftest-top-port-reference`` runs the dead case with
``+port_reference +plant=port_drop``. The plant adds a third decoder per
carrier on both ports, with antenna 0 soft bits removed from 500 us to
1,000 us after the decoder restart, and the port check counts its frames in
place of the combined decoder's. This costs about five frames per carrier,
and the selftest passes only if the port check fails on at least one
carrier and the run ends with its summary line. Without the plant the same
run is ``test-top-dead-port``, which passes.

Command stream from two carriers
--------------------------------

With ``+handover`` carrier 2 runs at 125 ksym/s (``DECIMATION`` 4 on
down-converters 2 and 6), like the handover station, while carrier 3 stays
at 2 Msym/s. Right after the restart the ground station (carrier 3) sends
commands 1 to 4, each a single write of 0xC0DE0000 + counter to modulator 0
``CODE``. The handover station (carrier 2) sends a copy of command 2 and a
copy of command 3 with a bad CRC, which arrive about 1.7 ms per frame later.
The bench records every write that reaches modulator 0 ``CODE`` at its
bridge and requires exactly the four values in order. It then reads
``CODE`` (0xC0DE0004), ``COMMAND_COUNTER`` (0x00010004) and
``COMMAND_STATS`` (four executed, one refused, the late copy).

Full-length rates
-----------------

``make rate-runs`` runs the whole image with frames of the product's length
on every path at once, outside CI. With ``+rows=59`` every decoder,
modulator and ``TM_ROWS`` uses R = 59, so a frame carries 1,024 payload bits
and takes 1,094 symbols in DQPSK. ``+no_bursts`` leaves out the noise bursts
so that every frame on the air can be decoded, and ``+tm_half_ps=50000``
clocks all four telemetry inputs at 10 MHz, still with the stall of 4 + i us
after every 48 bits. Two inputs then offer each modulator about 10 Mb/s
against the 1.87 Mb/s that its frames carry, so every frame slot finds a
telemetry frame waiting. The telecommand outputs keep the reset value of
``TC_HALF`` (10 MHz). The target makes one run per mode, each with all
four carriers and both modulators in that mode at rate code 0, and one with
the modes mixed, three runs at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Carriers
     - Modulators
     - Traffic
     - Rate window opens after
   * - ``dqpsk``
     - DQPSK, 2 Msym/s
     - DQPSK
     - 7 ms
     - 1.5 ms
   * - ``cpfsk``
     - CPFSK, 2 Msym/s
     - CPFSK
     - 12 ms
     - 3 ms
   * - ``dsdqpsk``
     - DS-DQPSK, 2 Mchip/s, 8 chips
     - DS-DQPSK, 2 Mchip/s, 16 chips (the reset ``CODE_LENGTH``)
     - 36 ms
     - 9 ms
   * - ``mixed``
     - DQPSK, CPFSK, DS-DQPSK and DQPSK on carriers 0 to 3
     - DQPSK and CPFSK
     - 36 ms
     - 9 ms

With ``+rates`` the bench measures every path from the start of traffic
and checks it against the specification's figures at the end. Rates are
taken over a window that opens once every path has locked and closes with
the traffic. A frame rate is the number of frame events in the window less
one, divided by the time from the first to the last. The stated frame
period is (32 + 36R / b) symbol periods for b bits per symbol, which gives
the frame times of the specification (547, 1,078 and 4,376 us at R = 59).

.. list-table::
   :header-rows: 1

   * - Path
     - Measured
     - Passes when
   * - Sample port
     - words into the down-converters and words at the transmit pins per
       second in the window
     - both within 0.05 % of 32 MS/s
   * - Demodulators
     - symbols per second of each of the eight (soft bits with the first flag)
     - within 0.05 % of the symbol rate (2 Msym/s, or 2 Mchip/s divided by the
       code length)
   * - Decoders
     - frames decoded per second (good or bad CRC, at the engine), frames on
       the air in the window, ``frames_dropped``
     - within 0.5 % of the frame rate, at least 3 decoded and no fewer than
       the whole frame periods in the window less one, none dropped
   * - Decoder engines
     - the longest run of cycles out of idle for one frame, from the start of
       traffic
     - at most 20 loop cycles per decoded bit, 20 x 18R = 21,240 cycles
       (236 us) at R = 59, over at least 3 frames
   * - Crossing FIFOs
     - the highest level that each writing side saw, from the start of
       traffic, and the words refused to a writer that cannot wait
     - rx to dsp and the eight dsp to loop FIFOs below their 16 words and
       nothing refused, the loop to ctrl FIFOs below 256 words, the dsp to
       rx FIFO at most 16 words and the ctrl to dsp FIFOs at most 128
   * - Modulators
     - telemetry frames taken from the ctrl to dsp FIFO per second
     - within 0.5 % of the modulator's frame rate, so no slot sends a fill
       frame
   * - RS422 outputs
     - bit rate within each frame, share of the window with a frame on the
       line, and the time from a frame's last symbol (where the model
       decodes it) to its last bit on the output
     - bit rate within 0.1 % of 60 MHz / (2 x ``TC_HALF``), share at most
       one frame per frame period (one frame more than the window holds)
       and at least half that, time at most the decode budget plus the
       frame's line time plus 60 us (398.4 us at R = 59)

Every other check of the bench runs as usual, so the rate runs are also
bit-exact runs of full-length frames.

``make selftest-rate-runs`` runs a short DQPSK rate run with
``+plant=rates``, which halves every stated rate, the decoder budget and the
RS422 limits, doubles the frames expected in the window and takes every
FIFO depth as one word. It passes only if each of the 15 kinds of rate check
fails at least once.

Transceiver control port
------------------------

``tb/top/trx_spi.sv`` models the transceiver's side of the SPI port. It
keeps the 32,768 byte registers that the sequencer writes, answers reads
with a value that you set with ``set_read`` or else the last value written,
and drives its ``pn_mode`` output high while TEST_MODE (0x003F) holds 0x01,
the value that ``doc/units/spi_flash.rst`` assumes. The data pair model
(``tb/top/trx_model.sv`` in the relock and loopback benches, the transceiver
block of ``tb_modem.sv``) sends PN-9 only while ``pn_mode`` is high, so no
bench trains the port on a pattern that the sequencer did not ask for.
``trx_reset_n`` low clears the registers and so ends the test mode.

The model checks every transfer as it happens:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - Clock polarity
     - ``trx_sclk`` is not low when ``trx_csn`` falls or rises
   * - Clock phase
     - ``trx_mosi`` changes while ``trx_sclk`` is high (a change in the same
       instant as the falling edge is allowed), or less than 5 ns before a
       rising edge
   * - Rate
     - either half period of ``trx_sclk`` is shorter than 49 ns
   * - Framing
     - a select holds other than 24 rising edges. A select with no edge at
       all is counted and ignored, as a device would.
   * - Order
     - a transfer differs from the next line of the expected script, or
       comes after its end

An expected script has one transfer per line: ``W`` with a hex address and
value, or ``R`` with a hex address, where a ``+`` after the address lets the
line take one or more reads of that address (a polled compare). Lines
starting with ``#`` are comments. The relock bench reads
``tests/cases/trx_spi/relock_script.txt``, and ``tb_modem`` builds its
script from the scenario: the initialization write and STATUS poll, then a
PN-on and PN-off write at power-up, after the rx domain reset and, in the
long run, the same again after the board reset. Each bench fails if any
model check failed or a script line was not seen by the end of the run.

``test-trx-spi-model`` drives the model from its own master in
``tb/top/tb_trx_spi.sv``. In mode 0 at 10 MHz a script with a polled read
passes, and the model reports each of these drivers: modes 1, 2 and 3,
23- and 25-bit transfers, least significant bit first, a 12.5 MHz clock,
an extra transfer and two writes out of order. ``test-relock`` stops the
data clock for 50 us while the initialization script waits, and the
sequencer still sends its transfers in order afterwards.

PRBS loopback
-------------

``test-top-loopback`` checks the bit-error counter through the whole receive
chain without a channel. Modulator 0 sends PRBS frames (``MODE`` 0x20,
``ROWS`` 8) at -5 MHz, ``LOOPBACK`` feeds its samples to antenna 0,
down-converter 0 is tuned to the same frequency, and decoder 0 runs with
antenna A alone and the counter on (``CONTROL`` 0x59). The bench reads the
counter over the maintenance port, ``BER_BITS`` first.

The RTL cannot insert bit errors, so the bench flips payload bits in the
modulator itself. It forces ``plain`` in ``mod_frames`` for one bit,
ahead of the CRC and the coder, so the frame leaves with a good CRC and
the checker at the far end sees exactly that bit wrong. A bit is named by
its PRBS frame and its place among the frame's 106 payload bits, counted
at the modulator. The bench counts each group of errors from the first
payload bit of the next frame, and it reads the counter four frame periods
after the last flip.

.. list-table::
   :header-rows: 1

   * - Step
     - Payload bits flipped
     - ``BER_ERRORS`` expected
   * - checker locked, before any error
     - none
     - 0
   * - one error
     - bit 17 of a frame
     - 1
   * - two neighbours
     - bits 40 and 41 of a frame
     - 3
   * - both ends of frames
     - bits 0 and 105 of one frame, bit 60 of the next, bit 105 of the
       third
     - 7

The run also requires the checker to stay locked, no CRC error and no
failed maintenance access. ``selftest-top-loopback`` expects one error more
than planted (``+plant=off_by_one``) and must fail.

Smoke run at the pins
---------------------

``tb/top/tb_smoke.sv`` touches nothing but the ports of ``modem_top``, so
the same bench runs on the RTL and on the synthesized netlist. It keeps the
design's built-in training lengths, because the netlist has no parameters.
The transceiver model and its SPI model drive the sample port and answer
the sequencer as in the other benches. After the port is trusted the bench
sets up the PRBS loopback of ``test-top-loopback`` over the maintenance
port, waits for the checker of decoder 0 to lock and reads ``BER_BITS`` and
``BER_ERRORS`` after 12 more frame periods.

The run passes when the port is trusted, ``LOOPBACK`` reads 1, the checker
locks and stays locked, no error is counted in at least 960 bits after
lock, no frame has a CRC error, and the SPI model and the maintenance
master saw no error. The bench prints how often the telecommand outputs
changed but does not check their content. ``selftest-top-smoke`` tunes
down-converter 0 to +1 MHz, one carrier away from the modulator, and
must fail on the checker lock.

For the netlist run the JSON of ``test-fit`` is written as Verilog and
flattened by Yosys through its own ECP5 cell models (``common_sim.vh`` and
``ccu2c_sim.vh`` in ``yosys-config --datdir``/ecp5) into single-bit gates,
flops and 16-word RAMs, which Verilator then compiles. Every ``LUT4``,
``CCU2C``, ``TRELLIS_FF`` and ``TRELLIS_DPR16X4`` of the mapped netlist is
simulated with the behaviour of its Yosys model. The design's RTL is not
read. The steps are chosen so that the function at every flop, RAM and pin
stays as the models define it:

.. list-table::
   :header-rows: 1

   * - Step
     - Effect
   * - ``read_verilog`` of the written netlist, with the open carry-out
       ends of the flow left unconnected
     - the same cells and nets as the JSON
   * - ``hierarchy``, ``proc``
     - one module per parameter set of each cell model. A ``LUT4`` becomes
       its tree of multiplexers over ``INIT``, a ``TRELLIS_FF`` a flop with
       the enable, set or reset and initial value of its parameters
   * - ``flatten``
     - every model instance and the design's hierarchy inlined
   * - ``techmap``, ``opt_expr -mux_bool -fine``
     - single-bit cells, and multiplexers and gates with constant inputs
       folded by Boolean identities (a multiplexer between 0 and 1 becomes
       its select, for example)
   * - ``opt_clean -purge``
     - wires with no reader and logic that reaches no flop, RAM or pin
       removed. The flops of the ``TRELLIS_FF`` models are marked to be
       kept, and their count must equal the number of ``TRELLIS_FF`` cells
   * - ``rename -hide``, ``splitnets``
     - internal names shortened and vectors split into bits, so that
       Verilator sees no false loops through the bits of one vector

No step merges equal cells (``opt_merge``), moves logic into flops
(``opt_dff``) or maps it again (``abc``), because the first would merge the
three copies of every triplicated register. The cells that Yosys models
only as black boxes, and the I/O and clock primitives, take bench models:

.. list-table::
   :header-rows: 1

   * - Primitive
     - Model
   * - ``DP16KD``
     - ``tb/top/ecp5_netlist_models.sv``: widths 1 to 36, byte enables,
       the three write modes, synchronous output reset, chip select,
       ``INITVAL`` contents. Output registers are not modelled and stop
       the run.
   * - ``MULT18X18D``
     - the same file: the combinational product with ``SIGNEDA`` and
       ``SIGNEDB``. Any input, pipeline or output register stops the run.
   * - ``EHXPLLL``, ``DELAYF``, ``IDDRX1F``, ``ODDRX1F``, ``USRMCLK``
     - ``tb/io/ecp5_models.sv``, as in the RTL benches (ideal PLL clocks
       with lock after 64 reference edges, 25 ps delay steps)

The netlist is simulated without delays, and Verilator has two states, so
the run checks function only. ``make test-top-smoke-netlist`` builds the
netlist from ``$(BUILD)/flow/modem.json`` (30 minutes of synthesis when
that file is stale), and the two netlist steps and the Verilator build
print their progress. Verilator is given output splitting and builds its
C++ at ``-O1`` with four jobs. Each step's figures on the netlist of
a876302 were:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - netlist written from the JSON
     - 80 MB of Verilog, about 1 minute
   * - flattened through the cell models
     - 47 MB, 493,387 cells (266,219 multiplexers, 57,932 flops,
       150 ``DP16KD``, 140 ``MULT18X18D``, 192 RAMs), 7.2 minutes
   * - Verilator build
     - 173 MB of C++ in 243 files, 24.7 minutes (12.4 of them in
       Verilator itself)
   * - smoke run
     - 7 passed, 0 failed in 40.1 minutes, with the same log as the RTL
       run line for line (port trusted at 2450 us, checker locked at
       4061 us, 0 errors in 1590 bits)

The Verilog written by Yosys straight from the cells, with the models left
to Verilator, gave 683 MB of C++ that did not compile in 40 minutes. The
netlist runs about 2 us of design time per second against about 40 us on
the RTL, so the planted run of ``selftest-top-smoke-netlist``, which runs to
its 8 ms limit, takes about an hour.

``test-netlist-models`` checks the block RAM model on a small design with
ROMs of 4, 9, 18 and 36 bits and a 4-bit RAM after ``synth_ecp5``. Every
word must read back, and ``selftest-netlist-models`` lays narrow words over
the parity bits and must fail. The multiplier model is checked only through
the smoke run itself.

Flash update and boot
---------------------

The flash tests use two models. ``tb/top/spi_flash.sv`` is a 128 Mbit
single-bit SPI flash with read (0x03), page program (0x02), 4 KiB and 64
KiB erase (0x20, 0xD8), status read (0x05), write enable (0x06) and write
disable (0x04). A program or erase without the write enable latch set is
ignored and counted, and so is every command but a status read while the
flash is busy. The latch clears when a program or erase ends. A program
keeps only the last 256 bytes sent, wraps within its page and can only
clear bits. Busy times are 20 us per page and 100 us per 4 KiB or 64 KiB
erase, far shorter than a real flash, so that the runs stay short. A power
cut during a program or erase applies the share of the page or sector that
the elapsed busy time covers, and ``take_snapshot`` gives the contents that
such a cut would leave without stopping the operation.

``tb/top/ecp5_boot_pkg.sv`` holds the boot model. It is a model of the
device's configuration from SPI flash, written from the ECP5 and ECP5-5G
sysCONFIG Usage Guide (the dual-boot and multi-boot sections) and the
bitstream layout that Project Trellis documents. It has not been compared
with a device. Its rules are:

#. At power-up the device reads from address 0. After ``PROGRAMN`` it reads
   from the boot address of the image that is running.
#. It looks for the preamble 0xFFFFBDB3 within 4,096 bytes of the start.
#. It follows a JUMP command to its address and searches again there.
#. It requires the LFE5U-85F ID code (0x41113043), a good CRC-16 (0x8005,
   from zero) after every frame and after the USERCODE, and ends at DONE.
   An unknown command, a missing preamble or a missing DONE fails the load.
#. After a failed load it follows the jump record in the last 256 bytes of
   the flash if one is there, and otherwise reads from address 0 again, as
   the flash controller chapter assumes. If that load fails too, no image
   is loaded.

Compressed bitstreams are not parsed. The reduced images of the tests have
the command layout of an uncompressed LFE5U-85F bitstream, 142-byte frames
included, but 15 or 33 frames instead of 13,294, behind the 256 bytes of
0xFF and the comment header that ``ecpmulti`` writes. Their USERCODE holds
0xB0 in bits 31 to 24 and the boot address bits 23 to 16 in bits 7 to 0, in
place of the configuration bits that carry the boot address in a real
image. The golden image sits at 0 and points at the primary slot, and the
primary points at itself.

``test-flash-boot-model`` runs both models with a station in the bench that
drives the flash pins itself, following the update order of the flash
chapter: erase the slot's sector, program every page but the preamble page,
read the slot back, program the preamble page. It checks the flash rules
above, boots a corrupted preamble, body and ID code, and then cuts the
update off after every step and halfway through every step. After every
cut the device must boot the old primary (before the first erase), the
golden image, or the new primary (after the last step). A cut after a
whole step must also leave no preamble in the slot ahead of a body that
fails to load, which the boot model would only reject through the CRC.
``selftest-flash-boot-model`` programs the preamble page first, builds the
new primary with its boot address at the golden image, and corrupts the
new preamble, and each must fail.

``test-top-flash-update`` runs the same update through the flash
controller in ``modem_top``. The bench writes the page buffer and the
controller's registers straight onto the register bus, forcing the
maintenance port's request lines inside ``ctrl_top`` while the port is
idle, because a page of 128 words over the port takes 19 ms. It records
the flash contents after every command and halfway through every program
and erase, and boots each of them afterwards. ``FLASH_FINAL`` is written first with
one page too few, which must leave it clear and the preamble page refused,
and then with the number of pages programmed. The bench also checks the
controller's refusals (a program in the closed slot, an erase of the golden
sector, the preamble page without ``FLASH_FINAL``, a program past the
slot), the 1 ms ``reboot_n`` pulse of ``FLASH_REBOOT`` and the image that
the reboot loads, and a primary whose body is corrupted afterwards. Last,
it resets the board during a page read, which must raise ``flash_csn`` at
once, and reads ``FLASH_STATUS`` in the first cycle after the reset, which
must find the controller idle with the slot closed. The CI
run uses a 15-frame image of 10 pages, and ``test-top-flash-update-long``
a 120-frame image of 69 pages. ``selftest-top-flash-update`` plants the
preamble page first and a primary that points at the golden image.

Upset injection
---------------

With ``+inject`` the bench flips triplicated state while the scenario runs,
and its own checks decide whether any output changed. A single flip must be
outvoted before it reaches an RS422 output, a register read or a transmit
pin, so the run has to pass exactly as it does without the flips.

The flips need write access to flops inside the design, which the normal
bench does not have. ``tb/top/inject.vlt`` makes every flop of every copy
cell writable (``public_flat_rw``), together with the array of every
``dpram``. The injection bench is the same bench built with this file into
``build/verify_top/inject/``. It runs about twice as slowly, so the other
targets keep the normal build. Run with ``+inject``, the normal build finds
no copy bits and fails its listing check. The injection itself sits in
``tb/top/upsets.cpp``, which the flash update bench links as well (built
with ``-DUPSETS`` into ``build/verify_top/flash_update_inject/``), so that
the same walk runs while the flash controller programs its slot.

At start-up the bench walks Verilator's symbol table. Every flop in a scope
below an instance named ``tmr_copy0``, ``tmr_copy1`` or ``tmr_copy2`` is one
copy bit. These are the cells ``tmr_cell``, ``tmr_launch_cell``,
``dec_tmr_cell``, ``mod_frames_state``, ``ecc_scrub_copy``, ``sync_bit`` and
``reset_sync_copy``. The sample port's ``port_step`` copies hold no flops,
because their state sits in a ``tmr_reg``. The ``tmr_launch_cell`` copies
hold the launch registers of the domain reset requests (``ctrl_top``), of
the register bus and of the bridges, and the held accesses of the three
fan-outs (618 bits in all). A flop in a generate block named ``g_...[k]``
is also taken as a copy bit of copy k, although no such flop is left in the
RTL. A ``dpram`` directly inside an ``ecc_ram`` is a protected RAM, and so
is the array of ``count_bank``, which holds its own count. The
top-level instance name gives each copy its unit and clock, and a copy
whose instance is not in that table fails the run.

.. list-table:: Copy bits and protected RAMs
   :header-rows: 1

   * - Unit
     - Clock
     - Copy bits
     - Protected RAMs
   * - Down-converters
     - dsp
     - 888 (111 each)
     - none
   * - Demodulators
     - loop
     - 1,968 (246 each)
     - 8 cosine tables, 1,024 words
   * - Decoders
     - loop
     - 1,068 (267 each)
     - 4 deinterleavers, 2,048 words
   * - Modulators
     - dsp
     - 996 (498 each)
     - 2 interleavers, 512 words
   * - Control
     - ctrl
     - 4,284
     - 4 frame stores, the SPI script RAM, the flash page buffer, the count
       bank
   * - Sample port
     - rx
     - 279
     - none
   * - Top (reset synchronizers, fan-outs, hold)
     - all four
     - 1,065
     - none
   * - Total
     -
     - 10,548
     - 21

By clock the totals are 582 copy bits in rx, 2,292 in dsp, 3,384 in loop
and 4,290 in ctrl, as the bench listed them at commit 432d2d8. ``tb/top/check_inject_map.py`` reads the RTL for every
module instanced as a copy and fails if one of its flops is missing from the
access file, so a new copy cell cannot drop out of the list unseen. It also
fails on any flop in a generate block over three copies, because such a
flop has no ``tmr_copy<k>`` name and the bands and the region check would
miss it.

Each clock has its own shuffled list of its copy bits. Every
``+inject_period`` cycles of that clock the bench flips the next bit of the
list, walking round it again when it reaches the end. The flip is made on
the falling edge, so the voters see it for half a cycle and the copy reloads
the vote at the next rising edge. While any copy reset of the domain is
asserted the flip waits, and it is made in the first cycle after the
release. A flip in a reset synchronizer copy holds that copy of the whole
domain in reset for up to two cycles, so flips in one domain must stay far
more than three cycles apart. Every 16th flip of a domain also flips one bit
of a random code word, check bits included, in one of the domain's protected
RAMs, taken in turn. A run never flips the same word twice, because two
flips in one word before the scrubber reaches it are a double error, and it
stops at half of each RAM.

.. list-table:: Injection plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - ``+inject``
     - off
     - list the copy bits and flip them
   * - ``+inject_period=N``
     - 1000
     - cycles of each clock between flips
   * - ``+inject_seed=S``
     - ``+seed``
     - shuffle of the lists and choice of RAM words
   * - ``+inject_parts=P``, ``+inject_part=i``
     - 1, 0
     - walk only slice i of P of each shuffled list, so that P runs with one
       seed share the list
   * - ``+inject_ram_every=K``
     - 16
     - copy flips of a domain per RAM word flip (0 for none)
   * - ``+inject_record=file``
     - none
     - write the flip count of every copy bit and RAM for
       ``tb/top/inject_coverage.py``
   * - ``+inject_only=text``
     - none
     - keep only the copy bits whose name contains the text
   * - ``+inject_pairs``
     - off
     - flip the same bit in the next copy as well, which the vote cannot
       mask
   * - ``+spi_sequence``
     - off
     - after the first traffic span, send four single writes and four
       single reads through ``SPI_SINGLE`` and run the initialization
       script again from word 0, polling ``SPI_STATUS`` until it is done,
       then a second traffic span

The progress lines every 200 us add the flips so far per unit. At the end
the bench prints, per unit, the distinct copy bits flipped against the
total, and the words flipped in each RAM. Two checks join the bench's own.
Every unit must have copy bits, with none left without a clock. RAM words
must have been flipped, and the scrubbers' counts of corrected words must
then be nonzero, which shows that the flips land in the arrays. A datapath
reset clears a scrubber's count, so the bench reads every count at each
flip of its domain and adds up the counts across the resets.

``test-top-inject`` runs the scenario of ``test-top-short`` with a flip
every 100 cycles. The ctrl list is the longest for its clock (4,290 bits at
60 MHz). The 11.4 ms of the run give about 685,000 ctrl cycles, so a flip
every 100 cycles walks that list 1.6 times, while the loop and dsp lists are
walked about three and six times and the rx list about 25 times.

``make inject-top-all`` runs the injection in eight scenarios, three at a
time (``INJECT_ALL_JOBS``), and merges their records with
``tb/top/inject_coverage.py``:

.. list-table:: Injection scenarios
   :header-rows: 1

   * - Run
     - Scenario
     - Flip period
   * - ``short``
     - ``test-top-short``
     - 100 cycles
   * - ``modes``
     - ``test-top-modes`` (CPFSK on carriers 1 and 3, modulators in CPFSK
       and DS-DQPSK)
     - 40 cycles
   * - ``modes-ds``
     - ``test-top-modes-ds`` (DS-DQPSK on carrier 2)
     - 40 cycles
   * - ``handover``
     - ``test-top-handover``
     - 60 cycles
   * - ``lostclk``
     - ``test-top-lostclk``, the 100 us stop and relock
     - 60 cycles
   * - ``spi``
     - ``+quick +spi_sequence``
     - 60 cycles
   * - ``spi.focus``
     - the same, with ``+inject_only=ctrl.u_spi.`` (the sequencer's 351
       copy bits)
     - 7 cycles
   * - ``flash``
     - ``test-top-flash-update`` in the flash update bench
     - 60 cycles

A flip every 60 cycles walks the ctrl list once in 4.3 ms, so each of
these runs walks every list at least once. The two mode runs have 3 ms of
traffic after 4.2 ms of configuration, so they flip every 40 cycles, which
walks the ctrl list within 2.9 ms of that traffic. A transfer of the SPI sequencer
takes 144 ctrl cycles, which a flip every 60 cycles meets once or twice, so
``spi.focus`` flips the sequencer's own bits every 7 cycles while it runs.
The record of each run holds, per copy bit, its flips and its flips during
traffic (after the datapath restart that starts the traffic), and per RAM
the words flipped and the corrections counted. The merge passes only if
every run passes, every scenario (the part of a run's name before the dot)
flipped every copy bit of the full list, and every protected RAM took
flipped words. It prints the bits flipped against the bits listed and the
RAM words per RAM for each run.

``make inject-top-pairs`` shows that the flips reach the voters of every
kind of copy cell. It runs six quick runs side by side, each restricted with
``+inject_only`` to one kind (reset synchronizer copies, synchronizer copies,
the scrubber copies of the deinterleavers and interleavers, the modulator
frame state, the decoders and the control domain). Each runs with
``+inject_pairs``, a flip every 20 cycles and a RAM word flip after every
copy flip, and each must fail a check other than the injection's own. The
scrubber copies need the RAM flips, because a scrubber writes back only
after it has found a single error. With ``INJECT_PAIRS=`` on the make line
the same runs flip single bits and pass, so the target fails.

``make selftest-top-inject`` plants nine faults. A quick run flips bit 24
of the modulator 0 ``FREQUENCY`` register in copies 0 and 1 at once, as the
traffic starts. The vote then takes the wrong value, transmit channel 0 no
longer matches the model, and the selftest passes only if that check fails.
A second quick run (``+plant=ram_miss``) flips a spare word in place of
every RAM word, and the scrubber count check must fail. The selftest also
runs the access file check on a copy of ``inject.vlt`` without the
``sync_hold`` line, the same check on a copy of the RTL with an added
module that writes a flop inside a generate loop over three copies, and the
merge on a record with a bit never flipped, and each must fail. The merge
must also fail on two scenarios of which one leaves a bit unflipped, and on
a RAM without a flipped word. Last, ``tb/top/segment_cases.py`` writes a
golden segment record and two runs with three flips on demodulator 0 (see
below). The checks of the loop state and of the voted registers must pass
the run that loses no frame and fail the run that loses frames 5 to 7 after
a flip inside frame 5, where one frame is allowed.

Single registers and unprotected state
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three kinds of flop are not triplicated and are flipped one at a time in
segment runs. The register after each output voter (``tmr_out``) is loaded
from the vote in every cycle, so a flip there lasts one cycle, but that
cycle reaches a single consumer. The loop state of a demodulator (``tau``,
``step``, ``timing_integral``, ``phase``, ``freq``, ``lock_acc``,
``amp_acc``, ``lock_count``, ``tracking`` and ``lock``, 174 bits) and the
filter state of the demodulator and of its down-converter (the matched
filter's sample line and sums, the interpolator history, the mixer phase,
the CIC integrators and combs, and the FIR line and sums, 2,934 bits) keep
a flip until the loops or the data flush it. ``tb/top/inject_sites.vlt``
makes them writable in a build of its own (``build/verify_top/sites/``),
because public datapath flops slow both the build and the run.

.. list-table:: Segment run plusargs
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - ``+sites=kind``
     - none
     - flip single registers of one kind: ``voted``, ``loop`` or
       ``filter``
   * - ``+sites_unit=n``
     - 0
     - demodulator n and down-converter n for the loop and filter kinds
   * - ``+sites_sample=k``
     - 0
     - 0 takes every bit, a negative value one random bit of each
       register, a positive one k random bits
   * - ``+sites_parts=P``, ``+sites_part=i``
     - 1, 0
     - flip only slice i of P of the shuffled list
   * - ``+sites_start=us``, ``+sites_gap=us``
     - 1000, 300
     - first flip after the datapath restart, and the time between flips
   * - ``+sites_dry``
     - off
     - log the same registers at the same times without flipping them
   * - ``+sites_record=file``
     - none
     - write the flips, the output counts at each flip, the frames sent,
       the frames on each RS422 output and on the antenna 0 port, and the
       lock changes of every demodulator

Each flip is made on the falling edge of its register's clock, and the
output counts (RS422 frames unlike the model's, transmit samples of either
channel, telemetry frames, unknown, bad-CRC and out-of-order frames on an
output) are taken right after it. ``+port_reference`` runs the model
decoder on the antenna 0 port, which shows what the flipped demodulator
alone delivers, because the combined decoder can ride on antenna 1.

``tb/top/upset_segments.py`` compares each run with a golden run of the
same scenario made with ``+sites_dry``. A good frame is lost if the golden
run delivered it on its RS422 output (or on the antenna 0 port) and the
run with flips did not. A lost frame is charged to the last flip made
before the frame left the demodulator, taken as 5 us after the ground sent
its last symbol. The ground sends frame n from the time at which it queues
frame n + 1, since it queues a frame as the previous one starts.

The rule for the loop and filter state allows the frame in flight, that is
one frame on the flipped demodulator's carrier. It allows two frames if the
flip lands within one marker (32 symbols, 16 us at 2 Msym/s) either side of
a frame's start, because the flip then meets the end of one frame and the
marker that the decoder needs for the next. If the flipped demodulator's
lock falls in a segment where the golden run's does not, it must rise again
before the allowed frames have left the demodulator. A flip that breaks
either rule is listed as a breach. A single register after a voter changes
an output if any carrier loses a frame that the golden run delivered, or if
an output count grows in its segment by more than the golden run's. An
output count that keeps growing into the next segments is charged to the
first one only, so that later flips are not blamed for it.

``make inject-top-segments`` runs the segments in three parts per list, three
runs at a time, with the golden run of each scenario taking the longest
list's times:

.. list-table:: Segment runs
   :header-rows: 1

   * - Kind
     - Scenario
     - Sites
     - Gap
   * - loop, demodulator 0
     - ``+quick +port_reference``, four DQPSK carriers
     - all 174 bits
     - 264 us, three 88 us frames
   * - filter, demodulator and down-converter 0
     - the same
     - 200 random bits of 2,934
     - 264 us
   * - loop, demodulator 1
     - ``+quick +modes=qfqf +tx_modes=fs +port_reference``, CPFSK on
       carrier 1
     - all 174 bits
     - 320 us, two 160 us frames
   * - filter, demodulator and down-converter 1
     - the same
     - 200 random bits of 2,934
     - 320 us
   * - voted
     - ``+quick``
     - one random bit of each of the 233 registers (1,344 bits)
     - 200 us

The target fails if any loop or filter flip breaks the rule, or if any
voted flip changes an output. Its summary per register group gives the
flips, the worst frames lost on the carrier and on the antenna 0 port, and
the breaches.

Modes and rates
---------------

By default every carrier and both modulators run DQPSK at 2 Msym/s. The
plusargs below change this for one run, and the model's ground transmitters,
stage models and modulator models follow them:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+modes=qfsq``
     - mode of carriers 0 to 3 on both antennas, ``q`` DQPSK, ``s``
       DS-DQPSK, ``f`` CPFSK
   * - ``+rate=c``
     - rate code of every carrier, 2 M / 2^c symbols or chips per second
   * - ``+tx_modes=fs``
     - mode of modulators 0 and 1, the same letters
   * - ``+tx_rate=c``
     - rate code of both modulators
   * - ``+chips=n``
     - code length of every DS-DQPSK carrier, 1 to 32, 8 by default
   * - ``+code=h``
     - code of every DS-DQPSK carrier in hexadecimal, bit j chip j, B2 by
       default
   * - ``+min_frames=n``
     - RS422 frames each carrier must deliver equal to the model, in place
       of the default 3 (``+quick``) or 15

Carrier 0 should stay DQPSK, because the channel sets its noise from the
information rate of carrier 0. A DS-DQPSK carrier on carrier 0 would leave
the other carriers 9 dB below the stated Eb/N0.

After the DQPSK setup of the Configuration section the bench writes only
the registers that differ, since every access takes about 150 us:

.. list-table::
   :header-rows: 1

   * - Setting
     - Registers written
   * - rate code c not 0
     - ``DECIMATION`` = c on all eight down-converters
   * - carrier in CPFSK
     - demodulator ``MODE`` = 2 on both antennas, decoder ``CONTROL`` =
       0x47 (one bit per symbol) and ``ACQUIRE`` = 3
   * - carrier in DS-DQPSK
     - demodulator ``MODE`` = 1, ``SOFT_SHIFT`` = 6 plus one for every
       doubling of the code above 8 chips (8 at 32 chips), ``CODE`` and,
       for a code of other than 8 chips (the reset value), ``CODE_LENGTH``
       on both antennas, decoder ``SCALE`` = 8
   * - modulator not in DQPSK at rate 0
     - modulator ``MODE`` with the mode and the rate code, the reset
       ``CODE`` (0x0F35A6C9) and ``CODE_LENGTH`` (16)

These are the values of the model's ``carrier_for`` with four carriers
sharing the port. The despread sum is not divided by the code length, so
the bench and its model raise the soft shift with the code. The command frames of the full scenario rewrite
modulator 0 ``CODE``, so run the modulators in DS-DQPSK only with
``+quick``.

A 32-chip symbol lasts 16 us at 2 Mchip/s, so a frame of carrier 2 takes
about 0.9 ms and ``test-top-modes-ds32`` asks for one frame per carrier in
4 ms of traffic.

The transmit model finds the frame slot a modulator fills from its output
count, with the symbol period 16 x 2^rate samples, times the code length
when spread, and the frame length of the mode. Telemetry frames reach a
slow modulator at its own pace, so a modulator in DS-DQPSK with 16 chips
takes about 1.4 ms per frame and the short runs need 3 ms of traffic for
the second input of each modulator to send a frame.

Pair slip
---------

With ``+slip_pair=k`` the bench delays data pair k by ``+slip_bits=n`` bit
slots (1 by default) from the end of the first traffic period on, in
normal and in PN test mode, as a sampling point one bit off would. The
other pairs and the frame pair are unchanged. ``tb/top/trx_model.sv`` has
the same slip as its parameters ``SLIP_PAIR`` (off at -1), ``SLIP_BITS``
and ``SLIP_AT_PS``.

The run then expects, with the exempt window open throughout:

1. The port leaves the trusted state within 25 us of the slip, the port's
   bound of three 256-word windows (24 us) plus the bench's 1 us step.
2. No word that was never sent reaches the down-converters from 2 us after
   the detection, when the receive FIFO has drained, to the moment the port
   is trusted again. The unsent words before that are counted and printed.
3. The sequencer relocks the transceiver (``TEST_MODE`` written 0x01 and
   then 0x00) and the port is trusted again within 5 ms, with ``STATUS``
   showing no slip and ``LAGS`` showing pair k one bit late.
4. After 30 us more, every check of the default run holds again: sample
   words in order at the down-converters, every stage equal to the model,
   and at least 3 good frames per decoder counted across and after the
   slip.

The transceiver sends the same PN-9 sequence on every data pair in step,
as the port's pair alignment assumes (``doc/units/io.rst``, Pair
alignment), so the slipped pair stays slipped in test mode and training
must take it one bit late.

Lost data clock
---------------

With ``+rxclk_stop_ns=n`` the bench stops the data clock at the end of the
first traffic span for n ns and restarts it ``+rxclk_phase_ps=p`` later than
its old phase would give. The clock stops low at its next rising edge and
returns with a rising edge. The transceiver's bit slots pause with the
clock and go on where they stopped, so the frame pair keeps its pattern.
The ground stations keep sending, so the model channel draws one sample word
for every four missing periods and sends none of them. With
``+rxclk_stop_in_frame=c`` the bench first waits for RS422 output c to start
a frame and stops the clock at once, so the loss is declared about 4 us
into that frame (10.6 us long at R = 8).

A stop of 4.5 us or more must be handled as a lost clock. The bench expects
one more PN-on and PN-off pair from the SPI sequencer, opens the exempt
window at the stop and closes it 30 us after the relock, and checks the
following:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - Detection
     - ``trx_tx_en`` falls within 1 ms of the first missing rising edge,
       and the rx reset request rises 4 us to 4 us plus 7 ctrl cycles after
       the last change of the activity flag. The 7 cycles are the two
       synchronizer flops with the sampling phase and the monitor's state,
       request and launch registers.
   * - Transmitter
     - ``trx_tx_en`` is low in every ctrl cycle from the rx reset request
       until ``pn_ok`` rises again after the port has dropped it
   * - RS422 outputs
     - in the same span each output sends the bits left of the frame on
       its line when the loss is declared and then has no clock edge and
       its data line high, and no frame on any output is cut short from the
       stop until the frames lost are counted. On an output that was idle
       at the loss, a frame whose first clock edge comes within 200 ns of
       it (four half bits at 10 MHz) was loaded before the outputs stopped
       and counts as on the line
   * - Relock
     - ``trx_tx_en`` is high again within 5 ms of the restart, after
       exactly one PN start by the sequencer and with ``pn_ok`` seen low in
       between, and the port ``STATUS`` reads PN passed, frame locked,
       trusted and not training at the end
   * - Demodulators
     - ``loop_hold`` is high when the clock returns. Each demodulator's
       first soft bit after the hold is unlocked, because a held
       demodulator starts from its reset state, and it is locked again
       within 547 us of the relock (one frame of the specification's
       length)
   * - Configuration
     - the 25 registers written under Configuration, and the sample port
       ``CONTROL`` (1), read back over the maintenance port after the
       traffic, and ``CLOCK_EVENTS`` grown by one loss and one relock
   * - Traffic
     - every check of the default run, with the stages compared throughout
       and every non-exempt frame of the model decoder on its RS422 output
   * - Frames lost
     - at most ceil(T / P) + 1 per carrier

A frame is counted as lost when it was sent with a good CRC, is not a
command frame, and its sequence number lies between the last frame on the
carrier's RS422 output before the stop and the first one after the relock
without having appeared. On a carrier with no frame after the relock, every
such frame sent since the stop is lost. T runs from the stop to the relock,
when the demodulators are released, and P is the carrier's frame period (88
us at R = 8, 106 us at R = 10). The limit is the number of frames that can
be on the air during T, so the loops must reacquire within the frame in
flight. The specification gives no figure of its own for frames lost to a
declared loss, and for a stop below the threshold it also allows the frames
that start while the demodulators pull in again (Lost clock and relock), so
the limit is stricter than the specification there. Each carrier's count is printed as ``figure
carrier<c>_frames_lost <n> <=<limit>``.

A stop of 3.5 us or less is below the monitor's threshold and must pass
unnoticed. The rx reset request must stay low, ``trx_tx_en`` high, the
sequencer must send no PN start and ``CLOCK_EVENTS`` must not change. The
frames lost are counted as above with T the stop itself, and the
configuration is read back. A stop between the two fails the run, because
whether the flag stands still for 4 us then depends on where the stop falls
against its 125 ns half period.

``make selftest-top-lostclk`` runs the 100 us stop with three planted
faults. With ``+plant=tx_enable`` the checks see ``trx_tx_en`` high
throughout, and the transmitter check must fail. With
``+plant=relock_config`` the bench writes down-converter 1 ``FREQUENCY``
with bit 0 flipped after the relock, and the read-back must fail. With
``+plant=tc_finish`` each frame on the line at the loss is allowed one bit
fewer than it has left, and the RS422 outputs check must fail.

``make selftest-known-misses`` runs the 1 us stop with
``+plant=clock_all_lost``, which removes every frame of carrier 0 after the
stop from the output record, and the dead case with
``+plant=decoded_short``, which takes one frame off the count of carrier 0.
The test summary must fail each run on its listed figure
(``tests/known_misses.txt``).

One carrier and one event
-------------------------

With ``+single_carrier`` the ground sends one DQPSK carrier at 0 Hz in place
of the four carriers of the Stimulus section. Every down-converter stays at
frequency 0, so every decoder hears the carrier, and every decoder runs at
R = 4 (frames of 104 symbols, 52 us at 2 Msym/s, with 34 payload bits). The
bench scales the output of one ground modulator to the level that the far
transmitter's ``GAIN`` gives at each antenna, delays antenna 1 by a
fractional number of 32 MS/s samples, turns both by the carrier offset, adds
white Gaussian noise on each of the four rails and quantizes to 12 bits. The
symbol rate has no offset, and the two antennas are in phase. No noise burst
is sent. The values that you do not give are drawn from the seed:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
     - Default
   * - ``+gain0=g``, ``+gain1=g``
     - ``GAIN`` of the transmitter as antenna 0 and antenna 1 see it
     - 900, and 540 to 1260 drawn
   * - ``+delay1=d``
     - antenna 1 later than antenna 0, in samples
     - 0 to 2 drawn
   * - ``+offset_hz=f``
     - carrier offset
     - -8 to +8 kHz drawn
   * - ``+noise_lsb=s``
     - noise rms per rail in LSB
     - 10

With ``+event=e`` the bench waits until three frames have left RS422 output
0 after the restart of the datapaths, then a seeded 100 to 300 us more, and
then makes one event:

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
   * - ``silence0``, ``silence1``
     - the signal of antenna 0 or 1 is zero from the next sample word on,
       and its noise goes on
   * - ``ddc1_reset``
     - ``UNIT_RESET`` = 0x2 over the maintenance port, after 600 in
       ``UNIT_RESET_TIME``, which holds down-converter 1 (antenna 0 of
       decoder 1) in reset for 10 us
   * - ``dsp_reset``
     - ``DOMAIN_RESET`` = 2 over the maintenance port, with the exempt window
       of a domain reset
   * - ``dsp_reset_marker``
     - the same write, timed so that ``rst_dsp`` rises a seeded 15 to 21 us
       after a frame starts on the air, while its marker reaches the
       decoders. The write leads the rise by 2,765 sample words (86.4 us),
       and a rise outside the window fails the run. Only the frame on the
       air at the rise is in flight

``+watch=us`` (1,000 by default) sets the traffic time after the event
before the frames are counted. ``+repeat=n`` makes a reset event n times,
each a seeded 100 to 300 us after the previous watch.

The bench decides which frames were in flight from the frames it sent. The
ground modulator takes the frames in order, and the bench notes the
modulator tick at which it takes the first marker symbol of each. Antenna
0 has no delay, so sample word n on the pins carries tick n. The frame on
the air at a moment is the last frame whose first tick is at or before the
last sample word sent on the pins. For a silent antenna the moment is the
word from which the signal is zero. For a reset, the frames in flight are
those on the air from the first to the last dsp cycle in which the bench
sees the reset (``rst_dsp_unit`` bit 1 or ``rst_dsp``) high. The few words
between the pins and the down-converters are not counted.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - Frames lost
     - after each watch, every good data frame that started after the last
       frame in flight and is due has reached every RS422 output, and at
       least 8 are due per output. A frame is due once the next frame has
       started and the decode budget, its line time and 60 us have passed
       (79.4 us at R = 4). The line lists each lost frame with its start
       against the event
   * - Silent branch
     - decoder 0 ``STATUS`` (bit 3 for antenna 0, bit 4 for antenna 1),
       read by the bench on the register bus every 1 us after the event
       and every 10 us once the bit has cleared, shows the silent branch
       unusable within 52 us of the event and in every read to the end of
       the watch
   * - Traffic
     - every check of the ``+quick`` run, with every stage equal to the model

The frames lost rule is that traffic loses at most the frames in flight.
It is stricter than the specification's rule for resets (Resets), which
also allows the frames that start while the demodulators lock or pull in
again. For the dsp reset these are the
frame on the air and the frame held for decoding, and for a silent antenna
or a unit reset the frame on the air, or two when a 10 us reset crosses a
frame start. A frame that starts after them had no symbol on the air during
the event, so a decoder that recovers within the frames in flight delivers
it.

The bound of 52 us for the silent branch is the length of the frame on the
air at the dropout, the one frame that the dropout may cost. You would
expect the decoder to stop counting on an antenna that carries no signal
before the next frame starts, so that the frames after it rest on the
good antenna alone. The bound applies to the branch state that ``STATUS``
shows, however the demodulator's lock detector behaves.

The bench also prints when each demodulator of the silent antenna first gave
a soft bit without lock, and after each watch the ``FRAMES_BAD``,
``SYNC_LOSSES`` and ``SYMBOLS_LOST`` of every decoder. Whether a unit reset
of one antenna costs frames depends on where the demodulator's timing
settles when it pulls in again, so ``test-top-ddc-reset-one`` resets
down-converter 1 three times with 800 us of traffic after each.

Running it
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Run
   * - ``make test-top-short``
     - the scenario above with 600 us of traffic after configuration and
       450 us after each reset, in CI
   * - ``make test-top-fade``, ``make test-top-dead``
     - antenna 1 18 dB down or dead against antenna 0 alone, in CI
   * - ``make test-top-fade-port``, ``make test-top-dead-port``
     - the same runs against the decoder on the antenna 0 port, in CI
   * - ``make test-top-handover``
     - the command stream from two carriers, in CI
   * - ``make test-top-smoke``
     - the smoke run on the RTL, in CI
   * - ``make test-top-smoke-netlist``
     - the smoke run on the netlist of ``test-fit``, outside CI
   * - ``make selftest-top-smoke``, ``make selftest-top-smoke-netlist``
     - the smoke run with down-converter 0 off tune, which must fail
   * - ``make test-top-long``
     - 3 ms of traffic, channel seed 2 and the board reset, outside CI
   * - ``make selftest-top-short``
     - a shortened run with a wrong expected RS422 bit (``+plant=expected``)
       and a wrong expected register value (``+plant=register``), each of
       which must fail
   * - ``make selftest-top-port-reference``
     - the dead run with antenna 0 dropped from the combined count
       (``+plant=port_drop``), which must fail the port check
   * - ``make test-top-inject``
     - the short run with a copy flip every 100 cycles, in CI
   * - ``make inject-top-all``
     - every copy bit flipped in each of eight scenarios (DQPSK, CPFSK,
       DS-DQPSK, handover, lost clock and relock, SPI sequence twice, flash
       update), merged, outside CI
   * - ``make inject-top-segments``
     - single registers after the voters and the loop and filter state of
       one demodulator flipped one per segment against a golden run, in a
       DQPSK and a CPFSK run, outside CI
   * - ``make inject-segments-alone SEGMENT_ALONE="kind.mode.index ..."``
     - each chosen site flipped alone with 2.4 ms after it, against the
       golden run of ``inject-top-segments``, outside CI
   * - ``make inject-top-pairs``
     - pairs of copies flipped together in six kinds of copy cell, each of
       which must fail, outside CI
   * - ``make selftest-top-inject``
     - a double upset, RAM flips that miss the arrays, an incomplete access
       file, a copy flop in a generate block, an uncovered bit, a scenario
       with an uncovered bit, a RAM without a flipped word and a segment run
       losing three frames (checked as loop state and as a voted register),
       each of which must fail
   * - ``make test-trx-spi-model``, ``make selftest-trx-spi-model``
     - the transceiver control port model against its own master, in CI,
       and two writes out of order, which must fail
   * - ``make test-top-loopback``, ``make selftest-top-loopback``
     - PRBS through the digital loopback with planted bit errors, in CI,
       and a count expected one too high, which must fail
   * - ``make test-flash-boot-model``, ``make selftest-flash-boot-model``
     - the flash and boot models with the bench station, in CI, and three
       planted faults, each of which must fail
   * - ``make test-top-flash-update``
     - the update through the flash controller with a 10-page image, in CI
   * - ``make test-top-flash-update-long``
     - the same with a 69-page image, outside CI
   * - ``make selftest-top-flash-update``
     - the preamble page first and a primary pointing at the golden image,
       each of which must fail
   * - ``make selftest-relock-transceiver``
     - the relock run expecting one more PN start than the sequencer sends,
       which must fail
   * - ``make test-top-modes``
     - CPFSK on carriers 1 and 3, modulators in CPFSK and DS-DQPSK, 2
       Msym/s, 3 ms of traffic, in CI
   * - ``make test-top-modes-ds``
     - DS-DQPSK on carrier 2 and CPFSK on carrier 1, modulators in
       DS-DQPSK and DQPSK, 2 Msym/s, 3 ms of traffic, in CI
   * - ``make test-top-modes-ds32``
     - the same with the 32-chip code 0x9E3779B9 on carrier 2, 4 ms of
       traffic and one frame per carrier, in CI
   * - ``make test-top-modes-slow``
     - CPFSK on carrier 1, modulators in CPFSK and DQPSK, all at 125
       ksym/s, 8 ms of traffic and one frame per carrier, in CI
   * - ``make test-top-slip``
     - pair 2 slipped by one bit in mid-traffic, in CI
   * - ``make test-top-modes-matrix``
     - ``qfsq`` at every rate code with the modulators in the three modes,
       2 ms of traffic per rate step (32 ms at 125 ksym/s), three runs at
       a time, outside CI; ``TOP_MATRIX_RUNS`` sets the list
   * - ``make test-top-lostclk``
     - a 100 us stop as a frame starts on RS422 output 1, restarted 2.9 ns
       off its phase, in CI
   * - ``make test-top-lostclk-glitch``
     - a 1 us stop, restarted 1.3 ns off its phase, in CI
   * - ``make test-top-lostclk-long``
     - a 5 ms stop with channel seed 2, restarted 5.2 ns off its phase,
       outside CI
   * - ``make selftest-top-lostclk``
     - the 100 us stop with the transmitter seen enabled and with a
       configuration register changed after the relock, each of which must
       fail
   * - ``make selftest-known-misses``
     - the 1 us stop with every carrier 0 frame lost after it
       (``+plant=clock_all_lost``) and the dead run with one frame fewer on
       carrier 0 (``+plant=decoded_short``), each of which must fail the
       test summary on its listed figure, beside a size and a set/reset plant
   * - ``make test-top-unit-resets``
     - down-converter 1, demodulator 6, decoder 2 and the sample port reset
       alone in turn (``+unit_resets=dmkp``), in CI
   * - ``make test-top-modulator-reset``
     - modulator 1 reset alone (``+unit_resets=t``), in CI
   * - ``make test-top-ctrl-resets``
     - three control domain resets with first-cycle accesses, in CI
   * - ``make test-top-maintenance``
     - an SPI script, a single transfer and a one-page flash update over
       the maintenance port beside traffic, in CI
   * - ``make test-top-maintenance-long``
     - the same with eight body pages, channel seed 2 and 1 ms traffic
       periods, outside CI
   * - ``make test-top-unit-resets-all``
     - every unit of the register map reset alone in turn
       (``+unit_resets=a``), outside CI
   * - ``make selftest-top-resets``
     - the six plants of Resets alone, each of which must fail
   * - ``make test-top-antenna-silence``
     - one carrier at 0 Hz, antenna 1 silent, channel seed 1, in CI
   * - ``make test-top-ddc-reset-one``
     - one carrier at 0 Hz, down-converter 1 reset for 10 us three times
       (``+repeat=3 +watch=800``), channel seed 1, in CI
   * - ``make test-top-dsp-reset``
     - one carrier at 0 Hz, a dsp domain reset, channel seed 1, in CI
   * - ``make test-top-dsp-reset-marker``
     - one carrier at 0 Hz, GAIN 800 on antenna 1, the dsp reset aimed at a
       marker (``dsp_reset_marker``), channel seed 2, in CI
   * - ``make test-top-antenna-silence-all``, ``make test-top-ddc-reset-one-all``,
       ``make test-top-dsp-reset-all``
     - the same with seeds 1 to 4, four runs at a time (``TOP_EVENT_JOBS``),
       antennas 1, 0, 1 and 0 silent, outside CI
   * - ``make test-top-dsp-reset-marker-all``
     - the aimed dsp reset with seeds 1 to 6, outside CI
   * - ``make selftest-top-modes``
     - the test-top-modes run with demodulator 1 left in DQPSK
       (``+plant=mode_register``) and with model modulator 1 one rate code
       off (``+plant=tx_rate``), the slip run with a slip of 0 bits
       (``+plant=no_slip``), and the test-top-modes-ds32 run with the
       demodulators' ``CODE_LENGTH`` one chip short (``+plant=code_length``),
       each of which must fail its own check

The bench prints its progress every 200 us (matched RS422 frames per
carrier, decoder frames, soft bits, transmit samples, telemetry frames and
mismatches) and ends with the ``N passed, N failed`` line. ``+seed=n``
changes the channel noise and the payloads, ``+traffic=us`` the traffic
time, ``+quick`` leaves out the command frames and resets, and ``+limit=us``
(60 ms by default) ends a run that hangs as a failure.

Results
-------

The figures below come from a clean export of the repository, built and
run with the make targets. The rows of the unit, control and maintenance
runs and of ``test-top-short`` with the port checks come from the make
targets in a checkout of 5486d77 with nothing changed in it, and those of
the maintenance runs at fca969b, which has fewer accesses.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``test-top-short``
     - 55 passed, 0 failed, 11.4 ms simulated, at 57705c9. 343,456 words
       in order, 445,000 down-converter outputs, 222,422 soft bits and 207
       decoder frames equal to the model, 54, 53, 55 and 41 RS422 frames
       per carrier equal to the model with no exempt frame missing, no
       bad-CRC frame on any output, 222,561 samples per transmit channel
       equal to the model, 124 telemetry frames checked, 44 frames of input
       0 dropped at its full buffer. The writes queued behind the dsp, loop
       and rx resets landed 8, 6 and 9 far cycles after the resets ended.
       Demodulators 4 to 7 were held in reset for 900 loop cycles each and
       locked again 8,136, 3,861, 2,207 and 3,512 loop cycles (180, 85, 49
       and 78 symbols) after it, antenna 0 never lost lock, and the
       decoders counted 17, 19, 19 and 15 good frames across and after the
       reset. Before this change the bench reset demodulator 4 alone for
       267 ns and saw it lock again after 443 loop cycles
   * - ``test-top-unit-resets``
     - 131 passed, 0 failed at 5486d77, 9.4 ms simulated in 185 s of CPU
       (278 s on the loaded machine). Each write was
       launched in the first ctrl cycle after its 600-cycle reset request
       and reached its unit at the second edge out of reset. Frames lost:
       2 on carrier 1 at the down-converter 1 reset, none at the
       demodulator 6 reset (locked again after 90 symbols), 1 on carrier 2
       at the decoder 2 reset and 3 on every carrier at the sample port
       reset, against limits of 8 (7 on carrier 3), and none on any other
       carrier. The port reset left 3 transmit sample periods without a
       word, the others none. Every stage, every RS422 frame and 166,600
       samples per transmit channel equalled the model
   * - ``test-top-modulator-reset``
     - 95 passed, 0 failed at 5486d77, 6.3 ms simulated in 148 s. Channel 1
       restarted and realigned once, channel 0 neither, with no transmit
       sample period without a word and 4 telemetry frames taken after the
       reset. At 63c7e8e, before the sample distribution stood in for a
       modulator in reset, the run failed two checks: the port ran 315
       sample periods (9.8 us) without a word and channel 0 realigned
   * - ``test-top-ctrl-resets``
     - 93 passed, 0 failed at 5486d77, 9.8 ms simulated in 189 s of CPU
       (268 s on the loaded machine). The three
       accesses were offered in the first cycle after each release.
       ``SPI_HALF`` read 4 and ``SPI_STATUS`` showed the script at word 0,
       ``FLASH_ADDRESS`` read 0x200300 and ``FLASH_STATUS`` 0, and
       ``BUS_ERRORS`` read 1 before the third reset and 0 in the first
       cycle after it. The transceiver saw one script and one relock after
       the resets, and the traffic after the new configuration equalled
       the model
   * - ``test-top-maintenance``
     - 100 passed, 0 failed at fca969b, 11.8 ms simulated in 191 s (189 s
       of CPU). The script ended at word 20 with read data 0xA5 and the
       single read returned 0xA5. The slot opened, page 0x200200 was
       verified and read back, ``FLASH_FINAL`` read 0x00010001 and the
       preamble page closed the slot. The flash model's slot equalled the
       update (2 programs, 1 erase, no protocol error, no ignored command),
       and no carrier lost a good frame in the 6.6 ms of the script and
       the update
   * - ``test-top-maintenance-long``
     - 121 passed, 0 failed at fca969b, 29.1 ms simulated in 468 s. Eight
       body pages (9 programs) in about 23 ms, no good frame lost, 797,199
       samples per transmit channel equal to the model
   * - ``test-top-unit-resets-all``
     - 368 passed, 0 failed at bd3c877, 28.6 ms simulated in 597 s with
       the build. All 23 writes were launched in the first ctrl cycle after
       their reset requests and reached their units at the second edge out
       of reset. Frames lost on the carrier served: down-converters 0 to 7
       2, 2, 3, 0, 0, 0, 3 and 1, demodulators none (locked again after 43
       to 300 symbols), decoders 1, 2, 1 and 1, the sample port 4, 4, 4
       and 3, against limits of 8 (7 on carrier 3), none on any other
       carrier, and neither transmit channel was touched by the other
       modulator's reset
   * - ``selftest-top-resets``
     - 6 passed, 0 failed at 01da09e (the bench of fca969b) in 506 s. The
       late write was launched 1 ctrl cycle after the reset request and
       landed 3 cycles after the reset, carrier 0 counted 1 lost frame
       against 0, down-converter 0 gave 44,301 outputs counted as in
       reset, ``BUS_ERRORS`` read 0 where the plant expected 1, the
       transceiver model reported 1 error in 7 transfers, and 1 byte of
       the flash slot differed
   * - Other benches on the RTL of 72500f0, with the zero stand-in for a
       modulator in reset
     - all passed with 0 failed, run between 72500f0 and 898ab79, whose
       RTL is the same: ``test-relock`` 21, ``test-top-loopback`` 11,
       ``test-top-smoke`` 7, ``test-top-modes`` 81, ``test-top-modes-ds`` 81,
       ``test-top-fade-port`` 85, ``test-top-dead-port`` 85,
       ``test-top-modes-ds32``
       81, ``test-top-modes-slow`` 81, ``test-top-handover`` 89,
       ``test-top-lostclk`` 131, ``test-top-slip`` 90, ``test-top-inject``
       114 and ``test-x-check`` 4 passed
   * - ``test-top-short`` with the port checks
     - 112 passed, 0 failed at 5486d77. No port took a transfer in reset.
       At the first edge of a reset the demodulators' input ready was high
       4 or 5 times each, the sample port's transmit ready twice and each
       telecommand buffer's ready once, with no transfer
   * - ``test-top-fade``
     - 28 passed, 0 failed at 155cdab. Data frames decoded with both
       antennas against the independent reference: 13 and 8, 17 and 15, 15
       and 14, 10 and 11. At 2502108 the antenna study measured 12 against
       15 on carrier 2 and 12 against 14 on carrier 3, which failed
   * - ``test-top-dead``
     - 28 passed, 0 failed at 155cdab. The same counts as the faded run
   * - ``test-top-fade-port``, ``test-top-dead-port``
     - 28 passed, 0 failed each at 155cdab, under 61 s. Data frames of the
       combined decoder, the antenna 0 port reference and the independent
       reference per carrier: 13, 13 and 8, then 17, 17 and 15, then 15, 15
       and 14, then 10, 10 and 11, the same in both runs. The runs below
       used the bench at 8267fe6 and the RTL at 179368a. With 10 ms of
       traffic both runs gave 64, 64 and 59, then 67, 67 and 65, then 68, 68
       and 68, then 50, 50 and 51. The dead run with seeds 2 and 3 (2.5 ms)
       gave equal combined and port counts on
       every carrier (16, 20, 15, 15 and 15, 17, 19, 13), against
       independent counts of 15, 17, 15, 16 and 15, 13, 20, 13
   * - ``test-top-handover``
     - 32 passed, 0 failed, 12.5 ms simulated in 133 s. Writes 0xC0DE0001
       to 0xC0DE0004 in order, one refused frame
   * - ``test-top-long``
     - 42 passed, 0 failed, 17.4 ms simulated in 186 s. 552,424
       down-converter outputs, 276,328 soft bits and 258 decoder frames
       equal to the model, 67, 67, 69 and 51 RS422 frames per carrier equal
       to the model, 276,313 samples per transmit channel equal to the
       model, 155 telemetry frames checked, eight noise bursts. An earlier
       run cut three RS422 frames at the board reset, which the check
       allows inside the reset window, and an earlier version of the burst
       schedule destroyed the loop-reset command frame, so bursts now stay
       clear of command frames.
   * - ``selftest-top-short``
     - both planted faults caught
   * - ``selftest-top-port-reference``
     - caught at 155cdab. The planted view counted 12 frames on carriers
       1 and 2 against 17 and 15 on the port, so the port check failed on
       those two carriers
   * - ``test-top-short``, ``test-top-handover``, ``test-relock`` with the
       SPI sequencer
     - 41, 34 and 21 passed, 0 failed at fff2eec. The sequencer sent its
       six expected transfers in ``test-top-short`` (initialization, PN on
       at 509 us and off at 813 us, and again around the rx reset), 252,106
       words arrived in order and 170 came from the PN pattern inside the
       forgiven windows. In ``test-relock`` the port trusted 530 us after
       the clock started again and 389 us after the relock
   * - ``test-trx-spi-model``
     - 19 passed, 0 failed in under 1 s, each of the nine bad drivers
       reported
   * - ``test-top-loopback``
     - 11 passed, 0 failed at fff2eec. The checker locked 2,321 us into
       the run, and ``BER_ERRORS`` read 0, 1, 3 and 7 after 272, 1,226,
       2,180 and 3,346 compared bits, with no CRC error
   * - ``test-flash-boot-model``
     - 63 passed, 0 failed in 0.8 s. The update has 21 steps (one erase,
       19 pages, the preamble page), and the cut during the preamble page
       is the only one of the 21 cuts during a step that leaves a preamble
       ahead of a bad body, which the boot model rejects at the CRC of
       frame 0
   * - ``test-top-flash-update``
     - a listed miss here, where blocks 0x05 and 0x06 read as zero (16
       passed, 26 failed). On a trial merge with the flash controller at
       15c91f2: 52 passed, 0 failed in 106 s, 21 recorded cuts booting as
       required, one of them (during the preamble page) leaving a preamble
       ahead of a bad body, ``reboot_n`` low for 1,000 us, ``flash_csn``
       high in the cycle after the board reset
   * - ``test-top-flash-update-long``
     - with 69 pages on the same trial merge: 232 passed, 0 failed
   * - ``selftest-trx-spi-model``, ``selftest-relock-transceiver``,
       ``selftest-top-loopback``, ``selftest-flash-boot-model``,
       ``selftest-top-flash-update``
     - every plant caught (the flash update plants on the trial merge)

The injection figures below come from the make targets in the working
tree. ``test-top-inject`` and ``selftest-top-inject`` ran at 83e97be,
``inject-top-all`` and ``inject-top-segments`` with the bench commits that
``runs/inject-2026-12-23.md`` gives per run, and ``inject-top-pairs`` at
39bae12, before the cosine tables and the count bank joined the RAM
injection.

.. list-table:: Upset injection results
   :header-rows: 1

   * - Target
     - Result
   * - ``test-top-inject``
     - 59 passed, 0 failed at 83e97be in 6 min 10 s on a loaded machine.
       All 10,548 copy bits flipped, 45,330 flips in all, and 1,533 RAM
       words in the 21 SECDED RAMs, of which the scrubbers counted 1,570
       corrected
   * - ``inject-top-all``
     - every scenario 10,548 of 10,548 copy bits, every run passed (59,
       28, 28, 36, 78, 33, 33 and 52 checks), 16,554 RAM words over the 21
       RAMs, from 96 in the count bank to 1,792 in each interleaver. The
       sequencer's own 351 bits took 77,139 flips in ``spi.focus``
   * - ``inject-top-segments``
     - fails on design faults, listed in the README (items 9 and 29). The
       filter state lost no frame in 400 flips. Of the 174 loop bits, 12
       flips in DQPSK and 1 in CPFSK broke the rule of the frame in flight.
       Of the 233 registers after a voter, 17 flips were charged with an
       output change, and six of them changed nothing when rerun alone
   * - ``inject-segments-alone``
     - ``step[24]`` lost 3 frames on the carrier, ``step[23]`` 9 and
       ``lock_acc[29]`` 8 on the antenna 0 port (10 in CPFSK, with lock
       low for 1.8 ms), ``freq[23]`` dropped lock 268.5 us after the flip.
       ``tau[12]`` and ``timing_integral[4]`` lost nothing alone
   * - ``inject-top-pairs``
     - all six kinds caught in 120 s. The reset synchronizer, synchronizer
       and control pairs stopped configuration (identity read as zero, run
       ended by the 8 ms limit), the scrubber and frame state pairs changed
       both transmit channels (19,793 and 27,171 samples differ on channel
       0), and the decoder pairs spoiled 18 decoder frames. With
       ``INJECT_PAIRS=`` all six runs passed (26 passed, 0 failed each), so
       the target failed as it should
   * - ``selftest-top-inject``
     - all nine plants caught at 83e97be. The double upset stopped
       transmit channel 0 from aligning with the model (0 samples
       compared). The RAM plant flipped 833 spare words in place of words
       of the 21 RAMs, and the scrubbers counted none corrected. The merge
       failed on the scenario and the RAM left uncovered, and the segment
       checks on the run that lost frames 5 to 7
   * - ``test-top-modes``
     - 26 passed, 0 failed at 6a29c8e, and with the same counts at
       13867d8. 78,358 soft bits and 83 decoder frames equal to the model,
       27, 15, 28 and 13 RS422 frames equal to the model on carriers 0 to 3
       (CPFSK on 1 and 3), 104,471 samples
       per transmit channel equal to the model with modulator 0 in CPFSK
       and modulator 1 in DS-DQPSK, 20 and 2 telemetry frames taken
   * - ``test-top-modes-slow``
     - 26 passed, 0 failed at 6a29c8e, all at 125 ksym/s. 14,468 soft bits
       and 12 decoder frames equal to the model, 4, 1, 3 and 4 RS422 frames
       equal to the model (CPFSK on carrier 1), 264,357 samples per
       transmit channel equal to the model with modulator 0 in CPFSK, 4
       and 6 telemetry frames taken
   * - ``test-top-modes-ds``
     - 26 passed, 0 failed at 13867d8, with the despreader. 68,582 soft
       bits and 67 decoder frames equal to the model, 27, 15, 3 and 22
       RS422 frames equal to the model on carriers 0 to 3 (DS-DQPSK with
       8 chips on carrier 2, CPFSK on 1), 104,472 samples per transmit
       channel equal to the model with modulator 0 in DS-DQPSK
   * - ``test-top-modes-ds32``
     - 26 passed, 0 failed at 13867d8 in about 3 minutes. 86,382 soft bits
       and 90 decoder frames equal to the model, 38, 21, 1 and 30 RS422
       frames equal to the model on carriers 0 to 3 (carrier 2 sent 5
       frames with 32 chips, of which the model decoded 1), 136,473 samples
       per transmit channel equal to the model
   * - ``test-top-slip``
     - 35 passed, 0 failed at 8e63494. The port left the trusted state
       16 us after the slip at 5,437 us, 507 unsent words reached the
       down-converters before the detection and none after it. The
       sequencer turned PN on and off once, the port was trusted again
       390 us after the detection with ``LAGS`` 0x010 (pair 2 one bit late),
       and 203,500 words arrived in order with none unexplained. 98 decoder
       frames and every RS422 frame equalled the model, 15, 15, 15 and 10
       good frames per decoder across and after the slip. At 6a29c8e,
       before the change, the port stayed trusted and 45,797 unsent words
       reached the down-converters
   * - ``selftest-top-modes``
     - all three plants caught with 1.5 ms of traffic. Demodulator 1 in
       DQPSK for a CPFSK carrier made 3,529 of 42,357 soft bits differ,
       model modulator 1 one rate code off left transmit channel 1 without
       alignment (0 samples compared), and the 0-bit slip failed the
       detection check. At 13867d8, with 3 ms of traffic, all four plants
       were caught (4 passed, 0 failed in 3 min 52 s). Demodulator 1 in
       DQPSK made 6,529 of 78,358 soft bits differ, and a ``CODE_LENGTH``
       of 31 for the 32-chip code made 952 of 86,248 differ, with no frame
       decoded on carrier 2

The lost clock runs below were made with the make targets in the working
tree at 710745a, with the demodulator restart at the rising hold and RS422
frames finished at the loss. ``test-top-lostclk``, ``selftest-top-lostclk``
and ``test-top-short`` gave the same figures at f4e5c75, where the bench's
allowance for a frame loaded before the stop was narrowed.

.. list-table:: Lost data clock results
   :header-rows: 1

   * - Target
     - Result
   * - ``test-top-lostclk``
     - 76 passed, 0 failed, 11.2 ms simulated. Output 1 started a frame
       14 ns before the stop. ``trx_tx_en`` fell 4.064 us after the stop,
       the loss was declared after the flag stood still 4.112 us, and the
       port was trusted again 390 us after the restart, on one PN start.
       ``trx_tx_en`` stayed low for all 29,134 ctrl cycles of the span.
       Outputs 0, 1 and 2 finished the frames on their lines, the last
       6.45 us after the loss, and then sent no clock edge. No frame was
       cut. The eight demodulators gave their first soft bit after the
       relock unlocked and locked again 26.4 to 212.6 us after the relock.
       4, 4, 4 and 3 good frames were lost against limits of 7, 7, 7 and 6,
       the 26 registers read back unchanged, and every stage and RS422
       frame equalled the model (209,126 soft bits)
   * - ``test-top-lostclk-glitch``
     - 58 passed, 4 failed, a listed miss, 10.0 ms simulated. The 1 us stop
       (32 words never sent) raised no rx reset request, ``trx_tx_en`` stayed
       high, no PN start was sent and ``CLOCK_EVENTS`` kept 0x00010000. The
       decoders flywheeled over the shifted markers and 4, 4, 4 and 3 good
       frames were lost against limits of 2, the first frame after the stop
       arriving 505 us after it. Every stage and RS422 frame equalled the
       model. The run gave the same figures at 22b267a
   * - ``test-top-lostclk-long``
     - 75 passed, 0 failed, 16.0 ms simulated. The 5 ms stop (160,005
       words never sent) was seen 3.984 us after the stop, the port was
       trusted 390 us after the restart, ``trx_tx_en`` was low for all
       323,146 cycles of the span, no output was sending at the loss and no
       frame was cut. The demodulators locked again 46.2 to 264.0 us after
       the relock, and 52, 52, 52 and 43 good frames were lost against
       limits of 63, 63, 63 and 52
   * - ``selftest-top-lostclk``
     - all three plants caught. With the transmitter seen enabled the span
       check counted 29,134 of 29,134 cycles enabled, the changed frequency
       read back as 0xE8000001, and with one bit fewer allowed to each
       frame on the line the outputs check counted 6 clock edges and 6
       cycles with data low. Before the span was made to wait for
       ``pn_ok`` to fall, the first plant passed that check, because the
       stopped rx registers keep ``pn_ok`` high
   * - ``test-top-short`` with the lost clock bench
     - 57 passed, 0 failed at 710745a

The waiting writes landed 12 dsp cycles, 9 loop cycles and 13 rx cycles
after each domain reset ended. These are the bridge's synchronizer and
decode delays, so the access is the first that the bridge can present after
the release, not one placed by hand in the first cycle.

The rate runs below were made with the make targets at d342718
(``runs/rates-2026-12-23.md``).

.. list-table:: Full-length rate results
   :header-rows: 1

   * - Target
     - Result
   * - ``rate-runs``
     - 4 passed, 0 failed. The DQPSK, CPFSK, DS-DQPSK and mixed runs each
       ended with 78 passed, 0 failed, after 11.43, 19.15, 44.97 and 42.25
       ms simulated in 179, 297, 780 and 767 s. Frames were decoded at
       1,828.10 to 1,828.29, 927.63 to 927.70 and 228.52 to 228.53 per
       second against 1,828.15, 927.64 and 228.52 with none dropped, and
       each decoder engine was busy at most 19,131 loop cycles (212.6 us)
       per frame. The highest FIFO levels were 2 of 16 (rx to dsp), 8 of
       16 (dsp to rx), 1 or 4 of 16 (dsp to loop), 1 of 256 (loop to ctrl)
       and 90 of 128 (ctrl to dsp). Each modulator took a telemetry frame
       for every frame slot, and each RS422 output ran at 10.0004 MHz, was
       busy 14.89, 7.96 and 2.28 % of the window in the three single-mode
       runs and sent a frame's last bit at most 349.8 us after its last
       symbol reached the decoder. At a3727b1 the mixed run counted the
       last frame of carriers 0 and 3 as lost (76 passed, 2 failed),
       because the wait for long frames was shorter than the decode time
   * - ``selftest-rate-runs``
     - 15 passed, 0 failed, each kind of rate check failed on the planted
       figures

The runs below of one carrier and one event were made with the make targets
at e86d3b2, whose RTL is that of 7348eaf. Each CI run took 75 to 85 s, three at a time. Every compared stage
equalled the model in every run, so the frames were lost by the design and
not by the bench.

.. list-table:: One carrier and one event, RTL of 7348eaf
   :header-rows: 1

   * - Target
     - Result
   * - ``test-top-antenna-silence``
     - fails, 84 passed, 6 failed. GAIN 1143 on antenna 1, 1.399 samples
       late, offset -4,876 Hz. The signal of antenna 1 stopped 285 us after
       the third frame, in frame 84. Frames 89, 90 and 91, which started
       208, 260 and 312 us after the event, were lost on every output, with
       one sync loss per decoder. Decoder 0 still showed antenna 1 usable
       1,000 us after the event, and demodulators 4 to 7 kept lock
   * - ``test-top-antenna-silence-all``
     - 0 passed, 4 failed. Seeds 1 to 4 lost 3, 2, 6 and 5 frames on every
       output, the first starting 208 to 349 us after the event. Decoder 0
       showed the silent branch unusable 881, 880 and 954 us after the
       event with seeds 2 to 4, and not within the watch with seed 1
   * - ``test-top-ddc-reset-one``
     - fails, 98 passed, 1 failed. After the first of the three resets,
       output 1 lost frames 88 and 89, which started 56 and 108 us after it,
       with one sync loss. The second and third resets cost no frame, and
       outputs 0, 2 and 3 lost none
   * - ``test-top-ddc-reset-one-all``
     - 0 passed, 4 failed. Output 1 lost 1 to 3 frames after 1, 1, 2 and 2
       of the three resets with seeds 1 to 4, the first starting 18 to 138
       us after the reset, and the other outputs lost none. With one reset
       per run, seeds 2 and 4 lost no frame
   * - ``test-top-dsp-reset``
     - fails, 85 passed, 4 failed. The reset came 34 us into frame 86, and
       frames 88 and 89, which started 70 and 122 us after it, were lost on
       every output, with one sync loss per decoder
   * - ``test-top-dsp-reset-all``
     - 0 passed, 4 failed. Seeds 1 to 4 lost 2, 1, 2 and 2 frames that
       started after the frame in flight, on every output

``make test-top-dsp-reset-marker-all`` at 77ad905 passed with seeds 1 to
6, the reset rising 16.00 to 18.97 us into the frame on the air. Every
decoder lost sync once and acquired on the marker of the next frame, the
last 54.6 to 57.5 us after the reset, and every good data frame that
started after the reset reached every output
(``runs/sync-window-2026-12-24.md``).

Not covered
-----------

* The faded-antenna runs count frames over 2.5 ms (about 26 good frames
  per carrier), which shows a gross loss from combining but not a
  difference of a fraction of a decibel.
* The bench does not count which frames a burst destroyed. It relies on
  the stage models, which see the same words, and on the rule that every
  RS422 frame is a good frame that was sent.
* The modes and rates of the Modes and rates section are run in the
  ``+quick`` scenario only, with no command frame and no domain reset.
  Rate codes 1 to 3 run only in ``test-top-modes-matrix``, outside CI,
  and code lengths other than 8 and 32 (receive) and 16 (transmit) are
  not run.
* After the board reset of ``test-top-long`` the first access is a
  maintenance read 4 us after the release, because a maintenance request
  cannot be timed to a ctrl cycle from the pins. The first-cycle accesses of
  Resets alone come from the bench on the register bus, not from a master
  of the design, and the unit reset writes other than the modulator's carry
  the value the register already holds.
* Only one unit of each kind is reset alone, and every unit reset lasts
  10 us. The control resets follow each other within 40 us, so the
  transceiver sees neither a script cut in the middle of a transfer nor a
  relock cut by a reset.
* The flash update over the maintenance port writes two words of each
  page, not an image, and nothing boots it. The boot of an updated image is
  checked by ``test-top-flash-update``, whose accesses come from the bench.
* The one-carrier runs have no symbol rate offset and the two antennas in
  phase. They reset only down-converter 1 of the units, poll only decoder
  0 ``STATUS``, and decide the frame on the air at the pins, a few words
  ahead of the down-converters.
* A data clock that starts late at power-up is covered by ``test-relock``,
  not here. The stops of the Lost data clock section run in the ``+quick``
  scenario only, one stop per run, at the end of the first traffic span.
* Line coverage is not measured.
* Upset injection walks the copy cells and the arrays of the 21 SECDED
  RAMs. Outside them, the segment runs flip one random bit of each register
  after an output voter and the loop state and 200 filter bits of
  demodulators 0 and 1 and their down-converters. The other demodulators
  and down-converters, the other bits of the voted registers, the rest of
  the datapath, the FIFOs, the Viterbi decision memory, the branch queues,
  the RAM read registers, and the pending event counts and write-back
  registers of the count bank are not flipped.
* The down-converter and modulator tables are constant ROMs in LUTs, not
  RAMs.
* The segment runs see only what the bench checks. A one-cycle pulse on a
  pin that the bench does not follow cycle by cycle (``trx_tx_en``, the
  flash pins, ``trx_mosi`` and ``trx_sclk`` while ``trx_csn`` is high) is
  not counted as an output change.
* The boot model follows the rules under Flash update and boot. They were
  read from the device documentation and have not been checked on a device,
  and compressed bitstreams are not parsed.
* The flash model's busy times are microseconds, not the milliseconds of a
  real flash, so the controller's status timeout is not reached.
* Injection runs with channel seed 1 in the eight scenarios of
  ``inject-top-all``. The faded and dead antenna, long, slow-rate, 32-chip,
  slip, glitch and 5 ms lost clock runs, the relock bench and the loopback
  bench have no injection.
* The walk never puts a second upset into another copy of a bit before the
  vote has repaired the first. Only the planted double upset shows what
  such a pair does.
