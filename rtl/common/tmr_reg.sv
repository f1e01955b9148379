// Triplicated register
module tmr_reg #(
  parameter int W = 1,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic                clk,
  input  logic [2:0]          rst_tmr,
  input  logic [2:0][W-1:0]   d,
  input  logic [2:0]          en,
  output logic [2:0][W-1:0]   q
);

  logic [2:0][W-1:0] state;
  logic [2:0][W-1:0] load;

  // The hold multiplexer stays outside the kept cell, so that an enable tied
  // high folds away and a real enable merges into the next-state logic.
  for (genvar k = 0; k < 3; k++) begin : g_hold
    assign load[k] = en[k] ? d[k] : q[k];
  end

  // copy 0
  tmr_cell #(.W(W), .RESET(RESET)) tmr_copy0 (
    .clk(clk), .rst(rst_tmr[0]), .d(load[0]), .copies(state), .state(state[0]), .voted(q[0]));

  // copy 1
  tmr_cell #(.W(W), .RESET(RESET)) tmr_copy1 (
    .clk(clk), .rst(rst_tmr[1]), .d(load[1]), .copies(state), .state(state[1]), .voted(q[1]));

  // copy 2
  tmr_cell #(.W(W), .RESET(RESET)) tmr_copy2 (
    .clk(clk), .rst(rst_tmr[2]), .d(load[2]), .copies(state), .state(state[2]), .voted(q[2]));

endmodule
