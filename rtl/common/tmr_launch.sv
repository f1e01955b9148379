// Per-copy launch register
module tmr_launch #(
  parameter int W = 1,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic              clk,
  input  logic [2:0]        rst,
  input  logic [2:0]        en,
  input  logic [2:0][W-1:0] d,
  output logic [2:0][W-1:0] q
);

  // copy 0
  tmr_launch_cell #(.W(W), .RESET(RESET)) tmr_copy0 (
    .clk(clk), .rst(rst[0]), .en(en[0]), .d(d[0]), .state(q[0]));

  // copy 1
  tmr_launch_cell #(.W(W), .RESET(RESET)) tmr_copy1 (
    .clk(clk), .rst(rst[1]), .en(en[1]), .d(d[1]), .state(q[1]));

  // copy 2
  tmr_launch_cell #(.W(W), .RESET(RESET)) tmr_copy2 (
    .clk(clk), .rst(rst[2]), .en(en[2]), .d(d[2]), .state(q[2]));

endmodule
