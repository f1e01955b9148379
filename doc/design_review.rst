Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second
reading added cases S1 to S6, and the design and its verification added V1
to V12. Rows V13 to V16 belong to a change of the reset plan, and V17 to V21
come from the review of that change. Row V22 closes the protection of two long-lived RAMs, and V23 comes from the routed crossing check. V24 is the review of the pair alignment and slip check, and V25 and V26 come from the top-level lost data clock test. The review of the floorplan added P1
to P5. A1 is the review of a proposal to cut the control domain's
logic by taking frame data out of triplication, A2 the review of taking
a configuration register's datapath copy from its copy 0 vote, A3 the
review of the staged-write setting cell, and A4 that of one scrubber
shared by the four frame RAMs. Every fault below was fixed in the specification as stated, and each
one that held names the test or run that covers it. The column "Status" says whether that test exists and passes on
the design as it stands. It is updated with the design, and the README's
known-issues list repeats every open row.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - serious
     - The data clock stops and the clock monitor resets the rx domain. The
       activity flag is rx logic, so it stays in reset, the 100 us run of
       toggles is never seen, and rx never leaves reset. Training and the
       PN check are rx logic too. Every power-up hits the same deadlock.
     - The activity divider has no reset. The rx reset is released after
       100 us of toggles, training runs out of reset, and only the receive
       FIFO writes, transmit samples, demodulators and RS422 outputs wait
       for the PN check. Power-up takes the same path.
     - Top-level test stopping the data clock in mid-traffic and at
       power-up: detection under 1 ms, quiet outputs, relock and good
       frames without reconfiguration.
     - passes (test-relock: loss seen in 4.1 us with transmit off, relock
       without register writes, the transceiver sending PN only while the
       SPI sequencer holds it in its test mode; test-top-short: rx reset in
       mid-traffic, frames match the model after it). In mid-traffic against
       the model test-top-lostclk and test-top-lostclk-long pass with
       detection, quiet outputs, relock, demodulator restart and
       configuration (rows V24 and V25). A
       1 us stop below the threshold still costs more than the frames in
       flight (test-top-lostclk-glitch, a listed miss)
   * - R2
     - serious
     - One upset in a shared dsp reset synchronizer clears all three copies
       of every dsp configuration register. The voters keep the reset
       values and every carrier is retuned.
     - One reset synchronizer per copy, each in its copy's band.
       Triplicated state is cleared only by its own synchronizer. Datapath
       resets are the registered vote of the three, and a unit reset never
       clears configuration.
     - Injection into every reset-synchronizer flop and every register on a
       reset request path, with no output change.
     - passes: single-copy resets change no output in test-common-tmr,
       test-verify-ddc and test-verify-decoder, and test-top-inject flips
       every copy flop of the image, the reset synchronizer copies and the
       reset request launch flops included, during the short top-level run
       with no output change (runs/inject-2026-12-21.md). Only the short
       DQPSK run is injected.
   * - R3
     - serious
     - ecpmulti places 256 bytes of padding ahead of each image, so the
       preamble is not in page 0. Writing page 0 last protects nothing, and
       an update cut off later leaves a valid-looking primary with an
       erased tail. ecpmulti also points the primary's boot address at the
       golden image.
     - The page holding the preamble is programmed last, after the rest of
       the slot is read back. The primary's boot address reloads the
       primary. Both are checked on the assembled flash image.
     - Flash-model test cutting an update after every page, and a layout
       check of the assembled image.
     - partly built: the controller keeps the preamble page erased until
       FLASH_FINAL (test-flash), make flash-image checks the preamble page
       and both boot addresses on an image of two small designs (outside
       CI), test-flash-boot-model cuts a bench station's update after and
       during each of its 21 steps and boots the old primary, the golden
       image or the new primary, and test-top-flash-update does the same
       through the flash controller. The boot model is a model of the
       device, not a device run
   * - R4
     - serious
     - The ground station at 2 Msym/s and the handover station at
       125 ksym/s send the same commands. A late slow copy of an old
       frequency command retunes the carrier away after a newer one, and a
       late erase wipes freshly programmed pages.
     - Command frames carry a 16-bit counter and the executor runs only
       frames newer than the last executed one, from any carrier. The
       counter is triplicated and settable from the maintenance port.
     - Top-level test sending one command stream on two carriers at
       different rates, with a late copy and a CRC-failed copy: each
       command runs exactly once, in order.
     - passes (test-top-handover, test-ctrl-smoke)
   * - R5
     - serious
     - With antenna 1 faded 18 dB below antenna 0, its 32-symbol marker is
       found in under 1 % of frames, so aligning branches on their own
       markers loses frames that antenna 0 alone would decode.
     - Branches are paired by the sample index of their symbol strobes and
       weighted by branch amplitude, and the marker is searched on the
       combined stream.
     - Decoder model test and top-level test with one antenna 18 dB down
       and with one dead: frame error rate no worse than the good antenna
       alone.
     - partly met: the decoder tests pass (test-model-decoder,
       test-verify-decoder), test-top-dead-port and test-top-fade-port
       deliver exactly the frames of a decoder on antenna 0's own port, and
       test-top-dead and test-top-fade pass at cfdeedf within one frame of
       the independent antenna 0 receiver; in the model a dead branch that
       locks on noise after a full-scale burst still costs 6 frames in
       23,296 (README known issues)
   * - R6
     - serious
     - At 2 Msym/s DQPSK a deinterleaver word written near the start of a
       frame is read about 1.6 frame periods later, so leaving the
       deinterleaver unprotected breaks the SECDED rule.
     - Deinterleavers, and interleavers where double-buffered, are SECDED
       protected and scrubbed. The lifetime table lists every RAM.
     - RAM injection campaign over the deinterleavers. Lifetime table in
       the specification.
     - passes for the deinterleaver (test-dec and test-verify-decoder
       plant single and double upsets), and test-top-inject flips single
       bits of random words of all 20 SECDED RAMs of the image with no
       output change and the scrubbers counting the corrections.
   * - R7
     - moderate
     - The scrubber reads word A, the functional port writes new data to A
       one cycle later, and the scrubber writes the corrected old word back,
       losing the new data.
     - The scrubber cancels its write-back when a functional write hits the
       same address between its read and its write.
     - Forced collision on every scrubbed RAM type (common scrubber test,
       decoder and modulator unit tests).
     - passes (test-common-ecc-ram at every offset, test-dec,
       test-verify-decoder, test-mod). The demodulator's cosine table has
       no functional write, and test-demod-rtl shows its write-backs
       giving way to table reads. The count bank's sweep is its own
       scrubber and has no separate write-back.
   * - R8
     - moderate
     - A gray pointer launched at 120 MHz and sampled at 60 MHz steps twice
       in one destination period. Bounding skew by the destination period
       lets a 12 ns bit skew pass, and the reader sees a pointer two steps
       ahead.
     - Gray-pointer skew is bounded by the smaller of the two periods,
       held-data buses by the destination period.
     - Routed crossing check at every full run, seen to fail once on a
       planted bound.
     - passes (test-crossings, selftest-crossings). The routed image of
       1f9deb9 (seed 3) passes every gray bound, the worst skew 2.593 ns
       against 8.333 ns (runs/signoff_checks.rst, review case V8).
   * - R9
     - moderate
     - A D8PSK frame lasts 370 us, its marker is 96 soft bits, and an
       interleaver that follows bits per symbol would push the later mode
       into the decoder. Decoding at 30 cycles per bit leaves too little
       time for traceback and CRC.
     - One 36 x 59 interleaver and one 2,124-bit coded frame in every mode,
       soft bits carry 1 to 3 bits per symbol, the marker search handles
       32, 64 and 96 bits, and the Viterbi decoder is sized for 20 cycles
       per bit.
     - Decoder test at 1, 2 and 3 bits per symbol, and a full-rate run
       showing decode time per frame.
     - passes (test-verify-decoder at 1, 2 and 3 bits per symbol; 18.0
       cycles per decoded bit measured on 59-row frames)
   * - R10
     - moderate
     - About 28 SECDED codecs and scrubbers at roughly 120 LUT4 each need
       about 3,400 LUTs before their counters, against a 2,000-LUT line.
     - The counts stay estimates. Scrubbers share the functional decoder
       where cycles allow, and the specification derives the ECC cost per
       RAM.
     - Utilization by unit in every full run record.
     - recorded in runs/modem_full.rst. The design does not fit the
       device yet.
   * - R11
     - moderate
     - 44 EBR over eight buffers need 13-bit pointers, 208 triplicated bits
       at about 7 LUT4 each, 2.4 times the 600-LUT line. Left single, a
       flipped read pointer replays stale frames.
     - Frames are kept in fixed slots and only the slot indices are
       triplicated.
     - Injection into the slot indices and the RAM campaign over the
       buffers.
     - passes (test-ctrl-upsets flips whole copies and buffer words)
   * - S1
     - serious
     - A command frame passes its CRC in the decoder and then waits in the
       loop-to-ctrl FIFO or its telecommand buffer, which are not
       triplicated. One flip in a register address or data word is
       executed and loaded by all three copies of the target register. A
       frame for the avionics is corrupted the same way.
     - The frame keeps its CRC through the FIFO and the buffer, and the CRC
       is checked again on the data leaving the buffer, before RS422 output
       or execution. A frame that fails is dropped and counted. The
       telemetry CRC is generated before the frame enters its buffer.
     - ctrl test flipping one bit of a buffered command frame and of a
       buffered data frame: no write, no output, drop counted.
     - fixed (test-ctrl-smoke flips a command data bit after the CRC
       check; test-ctrl-upsets flips every single data register in ctrl)
   * - S2
     - serious
     - At four samples per symbol one bit of the carrier frequency word
       weighs Rs/4. Flipped while DQPSK is locked, the carrier turns 90
       degrees more per symbol, the QPSK phase detector sees no error, and
       every dibit is shifted by one quadrant with full confidence, frame
       after frame.
     - The frequency estimate is clamped at every update to well inside
       Rs/8 (Rs/16 for D8PSK), so the loop pulls back to the true carrier
       within the frame.
     - Demodulator model test and RTL test flipping that bit while locked:
       good decisions again within one frame. Injection into every loop
       state bit.
     - fixed (test-model-demod and test-verify-demod flip the frequency
       word while locked)
   * - S3
     - serious
     - The ground station has reached command 40,000 when the modem
       restarts. The last executed counter returns to its reset value, so
       with a modulo comparison every new command looks older and is
       refused for some 25,500 commands, and with a plain comparison
       nothing is newer after 65,535.
     - "Newer" is defined modulo 65,536 (difference 1 to 32,767). A
       triplicated valid flag, cleared by reset, lets the first good command
       frame through with any counter.
     - ctrl test: counter at 40,000 after a reset is accepted, then a
       duplicate is refused, and the wrap from 65,535 to 0 is accepted.
     - fixed (test-ctrl-smoke: counter 40,000 after a reset, duplicate
       refused, 65,535 to 0)
   * - S4
     - serious
     - When the data clock stops, the transmit registers get no edge and
       keep the last nonzero sample, the forwarded clock stops too, and the
       transceiver can keep converting that value, which radiates an
       unmodulated carrier.
     - ctrl drives the transceiver's transmit-enable pin low on clock loss
       and raises it only after the PN check has passed and zero samples
       are flowing.
     - ctrl test and top-level clock-loss test checking trx_tx_en.
     - fixed (test-relock and test-ctrl-smoke check trx_tx_en)
   * - S5
     - serious
     - If each demodulator numbers its own samples, a unit reset of one
       antenna's path restarts its count, equal indices then name different
       symbols, and the combiner adds unrelated soft bits until both paths
       are reset together.
     - Samples are numbered once by a triplicated counter ahead of the
       down-converters, the decimation phase follows that number, and the
       number travels through each decimator and crossing FIFO to the
       symbol strobe.
     - Top-level test resetting one demodulator for 10 us while both
       antennas are locked: combining resumes within a frame.
     - fixed (test-verify-ddc decimation phase with one branch reset;
       test-verify-decoder pairing after a one-sided reset;
       test-top-short holds antenna 1's four demodulators in reset for
       10 us through UNIT_RESET_TIME while antenna 0 stays locked, and
       each locks again within one frame of the specification's length;
       one took 90.4 us, longer than one of the bench's 88 us frames)
   * - S6
     - serious
     - A RAM's write enable from one voter followed by one register: an
       upset in that register writes the encoded word still on the data
       input into the address being scrubbed. Its check bits are valid, so
       the wrong word stays.
     - RAM write enables and addresses on any port that can write a
       protected RAM come directly from a voter of three registered copies,
       with no single register after the voter.
     - Injection into the registers ahead of every RAM port voter, and the
       common scrubber test.
     - fixed (test-mod-inject flips every copy of every triplicated bit;
       test-common-ecc-ram covers upsets in the scrubber registers)
   * - V1
     - moderate
     - Symbols are four index steps apart, so with a pairing window of
       plus or minus 2 a symbol exactly two steps from the other branch
       is also two steps from that branch's next symbol. After one lost
       symbol, a lock drop or a one-sided reset, pairing stays one symbol
       off and every later frame fails.
     - Symbols within one step always pair. At exactly two steps they
       pair only toward the branch that earlier pairs showed to be the
       later one, and a sign-disagreement count over 16 pairs turns that
       choice when it is wrong.
     - test-verify-decoder-pairing-slip
     - fixed
   * - V2
     - moderate
     - The routed crossing check found logic between the two domains of a
       crossing: the bridges' held address and data pass through the
       master select, block decode and address compare into the unit
       registers, the FIFO flush request is decoded from its state, and
       reset and hold requests pass through a voter.
     - Every crossing is driven by a flop in its source domain and
       captured by a flop in its destination domain. Held data are
       captured on the synchronized request.
     - test-crossings on a three-clock test design, and the routed check
       at every full run
     - fixed in the bridges, FIFOs and request registers (test-crossings,
       test-ctrl-crossings). The 18 top-level reset request bits now come
       straight from the request flops, which the power-on reset presets,
       with no gate ahead of the reset synchronizers. The routed check of
       the whole image (runs/modem_full.rst, third run, RTL of 6f4d0d1)
       passed 184 crossing groups and failed 3: the bridge selected the
       read data of the rx, dsp and loop domains ahead of one shared
       capture register, so those crossings passed through one or two
       logic cells. Each far domain now has its own capture register with
       the select after it (test-ctrl-crossings, whose selftest plants the
       old select and must fail). The image of 1f9deb9 routed on seed 3
       passes all 205 crossing groups (runs/modem_full.rst, fourth run).
   * - V3
     - minor
     - A demodulator fed noise only reports lock for a few tens of
       symbols after a reset, because its lock average starts at zero and
       lock means an average above zero. The decoder combines a branch
       that reports lock.
     - The lock rule must not report lock on noise after a reset.
     - test-verify-demod-noise-lock
     - fixed (test-verify-demod-noise-lock)
   * - V4
     - minor
     - A word written into a crossing FIFO in the few cycles before the
       writing side sees a reset of the reading side is accepted and then
       flushed, so the rule that no port takes a transfer while the logic
       behind it is in reset holds only after that delay.
     - None. The delay is two far-side plus three near-side cycles, and
       the outcome is stated in the interface document. Traffic through a
       FIFO in reset is lost anyway.
     - test-common-afifo resets either side in mid-traffic
     - documented
   * - V5
     - serious
     - The marker search acquires when the correlation reaches a fixed
       threshold. In CPFSK (1 bit per symbol) with soft values saturated
       at 7, C >= 96 passes 1.0 % of random data windows, so after a sync
       loss the search acquires on data before it meets a marker, and the
       BER sweep held at 2e-4 or more from 12 to 14 dB Eb/N0. In DS-DQPSK
       at 7.5 dB the soft values are smaller and C >= 192 missed 384 of
       397 markers.
     - A window passes when C >= (1 - 2^-s) E, with E the soft magnitude
       of the same window and at least 32, and s a 2-bit setting in
       ``ACQUIRE`` and ``FLYWHEEL``. At the chapter's settings a search
       acquires on saturated data within a frame with 2.6e-4 at 1 bit per
       symbol and 3.0e-7 at 2.
     - test-dec (saturated random data ahead of the first marker, which
       C >= 96 takes 38 times, and soft values near 2), selftest-dec, and
       the BER sweep of runs/ber-2026-12-21-c.md
     - fixed (test-dec, selftest-dec and test-verify-decoder pass, and
       the sweep meets the 0.5 dB limit in every mode)
   * - V6
     - serious
     - Architecture change in the control domain. Synthesized with its
       hierarchy kept, ``ctrl_top`` takes 18,653 logic cells, because
       every telemetry input and telecommand reader builds its next-state
       logic three times, twelve times in all. The whole image packs to
       88,481 of 83,640 logic cells and cannot be placed.
     - One framing engine for the four telemetry inputs and one reader
       engine for the four telecommand readers, each built once per copy
       and visiting the channels in turn from a rotating ring of
       triplicated channel states (control chapter, Shared channel
       engines). A read of a frame buffer wins over its write, every send
       word is read twice and offered only when both reads agree, a stop
       of the outputs drops the rest of a cut frame, and the telemetry CRC
       takes its bit from a register of its own. The cases it must
       survive: a bit edge in the cycle of a visit, four inputs at 10 MHz
       at once, a buffer write in the cycle of a read, a take in the cycle
       of a visit, a slot released while the buffer commits one, a stop of
       a few cycles in mid-frame, a ctrl reset in mid-frame, a flip of the
       RAM read register at a send capture, a flip of the framer's event
       register, and an upset in any stage of a ring.
     - test-ctrl-smoke (four inputs at 10 MHz together, a PN check dip in
       mid-frame, and the earlier cases), test-ctrl-upsets (copy scrambles
       of every ring stage, one flip of each single register including the
       framer's event registers, and 16 flips of a RAM read register at
       send captures), test-top-short and test-top-handover through the
       pins
     - fixed (these tests pass); the size target of the control domain
       is not met and stays listed as size-ctrl
   * - V7
     - serious
     - Architecture change in placement. With the copies in three solid
       bands of rows 1-31, 32-63 and 64-94, every voter reads copies from
       all three bands, so the nets of copies 0 and 2 span the whole middle
       band. In the placed image at 2a1494e the bounding boxes of about
       11,000 nets cross each row from 31 to 63, against 3,000 to 5,000 in
       the outer bands, and router2 stalled with about 105,000 overused
       wires on four seeds.
     - The bands interleave tile by tile (specification, Upset
       protection): rows with a logic row above and below take one band
       each in turn, and the rows next to a block RAM row or the fabric
       edge alternate the two bands their neighbour lacks in blocks of two
       tiles, so every logic tile has all three bands among itself and its
       eight neighbours. The refinement placer that follows the static
       placer searches that 3 x 3 area once its diameter has shrunk to one
       and never gives up, and its swaps move the displaced cell without
       testing that cell's region, so a copy cell pushed into a tile with
       no tile of its band in reach hangs it. Four-row stripes hung it at
       full size, two-row stripes on the demodulator alone, and single-row
       stripes at full size after the fifth pass, when the diameter reached
       one (the rows next to a block RAM row see only two bands). Copies of
       one bit never share a tile, but most bits have their copies in
       neighbouring tiles. The band script, the routed region check and
       its selftest take the same rule from ``flow/bands.py``, and the
       selftest shows that single-row stripes leave tiles out of reach.
     - test-common-regions-static, test-common-regions-heap,
       test-common-regions-repair, test-common-check-regions, and the
       full-size run record runs/modem_full.rst
     - fixed (the small-design tests pass; at full size three seeds
       placed with the tile bands, and the routed region check of seed 1
       passed for all 5,428 copy groups, runs/modem_full.rst)
   * - V8
     - moderate
     - Relock timing with the SPI sequencer. The rx reset falls at cycle 0
       of the ctrl clock and the port's training starts two rx cycles
       later. The sequencer starts the PN-on part in the next ctrl cycle,
       reads its word in 4 cycles and sends one 24-bit transfer of 150
       cycles at 10 MHz, so the transceiver sends PN-9 from about 2.6 us
       (330 rx cycles) after the release. Pair 0 spends 16 + 256 cycles on
       each tap, so taps 0 and 1 are judged on sample data and count as
       errors. An eye that starts at tap 0 is found two taps narrower, and
       the chosen tap moves by one. At power-up the PN-on part follows the
       initialization script, about 500 us after reset, so when the data
       clock runs from the start, the first training fails on sample data
       and is counted before the port trains again.
     - None built. The PN-on part cannot start before the release, because
       the specification runs it after the rx reset is released, and the
       sequencer cannot restart training over the register bus. Either the
       sequencer starts PN-on when the rx reset is asserted, or the port
       waits a fixed time before its first tap.
     - test-ctrl-spi shows the PN-on part only after the release; the tap
       choice has not been measured
     - open (README known issue 18)
   * - V9
     - serious
     - Building the flash controller. The flash map gave the golden image
       0x000000 to 0x0FFFFF, but a bitstream of the LFE5U-85F is 1,927,725
       bytes uncompressed, and the compressed bitstream of the whole modem
       was 1,688,130 bytes, so the golden ran into the primary slot.
     - The golden and the primary slot take 2 MiB each (0x000000 and
       0x200000), and FLASH_PREAMBLE resets to 0x200100, where
       ``ecpmulti`` places the primary's preamble behind its padding.
     - make flash-image and its layout check
     - fixed, checked on small designs only (no routed bitstream of the
       current netlist)
   * - V10
     - serious
     - Building the flash controller. The rule held only the preamble page
       back, so a station that erased or programmed another sector first
       left the old preamble in front of a changed body, and an update cut
       there left a valid-looking primary.
     - Every erase and program in the slot is refused until an erase of
       the preamble's sector has ended with the preamble page read back
       erased, and programming the preamble page closes the slot again.
     - test-flash (refusals while the slot is closed, an erase that the
       flash ignores), make model-murphi-flash (flash-no-open,
       flash-no-verify)
     - fixed
   * - V11
     - serious
     - Model check of the update order. After a ctrl restart the command
       counter lets late telecommand copies through. One late erase of
       the preamble's sector, arriving after the station has programmed
       the other pages and before FLASH_FINAL, erases a page under what
       then becomes a valid preamble.
     - FLASH_FINAL is taken only with the number of pages programmed
       since the last erase. Two late copies (a program run twice, then a
       late FLASH_FINAL and preamble page) or a lost erase frame can still
       match the count, so the station sets COMMAND_COUNTER after a
       restart and reads every result through the maintenance port.
     - make model-murphi-flash (flash-one-late-copy passes, flash-no-count,
       flash-late-copies and flash-lost-frames show the cases), test-flash
       (a late erase between the programs and FLASH_FINAL)
     - fixed for one late copy, the rest rests on the station's procedure
   * - V12
     - moderate
     - Power is lost halfway through the program of the preamble page, the
       last step of an update. The page then holds the preamble and the
       first frames, and the rest of it is erased, so the slot holds a
       valid-looking primary, against the specification's claim that an
       interrupted update never leaves one.
     - None in the update order, which cannot make a page program atomic.
       The device must reject the load at the CRC of the first incomplete
       frame and boot the golden image, and the specification's sentence
       must be narrowed to cuts between steps.
     - test-flash-boot-model and test-top-flash-update, which record the
       flash halfway through every program and boot it with the boot model
     - open: the boot model boots the golden image through the CRC error,
       no device run shows that the device does, and the specification
       still makes the wider claim (README known issue 21)
   * - V13
     - serious
     - Proposed change to the reset plan (specification, Resets, Proposed
       change). Yosys puts a constant assigned under a condition on a
       flop's synchronous set/reset input, and a flop with an LSR of its
       own needs a slice of its own. In the routed image of 6f4d0d1 the
       worst ``clk_loop`` path of seed 1 ends at bit 0 of a demodulator's
       ``soft1_out``, set by the limit of ``soft127``, which the legaliser
       placed at (14,12) with its logic at (88,83): 12.81 ns of routing
       against an 11.11 ns period. Such flops start or end 157 of the 257
       failing ``clk_loop`` endpoints of seed 1.
     - The RTL is written so that no bit takes a constant under a
       condition at the sites on the failing paths, and the large clears
       that are an OR of registered conditions become registers of their
       own. Moving every such set or reset into the D logic in synthesis
       packed to 101 % of the device and is not used.
     - A check of the synthesized netlist for LSR from logic in the rx,
       dsp and loop domains with a planted flop, ``make pack`` before and
       after, the demodulator out of context, and the next full-size run
     - partly fixed: the demodulator's soft outputs, ``norm_fine`` and
       ``pair_on`` no longer take a set or reset from logic, and
       test-lsr-small passes with the remaining sites listed
       (tests/cases/lsr/open_sites.txt); the demodulator meets 120 MHz out
       of context on seeds 1 and 2 (127.23 and 122.28 MHz); not routed in
       the whole image
   * - V14
     - serious
     - Proposed change, as V13. The far side of a register bridge votes the
       captured access, decodes the unit and raises ``cfg_wr`` in one
       cycle, and every configuration register of the domain compares the
       address and loads its copies from it in the same cycle. The read
       address takes the same way into each unit's read multiplexer. The
       path crosses the whole domain and starts 966 of the 1,310 failing
       ``clk_dsp`` endpoints and all 19 failing ``rx_clk`` endpoints of
       seed 1.
     - Each copy of ``cfg_fanout`` registers the voted access and one
       write strobe per unit in ``F_ACCESS``. Writes and the read address
       come from those registers in ``F_STROBE``, reads are strobed in
       ``F_DATA`` and captured in ``F_CAPTURE``, and a unit with a deep
       read multiplexer registers its voted read address first.
     - test-ctrl-smoke, test-ctrl-crossings and its selftest, the unit
       tests, test-top-short (writes land within 16 cycles of a domain
       reset), test-top-inject, and each unit out of context
     - fixed in the RTL (these tests pass, test-top-short lands the
       writes 9, 7 and 10 far cycles after the dsp, loop and rx resets);
       not routed in the whole image
   * - V15
     - moderate
     - Proposed change, as V13. A crossing FIFO computes its full flag
       through the OR of five flush terms, ready, the push, the pointer
       increment, its gray code and the compare. The worst ``clk_dsp``
       path of seed 1 runs that way from ``write_flush.rst_q`` with
       10.11 ns of routing against 8.33 ns.
     - ``afifo_flush`` keeps its registered flush terms in one flop, and
       the full and empty flags are computed for both outcomes of the push
       or pop and selected by it. Both are exact, and the flush delays of
       V4 do not change.
     - test-common-afifo and test-common-afifo-block unchanged,
       test-crossings, the down-converter out of context
     - fixed in the RTL (test-common-afifo, -block and test-xinit-afifo
       pass, and the new FIFO matched the old one cycle by cycle under
       random traffic and resets); not routed in the whole image
   * - V16
     - moderate
     - Proposed change, as V13. One register drives each datapath reset and
       one synchronizer each copy reset, up to 971 loads
       (``g_mod[n].up.datapath_rst``) and 686 (``rst_tmr_dsp``). On seed 1
       ``rst_tmr_dsp`` has 8.14 ns of routing against 8.33 ns, and
       ``rst_tmr_loop`` 8.00 ns against 11.11 ns.
     - A reset or registered clear over 64 loads is driven by a root and
       kept leaf registers, one per block of at most 64 loads. The leaves
       of a copy reset are kept cells named ``tmr_copy<k>`` fed by that
       copy's own synchronizer (R2). A port's ready is gated by the leaf
       that resets the logic behind it. A datapath leaf is single
       datapath state, so an upset costs at most the frame in flight, and
       a copy leaf clears only its own copy. The tree adds one cycle to
       each reset, and V4's delay grows by it.
     - The reset tests unchanged (test-common-tmr, test-common-afifo,
       test-top-short, test-relock, test-x-check), test-top-inject with
       the new copy leaves, the unit benches in Verilator with unknown
       initial values on several seeds, and ``make pack``
     - partly built: every dsp and loop unit takes its own leaf of each
       copy reset (test-reset-tree, test-top-inject flips the leaves);
       the datapath reset trees are not built, because their nets did not
       fail (3 to 7 ns of routing); not routed in the whole image
   * - V17
     - moderate
     - Review of the proposed change (V13 to V16). With a one-cycle tree and
       ready gated by the leaf alone, a word offered in the cycle in which
       the root asserts is taken into logic that the leaf clears a cycle
       later. A demodulator reset written at cycle w today closes
       ``in_ready`` from w+1 and clears the datapath from w+3, so a word
       offered at w+1 is taken after the reset, as the model's reset at
       the write expects. The same holds for a FIFO side and the bridge
       far side.
     - A port's ready is low while the root or the leaf of its logic is
       asserted, so it falls with the root and rises after the leaf
       releases (specification, Resets, Proposed change, Ports and ready).
     - test-demod-rtl reset cases and test-common-afifo unchanged, once a
       tree is built
     - designed in, no datapath tree built
   * - V18
     - moderate
     - Review of the proposed change. A split copy reset whose leaves feed
       the unit registers while the bridge far side stays on the
       synchronizer output releases the far side a cycle early, so an
       access in the first far cycle after the reset is strobed while all
       three copies of its register are still in reset, and the write is
       lost without an error. The same with a datapath reset where one
       block stays on the root.
     - Every load of a split reset goes through a leaf of the same depth,
       the far side and the FIFO sides included. A netlist check fails
       when a root or synchronizer output of a split reset drives anything
       but its leaves and ready gates, or when a tree has fewer leaves
       than planned, and a selftest plants one direct load.
     - the netlist check and its selftest, and test-top-short's access in
       the first cycles after each domain reset
     - fixed for the copy resets: test-reset-tree and its selftest pass,
       every load of rst_tmr_dsp and rst_tmr_loop is one of 12 and 14
       leaves per copy
   * - V19
     - moderate
     - Review of the proposed change. The per-copy synchronizers of a far
       domain may release copy 0 a cycle before copies 1 and 2. If the far
       side loaded ``F_ACCESS`` then, copy 0 would take the write and
       copies 1 and 2, still in reset, would not, and the vote would keep
       the old value.
     - No change needed. Each copy of the far side steps on the vote of
       the three phase copies and of the three request synchronizers, and
       a copy in reset holds ``F_IDLE`` and a low request, so no access
       starts until two copies have left reset, and the write reaches at
       least two copies of its register.
     - test-ctrl-bridge with copy 0 of the far side released one far
       cycle before copies 1 and 2 and a write waiting, read back after
       the release
     - passes (test-ctrl-bridge, 1,030 passed; a far side stepping on
       copy 0 alone, tried by hand, lost 39 of 41 writes released three
       cycles apart)
   * - V20
     - minor
     - Review of the proposed change. A tree moves reset latencies that the
       documents state: the demodulator's reset from the third cycle after
       the write, the FIFO bound of two far-side and three near-side cycles
       (V4), and the landing of a write after a domain reset.
     - Each statement changes in the commit that builds the tree for it,
       together with the test that checks it.
     - the tests named with each statement
     - part 1 moved the landing by one far cycle, stated in
       ``doc/units/ctrl.rst`` and within the 16 cycles of test-top-short;
       the copy reset leaves release the domain's triplicated state one
       cycle later, inside the same limit
   * - V21
     - minor
     - Review of the proposed change. The scope of the check for sets and
       resets from logic was not stated.
     - LSR nets driven by logic that reach at most four flops, in the rx,
       dsp and loop domains. Control meets its clock with 27 MHz to spare,
       and larger nets would cost a LUT input per flop if moved into D.
       Moving all 11,677 such flops into D packed to 85,286 logic cells.
     - test-lsr-small and its selftest, which plants one such flop
     - test-lsr-small and selftest-lsr-small pass
   * - V22
     - serious
     - Two RAMs whose contents outlive a frame had no SECDED. The
       demodulator's cosine and sine table sits in one DP16KD per
       demodulator for as long as the image runs, so one upset there
       derotates every symbol that uses the entry wrongly until the device
       is configured again. The control domain's event and ECC counts sit
       in one DP16KD until reset, so one upset changes a count for good.
     - The cosine table is an ``ecc_ram`` whose initial contents are the
       encoded table, swept every 91 us through its second port. The count
       bank stores 7 check bits per word, and its sweep rewrites every word
       corrected at every visit, with its write address and flag from
       voted copies. Both count their findings (demodulator ``ECC``,
       ``COUNT_ECC``).
     - test-demod-rtl (400 table flips during a DQPSK run),
       test-demod-table-init (synthesized initial values), test-ctrl-smoke
       and test-ctrl-upsets (count bank flips), test-top-inject
     - fixed (these tests pass)
   * - V23
     - moderate
     - The routed crossing check of the third full-size run passed every
       gray and held bus against 83.333 ns. The run had routed a placed
       netlist whose global clock nets had lost their constraints, so
       nextpnr timed them at its default 12 MHz and the check took its
       periods from that timing. A gray pointer with 9 ns of skew between
       dsp and loop would have passed. The check also bounded only the skew
       of a held bus, so a bus whose bits all arrive late passed, and it
       did not measure the distributed RAM word that a FIFO's read register
       captures.
     - The check takes the planned period of a clock wherever the routed
       constraint is looser. A held bus and a FIFO RAM word must settle
       within one destination period, which leaves the second of the two
       destination edges before their capture for the synchronizer to
       resolve (``doc/clocks_resets.rst``). A RAM read through logic fails.
     - selftest-crossings (loose constraint, held settle time, RAM settle
       time and RAM read through logic plants), and the check of the routed
       image in runs/signoff_checks.rst
     - fixed (selftest-crossings passes; the routed image of 6f4d0d1 passes
       every bound with at least 63 % of the period to spare)
   * - V24
     - serious
     - Data pair 2 slips one bit late in mid-traffic. The PN-9 check is
       self-synchronizing and each pair could start at any state, so the
       slipped pair passes it, and the delay line spans less than a bit, so
       training cannot move the pair back. The port stayed trusted and
       45,797 words that were never sent reached the down-converters
       (test-top-slip at 6a29c8e).
     - The transceiver's test mode is taken to drive one PN-9 sequence on
       all data pairs in step (assumed). Training aligns each pair to the
       majority of the six and takes the word at that lag, and the PN check
       compares every pair with the majority at its lag. In traffic the port
       counts rails whose bits 11 and 10 differ over 256-word windows, and
       two windows in a row with a quarter of such words drop trust and
       request a relock through the clock monitor. Early slips and slips of
       pairs 0 and 3 are left to the next training.
     - test-top-slip (detection within 24 us, no unsent word after it,
       relock, frames equal to the model), test-sample-port-slip,
       test-sample-port-skew, selftest-io (a 0-bit slip and pairs with
       their own PN states)
     - fixed (these tests pass at 8e63494; the slip was found 16 us after
       it, 507 unsent words reached the down-converters before and none
       after)
   * - V25
     - serious
     - The data clock stops for 100 us in mid-traffic. The hold reaches a
       demodulator only with a word taken while it is high, and no word
       arrives from the loss until the port is trusted, when the hold has
       already fallen. All eight demodulators resumed their old loops and
       gave their first soft bit after the relock with lock set.
     - The rising hold raises the loop-domain unit reset of every
       demodulator for one cycle, after the hold's voter, so the
       demodulators restart from their reset state and reacquire once
       released. No triplicated register is added.
     - test-top-lostclk, test-top-lostclk-long (first soft bit after the
       hold unlocked, locked again within 547 us of the relock)
     - fixed (at 710745a the eight demodulators locked again 26 to 213 us
       after the relock in test-top-lostclk and 46 to 264 us after it in
       test-top-lostclk-long)
   * - V26
     - serious
     - The loss is declared while RS422 outputs 0, 1 and 2 send frames. The
       outputs stopped at once, after 44, 41 and 42 of 106 bits, so three
       partial frames reached the avionics.
     - An output finishes the frame on its line and then stays quiet. A
       frame not yet on the line is dropped whole. The same rule covers a
       dip of the PN check.
     - test-top-lostclk (stop as output 1 starts a frame, each output
       allowed exactly the bits left of its frame, planted one bit short in
       selftest-top-lostclk), test-ctrl-smoke (clock loss and PN check dip)
     - fixed (test-top-lostclk at 710745a: 0 frames cut)
   * - A1
     - serious
     - Proposal, control domain. The telecommand offer words, the RS422
       serializers' data bits, the executor's address and data and the SPI
       shift register are made single, as frame data in flight. A word
       leaves its last CRC check when its second read makes it valid in
       the offer register, and the RS422 outputs send the payload without
       its CRC, so a flip there reaches the avionics as a wrong bit that
       nothing flags. In a command frame the same flip changes a register
       write, and in the SPI shift register it writes a wrong value into a
       transceiver register. On the telemetry side a single data bit ahead
       of the CRC would enter the word and the CRC alike and pass the
       check at the ground.
     - Not built. These registers stay triplicated. The frame data that
       lies ahead of a CRC check or under the maintenance checksum, and
       feeds the word and the check from separate registers, was already
       single, so the proposal leaves nothing else to move.
     - test-ctrl-upsets and selftest-ctrl-upsets (a flip of an offered
       word and of the SPI shift register in all three copies is found as
       an escape)
     - closed, the protection is unchanged
   * - A4
     - serious
     - Proposal, control domain. One triplicated scrubber serves the four
       frame RAMs in turn instead of one each. A scrub reads word w of RAM 2
       and finds a single error, and the telecommand buffer of RAM 2
       writes w on port A two cycles later. The scrubber must see that
       write and not the writes to w in RAMs 0, 1 and 3, which go on at
       the same time, or the stale corrected word is written over the new
       one. A copy whose RAM number is upset compares against the wrong
       RAM, and a single RAM number after a voter would send a write-back
       into another RAM. A telemetry buffer that keeps port B busy now
       holds the scrub of all four RAMs, and every RAM is visited four
       times less often.
     - The RAM number is the top of the scrub address, held and stepped in
       each copy like the word address, so a sweep of RAM 0 runs into RAM
       1. The ports of the RAM being scrubbed are selected by the voted RAM
       number and sampled by each copy as before, so the cancel and the
       busy hold work as on a RAM of its own. Each RAM takes its write-back
       from the direct vote of the three offers and the direct vote of
       the RAM number, with no register after the voters. Every RAM is
       swept in 20,480 cycles (341 us at 60 MHz) while port B is idle, and
       a telemetry buffer takes port B for a few cycles per word, so the
       10 ms limit holds.
     - test-common-ecc-ram-shared (a write on either port of each of the
       four RAMs at every step from the scrub read to the write-back,
       planted as a write that bypasses the ports in selftest-common),
       test-ctrl-upsets, test-top-inject
     - fixed (test-common-ecc-ram-shared, test-ctrl-upsets and
       test-top-inject pass at 24abfed)
   * - P1
     - serious
     - Floorplan, first form. Fixing the control domain's block RAMs in row
       82 pulled the control logic to the bottom rows, far from its pins,
       the decoders and the frame FIFOs, and with it the bridges' far-side
       capture flops and the datapath reset registers. On the netlist of
       1f9deb9, seed 1, the placer estimate of ``clk_ctrl`` fell from 77.73
       to 54.89 MHz, and the routed critical path ran from the control
       reset through a frame FIFO's flush to its empty flag across about 40
       rows twice.
     - The control domain and the FIFOs keep no fixed site.
     - runs/modem_full.rst, fourth run, and the routed runs of the image
       with the fixed floorplan
     - fixed in flow/floorplan.py; routed runs in runs/modem_full.rst
   * - P2
     - moderate
     - Floorplan, first form. Each decoder holds 8 block RAMs, not 7, and row
       10 is full, so one more multiplier in a decoder or modulator stops
       the pre-place script, which CI never runs, and the fault first shows
       in a full-size run.
     - ``test-floorplan`` replays the allocation on the synthesized image
       in CI and fails on a unit that does not fit, is missing or renamed.
       The floorplan document states the spare sites.
     - test-floorplan, selftest-floorplan (a planted modulator multiplier
       and a renamed unit)
     - fixed
   * - P3
     - moderate
     - Floorplan, first form. Sites taken from the middle of each range put
       the down-converter between the demodulator's multipliers, so every
       demodulator spanned 22 columns, and eight DSP blocks held
       multipliers of two clocks. nextpnr-ecp5 refuses a DSP block with
       more than four distinct clock, enable and reset nets once its
       multipliers are registered.
     - Each unit takes the next sites from its group's start column, so a
       demodulator and its down-converter take three adjacent DSP blocks
       and share one. The script checks each bound site's legality.
     - the pre-place script's legality check in every full-size run
     - fixed
   * - P4
     - minor
     - The floorplan's first record gave wirelength only and one seed.
     - The record gives the placer estimates and the routed figures, and
       the image is run on four seeds with the floorplan.
     - runs/modem_full.rst
     - open until the four-seed run is recorded
   * - P5
     - minor
     - The first script sorted units by name where its comment said by
       spare sites, skipped unknown units in silence, and gave no word in
       out-of-context runs.
     - The allocation order is the written one, a unit with blocks but no
       place and a missing unit are errors, and a design without the fixed
       units prints that nothing was fixed.
     - test-floorplan and its selftest
     - fixed
   * - A2
     - minor
     - Proposal. ``cfg_reg`` and ``cfg_pulse`` give the datapath a register
       of copy 0's vote in place of a fourth voter over the three votes.
       Cases worked: a flip in any copy leaves copy 0's vote at the
       majority, as the fourth voter did; a flip in the datapath register
       lasts one cycle, as before, since it reloads every cycle; the path
       from the copies through copy 0's voter to the register is one cycle,
       as before, and copy 0's voter lies within one tile of every
       consumer because the bands interleave tile by tile. No failing case
       was found. The voter was redundant, and it cost one LUT a bit
       (about 440 logic cells over the eight demodulators).
     - built as proposed
     - test-top-inject, test-common-tmr, test-demod-rtl
     - fixed
   * - A3
     - minor
     - Proposal. A setting that only the datapath and the read-back use is
       held in ``tmr_setting``: a write takes every copy to its reset value
       through the flop's synchronous set/reset and stages the data, and
       the next cycle each copy loads its vote combined with the staged
       data, one LUT4 a bit and copy against two. Cases worked, one upset
       each: a copy flop; a staged flop at rest; a write strobe lost or
       added in one copy; a flip in the cycle after a write, when all three
       copies hold the reset value and the data sits in the three staged
       flops. In each the vote of the three next values, which the
       datapath register takes, is unchanged. Logic that reads the copies
       themselves would see the reset value for the cycle after a write, so
       the cell has no per-copy output.
     - built as proposed, with its single-upset table in the common cells
       chapter
     - test-top-inject, test-demod-rtl, test-ddc, test-mod-inject
     - fixed
