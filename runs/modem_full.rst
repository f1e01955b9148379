Whole-design synthesis and pack
===============================

This run synthesized ``modem_top`` with every unit instanced, from a clean
export of commit e9848fa, with ``make pnr PNR_SEED=1`` (Yosys 0.69
``read_slang --keep-hierarchy``, ``synth_ecp5 -nowidelut``, nextpnr-ecp5
0.11.1 ``--85k --package CABGA381 --speed 8 --placer static`` with the band
script). Packing alone is ``nextpnr-ecp5 --pack-only``, which is the option
behind ``make pack`` and ``make ci-flow``.

Synthesis took 1,097 s, of which 268 s went to two ``stat`` passes over the
1,300 kept modules. The flow now prints utilization by unit from the JSON
(``scripts/unit_util.py``) instead of a second ``stat``. Packing then
reported::

   Info:           TRELLIS_FF:   52529/  83640    62%
   Info:         TRELLIS_COMB:  119896/  83640   143%
   Info:           MULT18X18D:     110/    156    70%
   Info:               DP16KD:      68/    208    32%

The design does not fit the LFE5U-85F. The static placer ran with its
overlap near 99 % for logic and flip-flops, and the run was stopped, because
no placement exists at 143 % of the logic cells. No routing, timing or
region figures exist for the whole design yet.

.. list-table:: LUT4 by unit (LUT4 plus two per CCU2C) against the estimate
   :header-rows: 1

   * - Unit
     - Instances
     - Estimate
     - Synthesized
     - Flip-flops
   * - Demodulators
     - 8
     - 19,200
     - 42,556
     - 20,281
   * - Control, frame buffers and their ECC
     - 1
     - 5,600
     - 28,364
     - 6,588
   * - Decoders
     - 4
     - 10,000
     - 14,666
     - 6,023
   * - Down-converters
     - 8
     - 10,400
     - 11,086
     - 13,232
   * - Modulators
     - 2
     - 4,400
     - 8,409
     - 3,712
   * - Sample port
     - 1
     - 1,200
     - 1,797
     - 682
   * - Distribution, bridges, FIFOs and resets
     -
     -
     - 2,424
     - 2,011
   * - Total
     -
     - 52,800
     - 109,302
     - 52,529

``test-fit`` now fails when any packed resource exceeds the device, and it is
listed as a known miss until the units shrink. The demodulators and the
control domain account for 71,000 of the 109,000 LUT4. Their owners have the
figures above.

Not run: routing on any seed, the routed region check, the crossing check
and the bitstream. The four-state run (``test-x-check``) passed on the same
commit in simulation, where size does not matter.

Second synthesis and pack, after the area work
----------------------------------------------

The same flow (``make pack``) ran on a clean worktree of commit 275821f,
after the demodulator, control, decoder and modulator were reduced. The
design still does not fit::

   Info:           TRELLIS_FF:   48833/  83640    58%
   Info:         TRELLIS_COMB:   91040/  83640   108%
   Info:         TRELLIS_RAMW:     484/  10455     4%
   Info:          MULT18X18D:      96/    156    61%
   Info:              DP16KD:      68/    208    32%

.. list-table:: Logic cells (LUT4 plus two per CCU2C) by unit, e9848fa against 275821f
   :header-rows: 1

   * - Unit
     - Estimate
     - e9848fa
     - 275821f
   * - Demodulators (8)
     - 19,200
     - 42,556
     - 23,545
   * - Control, frame buffers and their ECC
     - 5,600
     - 28,364
     - 21,241
   * - Decoders (4)
     - 10,000
     - 14,666
     - 14,743
   * - Down-converters (8)
     - 10,400
     - 11,086
     - 11,098
   * - Modulators (2)
     - 4,400
     - 8,409
     - 7,397
   * - Sample port
     - 1,200
     - 1,797
     - 1,643
   * - Fan-out, distribution, FIFOs, other
     -
     - 2,424
     - 2,483
   * - Total
     - 52,800
     - 109,302
     - 82,150

The demodulators came down by sharing their arithmetic across the 10-cycle
slot and fixing the loop gains at build time. The control domain came down
by keeping only framing control triplicated and by pairing each
telecommand buffer with a telemetry buffer in one scrubbed RAM. The
multipliers now match the estimate exactly (96).

The cause of the remaining overflow is the control domain, which still
builds the next-state logic of four telecommand channels and four
telemetry inputs three times each (about 11,500 cells of its 21,241), and
the decoders, about 47 % over their estimate. The planned fix is one
time-shared, triplicated engine for the four telecommand channels and one
for the four telemetry inputs, which needs its own design review because it
changes the architecture, and a further cut of the decoder's marker search
and queues. Placement and routing were not attempted, because no placement
exists above 100 % of the logic cells. The routed region check, the
crossing check and the bitstream therefore have no whole-design figures
yet.

