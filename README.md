# Airborne data-link modem

SystemVerilog design of the airborne half of a drone command-and-control
data-link modem for the LFE5U-85F (speed grade 8, CABGA381). It receives four
carriers on each of two antennas, demodulates all eight, combines the two
antennas of each carrier, decodes them to four RS422 telecommand outputs, and
sends four RS422 telemetry inputs on two transmit channels. State machines
and configuration registers are triplicated and placed in three bands, and
every RAM whose contents outlive a frame is SECDED-protected and scrubbed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | data flow, clocks and budgets, crossings, resets, waveforms and frame, formats at every unit boundary, upset protection and RAM lifetimes, lost clock, telecommand execution, flash map, resources |
| `doc/interface.rst` | ports, sample port bit mapping, command frames, register map, outcome where requests meet |
| `doc/design_review.rst` | design review table with the test that covers each case and its status |
| `doc/pins.rst`, `doc/pin_table.rst` | pin and bank plan, generated from the Trellis database by `scripts/pin_plan.py` |
| `doc/units/*.rst` | one chapter per unit: ports, registers, exact arithmetic, results; `spi_flash.rst` specifies the two units not built yet, `protocols.rst` the protocol models, `model.rst` the reference model, `top_testbench.rst` the top-level testbench |
| `runs/` | run records: BER sweeps, out-of-context runs, full-size synthesis and pack |

## Building and testing

The tools are those on the machine's PATH: Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13, g++ 12,
Python 3 and, for `make model`, Rumur from Debian. `build/` holds every
output. Make it a symbolic link to a folder outside the checkout if results
should survive a new checkout. Synthesis is redone when the content of its
inputs changes.

| Command | What it does |
|---|---|
| `make lint` | Verilator `-Wall`, Yosys `read_slang` and Icarus on every area |
| `make test` | every unit test, the independent unit testbenches, the model tests, the top-level tests, synthesis and pack of the whole design (`test-fit`) and the planted faults; ends with `N passed, N failed` |
| `make selftest` | shows each project check failing on a planted bad input |
| `bash .ci/run` | what CI runs: tool checks, `make lint`, then `make test` |
| `make model` | the Murphi models of the command counter and the register bridge (outside CI) |
| `make ber` | fixed-point model against its float twin at BER 1e-5 in every mode (outside CI, about 30 minutes on 15 cores) |
| `make ooc-<module>` | out-of-context place and route of one unit with the band script (`PNR_SEED=n OOC_TAG=-sn` for seeds side by side) |
| `make pnr PNR_SEED=n`, `make pnr-seeds` | full-size place and route, region and crossing checks, bitstream (outside CI) |
| `make inject-top-all` | every triplicated bit of the image flipped at least once in six top-level runs side by side (outside CI) |
| `make antenna-study` | the combining study of the dead and faded antenna cases in the model (outside CI) |
| `make full` | every result from the committed files: lint, tests, and place and route on four seeds |

The test command in CI is `make test`. A test listed in
`tests/known_misses.txt` fails on the design as it stands. It is reported as
a known miss with its reason and does not fail the run, and a listed test
that passes does.

## Status

Figures come from the run records named, on the commits they name. The
whole suite (`bash .ci/run`) last ran on a fresh clone of commit 62ecfa1 in
11.6 minutes and ended with 63 passed, 0 failed and 2 known misses
(`test-model-composite`, `test-verify-modulator-second-frame`). The four
planted faults were all caught.

| Item | State |
|---|---|
| Specification, interface document, review table | written for every unit; the SPI sequencer and flash controller are specified but not built |
| Bit-exact model and float twin | DQPSK, DS-DQPSK and CPFSK, transmit and receive chains, channel, PRBS and BER counter; unit tests in CI |
| Fixed against float at BER 1e-5 | met in every mode (`runs/ber-2026-12-21-c.md`, commit 359075b): DQPSK 7.82 against 7.76 dB (+0.07 dB), DS-DQPSK 8.00 against 7.74 dB (+0.26 dB), CPFSK 10.32 against 10.40 dB (-0.08 dB) |
| RTL against the model | every unit bit-exact in its own and its independent testbench; the whole image bit-exact in DQPSK through its pins (`test-top-short`, four carriers per antenna) |
| Faded and dead antenna | the combined decoder delivers exactly the frames of a decoder on the design's own antenna 0 port (`test-top-dead-port`, `test-top-fade-port`), and no fewer than the independent antenna 0 receiver less one frame (`test-top-dead`, `test-top-fade`) |
| Upset injection | every one of the 8,262 copy bits of the image and words of its ten SECDED RAMs flipped during the short run with no output change (`test-top-inject`, `make inject-top-all`, `runs/inject-2026-12-21.md`) |
| Command counter | exactly-once across two carriers (`test-top-handover`), restart and wrap (`test-ctrl-smoke`), Murphi model passes |
| Out of context (band script on) | down-converter 164-171 MHz (target 160), demodulator 124.7-133.6 MHz (target 120), decoder 136.0 and 140.9 MHz (target 120), modulator 153.3, 164.5 and 166.7 MHz (target 160, met on two of three seeds), sample port 131.8-138.5 MHz (target 170, missed), control 77.0 and 76.6 MHz (goal 80, missed) |
| Fit | 83,065 of 83,640 logic cells (99 %) at commit 2a1494e (`runs/modem_full.rst`) |
| Full-size place and route | placed on four seeds at 2a1494e, routing stalled with both routers at 99 % of the logic cells and about 2,400 voters left outside their bands (`runs/modem_full.rst`), so no routed Fmax, region, crossing or bitstream figure |

## Known issues

