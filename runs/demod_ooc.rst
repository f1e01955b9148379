Demodulator out-of-context runs
===============================

These runs placed and routed one demodulator alone at a 120 MHz target
(Yosys 0.69 ``synth_ecp5 -nowidelut``, nextpnr-ecp5 ``--out-of-context
--85k --package CABGA381 --speed 8``), seed 1 unless stated. The early runs
used the unit's own rule (``make ooc-demod-local``), the last ones the
flow's rule (``make ooc-demod OOC_MHZ=120``), which keeps the hierarchy.

The first netlist (15ea976) had every detector, normalizer and loop filter
of a strobe in one or two cycles. Saturation was written as 64-bit
comparisons, which Yosys built as carry chains. Rewriting it as sign-bit
checks cut the carry cells from 920 to 637. Placement reached 71.1 MHz.
The critical path ran from the CPFSK cross product through its normalizing
shift, two magnitudes and the lock metric clamp.

The window was then split into registered stages that share one
normalizer, one pair of gain shifters and one soft-bit shifter (feb40d4).
The netlist grew two multipliers, because a multiply by 3 in the
interpolator history had been inferred as a MULT18X18D. Written as a sum,
it went back to adders (fc51c98). That run reached 89.6 MHz, limited by the
operand multiplexer in front of a multiplier::

   Info:   clk-to-q  0.40  0.40 Source mode_reg.datapath.q_TRELLIS_FF_Q.Q
   Info:      logic  3.07 10.04 Source m3_b_MULT18X18D_B9.P32
   Info:      setup  0.00 11.17 Source m3_TRELLIS_FF_Q_32.M

The operands are now registered a cycle ahead of each product, in the
cycle where they are formed, so every product keeps its window cycle
(a7c265a). This gave 106.9 MHz. The next path ran from the carrier phase
through the cosine table and its negation. Yosys had put the table in a
block RAM whose unregistered output alone takes 4.1 ns, so the lookup now
runs continuously, three registers deep, and the strobe takes the settled
value (9a4425e). This gave 125.3 MHz under the unit's rule but 115.8 MHz
under the flow's rule, where the path from the interpolation product
through the overflow comparators of the Gardner input was the longest.
Testing the two top bits of the sum instead of comparing (094d038) gave
127.1 MHz. Every step kept the testbench bit-exact against the model.

.. list-table::
   :header-rows: 1

   * - Commit
     - Rule
     - LUT4
     - CCU2C
     - Flip-flops
     - MULT18X18D
     - Fmax
   * - 15ea976
     - unit
     - 4,372
     - 637
     - 1,972
     - 4
     - 71.1 MHz
   * - fc51c98
     - unit
     - 3,744
     - 704
     - 2,535
     - 4
     - 89.6 MHz
   * - a7c265a
     - unit
     - 3,737
     - 668
     - 2,516
     - 4
     - 106.9 MHz
   * - 9a4425e
     - unit
     - 3,589
     - 687
     - 2,542
     - 4
     - 125.3 MHz
   * - 9a4425e
     - flow
     - 3,827
     - 687
     - 2,542
     - 4
     - 115.8 MHz
   * - 094d038
     - flow
     - 3,776
     - 669
     - 2,542
     - 4
     - 127.1 MHz

The netlist of 094d038 was also placed with seeds 2, 3 and 4 at 120 MHz
and met the clock on each (131.7, 122.7 and 130.3 MHz). The placed logic is
5,564 TRELLIS_COMB cells, 2,542 flip-flops, 4 MULT18X18D, 1 DP16KD and 32
LUT RAM write ports.

After the timing integral was narrowed to 12 bits and the lock average
default changed, 348b797 gave 128.1 MHz with 3,769 LUT4, 671 CCU2C and
2,538 flip-flops (5,561 placed logic cells).

The logic stayed well above the architecture's estimate of about 2,400
LUT4 per demodulator. Synthesis of copies with one part stubbed at a time
put the CPFSK paths at about 480 LUT4, the loop gain shifters at 300, the
soft-bit and weight shifters at 250, each normalizer at 200 and the lock
leak shifter at 150. The shifters were then shared across the window, the
lock average fixed at 256 symbols, the Gardner input taken from the
unsaturated interpolant (1c1afdd), the CPFSK products taken from the
derotation sums with a 30-bit lock average (e216a3e), and FREQ_LIMIT held
in 8 bits (94245e7).

.. list-table::
   :header-rows: 1

   * - Commit
     - LUT4
     - CCU2C
     - Flip-flops
     - Placed logic cells
     - Fmax, seed 1
   * - 348b797
     - 3,769
     - 671
     - 2,538
     - 5,561
     - 128.1 MHz
   * - 1c1afdd
     - 3,328
     - 636
     - 2,314
     - 5,038
     - 131.0 MHz
   * - e216a3e
     - 3,250
     - 610
     - 2,293
     - 4,904
     - 130.8 MHz
   * - 94245e7
     - 3,109
     - 602
     - 2,237
     - 4,747
     - 126.3 MHz
   * - bb0278e
     - 3,147
     - 635
     - 2,283
     - 4,863
     - 134.7 MHz

The netlist of 94245e7 also met 120 MHz with seeds 2, 3 and 4 (133.2,
132.5 and 125.0 MHz), and so did that of bb0278e, whose CPFSK lock metric
rejects noise (125.5, 127.7 and 130.6 MHz). It is still 1.8 times the
estimate. Getting near the
estimate would take a serial arithmetic unit for the loop filters and
detectors in place of the dedicated adders, which has not been tried. The
full design has not been placed with eight demodulators in these runs.

Cutting the logic to 3,000 cells
--------------------------------

The whole modem packs to 143 % of the device, and the demodulator measured
4,417 logic cells (LUT4 plus two per CCU2C) per instance under the flow's
rule, against an allowance of 3,000. The runs below use ``make ooc-demod
OOC_MHZ=120`` for seed 1 and ``make ooc-demod-seeds OOC_MHZ=120`` for seeds
1 to 4, both with kept hierarchy and the band script. Every step kept
``test-demod-rtl`` bit-exact against the model.

