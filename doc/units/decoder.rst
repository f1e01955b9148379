Decoder
=======

A decoder serves one carrier. It takes the soft bits of that carrier from
both antennas' demodulators, pairs the two antennas' symbols, adds them
weighted by branch amplitude and searches the frame marker on the combined
stream. After the marker it writes the frame's coded bits into a
double-buffered SECDED deinterleaver, and while the next frame arrives it
decodes the previous one with a soft Viterbi decoder, traces the whole frame
back, derandomizes it and checks its CRC. CRC-good frames that are not fill
frames leave as the 16-bit frame word stream. Four decoders run in the loop
domain at 90 MHz, decoder c taking demodulators c (antenna 0, prefix
``a_``) and c + 4 (antenna 1, prefix ``b_``).

The bit-exact model is ``modem::Decoder`` in
``model/include/modem/decoder.hpp`` with the Viterbi model in
``model/include/modem/viterbi.hpp``. The top module is ``decoder`` in
``rtl/dec/decoder.sv``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``
     - 1
     - in
     - loop clock, 90 MHz
   * - ``rst_tmr``
     - 3
     - in
     - per-copy resets of the triplicated state
   * - ``rst``
     - 1
     - in
     - datapath reset, synchronous
   * - ``cfg_wr``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rd``, ``cfg_rdata``
     - 3, 3 x 8, 3 x 32, 1, 32
     - in, in, in, in, out
     - register port of the unit's block
   * - ``a_sb_valid``, ``a_sb_first``
     - 1, 1
     - in
     - one soft bit, first bit of a symbol
   * - ``a_sb_value``
     - 8, signed
     - in
     - soft bit, positive for bit 0, -127 to +127
   * - ``a_sb_index``
     - 16
     - in
     - sample index of the symbol strobe
   * - ``a_sb_amp``
     - 12
     - in
     - branch amplitude, taken with the first bit
   * - ``a_sb_lock``
     - 1
     - in
     - demodulator lock
   * - ``a_sb_skip``
     - 1
     - in
     - samples were lost ahead of this strobe, taken with the first bit
   * - ``b_sb_*``
     - as ``a_sb_*``
     - in
     - antenna 1
   * - ``fr_valid``, ``fr_ready``
     - 1, 1
     - out, in
     - frame word handshake
   * - ``fr_data``
     - 16
     - out
     - frame word
   * - ``fr_last``
     - 1
     - out
     - set on the CRC word

The soft-bit inputs and the frame outputs are registered at the decoder's
edge. ``fr_valid`` is low while the decoder is in reset.

Pairing and combining
---------------------

Each antenna has a branch that is usable when its enable bit in
``CONTROL`` is set, its ``sb_lock`` is high and it is not faint, all
registered. A branch that is not usable is flushed every cycle and takes no
soft bits. A usable branch assembles a symbol from the bit flagged
``sb_first`` and the next b - 1 soft bits, where b is the bits-per-symbol
field. A new ``sb_first`` restarts the symbol, and bits beyond b are
ignored. The index, amplitude and skip flag are taken with the first bit.
A complete symbol enters the branch's queue of four. If the queue is full
the symbol is lost and ``SYMBOLS_LOST`` counts it. Each bit is written
straight into its slot of one of eight entries in a block RAM, together
with the amplitude that came with it, and the entry joins the queue when
its symbol completes. The index and skip flag of each entry are kept in a
LUT RAM. The combiner takes the amplitude from slot 0 and each bit of
a chosen entry from its slot. A chosen entry stays in the RAM while it is
combined, and the queue never holds more than four entries, so neither a
new symbol nor a flush can reach it.

The block RAM's read is registered and followed by a fabric register, so
the combiner addresses each word two cycles before it uses it. The head's
slot 0 is read in every idle cycle and in the cycle of a symbol's last bit,
then the held entry's slot 1 in the weighing cycle and its slot k + 2 in the
cycle of bit k. The choices and the combined values therefore come in the
same cycles as they did from the LUT RAM.

The combiner keeps the amplitude of every first bit of each antenna,
whether its branch is usable or not. A branch becomes faint when its latest
amplitude is below the other branch's latest amplitude shifted right by 4,
and stops being faint when it reaches the other's shifted right by 3. Only
an enabled, locked other branch counts, so a branch is never faint while
the other is disabled or unlocked. A demodulator whose signal goes keeps
its lock for about 1,500 symbols, but its amplitude average (time constant
16 symbols) falls by 16 in about 43 symbols, so its branch is flushed that
soon. Such a branch already had a weight of 0, so the faint rule costs no
combining gain, and a dead antenna leaves the other one alone as if the
dead one were disabled.

The pairing sequencer chooses in an idle cycle, then spends one cycle on
the weights and one cycle per bit, so it chooses again b + 2 cycles later.
A head can also be dropped, that is popped without being combined, which
takes the idle cycle only. In an idle cycle the sequencer looks at the
queue heads and makes exactly one of these choices:

.. list-table::
   :header-rows: 1

   * - Heads
     - Choice
   * - a head changed at the last clock edge
     - none in this cycle
   * - both present, d = (index A - index B) mod 65,536 read as signed, -1 <= d <= 1
     - pair A and B
   * - both present, d = +2, and the later branch is A or not yet known
     - pair A and B
   * - both present, d = -2, and the later branch is B or not yet known
     - pair A and B
   * - both present, any other d < 0
     - A's head unpaired
   * - both present, any other d > 0
     - B's head unpaired
   * - A only, and B not usable or A's queue holds 3 or more
     - A's head unpaired
   * - B only, and A not usable or B's queue holds 3 or more
     - B's head unpaired

Symbols are 4 index steps apart, so at d = +2 or -2 the two neighbours of
a symbol in the other branch are equally near. The combiner resolves this
with the later branch, which every pair at d = +1 or +2 sets to A and every
pair at d = -1 or -2 sets to B, and which a datapath reset makes unknown.

