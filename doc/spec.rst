Modem specification
===================

The modem is the airborne end of a drone command-and-control link, built in
an LFE5U-85F (speed grade 8, CABGA381). It receives four carriers on each of
the two antennas of a 2x2 RF transceiver, demodulates all eight, combines
the two antennas of each carrier and decodes them to four telecommand
bitstreams on RS422 outputs. It takes four telemetry bitstreams from RS422
inputs and sends them on the transceiver's two transmit channels. State
machines and configuration registers are triplicated, and every RAM whose
contents outlive a frame is SECDED-protected and scrubbed, so a single upset
in protected state changes no output.

The units are described in their own chapters under ``doc/units``. What is
seen at the pins and registers is in ``doc/interface.rst``, and the design
review table is in ``doc/design_review.rst``.

Data flow
---------

On receive, the sample port deserializes both receive channels of the
transceiver in the rx domain and writes 48-bit sample words into the
rx-to-dsp FIFO. In the dsp domain each word is numbered by the sample index
counter and split by antenna. Antenna 0 feeds down-converters 0 to 3 and
antenna 1 feeds down-converters 4 to 7, one per carrier. A down-converter
mixes its carrier to zero, decimates to four samples per symbol (or chip)
and applies the channel filter. Its output crosses into the loop domain
through a FIFO of its own.

Each demodulator applies the matched filter, recovers timing and carrier,
despreads in the spread mode or detects CPFSK, and delivers soft bits with
the sample index of each symbol strobe and a branch amplitude. Decoder c
takes demodulators c and c+4 (the two antennas of carrier c). It pairs their
symbols by strobe index, adds them weighted by amplitude, searches the frame
marker on the combined stream, deinterleaves, runs the soft Viterbi decoder,
derandomizes and checks the frame CRC. Good frames cross into the ctrl
domain with their CRC. Data frames go to that carrier's telecommand buffer
and RS422 output, and modem command frames go to the telecommand executor,
which writes registers. The CRC is checked again as a frame leaves its
buffer.

On transmit, each RS422 input is oversampled at 60 MHz and packed into
frames, which get their header and CRC and wait in the input's telemetry
buffer. A routing register assigns each input to one of the two modulators.
Each modulator's reader serves its inputs' frames in turn and passes whole
frames to the modulator through a ctrl-to-dsp FIFO. The modulator sends a
fill frame when none is waiting. It randomizes, encodes, interleaves,
inserts the marker, maps, spreads where enabled and shapes, and its
up-converter interpolates to 32 MS/s and mixes to the carrier frequency.
Modulator m drives transmit channel m. The transmit words cross back into
the rx domain through a FIFO that the dsp side keeps half full.

A PRBS source can replace either modulator's payload, a digital loopback
feeds the transmit words into the receive path in place of the sample port,
and a bit-error counter on each decoder output checks the PRBS. All three
stay in the product.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Serves
   * - rx
     - transceiver data clock, LVDS on a PCLK pair
     - 128 MHz
     - sample port, both directions
   * - dsp
     - EHXPLLL CLKOP, divider 6
     - 120 MHz
     - down-converters, modulators, sample distribution
   * - loop
     - EHXPLLL CLKOS, divider 8
     - 90 MHz
     - demodulators, decoders
   * - ctrl
     - EHXPLLL CLKOS2, divider 12
     - 60 MHz
     - register bus, RS422, frame buffers, clock monitor

The PLL takes the 40 MHz reference with a 720 MHz VCO (feedback divider 3
on CLKOP). The transceiver is fed from the same oscillator, so rx is
frequency-locked to the other clocks, but its phase is unknown and every
crossing is treated as asynchronous.

The cycle budgets follow from these rates:

.. list-table::
   :header-rows: 1

   * - Budget
     - Derivation
     - Margin
   * - Sample port
     - 2 antennas x 2 rails x 12 bits x 32 MS/s = 1,536 Mb/s on 6 pairs,
       256 Mb/s per pair, 2 bits per pair per 128 MHz cycle, 4 cycles per
       sample
     - see ``doc/io_timing.rst``
   * - Down-converter input slot
     - 120 / 32 = 3.75 dsp cycles per sample on average. The down-converter
       accepts one sample every 3 cycles, because the FIFO delivers in
       bursts.
     - 3.75 / 3 = 1.25, so 25 %
   * - Demodulator sample slot
     - 90 / 8 = 11.25 loop cycles per sample at 8 MS/s. Phase detector,
       loop filter and NCO update close in a 10-cycle slot.
     - 11.25 / 10 = 1.125, so 12.5 % for the remote transmitter's rate
       offset and FIFO jitter
   * - Viterbi decoder
     - 20 loop cycles per decoded bit gives 4.5 Mb/s. A frame of 1,062
       decoded bits (header, payload, CRC, tail) takes 21,240 cycles, which
       is 236 us.
     - the shortest frame, D8PSK at 2 Msym/s, lasts 370 us, so 1.57
   * - RS422 oversampling
     - 60 MHz / 10 MHz = 6 samples per bit at the fastest bit clock
     - the input clock edge is found within one 16.7 ns sample
   * - Maintenance port
     - 921,600 baud from 60 MHz, divider 65.1, rounded to 65
     - 0.16 % baud error against a 2 % budget for 8N1

Frame times
^^^^^^^^^^^

A frame is the 32-symbol marker plus 2,124 coded bits at 1, 2 or 3 bits per
symbol: 2,156 symbols in CPFSK, 1,094 in DQPSK and DS-DQPSK, and 740 in
D8PSK. With the symbol or chip rate 2 Msym/s divided by k:

