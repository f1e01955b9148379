# Airborne data-link modem

SystemVerilog design of the airborne half of a drone command-and-control
data-link modem for the LFE5U-85F (speed grade 8, CABGA381). It receives four
carriers on each of two antennas, demodulates all eight, combines the two
antennas of each carrier, decodes them to four RS422 telecommand outputs, and
sends four RS422 telemetry inputs on two transmit channels. State machines
and configuration registers are triplicated with their copies at least two
logic tiles apart, and
every RAM whose contents outlive a frame is SECDED-protected and scrubbed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | data flow, clocks and budgets, crossings, resets, waveforms and frame, formats at every unit boundary, upset protection and RAM lifetimes, lost clock, telecommand execution, flash map, resources |
| `doc/interface.rst` | ports, sample port bit mapping, command frames, register map, outcome where requests meet |
| `doc/design_review.rst` | design review table with the test that covers each case and its status |
| `doc/pins.rst`, `doc/pin_table.rst` | pin and bank plan, generated from the Trellis database by `scripts/pin_plan.py` |
| `doc/clocks_resets.rst`, `doc/io_timing.rst`, `doc/floorplan.rst` | clock and reset plan with the hold sign-off, timing budgets of every external interface, floorplan of the hard blocks and the copy regions |
| `doc/units/*.rst` | one chapter per unit: ports, registers, exact arithmetic, results; `spi_flash.rst` the transceiver SPI sequencer and the flash controller, `protocols.rst` the protocol models, `model.rst` the reference model, `top_testbench.rst` the top-level testbench, `flow.rst` the synthesis commands and the carry chain map |
| `runs/` | run records: BER sweeps, out-of-context runs, full-size synthesis, place and route |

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
| `make test` | every unit test, the independent unit testbenches, the model tests, the top-level tests, synthesis and pack of the whole design (`test-fit`), the size checks of the modulator and the control domain (`size-modulator`, `size-ctrl`) and the planted faults; ends with `N passed, N failed` |
| `make selftest` | shows each project check failing on a planted bad input |
| `bash .ci/run` | what CI runs: tool checks, `make lint`, then `make test` |
| `make model` | the Murphi models of the command counter, the register bridge and the flash update order (outside CI) |
| `make ber` | fixed-point model against its float twin at BER 1e-5 in every mode (outside CI, about 30 minutes on 15 cores) |
| `make ooc-<module>` | out-of-context place and route of one unit in the copy regions, with the region check (`PNR_SEED=n OOC_TAG=-sn` for seeds side by side) |
| `make packed-report` | carry cells, packer feed cells and flip-flop groups of the packed image |
| `make pnr PNR_SEED=n`, `make pnr-seeds` | full-size place and route with the floorplan, region, crossing and hold checks, bitstream; `pnr-seeds` runs seeds 1 to 4 side by side (`PNR_THREADS`, `PNR_JOBS`, outside CI) |
| `make inject-top-all` | every triplicated bit of the image flipped at least once in each of eight scenarios (DQPSK, CPFSK, DS-DQPSK, handover, lost clock, two SPI sequence runs, flash update), with words of all 21 SECDED RAMs (outside CI) |
| `make inject-top-segments` | the registers after the output voters and the loop and filter state of one demodulator flipped one per segment in a DQPSK and a CPFSK run, frames lost counted against a golden run (outside CI) |
| `make flash-image` | flash image of a golden and a primary bitstream assembled with ecpmulti and its layout and boot addresses checked, with two planted bad images (outside CI) |
| `make rate-runs` | the whole image with frames of 1,024 payload bits at the top rate on every path at once, one run each in DQPSK, CPFSK and DS-DQPSK and one with the modes mixed, every path's rate, the decoder busy time, the FIFO high-water marks and the RS422 occupancy checked against the specification, and `selftest-rate-runs` with every stated figure halved (outside CI, `runs/rates-2026-12-23.md`) |
| `make test-top-antenna-silence-all`, `make test-top-ddc-reset-one-all`, `make test-top-dsp-reset-all`, `make test-top-dsp-reset-marker-all`, `make test-top-lostclk-glitch-lengths` | four seeds of each one-carrier event (one antenna silent, a down-converter reset, a dsp reset), six seeds of a dsp reset aimed at the marker of the frame on the air, and data clock stops of 0.46, 2.0 and 2.9 us (outside CI) |
| `make equiv-dec-combiner` | the decoder's combiner against its form at 7a041b7, every output in every cycle, and `selftest-equiv-dec-combiner` with a planted late read (outside CI, reads the git history) |
| `make coverage` | every Verilator bench of RTL rebuilt with line coverage under `build/coverage`, the tests that use them run, and the lines reached per file, unit and in total reported against 90 % (`runs/coverage.rst`, outside CI) |
| `make antenna-study` | the combining study of the dead and faded antenna cases in the model (outside CI) |
| `make full` | every result from the committed files: lint, tests, and place and route on four seeds |