While both branches carry the signal, the content of a strobe is set by
its time, so every strobe of one branch has a partner within 2 index steps
in a continuous other branch. An unpaired head therefore either carries a
symbol that the other branch missed, and is combined alone, or repeats a
symbol that has already been combined, and is dropped. This happens when a
branch's strobes drift by half a symbol or more, for instance while its
timing loop pulls in again after lost samples or wanders without a
signal. The combiner keeps the index of the last head consumed (paired,
alone or dropped) from each branch. The memory of a branch is lost while
the branch is not usable and when the other branch's head is consumed
while this branch is empty, because its next head then follows a stretch
that it did not deliver. With e the index of the unpaired head less the
last index consumed from the other branch, on the low 8 index bits read as
signed, the head is handled as follows:

.. list-table::
   :header-rows: 1

   * - Other branch
     - Unpaired head
   * - not usable
     - alone
   * - usable, memory lost
     - alone
   * - usable, e >= 3
     - alone
   * - usable, e = 2, and the later branch is the other one or unknown, or
       the head's branch is protected
     - alone
   * - usable, any other e
     - dropped

With one branch continuous, these rules give the combined stream exactly
that branch's symbols, whatever the other branch's strobes do. While the
memory holds, e stays within a few symbols, so 8 bits suffice. A branch
that stops delivering is passed over empty and loses its memory, and e
beyond 127 needs a pause of both branches, whose skip flags send the frame
sync to search anyway. At e = 2 the later branch decides, except that a
protected branch never loses a head there.

A branch rejoins when it loses its memory or when a head with the skip flag
is consumed from it, and it stays rejoined until a pair at d = -1, 0 or +1.
While exactly one branch has rejoined, the other one is protected.
Otherwise the branch with the larger latest amplitude is protected, and at
equal amplitudes neither is. A branch that comes back after a reset or lost
samples often has its strobes near half a symbol off, so its first pair at
d = +2 or -2 follows a later branch that was set before the loss and may be
wrong. The turn that mends it must then charge the rejoined branch, because
the other branch carried the stream meanwhile. A silent branch that is
still locked gives random signs, which can turn the later branch (see
below) before the branch turns faint, and the good, stronger branch must
then keep every symbol. The protected flag is registered from the rejoin
flags and the amplitudes. A rejoin flag changes only with a pop, after
which no choice is made in the next cycle, or while its branch is not
usable, when no choice reads the flag, so the flag is never read a cycle
late.

The later branch can itself be wrong, after a reset between the two copies
of a symbol or after an upset. For every 16 pairs at d = +2 or -2 the
combiner counts the bits whose signs differ between A and B, and if 6 b or
more of the 16 b bits differ it turns the later branch. The signs are
compared one bit per cycle as the bits are combined, and the window closes
on the last bit of its 16th pair, before the next choice. A correct pairing
differs in about 2p of its bits, where p is the bit error rate of one
branch, while a pairing one symbol off differs in half of them. The pairing
therefore recovers within a few windows, well inside one frame. The table
gives the chance that one window leaves a wrong pairing in place and that
it turns a correct one.

.. list-table::
   :header-rows: 1

   * - Bits per symbol
     - Wrong pairing kept
     - Correct pairing turned, p = 5 %
     - Correct pairing turned, p = 10 %
   * - 1
     - 0.11
     - 2.5e-3
     - 0.053
   * - 2
     - 0.055
     - 2.0e-5
     - 7.3e-3
   * - 3
     - 0.030
     - 1.7e-7
     - 1.1e-3

Pairs at d = 0, +1 or -1 are never checked, because the strobes are then
less than half a symbol apart and the pairing is unambiguous. A turn moves
one branch by a symbol against the other, so the combined stream loses or
gains one symbol at a turn. The unpaired head at the turn is taken alone
when its branch is protected and dropped otherwise, so the stream keeps the
count of the protected branch. At equal amplitudes with neither branch
rejoined the unpaired head is dropped, so a correct pairing turned by
chance and turned back costs one symbol.

The weights come from the larger amplitude m of the chosen heads (a branch
that is not chosen counts as zero). With p the position of the highest set
bit of m (0 when m is 0), the shift is s = max(0, p - 3), and each weight is
the chosen branch's amplitude shifted right by s, a 4-bit unsigned value.
Each weight is formed in a MULT18X18D block as bits 11 to 8 of the
amplitude times 2^(8 - s).
Each bit i of the symbol is then combined as

    y_i = clamp(floor((v_A,i w_A + v_B,i w_B + r) / 2^k), -7, +7)

where k is the ``SCALE`` register, r = 2^(k-1) for k > 0 and 0 for k = 0,
and a branch that is not chosen contributes zero. The sum fits 13 bits and
the result is a 4-bit two's complement value. Each product is formed in a
MULT18X18D block. A third block multiplies the sum by 2^(13 - k), or by 0
for k of 14 or 15, so that the product's bits 16 to 12 hold 2 S >> k and the
rounding takes the 5-bit window through a table. The value saturates when
any bit above the window differs from the sign.

Marker search and frame sync
----------------------------

Combined symbols enter an 8-symbol FIFO and are processed one at a time in
38 + b cycles, inside the 45 cycles of a symbol at 2 Msym/s. Each symbol
is added to a history of the last 32 symbols, and the window of those 32
symbols is compared with the marker. With j = 0 the oldest symbol, y(j, i)
its bit i and s(j, i) = +1 when bit j b + i of the marker
0x97C7DD627016DAE921B74707 (most significant bit first) is 0 and -1 when it
is 1, the search forms

    C = sum over j = 0..31 and i = 0..b-1 of s(j, i) y(j, i)

    E = sum over the same j and i of abs(y(j, i))

    D = (E - C) / 2

so E is the soft magnitude of the window and D the part of it whose sign
disagrees with the marker. C lies in -672 to +672, E and D in 0 to 672. The
window is valid once 32 symbols have arrived since reset or since the last
flagged symbol (see below), which is not counted. A valid window
passes at setting s (0 to 3) when

    E >= 32 and D 2^(s+1) <= E,