.. list-table:: Frame period in microseconds
   :header-rows: 1

   * - k
     - Rate
     - DQPSK
     - CPFSK
     - D8PSK
     - DS-DQPSK, 8 chips
     - DS-DQPSK, 32 chips
   * - 1
     - 2 M
     - 547
     - 1,078
     - 370
     - 4,376
     - 17,504
   * - 2
     - 1 M
     - 1,094
     - 2,156
     - 740
     - 8,752
     - 35,008
   * - 4
     - 500 k
     - 2,188
     - 4,312
     - 1,480
     - 17,504
     - 70,016
   * - 8
     - 250 k
     - 4,376
     - 8,624
     - 2,960
     - 35,008
     - 140,032
   * - 16
     - 125 k
     - 8,752
     - 17,248
     - 5,920
     - 70,016
     - 280,064

A 1,024-bit payload at 2 Msym/s DQPSK therefore carries 1,024 / 547 us =
1.87 Mb/s of telemetry per modulator.

Clock crossings
---------------

Every crossing is listed here. No combinational logic crosses a domain.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Mechanism
     - Depth
   * - rx
     - dsp
     - receive words, 48 bits at 32 MS/s
     - gray-pointer FIFO
     - 16 words. The dsp side reads up to 40 MS/s against 32 MS/s written,
       so it never fills.
   * - dsp
     - rx
     - transmit words, 48 bits at 32 MS/s
     - gray-pointer FIFO, kept half full by the dsp side
     - 16 words, kept at 8. An empty FIFO sends zero samples.
   * - dsp
     - loop
     - eight baseband streams at up to 8 MS/s, 48 bits with the index
     - one gray-pointer FIFO per stream
     - 16 words. The demodulator reads up to 9 MS/s.
   * - loop
     - ctrl
     - decoded frames per carrier with their CRC, 16-bit words and last
     - one gray-pointer FIFO per carrier
     - 256 words, more than three 66-word frames
   * - ctrl
     - dsp
     - telemetry frames per modulator, 16-bit words and last
     - one gray-pointer FIFO per modulator, written a whole frame at a time
     - 128 words, one frame and room for the next
   * - ctrl
     - rx, dsp, loop
     - register writes and reads
     - triplicated request-acknowledge bridge with held data
     - one access outstanding
   * - rx
     - ctrl
     - data clock activity, PN check pass, pair slip
     - toggle and level through triplicated two-flop synchronizers
     -
   * - ctrl
     - loop, rx
     - demodulator hold, rx datapath reset request
     - triplicated two-flop synchronizers
     -
   * - pins
     - ctrl
     - RS422 clocks and data, maintenance receive, reset
     - two-flop synchronizers, then oversampling
     -

The routed crossing check bounds the skew of every gray-pointer bus to the
smaller of its source and destination periods, and the settle time of every
held-data bus and distributed RAM FIFO word to one destination period. The
clock and reset plan (``doc/clocks_resets.rst``) derives these bounds.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously. Every triplicated copy has its own reset synchronizer in its
own region, and triplicated state is cleared only by that synchronizer
(``rst_tmr``). Datapath state is cleared by the registered vote of the three
(``rst``), so one upset in a synchronizer resets nothing.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - What it clears
   * - Power-on
     - board reset pin or PLL loss of lock
     - every domain, configuration and datapath. The rx domain is released
       by the clock monitor.
   * - rx datapath
     - clock monitor (data clock lost) or a global register strobe
     - sample port alignment, training and FIFO pointers. The rx
       configuration is kept, so relock needs no reconfiguration.
   * - dsp datapath
     - global register strobe
     - down-converters, modulators, sample distribution, and the FIFOs on
       either side of dsp
   * - loop datapath
     - global register strobe
     - demodulators, decoders, and the FIFOs on either side of loop
   * - unit datapath
     - the unit's own register strobe, or a ``UNIT_RESET`` request of
       ``UNIT_RESET_TIME`` ctrl cycles
     - that unit's filters, loops and frame state, never its configuration

A reset on either side of a crossing FIFO flushes both sides. A port whose
logic is in reset holds ready low and takes no transfer. A register access
to a domain in reset or without its clock ends with an error response after
256 ctrl cycles, so the bus never hangs. An access in the first cycle after
a reset ends is served normally.

The effect of a datapath reset of one domain alone on traffic is bounded to
the frames in flight and to the frames that start while the demodulators
lock or pull in again, up to about 400 symbols after the reset on a clean
channel (396 symbols, the longest time to lock at 12 dB Es/N0 in the lock
table of the demodulator chapter). Resetting dsp loses the samples in the down-converters
and the frame each modulator is sending, and the modulator restarts at a
frame start. Resetting loop loses the frame each decoder holds. The sample
index is counted ahead of the down-converters and is triplicated
configuration-class state, so a datapath reset of one branch never
misaligns the two antennas of a carrier. A unit reset touches only the
carriers or the transmit channel that its unit serves. The two transmit
channels share each sample word, so while one modulator is in its own reset
the sample distribution sends zero samples in its place and the other
channel runs on.

Proposed change: reset, clear and bridge fanout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. note::

   This subsection is a change to the reset plan, reviewed as rows V13 to
   V21 of the review table. Parts 1, 2 and 5 are built, part 3 at three
   sites of the demodulator (``soft127``, ``norm_shift`` and ``read_on``),
   and part 4 is not built, so the
   datapath resets stay single registers. None of it has been placed and
   routed in the whole image yet (``runs/reset_change.rst``).

