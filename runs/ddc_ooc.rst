Down-converter out-of-context runs
==================================

These runs placed and routed the down-converter alone with ``make ooc-ddc``
(Yosys 0.69 ``synth_ecp5 -nowidelut``, nextpnr-ecp5 0.11.1
``--out-of-context --85k --package CABGA381 --speed 8 --freq 160``), seed 1
unless stated.

The first synthesis of the design, with a fourth-order CIC and a fully
pipelined mixer that carried every sample through eight stages, came to
1,012 LUT4, 346 CCU2C and 2,226 flip-flops, which is 1,704 LUT4 against
about 1,300. The CIC order was cut to three, since its alias rejection at
the passband edge (62 dB) still exceeds the channel filter stopband, and
the mixer was rebuilt around registers that are loaded once per sample and
read for three cycles. The filter accumulator was also cleared through its
flop reset instead of a select. Those changes gave 1,417 LUT4 and 1,686
flip-flops.

Placement then failed timing. The critical path ran from the block RAM
output through the LUT that cleared unwritten filter slots into the pair
adder::

   Info:   clk-to-q  4.26  4.26 Source fir.line.0.0.DOB1
   ERROR: Max frequency for clock 'clk': 126.45 MHz (FAIL at 160.00 MHz)

The read data now passes through one more register before the adder, which
gave 163.3 MHz. The slot clearing was then removed altogether. The filter
line keeps its samples through a reset, and the model does the same. With
the mixer rounding taken from the top bits of its sum, this saved 65 LUT4
and took the block RAM off the critical path. Negating the mixer samples by
invert and add one brought the count to 1,338 LUT4. Resetting the mixer at
once, so that a sample in the first cycle after a reset is accepted, added
4 LUT4. Starting the filter accumulator at the rounding constant removed the
two output rounding adders and brought the count to 1,302 LUT4.

.. list-table::
   :header-rows: 1

   * - State
     - LUT4
     - Flip-flops
     - Fmax, seed 1
   * - First synthesis
     - 1,704
     - 2,226
     - not placed
   * - Third-order CIC, held mixer registers, accumulator flop reset
     - 1,417
     - 1,686
     - 126.5 MHz
   * - Extra read register
     - 1,417
     - 1,686
     - 163.3 MHz
   * - Line kept through reset, mixer rounding from the top bits
     - 1,352
     - 1,674
     - 172.6 MHz
   * - Mixer negation by invert and add one
     - 1,338
     - 1,674
     - 170.9 MHz
   * - Mixer reset at once (commit ae98cf4)
     - 1,342
     - 1,674
     - 173.2 MHz
   * - Accumulator starts at the rounding constant (commit acf9006)
     - 1,302
     - 1,672
     - 168.2 MHz

At acf9006 the four seeds gave 168.2, 171.1, 165.7 and 164.1 MHz. The
critical path now runs from the phase register through the residual
multiplier (5.95 ns). The triplicated configuration alone takes about 270
of the 1,302 LUT4.
These runs are out of context, so the routing to the sample distribution
and to the output FIFO is not included.

Area round of cd962f1
---------------------

The whole image did not fit the LFE5U-85F, so the unit was searched for
logic that does no work. Grouping the cells of the flattened netlist by
the signal they drive showed three causes. The filter line had no
``no_rw_check``, so Yosys emulated the read-before-write order of the two
read ports with 68 LUT4 of address compares and bypass multiplexers,
although a pass reads the 24 newest slots while at most two newer samples
are written. The CIC window and the output index were five-way
multiplexers on a setting, and the oscillator corrections were sums of
three operands, the third being the rounding half.

The fixes keep every output bit-exact with the model. The line takes
``no_rw_check``. The window is chosen by a registered one-hot select, an
AND-OR of five per bit. The index bits 21 to 2 travel with the sample, and
the filter shifts them right one bit a cycle during its pass. The table is
read a cycle ahead and its entry plus one is registered beside it, so that
each correction is a sum of two operands. The datapath registers the vote
that copy 0 of FREQUENCY and DECIMATION forms, in place of two output
voters.

The first form of the corrections added the one behind the table LUTs, and
seed 1 then missed::

   ERROR: Max frequency for clock 'clk': 148.02 MHz (FAIL at 160.00 MHz)

