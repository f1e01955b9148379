Control domain out-of-context runs
==================================

These runs placed and routed ``ctrl_top`` alone with ``make ooc-ctrl_top
OOC_MHZ=80`` (Yosys 0.69 with the hierarchy kept, nextpnr-ecp5
``--out-of-context --85k --package CABGA381 --speed 8 --placer static``
with the band script), seeds 1 and 2 side by side. The ctrl clock runs at
60 MHz, and the 80 MHz goal of the run leaves room for the bands of the
full image.

The first pair ran on a working tree that had the shared reader engine but
not yet its registered read launch, so it was never committed. The visit
decided a read and drove the RAM address in the same cycle, through the
turn counter, the offer and check state of the visited channel and the
buffer's write deferral, before the address voter::

   Info:   clk-to-q  0.40  0.40 Source u_tc.u_turn.tmr_copy2.state_TRELLIS_FF_Q_1.Q
   Info:    routing  1.65  15.81 Net ram_addr[54] (30,50) -> (51,46)
   ERROR: Max frequency for clock 'clk': 62.46 MHz (FAIL at 80.00 MHz)

The read is now launched one cycle after the visit from the first ring
stage, so the RAM address comes from voted registers through one
multiplexer and the buffer's voter, and the compare read of a send word
follows from the second stage. The worst path of commit 85472c7 runs from
an offer register through the executor's write count check::

   Info:   clk-to-q  0.40  0.40 Source u_tc.g_offer[0].u_offer.tmr_copy2.state_TRELLIS_FF_Q_12.Q
   ERROR: Max frequency for clock 'clk': 76.63 MHz (FAIL at 80.00 MHz)

The same change fixed ``test-top-short``, which had found the writes
queued behind a domain reset landing 24 to 34 far cycles after the reset
ended, against its limit of 16. The reader then took up to 15 cycles to
refill its offer register after each take, and a command write takes three
words. With the launch and the compare read in consecutive cycles the
refill takes at most 9 cycles, and the writes land 8, 6 and 9 cycles after
the dsp, loop and rx resets. Holding a domain reset for 64 cycles instead
was tried on a working tree and dropped, because the dsp and loop
configuration is not reset with the datapath, so the write then landed
inside the reset.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed
     - TRELLIS_COMB
     - Max frequency (MHz)
   * - combinational read launch (working tree)
     - 1
     - 17,721
     - 69.09
   * - combinational read launch (working tree)
     - 2
     - 17,721
     - 62.46
   * - commit 85472c7
     - 1
     - 17,775
     - 77.01
   * - commit 85472c7
     - 2
     - 17,775
     - 76.63

Both runs of commit 85472c7 missed the 80 MHz goal, so nextpnr stopped and
the flow did not run its region and crossing checks. They were run by hand
on the routed netlists. The region check found all 2,618 groups in three
separate bands on both seeds. The crossing check found no crossing, because
the unit has one clock, so it checked nothing. Seeds 3 and 4 were not run.

Commit b81c01b
--------------

After the area cut of the control domain (15,960 logic cells by the flow
rule, down from 16,849) the same command ran on seeds 1 and 2 side by side
at commit b81c01b. Both met the 80 MHz goal, so the flow ran its region and
crossing checks itself.

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed
     - Max frequency (MHz)
     - Region check
   * - b81c01b
     - 1
     - 83.11
     - 2,482 groups in three bands
   * - b81c01b
     - 2
     - 80.14
     - 2,482 groups in three bands

The bands of these runs were the three solid bands of rows 1-31, 32-63 and
64-94, since the run came before the stripes of ``flow/bands.py``. Seeds 3
and 4 were not run, and the runs were not repeated with the stripes.

Count bank and offer-register outputs, 7be8dc9
----------------------------------------------

Commits 94a050d to 7be8dc9 moved the event and ECC counts into one block
RAM and let the telecommand outputs shift out of the reader's offer
register, which took ``ctrl_top`` from 15,937 to 14,569 logic cells by the
flow rule (``doc/units/ctrl.rst``). ``make ooc-ctrl_top OOC_MHZ=80`` ran on
an export whose RTL is that of 7be8dc9, with the tile bands of 4406ebf.

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed
     - Placer estimate (MHz)
     - Max frequency (MHz)
     - Region check
   * - 7be8dc9
     - 1
     - 84.35
     - 92.55
     - 2,372 groups in three bands

The refinement placer left 765 copy cells one tile outside their bands, and
the band script moved all of them back before routing. Seed 2 was not run.

SPI sequencer, 23db9a6
----------------------

The transceiver SPI sequencer took ``ctrl_top`` from 14,558 to 16,774 logic
cells by the flow rule and from 9 to 11 DP16KD. ``make ooc-ctrl_top
OOC_MHZ=80`` ran once on the RTL of commit 23db9a6, with the tile bands,
while other place and route jobs shared the machine. It packed to 17,519
TRELLIS_COMB, 5,720 TRELLIS_FF and 11 DP16KD.

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed
     - Placer estimate (MHz)
     - Max frequency (MHz)
     - Region check
   * - 23db9a6
     - 1
     - 86.24
     - 88.72
     - 2,622 groups in three bands