What the routed image shows
"""""""""""""""""""""""""""

The two routed runs of the whole image (seeds 1 and 3, netlist of 6f4d0d1,
``runs/modem_full.rst``, third run) miss three clocks. Both were placed and
routed in two separate nextpnr invocations, and the routing step reported
its clocks as ``PASS at 12.00 MHz``, because the clock constraints did not
reach the global clock nets without the packer. The router therefore had no
timing target, and the delays below are those it produced without one.

Every failing endpoint was found by ``flow/survey.py``, which nextpnr runs
on a routed netlist (``--no-pack --no-place --no-route --run``) and which
times every flop input again from the routed delay of every net and the
cell delays of nextpnr's own path reports (0.40 ns clock to output, 0.18 ns per LUT, 0.35 ns into a carry
chain, 0.05 ns per carry cell, 0.29 ns setup on LSR). The worst path found
this way is within 0.3 ns of nextpnr's on the rx, dsp and loop clocks. The
control clock's worst path starts at a block RAM output, which the estimate
does not time, but that clock meets its target. Each endpoint was then
sorted by what its path passes through.

.. list-table:: Failing endpoints, seed 1 and seed 3
   :header-rows: 1

   * - Clock
     - Failing endpoints
     - Worst path (ns, period)
     - Bridge held access
     - Set or reset from logic
     - FIFO flush
     - Other
   * - ``clk_dsp``
     - 1,310 and 1,097
     - 12.58 and 11.63 (8.33)
     - 966 and 690
     - 71 and 15
     - 75 and 71
     - 198 and 321
   * - ``clk_loop``
     - 257 and 376
     - 14.58 and 14.94 (11.11)
     - 90 and 158
     - 157 and 206
     - 3 and 2
     - 7 and 10
   * - ``rx_clk``
     - 19 and 11
     - 8.85 and 8.70 (7.81)
     - 19 and 10
     - 0 and 0
     - 0 and 0
     - 0 and 1

A path counts as a set or reset from logic when it ends at an LSR driven by
logic or starts at a flop whose LSR is. Most of the other ``clk_dsp``
endpoints lie on the path from a down-converter's decimation setting into
its CIC output and on flops placed far from their multipliers.

Three causes account for almost all of it.

*Flops with a set or reset derived from logic.* Yosys maps a constant that
is assigned under a condition to the flop's synchronous set/reset input
(LSR), for example the limit of a saturating function or a clear under an
enable. Both flops of an ECP5 slice share LSR, CE and clock, so a flop with
an LSR of its own needs a slice of its own, and in the nearly full image
the legaliser places such flops wherever a slice is free. Of the 376 flops
whose LSR comes from logic shared by at most four flops, 44 (12 %) sit more
than 40 tiles from the centre of their driver and loads, against 3 to 4 %
of all other flops, and their 90th percentile is 62 tiles against 15 to 24.
The worst ``clk_loop`` path of seed 1 ends at bit 0 of a demodulator's
``soft1_out``, which ``soft127`` sets to 1 at either limit. That flop sits
at (14,12) while its logic is at (88,83), and the path is 12.81 ns of
routing. Bit 2 of ``norm_fine`` in another demodulator, at (13,15) with
its loads near (117,83), starts 113 of the 257 failing ``clk_loop``
endpoints. The synthesized image of 1f9deb9 has 257 such nets on 488 flops,
120 of the nets in the demodulators, and 263 larger logic-driven LSR nets
on 8,566 flops.

*The register bridge's held access.* In the far domain, ``cfg_fanout``
votes the captured address and data, decodes the unit block and raises
``cfg_wr`` in the same cycle, and every ``cfg_reg`` of the domain compares
the address and loads its copies from it. That single-cycle path runs from
one capture register across the whole domain. The read address takes the
same way into every unit's read multiplexer. It starts 966 of the 1,310
failing ``clk_dsp`` endpoints and every failing ``rx_clk`` endpoint, where
the sample port's 11-way read multiplexer adds ten LUT levels.

*The FIFO flush.* In ``afifo`` the write side's ready is the OR of five
flush terms, and the full flag is computed through ready, the push, the
pointer increment, its gray code and the compare, all in one cycle. The
worst ``clk_dsp`` path of seed 1 runs that way from ``write_flush.rst_q``
with 10.11 ns of routing. ``w_busy`` also clears the pointer synchronizers
through LSR, and those ten flops were placed up to 75 tiles away.

The large reset nets themselves take 3 to 8 ns of routing. Only
``rst_tmr_dsp`` fails on its own (8.14 ns of routing on seed 1 against
8.33 ns), and ``rst_tmr_loop`` reaches 8.00 ns against 11.11 ns.

.. list-table:: Reset, clear, flush and enable nets over 32 loads, synthesized image of 1f9deb9
   :header-rows: 1

   * - Domain
     - Net (instances)
     - Loads
     - Driver
     - Load pins
   * - ctrl
     - ``rst_tmr_ctrl`` (3 copies)
     - 1,155
     - reset synchronizer
     - asynchronous LSR
   * - ctrl
     - ``rst_ctrl``
     - 479
     - voted reset register
     - synchronous LSR 434, logic 44
   * - dsp
     - ``g_mod[n].up.datapath_rst`` (2)
     - 971
     - flop
     - synchronous LSR 938, logic 32
   * - dsp
     - ``rst_tmr_dsp`` (3 copies)
     - 686
     - reset synchronizer
     - asynchronous LSR
   * - dsp
     - ``distribute.s_valid``
     - 600
     - flop
     - CE 592
   * - dsp
     - ``g_mod[n].up.restart`` (2)
     - 477
     - flop
     - CE 473
   * - dsp
     - ``g_ddc[n].down`` datapath reset (8)
     - 411
     - flop
     - synchronous LSR 403
   * - dsp
     - ``g_mod[n].up.shaper.boundary`` (2)
     - 121
     - logic
     - CE 117
   * - dsp
     - ``g_ddc[n].down.fir.last`` clear (8)
     - 72
     - logic
     - synchronous LSR 72
   * - dsp
     - ``g_mod[n].up.frames.restart_bits`` (2)
     - 54
     - logic
     - synchronous LSR 54
   * - dsp
     - ``distribute.rst``
     - 60
     - flop
     - synchronous LSR 45
   * - loop
     - ``rst_tmr_loop`` (3 copies)
     - 486
     - reset synchronizer
     - asynchronous LSR
   * - loop
     - ``g_dec[n].decode`` unit reset (4)
     - 304
     - flop
     - synchronous LSR 184, logic 119
   * - loop
     - ``g_demod[n].detect`` ``datapath_rst | clear_loops`` (8)
     - 271
     - logic
     - synchronous LSR 256
   * - loop
     - ``g_demod[n].detect`` ``clear_history`` (8)
     - 165 and 97
     - flop and logic
     - CE 96 and synchronous LSR 96
   * - loop
     - ``g_dec[n].decode`` ``rst_unit | clear_pulse`` (4)
     - 160
     - logic
     - synchronous LSR 160
   * - loop
     - ``g_demod[n].detect.product_on`` clear (8)
     - 78
     - logic
     - synchronous LSR 78
   * - loop
     - ``g_demod[n].detect.datapath_rst`` (8)
     - 95
     - flop
     - synchronous LSR 92
   * - loop
     - ``g_dec[n].decode.engine.trace_done`` clear (4)
     - 43
     - logic
     - synchronous LSR 43
   * - loop
     - ``loop_datapath`` vote
     - 57
     - flop
     - synchronous LSR 45
   * - rx
     - ``port.rst``
     - 174
     - flop
     - synchronous LSR 169
   * - rx
     - ``rst_tmr_rx`` (3 copies)
     - 134
     - reset synchronizer
     - asynchronous LSR

The bridges' capture enables (50 loads in each far domain) and about 40
more per-unit valid and token enables of 33 to 88 loads in the
down-converters and demodulators are ordinary datapath enables and are not
changed.

The change
""""""""""