Synthesis of copies with one block stubbed at a time showed where the logic
went at 295d8dc: the CPFSK paths about 500 cells, the normalizer 320, the
loop gain shifter 260, the soft-bit sign selection 130, the soft-bit and
weight shifter 120, and the triplicated configuration about 360. The cuts,
in commit order:

* Soft bits are scaled on the window multipliers at a free operand slot,
  with the sign folded into a power-of-two operand, and the weight gets its
  own 12-bit shifter with saturation from the amplitude exponent (f36307a).
* The normalizer keeps a 26-bit window of its coarse shift and a
  sign-repeat flag (db5863a).
* The loop gains became build parameters, so every gain is a fixed shift
  and 24 triplicated bits went (a4fe509).
* The cosine and sine come from one full-wave 512 x 24 table in the same
  block RAM, which removed the quadrant negation and the second table read
  (a92a723, 275 cells).
* The delay line is two 16-deep halves with one read port each (2e9c712),
  the newest sample is written at its accept (748e616), a stale tap is
  masked on its coefficient (51f8335), the operands are an OR of gated
  sources (ca19ea3), and the Farrow terms and mid-point share registers
  (4dd6b11, 7822587).

The starting netlist already missed 120 MHz at seed 3 (119.5 MHz), and
several of the intermediate ones missed it on some seed. At f36307a the
normalizer took the Gardner sum
straight into its 50-bit shift (117.6 MHz at seed 1)::

   Info:   clk-to-q  0.40  0.40 Source m2_TRELLIS_FF_Q_1.Q
   Info:      logic  0.35  1.60 Source norm_in_..._CCU2C_S1$CCU2_COMB1.FCO

At db5863a the saturation test compared bit indices against the fine
shift, which Yosys built as carry chains (113.2 MHz at seed 1). A vector of
sign runs indexed by the fine shift fixed it (a4fe509, 126.0 MHz). At
0634841 and a92a723 seed 1 failed on the filter output into the s operand
and on the delay-line address subtraction, which the registered addresses
of 2e9c712 and the registered filter output of 4dd6b11 removed. At 51f8335
seed 2 reached 119.8 MHz on the mode flag fanning out into the normalizer
input, and 4dd6b11 registers that flag.

.. list-table::
   :header-rows: 1

   * - Commit
     - LUT4
     - CCU2C
     - Logic
     - Flip-flops
     - DPR16X4
     - TRELLIS_COMB
     - Fmax, seeds 1 to 4 (MHz)
   * - 295d8dc
     - 3,147
     - 635
     - 4,417
     - 2,283
     - 32
     - 4,863
     - 129.0, 124.9, 119.5, 122.0
   * - f36307a
     - 2,918
     - 588
     - 4,094
     - 2,133
     - 32
     - not kept
     - 117.6, 113.0, 119.5, 111.9
   * - db5863a
     - 2,800
     - 598
     - 3,996
     - 2,111
     - 32
     - not kept
     - 113.2, 111.1, 123.9, 110.7
   * - a4fe509
     - 2,483
     - 578
     - 3,639
     - 1,958
     - 32
     - 4,077
     - 126.0, 125.9, 126.6, 127.7
   * - 0634841
     - 2,430
     - 548
     - 3,526
     - 1,956
     - 32
     - 3,960
     - 118.3, 125.5, 121.2, 124.3
   * - a92a723
     - 2,187
     - 532
     - 3,251
     - 1,943
     - 32
     - 3,673
     - 116.4, 125.6, 126.4, 123.6
   * - 2e9c712
     - 2,145
     - 523
     - 3,191
     - 1,949
     - 16
     - 3,505
     - 126.6, 129.3, 134.2, 124.2
   * - 748e616
     - 2,074
     - 523
     - 3,120
     - 1,917
     - 16
     - 3,434
     - 124.0, 123.5, 120.5, 121.9
   * - 51f8335
     - 2,040
     - 523
     - 3,086
     - 1,917
     - 16
     - 3,400
     - 126.7, 119.8, 125.6, 120.1
   * - ca19ea3
     - 1,989
     - 522
     - 3,033
     - 1,909
     - 16
     - 3,347
     - 128.5, 127.1, 130.1, 135.3
   * - 4dd6b11
     - 1,962
     - 522
     - 3,006
     - 1,907
     - 16
     - 3,320
     - 131.9, 131.9, 128.3, 126.8
   * - 7822587
     - 1,903
     - 520
     - 2,943
     - 1,907
     - 16
     - 3,257
     - 135.6, 139.9, 133.5, 128.6
   * - 1741d61
     - 1,891
     - 520
     - 2,931
     - 1,908
     - 16
     - 3,245
     - 125.5, 120.3, 129.7, 129.1
   * - 330a0d8
     - 1,894
     - 520
     - 2,934
     - 1,889
     - 16
     - 3,248
     - 132.4, 135.9, 128.6, 138.8

Two later commits close ``in_ready`` from the cycle after a RESET write
(1741d61), which the verification bench had listed as a miss, and hold the
carrier error or CPFSK dot product in one register so that the mode flag
leaves the normalizer input (330a0d8). At 1741d61 seed 2 reached only
120.3 MHz on that path::

   Info:   clk-to-q  0.40  0.40 Source strobe_token_TRELLIS_FF_Q_...
   Info:      logic  0.18  1.52 Source norm_in_LUT4_...

Every run used 4 MULT18X18D and 1 DP16KD. The seed-1 figures of 295d8dc,
7822587 and 330a0d8 are from ``make ooc-demod``, whose region check passed
on each, with no copy missing or sharing a band. It counted 136 groups at
295d8dc and 39 later, because the check changed between the runs to count
kept copy instances (c53ad27), so the two counts do not compare. The other
rows come from ``make ooc-demod-seeds``, which does not run the region
check. The last run ends::

   groups: 39, missing a copy 0, sharing a band 0, outside a band 0
   TRELLIS_COMB        3248   83640     3
   clk                                         132.38   120.0  ok

