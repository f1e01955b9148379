Reference model
===============

The reference model is a C++17 library under ``model/``. Every unit model is a
template on a number policy, so one source gives the bit-exact model that the
RTL is checked against and its floating-point twin. Around the unit models the
library holds the frame format, a radio channel and the transmit and receive
chains, which the unit testbenches, the top-level testbench and the
bit-error-rate runs share. Everything is in namespace ``modem``. You include
headers from ``model/include`` and link ``build/model/libmodem.a``. Make
fragments get both paths from the variables ``MODEL_INC`` and ``MODEL_LIB``.

.. list-table::
   :header-rows: 1

   * - Header
     - Contents
   * - ``fixed.hpp``
     - number policies ``Fixed`` and ``Float``, conversion to RTL integers
   * - ``frame.hpp``
     - header, CRC, randomizer, encoder, interleaver, marker, frame word
       stream, command payload, PRBS-15 and the bit-error counter
   * - ``channel.hpp``
     - AWGN, carrier offset and drift, rate offset, antenna delay, gain and
       fade, sample port words
   * - ``chain.hpp``
     - per-mode unit settings, one-carrier link, four-carrier source and
       receivers
   * - ``modulator.hpp``, ``ddc.hpp``, ``demod.hpp``, ``decoder.hpp``,
       ``viterbi.hpp``
     - unit models, described in their own chapters

Number policy
-------------

A value is held as a ``double`` in both policies. In the fixed policy a value
with F fractional bits is an exact multiple of 2^-F, and the RTL integer at a
unit boundary is the value times 2^F. Each quantization point in a unit model
calls ``P::q(x, F, W, round, overflow)`` (signed) or ``P::qu`` (unsigned).

.. list-table::
   :header-rows: 1

   * - Call
     - ``Fixed``
     - ``Float``
   * - ``q``, ``qu``
     - rounds to F fractional bits (``Round::floor`` or ``Round::half_up``)
       and wraps or saturates to W bits
     - returns x
   * - tables
     - quantized
     - exact
   * - phase accumulators
     - wrap
     - wrap

``to_int(x, F)`` and ``from_int(i, F)`` convert to and from RTL integers.
Powers of two are built from the exponent field rather than with
``std::ldexp``, which took a fifth of the run time. The unit test compares the
quantizer against an ``ldexp`` reference.

Two values keep their port range in the float twin as well. The demodulator's
soft values are rounded to integers at the decoder port, and the branch
amplitude is limited to 4095, because the decoder takes both as port fields
and masks the amplitude to 12 bits.

Frame format
------------

``frame.hpp`` implements the frame of the specification bit for bit. The
functions are meant as the reference for the modulator and decoder models and
for testbenches.

.. list-table::
   :header-rows: 1

   * - Function or class
     - Result
   * - ``pack_header``, ``unpack_header``
     - 16-bit header word from virtual channel, type and sequence
   * - ``Crc16``, ``crc16``
     - CRC-16-CCITT, MSB first, initial value 0xFFFF
   * - ``Randomizer``, ``randomize``, ``derandomize``
     - RNRZ-L in its self-synchronizing form, register loaded with 0x7FFF
   * - ``Encoder``, ``encode``
     - K = 7, rate 1/2, generators 171 and 133 octal, 171 output first
   * - ``interleave``, ``deinterleave``, ``interleaver_source``
     - 36 x R block interleaver, any element type (bits or soft values)
   * - ``marker``
     - first 32, 64 or 96 marker bits
   * - ``frame_bits``, ``air_bits``
     - coded and interleaved frame, with or without the marker
   * - ``check_frame``
     - derandomized header, payload and CRC verdict from decoder output
   * - ``frame_words``, ``parse_words``
     - 16-bit frame word stream and back
   * - ``command_payload``, ``parse_command``, ``counter_newer``
     - modem command payload and the modulo-65,536 counter rule
   * - ``Prbs15``, ``PrbsChecker``
     - PRBS-15 source and the self-synchronizing bit-error counter

Three conventions are not fixed by the format itself, and the RTL must follow
them. In the encoder the most significant generator bit taps the newest input
bit, so the input 1, 0, 0, 0, 0, 0, 0 gives 11 10 11 11 00 01 11. The
randomizer register holds the last 15 channel bits with the newest in bit 0,
and both ends load it with 0x7FFF at the first header bit. The bit-error
counter searches by shifting received bits into its register and locks after
32 consecutive correct predictions from a non-zero register. Locked, it runs
free and counts every bit and every mismatch. It drops lock when a 128-bit
window holds 32 or more errors.