The band script moved 868 copy cells back into their bands before routing.
The worst path is the one of 7be8dc9, a frame RAM's port B output through
the SECDED decoder into the scrubber's error flag, and no path of the
sequencer is near it::

   Info:   clk-to-q  4.26  4.26 Source g_store[3].u_store.u_ram.ram.mem.0.0.DOB17
   Info: 6.06 ns logic, 5.21 ns routing
   Info: Max frequency for clock 'clk': 88.72 MHz (PASS at 80.00 MHz)

The crossing check had nothing to check, because the unit has one clock.
Seeds 2 to 4 were not run. Commit b40bcc9, which delays the sequencer's
first read after a reset by two cycles, was not placed again.

Flash controller, 0136093 and 03da94e
-------------------------------------

The flash controller and its page buffer took ``ctrl_top`` from 14,558 to
16,344 logic cells by the flow rule, and its page count to 16,538.
Both runs were made before the SPI sequencer was merged, so their
``ctrl_top`` holds the flash controller alone. ``make ooc-ctrl_top
OOC_MHZ=80`` packed 17,002 and 17,208 TRELLIS_COMB, 5,670 and 5,726
TRELLIS_FF and 11 DP16KD.

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed
     - Placer estimate (MHz)
     - Max frequency (MHz)
     - Region check
   * - 0136093
     - 1
     - 74.88
     - 90.03
     - 2,589 groups passed, 12 failed
   * - 03da94e
     - 1
     - 74.19
     - 82.90
     - 2,615 groups passed, 16 failed

At 0136093 the worst path runs from a copy of the state of telecommand
serializer 1 through its next-state logic into the reader's offer
register, 11.11 ns with 8.73 ns of routing. At 03da94e, with the page
count, it runs from the page buffer's port B output through its SECDED
decoder, 12.06 ns (4.26 ns block RAM clock to output, 6.24 ns logic in
all, 5.82 ns routing), the same kind of path as the frame RAM's at
7be8dc9. Registering the buffer's outputs (``PIPELINE`` of ``ecc_ram``)
would remove it at the cost of 44 flops and was not done, because the
goal is met.

At 0136093 the 12 failed groups are carry cells of the scrubber copies of
frame RAM 1, and at 03da94e the 16 are next-state LUTs of those of frame
RAM 0. Each copy of ``ecc_scrub_copy`` is synthesized as a module of its
own, and Yosys gave these cells of copy 0 other names than those of
copies 1 and 2, so the check, which groups copies by name, found one or
two copies under each name. The cells of all three copies are present, so the
failure is one of naming and not of placement, but the check cannot tell
the two apart and the runs are recorded as failed. The same RTL of the
frame RAMs passed all its groups at 7be8dc9. Seed 2 was not run.

SECDED count bank and UNIT_RESET_TIME, 261aeb8 and c146721
----------------------------------------------------------

Commit 261aeb8 stored the count bank with SECDED, decoding in the
write-back, and added UNIT_RESET_TIME (14,558 to 15,142 logic cells by the
flow rule). These runs came before the SPI sequencer was merged, so their
netlist has neither the sequencer nor its script RAM. ``make ooc-ctrl_top
OOC_MHZ=80 PNR_SEED=1`` ran in the working tree with the tile bands.

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed
     - Max frequency (MHz)
     - Packed
     - Region check
   * - 261aeb8
     - 1
     - 79.61 (missed)
     - 15,772 TRELLIS_COMB, 5,348 TRELLIS_FF, 10 DP16KD
     - not run, the rule stops at the timing failure
   * - c146721
     - 1
     - 88.64
     - 15,779 TRELLIS_COMB, 5,359 TRELLIS_FF, 10 DP16KD
     - 2,438 groups in three bands

At 261aeb8 the worst path ran from a copy of the write-back word through
its voter, the 25-way multiplexer of pending events, the 16-bit adder and
the SECDED encoder into the block RAM's data input (12.56 ns, 9.37 ns of it
routing):

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source u_counts.u_decode_stage.tmr_copy1.state_TRELLIS_FF_Q_5.Q
   Info:      setup  0.18 12.56 Source u_counts.mem.0.1.DIA2
   ERROR: Max frequency for clock 'clk': 79.61 MHz (FAIL at 80.00 MHz)

The next commit takes the pending events of the visited word into a
register a cycle ahead of the write-back, from the counts they will hold
then, so the multiplexer leaves that path. The worst path is then a held
bus address through the local read decode, the bank's read request and the
vote of its write flag to the reset input of a pending count (11.28 ns). The band script moved 789 copy cells back into their bands.
Seed 2 was not run. The run at 7be8dc9 above reached 92.55 MHz.

After the merge with the SPI sequencer, 57705c9
-----------------------------------------------

The merge holds both the SPI sequencer and the SECDED count bank (17,371
logic cells by the flow rule). ``make ooc-ctrl_top OOC_MHZ=80
PNR_SEED=1`` ran in the working tree with the tile bands.

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed
     - Max frequency (MHz)
     - Packed
     - Region check
   * - 57705c9
     - 1
     - 81.00
     - 18,097 TRELLIS_COMB, 5,944 TRELLIS_FF, 12 DP16KD
     - 2,688 groups in three bands