which is C >= (1 - 2^-s) E. E and D are formed afresh from the history for
every symbol, in the same pass as C, so they cost no cycles. Each cycle adds
one symbol's magnitudes to E and its disagreeing magnitudes to D, and each
of the two sums is formed in a MULT18X18D block, with the three magnitudes
five bits apart in one factor and the three flags five bits apart in reverse
order in the other, so that the sum is the product's bits 14 to 10. An upset in
them lasts one symbol, where a sum kept from symbol to symbol would carry
it for good. The floor on E keeps a window of zero soft values from passing
at every setting.

.. list-table::
   :header-rows: 1

   * - State
     - On each symbol
   * - search
     - if the window passes at the ``ACQUIRE`` setting, the next symbol
       starts a frame (``ACQUISITIONS`` counts it)
   * - data
     - the symbol's b bits are written to the deinterleaver. After 36 R / b
       data symbols the frame is handed to the Viterbi decoder and the state
       becomes marker.
   * - marker
     - on the 32nd symbol, if the window passes at the ``FLYWHEEL`` setting,
       the next symbol starts a frame and the miss count clears. Otherwise,
       if the miss count has reached the miss limit, sync is lost
       (``SYNC_LOSSES``) and the state returns to search, else the miss
       count rises and the next frame is taken where it is expected.

``CORRELATION`` holds C of the last acquisition or marker check.

When symbols are missing from every branch, the count of a frame in
flight no longer matches the stream. The combiner therefore flags a symbol
it chooses in two cases: after any cycle in which neither branch was
usable since the last chosen symbol, and when every branch with a head
(the chosen ones among them) carries the skip flag on it, so that samples
were lost ahead of it on both antennas, as after a dsp reset or a stop of
the data clock below the loss threshold. If the flagged symbol finds the
sync in the data or marker state, the state returns to search at once
(``SYNC_LOSSES`` counts it) and the frame in flight is dropped without being
decoded. In every state a flagged symbol empties the window, so the search
judges only windows of 32 symbols that all arrived after it. A window that
still held the symbols before the flag could pass on a marker that the
missing samples have cut and start the frame one or two symbols off. A lone
branch whose demodulator loses lock, or which loses samples, thus costs the
frame in flight and the frames that start while its demodulator locks or
pulls in again, where the flywheel alone kept the old count through three
marker checks and failed three frames. A branch that drops
or loses samples while the other stays usable sets no flag, because the
other branch carries every symbol.

The sync searches again rather than continuing at the right place. The
number of symbols lost follows from the index jump only to within one,
because both timing loops pull in again from a phase moved by the jump, and
a count one off would cost the three frames that the flag avoids.

The rule compares the marker's agreement with the level of the same window,
so it does not depend on the soft-value scale. A fixed threshold fails both
ways. At 1 bit per symbol with soft values saturated at 7, C >= 96 passes
1.0 % of random data windows, so a search acquires on data long before it
meets a marker. At 2 bits per symbol with soft values near 2, E is about
128, and a threshold of 192 never passes a marker. In the DS-DQPSK chain at
7.5 dB Eb/N0, C >= 192 missed 384 of 397 markers, and setting 2 missed
none. Note that the float twin's soft values are not clipped, and the rule
treats them alike.

For random data whose soft values all have the same magnitude, the number
of disagreeing bits in a window is binomial with 32 b trials and one half,
and a window passes at setting s when at most 32 b / 2^(s+1) of them
disagree. The table gives the chance that one data window passes, and the
chance that a search acquires on data within one frame of R = 59 rows
(36 R / b data windows). Windows with unequal magnitudes pass more often.
On the combined stream of the CPFSK chain at 9 to 13 dB Eb/N0, 1.5e-5 to
7.9e-5 of the data windows passed at setting 2, against 9.7e-6 in the
table. At setting 3 none of 2.4 million passed in the fixed model and 2 of
1.1 million (1.9e-6) in the float twin, so a search acquires on data within
a frame with about 4e-3.

.. list-table::
   :header-rows: 1

   * - b
     - Setting
     - Disagreeing bits allowed
     - Per data window
     - Per frame in search
   * - 1
     - 1, 2, 3
     - 8, 4, 2
     - 3.5e-3, 9.7e-6, 1.2e-7
     - 1.0, 0.020, 2.6e-4
   * - 2
     - 1, 2, 3
     - 16, 8, 4
     - 3.9e-5, 2.8e-10, 3.7e-14
     - 0.040, 3.0e-7, 3.9e-11
   * - 3
     - 1, 2, 3
     - 24, 12, 6
     - 4.8e-7, 9.2e-15, 1.3e-20
     - 3.4e-4, 6.5e-12, 8.9e-18

Use ``ACQUIRE`` 3 at 1 bit per symbol and 2 at 2 and 3 bits per symbol, and
``FLYWHEEL`` 1 in every mode. A marker check is made once per frame, where
setting 1 passes a data window after a false acquisition with at most
3.5e-3, so a false frame sync is lost within the miss limit. The search is
entered only at start-up and after a sync loss, and at the settings above
a false acquisition costs a frame in about 250 searches at most, so the
first frame is handed on without waiting for the next marker. Setting 3
misses some true markers near the CPFSK 1e-5 point (15 of 1,095 at 9 and
10 dB Eb/N0 in both policies), which delays an acquisition by a frame.
Setting 1 missed none of about 2,900 markers in the chain runs above.

Deinterleaver
-------------