The change has five parts, listed in the order in which they are built,
because that is the order of their effect on the failing endpoints.

1. *The bridge's far side registers the access before it is used.* Each
   copy of ``cfg_fanout`` loads the voted held access into a per-copy
   register at ``F_ACCESS`` (``tmr_launch``, so that it is placed in its
   copy's region), together with one write strobe per unit decoded from it.
   ``cfg_wr``, ``cfg_addr`` and ``cfg_wdata`` come from these registers in
   ``F_STROBE``, one far cycle later than now, and ``cfg_rd`` rises in
   ``F_DATA``. The read data are captured in ``F_CAPTURE``, at the edge at
   which the acknowledge rises, so the control side still captures them
   only after it has synchronized the acknowledge. A unit whose read
   multiplexer is deep, such as the sample port, registers its voted read
   address in ``F_STROBE`` and decodes it in ``F_DATA``. A write lands one
   far cycle later than now, inside the 16 cycles that the top-level test
   allows after a domain reset ends. An upset in one of the new registers
   changes one copy for one cycle, and the copies' reload of the vote
   repairs it.

   The per-copy synchronizers of a far domain may release its copies one
   cycle apart. The far side still takes no access until two of its
   copies have left reset, because each copy steps on the vote of the
   three phase copies and of the three request synchronizers, and a copy
   in reset holds ``F_IDLE`` and a low request. The request synchronizer
   also delays the first access by two cycles after the release. A write
   therefore reaches at least two copies of its register, which are reset
   by the same per-copy resets as the far side, and the third copy reloads
   their vote when it leaves reset. ``test-ctrl-bridge`` releases one
   copy a cycle after the other two with a write waiting and reads it
   back.
2. *The FIFO flush drives ready from registers.* ``afifo_flush`` keeps the
   OR of its registered flush terms in one flop, so ``busy`` is the OR of
   the own reset, that flop and the far request, exactly as before. The
   full and empty flags are computed for both outcomes of the push or pop
   in parallel and selected by it, so no carry chain follows ready. Both
   are exact, and the flush handshake and its delays (review case V4) do
   not change.
3. *A set or reset from logic moves into the D logic where it is small.*
   Moving every set or reset that no flop drives directly into the D
   logic was tried in synthesis (``dffunmap -srst-only`` on those flops,
   between gate mapping and flop legalisation). It moved 11,677 flops and
   packed to 85,286 logic cells, 101 % of the device, so it is not used.
   The fix is made in the RTL instead, at the sites on the failing paths:
   a function or condition that assigns a constant under a condition is
   written so that every bit depends on data, for example ``soft127`` as
   ``{s, sat ? {6{~s}} : x[6:1], x[0] | sat}``, which is bit-exact with
   the model. The demodulator's ``norm_shift`` is spelled out bit by bit
   and its ``read_on`` is the OR of the slot tokens for the same reason. The large clears that are the OR of registered conditions
   are made registers of their own, loaded with the OR of the next values
   of those conditions. For the demodulator's loop clear that is
   ``rst | reset_pulse | (!datapath_rst & hold_token[7])``, which equals
   ``datapath_rst | hold_token[8]`` one cycle later, so the clear stays on
   LSR and is driven by a flop.

   ``test-lsr-small`` reads the synthesized image and counts, per unit,
   the LSR nets that logic drives and that reach at most four flops in
   the rx, dsp and loop domains. Four is the size below which such a net
   leaves the slices of its flops half empty and the legaliser moved the
   flops far (above). The control domain is left out, because it meets its
   clock with 27 MHz to spare, and larger nets are left out, because each
   of their flops would cost a LUT input in front of D. The test fails on
   any such net outside the committed list of sites not yet fixed, prints
   each such site with its flop count as ``figure lsr:<instance path> <flops>
   <=0``, and its selftest plants one.
4. *Large reset and clear nets are driven by a tree of registers.* A
   datapath reset or registered clear with more than 64 loads is given a
   root register, which is the register that drives it today, and one
   leaf register per group of at most 64 loads, each group being one
   block of the unit (for example the CIC integrators, the CIC combs, the
   FIR and the mixer of a down-converter). Each leaf is a kept cell
   (``reset_leaf``), so ``opt_merge`` does not join them, and it has no
   other load, so the placer puts each next to its group. A ``keep``
   attribute on the leaf wire does not stop the merge, which a small
   Yosys run showed. The tree adds one cycle to both the assertion and
   the release of the reset in every group.

   Every load of a split reset goes through a leaf of the same depth,
   including the bridge far side and the crossing FIFO sides, so no load
   leaves reset a cycle before the others. The only other load of a root
   is the ready gate of a port (see Ports and ready). A check on the
   synthesized netlist fails when the root or the synchronizer output of
   a split reset drives anything else, or when a tree has fewer leaves
   than planned, and its selftest plants one direct load.
5. *Each copy's reset keeps its own synchronizer and gets its own tree.*
   ``rst_tmr_dsp`` and ``rst_tmr_loop`` are split the same way, with the
   leaves of copy k in a kept cell named ``tmr_copy<k>``, placed in region k
   and counted by the region check. A leaf asserts asynchronously with its
   copy's request and releases one clock after its copy's synchronizer,
   so it is a third synchronizer stage per group. Triplicated state is
   still cleared only through its own copy's synchronizer (review case
   R2). ``rst_tmr_ctrl`` and ``rst_tmr_rx`` stay single nets, because
   they meet their clocks. The leaves of ``rst_tmr_dsp`` and
   ``rst_tmr_loop`` feed every load of the domain, the far side of the
   bridge included, so that the far side and the registers it writes
   leave reset in the same cycle. Each unit, both bridge far sides, the
   sample distribution and the hold synchronizer take one leaf of each
   copy (``reset_branch``), 12 per copy in dsp and 14 in loop, and
   ``test-reset-tree`` checks in the synthesized image that nothing else
   takes the synchronizers' outputs.

