Modulator out-of-context runs
=============================

These runs placed and routed the modulator alone (Yosys 0.69
``synth_ecp5 -nowidelut``, nextpnr-ecp5 ``--out-of-context --85k --package
CABGA381 --speed 8 --freq 160``), seed 1 unless stated. The first runs read
the RTL flattened with the static placer. From the fifth row on they use the
flow's ``make ooc-modulator``, which keeps the hierarchy so that the three
copies of every triplicated cell survive, and the default placer. Rows
marked "stand-in RAM" replace ``ecc_ram`` by a plain block RAM with
registered outputs, run by hand, to see the modulator's own logic.

The first run was limited by the shared SECDED RAM. Its block RAM output
went through the decoder into the scrubber's counters in one cycle::

   Info:   clk-to-q  4.26  4.26 Source frames.interleaver.ram.mem.0.0.DOB15
   ERROR: Max frequency for clock 'clk': 92.65 MHz (FAIL at 160.00 MHz)

With the stand-in RAM the shaper's serial filter was the worst path, from
the tap table through the negation into the sum (110 MHz for the shaper
alone). The tap pair is now registered ahead of the sum and the sample waits
two periods in a slot, which gave the shaper 179 MHz alone. The rows clamp,
a modulo-6 pair index, the rate decode and the oscillator step then took
turns as the worst path. They were replaced by per-copy registered sizes,
small tables and registered settings, which brought the flattened unit with
the stand-in RAM to 160.8 MHz.

With the hierarchy kept, the fan-out of the sample tick came first
(127.8 MHz). The tick and the period, phase and chip decodes it gates are
now registered, because ticks are at least three cycles apart. The
builder's word position adder and row compares were next (150.9 MHz). A
triplicated word counter and registered row compares gave 161.3 MHz.

The shared RAM later gained an output register as an option
(``PIPELINE``). The interleaver uses it, since the sender now waits for
each read instead of counting on a fixed latency. The sender's count was
rebuilt around one adder and its read enable given a triplicated cell of
its own.

.. list-table::
   :header-rows: 1

   * - State
     - LUT4 (CCU2C as two)
     - Fmax
   * - First synthesis, flattened
     - 2,983
     - 92.7 MHz
   * - Stand-in RAM, flattened, before the changes above
     - not counted
     - 114.1 MHz
   * - Stand-in RAM, flattened, after them
     - not counted
     - 160.8 MHz
   * - Stand-in RAM, kept hierarchy, registered tick
     - not counted
     - 150.9 MHz
   * - Stand-in RAM, kept hierarchy, word counter and row compares
     - not counted
     - 161.3 MHz
   * - Shared RAM without its output register
     - 4,263
     - 103.2 MHz
   * - Shared RAM with its output register, one-adder sender count
     - 4,227
     - 147.6 MHz
   * - Registered read enable, seeds 1, 2 and 3
     - 4,226
     - 145.4, 115.2 and 120.6 MHz

On seeds 2 and 3 the worst paths run from the copies of the interleaver
write or read address through the address voter into the collision check of
a scrubber copy inside ``ecc_ram``, and most of their delay is wire between
copies placed far apart (7.2 ns of 8.7 ns on seed 2). The RAM rule forbids a
register after the address voter, so these paths can only be cut inside
``ecc_ram``. The unit meets neither its 160 MHz target nor, on seed 2, the
120 MHz dsp clock.

The LUT count stays 92 % over the 2,200 LUT4 estimate. Not checked here:
placement with the band constraints of the full flow, and any seed beyond
three.

Runs with the bands
-------------------

The flow's out-of-context rule now places with the band script and the
static placer by default. The same RTL that gave 145.4 MHz above then gave
117.1, 115.2 and 120.6 MHz on seeds 1 to 3. The rows below were all run with
``make ooc-modulator OOC_MHZ=160 PNR_SEED=<seed>`` and a separate build
folder per seed. Logic cells are LUT4 with a CCU2C counted as two, from the
rule's utilization report.