Coded bit t of a frame (in transmitted order) is stored as soft value t mod
3 of word t div 3, three 4-bit values per 12-bit word, at bits 4 (t mod 3)
+ 3 down to 4 (t mod 3). Each word carries 6 SECDED check bits in an
18-bit word of the ``ecc_ram`` wrapper. A frame takes 12 R words, at most
708. Buffer 0 starts at word 0 and buffer 1 at word 1,024, so the two
buffers fill two EBR of 1,024 x 18. A frame is written into one buffer
while the previous frame is decoded from the other, so a word lives for
about 1.6 frame periods, which is why it is protected. Writes use port A,
with the write enable and address driven directly by a voter of the
triplicated writer state. The Viterbi decoder reads port B, and the
scrubber uses the cycles in which port B is idle. Port B never writes, so
the RAM is built without the scrubber's port B write compare. The scrubber
visits one word every 6 cycles, the shortest interval of the ``ecc_ram``
scrubber with its RAM output register, so it sweeps the 2,048 words in
12,288 cycles (137 us) when port B is idle, and in well under 10 ms in
every case. The data state of the frame sync ends on the writer's count,
after the symbol whose bits complete word 12 R - 1.

The Viterbi decoder reads coded bit k = 36 row + column in the order of k,
from t = column R + row.

Viterbi decoder
---------------

The decoder has 64 states, K = 7, generators 171 and 133 octal. State n is
the last six input bits with the newest at bit 5, so its predecessors are
2 (n mod 32) and 2 (n mod 32) + 1 and its input bit is n div 32. The branch
metric of a step with soft inputs y0 and y1 (4-bit, positive for bit 0) and
expected code bits c0 and c1 is

    (7 - y0 if c0 = 0 else 7 + y0) + (7 - y1 if c1 = 0 else 7 + y1),

0 to 28. Path metrics are 9 bits and wrap. Candidate x is taken as smaller
than y when (x - y) mod 512 >= 256. This is exact because the spread of the
metrics stays below 256 (at most 6 x 28 = 168 after the sixth step, at most
64 + 5 x 28 = 204 before it). Each new state takes the candidate from the
odd predecessor only when it is strictly smaller, so a tie takes the even
one. Step 0 starts from metric 0 in state 0 and 64 in every other state.

The add-compare-select runs two butterflies per cycle, 16 cycles per step,
with the path metrics in four banks. State s sits in bank (s1 xor s5, s0)
at row s5..s2, and the banks alternate between two sets from step to step.
Banks 0 and 1 are always written at the same row, and so are banks 2 and 3,
so each pair is one block RAM of 18-bit words. The rows of a step are read
a cycle ahead of the butterflies that use them, through the block RAM's
read register. A row is rewritten at least eight cycles before the next
step reads it, so the RAMs need no bypass.

The hardware adds each branch metric less 14. For equal code bits that is
y0 + y1 or its negative, for unequal ones y0 - y1 or its negative, and the
two branches into a state take opposite signs, so one butterfly needs a
single signed metric and its sign. Every candidate of a step drops by the
same 14, so the comparisons and decisions are exactly those of the metrics
above. Note that the stored path metrics therefore differ from the model's
by 14 per step (modulo 512), and only the decisions can be compared. The 64 decisions of a step are stored as 16 nibbles at
RAM address 16 step + c, nibble c holding the decisions of states 2c,
2c + 1, 2c + 32 and 2c + 33 in bits 0 to 3.

The whole frame is traced back from state 0 after the 18 R steps,
including the 6 tail steps, one step per cycle. The decoded bits are
written as nibbles, bit 4n + i in bit 3 - i of nibble n, into one of two
output buffers of 512 nibbles. The decision RAM fills 5 EBR of 4,096 x 4,
and the output buffers sit in an EBR of their own, so that neither RAM
needs an address multiplexer for the other's users.

Frame check and output
----------------------

After the traceback the decoder reads the frame's 18 R - 6 information
bits once, derandomizes them with a register loaded with 0x7FFF, runs the
CRC-16 (0x1021, initial 0xFFFF) over header, payload and received CRC and
takes the frame as good when the register ends at zero. The frame type is
header bits 13 and 12 after derandomizing, and type 2 is fill.
``FRAMES_GOOD`` counts good frames, fill frames included, and
``FRAMES_BAD`` counts CRC errors.

A good frame that is not a fill frame is queued for output. Its words are
the header, the payload packed most significant bit first into
ceil(L / 16) words with the last zero-padded, and the CRC word, with
``fr_last`` on the CRC word. A stalled ``fr_ready`` holds the word. There
are two output buffers. The decoder always writes the buffer that is not
being sent, and if that buffer still holds a frame waiting to be sent, that
frame is lost and ``FRAMES_DROPPED`` counts it. A frame that completes
while the Viterbi decoder is still busy is also dropped and counted. At the
supported rates neither happens while ``fr_ready`` keeps up.

Decoding a frame of R rows takes 18 x 18 R + 13 cycles from hand-over to
the end of the check (16 per step for the add-compare-select, 1 for the
traceback, 1 for the check). For R = 59 the testbench measures 19,129
cycles, 18.01 cycles per decoded bit, which is 213 us at 90 MHz against the
shortest frame period of 370 us.

Bit-error counter
-----------------

When ``CONTROL`` bit 4 is set, the payload bits of every decoded frame
whose type is not fill feed a PRBS-15 checker, continuous across frames.
While unlocked the checker shifts received bits into its 15-bit state and
counts a run of bits that match the prediction (state bit 14 xor bit 13)
while the state is nonzero. After 32 such bits it locks. While locked it
runs free, and each bit adds one to ``BER_BITS`` and, if it differs from
the prediction, one to ``BER_ERRORS``. Every 128 locked bits, 32 or more
errors in that window unlock it. Reading ``BER_BITS`` copies the error
count into ``BER_ERRORS``, so you read ``BER_BITS`` first and then
``BER_ERRORS`` for a consistent pair.

Registers
---------