The test command in CI is `make test`. A test listed in
`tests/known_misses.txt` fails on the design as it stands, and its entry
bounds the figures that the test prints in its log (logic cells, small
set/reset sites, frames lost or decoded). It is reported as a known miss
with its reason and does not fail the run only when it reached its own
verdict, every listed figure is within its bound and no other check failed.
Any other failure of a listed test fails the run, as do a test that leaves
no verdict and a listed test that passes.

## Status

Figures come from the run records named, on the commits they name. No
release is marked. This tree mends the decoder's combining. A branch whose
strobes do not line up with a usable other branch no longer adds symbols,
a branch whose signal goes stops counting as usable within about 28 us,
and samples lost on both antennas (a dsp reset, or a data clock stop below
the loss threshold, which now steps the sample index) send the frame sync
back to search (`runs/decoder-events-2026-12-24.md`). A symbol flagged in
this way now empties the marker window, so the search judges only symbols
that arrived after it and never acquires on a marker that the lost samples
have cut. A dsp reset aimed at the marker of the frame on the air loses no
frame after that one on six seeds (`runs/sync-window-2026-12-24.md`). The three copies of every
triplicated group are placed at least two logic tiles apart, with a routed
check of that distance (`runs/regions-2026-12-24.md`), and each listed
miss is judged by the figures its entry states. The image packs to 82,879
logic cells (99.1 %) and is still too dense to place (items 2, 3 and 32).
`bash .ci/run` on a fresh clone of 2f735f7 ran in 15 minutes on 15 cores
and ended with 99 passed, 0 failed and 5 known misses (`size-ctrl`,
`size-modulator`, `test-lsr-small`, `test-top-dead`, `test-top-fade`), and
the commits after 2f735f7 change this README only.

