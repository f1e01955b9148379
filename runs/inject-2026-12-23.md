# Upset injection across modes and in the unprotected state

The copy-bit walk of the top-level bench now runs in eight scenarios, and
three kinds of single register are flipped one per segment against a golden
run without flips. Every one of the 10,548 copy bits was flipped in each
scenario, with words of all 21 SECDED RAMs, and no run changed an output.
The filter state of demodulators 0 and 1 and their down-converters lost no
frame in 400 flips. The loop state does not always meet the rule of the
frame in flight, and some registers after the output voters change an
output when flipped. Both are design faults. They are listed here and in
the README, not fixed, since the RTL was not to change in this work.

## What ran

The RTL is that of a876302 in every run. The bench changed during the work
for the faults under Cause and fix, so each run names the commit of the
bench it ran.

```
make inject-top-all INJECT_ALL_JOBS=1          # first pass, 432d2d8
make inject-top-all-run-<scenario>             # reruns after the fixes
python3 tb/top/inject_coverage.py build/verify_top/inject_all/{short,modes,modes-ds,handover,lostclk,spi,spi.focus,flash}
make inject-top-segments INJECT_ALL_JOBS=3     # 18 segment runs, 432d2d8
make inject-segments-alone SEGMENT_ALONE="..." # chosen sites one per run
make selftest-top-inject test-top-inject test-top-short test-top-handover
```

## Copy bits and RAM words in every scenario

| Run | Bench | Checks | Copy bits flipped | Of them in traffic | Flips | RAM words | Corrected |
|---|---|---|---|---|---|---|---|
| short (DQPSK, resets) | 432d2d8 | 59 passed, 0 failed | 10,548 of 10,548 | 10,548 | 45,330 | 1,533 | 1,570 |
| modes (CPFSK) | a1084b2 | 28 passed, 0 failed | 10,548 of 10,548 | 10,548 | 88,669 | 2,444 | 2,488 |
| modes-ds (DS-DQPSK) | a1084b2 | 28 passed, 0 failed | 10,548 of 10,548 | 10,548 | 91,675 | 2,507 | 2,556 |
| handover | 6403e7c | 36 passed, 0 failed | 10,548 of 10,548 | 10,548 | 82,626 | 2,316 | 2,523 |
| lostclk (100 us stop, relock) | 6403e7c | 78 passed, 0 failed | 10,548 of 10,548 | 10,548 | 73,609 | 2,136 | 2,337 |
| spi (single transfers, script) | 83e97be | 33 passed, 0 failed | 10,548 of 10,548 | 10,548 | 59,484 | 1,833 | 2,024 |
| spi.focus (sequencer only, every 7 cycles) | 83e97be | 33 passed, 0 failed | 351 of 351 | 351 | 77,139 | 2,252 | 2,252 |
| flash (update of a 10-page image) | 432d2d8 | 52 passed, 0 failed | 10,548 of 10,548 | no traffic | 45,220 | 1,533 | 1,619 |

The merge passed (17 passed, 0 failed) with every scenario at 10,548 of
10,548 bits and 16,554 RAM words over all 21 RAMs. The mode runs flip every
40 cycles, because at 60 cycles only 9,610 bits fell in their 3 ms of
traffic. The others flip every 60 cycles (short every 100). The flash bench drives no sample traffic, so its
flips all fall during the update itself. The scrubbers counted more
corrections than words flipped in most runs, because a write-back that
loses to a functional access leaves the word in error and is counted again.

| RAM | Count | Words flipped, all runs |
|---|---|---|
| Frame stores | 4 | 1,169 to 1,173 each |
| Count bank | 1 | 96 |
| SPI script RAM | 1 | 782 |
| Flash page buffer | 1 | 506 |
| Deinterleavers | 4 | 578 or 579 each |
| Demodulator cosine tables | 8 | 572 to 577 each |
| Interleavers | 2 | 1,792 each |

## Registers after the output voters