Decoder c sits at word address 0x3000 + 0x100 c. Counters wrap and are
cleared by a datapath reset or ``COMMAND`` bit 1. An unmapped offset reads
0. The scrubber's own counts clear only with the datapath and stop at
65,535, so the decoder keeps their values at a clear and ``ECC`` returns the
difference. ``BER_ERRORS`` is a copy rather than a counter and keeps its
value until ``BER_BITS`` is read again.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x00
     - ``CONTROL``
     - 0 enable A, 1 enable B, 3:2 bits per symbol, 4 BER enable, 6:5 miss
       limit
     - 0x4B
     - RW
     - bits per symbol 0 acts as 1
   * - 0x01
     - ``ROWS``
     - 5:0
     - 59
     - RW
     - interleaver rows R, values below 4 act as 4 and above 59 as 59
   * - 0x02
     - ``SCALE``
     - 3:0
     - 7
     - RW
     - combiner shift k
   * - 0x03
     - ``ACQUIRE``
     - 1:0
     - 2
     - RW
     - setting s in search, a window passes when E >= 32 and
       D 2^(s+1) <= E
   * - 0x04
     - ``FLYWHEEL``
     - 1:0
     - 1
     - RW
     - setting s at an expected marker, the same rule
   * - 0x05
     - ``COMMAND``
     - 0 datapath reset, 1 clear counters
     - 0
     - W, self-clearing
     - the reset never touches configuration
   * - 0x10
     - ``STATUS``
     - 1:0 sync state (0 search, 1 data, 2 marker), 2 PRBS lock, 3 A
       usable, 4 B usable, 5 decoding
     - 0
     - R
     -
   * - 0x11
     - ``FRAMES_GOOD``
     - 15:0
     - 0
     - R
     - good frames, fill included
   * - 0x12
     - ``FRAMES_BAD``
     - 15:0
     - 0
     - R
     - CRC errors
   * - 0x13
     - ``FRAMES_DROPPED``
     - 15:0
     - 0
     - R
     - frames lost at a full output or a busy decoder
   * - 0x14
     - ``ACQUISITIONS``
     - 15:0
     - 0
     - R
     - markers found in search
   * - 0x15
     - ``SYNC_LOSSES``
     - 15:0
     - 0
     - R
     - returns to search, after the miss limit or on a symbol flagged
       because the symbols before it are missing
   * - 0x16
     - ``SYMBOLS_LOST``
     - 15:0
     - 0
     - R
     - symbols lost at a full branch queue or symbol FIFO
   * - 0x17
     - ``BER_BITS``
     - 31:0
     - 0
     - R
     - compared payload bits
   * - 0x18
     - ``BER_ERRORS``
     - 31:0
     - 0
     - R
     - errors, copied when ``BER_BITS`` is read
   * - 0x19
     - ``ECC``
     - 15:0 corrected, 31:16 uncorrectable
     - 0
     - R
     - deinterleaver scrubber counts
   * - 0x1A
     - ``CORRELATION``
     - 31:0, signed
     - 0
     - R
     - last marker correlation

Upset protection
----------------

The configuration registers and the command strobes are triplicated
registers whose copies decode the register write themselves, each copy
once for all six offsets. The datapath registers the vote that copy 0
forms, which needs no voter of its own. The pairing sequencer, the frame
sync's phase, state and miss count, the deinterleaver writer's word, slot,
buffer and write enable, the Viterbi phase, the output buffer flags and the
PRBS lock flag are triplicated with ``tmr_reg``. While a marker arrives,
the writer's word counts its symbols, so the frame position needs no counter
of its own, and each copy finds the frame's last word from its own vote of
``ROWS``. Non-triplicated logic reads a registered vote of the next state.
The deinterleaver's write enable and address come directly from a voter of
the registered copies. The later branch with its sign check, the last
index consumed from each branch with its memory and rejoin flags, the
latest amplitudes with the faint and protected flags, the branch queues, symbol FIFO,
correlation history, window fill and step, path metrics, decision memory and output
buffers hold less than a frame and are not protected, so an upset there
costs at most the frame in flight, which its CRC flags. Those of the
combiner can drop or add a symbol. The last index and its memory flag are
read only for an unpaired head and are written again at the branch's next
pop, about one symbol later, so an upset there changes a choice only if a
head fails to pair within that symbol. An upset in a rejoin flag lasts
until the next pair within one step clears it or the next loss of memory
sets it, and one in a protected flag until the next cycle. Either changes
only which branch loses a head at a turn. An upset in a latest amplitude or a
faint flag lasts until the next first bit and can flush a branch, whose
symbols the other branch then carries. The
correlation step restarts with every symbol, and an upset in it spoils the
window of that symbol only, which at worst costs one acquisition or one
marker check. An upset in the window fill can hold the search back for at
most 32 symbols, or let it judge windows that still hold symbols from
before a flag until 32 symbols have arrived after it, which at worst costs
one acquisition.

Verification
------------

``make test-model-decoder`` runs the model test. It encodes frames with the
frame model, maps them to soft bits at 1, 2 and 3 bits per symbol, adds
noise and sign flips, and checks that every frame decodes. With antenna A
at a soft-bit amplitude of 40 and noise deviation of 35, over 60 frames of
8 rows, it compares A alone with A plus B faded by 18 dB, B dead (locked
but silent) and B unlocked, and requires each to decode no fewer frames
than A alone:

.. list-table::
   :header-rows: 1

   * - Case
     - Good frames of 60
   * - A alone
     - 37
   * - B 18 dB down
     - 39
   * - B dead
     - 37
   * - B unlocked
     - 37

It also loses the samples of two symbols inside the fourth frame, on
antenna B alone, where no sync loss and every data frame are required, and
on both antennas, where one sync loss and at most one missing data frame
are.

``make test-dec`` builds the Verilator testbench in ``tb/dec``, which drives
the RTL and the model with the same cycle-by-cycle inputs and compares the
combined soft bits, the soft values entering the Viterbi decoder, the frame
words and every counter, bit for bit. It covers 1, 2 and 3 bits per symbol
clean and with noise, flips and 30 % ``fr_ready`` stalls, the faded, dead
and unlocked branch cases, a PRBS payload with one planted error per frame,
full-size frames of 59 rows, a unit reset through ``COMMAND`` while a frame
arrives (the model restarts with the datapath, and a register read in the
first cycle after the reset must return the configuration), ``fr_ready``
held low over several frames (the delivered frames must be the model's in
order, and ``FRAMES_DROPPED`` must count the rest), antennas half a
symbol apart whose first pair is one symbol off (every data frame must
still arrive), a lone branch whose lock falls for 40 symbols inside the
second frame (one sync loss and at most one data frame missing), and the
deinterleaver with forced scrub collisions and planted single-bit upsets. The collisions put the scrubber's read of a
word one cycle ahead of and in the same cycle as the writer's write of that
word, with a single-bit error in the old word, so a
write-back that ignored the collision would overwrite new data. It also
checks that each decode stays within 20 cycles per bit.