| Item | State |
|---|---|
| Specification, interface document, review table | written for every unit built |
| Bit-exact model and float twin | DQPSK, DS-DQPSK and CPFSK, transmit and receive chains, channel, PRBS and BER counter; unit tests in CI |
| Fixed against float at BER 1e-5 | met in every mode (`runs/ber-2026-12-21-c.md`, commit 359075b): DQPSK 7.82 against 7.76 dB (+0.07 dB), DS-DQPSK 8.00 against 7.74 dB (+0.26 dB), CPFSK 10.32 against 10.40 dB (-0.08 dB) |
| RTL against the model | every unit bit-exact in its own and its independent testbench in the modes it has; the whole image bit-exact in DQPSK through its pins (`test-top-short`, four carriers per antenna), and with CPFSK on two carriers and DS-DQPSK on carrier 2 with 8 and with 32 chips (`test-top-modes`, `test-top-modes-ds`, `test-top-modes-ds32`, 26 passed each at 13867d8) |
| Faded and dead antenna | the combined decoder delivers exactly the frames of a decoder on the design's own antenna 0 port (`test-top-dead-port`, `test-top-fade-port`), and no fewer than the independent antenna 0 receiver less one frame (`test-top-dead`, `test-top-fade`) |
| One antenna lost, one unit or domain reset | at R = 4 on one DQPSK carrier that every decoder hears, no frame after the one in flight is lost when one antenna's signal goes to zero, when down-converter 1 is reset for 10 us three times, or when the dsp domain is reset, on four seeds each (`test-top-antenna-silence-all`, `test-top-ddc-reset-one-all`, `test-top-dsp-reset-all` at e0c7b60, one seed of each in CI), nor when the dsp reset lands 16.0 to 19.0 us into a frame, while its marker reaches the decoders, on six seeds (`test-top-dsp-reset-marker-all` at 77ad905, seed 2 in CI, `runs/sync-window-2026-12-24.md`); the silent branch stops counting as usable 24.0 to 27.7 us after its signal goes, against 52 us (`runs/decoder-events-2026-12-24.md`) |
| Full-length rates | every path at the specification's rate with frames of 1,024 payload bits, one run each in DQPSK, CPFSK and DS-DQPSK (8 chips) at 2 Msym/s or 2 Mchip/s and one with the modes mixed, with all eight receive paths, both modulators, four telemetry inputs at 10 MHz and four telecommand outputs at 10 MHz (`make rate-runs` on d342718, 78 passed, 0 failed in each, `runs/rates-2026-12-23.md`): frames decoded within 0.01 % of 1,828.15, 927.64 and 228.52 per second with none dropped, decoder busy at most 19,131 loop cycles (212.6 us) per frame against 21,240 (236 us), FIFO high-water marks 2 of 16 (rx to dsp), 4 of 16 (dsp to loop), 1 of 256 (loop to ctrl) and 90 of 128 (ctrl to dsp), a telemetry frame in every transmit frame slot (1.872 Mb/s per modulator in DQPSK), RS422 outputs at 10.0004 MHz and 14.89 % busy in DQPSK; `selftest-rate-runs` catches all 15 kinds of rate check |
| Upset injection | every one of the 12,747 copy bits flipped in each of eight scenarios (DQPSK with resets, CPFSK, DS-DQPSK, handover, lost clock and relock, SPI sequence, flash update) with 16,554 words of all 21 SECDED RAMs and no output change (`make inject-top-all` on cb06218, 17 passed, 0 failed, 10 minutes with 8 jobs; 10,548 copy bits at 7348eaf); `test-top-inject` 59 passed at 83e97be; flips outside the copies break the rule of the frame in flight (`make inject-top-segments` fails, items 9 and 29, `runs/inject-2026-12-23.md`) |
| Resets alone | `test-top-short` resets rx, dsp and loop alone in mid-traffic and holds antenna 1's demodulators in reset for 10 us while antenna 0 stays locked (review case S5); `test-top-unit-resets` and `test-top-modulator-reset` reset one down-converter, demodulator, decoder, modulator and the sample port alone with a write in the first ctrl cycle after each, and `test-top-ctrl-resets` the control domain three times with a first-cycle access to the SPI sequencer, the flash controller and the count bank (`doc/units/top_testbench.rst`, Resets alone) |
| Transceiver control | the benches send PN only while the SPI sequencer holds the transceiver model in its test mode, and check every transfer against its expected order (`test-trx-spi-model`, `test-relock`, `test-top-short`); a script and a single transfer started over the maintenance port beside traffic (`test-top-maintenance`) |
| Lost data clock | `rx_clk` stopped in mid-traffic for 100 us (`test-top-lostclk`, as an RS422 output starts a frame) and 5 ms (`test-top-lostclk-long`, outside CI): loss declared 4.1 us after the stop, transmitter off throughout, no partial RS422 frame, relock through the SPI sequencer's PN command, all eight demodulators restarted and locked again, 26 registers unchanged, frames equal to the model after it, 4, 4, 4 and 3 frames lost at 100 us (710745a, `runs/lostclk-fix-2026-12-22.md`); stops of 0.46, 1, 2 and 2.9 us, below the threshold, pass unnoticed and leave an index jump that sends every decoder back to search, and each loses at most 1 good frame per carrier against 2 (`test-top-lostclk-glitch` in CI and `test-top-lostclk-glitch-lengths` outside it, e0c7b60, `runs/decoder-events-2026-12-24.md`) |
| Pair slip | a data pair slipped one bit late in mid-traffic is seen 16 us after the slip, the port relocks and training aligns the pair to the majority of the six, and frames after it equal the model (`test-top-slip` at 8e63494); pair lags read in `LAGS` |
| Four-state run | Icarus from the end of each domain's reset with the transceiver model on the sample port, every output pin and the flash clock checked for unknown values until 60 us after the port is trusted (`test-x-check`, 3c895bf); a flop without reset or initial value is caught (`selftest-x-check`) |
| PRBS loopback | the bit-error counter reads exactly 1, 3 and 7 errors planted at known payload bits through the digital loopback (`test-top-loopback`) |
| Smoke run at the pins | PRBS through the digital loopback with no error after the port trains with its built-in lengths, on the RTL (`test-top-smoke`) and on the synthesized netlist of a876302 flattened through the Yosys cell models (`test-top-smoke-netlist`, outside CI): 7 passed, 0 failed, with the same log as the RTL run, from a hand build that keeps 2,304 unread RAM write-port register bits which the target drops; the target's own run matched the RTL log until it was stopped about a minute before its end (`runs/smoke-netlist-2026-12-23.md`); the off-tune plant fails on the checker lock, run by hand |
| Flash update and boot | every cut of an update, after and during each step, boots the old primary, the golden image or the new primary in the boot model, which is a model of the device and not a device run (`test-flash-boot-model`, and through the flash controller `test-top-flash-update`); `make flash-image` assembles and checks an image of two small designs |
| Command counter | exactly-once across two carriers (`test-top-handover`), restart and wrap (`test-ctrl-smoke`), Murphi models pass |
| Fit | fits by count: 82,879 of 83,640 logic cells (99.1 %), 59,905 flops, 132 of 156 multipliers and 158 of 208 block RAMs (`test-fit` in the fresh-clone CI run of 7203078), against 82,116 (98.2 %) at 10b3443 before the decoder and demodulator changes and 90,673 (108 %) at a876302; too dense to place (item 2) |
| Copy regions | cells of different copies of every copy group at least 2 logic tiles apart (Chebyshev), by construction of the copy rows (`doc/spec.rst`, Triplicated state); the routed region check reports the closest copies and fails below 2, and its plants of two copies one tile apart and in one tile fail (`test-common-check-regions`, `selftest-common`); out of context on seeds 1 and 2 every copy group of the control domain (71), the decoder (14) and the demodulator (8) has its closest copies exactly 2 tiles apart, against 1 in every group with the interleaved bands before (`runs/regions-2026-12-24.md`); the whole image has not been placed in them (item 32) |
| Out of context (copy regions on) | control 85.59 and 83.75 MHz on seeds 1 and 2 at 40aa4da (goal 80; 84.60 and 85.90 with the interleaved bands on the same RTL), decoder 130.89 and 133.78 MHz on seeds 1 and 2 with 2,854 packed cells at 7a041b7 (target 120; 135.03 and 127.42 at 3095e41 before the combiner change, and 144.34 on seed 1 with the interleaved bands, whose seed 2 did not place), demodulator 128.58 and 127.93 MHz with 4,328 packed cells at 7210023 with the skip flag (target 120; 130.63 and 126.04 with 4,295 cells at 40aa4da, and 126.09 and 124.42 with the interleaved bands on that RTL) (`runs/regions-2026-12-24.md`); with the interleaved bands only: down-converter 172.5 and 175.8 MHz on seeds 1 and 2 at f8a4e87 (target 160), modulator 160.13 and 168.49 MHz at f149424 (target 160), sample port 174.95 and 171.56 MHz on seeds 1 and 2 with the slip check at 8e63494 (target 170); the down-converter and modulator figures predate the copy 0 datapath vote of 45b2de1, which has not been timed in them |
| Line coverage | 99.0 % of the 2,946 RTL lines with line points in 60 files (`make -j3 coverage` on 0d0da94, same RTL as 97ccb17, `runs/coverage.rst`); the run failed because `test-top-inject` reached its 900 s time-out under coverage, and alone it passed in 717 s and added no line |
| Full-size place and route | best routed figures on an integration of 791379b with the carry map and the first reset changes, 73,348 logic cells (87 %), seeds 1 to 3 (`runs/modem_full.rst`, fifth run): `clk_ctrl` 85.40, 80.85 and 83.25 MHz (60, met), `rx_clk` 151.56, 153.92 and 95.81 MHz (128, met on two seeds), `clk_dsp` 75.48, 92.61 and 78.24 MHz (120, missed), `clk_loop` 80.85, 84.50 and 84.27 MHz (90, missed); region check 5,683 copy groups (interleaved bands, checked for a copy in its own band but not for the distance between copies) and crossing check 219 crossings passed on every seed. The sixth run (97ccb17, 93 %, no despreader) did not get through placement on any of four seeds, and the tree of 10b3443 (98.2 %) has not been placed |
| Hold | `flow/hold.py` times every same-clock register input after routing and the flow fails on a violation (`test-hold`, `selftest-hold`); worst hold slack 0.326 ns on `clk_loop` and 0.407 ns elsewhere on the routed netlist of 1f9deb9, seed 3 (`runs/signoff_checks.rst`) |