Synthesis of the same source varied by about 10 cells between runs. Two
ideas were tried and dropped because they saved nothing: forming the
carrier error with one add-subtract, and moving the DQPSK lock update to the
CPFSK token so both share one lock subtraction (3 cells). The DS-DQPSK
despreader was not added, because 66 cells remain below the allowance. The
whole design was not placed again with these demodulators.

Lock hysteresis
---------------

Commit 81af36b sets the lock flag only when the lock average exceeds the
amplitude and clears it at zero, after a 16-symbol count. The comparison
and the count added 54 cells. The first ``make ooc-demod`` of that change
missed 120 MHz on seed 1, on a path from the voted SOFT_SHIFT through the
adder of the weight limit (SOFT_SHIFT + 10) and the comparison with the
exponent into the ``sb_amp`` register::

   ERROR: Max frequency for clock 'clk': 116.75 MHz (FAIL at 120.00 MHz)
   Info:   clk-to-q  0.40  0.40 Source soft_shift_reg.datapath.q_TRELLIS_FF_Q_1.Q
   Info: 2.58 ns logic, 5.99 ns routing

The limit is now registered beside the soft-bit units. Registering the
weight shift (SOFT_SHIFT + 2) as well cost 17 cells, because the shifter
then takes a 5-bit amount, so it stays combinational.

.. list-table::
   :header-rows: 1

   * - RTL
     - Logic
     - FF
     - TRELLIS_COMB
     - Fmax, seeds 1 to 4 (MHz)
   * - lock hysteresis, limit combinational
     - 2,988
     - 1,895
     - not kept
     - 116.8 (seed 1 only)
   * - both limit and shift registered
     - 3,005
     - 1,903
     - not kept
     - 130.4, 139.7, 132.1, 140.4
   * - limit registered (81af36b)
     - 2,988
     - 1,900
     - 3,310
     - 131.6, 132.1, 133.6, 124.7

The seed-1 run of 81af36b is from ``make ooc-demod`` and its region check
passed (39 groups, none missing a copy or sharing a band). The other seeds
come from ``make ooc-demod-seeds``. The second row used a 32-symbol count,
one flip-flop more than the committed 16.


Cutting the logic toward 2,400 cells
------------------------------------

The whole modem packed to 83,065 of the device's 83,640 logic cells at
2a1494e and the full-size router did not converge, so every unit was cut
again. The demodulator started this round at 2,990 logic cells (LUT4 plus
two per CCU2C, kept hierarchy, ``make -s flow-files`` read as in the flow),
against the architecture's estimate of 2,400. Its cells were grouped by the
register that each LUT and carry cell feeds. The largest groups were the
normalizer's source multiplexer and coarse shift (about 250), the operand
selection of the two window multipliers (about 480 with the adders that
feed it), the post-derotation detectors with the lock and CPFSK metrics
(about 400), and the combining weight shifter (80). Every step below kept
``test-demod-rtl`` and ``test-verify-demod`` bit-exact against the model.

The cuts, in commit order:

* The matched filter sums clear by the flop reset outside a word and after
  the last tap, and the output is registered from the adder, instead of a
  clear gate on every sum bit (6394ddd). The older sample of a masked tap
  pair is cleared by its read register's reset (9caa104).
* The DQPSK phase error is formed as +-(abs(r_Q) - abs(r_I)) from the
  magnitude difference that the spread already takes, one token later
  (83c2c4e).
* The weight is shifted on a fifth MULT18X18D, from amplitude bits 17:0 or
  22:5 by the SOFT_SHIFT range (60061d6).
* Yosys had merged four three-operand sums into LUT compressors ahead of one
  carry chain. A register between the two additions of each (interpolator
  pair sums, amplitude leak, carrier phase step) gave two plain chains
  (120a462, 67 cells). The carrier phase now steps at token 18.
* The soft-bit rails keep their multipliers and the output order swaps
  when the previous signs are equal (ee4baf7), and the soft bits are scaled
  on a multiplier pair of their own (96dfe69), which took a source off
  every window operand.
* In CPFSK the rails take v and w once their strobe values are used, so the
  rail magnitude units give abs(v) and abs(w) (999b671, 55 cells).
* The normalizer reads one of two registers, with every value placed 16
  bits up so that one coarse shift serves the timing error's 2p - 13 and
  the others' p (df8b9e1).
* The sine is read from the cosine table a quarter turn back, one cycle
  after the cosine, so one rotation register carries both (4205e42). The
  table generator now emits the cosine only and stops if the model's sine
  ever differs from the shifted cosine (622f046, ca332f7).
* The Gardner difference is taken as the unsaturated interpolant sum less
  the previous strobe, which removed the lag registers (4ea261d, 44 cells).
* The weight multiplier takes amplitude bits 22:5 straight and the soft-bit
  unit 2^(16-SOFT_SHIFT) as its scale, with the low weight bits for
  SOFT_SHIFT 0 to 2 taken from amplitude bits 4:2, and the rails saturate
  through a narrow function of the rotation sum's top bits (1a5ec63).

.. list-table::
   :header-rows: 1

   * - Commit
     - LUT4
     - CCU2C
     - Logic
     - Flip-flops
     - MULT18X18D
   * - 844cef5
     - 1,922
     - 534
     - 2,990
     - 1,900
     - 4
   * - 6394ddd
     - 1,840
     - 534
     - 2,908
     - 1,900
     - 4
   * - 9caa104
     - 1,813
     - 534
     - 2,881
     - 1,899
     - 4
   * - 83c2c4e
     - 1,765
     - 526
     - 2,817
     - 1,899
     - 4
   * - 60061d6
     - 1,720
     - 526
     - 2,772
     - 1,948
     - 5
   * - 120a462
     - 1,573
     - 566
     - 2,705
     - 2,029
     - 5
   * - ee4baf7
     - 1,546
     - 566
     - 2,678
     - 2,030
     - 5
   * - 96dfe69
     - 1,509
     - 566
     - 2,641
     - 2,124
     - 7
   * - 999b671
     - 1,490
     - 548
     - 2,586
     - 2,052
     - 7
   * - df8b9e1
     - 1,467
     - 551
     - 2,569
     - 2,089
     - 7
   * - 4205e42
     - 1,445
     - 551
     - 2,547
     - 2,071
     - 7
   * - 622f046
     - 1,450
     - 551
     - 2,552
     - 2,071
     - 7
   * - 4ea261d
     - 1,446
     - 531
     - 2,508
     - 2,033
     - 7
   * - 1a5ec63
     - 1,422
     - 531
     - 2,484
     - 1,999
     - 7