The first limit was the scrubber's collision check. The interleaver address
came from copy 0, through the voter of copy 2, through the RAM address
voter, into the address compare and next-state logic of a scrubber copy,
crossing between bands three times::

   routing  2.05  2.44 Net frames.w_addr_reg.state[0] (42,31) -> (42,64)
   routing  1.38  4.00 Net frames.w_addr_copies[18] (42,64) -> (42,33)
   routing  2.49  6.67 Net frames.write_addr[0] (42,33) -> (52,65)
   setup    0.00  8.68 Source frames.interleaver.tmr_copy2.state_TRELLIS_FF_Q_7.DI

Each scrubber copy now registers the port requests, compared with its own
address in two-bit pieces, and uses them a cycle late. A write just before
the write-back withdraws the copy's offer, and the RAM write enable votes
the offers. The RAM controls of the interleaver vote the registered copies
rather than their votes. These two changes moved the limit into the frame
state machines, whose next-state logic was not in any band. Each copy of
that logic was then put in a kept ``tmr_copy<k>`` instance with its own
flops and voter (later undone, see below), and the load multiplexer of the
generic register cell, which always loaded, was dropped.

The next limits were the sender's count adder, the rows clamp, the
write-back gate's address compare and the encoder feeding the RAM write
data. The count sums and rows clamp are now registered per copy ahead of
their use, the gate yields to any access in its cycle without a compare,
and the write word is registered with the write controls delayed by one
triplicated stage.

.. list-table::
   :header-rows: 1

   * - Commit
     - State
     - Logic cells
     - FF
     - EBR
     - Fmax, seeds 1, 2, 3 (MHz)
   * - 7ab66c1
     - start
     - 4,226
     - 1,967
     - 1
     - 117.1, 115.2, 120.6
   * - not committed
     - registered port samples in the scrubber, RAM controls from the
       registered copies
     - 4,178
     - 1,991
     - 1
     - 122.7, 115.5, 120.2
   * - 7f3625d
     - frame next-state logic in kept copies
     - 4,171
     - 1,991
     - 1
     - 135.3, 128.5, 134.6
   * - 2fb28fc
     - copies hold their own flops, no load multiplexer, count sums
       registered, tables in block RAM
     - 3,631
     - 2,048
     - 4
     - 138.2, 147.0, 150.4
   * - b87c27a
     - gate without address compare, offer from the copy's own flop, rows
       clamp registered
     - 3,631
     - 2,066
     - 4
     - 149.1, 146.2, 153.3
   * - not committed
     - write word registered, count restart flags, tables in block RAM
     - 3,669
     - 2,108
     - 4
     - 159.6, 155.6, 161.5
   * - a87a3e4
     - the same with the tables back in LUT ROM, one quarter-sine table
       read on alternate cycles
     - 3,951
     - 2,159
     - 1
     - 156.2, 161.1, 151.5
   * - d4dbdf1
     - up-converter deviation from a constant case, mixer rounding as a
       17-bit increment, saturation by sign bits, sums registered between
       ticks
     - 3,799
     - 2,203
     - 1
     - 146.1, 157.1, 154.9
   * - not committed
     - next-state logic moved out of the copy instances
     - 3,810
     - 2,203
     - 1
     - 136.8, 143.1, 129.5
   * - 5e935bb
     - the same with the datapath controls from each copy's own flops
     - 3,797
     - 2,203
     - 1
     - 142.5, 137.6, 140.0

The tables went back to LUT ROM because a table in block RAM outlives a
frame and would need SECDED and a scrubber, which would cost more logic
than the block RAM saved (about 420 cells).

The rule stops at the missed clock before its region check, so the check
was run by hand on the routed netlists (``scripts/check_regions.py
routed.json --synth modulator.json``). It passed on the first row (553
groups) and failed on every row from 7f3625d to d4dbdf1, with 101 to 202
groups missing a copy and none outside its band. Synthesis maps each kept
copy instance on its own, and the three copies of the large next-state
block came out with different cell names, so the check could not pair
them. The next-state logic now sits outside the copy instances, which hold
only the flops and voters, and the check passes on all three seeds with 506
groups. That cost the band placement of the logic and a LUT level, because
the voter can no longer merge with the first level of logic, and the unit
fell back from 146 to 157 MHz to 138 to 143 MHz::

   routing  2.05  2.45 Net frames.state_tmr[38] (50,31) -> (48,64)
   routing  0.80  3.43 Net frames.voted_tmr[174] (48,64) -> (50,62)
   setup    0.00  7.02 Source frames.tmr_copy2.state_TRELLIS_FF_Q_32.DI