Two cases flip bits of the correlation step, which is not triplicated. In
the data state no window is used, and 400 flips leave the run bit-exact. At
every marker check a flip halfway through the window spoils it, so each
frame must still arrive and every counter match except ``CORRELATION``. In
that run 10 flips over 7 checks cost one check, which the flywheel covered,
with no sync loss.

Two cases cover the marker rule. At 1 bit per symbol, 2,500 symbols of
random data saturated at 7 come ahead of the first marker, and the decoder
must acquire once, on that marker, and deliver every frame. The testbench
counts the windows of the same stream that C >= 96 would take (38, so the
case fails with a fixed threshold). At 2 bits per symbol with soft values
near 2 every frame must arrive, where C >= 192 takes none of the markers. ``make
selftest-dec`` shows the testbench failing against a model with the wrong
combiner scale, against a scrubber that drops its collision flag, against a
combiner whose later branch cannot turn, with ``ACQUIRE`` at setting 0
on the saturated case, with the data-state step case flipping the sign
of a symbol being written instead of the step, and with the combiner's gap
flag held clear in the lone-branch lock drop case.

The verification bench (``make test-verify-decoder``, part ``strobes``)
drives each antenna with strobes whose soft bits carry the symbol nearest
to the strobe's time, scaled down by the strobe's distance from that
symbol's centre, at frames of 4 rows. Antenna A stays clean in every case.
Every case checks the frames and counters against the model, that the RTL
and the model combine exactly one symbol per strobe of A, the number of
flagged symbols and ``SYNC_LOSSES``, and the data frames delivered. Where a
symbol is flagged, the bench also requires an acquisition after it, none
within the 32 symbols that follow it, and no rise of ``FRAMES_BAD`` after
it.

.. list-table::
   :header-rows: 1

   * - Case
     - Required
   * - B one sample late drifts 6 index steps later, then 2 earlier than
       A and back, both locked
     - no flag, every data frame
   * - B one or two samples late loses 81, 82 or 83 samples and pulls its
       timing back by 0.05 index steps per strobe
     - no flag, every data frame
   * - B, with amplitude 1,000 against A's 700 and in step with A, loses 82
       samples and comes back half a symbol off with random signs, pulling
       its timing by 0.01 index steps per strobe
     - no flag, every data frame
   * - both antennas lose 5 samples
     - one flagged symbol, one sync loss, every data frame that starts
       after the loss
   * - A alone, B unlocked, A loses 5 samples
     - as above
   * - both antennas lose 5 samples, and with them symbol 28 of a marker
       that the sync is checking
     - as above
   * - B's signal goes, its amplitude falls by 1/16 per symbol, its lock
       stays and its strobes drift 0.06 index steps per symbol
     - no flag, every data frame, B not usable within 48 symbols

On the combiner of 7766aef the drift and the loss of 81 samples two samples
late add symbols and lose 3 and 2 frames, the losses on both antennas or on
the lone antenna set no flag and lose 3 of the 7 frames after the loss, and
B stays usable for 857 symbols. On the combiner of 7210023, which
protected only the branch with the larger amplitude, the stronger B that
comes back half a symbol off turns the later branch on its random signs, A
loses a head at the turn, and the run loses 3 of the 12 frames with one
sync loss. The selftest plants clear the skip flags (``skip``) and keep the silent antenna's amplitude (``faint``). With the
amplitude kept, the silent branch turns the later branch at equal
amplitudes and the run loses 8 of 12 frames, so the faint rule is what
protects such a branch.

``make equiv-dec-combiner`` compares the combiner with its form at
7a041b7 in every output and every cycle over 4 million cycles of random
soft bits at 1, 2 and 3 bits per symbol, with random spacing, restarted
symbols, index offsets and slips, skip flags, amplitudes below 16, lock
and enable drops and datapath resets. It guards later changes of form. At
7a041b7 it saw 143,441 combined symbols, 56,275 pairs and 634 turns of the
later branch with no difference. The clears of fd296e3, moved into the D
logic of their flops, left the combiner equal to its form at def746d in
the same run, and the rejoin rule of 7a041b7 differs from that form in 9
cycles. ``make selftest-equiv-dec-combiner`` shows it failing on a
combiner that reads the heads one cycle late. It is outside CI, because it
takes the reference from the git history.

The full-size run at 1 bit per symbol of part ``full`` sends 40 random
symbols after its frame. At its branch error rate of 5.5 % the later
branch turns twice by chance and back, which costs a symbol, so without
them the frame would never complete.

The model does not follow FIFO overflows or output drops, so the testbench
keeps the symbol rate within the decoder's capacity and checks drops
against the model's frame list instead. It does not exercise a frame
completing while the Viterbi decoder is busy, a reset while a frame is
being sent, or an out-of-range register value.

Resources and timing
--------------------

``make ooc-decoder-local`` synthesizes the decoder alone with ``read_slang
--keep-hierarchy`` and the flow's synthesis commands (``doc/units/flow.rst``),
as the whole-design flow does, so the three copies of every triplicated bit
stay apart. It then places and routes the decoder out of context at 120 MHz
without the copy regions, with seed 1 unless you give ``PNR_SEED``, and
``OOC_TAG`` puts a run in a folder of its own (``make ooc-decoder-local
PNR_SEED=2 OOC_TAG=-s2`` writes ``build/dec/ooc-s2``), so that seeds can run
side by side. ``make ooc-decoder OOC_MHZ=120`` is the flow's run of the same
unit in the copy regions, with the region, crossing and hold checks.