## Known issues

1. **The despreader is the largest part of the demodulator.** Mode 1
   despreads codes of 8 to 32 chips set by `CODE` and `CODE_LENGTH`,
   bit-exact with the model in the unit and independent benches and at the
   top level with 8 and 32 chips. Each demodulator synthesizes to 4,277
   logic cells in the image of 10b3443 (4,770 at 13867d8) against 3,110
   without the despreader, and mode 1 costs about 955 of them
   (`runs/demod_ooc.rst`). Scaling the despread sum down by the code
   length saved only 11 cells in a trial copy, and the early-late product
   on a shared multiplier cost 40 cells more than its serial multiplier.
   In CI the top-level DS-DQPSK runs are at 2 Mchip/s, and the modulators
   use only their 16-chip reset code. D8PSK is reserved in the formats
   only.
2. **The design is too dense to place.** The image of 7203078 packs to
   82,879 of 83,640 logic cells (99.1 %, 82,116 at 10b3443 before the
   combiner, skip flag and index changes), so `test-fit` passes, but the
   static placer's strict legalisation has converged only at or below
   about 91 % (item 3), against the requirements' total of 52,800 LUTs.
   By the kept hierarchy (LUT4 plus two per CCU2C) the demodulators take
   34,216, the control domain 18,189, the down-converters 8,593, the
   decoders 10,400 and the modulators 5,331 at 10b3443
   (`runs/modem_full.rst`, area work). The cuts on every unit took 8,557
   packed cells off the image of a876302 (90,673). The control domain keeps most of its
   excess in about 1,150 triplicated bits at three voter LUTs each and
   their next-state logic in three copies, and the review of taking frame
   data out of triplication found that a flip there would reach the
   avionics unflagged, since the RS422 outputs carry no CRC (review case
   A1), so `size-ctrl` stays a listed miss (18,231 at 24abfed against
   10,000), as does `size-modulator`. The image uses 132 of the 156
   multipliers against the 96 of the estimate, and 158 block RAMs against
   120. About 7,000 more cells must go before the next full-size run.