with six LUT levels of the table and the 17-bit increment on the critical
path. Reading the table a cycle ahead, from the phase as it is loaded, put
a register between them.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - LUT4 (ooc-ddc)
     - Flip-flops
     - Fmax, seeds 1 and 2
   * - a876302
     - before the round
     - 1,307
     - 1,672
     - 171.2 MHz (seed 1)
   * - b96c530
     - filter line without collision logic
     - 1,227
     - 1,596
     - 164.7, 171.8 MHz
   * - 4e0b42d
     - one-hot CIC window
     - 1,208
     - 1,601
     - 174.1, 169.9 MHz
   * - b3354f5
     - corrections as two-operand sums
     - 1,133
     - 1,618
     - 165.9, 165.8 MHz
   * - cd962f1
     - index shifted in the filter, copy 0 votes, table read ahead
     - 1,109
     - 1,670
     - 168.3, 175.0 MHz (167.5 on seed 3)

By the flow rule with the copies kept apart (``--keep-hierarchy``, as the
whole-design flow synthesizes), the unit went from 1,409 logic cells at
a876302 to 1,181 at cd962f1, 1,824 for the eight. ``test-ddc`` (20 passed),
``test-verify-ddc`` (105 passed), ``test-ddc-xcheck`` (4 passed),
``test-ddc-tables``, ``lint-ddc`` and ``selftest-ddc`` (4 caught) pass at
cd962f1.

A staged write for FREQUENCY was then tried in two forms. In the first,
each copy held the write data in a flop of its own, cleared itself with the
flop's synchronous reset in the next cycle and ORed the staged data into
its vote in the cycle after, so that each bit took one LUT4 in each copy
instead of two, and the datapath held its copy while the copies were clear.
It saved 60 logic cells a unit, but the new frequency reached the mixer
four cycles after the write strobe instead of the two that the
specification states, and ``test-verify-ddc`` failed its register and
frequency-write cases (91 passed, 14 failed). It was not committed.

The second form, kept at 585a544 (``tmr_setting``, ``doc/units/common.rst``),
clears the copies with the write strobe itself and lets the datapath
register the vote of the copies' next states instead of their states. The
next states hold the written data in the cycle after the strobe, so the
frequency reaches the mixer two cycles after the strobe as before, and the
bench passes (105 passed, its seven planted faults caught). By the flow rule
the unit went from 1,181 to 1,118 logic cells, 1,126 with the residual
register below.

The first placement of the second form missed on seed 1 (155.40 MHz) on
the unit's known critical path, from the phase register through the
inverter of the residual's sign bit into the residual multiplier, while
seeds 2 to 4 gave 170.0, 176.7 and 170.9 MHz. The residual is now held in
its own register with the sign bit inverted, so the multiplier takes it
straight from flops.

.. list-table::
   :header-rows: 1

   * - Commit
     - Logic cells, flow rule
     - LUT4 (ooc-ddc)
     - Flip-flops
     - Fmax, seeds 1 to 4
   * - cd962f1
     - 1,181
     - 1,109
     - 1,670
     - 168.3, 175.0, 167.5 MHz, seed 4 not run
   * - 585a544
     - 1,126
     - 1,116
     - 1,766
     - 174.6, 170.9, 173.5, 164.8 MHz
   * - 325f606
     - 1,089
     - 1,105
     - 1,766
     - 174.5, 173.0 MHz, seeds 3 and 4 not run
   * - f8a4e87
     - 1,093
     - 1,094
     - 1,766
     - 172.5, 175.8 MHz, seeds 3 and 4 not run

``make ooc-ddc`` flattens the unit, and the old registers' voters and load
selects then merge with the datapath copy, so the staged setting shows
there as 7 LUT4 more. In the whole-design flow, which keeps the copy cells
apart, it saves 63 logic cells a unit, about 500 for the eight.

At 325f606 the read-back register takes FREQUENCY bits 31 to 3 through its
flops' set/reset, since no other register has bits there, which saved 37
logic cells a unit by the flow rule. ``test-ddc`` (20 passed),
``test-verify-ddc`` (105 passed, with its register reads) and
``test-ddc-xcheck`` (4 passed) pass.
