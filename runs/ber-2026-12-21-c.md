# BER sweep with the marker fraction rule, 21 December 2026

The fixed model and its float twin were swept for DQPSK, DS-DQPSK and CPFSK
after three changes to the model. The decoder's marker search passes a
window when C >= (1 - 2^-s) E (2ac119f), the spread demodulator's tracking
integral gain takes the code shift (222c748), and the BER tool no longer
charges a CRC failure among its warm-up frames as a lost frame (359075b).
The tool was built with the project's make rules in a clean export of
359075b (`git archive`), and the sweep ran with at most 10 processes
because place and route shared the machine (load about 30 on 15 cores):

    python3 scripts/ber_sweep.py --ber build/model/tools/ber --jobs 10 \
        --commit 359075b --state state.json --record record.md --job-log jobs.log

The channel and link are those of the earlier records: one carrier on one
antenna at 2 Msym/s (2 Mchip/s, 8 chips, code 0xB2 in DS-DQPSK), R = 59, a
3 MHz carrier, a 4 kHz carrier offset drifting at 100 Hz/s, a 50 ppm rate
offset and a receive rms of 0.25 of full scale. The first pass, with the
defaults of 400-frame jobs and at most 30,000 frames per point, ran from
15:02 to 16:03 (61 minutes). It was stopped by hand in its fourth
refinement round, after the third had saved its points, because the only
open curve was DS-DQPSK fixed and the round spent its frames at 8.75 dB,
above a bracket that 8.25 dB closes. The sweep script then learnt to stop
walking at a point already measured below the target (8e705ba, the model
is unchanged), and DS-DQPSK was resumed from the saved points with a larger
frame budget:

    python3 scripts/ber_sweep.py --ber build/model/tools/ber --modes dsdqpsk \
        --max-frames 100000 --jobs 10 --commit 359075b --state state.json \
        --record record_ds.md --job-log jobs.log

The resumed run spent 147 jobs (58,636 frames) on DS-DQPSK fixed at
8.25 dB and took 11 minutes (16:03 to 16:14). Run once more on the saved
points with the defaults, the sweep requested no further point and ended
with `3 passed, 0 failed`:

    dqpsk: fixed 7.82 dB, float 7.76 dB, gap 0.07 dB (pass)
    dsdqpsk: fixed 8.00 dB, float 7.74 dB, gap 0.26 dB (pass)
    cpfsk: fixed 10.32 dB, float 10.40 dB, gap -0.08 dB (pass)

| Mode | Fixed at 1e-5 | Float at 1e-5 | Gap | Limit | Result |
|---|---|---|---|---|---|
| DQPSK | 7.82 dB | 7.76 dB | +0.07 dB | 0.5 dB | pass |
| DS-DQPSK | 8.00 dB | 7.74 dB | +0.26 dB | 0.5 dB | pass |
| CPFSK | 10.32 dB | 10.40 dB | -0.08 dB | 0.5 dB | pass |

Each crossing is interpolated in log BER between the nearest points on
either side of 1e-5 that hold at least 100 errors, with every lost frame
charged as half its payload in error.

## Points near the crossings

| Mode | Policy | Eb/N0 (dB) | Frames | Lost | CRC failures | Errors | BER with lost frames |
|---|---|---|---|---|---|---|---|
| DQPSK | fixed | 7.50 | 7,346 | 0 | 23 | 205 | 2.73e-05 |
| DQPSK | fixed | 7.75 | 23,230 | 0 | 35 | 343 | 1.44e-05 |
| DQPSK | fixed | 8.00 | 27,840 | 0 | 14 | 119 | 4.17e-06 |
| DQPSK | float | 7.50 | 6,061 | 0 | 15 | 138 | 2.22e-05 |
| DQPSK | float | 7.75 | 19,169 | 0 | 24 | 201 | 1.02e-05 |
| DQPSK | float | 8.00 | 30,000 | 0 | 18 | 140 | 4.56e-06 |
| DS-DQPSK | fixed | 7.50 | 4,094 | 0 | 15 | 119 | 2.84e-05 |
| DS-DQPSK | fixed | 7.75 | 14,143 | 0 | 24 | 231 | 1.60e-05 |
| DS-DQPSK | fixed | 8.00 | 30,000 | 0 | 14 | 309 | 1.01e-05 |
| DS-DQPSK | fixed | 8.25 | 88,636 | 0 | 19 | 168 | 1.85e-06 |
| DS-DQPSK | float | 7.25 | 2,989 | 0 | 30 | 311 | 1.02e-04 |
| DS-DQPSK | float | 7.50 | 3,951 | 0 | 9 | 58 | 1.43e-05 |
| DS-DQPSK | float | 7.75 | 12,494 | 0 | 13 | 122 | 9.54e-06 |
| CPFSK | fixed | 10.00 | 16,250 | 0 | 26 | 266 | 1.60e-05 |
| CPFSK | fixed | 10.25 | 30,000 | 0 | 22 | 393 | 1.28e-05 |
| CPFSK | fixed | 10.50 | 30,000 | 0 | 10 | 164 | 5.34e-06 |
| CPFSK | fixed | 10.75 | 30,000 | 0 | 4 | 409 | 1.33e-05 |
| CPFSK | float | 10.00 | 21,757 | 0 | 33 | 325 | 1.46e-05 |
| CPFSK | float | 10.25 | 30,000 | 0 | 21 | 498 | 1.62e-05 |
| CPFSK | float | 10.50 | 24,764 | 0 | 3 | 182 | 7.18e-06 |
| CPFSK | float | 10.75 | 30,000 | 0 | 1 | 251 | 8.17e-06 |