3. **Full-size timing is not met.** The best routed netlist (fifth run of
   `runs/modem_full.rst`) misses `clk_dsp` (best 92.61 MHz against 120)
   and `clk_loop` (best 84.50 against 90), and `rx_clk` on one of three
   seeds. The worst paths there are logic chains after the reset change:
   the transmit FIFO's full flag through the modulator's ready and
   `distribute.pick` into a triplicated register (`clk_dsp`), the decoder's
   register read multiplexer after the voted read address and the
   combiner's pairing decision through its LUT RAM (`clk_loop`), and a
   synchronous clear from logic on the sample port's transmit shift
   register (`rx_clk`, seed 3). None of them is pipelined yet. The zero
   stand-in for a modulator in reset (72500f0) adds a term to the transmit
   valid on the `clk_dsp` path and has not been placed and routed. The sixth
   run (`make pnr-seeds` on 97ccb17, no despreader, 93 % of the logic
   cells) did not place: the static placer's strict legalisation ran for 78
   minutes on all four seeds and was stopped. Earlier netlists legalised on
   3 of 3 seeds at 87 %, 1 of 1 at 89 % and 3 of 5 at 91 %. On the 93 %
   netlist the static placer stalled the same way without the region
   script, and the heap placer at a density limit of 0.98 could not place a
   flip-flop, so the cause is density and not the copy bands. The tree of
   10b3443 (98.2 %) has not been placed.
4. **Sets and resets from logic.** `test-lsr-small` is a listed miss: on
   the image of e0c7b60 19 sites are not in
   `tests/cases/lsr/open_sites.txt` (316 small LSR nets from logic on 672
   flops at 49 sites, against 318 on 678 at 50 sites at 10b3443 and 231 on
   401 at 40 sites at 13867d8), and the listed test fails the run if any
   other site appears or a listed one grows. Twelve of
   them are the demodulators' staged-write MODE and SOFT_SHIFT settings,
   whose write takes each copy through its flop's set/reset by design
   (review case A3), so the area they save is paid in control sets that
   the packer must keep apart, which has not been weighed in a placement.
   The others are the decoder's `combiner.halved`, the down-converter's
   `cic.window_select`, the sample port's `lag_code` and `slip_found`
   and the despreader's `code_shift`, `due_seen` and `freq_limit_word`.
   Synthesis of unchanged logic can move a site after an unrelated change.
5. **Datapath reset trees are not built.** Only the copy resets of dsp and
   loop are split into leaves (review V16). The datapath resets took 3 to
   7 ns of routing and did not fail.
6. **Whole-bit slip of a sample port pair.** Training aligns every data pair
   to the majority of the six, which assumes that the transceiver drives one
   PN-9 sequence on all pairs in step. In traffic only a slip one bit late
   of pairs 1, 2, 4 or 5 is detected, from the headroom of the samples.
   Early slips and slips of pairs 0 and 3 wait for the next training.