``make ooc-demod OOC_MHZ=120`` at 1a5ec63, with seed 2 beside it under
``OOC_TAG=-s2``, gave 139.3 and 143.1 MHz. At 4ea261d the same pair gave
129.4 and 136.5 MHz, and seed 3 gave 126.2 MHz. The region check passed on
every run with 26 groups, none missing a copy or sharing a band. The
starting netlist, placed the same day with the same script, gave 134.1 and
128.6 MHz on seeds 1 and 2 and also counted 26 groups, so the lower count
against the 39 of 81af36b comes from the check, not the RTL. Seed 1 ends on
the older-tap mask, which drives the read register's reset::

   Info:   clk-to-q  0.40  0.40 Source stage_TRELLIS_FF_Q_10.Q
   Info:                          Sink read_b_TRELLIS_FF_Q_7.LSR
   Info:      setup  0.29  7.18 Source read_b_TRELLIS_FF_Q_7.LSR
   TRELLIS_COMB        2806   83640     3
   clk                                         139.33   120.0  ok

At 4ea261d, taking that mask from a register a cycle ahead gave 142.8 MHz
on seed 1 but synthesized to 2,554 cells, so it was left out. Synthesis
moved unrelated logic by 20 to 60 cells on small changes (the rail
registers alone swung by 29 cells on that one), so each step was kept on
its measured total only. The last step shows it plainly. The narrow rail
function alone gave 2,572 cells and the weight change alone 2,524, while
both together gave 2,484. Narrow forms of the other saturations (filter
output, interpolant, soft bits) then gave 2,508, 2,549 and 2,527, and were
not kept.

Several ideas were tried and dropped on their totals: derotating on the
dedicated pair in place of the soft bits (2,664 against 2,641), one halved
and saturated difference for u and the Gardner input (22 cells more), one
sum for the timing error and the CPFSK dot product (3 cells less, not worth
the longer path), all four normalizer values through one register (2,622),
a nibble decode of the read-back (8 more), the rails feeding the soft
multipliers directly (16 to 32 more), the frequency clamp's fraction bits
as a flop reset (28 more), and the CPFSK lock terms 3 abs(v) and the w
weight taken on the soft-bit pair after the soft bit (2,506 against 2,484,
the operand selection outweighing the two adders it removed). A tap table in a second block RAM,
initialized from the tap functions in an ``initial`` loop, passed the
Verilator test, but ``read_slang`` left the memory empty and Yosys removed
every lane as constant zero, so it was dropped. The cosine table in the
DP16KD of 1a5ec63 was read back from the netlist and matches the generated
table in all 512 entries.

Not run: seeds 3 and 4 at 1a5ec63, a gate-level simulation of the unit,
and a full-size placement with these demodulators. The two seeds ran side by
side, and one of them printed ``mv: cannot stat
'build/flow/inputs.sha.new'`` from the shared input stamp, without effect
on either run. The logic is 1.03 times the architecture's estimate, and the
seven multipliers per instance are three more than the architecture's four.

RTL set back to 60061d6
-----------------------

The whole image with these demodulators did not get through nextpnr-ecp5's
strict legalisation of the logic cells. On an export of commit 9062e0d, at
89 % of the logic cells, the static placer entered it and was still there
after about 105 minutes on seed 1 and 46 minutes on seeds 2 and 3. An
export of 9ec76fe, the same demodulators without the copy cells of the
launch registers, did the same on three seeds for 60 minutes, and for 40
minutes without the band script. The heap placer gave up after 10,001
attempts on a flip-flop of a down-converter (9ec76fe, no bands) and on a
hold multiplexer LUT of the control domain (9062e0d, bands). The netlist of
2a1494e, at 99 % of the logic cells, had legalised in minutes.

Exports of 9062e0d with the ``rtl/demod`` folder of an earlier commit
located the change. Each ran ``make synth pack`` and the static placer with
the band script on seed 1.

.. list-table::
   :header-rows: 1

   * - Demodulator RTL of
     - Logic cells packed
     - Strict legalisation of the logic
   * - 844cef5 (before the cut)
     - 78,915 (94 %)
     - done within 5 minutes
   * - 6394ddd
     - 78,338 (93 %)
     - done within 8 minutes
   * - 9caa104
     - 78,037 (93 %)
     - done within 8 minutes
   * - 83c2c4e
     - 77,084 (92 %)
     - done within 12 minutes
   * - 60061d6
     - 76,698 (91 %)
     - done within 12 minutes
   * - 120a462
     - 76,346 (91 %)
     - not done after 9 minutes, then stopped
   * - 96dfe69
     - 75,877 (90 %)
     - not done after 9 minutes, then stopped
   * - 873e3ee (the end of the cut)
     - 74,826 (89 %)
     - not done after 105 minutes, stopped

The runs of 120a462 and 96dfe69 were stopped early to free the machine,
and 9 minutes does not show that they would not have finished, since the
passing runs took up to 12. The change that stops the legaliser lies after
60061d6, and its cause was not found: the carry chains and LUT RAM of the unit do not mix
resets or clocks among their flip-flops, which the device needs per tile.
The demodulator RTL, testbench and chapter are therefore those of 60061d6,
at 2,772 logic cells per instance by the flow rule and five multipliers
each, and the commits from 120a462 on stay in the history for a later
attempt.

Tile bands, 4406ebf
-------------------

Commit 4406ebf replaced the single-row stripes by bands that interleave
tile by tile (``flow/bands.py``, review case V7). The RTL is that of
60061d6 (2,772 logic cells by the flow rule, five multipliers). Both seeds
ran ``make ooc-demod OOC_MHZ=120`` on an export of 4406ebf (seed 2 with
``OOC_TAG=-s2``), side by side, each on one thread.

