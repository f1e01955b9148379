// Four ECC RAMs on one scrubber under test
module ecc_ram_shared_tb #(
  parameter bit PIPELINE = 1'b0,
  parameter int INTERVAL = 4
) (
  input  logic             clk,
  input  logic [2:0]       rst_tmr,
  input  logic             rst,

  input  logic [3:0]       a_en,
  input  logic [3:0]       a_we,
  input  logic [3:0][5:0]  a_addr,
  input  logic [3:0][15:0] a_wdata,
  output logic [3:0]       a_rvalid,
  output logic [3:0][15:0] a_rdata,

  input  logic [3:0]       b_en,
  input  logic [3:0]       b_we,
  input  logic [3:0][5:0]  b_addr,
  input  logic [3:0][15:0] b_wdata,
  output logic [3:0]       b_rvalid,
  output logic [3:0][15:0] b_rdata,

  output logic [1:0]       scrub_ram,
  output logic [5:0]       scrub_addr,
  output logic             scrub_read,
  output logic             sweep_done,
  output logic [3:0][15:0] corrected_count,
  output logic [3:0][15:0] uncorrectable_count
);

  logic [3:0] single;
  logic write_back;
  logic decide;
  logic [3:0] unused_a_single, unused_a_double, unused_b_single, unused_b_double;

  ecc_scrub_shared #(.RAMS(4), .AW(6), .INTERVAL(INTERVAL), .PIPELINE(PIPELINE)) scrub (
    .clk(clk), .rst_tmr(rst_tmr), .a_en(a_en), .a_we(a_we), .a_addr(a_addr), .b_en(b_en), .b_we(b_we),
    .b_addr(b_addr), .single_error(single), .scrub_ram(scrub_ram), .scrub_addr(scrub_addr),
    .write_back(write_back), .decide(decide), .scrub_read(scrub_read), .sweep_done(sweep_done));

  for (genvar r = 0; r < 4; r++) begin : g_ram
    ecc_ram_shared #(.DATA_W(16), .DEPTH(64), .PIPELINE(PIPELINE)) memory (
      .clk(clk), .rst(rst),
      .a_en(a_en[r]), .a_we(a_we[r]), .a_addr(a_addr[r]), .a_wdata(a_wdata[r]), .a_rvalid(a_rvalid[r]),
      .a_rdata(a_rdata[r]), .a_single(unused_a_single[r]), .a_double(unused_a_double[r]),
      .b_en(b_en[r]), .b_we(b_we[r]), .b_addr(b_addr[r]), .b_wdata(b_wdata[r]), .b_rvalid(b_rvalid[r]),
      .b_rdata(b_rdata[r]), .b_single(unused_b_single[r]), .b_double(unused_b_double[r]),
      .scrub_selected(scrub_ram == 2'(r)), .scrub_addr(scrub_addr), .scrub_write(write_back),
      .scrub_decide(decide), .scrub_single(single[r]),
      .corrected_count(corrected_count[r]), .uncorrectable_count(uncorrectable_count[r]));
  end

endmodule