First full-size placement, and routing that did not finish
-----------------------------------------------------------

The hold multiplexer of the triplicated register moved out of its kept
cell (4a0c395), the control domain shares one framing engine and one
reader engine across its channels (476efb1), and the decoders and
modulators were cut (runs/ctrl_ooc.rst, doc/units/decoder.rst,
runs/mod_ooc.rst). Synthesis and pack of a clean export of commit 2a1494e
(``make synth pack``) then gave::

   Info:           TRELLIS_FF:   48764/  83640    58%
   Info:         TRELLIS_COMB:   83065/  83640    99%
   Info:         TRELLIS_RAMW:     484/  10455     4%
   Info:           MULT18X18D:      96/    156    61%
   Info:               DP16KD:      68/    208    32%

.. list-table:: Logic cells (LUT4 plus two per CCU2C) by unit, 275821f against 2a1494e
   :header-rows: 1

   * - Unit
     - Estimate
     - 275821f
     - 2a1494e
   * - Demodulators (8)
     - 19,200
     - 23,545
     - 23,991
   * - Control, frame buffers and their ECC
     - 7,600
     - 21,241
     - 16,637
   * - Decoders (4)
     - 10,000
     - 14,743
     - 12,808
   * - Down-converters (8)
     - 10,400
     - 11,098
     - 11,048
   * - Modulators (2)
     - 4,400
     - 7,397
     - 6,027
   * - Sample port
     - 1,200
     - 1,643
     - 1,418
   * - Fan-out, distribution, FIFOs, other
     -
     - 2,483
     - 2,838
   * - Total
     - 52,800
     - 82,150
     - 74,767

The packer adds about 11 % to that count, for the feed cells of carry
chains and for LUT RAM, so the design fits with 575 logic cells to spare.
``make pnr`` then ran on seeds 1 to 4 side by side (nextpnr-ecp5 0.11.1,
``--placer static`` with the band script, one core each).

Placement
^^^^^^^^^

The static placer finished on every seed in about 25 minutes, of which
about 19 went to annealing (SA placement time 1,088 to 1,140 s). Its estimates
after placement on seeds 1 to 4 were:

.. list-table:: Fmax estimated after placement (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - rx
     - 128
     - 74.4
     - 62.0
     - 90.1
     - 87.2
   * - dsp
     - 120
     - 55.0
     - 68.6
     - 51.5
     - 55.0
   * - loop
     - 90
     - 67.8
     - 49.8
     - 65.6
     - 65.1
   * - ctrl
     - 60
     - 60.3
     - 62.4
     - 60.6
     - 60.4

The estimates come from the placer's own timing analysis. No path report
is written before routing, so the paths behind them are not known yet.

The band script constrains the 5,488 flip-flops and voter LUTs of each
copy to its band (2,997 TRELLIS_COMB and 2,491 TRELLIS_FF a band in 219
kept instances). After placement 2,741 to 3,143 of these cells were
outside their band, up to 38 rows out, and the script could move only 181
to 410 of them, because the bands had no free legal bel left. The other
2,382 to 2,734 stayed out, most of them voter LUTs of the decoders' frame
sync and of the control bridges. The region check on the placed netlist
of seed 1, written by a run with ``--no-route``, which also skips the
repair, ended with 3,580 groups passed and 1,908 failed::

   FAIL ctrl.g_bridge[1].u_bridge.u_state.tmr_copy*.voted_LUT4_Z_5: two copies in one band; 2 outside their band
   3580 passed, 1908 failed

Routing
^^^^^^^

The default router (router1) was given 330,343 arcs. After about 1,100 s
seeds 2 and 3 still had 297,505 and 296,764 arcs to route, and the rate
fell with every batch::

   Info:     106000 |    34833      71166 |  336   664 |    297505|      16.83    1039.29|
   Info:     107000 |    35187      71812 |  354   646 |    297447|      12.86    1052.15|

The runs were stopped, and the rule now uses router2 (0a1ab03), which
spreads congestion over iterations. Placed again from the same netlist
(seed 3 gave the same estimates as before, so the placement is the same),
router2 stalled instead of converging, at 7 to 10 minutes an iteration
(seed 3)::

   Info:     iter=3 wires=1586707 overused=100656 overuse=110124 archfail=NA
   Info:     iter=4 wires=1616920 overused=100174 overuse=109212 archfail=NA
   Info:     iter=5 wires=1642004 overused=103957 overuse=113489 archfail=NA

.. list-table:: Router2 overused wires by iteration
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 1
     - 140,113
     - 114,521
     - 105,480
     - 105,351
     -
   * - 2
     - 144,845
     - 121,288
     - 114,003
     - 116,432
     -
   * - 3
     - 138,705
     - 111,497
     - 100,656
     - 100,174
     - 103,957
   * - 4
     - 140,636
     - 114,325
     - 104,875
     - 104,805
     - 109,568

The overuse stopped falling after the third iteration and rose again in
the fifth, so the runs were stopped after about 40 minutes of routing.

Cause and fix
^^^^^^^^^^^^^

At 99 % of the logic cells the router has almost no free site to detour
through, and the band repair has no free bel to move a stray voter to.
Neither the placer, the router nor the band script can make up for that,
so no routed Fmax, hold figure, routed region check, crossing check or
bitstream exists for the whole design yet. nextpnr-ecp5 does not report
hold at all, so the routed runs will not give a hold figure either. The
fix is area. The design has to come down to about 85 % of the logic cells
(about 71,000 TRELLIS_COMB, some 12,000 fewer) before a full-size run can
be expected to route and to leave the band repair room. The largest
remaining excess is the control domain (16,637 against 7,600, where the
serializers, frame buffers and scrubbed frame RAMs keep logic per channel),
then the demodulators (about 600 a unit over their estimate) and the
decoders (about 700 a unit over).

The placement picture of seed 1 (``runs/modem_full_seed1.png``) was drawn
from a run of the same seed with ``--no-route``. Each tile takes the colour
of the unit with most cells in it (demodulators red, down-converters blue,
decoders green, modulators orange, control purple, sample port brown,
other grey), and the black lines are the band edges.

Second full-size run: area cut, striped bands
---------------------------------------------

Every unit was cut again and the copy bands became interleaved stripes
(review case V7). Synthesis and pack of the RTL of commit 6f4d0d1
(``make synth pack`` on an export of 9062e0d with the ``rtl/demod`` folder of
60061d6, whose RTL, flow rules and scripts are those of 6f4d0d1 apart from
one comment in ``flow/bands.py``) gave::

   Info:           TRELLIS_FF:   48545/  83640    58%
   Info:         TRELLIS_COMB:   76698/  83640    91%
   Info:         TRELLIS_RAMW:     468/  10455     4%
   Info:           MULT18X18D:     140/    156    89%
   Info:               DP16KD:      72/    208    34%

.. list-table:: Logic cells (LUT4 plus two per CCU2C) by unit, 2a1494e against 6f4d0d1
   :header-rows: 1

   * - Unit
     - Estimate
     - 2a1494e
     - 6f4d0d1
     - Multipliers
   * - Demodulators (8)
     - 19,200
     - 23,991
     - 21,916
     - 40
   * - Control, frame buffers and their ECC
     - 7,600
     - 16,637
     - 15,973
     - 0
   * - Down-converters (8)
     - 10,400
     - 11,048
     - 11,023
     - 48
   * - Decoders (4)
     - 10,000
     - 12,808
     - 10,504
     - 32
   * - Modulators (2)
     - 4,400
     - 6,027
     - 5,546
     - 20
   * - Sample port
     - 1,200
     - 1,418
     - 1,412
     - 0
   * - Whole image
     - 52,800
     - 74,767
     - 69,132
     - 140

Three problems came up on the way, each found on a run of its own.

* With three solid bands, every voter reads copies in all three bands, so
  the nets of copies 0 and 2 cross the middle band. In the placed netlist
  of 2a1494e (seed 1) about 11,000 net bounding boxes crossed each row from
  31 to 63, against 3,000 to 5,000 in the outer bands. The same netlist
  placed without bands routed down to about 27,000 overused wires and then
  stalled, so at 99 % of the logic cells the bands were not the only cause.
* Stripes of four rows hung the refinement placer that follows the static
  placer (two seeds sat in its first pass for 25 minutes). It searches a
  few rows around a cell and does not give up, and, as its source reads, with striped bands the
  region's bounding box is the whole fabric, so it no longer clamps the
  search into the band as it did for solid bands. Two-row stripes still
  hung it on the demodulator alone (15 minutes, against 18 s with solid
  bands), and single-row stripes placed the demodulator in 29 s, so the
  bands are now every third logic row.
* With the demodulator's whole area cut (RTL of 873e3ee, 89 % of the logic
  cells) the static placer's strict legalisation of the logic did not end
  in up to 105 minutes on three seeds, with or without the bands, and the
  heap placer gave up on single cells. Exports with the demodulator of
  earlier commits legalised in 5 to 12 minutes from 60061d6 back, so the
  demodulator RTL was set back to 60061d6 (``runs/demod_ooc.rst``). The
  cause was not found.

Place and route, seeds 1 to 4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the single-row bands of 6f4d0d1, four seeds ran side by side from
23:09 (``nextpnr-ecp5 --placer static --router router2 --threads 3`` with
the band script, as the ``pnr`` rule runs it apart from the thread count).

