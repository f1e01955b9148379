// Down-converter CIC decimator
module ddc_cic #(
  parameter int TAG_W = 17
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [2:0]              log2_decimation,
  input  logic                    in_valid,
  input  logic                    in_rail,
  input  logic signed [16:0]      in_value,
  input  logic                    in_keep,
  input  logic [TAG_W-1:0]        in_tag,
  output logic                    out_valid,
  output logic                    out_rail,
  output logic signed [16:0]      out_value,
  output logic [TAG_W-1:0]        out_tag
);

  localparam int ORDER = 3;
  localparam int W = 32;

  // I and Q alternate, so each stage keeps the latest two results and the
  // older one always belongs to the rail that arrives next.
  logic [ORDER:1]          integ_valid, integ_rail, integ_keep;
  logic [ORDER:1]          integ_in_valid, integ_in_rail, integ_in_keep;
  logic signed [W-1:0]     integ_in [ORDER:1];
  logic signed [W-1:0]     integ_new [ORDER:1];
  logic signed [W-1:0]     integ_old [ORDER:1];

  for (genvar s = 1; s <= ORDER; s++) begin : g_integ_in
    if (s == 1) begin : g_first
      assign integ_in_valid[s] = in_valid;
      assign integ_in_rail[s] = in_rail;
      assign integ_in_keep[s] = in_keep;
      assign integ_in[s] = W'(in_value);
    end else begin : g_next
      assign integ_in_valid[s] = integ_valid[s-1];
      assign integ_in_rail[s] = integ_rail[s-1];
      assign integ_in_keep[s] = integ_keep[s-1];
      assign integ_in[s] = integ_new[s-1];
    end
  end

  // A kept sample is at least 6 cycles behind the previous one, so its tag
  // waits in one register across the integrators and one across the combs.
  logic [TAG_W-1:0] integ_hold_tag, comb_hold_tag;

  always_ff @(posedge clk) begin
    if (in_valid && in_keep) integ_hold_tag <= in_tag;
    if (integ_valid[ORDER] && integ_keep[ORDER]) comb_hold_tag <= integ_hold_tag;
  end

  // integrate at the input rate
  always_ff @(posedge clk) begin
    if (rst) begin
      integ_valid <= '0;
      for (int s = 1; s <= ORDER; s++) begin
        integ_new[s] <= '0;
        integ_old[s] <= '0;
      end
    end else begin
      integ_valid <= integ_in_valid;
      for (int s = 1; s <= ORDER; s++)
        if (integ_in_valid[s]) begin
          integ_new[s] <= integ_in[s] + integ_old[s];
          integ_old[s] <= integ_new[s];
        end
    end
    integ_rail <= integ_in_rail;
    integ_keep <= integ_in_keep;
  end

  // keep one sample in D
  logic [ORDER:1]          comb_valid, comb_rail;
  logic [ORDER:1]          comb_in_valid, comb_in_rail;
  logic signed [W-1:0]     comb_in [ORDER:1];
  logic signed [W-1:0]     comb_out [ORDER:1];
  logic signed [W-1:0]     comb_new [ORDER:1];
  logic signed [W-1:0]     comb_old [ORDER:1];

  for (genvar s = 1; s <= ORDER; s++) begin : g_comb_in
    if (s == 1) begin : g_first
      assign comb_in_valid[s] = integ_valid[ORDER] & integ_keep[ORDER];
      assign comb_in_rail[s] = integ_rail[ORDER];
      assign comb_in[s] = integ_new[ORDER];
    end else begin : g_next
      assign comb_in_valid[s] = comb_valid[s-1];
      assign comb_in_rail[s] = comb_rail[s-1];
      assign comb_in[s] = comb_out[s-1];
    end
  end

  // difference at the output rate
  always_ff @(posedge clk) begin
    if (rst) begin
      comb_valid <= '0;
      for (int s = 1; s <= ORDER; s++) begin
        comb_new[s] <= '0;
        comb_old[s] <= '0;
      end
    end else begin
      comb_valid <= comb_in_valid;
      for (int s = 1; s <= ORDER; s++)
        if (comb_in_valid[s]) begin
          comb_new[s] <= comb_in[s];
          comb_old[s] <= comb_new[s];
        end
    end
    comb_rail <= comb_in_rail;
    for (int s = 1; s <= ORDER; s++) comb_out[s] <= comb_in[s] - comb_old[s];
  end

  // remove the gain D^3, rounding half up
  logic signed [17:0] window;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */

  // The shift follows a setting, so its choice is registered one-hot, which
  // makes each window bit an AND-OR of five in three LUTs instead of a
  // five-way multiplexer in four.
  logic [4:0] window_select;

  always_ff @(posedge clk) begin
    window_select <= 5'b10000;
    for (int j = 0; j < 4; j++)
      if (log2_decimation == 3'(j + 1)) window_select <= 5'b00001 << j;
  end

  always_comb begin
    window = '0;
    for (int j = 0; j < 5; j++)
      if (window_select[j]) window = window | comb_out[ORDER][3*j+2 +: 18];
  end

  assign rounded = window + 18'sd1;

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= comb_valid[ORDER];
    out_rail <= comb_rail[ORDER];
    out_value <= rounded[17:1];
    out_tag <= comb_hold_tag;
  end

endmodule
