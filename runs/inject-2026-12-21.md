# Whole-design upset injection

This run flipped every triplicated bit of the whole modem at least once, and single bits of random words in every SECDED RAM, during the top-level testbench's short scenario, and no output changed. The scenario is that of test-top-short: four DQPSK carriers at 2 Msym/s on both antennas, telemetry on all four inputs, command frames, a reset of the dsp, loop and rx domains in mid-traffic, a demodulator reset, noise bursts and the drifting oscillator. Every check of the bench stayed in force. These checks compare the decoder frames, the four RS422 outputs, the register reads and both transmit sample streams with the model, bit for bit.

The deciding run used a clean export of commit 39bae12 (git archive into an empty folder), where make built the model library and the injection bench with tb/top/inject.vlt:

```
make inject-top-all
```

The target ran six processes side by side. Each walked its own sixth of one shuffled list per clock, with `+inject_period=300 +inject_seed=1 +inject_parts=6 +inject_part=0..5`, and the records were merged by tb/top/inject_coverage.py. The whole target took 215 s with the builds.

## Cause and fix

The first version of the list took only flops below instances named tmr_copy0, tmr_copy1 and tmr_copy2, which gave 7,644 bits. Runs at 69da316 and 4ce19e0 flipped all of them with no output change (inject-top-all on a clean export of 4ce19e0: 7,644 of 7,644 bits, 3,024 RAM words, every part 41 passed, 0 failed). A scan of the RTL for generate blocks over the three copies then found 618 per-copy flops outside any copy cell: the launch registers of the domain reset requests in ctrl_top (12 bits), the register bus launch registers (147), the bridge request launch flops (9) and the fan-outs' acknowledge launch flops and held accesses (450). These lie on the reset request and register paths that row R2 of the review table asks the injection to cover, so the access file and the enumeration now take them too, and the access file check looks for such blocks.

The scrubber count check first read each RAM's count of corrected words only at the end of the run. A datapath reset clears that count, so a run whose RAM flips all came before the last reset read 0 and failed. The single-flip runs of inject-top-pairs did so on three kinds (4,608, 512 and 4,096 words flipped, 0 counted), because they reach the RAM flip limit before the datapath restart at 4.1 ms. The bench now reads every count at each flip of its domain and adds the counts up across resets. The figures below are those of 39bae12 with both fixes.

| | before (4ce19e0) | after (39bae12) |
|---|---|---|
| Copy bits listed | 7,644 | 8,262 |
| Control, top | 3,759, 174 | 3,927, 624 |
| ctrl list, rx list | 3,765, 267 | 3,933, 417 |
| inject-top-all | 7,644 of 7,644 flipped, 6 x 41 passed | 8,262 of 8,262 flipped, 6 x 41 passed |
| Corrections counted in test-top-inject | 633, since the last reset | 1,456, over the run |
| Single-flip runs of inject-top-pairs | 3 of 6 failed the count check | 6 of 6 passed |

## Bits per unit

| Unit | Clock | Copy bits | Protected RAMs |
|---|---|---|---|
| Down-converters | dsp | 864 | none |
| Demodulators | loop | 312 | none |
| Decoders | loop | 1,308 | 4 deinterleavers |
| Modulators | dsp | 990 | 2 interleavers |
| Control | ctrl | 3,927 | 4 frame stores |
| Sample port | rx | 237 | none |
| Top | all four | 624 | none |
| Total | | 8,262 | 10 |

The list holds every flop inside an instance named tmr_copy0, tmr_copy1 or tmr_copy2, and every flop in a generate block over the three copies, as found in Verilator's symbol table. The access file check confirmed that every flop of the six copy cells and the four generate blocks is in the file. By clock there are 417 bits in rx, 2,106 in dsp, 1,806 in loop and 3,933 in ctrl.

## Outcome

```
ok   part0: 41 passed, 0 failed
...
ok   part5: 41 passed, 0 failed
control      3927 of   3927 copy bits flipped
8262 of 8262 copy bits flipped at least once, 3024 RAM words flipped in 10 RAMs
7 passed, 0 failed
```