The unit also stays at 3,797 logic cells against the 3,000 it should reach,
and against the architecture's 2,200. The configuration registers take about
700 of them and the frame state machines about 890. Not tried here:
narrower configuration fields, a one-hot frame position and state, sharing
the shaper's pair adders between the I and Q rails, and moving the tables
to block RAM with SECDED. Not checked here: seeds beyond three, the heap
placer, and the unit inside the whole design.

Area and frame state rework
---------------------------

These runs used ``make ooc-modulator OOC_MHZ=160 PNR_SEED=<seed>
OOC_TAG=-<tag><seed>``, three seeds side by side, each on the commit named
in the table unless it says otherwise. Logic cells are LUT4 with a CCU2C
counted as two, from the rule's utilization report, and the quick synthesis
of the same command gives the same figure.

The area went first. The builder and sender positions (pair, row, word
bit, count, row, bit and read wait) restart with every frame, so they are
now held once instead of in the three copies, which took 31 bits out of
each copy and the adders of two copies with them. Register writes are
decoded once per copy, the delayed RAM write controls pass to the RAM voters
without a voter of their own, and the datapath copy of each setting
registers the vote of copy 0 instead of a separate voter. In the datapath
the shaper adds the tap pair as a sum or difference shared by both rails,
shifts the next interpolation step into place one bit a cycle between
boundaries instead of through a barrel shifter (65 cells less), and the
up-converter negates its quadrant values as an inverted operand with a
carry in. The output queue holds two samples, because the tick rule never
lets more than two wait.

The frame state then limited the clock, as before, through the voter of
one copy and five or six LUT levels of next-state logic::

   routing  2.05  2.45 Net frames.ctl_tmr[23] (36,64) -> (36,30)
   logic    0.18  2.63 Source frames.tmr_copy0.voted_LUT4_Z_17.F
   ...
   logic    0.18  7.09 Source frames.next_copy0.e_state_next_LUT4_Z_2.F
   setup    0.00  7.20 Source frames.tmr_copy0.state_TRELLIS_FF_Q_13.DI

The builder's ends are now registered one cycle ahead from the positions
and the state, the positions restart in the start state instead of on the
way into it, the sender plans its step-2 positions a cycle ahead, and the
interleaver read is issued from the present state rather than the next.
Then the builder state, the sender state and the sender step were made
one-hot, and the positions were given a voter of their own, because the
shared logic of copy 0's next state and the position controls had pulled
them apart (two 0.84 ns hops on seed 1 of the one-hot run). Seeds 2 and 3
then met 160 MHz::

   clk                                         164.53   160.0  ok
   groups: 336, missing a copy 0, sharing a band 0, outside a band 0

.. list-table::
   :header-rows: 1

   * - Commit
     - State
     - Logic cells
     - FF
     - Fmax, seeds 1, 2, 3 (MHz)
   * - 5e935bb
     - before, from the section above
     - 3,797
     - 2,203
     - 142.5, 137.6, 140.0
   * - a26930b
     - start, quick synthesis only
     - 3,803
     - 2,203
     - not run
   * - 441d646
     - positions held once
     - 3,495
     - 2,106
     - 140.3, 144.9, 134.9
   * - 6ab86a8
     - shared write decode, copy 0 vote for settings, shaper and
       up-converter adders, two-word queue (730493c to 6ab86a8)
     - 3,013
     - 2,039
     - 138.8, 145.3, 144.1
   * - not committed
     - read from the present state, positions restart in the start state
     - 3,003
     - 2,039
     - 145.7, 151.2, 151.0
   * - 57f65c7
     - ends registered ahead, planned sender positions, mixer operand copies
     - 3,066
     - 2,132
     - 148.0, 145.1, 143.9
   * - not committed
     - one-hot states
     - 3,058
     - 2,159
     - 142.2, 152.7, 150.2
   * - 060ee45
     - one-hot states, voter of their own for the positions
     - 3,072
     - 2,159
     - 153.3, 164.5, 166.7
   * - not committed
     - datapath controls from the positions' voter as well, dropped
     - 3,064
     - 2,159
     - 160.2, 157.2, 150.7
   * - not committed
     - positions' voter over the 20 bits it uses, dropped
     - 3,062
     - 2,159
     - 158.5, 154.6, 154.1