Registers that lose their reset
"""""""""""""""""""""""""""""""

A datapath register loses its reset only if every path from it to an
output after a reset passes a load of that register first, so the RTL
stays bit-exact with the model from the first transfer on and no unknown
reaches a control output. Valid flags, tokens, counters, state machines,
pointers, loop and filter state, delay lines and every pipeline stage whose
reset value reaches an output stay reset. The modulator's up-converter, the
CIC and the loop filters are in that class, because their reset values are
the model's initial state and reach the samples. On reading the RTL the
candidates are few.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Why they are written before they are read
   * - demodulator
     - ``sb_value``, ``sb_index``, ``sb_amp``
     - loaded in the cycle in which ``sb_valid`` rises, read only with it
   * - decoder, modulator, down-converter
     - to be listed per unit from the same rule
     - only where a valid flag or token that keeps its reset guards every
       read

A register taken off its reset is shown to be safe by the unit benches in
Verilator with ``--x-assign unique --x-initial unique`` on several seeds,
whose outputs must match those of the normal run, and by the Icarus
four-state run of the top level. No register has lost its reset yet, and
the list stays limited to the demodulator's soft-output registers until a
unit's list is made by the rule and shown by those runs.
``test-xinit-afifo`` and ``test-xinit-sample-port`` run the FIFO and
sample port benches that way on seeds 1 to 3, and ``selftest-xinit``
shows a register without reset caught on every seed.

Ports and ready
"""""""""""""""

A port's ready is low while either the root or the leaf that resets the
logic behind it is asserted. Ready therefore falls with the root, a cycle
before that logic enters reset, so a word offered in the cycle in which
the root asserts is not taken into logic that the leaf then clears. It
rises only after the leaf releases, so the first transfer after the reset
is taken in the first cycle in which the logic behind the port is out of
reset. A crossing FIFO takes its side's reset from the same leaf as the
port it serves.

A tree moves every reset latency that the documents state by one cycle:
the demodulator's reset from the third cycle after the write
(``doc/units/demod.rst``, Hold and reset), the two far-side and three
near-side cycles after which a FIFO side sees the far reset
(``doc/interface.rst`` and review case V4), and the cycle at which a
write waiting behind a domain reset lands. Each statement changes in the
commit that builds the tree for it, together with the test that checks
it, and no test expectation changes without its document. Part 1 already
moves the landing of a waiting write by one far cycle.

Upsets in the tree
""""""""""""""""""

A datapath leaf is a single register, like the voted datapath reset
register today. An upset that sets it resets its group for one cycle, which
costs at most the frame in flight, and its CRC flags it. An upset that
clears it while its root is asserted lets its group run for one cycle
inside a reset that then clears it again. A group reset alone can leave its
unit's blocks out of step with each other for the rest of that frame, which
is the bound already stated for datapath state. A leaf of ``rst_tmr`` is
copy state and clears at most its own copy, which the vote repairs after
release, as an upset in a copy's synchronizer does now.

Tests
"""""

The reset tests stay as they are and must pass unchanged:
``test-common-tmr`` (single-copy resets), ``test-common-afifo`` and
``-block`` (resets on both sides in mid-traffic), ``test-top-short``
(domain and unit resets in mid-traffic, writes landing within 16 cycles),
``test-relock``, ``test-x-check``, the unit tests of every changed unit
and ``test-top-inject``, which flips every copy flop and so the new
``rst_tmr`` leaves and bridge registers too. The synthesized-netlist check
for LSR from logic gets a selftest that plants one such flop. Logic cells
are measured with ``make pack`` before and after each part, and each unit
is timed out of context with the region script.

Waveforms and frames
--------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Modulation
     - Bits per symbol
     - Rate
   * - DQPSK
     - differentially encoded QPSK, RRC roll-off 0.35
     - 2
     - 2 Msym/s divided by 1, 2, 4, 8 or 16
   * - DS-DQPSK
     - DQPSK spread by a code of 8 to 32 chips
     - 2
     - 2 Mchip/s divided by 1, 2, 4, 8 or 16
   * - CPFSK
     - binary continuous-phase FSK, modulation index 0.7
     - 1
     - 2 Msym/s divided by 1, 2, 4, 8 or 16
   * - D8PSK
     - reserved: differentially encoded 8PSK
     - 3
     - 2 Msym/s divided by 1, 2, 4, 8 or 16