Channel
-------

``Channel`` takes one 32 MS/s stream per transmitter and gives one per
antenna. Every transmitter reaches every antenna through its own path:

#. A resampler applies the rate offset and the path delay. Output sample n
   takes the input at n(1 + e) - d, where e is the rate offset and d the delay
   in 32 MS/s samples. It is a 32-tap Kaiser-windowed sinc (beta 9) with 4096
   table phases, and its error on a 9 MHz tone is below 2e-5.
#. The carrier offset f0 and its drift rate k rotate the signal by
   2 pi (f0 t + k t^2/2). The phase is exact at the start of each 64-sample
   block and advances at the block's mid-point frequency inside it.
#. A complex gain applies the path gain and phase, an optional raised-cosine
   fade of given depth and period, or nothing for a dead path.

The paths of each antenna are summed, independent complex Gaussian noise is
added, and one fixed scale brings the total rms of antenna 0 to 0.25 of full
scale. This stands in for the transceiver's gain control, so the signal level
at the port falls as the noise rises. The fixed policy then rounds each rail
to the 12-bit port code (half up, limited to plus or minus 2047). The float
twin gets the unrounded value. Noise comes from a 64-bit Mersenne Twister with
the given seed, so a run repeats exactly.

Eb/N0 is defined per bit at the encoder input. Eb = P/Rb, where P is the
mean power of the transmitter output, measured on a copy of the modulator
after its start-up, and Rb = Rs x b / 2 for symbol rate Rs and b bits per
symbol. N0 is the noise density of the complex baseband, N0 = s^2/fs, with s^2
the total noise variance per antenna and fs = 32 MHz. The noise is set from
the Eb/N0 of one reference transmitter at unit path gain, so a faded path has
a lower Eb/N0 by its fade. Marker, tail and the header and CRC overhead count
as part of the symbol energy. Referred to payload bits, Eb/N0 is higher by the
figures below (R = 59).

.. list-table::
   :header-rows: 1

   * - Mode
     - Rb at 2 M
     - Payload bits per frame
     - Encoder bits per frame time
     - Payload-bit Eb/N0 minus Eb/N0
   * - DQPSK
     - 2 Mb/s
     - 1,024
     - 1,094
     - 0.29 dB
   * - DS-DQPSK, N chips
     - 2/N Mb/s
     - 1,024
     - 1,094
     - 0.29 dB
   * - CPFSK
     - 1 Mb/s
     - 1,024
     - 1,078
     - 0.22 dB

Chains
------

``Link<P>`` runs one carrier from a modulator through the channel to a
``Receiver<P>``, which holds a down-converter and a demodulator per antenna
and the carrier's decoder. The receiver hands the decoder one soft bit per
loop cycle per antenna and advances 90 R / 32 loop cycles for each
down-converter output, as the 90 MHz loop clock would. With antenna 1
disabled, the decoder combines antenna 0 with nothing.

``CompositeSource<P>`` builds the four-carrier sample stream of the top-level
tests. Its carriers sit at -9, -3, +3 and +9 MHz with equal power, each
through its own paths, and it returns the 48-bit port word with the antenna
values. ``CompositeReceiver<P>`` tunes four receivers to the same stream.

``carrier_for(mode)`` gives the register settings the chains use. The soft
shift and decoder scale put the mean Viterbi input near 3 to 5 from the 1e-5
point up to 15 dB Eb/N0, where the fixed model rarely clips. The decoder's
marker settings are those that its chapter gives per bits per symbol.

.. list-table::
   :header-rows: 1

   * - Mode
     - Demodulator soft shift
     - Decoder scale
     - ``ACQUIRE`` setting
     - ``FLYWHEEL`` setting
   * - DQPSK
     - 6
     - 7
     - 2
     - 1
   * - DS-DQPSK (8 chips, code 0xB2)
     - 7
     - 8
     - 2
     - 1
   * - CPFSK
     - 6
     - 7
     - 3
     - 1

The marker rule compares the correlation with the soft magnitude of the same
window, so the float twin, whose soft values are not clipped, acquires as
the fixed model does at every level.

``build/model/tools/marker_stats`` runs one link as the sweep does (``--mode``,
``--policy``, ``--ebn0``, ``--frames``, ``--seed``) and scores every 32-symbol
window of the decoder's combined stream. It takes the marker windows to be
the residue, modulo the frame length, with the largest mean correlation,
and prints for each setting how many markers miss and how many data windows
pass, beside the count for the fixed threshold C >= 96 b. You build it with
``make build/model/tools/marker_stats``. The decoder chapter's measured
figures come from it.