One random bit of each of the 233 registers after an output voter (1,344
bits) was flipped 200 us apart in three parts, against a golden run.
The check charged 17 flips with an output change (`FAIL 17 of 233
single-register flips changed an output`). Eight of them were rerun alone
with 2.4 ms after the flip. Six changed nothing alone and had inherited a
loss from the flip before them, since a domain or down-converter restart
also drops the frame that the decoder holds at the time: `code_write_out`
of demodulator 7, `u_route`, the telemetry buffer 0 `u_dropped` pulse,
`SPI_STATUS` (`u_status`), the loop fan-out read strobe of decoder 3 and
the `DECIMATION` register of down-converter 5.

| Register after the voter | Run | Seen | Alone |
|---|---|---|---|
| `hold_vote` (demodulator restart on a lost clock) | first flip of part 0 | 2 frames lost on every carrier | not rerun |
| `dsp_datapath.datapath` (dsp datapath reset) | segment | 2 frames lost on every carrier | not rerun |
| `loop_datapath.datapath` (loop datapath reset) | segment | 1 frame lost on every carrier | not rerun |
| `rx_reset.datapath` (rx reset) | segment | 6,399 and 6,395 transmit samples differ on the two channels | not rerun |
| `g_ddc[3]`, `g_ddc[6]` `control.datapath` (restart pulse) | segment | 2 and 1 frames lost on the carrier | not rerun |
| `g_dec[1]`, `g_dec[2]` `sync.pulse_view` (sync events) | segment | RS422 frames differing and out of order | not rerun |
| `g_tc[0].u_line` (RS422 output 0 clock and data) | segment | output 0 stopped after 1 bit | not rerun |
| `u_spi.u_pins` (transceiver chip select) | segment | chip select pulse without a clock at the transceiver | not rerun |
| `g_sender[1].u_sender.u_offer` (telemetry offer) | segment | transmit channel 1 differs | 11 of 63 telemetry frames into modulator 1 differ |
| `u_bus.u_error` (bus error pulse) | segment, end of run | `BUS_ERRORS` reads 1 | `BUS_ERRORS` reads 1 |

After its first change an output stream is left unjudged for the rest of
that run, which took transmit channel 1, the telemetry stream and the
RS422 frames of part 0, and both transmit channels and the RS422 frames of
part 2 out of the check. The flip of the sample port's output register
(`port.out_vote`) fell in part 2 after that and changed the transmit
channels too (6,399 samples each in the first pass of the check), but it is
not counted.

## Loop and filter state

All 174 loop bits of demodulator 0 (DQPSK) and of demodulator 1 (CPFSK on
carrier 1) were flipped 264 us and 320 us apart, and 200 random bits of the
2,934 filter bits of each demodulator and its down-converter. A frame is
lost if the golden run delivered it and the run with flips did not, on the
carrier's RS422 output or on the antenna 0 port alone.

Worst frames lost per register group, in the segment runs (bench
432d2d8). Carrier is the RS422 output of the flipped demodulator's carrier,
port the model decoder on that demodulator's own soft bits. A breach is a
loss above the allowance (one frame, two within 16 us of a frame start) or
a lock that falls and returns after the allowed frames.

| Register | Bits | DQPSK worst carrier, port | DQPSK breaches | CPFSK worst carrier, port | CPFSK breaches |
|---|---|---|---|---|---|
| `tau` | 24 | 0, 3 | 1 | 0, 0 | 0 |
| `step` | 25 | 2, 2 | 3 | 1, 2 | 0 |
| `timing_integral` | 12 | 0, 2 | 1 | 0, 0 | 0 |
| `phase` | 24 | 0, 0 | 0 | 0, 0 | 0 |
| `freq` | 24 | 0, 3 | 5 | 0, 2 | 0 |
| `lock_acc` | 30 | 1, 3 | 1 | 0, 2 | 1 |
| `amp_acc` | 28 | 0, 1 | 1 | 0, 1 | 0 |
| `lock_count`, `tracking`, `lock` | 7 | 0, 0 | 0 | 0, 0 | 0 |
| filter state, 200 of 2,934 bits | 200 | 0, 0 | 0 | 0, 0 | 0 |

