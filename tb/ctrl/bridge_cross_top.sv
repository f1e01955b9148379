// Bridge and FIFO crossing test design
module bridge_cross_top #(
  parameter int PLANT_LOGIC = 0
) (
  input  logic clk_ctrl,
  input  logic clk_dsp,
  input  logic clk_loop,
  input  logic reset_pin,
  input  logic [1:0][2:0] start,
  output logic [2:0] done,
  output logic [2:0] err,
  output logic [31:0] rdata,
  input  logic [2:0] maint_write,
  input  logic [2:0][15:0] maint_addr,
  input  logic [2:0][31:0] maint_wdata,
  output logic [1:0][31:0] value,
  input  logic w_valid,
  output logic w_ready,
  input  logic [15:0] w_data,
  output logic [4:0] w_level,
  output logic r_valid,
  input  logic r_ready,
  output logic [15:0] r_data
);

  logic [2:0] rst_tmr;
  logic rst;
  logic [1:0][2:0] far_rst_tmr;
  logic [1:0] far_rst;
  logic [1:0] far_clk;
  logic [1:0][2:0] br_req, br_ack, far_req;
  logic [1:0][31:0] br_rdata, far_rdata;
  logic [2:0] held_write;
  logic [2:0][15:0] held_addr;
  logic [2:0][31:0] held_wdata;
  logic [1:0][0:0][2:0] cfg_wr;
  logic [1:0][2:0][7:0] cfg_addr;
  logic [1:0][2:0][31:0] cfg_wdata;
  logic [1:0][0:0] cfg_rd;
  logic [1:0][0:0][31:0] cfg_rdata;
  logic [1:0][2:0][31:0] q_tmr;

  // resets
  reset_sync ctrl_reset (.clk(clk_ctrl), .rst_req({3{reset_pin}}), .rst_tmr(rst_tmr), .rst(rst));

  // far clocks, dsp first
  assign far_clk = {clk_loop, clk_dsp};

  // hold the access per copy
  for (genvar k = 0; k < 3; k++) begin : g_held
    always_ff @(posedge clk_ctrl) begin
      held_write[k] <= maint_write[k];
      held_addr[k] <= maint_addr[k];
      held_wdata[k] <= maint_wdata[k];
    end
  end

  // bridge and two far sides
  cfg_bridge #(.TARGETS(2)) u_bridge (
    .clk(clk_ctrl), .rst_tmr(rst_tmr), .rst(rst), .start(start), .done(done), .err(err), .rdata(rdata),
    .br_req(br_req), .br_ack(br_ack), .br_rdata(br_rdata));

  for (genvar t = 0; t < 2; t++) begin : g_far
    reset_sync far_reset (.clk(far_clk[t]), .rst_req({3{reset_pin}}), .rst_tmr(far_rst_tmr[t]), .rst(far_rst[t]));

    cfg_fanout #(.UNITS(1), .BLOCKS(8'h10)) u_fanout (
      .clk(far_clk[t]), .rst_tmr(far_rst_tmr[t]), .rst(far_rst[t]),
      .br_req(far_req[t]), .br_write(held_write), .br_addr(held_addr), .br_wdata(held_wdata),
      .br_ack(br_ack[t]), .br_rdata(far_rdata[t]),
      .cfg_wr(cfg_wr[t]), .cfg_addr(cfg_addr[t]), .cfg_wdata(cfg_wdata[t]), .cfg_rd(cfg_rd[t]),
      .cfg_rdata(cfg_rdata[t]));

    // one far register
    cfg_reg #(.ADDR(8'h04), .W(32)) u_reg (
      .clk(far_clk[t]), .rst_tmr(far_rst_tmr[t]), .cfg_wr(cfg_wr[t][0]), .cfg_addr(cfg_addr[t]),
      .cfg_wdata(cfg_wdata[t]), .q_tmr(q_tmr[t]), .q(value[t]));

    always_ff @(posedge far_clk[t])
      cfg_rdata[t][0] <= cfg_rd[t][0] && cfg_addr[t][0] == 8'h04 ? value[t] : '0;

    // Plant 1 gates the request with a ctrl input on its way over.
    assign far_req[t] = PLANT_LOGIC == 1 ? br_req[t] & ~{3{w_valid}} : br_req[t];

    // Plant 2 selects the read data of the two far sides ahead of the
    // capture, by a ctrl input, as a shared read register would.
    assign br_rdata[t] = PLANT_LOGIC == 2 ? far_rdata[w_valid] : far_rdata[t];
  end

  // FIFO from ctrl to dsp
  afifo #(.W(16), .DEPTH_LOG2(4)) u_fifo (
    .w_clk(clk_ctrl), .w_rst(rst), .w_valid(w_valid), .w_ready(w_ready), .w_data(w_data), .w_level(w_level),
    .r_clk(clk_dsp), .r_rst(far_rst[0]), .r_valid(r_valid), .r_ready(r_ready), .r_data(r_data));

  logic unused;
  assign unused = ^q_tmr;

endmodule
