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
     - value, first flag, index, amplitude and lock of every soft bit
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
not appeared 60 us after the model decoded it is counted as lost.

With ``+board_reset`` (the long test) the bench also pulses ``rst_n`` in
mid-traffic. The board reset clears every register, so the bench stops the
telemetry clocks first, drops the model stages, checks that the identity
reads back and the down-converter frequency and command counter are cleared,
configures again and restarts the stages as at power-up. Frames decoded
between the board reset and the restart are not compared.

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
the start that the reference may catch and the modem may not. The port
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
no copy bits and fails its listing check.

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
     - 864 (108 each)
     - none
   * - Demodulators
     - loop
     - 1,008 (126 each)
     - 8 cosine tables, 1,024 words
   * - Decoders
     - loop
     - 1,056 (264 each)
     - 4 deinterleavers, 2,048 words
   * - Modulators
     - dsp
     - 990 (495 each)
     - 2 interleavers, 512 words
   * - Control
     - ctrl
     - 3,942
     - 4 frame stores, the SPI script RAM, the count bank (25 words)
   * - Sample port
     - rx
     - 237
     - none
   * - Top (reset synchronizers, fan-outs, hold)
     - all four
     - 624
     - none
   * - Total
     -
     - 8,721
     - 20

By clock the totals are 417 copy bits in rx, 2,106 in dsp, 2,250 in loop
and 3,948 in ctrl. The cosine table scrubbers add 87 copy bits to each
demodulator, the count bank's write-back copies and UNIT_RESET_TIME add 117
to the control domain and the SPI sequencer 351, against 7,557 copy bits and
10 RAMs at commit 1f9deb9. ``tb/top/check_inject_map.py`` reads the RTL for every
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

The progress lines every 200 us add the flips so far per unit. At the end
the bench prints, per unit, the distinct copy bits flipped against the
total, and the words flipped in each RAM. Two checks join the bench's own.
Every unit must have copy bits, with none left without a clock. RAM words
must have been flipped, and the scrubbers' counts of corrected words must
then be nonzero, which shows that the flips land in the arrays. A datapath
reset clears a scrubber's count, so the bench reads every count at each
flip of its domain and adds up the counts across the resets.

``test-top-inject`` runs the scenario of ``test-top-short`` with a flip
every 100 cycles. The ctrl list is the longest for its clock (3,948 bits at
60 MHz). The 11.4 ms of the run give about 685,000 ctrl cycles, so a flip
every 100 cycles walks that list 1.7 times, while the loop and dsp lists are
walked about four and six times and the rx list about 35 times.
``make inject-top-all`` runs six parts side by side with a flip every 300
cycles and merges their records. Each part walks its sixth of every list,
the ctrl slice of 655 or 656 bits 2.7 times. The target passes only if every
run passes and every copy bit was flipped at least once.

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

``make selftest-top-inject`` plants five faults. A quick run flips bit 24
of the modulator 0 ``FREQUENCY`` register in copies 0 and 1 at once, as the
traffic starts. The vote then takes the wrong value, transmit channel 0 no
longer matches the model, and the selftest passes only if that check fails.
A second quick run (``+plant=ram_miss``) flips a spare word in place of
every RAM word, and the scrubber count check must fail. The selftest also
runs the access file check on a copy of ``inject.vlt`` without the
``sync_hold`` line, the same check on a copy of the RTL with an added
module that writes a flop inside a generate loop over three copies, and the
merge on a record with a bit never flipped, and each must fail.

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
without having appeared. T runs from the stop to the relock, when the
demodulators are released, and P is the carrier's frame period (88 us at
R = 8, 106 us at R = 10). The limit is the number of frames that can be on
the air during T, which applies the specification's rule that a datapath
reset costs only the frames in flight, with the loops reacquiring within
that frame. The specification gives no figure of its own for frames lost to
a lost clock.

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
     - six runs of the short scenario, each flipping its sixth of the copy
       bits every 300 cycles, merged, outside CI
   * - ``make inject-top-pairs``
     - pairs of copies flipped together in six kinds of copy cell, each of
       which must fail, outside CI
   * - ``make selftest-top-inject``
     - a double upset, RAM flips that miss the arrays, an incomplete access
       file, a copy flop in a generate block and an uncovered bit, each of
       which must fail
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
run with the make targets.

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