.. list-table::
   :header-rows: 1

   * - Seed
     - Strict legalisation of the logic
     - Refinement placer
   * - 1
     - not done after about 30 minutes
     - not reached
   * - 2
     - done within 10 minutes (HPWL 990,189)
     - passes 1 to 5 in about 5 minutes (wirelength 908,561), then no
       progress for more than 20 minutes
   * - 3
     - done within 10 minutes (HPWL 1,069,674)
     - reached pass 5 (wirelength 990,999), then no progress
   * - 4
     - done within 10 minutes (HPWL 996,186)
     - reached pass 5 (wirelength 917,387), then no progress

A profile of seed 2 after pass 5 spent 90 % of its samples in 61
addresses of the binary, the narrow loop of the refinement placer's bel
search that the four-row stripes had hung in from its first pass. The
reading of the placer's source is that this search never gives up, that it
starts from the cell's own position when the region's bounding box is the
whole fabric, and that its radius shrinks to one row after a few passes.
A copy cell that the legaliser left outside its band, with the nearest row
of its band two rows away (next to a block RAM row, where a row has only one
logic neighbour), can then never be moved. Whether the legaliser leaves
such cells was not checked, since the band script's count of cells outside
their bands runs only before routing, which no seed reached.

So this run has no routed netlist, no Fmax for any clock, no routed region
or crossing check, no bitstream and no placement picture. nextpnr-ecp5
does not report hold in any case. The run was stopped when the work was
landed.

Next steps, in order: find out whether the legaliser leaves copy cells
outside their bands, choose a band pattern under which every tile has
all three bands within one row or column (an experiment with
``band = (x div 2 + logic row index) mod 3`` was started at the end of this
run and is not recorded), and route.

Third full-size run: tile bands
-------------------------------

The refinement stall of the second run had the cause that its record
suspected. The refinement placer's swap moves the cell it displaces to the
old bel without testing that cell's region, so a copy cell can land outside
its band, and its bel search then loops until it finds a bel of its band
among the 3 x 3 tiles around it. With single-row stripes a row next to a
block RAM row sees only two bands in that area. Commit 4406ebf gave every
logic tile all three bands in reach (``flow/bands.py``, review case V7), and
from then on every placement that got through the strict legalisation also
got through the refinement.

All runs below used the netlist of the RTL of 6f4d0d1 (``make synth`` at
4406ebf gives the same file, 76,698 logic cells packed, 91 %), nextpnr-ecp5
0.11.1 with the static placer, the band script and three threads each, side
by side. Placement and routing ran as two invocations, so that one
placement could be routed several ways: ``--no-route --write placed.json``,
then ``--no-pack --no-place`` on that file with the band repair before
routing. A placed netlist keeps the ``router`` setting of its first
invocation, which overrides the command line, so it was removed from the
file before router2 runs.

.. list-table:: Placement with the tile bands
   :header-rows: 1

   * - Seed
     - Strict legalisation of the logic
     - Refinement
     - Copy cells moved back before routing
   * - 1
     - done, HPWL 1,033,563
     - 27 passes, 319 s, wirelength 934,383
     - 2,448, each one tile out
   * - 2
     - not done after 69 minutes, stopped
     - not reached
     -
   * - 3
     - done, HPWL 1,034,311
     - 249 s
     - 2,346, each one tile out
   * - 4
     - done, HPWL 992,457
     - 380 s
     - 2,505, each one tile out
   * - 5
     - not done after 44 minutes, stopped
     - not reached
     -
   * - Seed 1 without bands
     - not done after 61 minutes, stopped
     - not reached
     -

Seeds 1, 3 and 4 placed in 15, 11 and 13 minutes. Three runs sat in the
strict legalisation for 44 to 69 minutes and were stopped, one of them
without the band script, so that stall comes with the density and the seed,
not with the bands. The netlist with the demodulator cut of 873e3ee (74,826
logic cells and 156 of 156 multipliers) sat there for 45 minutes on seeds 1
and 2 with the tile bands and was stopped. A placement with
``--no-tmdriv`` never reached legalisation, because the block RAM overlap
of the static placer stayed at 15.3 %, above its 15 % threshold, for over
5,000 iterations. The heap placer gave up on a flip-flop of a
down-converter's filter accumulator after 10,001 attempts. With solid
bands (an experiment on seed 1, with three solid bands of 29, 28 and 28
logic rows in place of the band rule) the image placed too, at a wirelength
of 1,033,305. The refinement left 1,584 copy cells outside their bands, up
to 25 rows out, of which the repair could move 1,250, and router2 stood at
118,468 overused wires after three iterations, against 61,747 with the tile
bands.

The placer's estimates on seed 1 were 48.49 MHz for ``clk_loop`` (90 MHz
target), 53.09 MHz for ``clk_dsp`` (120), 97.70 MHz for ``rx_clk`` (128) and
78.98 MHz for ``clk_ctrl`` (60); seed 3 gave 48.36, 56.36, 122.99 and 80.93 MHz.

