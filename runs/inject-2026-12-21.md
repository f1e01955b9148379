# Whole-design upset injection

This run flipped every triplicated bit of the whole modem at least once, and single bits of random words in every SECDED RAM, during the top-level testbench's short scenario, and no output changed. The scenario is that of test-top-short: four DQPSK carriers at 2 Msym/s on both antennas, telemetry on all four inputs, command frames, a reset of the dsp, loop and rx domains in mid-traffic, a demodulator reset, noise bursts and the drifting oscillator. Every check of the bench stayed in force. These checks compare the decoder frames, the four RS422 outputs, the register reads and both transmit sample streams with the model, bit for bit.

The deciding run used a clean export of commit 4ce19e0 (git archive into an empty folder), where make built the model library and the injection bench with tb/top/inject.vlt:

```
make inject-top-all
```

The target ran six processes side by side. Each walked its own sixth of one shuffled list per clock, with `+inject_period=300 +inject_seed=1 +inject_parts=6 +inject_part=0..5`, and the records were merged by tb/top/inject_coverage.py. The whole target took 164 s with the builds. An earlier run in the working tree at 69da316, before the scrubber count check existed, gave the same coverage and flip counts in 119 s.

## Bits per unit

| Unit | Clock | Copy bits | Protected RAMs |
|---|---|---|---|
| Down-converters | dsp | 864 | none |
| Demodulators | loop | 312 | none |
| Decoders | loop | 1,308 | 4 deinterleavers |
| Modulators | dsp | 990 | 2 interleavers |
| Control | ctrl | 3,759 | 4 frame stores |
| Sample port | rx | 237 | none |
| Top | all four | 174 | none |
| Total | | 7,644 | 10 |

The list holds every flop inside an instance named tmr_copy0, tmr_copy1 or tmr_copy2, as found in Verilator's symbol table. The access file check confirmed that every flop of the six copy cells is in the file. By clock there are 267 bits in rx, 1,956 in dsp, 1,656 in loop and 3,765 in ctrl.

## Outcome

```
ok   part0: 41 passed, 0 failed
...
ok   part5: 41 passed, 0 failed
control      3759 of   3759 copy bits flipped
7644 of 7644 copy bits flipped at least once, 3024 RAM words flipped in 10 RAMs
7 passed, 0 failed
```

| | test-top-inject (CI) | inject-top-all |
|---|---|---|
| Runs | 1 | 6 side by side |
| Flip period | 100 cycles | 300 cycles |
| Copy bits flipped | 7,644 of 7,644 | 7,644 of 7,644 |
| Copy flips | 35,555 | 71,112 |
| RAM words flipped | 1,352 | 3,024 |
| Words per frame store, deinterleaver, interleaver | 84, 126, 256 | 168, 252, 672 |
| Corrected by the scrubbers since their last reset | 633 | 1,578 (257 to 266 per part) |
| Checks | 41 passed, 0 failed | 6 x 41 passed, 0 failed |
| Time | 153 to 169 s | 164 s with the builds |

The test-top-inject column comes from the working tree at 4ce19e0, and the same flip counts were seen at 69da316 and 9a8971d. A scrubber's count restarts at every datapath reset, and the dsp and loop domains are reset in the scenario, so the decoder and modulator RAMs counted fewer corrections (37 to 69 per RAM in test-top-inject) than the frame stores (82 to 84). In each part the ctrl slice of 627 or 628 bits was walked 2.9 times. Control took 1,784 to 1,793 flips per part, and the sample port 3,181 to 3,439. The CI target walks the whole ctrl list 1.4 times in one run, so it alone also flipped every bit.

## Are the flips seen

A flip is made on the falling edge of its domain's clock, and a run in which nothing fails proves nothing unless the voters see the flipped value before the next rising edge. Two runs show that they do. In the selftest, the planted double upset on bit 24 of the modulator 0 frequency register (copies 0 and 1 at once) stopped transmit channel 0 from ever matching the model, while channel 1 matched on 27,669 samples. The run ended with 26 passed, 1 failed.

At commit 9a8971d, `make inject-top-pairs` then flipped pairs of copies in six kinds of copy cell, each in a quick run of its own with a flip every 20 cycles and a RAM word flip after every copy flip. The same target with `INJECT_PAIRS=` flipped single bits at the same rate.

| Kind (`+inject_only`) | Pairs | Single flips |
|---|---|---|
| reset synchronizer copies (`.sync_reset[`) | 6 checks failed, run ended by the 8 ms limit | 26 passed, 0 failed |
| synchronizer copies (`.sync_hold[`) | 7 failed, identity read as 0 | 26 passed, 0 failed |
| deinterleaver and interleaver scrubbers | 2 failed, 19,793 transmit samples differ | 26 passed, 0 failed |
| modulator frame state (`frames.tmr_copy`) | 2 failed, 27,171 transmit samples differ | 26 passed, 0 failed |
| decoders (`g_dec[`) | 5 failed, 18 decoder frames differ | 26 passed, 0 failed |
| control (`ctrl.`) | 11 failed, identity read as 0 | 26 passed, 0 failed |

The scrubber pairs changed no output in a first try with a flip every 300 cycles and no RAM flips (26 passed, 0 failed, 3,523 pair flips). A scrubber writes back only after it has found a single error, so a corrupted scrubber state is harmless while every word is clean. The target therefore runs with RAM flips.

The scrubber counts in the outcome table show that the RAM flips land in the arrays. A planted fault whose RAM flips go to a spare word instead left the scrubbers at 0 corrected of 848 flipped, and the count check failed.

## Not covered

- Only the short scenario with channel seed 1 ran under injection. CPFSK, spreading, the other symbol rates, the handover stream, the faded antenna and the lost data clock ran without flips, so the copy bits that serve them were flipped while their function was idle.
- Flops outside the copy cells were not flipped. These are the single register after each output voter, the datapath, the FIFOs, the Viterbi decision memory and the RAM read registers, none of which is triplicated or SECDED-protected.
- The RTL has no SPI sequencer script RAM or flash page buffer, so neither was injected. The down-converter and modulator tables are constant ROMs.
- RAM flips never hit one word twice in a run, and the walk never flipped a second copy of a bit before the vote had repaired the first. Double upsets are tried only by the planted double upset and inject-top-pairs.
- Only inject-top-all ran from a clean export. test-top-inject, inject-top-pairs and the selftest ran in the working tree at the commits named above.
