// Two frame buffers in one scrubbed RAM
module frame_store #(
  parameter int AW = 9
) (
  input  logic clk,
  input  logic rst,

  input  logic [1:0] ram_enable,
  input  logic [1:0] ram_write,
  input  logic [1:0][AW-1:0] ram_addr,
  input  logic [1:0][15:0] ram_wdata,
  output logic [1:0][15:0] rd_data,
  output logic [1:0] rd_valid,

  input  logic scrub_selected,
  input  logic [AW:0] scrub_addr,
  input  logic scrub_write,
  input  logic scrub_decide,
  output logic scrub_single,

  output logic corrected_step,
  output logic uncorrectable_step,
  output logic step_upper
);

  // The port flags are not used because the scrubber counts every error it finds.
  logic unused_a_single;
  logic unused_a_double;
  logic unused_b_single;
  logic unused_b_double;
  logic corrected_total;
  logic uncorrectable_total;

  // buffer 0 on port A in the lower half, buffer 1 on port B in the upper half
  // one-bit counts that toggle at every find
  ecc_ram_shared #(.DATA_W(16), .DEPTH(2 << AW), .COUNT_W(1), .SATURATE(1'b0)) u_ram (
    .clk(clk), .rst(rst),
    .a_en(ram_enable[0]), .a_we(ram_write[0]), .a_addr({1'b0, ram_addr[0]}), .a_wdata(ram_wdata[0]),
    .a_rvalid(rd_valid[0]), .a_rdata(rd_data[0]), .a_single(unused_a_single), .a_double(unused_a_double),
    .b_en(ram_enable[1]), .b_we(ram_write[1]), .b_addr({1'b1, ram_addr[1]}), .b_wdata(ram_wdata[1]),
    .b_rvalid(rd_valid[1]), .b_rdata(rd_data[1]), .b_single(unused_b_single), .b_double(unused_b_double),
    .scrub_selected(scrub_selected), .scrub_addr(scrub_addr), .scrub_write(scrub_write),
    .scrub_decide(scrub_decide), .scrub_single(scrub_single),
    .corrected_count(corrected_total), .uncorrectable_count(uncorrectable_total));

  // Give each step of the RAM's counts to the half of the scrubbed word. A
  // step toggles the count, and the address is still that of the decided
  // word in the cycle the count moves.
  logic corrected_low_q;
  logic uncorrectable_low_q;

  assign corrected_step = corrected_total != corrected_low_q;
  assign uncorrectable_step = uncorrectable_total != uncorrectable_low_q;
  assign step_upper = scrub_addr[AW];

  always_ff @(posedge clk) begin
    corrected_low_q <= corrected_total;
    uncorrectable_low_q <= uncorrectable_total;
  end

endmodule
