Down-converter
==============

Each of the eight down-converters (module ``ddc``, ``rtl/ddc``) takes the
32 MS/s complex samples of one antenna, mixes one carrier to zero frequency,
decimates by R and applies the channel filter. You get four 16-bit complex
samples per symbol (or chip) at its output, each labelled with the sample
index of the instant it represents. Down-converter n serves antenna n div 4
and carrier n mod 4, and runs in the dsp domain at 120 MHz.

The chain has three parts:

* an oscillator and complex mixer, driven by a 32-bit phase accumulator,
* a third-order CIC decimator that reduces the rate by D = R/2,
* a 24-tap symmetric FIR that decimates by 2, compensates the CIC droop and
  sets the channel bandwidth.

A CIC does the large and variable part of the decimation with adders only.
Its droop at the passband edge differs by only 0.08 dB between D = 2 and
D = 32, so one coefficient set serves every rate. The FIR input always
carries 8 samples per symbol, so the filter response scales with the symbol
rate and needs no per-rate tables.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - dsp clock, 120 MHz
   * - ``rst_tmr``
     - in
     - 3
     - per-copy resets of the configuration registers
   * - ``rst``
     - in
     - 1
     - datapath reset, synchronous
   * - ``cfg_wr``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rd``, ``cfg_rdata``
     - in, out
     - 3, 3x8, 3x32, 1, 32
     - register port of the unit's block
   * - ``in_valid``
     - in
     - 1
     - one input sample, at most one every 3 cycles
   * - ``in_index``
     - in
     - 24
     - sample index of the input sample
   * - ``in_i``, ``in_q``
     - in
     - 12 each
     - input sample, two's complement, value v/2048
   * - ``out_valid``
     - out
     - 1
     - one output sample, no backpressure
   * - ``out_data``
     - out
     - 48
     - I [15:0], Q [31:16] (two's complement, value v/32768), out_index
       [47:32]

Registers
---------

The registers of down-converter n sit at word address 0x1000 + 0x100 n plus
the offset below. Offsets not listed read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
     - Function
   * - 0x00
     - CONTROL
     - [0] reset
     - 0
     - write, reads 0
     - Writing 1 resets the datapath. The registers keep their values.
   * - 0x01
     - FREQUENCY
     - [31:0]
     - 0
     - read and write
     - Frequency word F, two's complement. The carrier at F x 32 MHz / 2^32
       is moved to zero, so F = round(f / 32 MHz x 2^32) for a carrier at f.
       The step is 7.45 mHz and the range is -16 MHz to +16 MHz.
   * - 0x02
     - DECIMATION
     - [2:0]
     - 0
     - read and write
     - Decimation code c. R = 4 x 2^c for c = 0 to 4. Codes 5 to 7 act as 4.

All three registers are triplicated ``cfg_reg`` and ``cfg_pulse`` cells. The
datapath reads the registered output vote of each.

.. list-table::
   :header-rows: 1

   * - Code
     - R
     - Symbol or chip rate
     - CIC decimation D
     - Output rate
   * - 0
     - 4
     - 2 M/s
     - 2
     - 8 MS/s
   * - 1
     - 8
     - 1 M/s
     - 4
     - 4 MS/s
   * - 2
     - 16
     - 500 k/s
     - 8
     - 2 MS/s
   * - 3
     - 32
     - 250 k/s
     - 16
     - 1 MS/s
   * - 4
     - 64
     - 125 k/s
     - 32
     - 500 kS/s

Operation
---------

To start a down-converter, you write FREQUENCY and DECIMATION and then write
1 to CONTROL. A new frequency word is added to the phase from the first
sample that arrives two cycles after the write strobe, with no phase jump.
After you change DECIMATION you must reset the datapath, because the CIC
state belongs to the old rate and the outputs in between are not defined.

The down-converter emits an output exactly for the input samples whose index
satisfies index mod R = R - 1, and the output carries out_index = (index >>
log2 R) mod 65536. Both antennas of a carrier therefore decimate in the same
phase. ``out_valid`` is asserted 34 cycles after the cycle in which
``in_valid`` is asserted for that sample. The index must step by one from
each sample to the next, which the sample distribution guarantees. After a
gap in the index the CIC sums would no longer span D consecutive samples.

Reset
-----

The datapath is reset by ``rst`` or by the CONTROL strobe, which is asserted
for one cycle two cycles after the write. The oscillator and mixer take the
reset in the same cycle, and the CIC and filter one cycle later. A sample
whose ``in_valid`` falls in a cycle with the reset asserted is ignored, and
a sample in the first cycle after the reset is accepted as the first sample
with phase 0. Samples in flight are lost. One output that was complete
before the reset can still appear in the cycle after the reset is asserted.
The registers are cleared only by ``rst_tmr``.

Arithmetic
----------

Every step below is exact in integers, and the RTL and the bit-exact model
(``model/include/modem/ddc.hpp``) produce the same output words. The
floating-point twin of the model uses exact sine and cosine, unquantized
taps and no rounding, as the requirements ask.

Oscillator. The phase p starts at 0 after a reset. Sample n uses p_n, and
p_(n+1) = (p_n + F) mod 2^32. From the top 18 bits of p the oscillator takes
the quadrant Q = p[31:30], the table address a = p[29:24] and the residual
r = p[23:14] - 512 (signed, -512 to 511). The table holds
T[a] = floor(sin((a + 0.5) pi / 128) x 2^17 + 0.5) for a = 0 to 63, in LUT
ROM. The oscillator then computes, with >> an arithmetic shift:

* d = (r x 102944) >> 9, where 102944 = round(pi x 2^15),
* sp = (8 T[a] + ((d x T[63 - a]) >> 20) + 8) >> 4,
* cp = (8 T[63 - a] - ((d x T[a]) >> 20) + 8) >> 4,
* (c, s) = (cp, sp), (-sp, cp), (-cp, -sp) or (sp, -cp) for Q = 0, 1, 2, 3.

The values c and s have 16 fractional bits and lie within 65,540 in
magnitude. The first-order correction leaves an error of at most
(pi/256)^2 / 2 = 7.5e-5, and the measured worst error over 200,000 random
phases is 9.1e-5 (-80.8 dB).

Mixer. With the input integers x_i and x_q, the mixer forms
y_I = x_i c + x_q s and y_Q = x_q c - x_i s, and rounds them half up to
m = (y + 2^11) >> 12, which has 15 fractional bits. Because the magnitude
of y is at most sqrt(2) x 2048 x 65,540 = 1.9e8, m stays within 46,344 and
fits 17 bits with no saturation.

CIC. Each rail passes through three cascaded boxcar sums of D samples, and a
sample is kept when index mod D = D - 1. The kept sum v has the gain
D^3 = 2^(3k) with k = log2 D, and the output is
u = (v + 2^(3k - 1)) >> 3k, again 17 bits with 15 fractional bits. The RTL
uses 32-bit integrators and combs (17 input bits plus 15 bits of growth at
D = 32), cleared by reset, whose wrapping arithmetic gives the boxcar sums
exactly.

Filter. The kept samples are written into a line of 32 slots per rail, and
x[j] is the kept sample with j = index >> k. When j is odd, which happens
exactly when index mod R = R - 1, the filter forms

   acc = sum over t = 0 to 11 of (x[j - t] + x[j - 23 + t]) h[t]

with the 18-bit taps h[t] = floor(h_t x 2^18 + 0.5) of
``rtl/ddc/ddc_rom_pkg.sv``. The output is
sat16((acc + 2^17) >> 18), where sat16 clamps to -32,768 and +32,767. The RTL
starts its accumulator at 2^17 to save the rounding adder. The
taps add up to 1.456 in magnitude, so acc stays below 1.8e10 and fits its
36-bit accumulator. A reset clears the write position but not the line, so
the first 12 outputs after a reset also contain samples from before it. The
model keeps its line through a reset in the same way.

Channel filter
--------------

``rtl/ddc/ddc_tables.py`` designs the taps by least squares, reweighted
towards equal ripple, and writes both ``rtl/ddc/ddc_rom_pkg.sv`` and
``model/include/modem/ddc_tables.hpp``. The passband reaches 0.675 times the
symbol rate, the edge of the root-raised-cosine spectrum with roll-off 0.35,
and follows the inverse of the CIC droop at D = 8. The stopband begins at
1.7 times the symbol rate. An adjacent carrier at the same rate is therefore
fully in the stopband when it is spaced 2.4 symbol rates or more away, and
the demodulator's matched filter removes what remains between the two
edges. Everything that would alias onto the passband at the output
(from 3.3 symbol rates) is in the stopband.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Passband ripple with the CIC, R = 4
     - 0.075 dB peak to peak
   * - Passband ripple with the CIC, R = 64
     - 0.039 dB peak to peak
   * - Stopband from 1.7 symbol rates
     - -53.7 dB
   * - CIC rejection of a tone at 8.3 symbol rates, R = 32
     - -85.6 dB
   * - Tone gain, every R, two carriers
     - -0.019 dB to -0.035 dB
   * - Fixed model against float twin, tone at half scale
     - -85 dB to -88 dB

Timing and throughput
---------------------

Samples must be at least 3 cycles apart. The oscillator table and the two
slope and two mixer multipliers each serve two steps of one sample on
successive cycles, and values are held in registers that are reloaded once
per sample, so closer samples would corrupt each other. The CIC passes I and
Q on consecutive cycles through one set of adders.

A filter pass reads one pair of slots per cycle from two block RAM copies
and takes 12 cycles. At R = 4 outputs are at least 12 cycles apart, so passes
can run back to back. To allow that, the accumulator is restarted through
its flop reset after the last pair.

Protection
----------

FREQUENCY, DECIMATION and the reset strobe are triplicated. The oscillator
table and the filter taps are LUT ROM, which is configuration memory and
outside the protected state, so no SECDED RAM and no scrubber are needed.
The two block RAMs hold only the filter line, which is refilled within 24
filter inputs.

The phase accumulator, filter state, held sample registers, the filter
write position and the pass counter are datapath state and are not
triplicated. Each of them is overwritten by the following samples, so an
upset costs at most a phase step or a few output samples, which the
demodulator loops recover within the frame. The pass counter restarts with
every odd sample and stops by itself after 12 cycles. Bits 21 to 2 of the
sample index travel with each sample, and the filter shifts them right k - 1
more times during its pass, with a count that it loads at the start of
every pass. Neither can stay wrong.

FREQUENCY is a staged-write setting (``tmr_setting``,
``doc/units/common.rst``), whose copies take one LUT4 a bit, and the
datapath registers the vote of its copies' next states. The datapath
registers the vote that copy 0 of DECIMATION forms, with no output voter of
its own. That voter takes all three copies, so one upset is masked all the
same.

Resources and timing
--------------------

The figures below are from ``make ooc-ddc`` (Yosys 0.69 ``synth_ecp5
-nowidelut``, nextpnr-ecp5 0.11.1 ``--out-of-context`` at 160 MHz) at commit
f8a4e87. A CCU2C is counted as two LUT4. ``make ooc-ddc`` flattens the
unit. The whole-design flow keeps the copy cells apart (``--keep-hierarchy``),
which gives 1,093 logic cells at f8a4e87 against 1,409 at a876302.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Budget
   * - LUT4
     - 1,094 (590 LUT4 and 252 CCU2C)
     - about 1,300
   * - Flip-flops
     - 1,766
     -
   * - MULT18X18D
     - 6
     - 6
   * - EBR
     - 2
     - 2

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
     - Flip-flops
   * - Oscillator and mixer
     - 414
     - 472
   * - CIC
     - 255
     - 580
   * - Filter
     - 225
     - 441
   * - Registers, reset, read-back and index labels
     - 200
     - 273

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax
   * - 1
     - 172.5 MHz
   * - 2
     - 175.8 MHz

The critical path on seed 1 runs from the phase accumulator through the
table address selection and the sine table into its register. The
triplicated configuration takes about 170 LUT4 in the whole-design flow.
Each of the 32 FREQUENCY bits takes one LUT4 in each copy and an output
voter, and each of the 3 DECIMATION bits a vote and a write select in each
copy. The read-back register loads FREQUENCY bits 31 to 3 or clears them
through the flops' set/reset, so only its three low bits take LUTs.
``runs/ddc_ooc.rst`` lists the changes that took the unit from 1,302 to
1,094 LUT4.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Result at commit f8a4e87
   * - ``test-model-ddc``
     - model tuning, gain, decimation phase, rejection, saturation, fixed
       against float, oscillator error
     - 43 passed, 0 failed
   * - ``test-ddc``
     - RTL against the bit-exact model on random and tone inputs at every
       code, at the 3-cycle gap, with a saturating input, across a unit
       reset and across port resets in mid-traffic with a sample in the
       first cycle after each, plus register read-back
     - 20 passed, 0 failed, 0 mismatched words
   * - ``test-ddc-tables``
     - committed tables match their generator
     - 2 passed, 0 failed
   * - ``test-ddc-xcheck``
     - four-state Icarus run, ``out_valid`` and ``cfg_rdata`` known in every
       cycle after reset and ``out_data`` known with every output
     - 4 passed, 0 failed
   * - ``lint-ddc``
     - Verilator ``-Wall``, Yosys ``read_slang``, Icarus ``-g2012``
     - 3 passed, 0 failed
   * - ``selftest-ddc``
     - the testbench fails against a model tuned one step off, the table
       check fails on an edited tap, the four-state run fails on an unknown
       input sample, the timing summary fails on a slow clock and a seventh
       multiplier
     - 4 caught

The testbench drives contiguous indices only, so a gap in the index is not
covered. After a port reset in mid-traffic the testbench does not compare
the first 12 outputs, because they read filter slots written by samples
that were in flight, which the model does not track. A wrong phase, CIC
state or first accepted sample still shows in every later output. No
bit-error-rate run was made for this unit alone. The 0.5 dB limit is left to
the end-to-end comparison of the fixed model with its float twin, in which
this unit adds error about 86 dB below a half-scale tone.
