# Full-length rates on every path

`make rate-runs` ran the whole image in Verilator with frames of the product's length (R = 59, 1,024 payload bits) on all eight receive paths, both transmit channels, all four telemetry inputs and all four telecommand outputs at once. It made one run per mode, each with all four carriers on both antennas and both modulators in that mode at rate code 0, and one run with the modes mixed. Every figure below comes from the run on commit d342718 unless another commit is named. Every path met the specification's rate, and no check failed there.

## What ran

The bench is `tb/top/tb_modem.sv` with `+quick +rows=59 +rates +no_bursts +tm_half_ps=50000`, so every decoder, modulator and `TM_ROWS` is at R = 59, the channel is at an Eb/N0 of 20 dB without noise bursts, the four telemetry inputs are clocked at 10 MHz with a stall of 4 + i us after every 48 bits, and the telecommand outputs keep the reset `TC_HALF` (10 MHz). Every frame of the ground transmitters that the bench sends with a bad CRC (one in seven) is still decoded and counted as a decode. Three runs at a time ran on a shared machine of 15 cores. The first three runs gave the same logs line for line on the bench of 20894df and at ca56eaf, apart from the wall times.

| Run | Carriers | Modulators | Traffic from | Rate window | Simulated | Wall time | Checks |
|---|---|---|---|---|---|---|---|
| dqpsk | DQPSK, 2 Msym/s | DQPSK | 4,233 us | 5.5 ms | 11.43 ms | 179 s | 78 passed, 0 failed |
| cpfsk | CPFSK, 2 Msym/s | CPFSK | 6,952 us | 9.0 ms | 19.15 ms | 297 s | 78 passed, 0 failed |
| dsdqpsk | DS-DQPSK, 2 Mchip/s, 8 chips | DS-DQPSK, 16 chips | 8,765 us | 27.0 ms | 44.97 ms | 780 s | 78 passed, 0 failed |
| mixed | DQPSK, CPFSK, DS-DQPSK (8 chips), DQPSK | DQPSK and CPFSK | 6,046 us | 27.0 ms | 42.25 ms | 767 s | 78 passed, 0 failed |

The runs were also bit-exact at full length. In the DQPSK run 464,880 down-converter outputs, 232,480 soft bits, 36 decoder frames, 9 RS422 frames per carrier, 232,476 samples per transmit channel and 26 telemetry frames equalled the model, and the CPFSK and DS-DQPSK runs gave 36 and 27 decoder frames, 9 and 7 (carrier 3: 6) RS422 frames per carrier, and 22 and 10 telemetry frames. The mixed run compared 761,596 soft bits, 146 decoder frames, 55, 28, 6 and 55 RS422 frames on carriers 0 to 3, 1,160,504 samples per transmit channel and 99 telemetry frames.

```
tb_modem: ok   rate: decoder 0 frames decoded (10 in the window, 0 dropped) 1828.29 frames/s against 1828.15 stated (+0.007 %, limit 0.50 %)
tb_modem: ok   rate: decoder 0 busy at most 19131 loop cycles (212.6 us) per frame over 11 frames, budget 21240 (236.0 us)
tb_modem: ok   rate: modulator 0 telemetry frames taken (10 in the window) 1828.21 frames/s against 1828.15 stated (+0.003 %, limit 0.50 %)
tb_modem: ok   rate: RS422 output 0 occupancy 14.89 % (8 frames), one frame per air frame is 20.48 %
tb_modem: ok   rate: RS422 output 0 last bit at most 349.7 us after the frame's last symbol over 9 frames, limit 398.4 us (decode budget, line time and 60 us)
```

## Measured against stated

Each figure is the same on all carriers or channels unless a range is given. Frame rates are taken from the first to the last frame event in the window, and the limits are those of the top-level testbench chapter (Full-length rates).

| Path | Stated | DQPSK | CPFSK | DS-DQPSK | Mixed, carriers 0 to 3 |
|---|---|---|---|---|---|
| Sample port, words into the down-converters | 32 MS/s | 32.0009 | 32.001 | 32.0009 | 32.001 |
| Sample port, words at the transmit pins | 32 MS/s | 32.0009 | 32.001 | 32.0009 | 32.001 |
| Demodulators 0 to 7, symbols | 2 Msym/s (DS: 0.25) | 2.00000 to 2.00018 | 2.00000 to 2.00011 | 0.25000 | 2.00015, 2.00000, 0.25000, 1.99996 |
| Decoders, frames decoded per second | 1,828.15 (547 us), 927.64 (1,078 us), 228.52 (4,376 us) | 1,828.10 to 1,828.29 | 927.63 to 927.70 | 228.52 to 228.53 | 1,828.27, 927.65, 228.53, 1,828.13 |
| Decoders, frames decoded in the window, whole frame periods in it, frames dropped | a frame per period, none dropped | 10, 10, 0 | 9, 8, 0 | 7, 6, 0 | 49, 25, 6, 49 in as many periods, 0 |
| Decoder engines, longest busy run per frame | 21,240 loop cycles (236 us) | 19,131 (212.6 us) | 19,131 | 19,131 | 19,131 |
| FIFO rx to dsp, high-water | below 16 words, none refused | 2, 0 | 2, 0 | 2, 0 | 2, 0 |
| FIFO dsp to rx, high-water | at most 16 words | 8 | 8 | 8 | 8 |
| FIFOs dsp to loop 0 to 7, high-water | below 16 words, none refused | 1, 0 | 1, 0 | 4, 0 | 1 (4 on the DS-DQPSK carrier), 0 |
| FIFOs loop to ctrl 0 to 3, high-water | below 256 words | 1 | 1 | 1 | 1 |
| FIFOs ctrl to dsp 0 and 1, high-water | at most 128 words | 90 | 90 | 90 | 90 |
| Modulators, telemetry frames taken per second | 1,828.15, 927.64, 114.26 (8,752 us) | 1,828.21 | 927.67 | 114.263 | 1,828.21 and 927.672 |
| Modulators, payload | 1.87 Mb/s in DQPSK | 1.872 Mb/s | 0.950 Mb/s | 0.117 Mb/s | 1.872 and 0.950 Mb/s |
| RS422 outputs, bit rate | 10 MHz | 10.0004 | 10.0004 | 10.0004 | 10.0004 |
| RS422 outputs, occupancy | at most one frame per frame period | 14.89 % of 20.48 % | 7.96 % of 10.24 % | 2.28 % of 2.65 % | 15.93, 8.34, 1.90 and 15.93 % of 18.96, 9.86, 2.65 and 18.96 % |
| RS422 outputs, frame's last symbol to last bit | 398.4 us | 349.7 us | 349.7 us | 349.7 us | 349.7 to 349.8 us |