.. list-table::
   :header-rows: 1

   * - Seed
     - Placer estimate
     - Routed Fmax
     - Copy cells moved back by the band script
     - Region check
   * - 1
     - 107.86 MHz
     - 122.00 MHz (met)
     - 10, each one tile out
     - 26 passed, 0 failed
   * - 2
     - 115.38 MHz
     - 126.36 MHz (met)
     - 8, each one tile out
     - 26 passed, 0 failed

Both seeds meet 120 MHz, where the single-row stripes of 6f4d0d1 gave
121.4 and 113.0 MHz. The refinement placer left 10 and 8 copy cells one
tile outside their bands, as its source reads (its swaps do not test the
region of the cell they displace), and the band script's pre-route repair
moved each back. The crossing check found no crossing, since the unit has
one clock.

SECDED cosine table, 9a90804 and 390b5ff
----------------------------------------

Commit 9a90804 moved the cosine and sine table into an ``ecc_ram`` with its
scrubber (2,772 to 3,100 logic cells by the flow rule). All runs used ``make
ooc-demod OOC_MHZ=120`` on the working tree, seeds 2 to 4 with
``OOC_TAG=-s<n>``, two at a time, and every run passed the region check
(103 copy groups, 8 to 13 copy cells moved back by the band script). For
comparison the same runs were made on an export of 1f9deb9, whose
demodulator is that of 4406ebf.

.. list-table::
   :header-rows: 1

   * - Seed
     - 1f9deb9
     - 9a90804
     - 390b5ff
   * - 1
     - 122.00 MHz
     - 113.73 MHz
     - 129.32 MHz
   * - 2
     - 126.36 MHz
     - 124.91 MHz
     - 118.20 MHz
   * - 3
     - 117.16 MHz
     - not run
     - 118.65 MHz
   * - 4
     - 125.45 MHz
     - not run
     - 126.25 MHz

At 9a90804 seed 1 failed on a path from the SOFT_SHIFT register through
``16 - SOFT_SHIFT``, the shift and the negation of ``soft_down`` to the
reset input of ``weight_scale``:

.. code-block:: text

   Info: Critical path report for clock 'clk' (posedge -> posedge):
   Info:   clk-to-q  0.40  0.40 Source soft_shift_reg.datapath.q_TRELLIS_FF_Q_1.Q
   Info:      setup  0.29  8.79 Source weight_scale_TRELLIS_FF_Q_15.LSR
   Info: 2.76 ns logic, 6.04 ns routing
   ERROR: Max frequency for clock 'clk': 113.73 MHz (FAIL at 120.00 MHz)

Commit 390b5ff loads ``soft_down`` with the negated ``soft_up`` register
instead, one cycle later, which breaks that chain, and seed 1 then reached
129.32 MHz. Seeds 2 and 3 of 390b5ff miss on the filter's tap mask, from
the slot token register through ``read_k`` and ``b_ok`` to the reset of
``read_b`` (8.46 ns on seed 3), the path that also limits seed 3 of
1f9deb9. It was not changed here, since it lies in the filter rather than
in the table. Only seeds 1 and 2 of 9a90804 were run.

After the merge with the SPI sequencer, commit 57705c9 takes the initial
contents of ``ecc_ram`` in the form that the sequencer's branch wrote, and
the demodulator synthesizes to 3,110 logic cells (3,448 placed). The same
rule on seeds 1 to 4 gave 122.85, 127.55, 130.43 and 131.98 MHz, all above
120 MHz, with 22, 11, 13 and 8 copy cells moved back by the band script and
103 copy groups passing the region check on every seed. Seed 4 was run
after seeds 2 and 3 had finished.

DS-DQPSK despreader, a6d94ce to 4481d4a
---------------------------------------

The despreader took the unit from 2,772 to about 4,640 logic cells by the
flow rule. Each commit below ran ``make ooc-demod OOC_MHZ=120`` on two seeds
side by side (``PNR_SEED=n OOC_TAG=-sn``), and each fixed the critical path
of the run before it. Every commit kept ``test-demod-rtl`` and
``test-verify-demod`` passing.

The first netlist ran from SOFT_SHIFT through the subtraction that sets the
weight's power of two::

   Info:   clk-to-q  0.40  0.40 Source soft_shift_reg.datapath.q_TRELLIS_FF_Q.Q
   Info:      setup  0.29  9.40 Source weight_scale_TRELLIS_FF_Q_17.LSR

The port hold of mode 1 then ran combinationally from the pass index into
``in_ready`` and on into the delay-line write enable, and after it was
registered the 32-to-1 code multiplexer fed the adder of the despread sum.
With those gone, the normalizer input had gained a fourth source and a
four-way shift, and the Gardner sum through them set the limit::

   Info:   clk-to-q  0.40  0.40 Source m2_TRELLIS_FF_Q_2.Q
   Info:      setup  0.00  9.27 Source norm_fits_TRELLIS_FF_Q.DI

The early-late product now reaches the normalizer through the detector
register, and the selects and the shift are registered a cycle ahead. The
delay line, unchanged since 60061d6, then showed a path from the slot
tokens through the stale-tap comparison into the clear of the older half's
read register, which is now registered a cycle ahead as well. Seeds 3 and 4
of that netlist failed on the detector's load decode from the symbol flag,
and after that the saturated derotation passed two multiplexers into the
rails and the soft-bit sign selection ran through the negation into the
detector::

   Info:   clk-to-q  0.40  0.40 Source last_sign_i_TRELLIS_FF_Q.Q
   Info:      setup  0.00  8.56 Source detector_TRELLIS_FF_Q_44.DI