```
FAIL 12 of 174 flips cost more than the frames allowed or reacquired late   (loop, DQPSK)
FAIL 1 of 174 flips cost more than the frames allowed or reacquired late    (loop, CPFSK)
ok   0 of 200 flips cost more than the frames allowed or reacquired late    (filter, each mode)
```

Some breaches sit one flip after the site that caused them, because a
frequency flip drops lock about 265 us later and the DQPSK gap is 264 us,
and a long lock loss spills over two or three later flips. The sites
behind the breaches were therefore run alone, one flip with 2.4 ms after
it, against the same golden run (sites bench rebuilt at 83e97be):

| Site alone (DQPSK) | Carrier lost | Port lost | Lock | Breach |
|---|---|---|---|---|
| `freq[23]` | 0 | 1 | lost 268.5 us after the flip, back at 357.0 us | yes, late relock |
| `freq[21]` | 0 | 1 | lost 259.5 us after the flip, back at 337.0 us | yes, late relock |
| `step[22]` | 0 | 0 | not dropped | no |
| `step[24]` | 3 (frames 55 to 57) | 3 | not dropped | yes |
| `step[23]` | 0 | 9 | not dropped | yes |
| `lock_acc[29]` | 0 | 8 | lost at 0.6 us, back at 831.0 us | yes |
| `tau[12]` | 0 | 0 | not dropped | no, charged for `step[23]` before it |
| `timing_integral[4]` | 0 | 0 | not dropped | no, charged for `freq[23]` before it |
| `lock_acc[29]` (CPFSK, demodulator 1) | 1 (frame 43) | 10 | lost at 0.8 us, back at 1,800.9 us | yes |

The segment breaches at `freq[2]`, `freq[16]`, `freq[18]` and `amp_acc[14]`
follow `freq[22]`, `lock_acc[29]` (two flips back for `freq[16]`) and
`freq[20]` in the same way and were not rerun. `step[22]` lost 2 frames on
the port in its segment but nothing alone, so that breach is not
confirmed, and it is counted in the 12 above only.

The filter state met the rule everywhere: 400 flips, no frame lost on the
carrier or on the port (mixer phase, CIC integrators and combs, FIR line
and sums, matched filter line and sums, interpolator history).

A flip of the top bits of the timing step is the worst case. `step` is
2^23 plus the loop's correction, so bit 24 triples the NCO rate and bit 23
all but stops it until the next strobe rewrites it. The first adds symbols
and lost three frames on the combined output, the second withholds them
and lost nine frames on the antenna 0 port. A flip of the sign bit of the
30-bit lock accumulator makes it hugely negative, and it leaks back with a
time constant of 256 symbols, so lock stays low for 831 us in DQPSK and
1.8 to 2.2 ms in CPFSK, where only symbols with a change of tone count. A top bit of the
carrier frequency is clamped at the next update to the frequency limit,
the lock average falls about 265 us later, and the loop reacquires with
its acquisition gains 89 us after that. Antenna 1
kept the carrier's RS422 output within the allowance in all of these but
the `step[24]` case (the CPFSK `lock_acc[29]` run lost one frame on the
carrier), so a receiver with one usable antenna would lose the frames
counted on the port.

## Cause and fix

Three faults of the bench itself showed in the first pass of
`inject-top-all` (432d2d8 bench) and were fixed before the reruns.

- The handover scenario failed under injection (35 passed, 2 failed):
  five writes reached modulator 0 `CODE` against four, the fifth a repeat
  of `0xC0DE0004`, while `CODE`, `COMMAND_COUNTER` and `COMMAND_STATS` read
  back right. The bench counted a write when any copy of the fan-out strobe
  was high. A flip in one copy's fan-out state or strobe writes that copy
  alone, which the register's vote masks. At 2d91084 a write counts when two
  copies strobe it, and the handover run passed (36 passed, 0 failed;
  `test-top-handover` 34 passed on the normal bench).