1. **The design fills 99 % of the logic cells** (83,065 of 83,640 at
   2a1494e), which leaves the router almost no room. The units stand above
   their estimates: the control domain is 16,849 logic cells (85472c7) against
   5,000 for control plus 600 for the frame buffers and 2,000 for ECC, and
   against the 10,000 that `size-ctrl` sets, because its 3,327
   triplicated flops, four serializers, eight frame buffers and four
   scrubbed frame RAMs keep their own logic; further cuts need the buffers
   and serializers shared or state kept in LUT RAM, which changes the
   architecture again. The decoders are 3,110 each against 2,500
   (`size-decoder`, 2,700 as the unit's target), the modulators 3,072
   against 2,200 (3,000 as the unit's target) and the demodulators 2,988
   against 2,400. The packer adds about 11 % to the LUT4 count for carry
   chain feeds and LUT RAM.
2. **The full-size image is placed but not routed.** The first full-size
   run (`runs/modem_full.rst`, 2a1494e) placed on four seeds, with the
   placer estimating 51.5 to 68.6 MHz for dsp (target 120), 49.8 to
   67.8 MHz for loop (90), 62.0 to 90.1 MHz for rx (128) and 60.3 to
   62.4 MHz for ctrl (60). Neither router converged at
   99 % of the logic cells, and 2,382 to 2,734 voter LUTs stayed outside
   their bands because the bands had no free bel, so the region check of
   the placed netlist fails (1,908 of 5,488 groups on seed 1). There is no
   routed Fmax, routed region check, routed crossing check (review case V2)
   or bitstream, and nextpnr-ecp5 reports no hold figure. The fix is area,
   to about 85 % of the logic cells.
3. **Sample port timing out of context** is 131.8-138.5 MHz with the bands
   against its 170 MHz target (`runs/sample_port_ooc.rst`), 162.5 MHz
   without them.
4. **Control timing out of context** is 77.0 and 76.6 MHz against the
   80 MHz that leaves a third of margin at 60 MHz (`runs/ctrl_ooc.rst`).
   The modulator meets 160 MHz on seeds 2 and 3 only (153.3 MHz on seed 1,
   a path inside the shared `ecc_ram` from a scrubber write-back through
   the write-enable voter, `runs/mod_ooc.rst`).
5. **DS-DQPSK is not in the demodulator RTL.** Mode 1 runs as DQPSK on the
   chips. The model has the despreader. D8PSK is reserved in the formats
   only.
6. **Start-up events near BER 1e-5.** The BER gap is met in every mode,
   but in CPFSK 5 to 11 of the 62 to 75 jobs per point lose demodulator
   lock just after the first acquisition, and these jobs carry 48 to 96 %
   of the errors near 1e-5. One DS-DQPSK job locked at start-up on a code
   phase one chip off and carries 236 of the 309 errors at 8.00 dB fixed,
   most of the 0.26 dB gap (`runs/ber-2026-12-21-c.md`).
7. **Four-carrier model test** (`test-model-composite`): the CPFSK carrier
   at -3 MHz with channel seed 9 fails 3 frames at 30 dB because of the
   same start-up lock drop. After a lock drop the decoder keeps its
   alignment for three frames before it searches again, where returning to
   search would cost one.
8. **A dead branch can lock on noise after a full-scale noise burst.** In
   the model over 64 seeds (23,296 frames a carrier) the combined decoder
   lost 6 frames against antenna 0 alone, each after one of the 25 us
   bursts (`runs/antenna-study-2026-12-21.md`). The rules tried there
   remove it at a cost to the both-good case or at 650 to 1,000 LUTs, and
   none is built. The independent reference of `test-top-dead` and
   `test-top-fade` locks at its own time after start-up, so their verdict
   moves with the seed and the commit. Both passed on a fresh clone of
   0a1ab03.
9. **Modulator frame choice after a reset**
   (`test-verify-modulator-second-frame`): the unit takes the second frame
   as soon as the first is built, earlier than its chapter states. Samples
   match the model.
10. **SPI sequencer and flash controller not built.** Relock needs the
    transceiver to send its PN pattern after every rx reset, and the flash
    update and boot checks (review case R3) do not exist yet.
11. **Whole-design injection covers the short DQPSK run only.** CPFSK,
    spreading, the other rates, handover, the faded antenna and the lost
    data clock ran without flips (`runs/inject-2026-12-21.md`).
12. **Demodulator reset in the top-level test lasts 267 ns**, not the
    10 us the review case S5 asks for, because a unit reset strobe is 16
    ctrl cycles and no register holds a unit in reset.
13. **Pairing at exactly two index steps** relies on the later branch seen
    earlier and a sign check; at a 10 % branch error rate about one
    16-pair window in twenty turns a correct pairing and costs a frame
    (`doc/units/decoder.rst`).
14. **A whole-bit slip between data pairs** of the sample port is neither
    corrected nor seen by the PN-9 check.
15. **A word written into a crossing FIFO** in the few cycles before its
    writing side sees a reset of the reading side is accepted and flushed
    (review case V4).
16. **Demodulator loop gains are fixed at build time**, so the loop
    bandwidths cannot be changed by register.
17. **The four-input 10 MHz smoke case of the control domain** has not been
    shown to fail on a bad design.
18. **History does not build everywhere.** Commits 441d646 to the one
    before 476efb1 lack `rtl/ctrl/tm_input.sv` or `rtl/ctrl/tc_reader.sv`
    and do not elaborate, because two commits took a staged deletion of
    another change with them. Every commit from 476efb1 on builds.
19. **Release items not done**: 90 % line coverage, a smoke test on the
    synthesized netlist, full-length rate runs, and full-size timing closure
    on the committed seed and one other.

The X1 DDR input limit of the device is marked as assumed (500 Mb/s) in
`doc/units/io.rst`, against 256 Mb/s per pair.