7. **Resets alone at the top level.** `test-top-unit-resets` resets
   down-converter 1, demodulator 6, decoder 2 and the sample port alone in
   mid-traffic, and `test-top-modulator-reset` modulator 1, each for 10 us
   with a write launched in the first ctrl cycle after its reset request
   ends and read back, and checks that only the carriers the unit serves
   lose frames. `test-top-ctrl-resets` resets the control domain three
   times in a row (board reset pin, loss of PLL lock, pin) with an access
   from the first cycle after each to the SPI sequencer, the flash
   controller and the count bank. Every run of the top-level bench checks
   that no unit port takes a transfer, or raises a ready it drives, while
   the logic behind it is in reset. `test-top-unit-resets-all` (outside CI)
   resets all 23 units in turn, and at bd3c877 no carrier lost more than 4
   frames against the limit of 8 and none lost a frame to another unit's
   reset. The modulator reset found that the other transmit channel
   stopped for 9.8 us, fixed in the sample distribution at 72500f0. Not
   tested: 10 us resets only; the first-cycle accesses come from the bench,
   which drives the register bus in place of the maintenance port, and
   the writes other than the modulator's carry the value the register
   already holds; the control domain has no reset of its own, so it is
   reset only with every other domain; the rx, dsp and loop domain resets
   of `test-top-short` take their waiting write 7 to 10 far cycles after
   the release, the first that the bridge can present, not in the first
   cycle. An input port is checked from the second edge of its unit's
   reset and an output port from the third, because every unit registers
   its reset once inside, so a transfer at an earlier edge is printed, not
   failed.
8. **A silent antenna that keeps its lock and amplitude costs frames.**
   The combiner stops counting a branch as usable when its amplitude falls
   below a sixteenth of the other's, so a branch whose signal goes is
   flushed about 43 symbols later. A branch that keeps both its lock and
   an amplitude near the other's while its signs are random, such as one
   that hears an interferer, can turn the later-branch choice at two index
   steps, and a decoder bench run planted to keep the amplitude loses 8 of
   12 frames (`selftest-verify-decoder`, plant `faint`).
9. **Loop state upsets cost more than the frame in flight.** The copy
   bits and SECDED RAMs pass in every scenario (status table), and the
   filter state of a demodulator and its down-converter lost no frame in
   400 flips. The loop state of one demodulator broke the rule in 12 of 174
   flips in DQPSK and 1 of 174 in CPFSK (`make inject-top-segments`, bench
   at 432d2d8). Run alone (`inject-segments-alone`, 83e97be), a flip of the
   timing step's top bit (`step[24]`) lost 3 frames on the carrier's RS422
   output, `step[23]` nearly stopped the timing NCO and lost 9 frames on
   the antenna 0 port, the sign bit of the lock accumulator (`lock_acc[29]`)
   held lock low for 831 us and lost 8 frames on the port (1.8 ms and 10
   frames in CPFSK), and a top bit of the carrier frequency (`freq[23]`,
   `freq[21]`) dropped lock about 265 us after the flip, which returned
   about 80 us later. Antenna 1 kept the carrier's output within the frame
   allowed in all but the `step[24]` case. A step far from its nominal
   value adds or withholds symbols in one branch, which the combiner now
   follows from the other branch's strobes where that branch is
   continuous, and a negative lock accumulator takes hundreds of symbols
   to leak back. These runs were made before that combiner (7348eaf) and
   have not been repeated. They are design faults, and the loop RTL was
   not changed.
10. **Release checks not complete.** The full-length rate runs (`make
   rate-runs`) cover rate code 0 on a clean channel, one run per mode and
   one mixed run, DS-DQPSK with 8 chips on receive and the modulators' 16
   only, and the RTL with ideal clocks. D8PSK, 32 chips, lower rate codes at
   full length, bursts, command frames and resets during a rate run are not
   run (`runs/rates-2026-12-23.md`). The pins-only smoke run
   passes on the RTL (`test-top-smoke`) and on the netlist of a876302
   (`test-top-smoke-netlist`, outside CI), which Yosys flattens through
   its ECP5 cell models and folds into gates before Verilator compiles it.
   The netlist build takes about 33 minutes and the run 40 on a loaded
   machine. The passing run (7 passed, 0 failed) came from a hand build
   that keeps 2,304 unread write-port register bits of the 192 small RAMs
   that the target's build drops, and the target's own run matched the
   RTL log up to 5,419 us when it was stopped about a minute short of its
   end (`runs/smoke-netlist-2026-12-23.md`). The planted off-tune run of the
   netlist bench fails on the checker lock as it must, but takes about an
   hour, and `selftest-top-smoke-netlist` itself has not been run. The four-state run (`test-x-check`) drives
   the sample port with the transceiver model, checks every output from
   the end of its domain's reset and takes about 20 minutes in Icarus. It
   makes no maintenance access, so `maint_tx` is seen idle only. The
   bitstream of the current tree has not been packed. `make coverage` last
   ran on the RTL of 97ccb17 (99.0 % of 2,946 line points, line coverage
   only, five Icarus benches not measured) and failed there because
   `test-top-inject` reached its time-out under coverage. Its list check
   read the tests of `make test` before every makefile had added its own,
   so six tests had been left off unseen; it now reads the whole list, the
   six are in, and `make coverage` has not been run again.