The decoder's busy time depends on R only, so it is the same in every mode, and it leaves 9.9 % of the budget. A frame leaves its output 349.7 us after its last symbol reached the decoder: 212.6 us of decoding, 102.4 us on a 10 MHz line and about 35 us between the decoder and the first bit on the line. The loop-to-ctrl FIFOs never held more than one word as their writing side saw it. The modulator FIFOs reached 90 of 128 words, because a sender writes a whole 66-word frame once the FIFO has room for it. In the DS-DQPSK run the modulators keep their reset `CODE_LENGTH` of 16 chips, so their frame period is 8,752 us, and only 4 frames fell in the window.

One figure of the specification does not match the design. The crossing table of `doc/spec.rst` gives the dsp-to-rx transmit FIFO 32 words, while the RTL and `doc/units/io.rst` have 16 words, kept half full (the high-water of 8 above). The check uses the built depth of 16.

## Lost frames of the first mixed run

The first mixed run, at a3727b1, passed every rate check but ended with 76 passed and 2 failed, because carriers 0 and 3 each counted one frame as lost:

```
tb_modem: FAIL carrier 0: 78 frames sent (11 with a bad CRC), model decoded 56 data frames, RS422 62 frames (7 before the restart), 55 equal to the model, 0 exempt frames missing, 1 lost
```

The model decodes a frame as its last symbol arrives, and the RTL decoder up to its 236 us budget later, so a frame of 1,024 bits reaches the end of its RS422 output about 350 us after the model's decode. The bench then counted a frame as lost after twice its line time (204.8 us), and the last frame of each DQPSK carrier was still on its way when the run ended. From d342718 a frame of more than 300 payload bits gets the decode budget, its line time and 60 us (398.4 us, the limit of the latency check), and the 60 us of the short frames of the CI runs stay as they were. The mixed run then passed with the same figures and 0 lost frames. The other three runs had no frame in flight at their end, and their logs did not change.

## Planted fault

`make selftest-rate-runs` at d342718 ran the DQPSK run with 4 ms of traffic and `+plant=rates`, which halves every stated rate, the decoder budget and the RS422 limits, doubles the frames expected in the window and takes every FIFO depth as one word. Each of the 15 kinds of rate check failed (15 passed, 0 failed):

```
tb_modem: FAIL rate: decoder 0 busy at most 19131 loop cycles (212.6 us) per frame over 6 frames, budget 10620 (118.0 us)
tb_modem: FAIL rate: decoder 0 decoded 5 frames in the window and dropped 0, 9 on the air (4 frame periods)
tb_modem: FAIL rate: FIFO dsp to loop 0 high-water 1 of 1 words, 0 words refused
```

The CI runs of the same bench kept their results with the changed bench of 20894df: `test-top-short` 57 passed, `test-top-modes` 26 passed, `test-top-lostclk` 76 passed, `test-top-handover` 34 passed and `test-top-inject` 59 passed, each with 0 failed, and `selftest-top-short` caught both plants. d342718 changes only the wait for frames of more than 300 payload bits, which no CI run uses, and the other top-level tests were not rerun.

## Not covered

D8PSK is reserved and was not run. DS-DQPSK ran with 8 chips on receive and 16 on transmit only, not with 32 chips (17.5 ms frames), and the lower rate codes ran only with short frames (`test-top-modes-matrix`). One mixed run was made, with DS-DQPSK on carrier 2 only. The channel was clean (20 dB, no bursts), so the throughput with lost frames, resyncs and command frames on a carrier was not measured, and no domain reset, relock or lost clock was made during a rate run. The telemetry inputs ran at 10 MHz with stalls, 4.1 to 5.5 Mb/s each on average, and their buffer drops were not counted. The maintenance port was used only to configure. The runs are of the RTL with ideal clocks from the bench's PLL model, so they show the design's throughput at the stated clock rates, which the routed netlist does not yet meet (README known issue 3), and the netlist was not simulated.