The message of 57f65c7 gives 150.3, 146.8 and 147.0 MHz. Those came from
the run before its last two changes (the operand copies and the registered
source flag), and the table gives the run of the commit itself.

Seed 1 of 060ee45 misses at 153.3 MHz. Its worst path runs from the
scrubber copy's write-back through the write enable voter into the address
multiplexer of the shared SECDED RAM (``rtl/common/ecc_ram.sv``), outside
this unit's own logic. The rule stopped before its region check on that
seed, and the check run by hand passed with 336 groups. The figures move by
5 to 10 MHz between runs of nearly the same netlist, as the last two rows
show, so two seeds out of three is a thin margin. In both dropped variants
the worst path on most seeds was the same path inside ``ecc_ram``, from a
scrubber copy's write-back through the write enable voter into the RAM
address multiplexer (153 to 158 MHz), so a clear margin at 160 MHz needs
that path registered inside the shared RAM.

The unit stays at 3,072 logic cells, above the 3,000 it should reach, the
2,800 aimed at in this rework and the architecture's 2,200. The
configuration registers still take about 600 cells, because a copy's voter
and load multiplexer together need five inputs. The tap tables spelled out
over chip pair and phase and the CPFSK level applied when a slot is read
were tried and dropped, because the first cost 44 cells more and the second
changed the first samples after a reset. Not tried: narrower setting
fields, the tables in block RAM with SECDED, and the RAM and scrubber
controls inside ``ecc_ram``. Not checked: seeds beyond three, the heap
placer and the unit inside the whole design.

Interpolator and tap pair rework
--------------------------------

These runs used ``make ooc-modulator OOC_MHZ=160 PNR_SEED=1`` and
``PNR_SEED=2 OOC_TAG=-s2`` side by side on the commit named in the table,
and seed 3 (``OOC_TAG=-s3``) after them on the last one.
Logic cells are LUT4 with a CCU2C counted as two, from the flow rule's
synthesis (``make size-modulator`` gives the same figure).

The shaper's interpolator now multiplies the delta of the period by a
position that counts in 32nds of a period, so the step needs neither the
bit-serial shifter nor the ramp accumulator. The tap sum is cleared after
the last pair of a sample instead of being masked at the first. The first
run of this change missed on both seeds, because the delta was subtracted
and multiplied in one cycle::

   routing  1.04  1.43 Net shaper.newest_q[6] (57,33) -> (55,35)
   logic    3.07  6.31 Source shaper.position_MULT18X18D_B4.P12
   routing  0.95  7.25 Net shaper.position_MULT18X18D_B4_P9[12] (54,34) -> (54,31)
   ERROR: Max frequency for clock 'clk': 137.85 MHz (FAIL at 160.00 MHz)

The delta is now registered at the boundary from the samples before it,
which gives the same value a cycle earlier. The sum and difference of each
tap pair then became a table built at elaboration from the generated taps,
which took the two pair adders out, and in CPFSK the pairs carry a quarter
of the constant level so that the parked sample needs no multiplexer. In
the frame builder, the registers that a frame start sets to their reset
values now take the start as part of their reset.

.. list-table::
   :header-rows: 1

   * - Commit
     - State
     - Logic cells
     - FF
     - Fmax, seeds 1, 2 (MHz)
   * - 060ee45
     - before, from the section above
     - 3,072
     - 2,159
     - 153.3, 164.5
   * - 7db531b
     - interpolator on multipliers, tap sum cleared after the last pair
     - 2,921
     - 2,113
     - 137.9, 138.8
   * - 3ee2f5b
     - delta registered at the boundary
     - 2,917
     - 2,143
     - 157.7, 168.8
   * - e262b08
     - tap-pair sum and difference table
     - 2,886
     - 2,140
     - not run
   * - bbaa993
     - CPFSK level through the tap pairs
     - 2,867
     - 2,141
     - 161.6, 160.3
   * - bf072a0
     - frame start as part of the builder registers' reset
     - 2,827
     - 2,141
     - 165.7, 159.7 (161.7 on seed 3)