Routing
^^^^^^^

Seed 1 went to both routers. With router2, the flow's router, the overused
wires fell from 124,272 to 45,410 in six iterations and then rose again, to
57,928 at the tenth, when the run was stopped. With ``--router2-alt-weights``
they fell more slowly and stopped falling near 36,000 (36,096 at iteration
23, 36,637 at 24). Router2's congestion map (``--router2-heatmap``,
iteration 3) shows why: the overuse lies over the whole fabric, between
372 and 2,236 wires per row with a median of 1,319, highest in rows 57 to 61
and 35 and 36 next to the multiplier rows 58 and 34, and between 335 and
1,528 per column. It is spread over about 52,000 nets, the largest being
the constant nets (470 and 258 wires) and the reset and local address
fanouts. So the image is congested everywhere at 91 % of the logic cells,
with the multiplier rows (140 of 156 multipliers used) the worst.

Router1 works arc by arc and kept gaining where router2 stalled. Seeds 1, 3
and 4 each went to router1 on one thread after the band repair, which moved
2,448, 2,346 and 2,505 copy cells back into their bands, every one from one
tile outside.

.. list-table:: Router1, arcs left to route (315,148 arcs in all)
   :header-rows: 1

   * - Seed
     - 30 minutes
     - 60 minutes
     - 90 minutes
     - 120 minutes
     - 150 minutes
     - End
   * - 1
     - 106,761
     - 67,616
     - 45,237
     - 24,669
     - 7,700
     - routed after 2 h 50 min (10,210 s)
   * - 3
     - 96,502
     - 59,975
     - 33,669
     - 14,387
     - 6,717 at 129 minutes
     - routed after 2 h 17 min (8,237 s)
   * - 4
     - 114,559
     - 85,433
     - 72,163 at 80 minutes
     -
     -
     - stopped at 88 minutes with 69,950 arcs left, to free the machine

Seeds 1 and 3 routed, so the image has full-size routed netlists and
bitstreams (``ecppack --compress``, 1,688,130 and 1,683,589 bytes).
nextpnr-ecp5 reports no hold figure. Seed 3 reached 85.48 MHz for
``clk_ctrl``, 115.05 for ``rx_clk``, 84.37 for ``clk_dsp`` and 66.96 for
``clk_loop``, so it misses the same three clocks. The routed clocks of
seed 1 are:

.. list-table:: Routed Fmax, seed 1
   :header-rows: 1

   * - Clock
     - Target
     - Placer estimate
     - Routed
     - Critical path
   * - ``clk_ctrl``
     - 60 MHz
     - 78.98 MHz
     - 87.90 MHz (met)
     - frame store block RAM read through its SECDED decoder, 6.06 ns
       logic and 5.31 ns routing
   * - ``rx_clk``
     - 128 MHz
     - 97.70 MHz
     - 113.06 MHz (missed)
     - a configuration copy of ``rx_fanout`` to the sample port's read
       data, 2.38 ns logic and 6.47 ns routing
   * - ``clk_dsp``
     - 120 MHz
     - 53.09 MHz
     - 79.19 MHz (missed)
     - the flush reset of a baseband FIFO to its full flag, 2.52 ns logic
       and 10.11 ns routing
   * - ``clk_loop``
     - 90 MHz
     - 48.49 MHz
     - 68.64 MHz (missed)
     - a demodulator register to the synchronous clear (LSR) of its soft
       output, 1.76 ns logic and 12.81 ns routing

Three clocks miss, and on each the critical path is mostly routing: a
reset or clear that fans out over a unit spread across a congested fabric.
The units met their targets out of context, so the cause lies in the full
image's density and the reach of these fanouts, not in their logic depth.

The routed region check (``scripts/check_regions.py`` of 4406ebf on the
routed netlist, with the synthesized netlist for the hierarchy) passed on
both seeds, on seed 1 with::

   copy  tiles  cells  flops   luts  outside
      0   3449   5428   2562   2866        0
      1   3506   5428   2562   2866        0
      2   3500   5428   2562   2866        0
   copy instances: 651, cells named tmr_copy<k> outside them: 0
   groups: 5428, missing a copy 0, sharing a band 0, outside a band 0
   5428 passed, 0 failed

