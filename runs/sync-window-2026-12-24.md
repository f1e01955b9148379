# Frame sync: the search after a flagged symbol

## Cause

The combiner flags a symbol whose predecessors are missing from every
branch, and the frame sync returns to search on it. The window-full flag of
the marker search was set once after reset and never cleared, so the 31
symbols before the flagged one stayed in a valid window. When the samples
went missing while the marker of the frame on the air reached the decoder,
the next search step judged a window that held that marker cut by the lost
samples. It passed at the `ACQUIRE` setting of 2 with the frame start one
or two symbols off, the next three marker checks failed, and the sync was
lost again about 158 us later. The reference model had the same window, so
the RTL and the model agreed on the fault.

## Fix

`rtl/dec/dec_sync.sv` counts the window's fill again from each flagged
symbol, which is not counted, and the window is valid once 32 symbols have
arrived after it. The model (`model/src/decoder.cpp`) empties its history
on a flagged symbol. Every case that flags a symbol takes this path: a dsp
reset, a data clock stop below the loss threshold, a unit reset that takes
samples from both branches and a time with no usable branch. The first
symbol after idle carries the flag too, so the unit benches' directed
marker windows now lead with one symbol.

## Runs

`test-top-dsp-reset-marker-all` times the `DOMAIN_RESET` write so that
`rst_dsp` rises 15 to 21 us after a frame starts on the air, with one DQPSK
carrier at 0 Hz, GAIN 900 and 800, R = 4 and 10 LSB of noise per rail.

| Run | b067d56 (before) | 77ad905 (after) |
|---|---|---|
| `test-top-dsp-reset-marker-all`, seeds 1 to 6 | 0 of 6, 2 or 3 good data frames lost after the frame on the air on every output | 6 of 6, none lost |
| rise into the frame on the air | 16.00 to 18.97 us | the same |
| last decoder's first acquisition after the reset | 3.1 to 6.0 us, on the cut marker | 54.6 to 57.5 us, on the next marker |
| `SYNC_LOSSES` per decoder | 2 | 1 |
| first frame delivered after the reset | 189 to 192 us | 33 to 88 us |
| `test-verify-decoder`, new case (both antennas lose 5 samples in a marker) | `SYNC_LOSSES 2, expected 1`, acquisition 3 symbols after the flag, 3 of 6 data frames delivered | passed, 306 passed in all |

Seed 2, before the fix:

    tb_modem: ok   dsp domain reset rose 17.47 us after frame 87 started on the air, aimed at 17.46 us into frame 87, window 15 to 21 us
    tb_modem: FAIL dsp domain reset: RS422 output 0, last frame in flight 87 (start at -17.5 us from the event), first frame after it delivered 91, 15 good data frames due after it, 3 lost (frame and start from the event: 88 at +34.5 us, 89 at +86.5 us, 90 at +138.5 us)

and after it:

    tb_modem: ok   dsp domain reset: RS422 output 0, last frame in flight 87 (start at -17.5 us from the event), first frame after it delivered 88, 15 good data frames due after it, 0 lost
    figure dsp_reset_marker_acquisition_ns 56092

On 77ad905 `test-top-dsp-reset-all` passed 4 of 4, `test-top-lostclk-glitch`
lost 0, 0, 0 and 1 frames against 2 as before, and
`test-top-lostclk-glitch-lengths` passed 3 of 3 with the same counts.
`make test` on 7534802 ended with 98 passed, 0 failed and the 5 known
misses within their figures.

The decoder takes 2,717 logic cells at 7534802 (`make ooc-decoder-local`,
142.51 MHz without the regions on seed 1), and `make ooc-decoder
OOC_MHZ=120` gives 132.87 and 132.61 MHz on seeds 1 and 2 in the copy
regions with the region check passed.

## Not checked

- The dsp reset was aimed at the marker on one channel only, with no
  symbol rate offset, and the data clock stop was not aimed at it.
- An upset in the window fill, which is not triplicated, was not injected.
  The decoder chapter bounds its cost to one acquisition.
- The specification's bound on frames lost while the demodulators pull in
  again after a reset or a short stop (about 400 symbols) rests on the
  demodulator's lock table. No run here lost a frame that started after the
  frame on the air, so no run measured that bound at the top level.