Each of these is now decoded or picked a cycle ahead into a register.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Seeds 1, 2, 3, 4
   * - 9ea2f04
     - despreader, first netlist
     - 106.35, 109.10 MHz
   * - 9d58f4b
     - weight shift registered
     - 100.75, 105.04 MHz
   * - f62122a
     - port hold registered
     - 114.03, 119.39 MHz
   * - 073fae0
     - last code bit registered
     - 119.12, 107.92 MHz
   * - 0243502
     - early-late product through the detector
     - 118.43, 117.69 MHz
   * - e9b315b
     - normalizer selects registered
     - 117.37, 120.79 MHz
   * - 5c10aae
     - normalizer shift registered
     - 124.18, 111.23 MHz
   * - 843790e
     - stale-tap test registered
     - 123.30, 122.26, 116.97, 115.04 MHz
   * - a04683c
     - detector loads decoded ahead
     - not run, not run, 127.08, 124.32 MHz
   * - 0d1f04a
     - 14 cycles after a held word
     - 117.87, 123.99, 127.44, 119.05 MHz
   * - bc9e574
     - despread sum selected ahead of the saturation
     - 120.34, 116.78 MHz
   * - 4481d4a
     - soft-bit rail picked ahead, soft values held before the clamp
     - 130.40, 125.64, 128.62, 130.11 MHz (met on all four)

At 4481d4a the unit is 4,641 logic cells (3,017 LUT4 and 812 CCU2C), 3,125
flip-flops, 5,087 placed logic cells, five DP16KD and five multipliers. The
region check passed 104 copy groups on each seed, and the crossing check
found no crossing. Between commits the Fmax of one seed moved by up to
12 MHz with little change in the logic, so one seed alone says little here.
The whole image with eight of these units was not placed, because it does
not fit the device (``test-fit``). After the merge of main at 5c71988, whose
band script changed, seeds 1 and 2 of the same RTL (ddc09d7) gave the same
130.40 and 125.64 MHz.

Despreader merged with the SECDED cosine table, 71e95f4
--------------------------------------------------------

The despreader of 42928f3 was merged onto main at cfdeedf, which holds the
SECDED cosine table, the sign-built soft limit and the normalizer shift
without logic set or reset. The registered normalizer shift of mode 1 now
ORs its one-hot sources for the same reason. The unit synthesizes to 4,778
logic cells by the flow rule (3,052 LUT4, 863 CCU2C, 3,041 flip-flops, five
DP16KD, five MULT18X18D), 1,668 more than main's 3,110. ``make ooc-demod
OOC_MHZ=120`` on seeds 1 to 4, two at a time:

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax
     - Placed logic cells
   * - 1
     - 125.82 MHz
     - 4,876
   * - 2
     - 127.94 MHz
     - 4,876
   * - 3
     - 126.53 MHz
     - 4,876
   * - 4
     - 129.17 MHz
     - 4,876

Every seed passed the region check (181 copy groups) and the hold analysis
(6,473 endpoints, worst 0.407 ns). The whole image with eight of these
units packs to 91,946 of 83,640 ``TRELLIS_COMB`` (110 %), 110 DP16KD and
140 MULT18X18D, so ``test-fit`` stays a known miss. No area cut was made
on this netlist.

Despreader area, 13867d8
------------------------

The despreader was looked over for logic that a cheaper form gives with the
same results. Three changes kept every output of the unit. The sign of the
despread term is now registered a cycle ahead, so the choice between the
newest chip and the stored chip and the negation fit one LUT a bit. The
phase energy of a phase not yet filled is cleared by the output reset of
the energy RAM, where a gate on ``energy_part`` had taken a LUT a bit. Both
soft values of a spread symbol pass through one held register, since they
leave the normalizer a cycle apart. Two other forms, one offset in place
of the two pass skip counts and a narrower comparison for the next strobe,
moved the count by 2 and 8 cells up and were dropped. Synthesis of the
same source moves by about 10 cells between small edits, so only the sum
is a figure.

Both netlists were placed with ``make ooc-demod OOC_MHZ=120 PNR_SEED=n
OOC_TAG=...``, seeds 1 and 2 side by side. The base is the merge 0b99227,
whose RTL equals ds3's 497768a.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0b99227
     - 13867d8
   * - logic, LUT4 plus two per CCU2C
     - 4,796 (3,070 LUT4, 863 CCU2C)
     - 4,770 (3,044 LUT4, 863 CCU2C)
   * - ``TRELLIS_COMB`` after placement
     - 4,798
     - 4,772
   * - flip-flops
     - 2,977
     - 2,960
   * - DP16KD, MULT18X18D
     - 7, 5
     - 7, 5
   * - Fmax, seed 1
     - 130.16 MHz
     - 125.06 MHz
   * - Fmax, seed 2
     - 131.01 MHz
     - 134.70 MHz

Every run passed the region check (181 copy groups) and the hold analysis
(worst 0.407 ns). The worst path of 13867d8 on seed 1 runs from a rail
magnitude through the carrier error subtraction and the detector's
negation into the detector register, a path that the change did not touch::

   Info:   clk-to-q  0.40  0.40 Source magnitude_i_TRELLIS_FF_Q_2.Q
   Info:      setup  0.00  8.00 Source detector_TRELLIS_FF_Q_47.DI
   Info: Max frequency for clock 'clk': 125.06 MHz (PASS at 120.00 MHz)

The gain is 26 logic cells a unit, about 2 % of the 1,660 that the
despreader adds. With the despreader held out of the netlist (mode 1 tied
off in a copy) the unit synthesizes to 3,728 cells, so the despreader's
own logic is about 1,050 cells and the rest of the increase is the wider
symbol path. That copy is already above the 3,610 at which eight
instances would fit, so no cut of this kind brings the image into the
device.

``make test-fit`` packed the whole image of each commit (44 and 41
minutes of synthesis):

.. list-table::
   :header-rows: 1

   * - Figure
     - 0b99227
     - 13867d8
   * - ``TRELLIS_COMB``
     - 90,619 of 83,640 (108 %)
     - 90,667 of 83,640 (108 %)
   * - eight demodulators, LUT4 plus two per CCU2C
     - 38,029
     - 37,962
   * - rest of the image, the same
     - 51,100
     - 51,215
   * - flip-flops
     - 57,763
     - 57,627
   * - DP16KD, MULT18X18D
     - 142, 140
     - 142, 140