The routed crossing check ran in the routing invocation (``flow/crossings.py``
as the post-route script). The placed netlist that this invocation read has
lost the kept hierarchy, so the check saw every cell in the top module, did
not know the synchronizer cells and failed 98 of 167 crossing groups for
that reason alone. The module names were then restored from the kept
instances of the synthesized netlist by the longest instance path of each
cell (an experiment script, not part of the flow), and
``scripts/check_crossings.py`` on the result gave 184 passed and 3 failed
on both seeds.
The three failures are real. The control domain's bridge selects the read
data of the rx, dsp and loop domains (32 bits each) with a multiplexer
before its capturing flop (``rtl/ctrl/cfg_bridge.sv``), so each crossing
passes through one or two logic cells::

   FAIL  loop_br_rdata -> ctrl.bridge_rdata  clk_loop -> clk_ctrl  32 bits  passes through 1 logic cells
   FAIL  dsp_br_rdata -> ctrl.bridge_rdata   clk_dsp -> clk_ctrl   32 bits  passes through 2 logic cells
   FAIL  rx_br_rdata -> ctrl.bridge_rdata    rx_clk -> clk_ctrl    32 bits  passes through 2 logic cells

The far side holds the data and the select is set several cycles before
the capture, so the capture itself is safe, but the rule of review case V2
allows no logic on a crossing. The bridge now has a capture register per
domain with the selection after it (merged in 011ab0b, covered by
``test-ctrl-crossings`` and its selftest); the whole image has not been
routed with that change.

The placement picture of this run is ``runs/modem_full_tile_seed1.png``
(colours as in the first run's picture; the white lines are the block RAM
and multiplier rows).

The ``pnr`` rule now places and routes in one invocation with router1
and three threads (``mk/flow.mk``). That rule itself has not been run at
full size; the figures above come from the two-step runs described at the
top of this section.

Not done in this run: a hold figure (nextpnr-ecp5 reports none), and a routed run of the netlists after
6f4d0d1 (the control domain's cut at 7be8dc9 brings the image to 75,177
logic cells, 90 %).

Fourth full-size run: the pnr rule and the hard block floorplan
---------------------------------------------------------------

This run used the netlist of 1f9deb9 (the bridge fix of 011ab0b included)
and the ``pnr`` rule as committed, one nextpnr invocation per seed with the
static placer, router1 and three threads. The two-step runs of the third
run had lost the clock constraints in their routing step (it reported every
clock as ``PASS at 12.00 MHz``), so their router had no timing target, and
this is the first timing-driven route of the image.

Seed 2 routed in 2 h 21 min (8,471 s of router1) and reached 57.80 MHz on
``clk_loop``, 67.44 on ``clk_dsp``, 112.73 on ``rx_clk`` and 88.07 on
``clk_ctrl``. The region check passed for 5,262 copy groups, and the
crossing check, now inside the flow with the kept hierarchy, passed all 219
crossings. Seed 1 was stopped after 70 minutes of routing with 79,989 arcs
left.

The routed image of 6f4d0d1 had shown every unit spread over a large part of
the fabric and the multipliers of one unit in two or three of the three
multiplier rows (demodulator 7 in rows 10, 34 and 58). A first floorplan
fixed each unit's multipliers and block RAMs before placement and left the
logic free (``doc/floorplan.rst``). Rectangular regions for the logic of
each unit were tried first and stopped in the static placer's strict
legalisation of the 280 multipliers, block RAMs and I/O cells for over 7
minutes on two variants, because that search starts from the solver's
position, which knows no region.

.. list-table:: Netlist of 1f9deb9, seed 1
   :header-rows: 1

   * - Figure
     - pnr rule
     - first floorplan
   * - Wirelength after refinement
     - 879,605
     - 573,423
   * - Placer estimate, ``clk_loop`` / ``clk_dsp`` / ``rx_clk`` / ``clk_ctrl`` (MHz)
     - 42.64 / 59.73 / 79.42 / 77.73
     - 67.09 / 59.54 / 101.39 / 54.89
   * - Routing
     - stopped after 70 minutes, 79,989 arcs left
     - 13 minutes
   * - Routed Fmax (MHz)
     - not reached (seed 2: 57.80 / 67.44 / 112.73 / 88.07)
     - 81.65 / 85.70 / 110.58 / 70.34

The floorplan cut the wirelength by a third and the routing time from over
two hours to minutes. Its review (``doc/design_review.rst``, P1 to P5) found
that fixing the control RAMs in row 82 made the control domain's paths the
new worst ones, and that the sites taken from the middle of each range split
every demodulator around its down-converter. The committed floorplan leaves
the control domain free and fills each group from its start column.

Fifth full-size run: floorplan, carry map and the first reset changes
---------------------------------------------------------------------

An integration of main at 791379b (SPI sequencer, committed floorplan) with
the carry-chain map (branch carry at 9916d27) and the bridge, FIFO and soft
output changes of the reset work (branch reset at c1f895a) packed to
73,348 logic cells (87 %) and ran ``make pnr`` on seeds 1 to 3 side by side.
All three placed (the strict legalisation of seed 1 took about 20 minutes)
and routed in 16 to 20 minutes of router1.

