// Down-converter oscillator and mixer
module ddc_mixer #(
  parameter int TAG_W = 18
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [31:0]             frequency,
  input  logic                    in_valid,
  input  logic signed [11:0]      in_i,
  input  logic signed [11:0]      in_q,
  input  logic [TAG_W-1:0]        in_tag,
  output logic                    out_valid,
  output logic                    out_rail,
  output logic signed [16:0]      out_value,
  output logic [TAG_W-1:0]        out_tag
);

  import ddc_rom_pkg::*;

  localparam logic signed [17:0] PI_WORD = 18'sd102944;

  // Samples are at least 3 cycles apart, so each value is held in a register
  // loaded once per sample and read for up to 3 cycles, and the table and
  // multipliers serve two steps of the same sample on successive cycles.
  logic [8:1] valid;

  always_ff @(posedge clk)
    if (rst) valid <= '0;
    else valid <= {valid[7:1], in_valid};

  // step the phase
  logic [31:0] phase_acc;

  always_ff @(posedge clk)
    if (rst) phase_acc <= '0;
    else if (in_valid) phase_acc <= phase_acc + frequency;

  // hold the sample, steps 1 to 3
  logic signed [11:0] first_i, first_q;
  logic [TAG_W-1:0]   first_tag;
  logic [31:24]       phase;
  logic signed [9:0]  residual;

  // The residual is held with its sign bit already inverted, so that the
  // multiplier takes it straight from the flops.
  always_ff @(posedge clk)
    if (in_valid) begin
      first_i <= in_i;
      first_q <= in_q;
      first_tag <= in_tag;
      phase <= phase_acc[31:24];
      residual <= {~phase_acc[23], phase_acc[22:14]};
    end

  // hold the sample, steps 4 to 6
  logic signed [11:0] second_i, second_q;
  logic [TAG_W-1:0]   second_tag;
  logic [1:0]         quadrant;

  always_ff @(posedge clk)
    if (valid[3]) begin
      second_i <= first_i;
      second_q <= first_q;
      second_tag <= first_tag;
      quadrant <= phase[31:30];
    end

  // hold the tag, steps 7 and 8
  logic [TAG_W-1:0] third_tag;

  always_ff @(posedge clk)
    if (valid[6]) third_tag <= second_tag;

  // residual angle times pi
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] delta_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] delta;

  assign delta_full = residual * PI_WORD;

  always_ff @(posedge clk)
    if (valid[1]) delta <= delta_full[26:9];

  // Read sine at step 1 and cosine at step 2 from one table. The table is
  // read a cycle ahead, the sine from the phase as it is loaded, so that the
  // entry plus one can be formed from a register. The corrections below take
  // their rounding half from it, so that each is a sum of two operands.
  logic [5:0]  table_address;
  logic [16:0] table_early, table_value, table_rounded;
  logic [16:0] table_sine;

  assign table_address = valid[1] ? ~phase[29:24] : phase_acc[29:24];

  always_ff @(posedge clk) begin
    table_early <= sine(table_address);
    table_value <= table_early;
    table_rounded <= table_early + 17'd1;
  end

  always_ff @(posedge clk)
    if (valid[2]) table_sine <= table_rounded;

  // slope products, delta times sine then delta times cosine
  logic signed [35:0] slope_product;

  always_ff @(posedge clk) slope_product <= delta * $signed({1'b0, table_value});

  // correct the table values
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] cosine_sum, sine_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] cosine_part, sine_part;

  assign cosine_sum = $signed({2'b0, table_rounded, 3'b0}) - 22'(slope_product >>> 20);
  assign sine_sum = $signed({2'b0, table_sine, 3'b0}) + 22'(slope_product >>> 20);

  always_ff @(posedge clk) begin
    if (valid[3]) cosine_part <= cosine_sum[21:4];
    if (valid[4]) sine_part <= sine_sum[21:4];
  end

  // Unfold the quadrant by swapping the magnitudes and moving the signs onto
  // the samples, to avoid negating the wider oscillator values.
  logic signed [17:0] cosine_magnitude, sine_magnitude;
  logic               cosine_negative, sine_negative;

  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign sine_negative = quadrant[1];

  always_ff @(posedge clk)
    if (valid[5]) begin
      cosine_magnitude <= quadrant[0] ? sine_part : cosine_part;
      sine_magnitude <= quadrant[0] ? cosine_part : sine_part;
    end

  // choose the signed samples, I terms at step 6 and Q terms at step 7
  logic signed [12:0] operand_1, operand_2;
  logic signed [12:0] pick_1, pick_2;
  logic               negate_1, negate_2;

  assign negate_1 = cosine_negative;
  assign negate_2 = sine_negative ^ valid[6];
  assign pick_1 = (valid[6] ? 13'(second_q) : 13'(second_i)) ^ {13{negate_1}};
  assign pick_2 = (valid[6] ? 13'(second_i) : 13'(second_q)) ^ {13{negate_2}};

  // negate as invert and add one
  always_ff @(posedge clk)
    if (valid[5] || valid[6]) begin
      operand_1 <= pick_1 + 13'(negate_1);
      operand_2 <= pick_2 + 13'(negate_2);
    end

  // mix
  logic signed [30:0] product_1, product_2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [30:0] mix_sum;
  logic signed [18:0] mix_rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    product_1 <= operand_1 * cosine_magnitude;
    product_2 <= operand_2 * sine_magnitude;
  end

  // round half up at bit 12 from the top bits only
  assign mix_sum = product_1 + product_2;
  assign mix_rounded = $signed(mix_sum[29:11]) + 19'sd1;

  // send I then Q
  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= valid[7] | valid[8];
    out_rail <= valid[8];
    out_value <= mix_rounded[17:1];
    out_tag <= third_tag;
  end

endmodule