11. **The CI time depends on the machine.** `bash .ci/run` took 16
    minutes on a fresh clone of 7203078 on 15 cores, within the 20-minute
    aim, 15 on 2f735f7 and 23 on b5e25e9 with two out-of-context runs
    beside it, but 27 minutes on e087f5d and 42 on 10b3443 on an earlier machine
    (95 at fe4795b on a loaded one). The whole-design synthesis in one
    Yosys thread and the four-state run in Icarus are the longest steps,
    so a slower machine misses the aim again.
12. **Start-up events near BER 1e-5.** In CPFSK 5 to 11 of the 62 to 75
    jobs per point lose demodulator lock just after the first acquisition
    and carry 48 to 96 % of the errors near 1e-5. One DS-DQPSK job locked
    on a code phase one chip off (`runs/ber-2026-12-21-c.md`). The CPFSK
    lock rule changed since (it takes only symbols with a change of tone,
    so `test-model-composite` passes), and the BER runs have not been
    repeated with it.
13. **A dead branch can lock on noise after a full-scale noise burst**
    (6 frames over 23,296 a carrier in the model,
    `runs/antenna-study-2026-12-21.md`). The verdict of `test-top-dead` and
    `test-top-fade` moves with the seed because their independent reference
    locks at its own time.
14. **Relock after a unit reset can outlast one short test frame.** In
    `test-top-short` antenna 1's demodulators, held in reset for 10 us,
    lock again after 25 to 90 us, longer than one of the bench's 88 us
    frames. The check is against one frame of the specification's length
    (547 us).
15. **Pairing at exactly two index steps** relies on the later branch seen
    earlier and a sign check; at a 10 % branch error rate about one 16-pair
    window in twenty turns a correct pairing and costs a frame
    (`doc/units/decoder.rst`). A turn takes the unpaired head alone when
    its branch is protected (the branch that stayed while the other
    rejoined after lost samples or a lost memory, otherwise the stronger
    one) and drops it otherwise, so the stream keeps the protected branch's
    count, and a correct pairing turned by chance and back costs one symbol.
    If the protected branch goes silent while the other is still rejoined,
    the good branch can lose heads at a turn until the silent one turns
    faint (about 43 symbols); this double event is not tested.
16. **A word written into a crossing FIFO** in the few cycles before its
    writing side sees a reset of the reading side is accepted and flushed
    (review case V4).
17. **Demodulator loop gains are fixed at build time.**
18. **Training starts before the PN pattern does** (review case V8). The SPI
    sequencer's PN-on transfer reaches the transceiver about 2.6 us after
    the rx reset release that starts training, so the first one or two
    delay taps of pair 0 are judged on sample data, and at power-up the
    first training can fail and is counted before the port trains again.
    The effect on the chosen taps has not been measured.
19. **PN words reach the demodulators after relock** for about 2.6 us,
    until the PN-off transfer. They cost at most the frame in flight.
20. **Event counts are approximate under bursts.** The count bank updates
    its words in turn, so a count shows an event up to 66 cycles late and
    stays exact only while its events are at least 3, 5 or 22 cycles
    apart. `ECC_CORRECTED` and `ECC_UNCORRECTABLE` sum the control domain's
    RAMs only.
21. **Flash.** Fallback after a power cut during the preamble page program
    rests on the boot model's CRC check (review case V12), and the boot
    model has not been checked against a device. `test-top-maintenance`
    sends an update over the maintenance port beside traffic (erase of the
    preamble's sector, one body page programmed and read back,
    FLASH_FINAL, the preamble page last) and compares the flash model's
    slot byte for byte, with no frame lost, but each page carries only
    two written words and nothing boots it. The boot of an updated image
    is checked by `test-top-flash-update`, which drives the register bus
    inside `ctrl_top` directly. The controller's status timeout is never
    reached. Late telecommand copies after a ctrl restart are refused only
    once the station has set COMMAND_COUNTER (review case V11). `make
    flash-image` has been run on small designs only.
22. **The SPI script RAM takes two DP16KD**, because a block RAM written on
    both ports is at most 18 bits wide.
23. **Hold relies on nextpnr's delay model**, which puts no skew on a
    primary clock network, so the hold slack must cover the device's clock
    skew, whose data sheet figure was not available.
