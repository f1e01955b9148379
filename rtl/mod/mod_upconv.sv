// Modulator gain, oscillator and mixer
module mod_upconv
  import mod_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               tick,
  input  logic               cpfsk,
  input  logic [2:0]         rate,
  input  logic [31:0]        frequency,
  input  logic [15:0]        gain,
  input  logic signed [13:0] level_i,
  input  logic signed [13:0] level_q,
  input  logic               fsk_negative,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  localparam logic [31:0] DEVIATION = 32'd93952410;

  // advance the oscillator
  logic [31:0] phase, deviation, step;
  logic [2:0]  shift;

  assign shift = rate[2] && rate[1:0] != 2'd0 ? 3'd4 : rate;

  // Both signs of the deviation are constants per rate, so a case gives them
  // without a shifter or a negation.
  always_comb begin
    deviation = 32'd0;
    for (int r = 0; r < 5; r++)
      if (cpfsk && shift == 3'(r)) deviation = fsk_negative ? -(DEVIATION >> r) : DEVIATION >> r;
  end

  // The deviation and step are registered every cycle. Ticks come at most
  // every third cycle, so a new CPFSK sign is always in place by the next
  // tick.
  logic [31:0] deviation_q;

  always_ff @(posedge clk) begin
    deviation_q <= deviation;
    step <= frequency + deviation_q;
  end

  always_ff @(posedge clk)
    if (rst) phase <= '0;
    else if (tick) phase <= phase + step;

  // look up both quarter sines
  logic [1:0]  quadrant1, quadrant2;
  logic [13:0] sine_x, cosine_x;
  logic [14:0] sine_base1, cosine_base1, sine_base2, cosine_base2;
  logic [9:0]  sine_slope1, cosine_slope1;
  logic [7:0]  sine_fraction1, cosine_fraction1;
  logic [17:0] sine_product2, cosine_product2;
  logic signed [15:0] sine3, cosine3;
  logic [14:0] sine_value, cosine_value;

  assign sine_x = phase[29:16];
  assign cosine_x = ~phase[29:16];

  // One table serves both lookups on alternate cycles. The phase changes only
  // on ticks, at least three cycles apart, so both entries match the phase
  // by the next tick.
  logic        turn;
  logic [5:0]  entry;
  logic [14:0] sine_base0, cosine_base0;
  logic [9:0]  sine_slope0, cosine_slope0;

  assign entry = turn ? cosine_x[13:8] : sine_x[13:8];

  always_ff @(posedge clk) begin
    turn <= !turn && !rst;
    if (turn) begin
      cosine_base0 <= sine_base(entry);
      cosine_slope0 <= sine_slope(entry);
    end else begin
      sine_base0 <= sine_base(entry);
      sine_slope0 <= sine_slope(entry);
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      quadrant1 <= '0;
      sine_base1 <= '0;
      cosine_base1 <= '0;
      sine_slope1 <= '0;
      cosine_slope1 <= '0;
      sine_fraction1 <= '0;
      cosine_fraction1 <= '0;
    end else if (tick) begin
      quadrant1 <= phase[31:30];
      sine_base1 <= sine_base0;
      cosine_base1 <= cosine_base0;
      sine_slope1 <= sine_slope0;
      cosine_slope1 <= cosine_slope0;
      sine_fraction1 <= sine_x[7:0];
      cosine_fraction1 <= cosine_x[7:0];
    end

  // interpolate within the entry
  always_ff @(posedge clk)
    if (rst) begin
      quadrant2 <= '0;
      sine_base2 <= '0;
      cosine_base2 <= '0;
      sine_product2 <= '0;
      cosine_product2 <= '0;
    end else if (tick) begin
      quadrant2 <= quadrant1;
      sine_base2 <= sine_base1;
      cosine_base2 <= cosine_base1;
      sine_product2 <= sine_slope1 * sine_fraction1;
      cosine_product2 <= cosine_slope1 * cosine_fraction1;
    end

  // The sums are registered every cycle, since their inputs change only on
  // ticks, so the unfolding below starts from a register.
  always_ff @(posedge clk) begin
    sine_value <= sine_base2 + 15'(sine_product2 >> 8);
    cosine_value <= cosine_base2 + 15'(cosine_product2 >> 8);
  end

  // unfold the quadrant
  // Odd quadrants swap the two values, and each is negated as an inverted
  // operand with a carry in, so one adder does it.
  logic [14:0] sine_pick, cosine_pick;
  logic        sine_negative, cosine_negative;

  assign sine_pick = quadrant2[0] ? cosine_value : sine_value;
  assign cosine_pick = quadrant2[0] ? sine_value : cosine_value;
  assign sine_negative = quadrant2[1];
  assign cosine_negative = quadrant2[0] ^ quadrant2[1];

  always_ff @(posedge clk)
    if (rst) begin
      sine3 <= '0;
      cosine3 <= '0;
    end else if (tick) begin
      sine3 <= (16'(sine_pick) ^ {16{sine_negative}}) + 16'(sine_negative);
      cosine3 <= (16'(cosine_pick) ^ {16{cosine_negative}}) + 16'(cosine_negative);
    end

  // apply the gain, 4096 is unity
  logic signed [13:0] level1_i, level1_q;
  logic signed [30:0] gained2_i, gained2_q;
  logic signed [15:0] scaled3_i, scaled3_q;

  function automatic logic signed [15:0] saturate16(input logic signed [30:0] value);
    logic signed [18:0] shifted;
    shifted = 19'(value >>> 12);
    if (shifted[18:15] != {4{shifted[18]}}) return shifted[18] ? -16'sd32768 : 16'sd32767;
    return 16'(shifted);
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      level1_i <= '0;
      level1_q <= '0;
      gained2_i <= '0;
      gained2_q <= '0;
      scaled3_i <= '0;
      scaled3_q <= '0;
    end else if (tick) begin
      level1_i <= level_i;
      level1_q <= level_q;
      gained2_i <= level1_i * $signed({1'b0, gain});
      gained2_q <= level1_q * $signed({1'b0, gain});
      scaled3_i <= saturate16(gained2_i);
      scaled3_q <= saturate16(gained2_q);
    end

  // mix, round and saturate
  logic signed [31:0] product_ic, product_qs, product_is, product_qc;
  logic signed [16:0] mixed_i, mixed_q;
  logic signed [15:0] scaled_i_near, scaled_q_near, sine_near, cosine_near;

  // The operands are copied every cycle into flops that can sit next to the
  // multipliers. They change only on ticks, so the copies match them from
  // the cycle after, well before the next tick.
  always_ff @(posedge clk) begin
    scaled_i_near <= scaled3_i;
    scaled_q_near <= scaled3_q;
    sine_near <= sine3;
    cosine_near <= cosine3;
  end

  // The sums keep only their bits from 16 up, and the rounding half is added
  // to them as a 17-bit increment.
  function automatic logic signed [11:0] saturate12(input logic signed [16:0] value);
    logic signed [17:0] rounded;
    logic signed [15:0] shifted;
    rounded = 18'(value) + 18'sd1;
    shifted = 16'(rounded >>> 1);
    if (shifted[15:11] != {5{shifted[15]}}) return shifted[15] ? -12'sd2048 : 12'sd2047;
    return 12'(shifted);
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      product_ic <= '0;
      product_qs <= '0;
      product_is <= '0;
      product_qc <= '0;
      mixed_i <= '0;
      mixed_q <= '0;
      out_i <= '0;
      out_q <= '0;
    end else if (tick) begin
      product_ic <= scaled_i_near * cosine_near;
      product_qs <= scaled_q_near * sine_near;
      product_is <= scaled_i_near * sine_near;
      product_qc <= scaled_q_near * cosine_near;
      mixed_i <= 17'((33'(product_ic) - 33'(product_qs)) >>> 16);
      mixed_q <= 17'((33'(product_is) + 33'(product_qc)) >>> 16);
      out_i <= saturate12(mixed_i);
      out_q <= saturate12(mixed_q);
    end

endmodule