Every seed of bbaa993 and bf072a0 passed the region check with 336 groups
(seed 2 of bf072a0 checked by hand, since the rule stops at the missed
clock). On bbaa993 the worst path of seed 1 ran from copy 2 of the frame
state through the voter of copy 0 into its next state, and that of seed 2
through a mixer multiplier. On bf072a0 all three end at the interleaver
block RAM, from the read enable or a scrubber write-back through their
voters into the RAM controls of ``ecc_ram``, mostly wire::

   clk-to-q  0.40  0.40 Source frames.interleaver.tmr_copy0.a_we_LUT4_C_Z_TRELLIS_FF_DI.Q
   setup     0.20  6.26 Source frames.interleaver.ram.mem.0.0.ADA8
   1.50 ns logic, 4.77 ns routing
   ERROR: Max frequency for clock 'clk': 159.67 MHz (FAIL at 160.00 MHz)

Several smaller changes were measured in synthesis and dropped, because the
mapping moved by more than they saved: the input CRC held in the CRC
register (7 cells more), the header and payload word read by bit index
instead of shifted (8 more), the positions' voter over its 20 bits (25
more), the register read multiplexer gated by a map decode (21 and 26
more), the builder state passed one-hot to the datapath (1 less, 5 more
flip-flops) and the CPFSK level set as the reset value of each slot's flops
(42 more). The position returns to zero as a clear of the position flops
gave 2,815 but 158.8, 159.5 and 145.4 MHz on seeds 1 to 3, and the CPFSK
mode applied as the clear of the oscillator's deviation register gave
2,813 but 163.3, 157.2 and 153.2 MHz, so both were dropped as well. The configuration copies were also built on 3ee2f5b with the
flop's preload input carrying the write data, which gave 2,649 cells in
synthesis, but nextpnr-ecp5 stopped in packing on an internal check of the
preload nets. A staged write, which clears a copy with its flop's
synchronous reset and then loads the data through its voter, gives 2,689
cells in synthesis on bf072a0. That figure includes an output voter for
each setting's datapath copy, which the staged data needs because it
enters one copy's vote unvoted for a cycle (without it 2,580, but an upset
in copy 0's staged data would reach the datapath). It also needs an
access file entry for its new copy module in the top-level upset
injection, so it was not committed. Seed 3 of the earlier commits,
the heap placer and the unit inside the whole design were not run.

Staged-write settings (f149424)
-------------------------------

FREQUENCY, GAIN and CODE moved into ``tmr_setting`` (``doc/units/common.rst``),
which the down-converter took first. Unlike the staged write above, each
copy is cleared by the write strobe itself and the datapath registers the
vote of the copies' next states, which hold the written data in the cycle
after the strobe. No staged data reaches the datapath unvoted, so no upset
of one copy does, and the datapath copy holds the written value from two
cycles after the strobe, as it did through copy 0's vote. The new copy
module has its state and staged flops in ``tb/top/inject.vlt``, and
``test-mod-inject`` flips the staged bits of the three settings as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - a876302
     - f149424
   * - Logic cells (``make size-modulator``)
     - 2,844
     - 2,707
   * - Flip-flops
     - 2,140
     - 2,380
   * - Fmax, seed 1 (``make ooc-modulator OOC_MHZ=160``)
     - 165.7 MHz (bf072a0)
     - 160.13 MHz
   * - Fmax, seed 2
     - 159.7 MHz (bf072a0)
     - 168.49 MHz

Seed 1 passes with 0.13 MHz to spare, on a path from the shaper's position
register through its multiplier into the product register (3.46 ns logic),
which the change did not touch. The region check found 423 groups of three
copies, each in its own band, and the hold analysis 4,317 endpoints with no
violation. ``test-mod``, ``test-verify-modulator`` (47 passed),
``test-verify-modulator-second-frame``, ``test-mod-inject`` (742 passed) and
``selftest-mod`` (4 caught) pass. The unit is still 507 cells above the
architecture's 2,200, and ``size-modulator`` stays in
``tests/known_misses.txt``.