The demodulators lost 67 cells in the image, but the other units, whose
RTL did not change, came out 115 cells larger, so the packed count rose
by 48. The gain is smaller than the variation of synthesis in the rest of
the image, and only the 136 flip-flops are a clear saving.
``make ooc-demod-seeds`` failed at 0b99227, because its summary asks for a
hold analysis that its runs did not make. Its runs now make one, and
``make ooc-demod-seeds DEMOD_SEEDS="1 2" OOC_MHZ=120`` at 13867d8 gave the
same 125.06 and 134.70 MHz with 0 hold violations (2 passed, 0 failed). It
runs no region check, so the figures above come from ``make ooc-demod``.

Cutting the unit with the despreader, 5fd38c6 and 7b6a019
---------------------------------------------------------

The image packs to about 108 % of the logic cells, and the goal for this
unit was 3,900 logic cells by the flow rule, every mode bit-exact, at
120 MHz out of context. The starting point is main a876302, whose
demodulator RTL is that of 13867d8 (4,770 cells). Each step was measured
with the synthesis of ``make ooc-demod-seeds`` (kept hierarchy, carry map,
``scripts/unit_util.py``), and its cells were grouped by the register that
each LUT and carry cell feeds. Copies with one block tied off gave the
cost of each part at 7b6a019 (4,496 cells).

.. list-table::
   :header-rows: 1

   * - Copy of 7b6a019
     - Logic
     - The part costs
   * - mode 1 tied off
     - 3,541
     - 955
   * - CPFSK tied off
     - 4,171
     - 325
   * - early-late error never started (Booth, prompt and early-minus-late
       sums, two chip histories)
     - 4,091
     - 405
   * - register read-back tied to zero (with the ECC counts it alone reads)
     - 4,343
     - 153

At 5fd38c6 the coarse shift of the normalizer cost 81 cells, its fine
shift 64 and its saturation 35.

Two steps were kept:

* The soft bits of DQPSK and CPFSK are scaled on the normalizer as in
  mode 1, so the window multipliers lose the soft operands and ``soft_up``,
  ``soft_down`` and their sign selection go. The previous symbol's signs are
  replaced at s11, after the second rail pick. Both frequency clamp limits
  are tested on one comparison of the sum or its complement (5fd38c6, 200
  cells, of which the clamp alone gave 9).
* The u operand and the Gardner input share one register, adder and
  saturation, the register holding ds from s0 and the lag from s1 (25
  cells), and the combining weight is shifted on the normalizer at symbol
  token 13 with a 4095 limit on the top six result bits, in place of its
  own multiplier and range selection (18 cells and one MULT18X18D). The
  early-late product waits one more token for the normalizer in mode 1
  (7b6a019).

.. list-table::
   :header-rows: 1

   * - Commit
     - LUT4
     - CCU2C
     - Logic
     - Flip-flops
     - MULT18X18D
     - ``TRELLIS_COMB`` placed
     - Fmax, seeds 1 and 2
   * - a876302
     - 3,044
     - 863
     - 4,770
     - 2,960
     - 5
     - 4,772
     - 125.06, 134.70 MHz (at 13867d8)
   * - 5fd38c6
     - 2,892
     - 839
     - 4,570
     - 2,924
     - 5
     - 4,572
     - 126.21, 130.92 MHz
   * - 7b6a019
     - 2,868
     - 814
     - 4,496
     - 2,832
     - 4
     - 4,498
     - 127.58, 134.32 MHz

Both rows of this work come from ``make ooc-demod-seeds DEMOD_SEEDS="1 2"
OOC_MHZ=120``, two seeds side by side, every run with 0 hold violations.
Seven DP16KD throughout. ``make ooc-demod OOC_MHZ=120 PNR_SEED=n
OOC_TAG=-sn`` at 7b6a019, seeds 1 and 2 side by side, gave the same 127.58
and 134.32 MHz and passed the region check (181 groups, none missing a
copy or sharing a band). At 7b6a019 the seeds run ends::

   --- seed 2
   TRELLIS_COMB        4498   83640     5
   clk                                         134.32   120.0  ok
   hold analysis: 5786 endpoints, 0 violations

At 7b6a019 ``test-demod-rtl`` passed 92 checks with three new cases at
SOFT_SHIFT 0 and 15, whose weight reaches the 4095 limit, and
``selftest-demod`` catches a copy whose weight wraps instead (9 passed).
``test-verify-demod`` passed 53, ``lint-demod`` 3, ``test-top-short`` 57,
``test-top-modes``, ``test-top-modes-ds`` and ``test-top-modes-ds32`` 26
each, ``test-top-inject`` 59, and ``lint-top`` passed.

``make test-fit`` at 7b6a019 (about 50 minutes of synthesis beside the
other runs) packed the whole image to 88,660 of 83,640 ``TRELLIS_COMB``
(106 %) with 150 DP16KD and 132 MULT18X18D, where a876302 gave about 90,700.
The eight demodulators take 35,975 logic cells by the flow rule in the
kept hierarchy. ``test-demod-table-init`` passed on that netlist and its
selftest caught the changed sine.

Tried and dropped on their totals (synthesis of the same kind of edit moved
unrelated logic by 10 to 30 cells):

* CPFSK v and w written into the rails, so that the rail magnitude units
  give abs(v) and abs(w): 4,581 against 4,570, the third rail source
  outweighing the two magnitude units. Selecting v and w into the
  magnitude inputs instead gave 4,493 against 4,496.
* The DQPSK lock metric on one add-or-subtract of the magnitude difference
  without the spread register: 4,573 against 4,570. The frequency limit
  kept as 12 bits over 8 zero bits gave 4,600 with it.
* The timing step written as 0.5 plus the integral by its sign bit, and
  the wrap of tau left out: 4,575 against 4,570, since Yosys folds both
  already.
* The filter sums at 34 bits (the taps' absolute sum keeps them within
  2^33): 4,513 against 4,496. One flag in place of the pass's mid-point
  skip count: 4,488.
* The despread sum scaled by the code length ahead of the symbol path,
  with the rails, magnitudes, amplitude and phase energies at the DQPSK
  widths, in a copy that is not bit-exact: 4,559 against 4,570. The shift
  by the code length costs about what the narrower path saves, so the
  model change and its fixed-against-float run in mode 1 were not made.