The injection figures below come from the make targets at commit 39bae12,
``inject-top-all`` on a clean export and the others in the working tree,
except ``test-top-inject``, run again at 57705c9, and
``selftest-top-inject``, run again at c146721, both in the working tree. ``inject-top-all`` and
``inject-top-pairs`` were not run again after the cosine tables and the
count bank joined the RAM injection.

.. list-table:: Upset injection results
   :header-rows: 1

   * - Target
     - Result
   * - ``test-top-inject``
     - 57 passed, 0 failed at 57705c9. All 8,721 copy bits flipped, 45,303
       flips in all (down-converters 5,617, demodulators 4,618, decoders
       4,810, modulators 6,427, control 6,839, sample port 8,232, top
       8,760), and 1,523 RAM words in the 20 SECDED RAMs (53 or 54 in each
       cosine table, 54 in each deinterleaver, 71 or 72 in each frame
       store, 71 in the script RAM, 256 in each interleaver and 12 in the
       count bank). The scrubbers counted 1,626 corrected words. The count
       bank's sweep found 11 of its 12 flipped words, because a flip that
       lands between a visit's read and its write-back is overwritten by
       the corrected word unseen. A count can exceed the words flipped,
       because a write-back that loses to a functional access leaves the
       word in error and the scrubber counts it again at its next read
   * - ``inject-top-all``
     - every part 41 passed, 0 failed, in 215 s for the six side by side
       with the builds. 8,262 of 8,262 copy bits flipped at least once,
       71,112 flips, and 3,024 RAM words (168 in each frame store, 252 in
       each deinterleaver, 672 in each interleaver). The scrubbers counted
       505 to 516 corrections per part
   * - ``inject-top-pairs``
     - all six kinds caught in 120 s. The reset synchronizer, synchronizer
       and control pairs stopped configuration (identity read as zero, run
       ended by the 8 ms limit), the scrubber and frame state pairs changed
       both transmit channels (19,793 and 27,171 samples differ on channel
       0), and the decoder pairs spoiled 18 decoder frames. With
       ``INJECT_PAIRS=`` all six runs passed (26 passed, 0 failed each), so
       the target failed as it should
   * - ``selftest-top-inject``
     - all five plants caught at c146721. The double upset stopped
       transmit channel 0 from aligning with the model (0 samples compared)
       while channel 1 compared 27,670 samples equal. The RAM plant flipped
       823 spare words in place of words of the 19 RAMs, and the scrubbers
       counted none corrected, where the double upset run, whose RAM
       flips land in the arrays, counted 922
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
* After the board reset the first access is a maintenance read 4 us after
  the release, because a maintenance request cannot be timed to a ctrl
  cycle from the pins.
* A data clock that starts late at power-up is covered by ``test-relock``,
  not here. The stops of the Lost data clock section run in the ``+quick``
  scenario only, one stop per run, at the end of the first traffic span.
* Line coverage is not measured.
* Upset injection flips only flops inside the copy cells and the arrays of
  the twelve SECDED RAMs. The single register after each output voter, the
  datapath, the FIFOs, the Viterbi decision memory and the RAM read
  registers are not flipped, because none of them is triplicated or
  SECDED-protected.
* The SPI script RAM and the flash page buffer are injected like the other
  RAMs, but the short run leaves the flash controller idle. The
  down-converter and modulator tables are constant ROMs, not RAMs.
  the 20 SECDED RAMs. The single register after each output voter, the
  datapath, the FIFOs, the Viterbi decision memory and the RAM read
  registers are not flipped, because none of them is triplicated or
  SECDED-protected.
* The flash controller's page buffer is not injected here, because the
  flash controller is not merged on this line. The down-converter and
  modulator tables are constant ROMs in LUTs, not RAMs. The pending event
  counts of the count bank and the registers of its write-back stage are
  single and not flipped.
* The boot model follows the rules under Flash update and boot. They were
  read from the device documentation and have not been checked on a device,
  and compressed bitstreams are not parsed.
* The flash model's busy times are microseconds, not the milliseconds of a
  real flash, so the controller's status timeout is not reached.
* Injection runs only the ``test-top-short`` scenario with channel seed 1.
  The fade, handover, long and relock runs have no injection, so a copy
  bit that matters only in another mode or rate (CPFSK, spreading, a lost
  data clock) is flipped while that mode is idle.
* The walk never puts a second upset into another copy of a bit before the
  vote has repaired the first. Only the planted double upset shows what
  such a pair does.