| | test-top-inject (CI) | inject-top-all |
|---|---|---|
| Runs | 1 | 6 side by side |
| Flip period | 100 cycles | 300 cycles |
| Copy bits flipped | 8,262 of 8,262 | 8,262 of 8,262 |
| Copy flips | 35,555 | 71,112 |
| RAM words flipped | 1,352 | 3,024 |
| Words per frame store, deinterleaver, interleaver | 84, 126, 256 | 168, 252, 672 |
| Corrected by the scrubbers | 1,456 | 3,064 (505 to 516 per part) |
| Checks | 41 passed, 0 failed | 6 x 41 passed, 0 failed |
| Time | 153 to 169 s | 215 s with the builds |

The test-top-inject column comes from the working tree at 39bae12. Its scrubbers counted 82 to 84 corrections in each frame store, 121 to 130 in each deinterleaver, and 264 and 352 in the two interleavers, more than the 256 words flipped in each. A write-back that loses to a functional access leaves the word in error, and the scrubber counts it again when it reads the word again. In each part the ctrl slice of 655 or 656 bits was walked 2.7 times. Control took 1,785 to 1,793 flips per part, and the sample port 1,921 to 2,580. The CI target walks the whole ctrl list 1.4 times in one run, so it alone also flipped every bit.

## Are the flips seen

A flip is made on the falling edge of its domain's clock, and a run in which nothing fails proves nothing unless the voters see the flipped value before the next rising edge. Two runs show that they do. In the selftest, the planted double upset on bit 24 of the modulator 0 frequency register (copies 0 and 1 at once) stopped transmit channel 0 from ever matching the model, while channel 1 matched on 27,669 samples. The run ended with 26 passed, 1 failed.

At commit 39bae12, `make inject-top-pairs` then flipped pairs of copies in six kinds of copy cell, each in a quick run of its own with a flip every 20 cycles and a RAM word flip after every copy flip. The same target with `INJECT_PAIRS=` flipped single bits at the same rate.

| Kind (`+inject_only`) | Pairs | Single flips |
|---|---|---|
| reset synchronizer copies (`.sync_reset[`) | 6 checks failed, run ended by the 8 ms limit | 26 passed, 0 failed |
| synchronizer copies (`.sync_hold[`) | 7 failed, identity read as 0 | 26 passed, 0 failed |
| deinterleaver and interleaver scrubbers | 2 failed, 19,793 transmit samples differ | 26 passed, 0 failed |
| modulator frame state (`frames.tmr_copy`) | 2 failed, 27,171 transmit samples differ | 26 passed, 0 failed |
| decoders (`g_dec[`) | 5 failed, 18 decoder frames differ | 26 passed, 0 failed |
| control (`ctrl.`) | 8 failed, identity read as 0 | 26 passed, 0 failed |

The scrubber pairs changed no output in a first try at 9a8971d with a flip every 300 cycles and no RAM flips (26 passed, 0 failed, 3,523 pair flips). A scrubber writes back only after it has found a single error, so a corrupted scrubber state is harmless while every word is clean. The target therefore runs with RAM flips.

The scrubber counts in the outcome table show that the RAM flips land in the arrays. A planted fault whose RAM flips go to a spare word instead left the scrubbers at 0 corrected of 848 flipped, and the count check failed.

## Not covered

- Only the short scenario with channel seed 1 ran under injection. CPFSK, spreading, the other symbol rates, the handover stream, the faded antenna and the lost data clock ran without flips, so the copy bits that serve them were flipped while their function was idle.
- Flops outside the copy cells were not flipped. These are the single register after each output voter, the datapath, the FIFOs, the Viterbi decision memory and the RAM read registers, none of which is triplicated or SECDED-protected.
- The RTL has no SPI sequencer script RAM or flash page buffer, so neither was injected. The down-converter and modulator tables are constant ROMs.
- RAM flips never hit one word twice in a run, and the walk never flipped a second copy of a bit before the vote had repaired the first. Double upsets are tried only by the planted double upset and inject-top-pairs.
- The 618 bits in generate blocks carry no tmr_copyK name, so the band placement and the routed region check, which go by that name, do not place or count them. The injection covers their voting, not their separation into bands.
- Only inject-top-all ran from a clean export. test-top-inject, inject-top-pairs and the selftest ran in the working tree at 39bae12.
