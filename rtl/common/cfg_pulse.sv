// Triplicated self-clearing strobe
module cfg_pulse #(
  parameter logic [7:0] ADDR = 8'h00,
  parameter int BIT = 0
) (
  input  logic             clk,
  input  logic [2:0]       rst_tmr,
  input  logic [2:0]       cfg_wr,
  input  logic [2:0][7:0]  cfg_addr,
  input  logic [2:0][31:0] cfg_wdata,
  output logic [2:0]       pulse_tmr,
  output logic             pulse
);

  logic [2:0] d;

  // set on a write of a one, clear the cycle after
  for (genvar k = 0; k < 3; k++) begin : g_write
    assign d[k] = cfg_wr[k] && cfg_addr[k] == ADDR && cfg_wdata[k][BIT];
  end

  tmr_reg #(.W(1)) strobe (
    .clk(clk), .rst_tmr(rst_tmr), .d(d), .en(3'b111), .q(pulse_tmr));

  // register copy 0's vote, already the majority of the three
  always_ff @(posedge clk) pulse <= pulse_tmr[0];

endmodule
