// Modulator setting with a staged write
module mod_wide_setting #(
  parameter int W = 32,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic              clk,
  input  logic [2:0]        rst_tmr,
  input  logic [2:0]        write,
  input  logic [2:0][31:0]  cfg_wdata,
  output logic [W-1:0]      q
);

  logic [2:0][W-1:0] d;

  for (genvar k = 0; k < 3; k++) begin : g_data
    assign d[k] = cfg_wdata[k][W-1:0];
  end

  tmr_setting #(.W(W), .RESET(RESET)) value (
    .clk(clk), .rst_tmr(rst_tmr), .d(d), .en(write), .q(q));

endmodule
