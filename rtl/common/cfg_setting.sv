// Triplicated configuration setting
module cfg_setting #(
  parameter logic [7:0] ADDR = 8'h00,
  parameter int W = 32,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic               clk,
  input  logic [2:0]         rst_tmr,
  input  logic [2:0]         cfg_wr,
  input  logic [2:0][7:0]    cfg_addr,
  input  logic [2:0][31:0]   cfg_wdata,
  output logic [W-1:0]       q
);

  logic [2:0][W-1:0] d;
  logic [2:0] en;

  // decode the write per copy
  for (genvar k = 0; k < 3; k++) begin : g_write
    assign en[k] = cfg_wr[k] && cfg_addr[k] == ADDR;
    assign d[k] = cfg_wdata[k][W-1:0];
  end

  tmr_setting #(.W(W), .RESET(RESET)) value (
    .clk(clk), .rst_tmr(rst_tmr), .d(d), .en(en), .q(q));

endmodule
