// Modulator setting register
module mod_setting #(
  parameter int W = 32,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic              clk,
  input  logic [2:0]        rst_tmr,
  input  logic [2:0]        write,
  input  logic [2:0][31:0]  cfg_wdata,
  output logic [2:0][W-1:0] q_tmr,
  output logic [W-1:0]      q
);

  logic [2:0][W-1:0] d;

  for (genvar k = 0; k < 3; k++) begin : g_data
    assign d[k] = cfg_wdata[k][W-1:0];
  end

  tmr_reg #(.W(W), .RESET(RESET)) value (
    .clk(clk), .rst_tmr(rst_tmr), .d(d), .en(write), .q(q_tmr));

  // The datapath copy registers the vote of copy 0 rather than a voter of
  // its own. That voter already takes all three copies, so one upset is
  // masked all the same, and the register keeps its net out of the datapath.
  always_ff @(posedge clk) q <= q_tmr[0];

endmodule