The DS-DQPSK float point at 7.50 dB holds 58 errors, so the float crossing
rests on 7.25 and 7.75 dB.

## Cause and fix

CPFSK lost frames because the marker search acquired at a fixed
correlation. With one soft bit per symbol saturated at 7, C >= 96 passes
1.0 % of random data windows, so a search found data long before a marker,
and the float twin, whose soft values are not clipped, did so more often.
The search now compares the disagreeing magnitude D of the window with its
total magnitude E (a pass when D 2^(s+1) <= E and E >= 32), so the rule
does not depend on the soft scale. At setting 3, which CPFSK uses, none of
2.4 million data windows of the fixed CPFSK chain passed and 2 of 1.1
million in the float twin. Every CPFSK point from 11 to 14 dB now decodes
all its frames in both policies.

DS-DQPSK lost one to four frames at a time near 8 dB. Run alone, each of
the seeds listed in the second record showed the spread demodulator
dropping lock for 0.1 to 0.5 frame, after its frequency estimate had
wandered (seed 1052 at 8 dB fixed: from 2.1e-3 to 1.0e-3 cycle per chip
within a quarter frame). The carrier loop's frequency is per chip while its
error comes once per symbol, so the tracking integral gain was 8 times the
DQPSK one per symbol and the loop was underdamped. The decoder's branch
drops the symbols of an unlocked stretch, the flywheel then took three
frames at the old alignment, and at 7.5 dB the fixed C >= 192 missed 384
of 397 markers, so the search took several frames to acquire again. The
tracking ki now takes the code shift, and the fraction rule finds the next
marker.

| Job | Before, at 7abb6ab | Marker rule only | Marker rule and tracking gain |
|---|---|---|---|
| float 8.00 dB, seed 1062 | 1 lost, 144 errors, 1 sync loss | 1 lost, 144 errors, 1 sync loss | 0 lost, 0 errors |
| float 8.25 dB, seed 1076 | 1 lost, 136 errors, 1 sync loss | 1 lost, 136 errors, 1 sync loss | 0 lost, 0 errors |
| fixed 7.50 dB, seed 1024 | 4 lost, 77 errors, 1 sync loss | 1 lost, 83 errors, 1 sync loss | 0 lost, 9 errors |
| fixed 8.00 dB, seed 1052 | 2 lost, 109 errors, 1 sync loss | 1 lost, 109 errors, 1 sync loss | 0 lost, 7 errors |

Seeds 1080 and 1087 at float 8.25 dB also decode all 400 frames with no
error. The BER tool charged a CRC failure among the three warm-up frames as
a lost frame in the window (DS-DQPSK fixed 7.75 dB seed 1521: 1 lost and
512 errors charged before 359075b, none after).

| Point | First record | This sweep |
|---|---|---|
| CPFSK fixed 12.00 dB | 400 frames, 18 CRC failures, 2.68e-04 | 400 frames, 0 errors |
| CPFSK float 12.75 dB | 400 frames, 400 CRC failures, 1.84e-01 | 12.00 and 13.00 dB: 400 frames each, 0 errors |
| DS-DQPSK fixed 8.25 dB | 23,006 frames, 8,866 lost, 1.39e-01 | 88,636 frames, 0 lost, 19 CRC failures, 1.85e-06 |
| DS-DQPSK float 8.00 dB | 400 frames, 1 lost, 1.90e-03 | 400 frames, 0 errors |

## Earlier attempt

The same sweep on 222c748, before the BER tool change, ran from 14:28 and
was stopped by hand in its fourth round at 15:01, when the charge for a
warm-up CRC failure was found in its job log (DS-DQPSK fixed 7.75 dB read
5.13e-05 with one such frame, 1.60e-05 without). The jobs take their seeds
in order, so its other points match those above.

## What failed or went unchecked

Start-up events carry most of the CPFSK errors near the crossing. In 5 to
11 of the 62 to 75 jobs at each point from 10.25 to 10.75 dB, the
demodulator dropped lock just after the decoder's first acquisition, the
flywheel took three frames at the old alignment, and sync was lost and
found again. Those jobs hold 48 to 96 % of the errors at these points (211
of 393 at 10.25 dB fixed, 329 of 498 float, 389 of 409 at 10.75 dB fixed),
which is why 10.75 dB reads above 10.50 dB. The lock drop comes 0.004 to
0.01 frame after the demodulator first reports lock, and lock returns 0.1
to 0.2 frame later. The same lock drop fails the composite test's CPFSK carrier.
The figures above include these events. The decoder does not yet return to
search when no branch is usable, which would cost one frame instead of
three, because the mark would have to travel with the symbol through the
combiner.

In DS-DQPSK fixed at 8.00 dB, one job (seed 1560) holds 236 of the point's
309 errors. Its demodulator locked at 1.6 frames on code phase 7, one chip
from the true phase 0, and the code-phase search, which changes phase only
for 1.5 times the energy, kept it there until lock dropped at 7.7 frames.
Without that job the point would read 2.4e-06 on 73 errors, so the
DS-DQPSK gap of 0.26 dB is mostly this one start-up event, and the fixed
curve crosses 1e-5 only 0.001 dB above its 8.00 dB point.

The sweep ran one antenna only, so the combiner and the four-carrier
composite are not part of these figures. Symbol rates below 2 Msym/s,
other spreading codes and lengths, and D8PSK were not run. The RTL was not
run in the sweep. It follows the model bit for bit in the decoder and
demodulator testbenches, and the spread demodulator is in the model only.