.. list-table:: Routed Fmax (MHz)
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``clk_ctrl``
     - 60
     - 85.40
     - 80.85
     - 83.25
   * - ``rx_clk``
     - 128
     - 151.56
     - 153.92
     - 95.81
   * - ``clk_dsp``
     - 120
     - 75.48
     - 92.61
     - 78.24
   * - ``clk_loop``
     - 90
     - 80.85
     - 84.50
     - 84.27

The region check passed for all 5,683 copy groups and the crossing check
for all 219 crossings on every seed. The worst paths are now logic chains,
no longer reset fanouts: on ``clk_dsp`` the transmit FIFO's full flag through
the modulator's ready and ``distribute.pick`` into a triplicated register
(seeds 1 to 3, 10.2 to 10.7 ns of routing), on ``clk_loop`` the decoder's
register read multiplexer after the voted read address (seeds 1 and 3) and
the combiner's pairing decision through its LUT RAM (seed 2), and on
``rx_clk`` of seed 3 a synchronous clear from logic on the sample port's
transmit shift register, placed 118 columns from its driver. Each is being
pipelined in the RTL. The picture of seed 2 is
``runs/modem_full_floorplan_seed2.png``.

Not in this run: the flash controller, the cosine table SECDED, the
despreader and the later reset work, and a hold figure.

The pnr rule with the bridge fix, seed 3
----------------------------------------

``make pnr PNR_SEED=3 PNR_THREADS=2`` ran on a worktree of this branch,
whose RTL is that of 1f9deb9 (the bridge's capture per far domain of
011ab0b included). It is the first full-size run of the ``pnr`` rule itself:
synthesis, placement and routing in one nextpnr-ecp5 0.11.1 invocation with
router1 on two threads, then the region, crossing and hold checks in the
same flow. The image packs to 75,187 logic cells (89 %).

Placement with the tile bands took about 13 minutes, and the band script
moved 2,388 copy cells back into their bands, each from one tile out.
Router1 routed the 310,242 arcs in 5,104 s (1 h 25 min). The routed clocks
are:

.. list-table:: Routed Fmax, seed 3 of the netlist of 1f9deb9
   :header-rows: 1

   * - Clock
     - Target
     - Routed
     - Critical path
   * - ``clk_ctrl``
     - 60 MHz
     - 85.88 MHz (met)
     - 5.88 ns logic, 5.76 ns routing
   * - ``rx_clk``
     - 128 MHz
     - 113.71 MHz (missed)
     - 2.38 ns logic, 6.42 ns routing
   * - ``clk_dsp``
     - 120 MHz
     - 73.89 MHz (missed)
     - 2.48 ns logic, 11.05 ns routing
   * - ``clk_loop``
     - 90 MHz
     - 64.48 MHz (missed)
     - 3.15 ns logic, 12.36 ns routing

The three misses are of the same kind as in the third run, mostly routing.
The checks of the run passed::

   groups: 5262, missing a copy 0, sharing a band 0, outside a band 0
   5262 passed, 0 failed
   groups by class: fifo 10, gray 32, held 30, reset 18, sync 115
   205 passed, 0 failed
   hold analysis: 107661 endpoints, 0 violations

so the bridge fix holds on the routed image: the read data of the rx, dsp
and loop domains now reach their own capture registers straight from a far
flop, with settle times of 2.143, 2.019 and 3.543 ns against the 16.667 ns
ctrl period. The worst hold slack is 0.326 ns on ``clk_loop`` (a decoder's
read step register into the address of its decision memory block RAM) and
0.407 ns on the other clocks, and nextpnr's report had no hold line. The
bitstream was written (1,664,771 bytes). nextpnr ended with status 1 for the
three missed clocks, so ``make pnr`` failed on the Fmax summary alone.
Details of the crossing and hold figures are in ``runs/signoff_checks.rst``.

Sixth full-size run: the tree at 97ccb17 does not place
--------------------------------------------------------

``make pnr-seeds PNR_THREADS=2`` ran on main at 97ccb17, the tree with
the flash controller, the SPI sequencer, the SECDED cosine tables, the
count bank, the decoder and distribution path changes and the baseband
FIFOs in block RAM (no despreader). Synthesis took 35 minutes on a loaded
machine, and the packed image is the largest that has reached placement::

   Info:           DP16KD:      94/    208    45%
   Info:       MULT18X18D:     140/    156    89%
   Info:       TRELLIS_FF:   50707/  83640    60%
   Info:     TRELLIS_COMB:   78154/  83640    93%
   Info:     TRELLIS_RAMW:     376/  10455     3%

The static placer reached its legalisation on all four seeds after 656 to
716 iterations, with the logic overlap at 13.0 to 13.2 %, and then sat in
the strict legalisation of 76,944 cells for 78 minutes on every seed with
no output, when the runs were stopped. No seed has a placement, so there
is no Fmax, region check, crossing check, hold figure, bitstream or
picture for this tree.