Running the tests
-----------------

``make test`` builds the library and runs every ``model/tests/test_*.cpp`` as
test ``test-model-<name>``. ``make selftest-model`` runs each of them again
with ``MODEL_PLANT=1``, which plants one fault in the test's input, and fails
unless every test fails. The chain tests take about 15 seconds.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``test-model-fixed``
     - rounding, overflow, float twin, integer conversion
   * - ``test-model-frame``
     - CRC check value 0x29B1, randomizer sequence and error spread, encoder
       impulse response, interleaver permutation, marker, frame round trip,
       word stream, command payload, PRBS-15 period and the error counter
   * - ``test-model-channel``
     - noise level from Eb/N0, seeds, tones through offsets, rate offset and
       delay, drift, gain, fade, dead paths, port words
   * - ``test-model-chain``
     - every mode at 15 dB with offsets in both policies (the spread float
       twin apart), two antennas with delay and gain, a dead antenna, four
       composite carriers
   * - ``test-model-spread``
     - the spread float twin at 15 dB

Bit-error-rate runs
-------------------

``make ber`` measures, for DQPSK, DS-DQPSK and CPFSK, the Eb/N0 at which the
fixed model and its float twin reach a bit-error rate of 1e-5, and the gap
between them against the 0.5 dB limit of the requirements. It runs outside
CI, uses 15 processes (``BER_JOBS``) and writes ``runs/ber-<date>.md``
(``BER_RECORD``). ``BER_OPTIONS`` passes options to every point.

Each point is a run of ``build/model/tools/ber``. The link runs at 2 Msym/s
(2 Mchip/s with 8 chips in DS-DQPSK) on a 3 MHz carrier with R = 59. The
demodulator sees four samples per symbol or chip at every rate, so the rate
only scales time. The channel adds a 4 kHz carrier offset drifting at
100 Hz/s and a rate offset of 50 ppm. The payload is the modulator's PRBS-15,
and bits and errors are those of the decoder's own bit-error counter, after
three warm-up frames. The counter sees nothing of a frame the decoder misses,
so the tool finds lost frames from gaps in the sequence numbers of good
frames, less the CRC failures between them, and the sweep charges each lost
frame with half of its 1,024 payload bits in error. A CRC failure among the
warm-up frames belongs to the warm-up, so the first gap of the window does
not count it as lost. Note that the three warm-up frames are decoded
frames, good or not, so a start-up event that outlasts them (a lock drop
right after the first acquisition) falls inside the window.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--mode``
     - ``dqpsk``
     - ``dqpsk``, ``dsdqpsk`` or ``cpfsk``
   * - ``--policy``
     - ``fixed``
     - ``fixed`` or ``float``
   * - ``--ebn0``
     - 6
     - Eb/N0 in dB
   * - ``--frames``, ``--warmup``
     - 100, 3
     - frames counted and frames skipped
   * - ``--seed``
     - 1
     - noise seed
   * - ``--rows``, ``--rate-code``, ``--chips``, ``--carrier``
     - 59, 0, 8, 3e6
     - carrier settings
   * - ``--offset``, ``--drift``, ``--ppm``
     - 4e3, 100, 50
     - carrier offset (Hz), drift (Hz/s), rate offset (ppm)
   * - ``--rx-rms``
     - 0.25
     - total rms at the sample port, full scale 1
   * - ``--soft-shift``, ``--scale``
     - per mode
     - override the settings above

The sweep (``scripts/ber_sweep.py``) first runs 400 frames at 4 to 14 dB in
1 dB steps and takes the first pair of neighbours that brackets 1e-5. It then
walks up a 0.25 dB grid from the lower of the two, two points at a time, and
extends each point in 400-frame jobs with new seeds until it has at least 100
errors or 30,000 frames (``--max-frames``). The walk stops at a point already
measured below 1e-5, since that point closes the bracket once it has its
errors. It gives up on a curve 1 dB past the coarse bracket.
The crossing is interpolated in log BER between the first two neighbouring
points that bracket 1e-5 with at least 100 errors each, and a point that
decoded no frame counts as BER 0.5. A mode whose crossing is not found in
either policy has no figure and fails. The points are kept in a state file
(``--state``), so a stopped sweep can be resumed with ``make ber
BER_RESUME=1``, and every job's result line goes to
``build/model/ber-jobs.log``. The run ends with
``N passed, N failed`` over the modes. ``make selftest-ber`` runs the sweep
on a stand-in curve and shows that it passes a 0.3 dB gap and fails a 0.8 dB
gap.