DQPSK maps each dibit (b0 b1) to a phase change: 00 to 0 degrees, 01 to +90,
11 to +180 and 10 to +270. Points sit at odd multiples of 45 degrees, and the
modulator starts at +45 degrees and runs continuously across frames. In
DS-DQPSK each symbol is multiplied by the code, with chip value +1 for code
bit 0 and -1 for code bit 1, code bit 0 first. In CPFSK bit 0 advances the
phase by +0.7 pi over the symbol and bit 1 by -0.7 pi, with a rectangular
frequency pulse.

Frame layout
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Contents
   * - Marker
     - 32 symbols
     - the first 32, 64 or 96 bits of 0x97C7DD627016DAE921B74707, most
       significant first, not randomized, coded or interleaved
   * - Header
     - 16
     - virtual channel [15:14], type [13:12] (0 data, 1 modem command,
       2 fill), sequence [11:0]
   * - Payload
     - L = 18R - 38
     - 1,024 bits with the product's R = 59. Shorter frames set R lower for
       tests (4 to 59).
   * - CRC
     - 16
     - CRC-16-CCITT, polynomial 0x1021, initial value 0xFFFF, over header
       and payload, most significant bit first
   * - Tail
     - 6
     - zeros, terminating the code

Header, payload and CRC are randomized with the IRIG-106 RNRZ-L polynomial
x^15 + x^14 + 1 in its self-synchronizing form, with the register loaded
with all ones at every frame start at both ends, so no error crosses a frame
boundary. The K = 7, rate 1/2 code (generators 171 and 133 octal, the 171
output first) starts in the zero state and the tail returns it there, giving
2 x (16 + L + 16 + 6) = 36R coded bits. The block interleaver writes coded
bit k into row k div 36 and column k mod 36 and sends column by column, so
sent bit t is coded bit (t mod R) x 36 + (t div R). Because 36 is divisible
by 1, 2 and 3, every mode carries a whole number of symbols per frame.

A modem command frame (type 1) carries a 16-bit command counter, a write
count n of at most 20, eight zero bits and n writes of a 16-bit address and
32-bit data. Fill frames (type 2) have a zero payload and are discarded by
the receiver. The PRBS source is PRBS-15 (x^15 + x^14 + 1), continuous
across frames, and the bit-error counter synchronizes its own PRBS-15 to the
received payload.

Formats at unit boundaries
--------------------------

.. list-table::
   :header-rows: 1

   * - Boundary
     - Format
   * - Sample port to dsp
     - 48-bit word: antenna 0 I [11:0], antenna 0 Q [23:12], antenna 1 I
       [35:24], antenna 1 Q [47:36]. 12-bit two's complement, value v/2048.
   * - Sample distribution to down-converter
     - 24-bit sample index, 12-bit I and Q, at most one sample every 3
       cycles
   * - Down-converter to demodulator
     - 48-bit word: I [15:0], Q [31:16] (16-bit two's complement, value
       v/32768), out_index [47:32], four samples per symbol or chip
   * - Demodulator to decoder
     - one soft bit per transfer: value (8-bit two's complement, -127 to
       +127, positive for bit 0, proportional to the received amplitude),
       a first-bit-of-symbol flag, the strobe's out_index, a 12-bit branch
       amplitude, lock and, with the first bit, a skip flag for an index
       jump since the previous symbol. Bits of a symbol come on
       consecutive transfers, the earlier bit first.
   * - Combiner to Viterbi decoder
     - 4-bit two's complement soft bits, -7 to +7, positive for bit 0
   * - Decoder to ctrl, ctrl to modulator
     - 16-bit words with last: header, payload packed most significant bit
       first into ceil(L/16) words (the last zero-padded), CRC word
   * - Modulator to transmit FIFO
     - 12-bit I and Q per channel at 32 MS/s, packed as the receive word
       with channel m in place of antenna m

The sample index counts 32 MS/s samples in a triplicated 24-bit counter.
A down-converter with decimation R emits an output exactly when the index
modulo R is R - 1 and labels it with the index shifted right by log2 R,
truncated to 16 bits. Both antennas of a carrier therefore decimate in the
same phase and label the same instant with the same number, and the decoder
pairs symbols whose strobe labels differ by at most 2 (modulo 65,536).

The index also steps over pauses in the words, so that samples lost ahead
of the down-converters show as a jump of the index. Each copy counts the dsp
cycles since the last word passed on. When 13 cycles have passed without
another word, the index advances by 64 in that cycle, and again after every
further 240 cycles (64 sample periods) until the next word. A step of 64
keeps the index modulo every decimation R, so each down-converter's filter
windows stay whole and its outputs keep their phase. A pause therefore moves
the index by at least the sample periods it lasted and by less than 64 more.
The count is held in the same triplicated register as the
index, so one upset causes no jump. The threshold was set from the
intervals between words in traffic, measured in the top-level testbenches
on 5df4b6b:

.. list-table::
   :header-rows: 1

   * - Path
     - Run
     - Words
     - Intervals in dsp cycles (count)
   * - receive
     - DQPSK traffic with a 1 us data clock stop (``test-top-lostclk-glitch``)
     - 200,000
     - 3 (50,071), 4 (149,926)
   * - loopback
     - PRBS loopback (``test-top-loopback``)
     - 100,000
     - 3 (25,053), 4 (74,944)

Longer intervals came only at power-up, at resets and at the data clock
stop, besides one or two intervals of 1 cycle in each run. An interval of
13 cycles or less leaves the index as it is, so the threshold keeps a
margin of 9 cycles over the longest interval in traffic, and
``test-sample-dist`` shows no jump with crossing delays that make intervals
of 5 cycles. Across a data clock stop below the loss threshold or a dsp
reset, the index steps by 1 + 64 n from the last word before the pause to
the first after it, with n the advances made (65 for a 1 us stop, whose
32 words never arrive). A down-converter passes a jump on
only where it crosses one of its outputs, and a demodulator then flags its
next symbol (``sb_skip``, ``doc/units/demod.rst``).