The deinterleaver's ``ecc_ram`` runs with its RAM output register
(``PIPELINE``), which the Viterbi fetch absorbs because it waits for each
read's valid flag. Without it the RAM's output delay feeds the SECDED
decoder directly and the decoder routes at 98.7 MHz.

Logic cells count one per LUT4 and two per CCU2C. The table gives the same
flow on commit a26930b, before any area work, on commit f2eaa70 after the
first round, on commit 40c2494 after the second, on commit 97ccb17 before
the branch queues moved into block RAM, on commit 24a59bf after it, on
commit dec0085 with the path metrics in block RAM, on commit def746d
with the pairing memory, the faint rule and the skip flags, and on commit
7a041b7 with the rejoin rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - a26930b
     - f2eaa70
     - 40c2494
     - 97ccb17
     - 24a59bf
     - dec0085
     - def746d
     - 7a041b7
     - Budget
   * - Logic cells (LUT4 + 2 CCU2C)
     - 3,592
     - 3,110
     - 2,651
     - 2,663
     - 2,647
     - 2,603
     - 2,706
     - 2,732
     - 2,700 (about 2,500 in the architecture)
   * - LUT4, CCU2C
     - 2,632, 480
     - 2,334, 388
     - 1,973, 339
     - 1,979, 342
     - 1,963, 342
     - 1,919, 342
     - 1,964, 371
     - 1,990, 371
     -
   * - TRELLIS_COMB after packing
     - 4,332
     - 3,762
     - 3,227
     - 3,001
     - 2,901
     - 2,713
     - 2,828
     - 2,854
     -
   * - TRELLIS_FF
     - 1,833
     - 1,644
     - 1,610
     - 1,618
     - 1,652
     - 1,680
     - 1,732
     - 1,734
     -
   * - LUT RAM (TRELLIS_RAMW)
     - 59
     - 59
     - 55
     - 56
     - 42
     - 18
     - 20
     - 20
     -
   * - DP16KD
     - 7
     - 7
     - 8
     - 8
     - 10
     - 12
     - 12
     - 12
     - 12
   * - MULT18X18D
     - 0
     - 0
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
   * - Fmax, seed 1
     - 139.43 MHz
     - 135.96 MHz
     - 138.12 MHz
     - 140.59 MHz
     - 135.91 MHz
     - 140.41 MHz
     - 141.18 MHz
     - 136.26 MHz
     - 120 MHz
   * - Fmax, seed 2
     - 137.70 MHz
     - 140.85 MHz
     - 139.02 MHz
     - 141.10 MHz
     - 131.54 MHz
     - 138.70 MHz
     - 134.52 MHz
     - 137.10 MHz
     - 120 MHz

The packer turns each TRELLIS_DPR16X4 into six logic cells, so the flow
rule, which counts a LUT RAM as two LUT4, understates what a LUT RAM costs
in the packed image. At 24a59bf each branch keeps its soft bits and
amplitudes in one DP16KD of 20-bit words in place of seven LUT RAMs, which
takes 100 packed cells and 14 LUT RAMs out of each decoder for two block
RAMs and 34 more flip-flops, net of the 40 in the registers after the two
block RAMs. A form without those registers, read one cycle ahead, was not
kept. The block RAM's output delay of about 4.2 ns then fed the weight
logic directly, and the decoder routed at 114.27 and 105.84 MHz on seeds 1
and 2.

In the whole image of 24a59bf (``make test-fit``) the four decoders hold
168 LUT RAMs and 40 DP16KD, and the image packs to 77,684 TRELLIS_COMB of
83,640 (93 %) with 320 TRELLIS_DPR16X4 and 102 of 208 DP16KD. The image was
not placed at that commit. The 42 LUT RAMs left in each decoder are the path
metric banks (24), the marker search history and symbol FIFO (10) and the
entry indices of the two branch queues (8). The indices stay in LUT RAM,
because the pairing reads the head's index in the cycle after the head
changes and a registered read would need a bypass for a symbol completing
into an empty queue.

At dec0085 the path metric banks are two DP16KD, one for banks 0 and 1 and
one for banks 2 and 3, in place of 24 LUT RAMs. Their reads are issued a
stage ahead, so a frame's decode takes one cycle more (2,608 against
2,607 cycles for the longest decode of ``test-dec``, 18.11 cycles per
decoded bit against the 20 allowed), and the bank swap of the upper
half of a step stays one LUT level behind the read register. Out of
context this takes 188 packed cells and 24 LUT RAMs out of each decoder for
two block RAMs and 28 flip-flops. The 18 LUT RAMs left are the marker
search history and symbol FIFO (10) and the entry indices (8). The history
would fit a block RAM as well, since its read is registered, but the four
decoders' 48 block RAMs and the modulators' two leave two free sites in
block RAM row 22 of the floorplan (``doc/floorplan.rst``).

The first round's cut of 482 cells came from these changes, each bit-exact
with the model:

- The branch queues take each soft bit straight into a LUT RAM entry and
  keep a chosen entry there while it is combined, so the symbol assembly
  registers, their multiplexers and the held copies of the heads are gone.
- The combiner forms the weight shift from the two amplitudes ORed, rounds
  after a 5-bit window of 2 S shifted right by k (rounding half up by 2^k is
  halving 2 S >> k plus one), and saturates through a table.
- The add-compare-select works on the branch metric less 14 (see the Viterbi
  section), so two 5-bit sums replace four metrics and their 4:1
  selection.
- The frame's last step, information bit and payload bit are formed once
  from the row count instead of in three units, the traceback takes its
  step two cycles late from the read step, and the output buffer addresses
  are wired instead of added to a base.
- Thresholds and clamps that were carry-chain compares (the PRBS lock and
  window, the row clamp, the last bit of a symbol, the payload window of the
  check) are equalities or small tables.
- The settings decode each copy's write once for all six offsets, and the
  datapath registers the vote of copy 0.