* A register between the two additions of the amplitude update, the
  carrier phase step (phase stepped at token 18, 22 in mode 1) and the
  interpolator pair sum, so that each becomes two plain chains: 4,435
  against 4,496 (amplitude 17, phase 28, pair sums 11). This is the change
  of 120a462, the first commit after which the image stopped in the strict
  legalisation (see RTL set back to 60061d6), so it was left out until a
  placement of the whole image can test it. The same split of the DQPSK
  lock metric, with the lock update a token later, gave 4,517.

The goal is not met. Mode 1 alone costs 955 cells, so the unit without it
would already be at 3,541. Not run: seeds 3 and 4, and any placement of
the whole image with these demodulators.

Cutting the unit further, 75defab to 34e1318
--------------------------------------------

This work started at 91a6aaa, whose demodulator RTL is that of 7b6a019
(4,496 logic cells by the flow rule), with a goal of 4,150 cells, every
mode bit-exact and 120 MHz out of context on two seeds. The figures of the
new commits in the table come from ``make ooc-demod OOC_MHZ=120 PNR_SEED=n
OOC_TAG=-sn``, seeds 1 and 2 side by side, and those of 7b6a019 from the
section above. The trials below it were synthesized only,
with the synthesis commands of ``make ooc-demod-seeds`` and
``scripts/unit_util.py``, and were not placed.

Three steps were kept:

* A register sits between the two additions of the interpolator pair sums,
  of the amplitude update and of the carrier phase step, so each becomes
  two plain carry chains instead of a LUT compressor ahead of one chain
  (75defab, 60 cells). The phase step is summed at s17 and added to the
  phase at s18, or at s21 and s22 in mode 1. This is the change of
  120a462 applied to the current unit.
* One magnitude unit takes the spread of DQPSK and mode 1 at s9 and the
  two CPFSK values abs(v) and abs(w) at s10 and s11. These uses fall on
  different tokens, or in different modes, so two of the three negations
  go (8dd0dea, 32 cells).
* One adder gives the frequency sum with G(e, ki) at s14 and the phase
  step with G(e, kp) at s17, or at s18 and s21 in mode 1 (34e1318, 12
  cells). Strobes are at least two windows apart, so the two never meet.

.. list-table::
   :header-rows: 1

   * - Commit
     - LUT4
     - CCU2C
     - Logic
     - Flip-flops
     - ``TRELLIS_COMB`` placed
     - Fmax, seeds 1 and 2
   * - 7b6a019
     - 2,868
     - 814
     - 4,496
     - 2,832
     - 4,498
     - 127.58, 134.32 MHz
   * - 75defab
     - 2,724
     - 856
     - 4,436
     - 2,918
     - 4,438
     - 121.64, 120.86 MHz
   * - 8dd0dea
     - 2,728
     - 838
     - 4,404
     - 2,918
     - 4,406
     - 128.50, 127.16 MHz
   * - 34e1318
     - 2,736
     - 828
     - 4,392
     - 2,918
     - 4,394
     - 127.53, 133.87 MHz

Every run used 4 MULT18X18D and 7 DP16KD, passed the region check (181
copy groups, none missing a copy or sharing a band) and had no hold
violation. Both seeds of 75defab ended on the Gardner sum through the
normalizer's coarse shift, a path that the change did not touch::

   Info:   clk-to-q  0.40  0.40 Source m3_TRELLIS_FF_Q_8.Q
   Info:      setup  0.00  8.22 Source norm_fits_TRELLIS_FF_Q.DI
   Info: Max frequency for clock 'clk': 121.64 MHz (PASS at 120.00 MHz)

Tried and dropped on their totals:

* The early-late error as four partial products of 17-bit halves on the
  two window multipliers, I on one and Q on the other, loaded only in
  cycles where no window holds an operand (from the mu load to the sine
  load) and summed on the Gardner pair sum into a 37-bit accumulator that
  moves down 17 bits ahead of steps 1 and 3. It gave 4,476 against 4,436,
  because the two new sources on each of the four operand registers (about
  90 cells) and the accumulator with its shift (about 75) outweigh the
  Booth adders and the prompt shift registers (about 150). It was not
  simulated. A split at bit 6 or 7, which puts one source on most operand
  bits, needs a different shift for every step, and its estimate stayed
  above the Booth's.
* Register read-back: with the read multiplexer tied off (``cfg_rdata``
  holding the ECC counts only) the unit synthesizes to 4,294 against
  4,436, so the multiplexer costs 142 cells. Decoding the offsets 0x00 to
  0x07 and 0x10 to 0x13 as two groups gave 4,440. Every source that a read
  returns is already a single registered value, so no cut was found that
  keeps what a read returns.
* The negated frequency limit held in a register beside the limit: 4,449
  against 4,436.
* One lock clamp for the DQPSK and CPFSK metrics, selected by the mode:
  4,438 against 4,422 for the same source with one CPFSK magnitude unit.
* The Q rail's magnitude on the shared unit as well, at s8: 4,409 against
  4,400 for the same source without it (4,404 as committed, whose shared
  magnitude is one bit narrower).
* One adder for the timing integral and the new step, with the gain shift
  selected: 4,425 against 4,404.
* The Gardner pair sum and the derotation's I sum on one adder, with the
  held product selected: 4,396 against 4,404. It was left out, because
  the Gardner sum into the normalizer is already the longest path.

At 8dd0dea and 34e1318 ``test-demod-rtl`` passed 92 checks, ``test-verify-demod``
53, ``selftest-demod`` 9 and ``lint-demod`` 3, and at the top level
``test-top-short`` passed 57, ``test-top-modes``, ``test-top-modes-ds``
and ``test-top-modes-ds32`` 26 each and ``test-top-inject`` 59, with
``lint-top`` passing. 75defab passed the same tests except
``selftest-demod`` and ``test-top-modes-ds32``, which were not run on
it.

The goal is not met: 4,392 cells against 4,150. Not run: seeds 3 and 4,
``make test-fit`` and any placement of the whole
image with these units. No arithmetic changed, so no fixed-against-float
run was made.
