Decoder out-of-context runs
===========================

These runs synthesized the decoder alone with ``make ooc-decoder`` (Yosys
``read_slang --keep-hierarchy`` and the flow's synthesis commands) and placed
and routed it with nextpnr-ecp5 0.11.1 ``--out-of-context`` at 120 MHz,
seeds 1 and 2 side by side (``PNR_SEED=2 OOC_TAG=-s2``).

Path metrics in block RAM (dec0085)
-----------------------------------

The packer turns each TRELLIS_DPR16X4 into six logic cells, and at a876302
each decoder held 42 of them, 24 for the four path metric banks. The banks
were read without a register, so they could not map to a DP16KD as they
stood. Banks 0 and 1 are always written at the same row, and so are banks 2
and 3, so each pair became one block RAM of 18-bit words. The read was
moved a stage ahead into the block RAM's read register, with the step,
cycle and branch metrics carried one stage further, and the swap of the
banks for the upper half of a step stays in the LUT in front of the old
metrics register. A row is rewritten at least eight cycles before the next
step reads it, so no bypass was needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - a876302
     - dec0085
   * - Logic cells (LUT4 + 2 CCU2C)
     - 2,647
     - 2,603
   * - TRELLIS_COMB after packing
     - 2,901
     - 2,713
   * - TRELLIS_FF
     - 1,652
     - 1,680
   * - LUT RAM (TRELLIS_RAMW)
     - 42
     - 18
   * - DP16KD
     - 10
     - 12
   * - Fmax, seed 1
     - 135.91 MHz
     - 140.41 MHz
   * - Fmax, seed 2
     - not run
     - 138.70 MHz

Summary lines of seed 1 at dec0085::

   routed Fmax 140.41 MHz against 120 MHz
   TRELLIS_COMB   2713
   TRELLIS_RAMW   18
   DP16KD         12

``test-dec`` passed (114 checks, longest decode 2,608 cycles against 2,607
before, 18.11 cycles per decoded bit), and so did ``test-verify-decoder``,
``test-verify-decoder-ecc-clear`` and ``test-verify-decoder-pairing-slip``
(9 and 244 checks), ``test-top-short`` (57) and ``test-top-modes`` (26).
The combiner was not touched, so ``equiv-dec-combiner`` was not run. The
decoder's block RAM budget moved from 10 to 12, and the modulators' block
RAMs moved from column 96 to column 114 of row 22, so that the decoders'
48 fit ahead of them (``doc/floorplan.rst``).
