# Dead and faded antenna study

The dead and faded antenna cases of the top-level testbench (test-top-dead and test-top-fade, DQPSK at 2 Msym/s, Eb/N0 5 dB) fail the check that the combined decoder of each carrier delivers no fewer good frames than antenna 0 alone. The combiner does not cause these failures. Antenna 1 never asserts lock in these runs, and a decoder fed only the design's own antenna 0 soft-bit port delivers exactly as many frames as the combined decoder. The shortfall lies between two antenna 0 receivers, the design's and the testbench's reference chain, which start from different states. At 5 dB the antenna 0 demodulator takes 600 to 1,400 symbols to assert lock for the first time. Frames that arrive before lock are lost on whichever path locks later, so the gap is nearly the same after 2,500 us and after 10,000 us, and its sign changes with the seed.

## Testbench runs

The testbench figures come from a copy of the testbench model at 2502108 with four additions: counts of down-converter outputs, demodulator inputs and locked soft bits per unit, and a second decoder that is cycled with the antenna 0 port and an idle antenna 1 port. The copy was built in build/antenna and is not committed. Each cell gives the data frames of the combined decoder, the antenna 0 port decoder and the reference chain.

| Run | Carrier 0 | Carrier 1 | Carrier 2 | Carrier 3 |
|---|---|---|---|---|
| dead, 2,500 us, seed 1 | 14 / 14 / 15 | 16 / 16 / 16 | 12 / 12 / 15 | 12 / 12 / 14 |
| fade 18 dB, 2,500 us, seed 1 | 14 / 14 / 15 | 16 / 16 / 16 | 12 / 12 / 15 | 12 / 12 / 14 |
| dead, 10,000 us, seed 1 | 64 / 64 / 65 | 68 / 68 / 68 | 64 / 64 / 67 | 51 / 51 / 54 |
| fade 18 dB, 10,000 us, seed 1 | 64 / 64 / 65 | 68 / 68 / 68 | 64 / 64 / 67 | 51 / 51 / 54 |
| dead, 2,500 us, seed 2 | 18 / 18 / 19 | 18 / 18 / 19 | 16 / 16 / 14 | 15 / 15 / 15 |
| dead, 2,500 us, seed 3 | 17 / 17 / 17 | 16 / 16 / 16 | 14 / 14 / 18 | 13 / 13 / 13 |

In all six runs, demodulators 4 to 7 gave no soft bit with lock set, and every down-converter output reached its demodulator. In the seed 1 runs, demodulators 1 to 3 left 1,456, 2,852 and 1,196 soft bits unlocked in both lengths, so their only unlocked stretch is the first lock after the datapath reset. Demodulator 2 waited 1,426 symbols, about eight frames of carrier 2.

## Model runs

`make antenna-study` runs model/tools/antenna_study.cpp, which uses the testbench's four carriers, transmitters, channel and noise bursts in the model and compares every combining rule against antenna 0 alone under the same rule, frame by frame. Its replica of the library receiver must decode exactly what the library receiver decodes. `make selftest-antenna-study` shows that check failing when antenna 0's soft values are inverted. The figures below come from 32 seeds (201 to 232) of 10 ms each after a 4,083 us lead-in, which is 11,648 data frames sent per channel. "Good" is the testbench's default channel with antenna 1 2 to 5 dB down, and "equal" has both antennas at the same level.

With the stock rule, the combined decoder matches antenna 0 alone to the frame, except after noise bursts. The 25 us full-scale burst that the testbench sends every millisecond drives the lock metric of a noise-only branch positive (+0.19 of the symbol magnitude over the 50 burst symbols, against −0.070 over 8,941 noise symbols without bursts). Its 256-symbol lock accumulator then stays above the amplitude estimate, which recovers within about 30 symbols. In the traced case (seed 101, carrier 1) the dead branch locked 18 us after the burst, stayed locked for 234 symbols at about 0.45 of antenna 0's weight, and spoiled two frames. The frame after them was lost as well. With bursts turned off, antenna 1 never locked in the dead and faded cases over 16 seeds.

| Rule | Dead | Faded | Good | Equal |
|---|---|---|---|---|
| stock, against antenna 0 alone (7,550) | 7,547 (−3) | 7,550 (1 lost, 1 gained) | 7,596 (+46) | 10,359 (+2,809) |
| metric 1/4, decoder | 7,550 (0) | 7,551 (0 lost) | 7,584 (+34) | 10,350 (+2,800) |
| second branch held 256 symbols, decoder | 7,550 (0) | 7,551 (0 lost) | 7,575 (+25) | 10,259 (+2,709) |
| normalized lock, demodulator, against its own antenna 0 (7,746) | 7,746 (0) | 7,744 (2 lost) | 7,799 (+53) | 10,447 (+2,701) |
| normalized lock and metric 1/4 | 7,746 (0) | 7,746 (0 lost) | 7,790 (+44) | 10,442 (+2,696) |

The rules in the table work as follows:
- Under metric 1/4, a branch is unusable while the other branch is locked and the branch's lock accumulator is below a quarter of the other's.
- Under the 256-symbol hold, a branch is unusable until it has held lock for 256 symbols, as long as the other branch has held lock longer.
- Under the normalized lock, the lock accumulator takes each symbol's metric shifted right by the amplitude exponent p (N += (M >> p) − N/256). Lock sets when N exceeds the symbol amplitude shifted right by p, and clears when N is zero or below.

Over 64 seeds (23,296 frames) the stock rule lost 6 frames in the dead case and 6 in the faded case, where it also gained one. The metric 1/4 rule lost none in the dead case and one in the faded case, where it also gained one. Over the same seeds it reduced the good-channel gain from 99 to 72 frames and the equal-channel gain from 5,641 to 5,630 frames.

In the good channel, antenna 1 is usable for only 3 to 4 % of symbols (17 % on carrier 0 at 2 dB down, and none on carriers 1 to 3 at 3 to 5 dB down), so the combining gain at 5 dB is small there. Antenna 1's lock threshold sets this limit. The combiner does not.

## Not run or not checked

- No rule was written in RTL. The decoder rules act on the port values in the model, and the normalized lock is emulated from the demodulator's state with the stock accumulator still selecting the loop gains. A demodulator built with it would change its gain switch too.
- The normalized lock locked once on a noise-only branch away from any burst (seed 226, carrier 1, 580 us after a burst).
- The exact path by which a burst makes the noise metric positive inside the demodulator was not isolated.
- Other Eb/N0 values, DS-DQPSK and CPFSK were not studied.