The worst path runs from a frame RAM's output through its port B SECDED
decoder into the double error flag (12.35 ns, 6.06 ns of it logic with the
block RAM's 4.26 ns clock-to-output), the path that the run of 23db9a6
named too. The band script moved 944 copy cells back into their bands.
Seed 2 was not run.

Area steps, 111ae34 and 284fc20
-------------------------------

The area steps after a876302 (``doc/units/ctrl.rst``, Area steps after
commit a876302) were placed and routed with ``make ooc-ctrl_top OOC_MHZ=80
PNR_SEED=n OOC_TAG=-sn`` on clean exports of each commit, seeds 1 and 2 side
by side, and a876302 once on seed 1 for comparison.

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed
     - Logic cells (flow rule)
     - Max frequency (MHz)
     - Region check
   * - a876302
     - 1
     - 19,331
     - 84.82
     - 2,941 groups in three bands
   * - 111ae34
     - 1
     - 18,816
     - 82.79
     - 2,903 groups passed, 12 failed on names
   * - 111ae34
     - 2
     - 18,816
     - 76.12 (missed)
     - not run, the rule stops at the timing failure
   * - 284fc20
     - 1
     - 18,799
     - 87.94
     - 2,917 groups passed, 18 failed on names
   * - 284fc20
     - 2
     - 18,799
     - 84.60
     - 2,917 groups passed, 18 failed on names

Seed 2 of 111ae34 missed the goal on a telecommand output. The path ran
from a copy's state through its voter, the four LUTs of the 16-bit timer
compare, 2.72 ns of routing between bands and the timer's reload select:

.. code-block:: text

   Info:   clk-to-q  0.40  0.40 Source g_tc[3].u_serial.u_state.tmr_copy2.state_TRELLIS_FF_Q_17.Q
   Info:    routing  2.72  6.76 Net g_tc[3].u_serial.u_state.load_LUT4_Z_54_C_LUT4_Z_D[1] (71,50) -> (33,71)
   ERROR: Max frequency for clock 'clk': 76.12 MHz (FAIL at 80.00 MHz)

Commit 284fc20 registers the tick a cycle ahead, so the compare feeds a
flop and the reload select starts from a register. Both seeds then meet
the goal. The worst path of seed 1 runs from a copy of the local target's
state into the SPI sequencer's state (11.37 ns, 8.82 ns of it routing),
and that of seed 2 through the flash page buffer's SECDED decoder (11.82
ns, with the block RAM's 4.26 ns clock-to-output), the kind of path named
at 03da94e. Both packed to 18,801 TRELLIS_COMB, 6,397 TRELLIS_FF and 14
DP16KD, against 19,333 TRELLIS_COMB and 6,541 TRELLIS_FF at a876302.

The region check failed on both seeds of 284fc20, and the flow stopped
there, as at 0136093 and 03da94e. The 18 groups are next-state cells of
the scrubber copies of frame RAM 1, which Yosys named differently in copy
0 than in copies 1 and 2. The check reported no group with two copies in
one band and no cell outside its band, so the failure is one of naming.
The crossing and hold stages of the rule were then run by hand on the
routed netlists: no crossing (one clock), and 0 hold violations over 8,292
endpoints on each seed, the worst hold slack 0.407 ns. Seeds 3 and 4 were
not run.

Shared frame RAM scrubber, 24abfed
----------------------------------

Commit 24abfed gives the four frame RAMs one triplicated scrubber, which
took ``ctrl_top`` from 18,799 to 18,231 logic cells by the flow rule. The
same command ran on seeds 1 and 2 side by side on the RTL of that commit,
with the flow's region, crossing and hold checks.

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed
     - Logic cells (flow rule)
     - Placer estimate (MHz)
     - Max frequency (MHz)
     - Region check
   * - 24abfed
     - 1
     - 18,231
     - 84.75
     - 87.50
     - 2,658 groups passed, 0 failed
   * - 24abfed
     - 2
     - 18,231
     - 84.71
     - 88.08
     - 2,658 groups passed, 0 failed

Both seeds packed to 18,233 TRELLIS_COMB, 6,148 TRELLIS_FF and 14 DP16KD,
against 18,801 and 6,397 at 284fc20. The worst path of seed 1 runs from a
copy of telemetry sender 1's state through the telemetry buffer into the
port B address of frame RAM 1 (11.43 ns, 9.06 ns of it routing), and that
of seed 2 from a copy of the flash controller's state through its
next-state carry chain (11.35 ns, 8.07 ns routing). The region check
passed on both seeds, so the naming failure of the scrubber copies of frame
RAM 1 seen at 284fc20 (18 groups) did not occur on this netlist. The
crossing check found no crossing, because the unit has one clock, and the
hold check found 0 violations over 8,043 endpoints on each seed, the worst
hold slack 0.407 ns. Seeds 3 and 4 were not run.