- The mode and lost clock scenarios took their plusargs from variables set
  further down the makefile with an immediate assignment, so their first
  runs repeated the short scenario. They are expanded late from 6403e7c.
- The SPI sequence read `SPI_STATUS` 50 us after restarting the
  initialization script and found it busy (`0x00A30001`) in both spi runs,
  and the mode runs at first had 2 ms of traffic, where the DS-DQPSK carrier
  decodes 2 frames against the 3 required. At 83e97be the bench polls until
  the script is done and the mode runs keep their 3 ms.

The segment runs showed that an effect can outlast the gap between flips.
A flip of a high frequency bit drops lock about 265 us later, just before
the next flip, so the loss lands in the next segment. The checks therefore
name the flip before every breach, and `inject-segments-alone` reruns a
chosen site alone with 2.4 ms after it. A loop or domain reset also loses
frames that have left the demodulator but not the decoder, so a lost frame
in the voted runs can belong to the flip after the one it is charged to.

The access file first made the single registers writable in the bench that
`test-top-inject` uses. That build took 19 minutes against 1.5 to 3.5
minutes, so the single registers moved to `tb/top/inject_sites.vlt` and a
build of their own. `test-top-inject` keeps the copy cells and RAMs only
and passed at 83e97be (59 passed, 0 failed, 6 min 10 s at a machine load
of about 20, against its 900 s limit). The segment runs used the sites
bench built from the 432d2d8 sources before the split, which lists the
same registers.

Flips are timed by simulation time and frames and lock changes by the loop
clock count, which gains about 0.6 us over 20 ms from the oscillator's
30 ppm. The 5 us allowance
from the ground to the demodulator and the 16 us either side of a frame
start cover it.

## Before and after

| | 2026-12-21 (39bae12) | now |
|---|---|---|
| Scenarios under injection | short DQPSK run only | eight, from DQPSK to the flash update |
| Copy bits listed | 8,262 | 10,548 |
| SECDED RAMs injected | 10 | 21 (cosine tables, count bank, script RAM, page buffer added) |
| Single registers flipped | none | 233 voted registers, 174 loop bits twice, 400 filter bits |
| Frames lost per loop or filter flip | not measured | 3 on the carrier (`step[24]`), 10 on the antenna 0 port (`lock_acc[29]`, CPFSK), 0 for the filter state |

## Not covered and failed

- `inject-top-segments` failed (2 passed, 3 failed: the loop state in
  DQPSK and in CPFSK and the voted registers, while the filter state passed
  in both modes) on the design faults above. Nothing was changed to make it
  pass. The first `inject-segments-alone` runs reported 7 and 8 passed,
  because the target took the status of the `tail` that showed each check.
  The verdicts above are the check's own, and the target counts them from
  the commit after.
- The voted runs flip one random bit of each register, not all 1,344, and
  see only what the bench checks. A one-cycle pulse on `trx_tx_en`, on the
  flash pins, or on `trx_mosi` and `trx_sclk` while `trx_csn` is high is
  not counted. Register reads are checked at the end of the run only.
- Once an output stream has differed from the golden run, the voted check
  leaves that stream unjudged for the rest of the run (listed as SPOILED).
- Only demodulators 0 and 1 and down-converters 0 and 1 took loop and
  filter flips, 200 of 2,934 filter bits each, at 2 Msym/s with seed 1.
  DS-DQPSK loop state, the decoder's unprotected state, the FIFOs and the
  Viterbi decision memory were not flipped.
- The bench commits differ between runs as the tables say, and none of the
  runs was made from a clean export. `test-top-short` (57 passed, 0 failed)
  ran on the normal bench at 432d2d8 and `test-top-handover` (34 passed) at
  2d91084. The other top-level tests in CI were not run again after the
  bench changes, which touch only the handover count and the
  `+spi_sequence`, `+sites` and `+inject` options. `selftest-top-inject`
  (9 passed, 0 failed at 83e97be) adds only Python checks to CI.