The second round's cut of 459 cells comes from these changes, also
bit-exact:

- The frame sync triplicates 21 bits instead of 43. The correlation step
  leaves the triplicated state (see Upset protection), the phases WRITE0 to
  WRITE2 carry the bit of the symbol, the writer's word counts the marker
  symbols, and each copy registers its own frame-end flag. A datapath reset
  clears the phase, state, misses and write enable only, because word, slot
  and buffer restart at the next acquisition. This took the frame sync from
  874 to about 690 cells.
- The marker test compares D with E >> (s + 1), a ten-bit compare.
- Multiplier blocks take work that was LUT logic: the combiner's two branch
  products and its 2^(13 - k) scale, the two weights, the marker search's
  two sums per symbol and the row geometry. None of them uses the block's
  registers, so they hold no state.
- The branch RAM holds each bit at entry and slot, so the combiner reads
  the bit it needs, and the sign check counts one bit per cycle.
- The output buffers have an EBR of their own, which removes the decision
  RAM's address multiplexers.
- The head distance is classed from its upper bits, the row third of the
  Viterbi fetch is five bits, the PRBS window error count stops at 32, and
  the last payload bit is the last information bit less 16.

The table below gives what each multiplier block saves. Its figures come
from single changes, so they carry the few tens of cells by which synthesis
of the flattened top varies.

.. list-table::
   :header-rows: 1

   * - Blocks
     - Work
     - Logic cells saved
   * - 3
     - branch products and the scale by 2^(13 - k)
     - about 135
   * - 1
     - 18 R and R div 3
     - about 30
   * - 2
     - weights
     - about 35
   * - 2
     - magnitude and disagreement sums
     - about 30

The decoder's multiplier and EBR budgets move from 0 and 7 to 8 and 8, 32
of each for the four decoders, the EBR budget to 10 with the branch
queues, 40 for the four decoders, and to 12 with the path metrics, 48 for
the four decoders. The OOC summary checks both. If multiplier
blocks run short across the design, the weights and the marker sums are the
first to return to LUT logic, at about 16 cells per block.

By name prefix at 40c2494, the marker search and frame sync take about 650
cells (its triplicated next-state logic about 280, a quarter of it the
frame-end compare of each copy), the engine with the add-compare-select
about 630, the deinterleaver with its scrubber about 350, the combiner with
its branch queues about 350, the PRBS checker about 130, the output about
100, and the settings, read multiplexer and event counters about 440.
Synthesis of the flattened top varies by a few tens of cells from one
source change to the next, so figures below that are not meaningful for a
single change.

At def746d the decoder takes 2,706 cells and misses the 2,700-cell target
by 6, about 8 % above the architecture's 2,500. The same flow gives 2,608
cells, 2,718 packed, 140.77 and 141.14 MHz on commit 7348eaf, so the
pairing memory, the faint rule and the skip flags cost 98 cells and 110
packed cells, most of them in the four faint compares, the amplitude
compare and the two distances to the last consumed index. With 16-bit
distances (63def51) the decoder took 2,736 cells, and one form of the
faint compare with a selected threshold took 2,757, though its combiner
was the same size, so a change of this size moves the flattened top by
tens of cells. The
skip flag widens the entry indices to 17 bits, which takes two more LUT
RAMs. At
dec0085 the decoder met the target and stayed about 6 % above the
architecture's 2,500. The deinterleaver's cells sit in the shared
``ecc_ram``. With ``B_WRITES`` off, its port B write data still passes a
multiplexer that only its own write enable needs, up to 18 LUTs, which is
outside the decoder's files. The add-compare-select arithmetic is at its
floor for two butterflies per cycle (six 9-bit chains each). Three changes
were tried and dropped: kept hierarchy on the decoder's own units (2,776
cells against 2,717 flattened), a scrub interval of 8 (no gain), and a
single PRBS lock flag (7 cells, not worth its protection). A counter RAM with one shared adder was tried for
the six event counters in the first round and dropped, because its reads
lag an event by a few cycles and the verification bench reads the counters
right after a frame ends. The routed critical path at 40c2494 runs on seed 1
(7.24 ns) from the scale factor through its multiplier block into the
saturation, and on seed 2 (7.19 ns, 5.36 ns of it routing) from a frame
sync copy through its voter and next-state logic into the datapath vote. At
24a59bf it runs on seed 1 (7.36 ns, 4.96 ns of it routing) from a branch's
read pointer through the index LUT RAM and the head distance into the
class flop ``late_up``, and on seed 2 (7.60 ns) again from a frame sync copy
into the datapath vote. At def746d it runs on seed 1 (7.08 ns) from the
decision RAM's output into its read register, and on seed 2 (7.43 ns) from
a copy of ``ROWS`` through its voter into a frame sync copy's frame-end
flag. At 7a041b7 it runs on seed 1 (7.34 ns) again from a copy of ``ROWS``
into a frame-end flag, and on seed 2 (7.29 ns) from the scale factor
through its multiplier block into the saturation. The pairing decision is
not on either path.

At 7a041b7 the decoder takes 2,732 cells and misses the 2,700-cell target
by 32. The clears of fd296e3 in the D logic of their flops leave the
function as it was and gave 2,720 cells, 14 more than def746d, which is
within the variation of synthesis described above. The rejoin rule adds two
rejoin flags with their next-state logic and the rejoin terms of the
registered protected flags, 12 cells more in this run. ``make ooc-decoder OOC_MHZ=120``, the flow's
run in the copy regions, gives 130.89 and 133.78 MHz on seeds 1 and 2 with
the region check passed (14 copy groups, closest copies 2 tiles apart).
With the frame sync's window fill (a 5-bit count that restarts at a
flagged symbol), the decoder of 7534802 takes 2,717 cells, 17 over the
target, and runs at 142.51 MHz out of context without the regions on seed
1, and at 132.87 and 132.61 MHz on seeds 1 and 2 in the copy regions with
the region check passed.