24. **I/O budgets rest on assumed figures** (`doc/io_timing.rst`): the device
    figures come from the Trellis timing database and were not checked
    against the family data sheet, and the transceiver, board and far-end
    figures are assumed.
25. **The region check groups copies by cell name**, and Yosys sometimes
    names the cells of one copy differently, so an out-of-context run of
    the control domain has failed groups whose three copies were present
    (18 groups of a frame RAM's scrubber at 284fc20, none with the shared
    scrubber at 24abfed, though the cause is not fixed).
26. **The region repair test plants one stray only**; its second plant finds
    no candidate in the small design.
27. **The four-input 10 MHz smoke case of the control domain** has not been
    shown to fail on a bad design.
28. **History does not build everywhere.** Commits 441d646 to the one
    before 476efb1 do not elaborate. Every commit from 476efb1 on builds.
29. **Registers after the voters are single.** One random bit of each of
    the 233 registers after an output voter was flipped in segment runs
    (`runs/inject-2026-12-23.md`). A flip of the register after the hold's
    voter, which restarts all eight demodulators on a declared loss, lost
    two frames on every carrier. The datapath reset registers of the dsp
    and loop domains cost two and one frames on every carrier, the rx reset
    register changed about 6,400 samples (200 us) on both transmit
    channels, a down-converter's restart pulse and a decoder's sync pulses
    cost a frame or put frames out of order on an RS422 output, and flips
    of an RS422 line register and of the SPI chip select put a pulse on the
    pins. Run alone, a flip of the telemetry offer register changed 11 of
    63 frames into modulator 1, and one of the bus error pulse made
    `BUS_ERRORS` read 1. An RS422 output keeps sending for up to one frame
    after the loss is declared, and top-level runs used only 10 MHz
    outputs.
30. **The 32-chip top-level case is marginal.** `test-top-modes-ds32`
    decodes 1 of the 5 frames of its DS-DQPSK carrier, and the test asks
    for one frame per carrier.
31. **Combined against independent receiver.** `test-top-dead` and
    `test-top-fade` are listed misses at 919423b: carrier 0 decodes 13
    frames with both antennas against 15 of the independent antenna 0
    receiver, where one frame less is allowed. The combined decoder equals
    the design's own antenna 0 port exactly (`test-top-dead-port`,
    `test-top-fade-port` pass), so the frames are lost in acquisition
    before combining. The slip work trusts the port 4 words earlier, and
    before it the same run gave 12 frames against 12, so the verdict moves
    with the start of traffic as item 13 says.
32. **The copy regions have not been placed at full size.** The copy rows
    hold only the copies and the cells that share a slice or a carry chain
    with them, so the rest of the logic must fit in the free tiles. Out of
    context the control domain puts 11,139 of its 24,295 logic cells there
    and gets copy rows every second logic row (37 % of the logic tiles).
    The image of 10b3443 (98.2 %) did not place even without regions (item
    3), so the period of the whole image and the cost of the reserved tiles
    at full size are not known. Logic outside the copy instances, such as
    the next-state logic around a `tmr_reg`, sits in the free tiles and is
    not under the distance rule, so it can lie next to a copy of another
    number.
33. **The decoder misses its cell target by 17.** It takes 2,717 logic
    cells at 7534802 (`make ooc-decoder-local`) against the 2,700 of its
    chapter (about 2,500 in the plan), against 2,732 at 7a041b7 and 2,608
    at 7348eaf. The pairing memory, the faint rule and the skip flags took
    98 cells, writing four clears in the D logic with the function
    unchanged 14, and the rejoin rule 12. The frame sync's window fill (a
    5-bit count) came in at 7534802, and the total fell by 15, within the
    variation of synthesis that the chapter describes
    (`doc/units/decoder.rst`, Resources and timing).
34. **The one-carrier event tests cover one case each.** The silence,
    down-converter reset and dsp reset tests run one DQPSK carrier with no
    symbol rate offset and the antennas in phase, reset only
    down-converter 1, poll only decoder 0's `STATUS`, and decide the frame
    on the air at the pins, a few words ahead of the down-converters. A
    pause of the words shorter than 13 dsp cycles leaves the index as it
    is, so a data clock stop of about 3 sample periods or less is not
    flagged. The model chain's receiver (`modem::Receiver`) passes no skip
    flag to its decoder, which is right for its contiguous samples only.

The X1 DDR input limit of the device is marked as assumed (500 Mb/s) in
`doc/io_timing.rst`, against 256 Mb/s per pair.