Upset protection
----------------

Triplicated state
^^^^^^^^^^^^^^^^^

Every state machine and configuration register is triplicated: the register
bus and its bridges, the maintenance port, the telecommand executor and its
command counter, the RS422 port control, the frame buffer slot indices, the
clock monitor, the sample index counter, the scrubbers' address counters and
the configuration and control of every unit. Each copy reloads the majority
of the three copies every cycle through its own voter.

The three copies and their voters are placed in three copy regions by a
pre-place constraint on instance names containing ``tmr_copy0``,
``tmr_copy1`` and ``tmr_copy2``. Any two cells of different copies of one
triplicated group, registers and voters alike, must be at least 2 logic
tiles apart, counted as the Chebyshev distance on the device's tile grid
(the larger of the column and the row difference), so that a whole tile
lies between them. One particle event upsets a cluster of neighbouring
cells. The largest clusters seen in the configuration memory of a 28 nm
SRAM FPGA under heavy ions were 9 bits ("Heavy ion-induced MCUs in 28 nm
SRAM-based FPGAs: upset proportions, classifications, and pattern shapes"),
and in a 65 nm bulk SRAM multiple-cell upsets kept the same share of the
events over the neutron energies ("Characterizing energetic dependence of
low-energy neutron-induced SEU and MCU and its influence on estimation of
terrestrial SER in 65-nm bulk SRAM"). Such a cluster spans a few adjacent
bit cells, much less than a logic tile with its eight LUTs, eight flip-flops
and their routing, so one event cannot reach two copies across a clear
tile.

The copy regions are copy rows. Every p-th logic row is a copy row, so at
least one logic row without copies lies between two copy rows. A copy row is
cut into blocks of three tiles that belong to copies 0, 1 and 2 in turn,
with one free tile after each block, and the next copy row starts one copy
further on. The period p is set from the share of the design's logic cells
that lie in copies or share a slice with a copy (s): the copy tiles take
3/(4p) of the logic tiles, and p is the integer part of 0.75 / (1.1 s),
kept between 2 and 8. Out of context the control domain (s = 46 %) gets
p = 2 and the decoder (s = 18 %) p = 3. Every other logic cell is held to a fourth region, the
tiles that no copy uses. The refinement placer moves the cell that it
displaces to the old bel without testing that cell's region, and a copy cell
pushed more than a tile from its region then searches its region for ever.
With every logic cell in a region and no tile shared between a copy and
other logic, a swap only exchanges cells of one region, so no copy cell
leaves its region and the separation holds by construction. The blocks keep
each copy-to-voter net a few tiles long, where three solid bands would send
the nets of copies 0 and 2 across the whole middle band (review case V7). A
LUT that drives a copy flop's DI input, or a flop that a copy LUT drives
there, shares a slice with it and joins that copy's region, and so does the
whole carry chain of such a LUT. A carry chain in a copy region must fit in
one block (24 logic cells).

Where a triplicated value drives non-triplicated logic, one output voter
next to the consumer is followed by one register, so no long net and no
voter sits inside a single-cycle datapath loop. The per-copy flops that
launch or capture a crossing do not reload the vote, but they sit in copy
instances too and are placed and counted like every other copy. RAM write
enables and RAM addresses on any port that can write a protected RAM are the
exception: they come directly from a voter of three registered copies, with
no single register after the voter, because an upset in such a register
would store a valid codeword at a wrong address.

The routed region check (``scripts/check_regions.py``) counts three copies
of every triplicated bit and voter, each in its own region. For every copy
group, the three copy instances of one register, setting, synchronizer or
scrubber, it measures the smallest distance between cells of different
copies. It reports the smallest distance over all groups and the number of
groups below 2, and it fails on any such group, on a copy outside its
region and on anything it cannot read.

RAM lifetimes
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - RAM
     - Unit
     - Lifetime of a word
     - Protection
   * - Channel filter and NCO tables
     - down-converter
     - until reconfigured
     - SECDED and scrubbed where held in EBR, configuration memory where
       held in LUT ROM (see the unit chapter)
   * - Matched filter table, spreading code
     - demodulator
     - until reconfigured
     - as above, or triplicated registers
   * - Cosine and sine table
     - demodulator
     - as long as the image runs, loaded at configuration
     - SECDED, scrubbed, one DP16KD per demodulator
   * - Chip histories and code-phase energies
     - demodulator
     - the chips of the last symbol, at most 33, and each energy until its
       code phase comes round again one symbol later
     - none, filter and loop state
   * - Deinterleaver, double-buffered
     - decoder
     - written over one frame and read during the next, about 1.6 frame
       periods
     - SECDED, scrubbed
   * - Viterbi decision memory
     - decoder
     - one decode, under 236 us, less than the shortest frame period
     - none, an upset costs that frame and its CRC flags it
   * - Branch queues (soft bits and amplitudes)
     - decoder
     - from a symbol's arrival until it is combined, normally under five
       symbol periods (40 us at 125 ksym/s)
     - none, a word holds one soft bit of one symbol, so an upset costs at
       most the frame in flight and its CRC flags it
   * - Interleaver, double-buffered
     - modulator
     - one frame period plus the wait for the next frame start
     - SECDED, scrubbed
   * - Telemetry and telecommand buffers
     - frame buffers
     - several frame periods while frames queue
     - SECDED, scrubbed, slot indices triplicated, CRC carried and
       rechecked
   * - SPI sequencer script
     - control
     - until rewritten
     - SECDED, scrubbed
   * - Flash page buffer
     - control
     - one update
     - SECDED, scrubbed
   * - Crossing FIFOs
     - all
     - microseconds
     - none. Frame FIFOs carry the frame CRC, which is checked again
       downstream.
   * - Event and ECC counts
     - control
     - until reset
     - SECDED, rewritten corrected at every visit of the count sweep

Word layouts fill the EBR width: 29 data and 7 check bits in a 36-bit word,
or 12 data and 6 check bits in an 18-bit word. Each scrubber reads every
word through the second port, or in idle cycles where both ports are used,
writes back corrected words and sweeps its RAM within 10 ms. It cancels its
write-back when a functional write hits the same address between its read
and its write. Corrected and uncorrectable counts are readable. The four
frame RAMs of the control domain share one scrubber, which visits a word
every 5 ctrl cycles and the RAMs in turn, so each RAM is swept every 20,480
cycles (341 us at 60 MHz) while its port B is idle.

Unprotected state
^^^^^^^^^^^^^^^^^

Filter and loop state, data FIFOs and the Viterbi decision memory hold less
than a frame period and are not protected. An upset there costs at most the
frame in flight, which its CRC flags, and the loops reacquire within that
frame. The carrier loop's frequency estimate is clamped at every update to
well inside Rs/8 (Rs/16 for D8PSK), so a flipped high-order bit cannot leave
the loop in a stable false lock one quadrant per symbol away. Upsets in the
configuration memory of the device are outside the protected state.

Lost clock and relock
---------------------

A divider clocked by the data clock, with no reset, toggles a flag that the
ctrl domain watches. If the flag stops for 4 us, the clock is lost, well
inside the required millisecond. The rx datapath is then held in reset,
``trx_tx_en`` goes low so the transceiver stops transmitting, and the
demodulators are held. The rising hold also resets every demodulator for
one loop cycle, because no sample word reaches a demodulator while the
clock is lost, and a hold that acted only with a word would leave its loops
and lock as they were. When the flag has toggled for 100 us, the rx reset
is released. The transceiver is put in its PN test mode, the port trains
its input delays and frame alignment against the PN pattern, and the
transceiver returns to normal mode. Until the PN check passes, the port
writes nothing into the receive FIFO and sends zero samples. The
demodulators are then released and reacquire from their reset state,
``trx_tx_en`` goes high once zero samples are flowing, and the RS422
outputs resume at the first good frame. Power-up takes the same path after
the transceiver's initialization script. Nothing is reconfigured. When the
port finds a data pair slipped by a whole bit in traffic, it stops trusting
its input and the clock monitor takes the same path as for a lost clock, so
the training that follows aligns the pair again (``doc/units/io.rst``, Slip
check in traffic).

The RS422 outputs stop whenever the port is not trusted, so that no partial
frame leaves. An output that is sending a frame at that moment finishes it,
which takes at most one frame at the output's bit rate (10.6 us for
R = 8 at 10 MHz), and then keeps its clock low and its data high. A frame
that has not started on the line is dropped from its buffer. The frames
sent in this way were decoded with a good CRC before the clock stopped.

A stop is declared once the flag has stood still for 4 us. The flag changes
level every 125 ns, so it stands still for up to 125 ns longer than the
clock. A stop that is not declared pauses the transmit stream with the
clock, and the stream resumes with no sample lost. On the receive side it
costs the frame on the air and the frames that start while the
demodulators pull in again, up to about 400 symbols later.

Telecommand execution
---------------------

The executor runs a command frame only if its counter is newer than the last
executed counter, whichever carrier brought it. Newer means a difference of
1 to 32,767 modulo 65,536. The last executed counter and a valid flag are
triplicated. Reset clears the flag, and while it is clear the first good
command frame is accepted with any counter, so a restart in flight never
locks out in-band commands. The maintenance port can set the counter and
the flag. Writes are idempotent, so a command received twice does no harm.

Flash map and update
--------------------

The flash holds the golden image at address 0, where the device starts,
and the primary image in a slot of its own. The controller refuses to
erase or program outside the primary slot. An update erases the sector
that holds the primary's bitstream preamble first, programs and reads
back the rest of the slot, and programs the page holding the preamble
last, because ecpmulti places padding ahead of each image and the preamble
does not sit in the slot's first page. The preamble page can be
programmed only after a write that carries the number of pages programmed
since the last erase, so a step lost or run twice in between is seen. An
interrupted update therefore never leaves a valid-looking primary, and the
device boots the golden image. The update order was model-checked with
cuts, ignored erases, late telecommand copies and lost frames. Several late
copies after a restart, or a lost frame that the station does not see, can
still defeat the count, so the station must set the command counter after a
restart and read the results through the maintenance port. The primary's
boot address is set so that a reboot reloads the primary. Both facts are
checked on the assembled flash image. ``doc/units/spi_flash.rst`` gives the
flash map, the update order and the registers of the flash controller, and
describes the transceiver SPI sequencer.

Resources
---------

.. list-table:: Estimates from the requirements
   :header-rows: 1

   * - Unit
     - Count
     - LUTs
     - EBR
     - MULT18X18D
   * - Sample port with PN check
     - 1
     - 1,200
     - 0
     - 0
   * - Down-converter
     - 8
     - 10,400
     - 16
     - 48
   * - Demodulator
     - 8
     - 19,200
     - 16
     - 32
   * - Decoder
     - 4
     - 10,000
     - 28
     - 0
   * - Modulator and up-converter
     - 2
     - 4,400
     - 10
     - 16
   * - Frame buffers
     - 1
     - 600
     - 44
     - 0
   * - Control
     - 1
     - 5,000
     - 6
     - 0
   * - ECC codecs and scrubbers
     - 1
     - 2,000
     - 0
     - 0
   * - Total
     -
     - 52,800
     - 120
     - 96

The device has 83,640 LUT4, 208 EBR and 156 MULT18X18D, so the estimates
fill 63 %, 58 % and 62 % of them. They stay estimates, and the design is
neither padded nor cut to meet them. A triplicated bit costs three flip-flops
and three LUT4 voters. A SECDED decoder for a 29-bit word costs about 100
LUT4 and its encoder about 35. The unit chapters derive their own figures,
and each full run record gives utilization per unit against this table.