.. list-table:: Strict legalisation of the logic against density
   :header-rows: 1

   * - Netlist
     - Logic cells
     - Seeds legalised
     - Time
   * - 791379b integration (fifth run)
     - 73,348 (87 %)
     - 3 of 3
     - up to about 20 minutes
   * - 1f9deb9 (``pnr`` rule, seed 3)
     - 75,187 (89 %)
     - 1 of 1
     - about 13 minutes
   * - 6f4d0d1 (third run)
     - 76,698 (91 %)
     - 3 of 5
     - 11 to 15 minutes, two stopped after 44 and 69 minutes
   * - 97ccb17 (this run)
     - 78,154 (93 %)
     - 0 of 4
     - stopped after 78 minutes

The legaliser in nextpnr 0.11.1 places the largest macros first and then
searches at random around each cell's solver position, ripping up other
single cells as the search radius grows, and it gives up only after about
eight attempts per cell of the design. A carry chain cannot rip up another
chain, and every copy cell must stay in its band, so the number of legal
positions falls quickly as the fabric fills. The table shows that it
stops converging between 91 and 93 % on this design. The cause of this
miss is therefore density, and the next run needs the image at or below
about 89 % (75,000 logic cells). The packer's six logic cells per LUT RAM
(376 of them, 2,256 cells) are the first step: the decoders' 224 combiner
stores and the demodulators' 128 delay-line cells can go to block RAM, of
which 114 are free.

Not run: routing, the sign-off checks and the bitstream, on any seed.

Area work on every unit, and two placement trials
-------------------------------------------------

No full-size place and route ran for this tree. The work cut logic cells
in every unit, because the image with the despreader packed to 108 % and
the sixth run had shown that the static placer's strict legalisation
stops converging between 91 and 93 %. ``make synth`` and the pack ran on
main at a876302 and on the merged tree at 27d4308, on a loaded machine (30
and 42 minutes of synthesis)::

   a876302   Info:     TRELLIS_COMB:   90673/  83640   108%
   27d4308   Info:     TRELLIS_COMB:   82709/  83640    98%
   27d4308   Info:       TRELLIS_FF:   59858/  83640    71%
   27d4308   Info:           DP16KD:     158/    208    75%
   27d4308   Info:       MULT18X18D:     132/    156    84%

.. list-table:: Logic cells by unit (LUT4 plus two per CCU2C, ``unit_util.txt``)
   :header-rows: 1

   * - Unit
     - a876302
     - 27d4308
     - Main steps
   * - eight demodulators
     - 37,961
     - 34,225
     - soft bits and weight on the normalizer, shared adders and
       magnitude, one multiplier fewer, settings in ``cfg_setting``
       (``runs/demod_ooc.rst``)
   * - control domain
     - 19,405
     - 18,738
     - command counter in the executor's address field, timer reloads;
       one scrubber for the four frame RAMs came after 27d4308 (18,799 to
       18,231 by ``make size-ctrl``, ``runs/ctrl_ooc.rst``)
   * - four decoders
     - 10,534 and 168 LUT RAMs
     - 10,422 and 72 LUT RAMs
     - path metrics in block RAM (``runs/decoder_ooc.rst``)
   * - eight down-converters
     - 11,091
     - 8,620
     - no collision logic on the filter line, index shifted in the filter
       pass, staged-write FREQUENCY (``runs/ddc_ooc.rst``)
   * - two modulators
     - 5,624
     - 5,335
     - staged-write FREQUENCY, GAIN and CODE (``runs/mod_ooc.rst``)
   * - sample port
     - 1,932
     - 1,908
     -
   * - total
     - 89,519
     - 82,131
     -

The packed image adds six logic cells per ``TRELLIS_DPR16X4``, so 96 LUT
RAMs cost 576 cells at 27d4308 against 1,152 before. ``test-fit`` passes on
this image, but it is still above the density at which legalisation has
converged, so it was not placed.

Two trials on the netlist of 97ccb17 (93 %, the sixth run) looked for a
placer setting that legalises at that density. Neither did:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ``--placer static`` without the region script (``--no-route``, seed 1)
     - reached strict legalisation of 76,944 cells after about 35 minutes
       and gave no output for the next 30, when it was stopped
   * - ``--placer heap --placer-heap-beta 0.98`` with the region script
     - stopped with ``Unable to find legal placement for cell
       'g_demod[4].detect.read_k...' of type 'TRELLIS_FF' after 10001
       attempts``

The first trial shows that the stall does not come from the copy bands,
since it stalls the same way without them. The cause stays density, and
the image must lose about another 7,000 logic cells (to about 89 %) before
the next full-size run.

Not run: place and route, the sign-off checks and the bitstream of this
tree, and any trial on the netlist of 27d4308.
