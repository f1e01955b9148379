// Triplicated setting with a staged write
module tmr_setting #(
  parameter int W = 1,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic                clk,
  input  logic [2:0]          rst_tmr,
  input  logic [2:0][W-1:0]   d,
  input  logic [2:0]          en,
  output logic [W-1:0]        q
);

  // Each copy takes one LUT4 a bit instead of a vote and a write select. The
  // copies pass through the reset value in the cycle after a write, so the
  // datapath votes their next states, which hold the written data then.
  logic [2:0][W-1:0] state, next;

  // copy 0
  tmr_setting_cell #(.W(W), .RESET(RESET)) tmr_copy0 (
    .clk(clk), .rst(rst_tmr[0]), .write(en[0]), .d(d[0]), .copies(state), .state(state[0]), .next(next[0]));

  // copy 1
  tmr_setting_cell #(.W(W), .RESET(RESET)) tmr_copy1 (
    .clk(clk), .rst(rst_tmr[1]), .write(en[1]), .d(d[1]), .copies(state), .state(state[1]), .next(next[1]));

  // copy 2
  tmr_setting_cell #(.W(W), .RESET(RESET)) tmr_copy2 (
    .clk(clk), .rst(rst_tmr[2]), .write(en[2]), .d(d[2]), .copies(state), .state(state[2]), .next(next[2]));

  // vote the next states for the datapath, next to the consumer
  tmr_out #(.W(W)) datapath (.clk(clk), .d(next), .q(q));

endmodule
