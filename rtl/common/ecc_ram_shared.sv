// SECDED RAM on a shared scrubber
module ecc_ram_shared
  import secded_pkg::*;
#(
  parameter int DATA_W = 16,
  parameter int DEPTH = 1024,
  parameter int COUNT_W = 16,
  parameter bit PIPELINE = 1'b0,
  parameter bit B_WRITES = 1'b1,
  parameter bit SATURATE = 1'b1,
  localparam int AW = $clog2(DEPTH),
  localparam int CODE_W = DATA_W + hamming_bits(DATA_W) + 1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               a_en,
  input  logic               a_we,
  input  logic [AW-1:0]      a_addr,
  input  logic [DATA_W-1:0]  a_wdata,
  output logic               a_rvalid,
  output logic [DATA_W-1:0]  a_rdata,
  output logic               a_single,
  output logic               a_double,

  input  logic               b_en,
  input  logic               b_we,
  input  logic [AW-1:0]      b_addr,
  input  logic [DATA_W-1:0]  b_wdata,
  output logic               b_rvalid,
  output logic [DATA_W-1:0]  b_rdata,
  output logic               b_single,
  output logic               b_double,

  input  logic               scrub_selected,
  input  logic [AW-1:0]      scrub_addr,
  input  logic               scrub_write,
  input  logic               scrub_decide,
  output logic               scrub_single,
  output logic [COUNT_W-1:0] corrected_count,
  output logic [COUNT_W-1:0] uncorrectable_count
);

  logic scrub_we;
  logic [CODE_W-1:0] code_a, code_b, code_a_q, code_b_q, wcode_a, wcode_b;
  logic [CODE_W-1:0] fixed_b, fixed_b_q, scrub_code;
  logic [DATA_W-1:0] data_a, data_b;
  logic single_a, double_a, single_b, double_b;
  logic double_b_q;

  // Any port access wins over a same-cycle write-back, as in ecc_ram.
  assign scrub_we = scrub_write && scrub_selected && !b_en && !a_en;

  // encode writes
  secded_enc #(.DATA_W(DATA_W)) encode_a (.data(a_wdata), .code(wcode_a));
  secded_enc #(.DATA_W(DATA_W)) encode_b (.data(b_wdata), .code(wcode_b));

  // storage, scrubbed on port B
  dpram #(.W(CODE_W), .DEPTH(DEPTH)) ram (
    .clk_a(clk), .en_a(a_en), .we_a(a_we), .addr_a(a_addr), .wdata_a(wcode_a), .rdata_a(code_a),
    .clk_b(clk), .en_b(1'b1), .we_b(b_en ? B_WRITES && b_we : scrub_we), .addr_b(b_en ? b_addr : scrub_addr),
    .wdata_b(b_en ? wcode_b : scrub_code), .rdata_b(code_b));

  // register the RAM outputs ahead of the decoders
  if (PIPELINE) begin : g_pipeline
    always_ff @(posedge clk) begin
      code_a_q <= code_a;
      code_b_q <= code_b;
    end
  end else begin : g_direct
    assign code_a_q = code_a;
    assign code_b_q = code_b;
  end

  // decode both ports
  logic [CODE_W-1:0] unused_fixed_a;

  secded_dec #(.DATA_W(DATA_W)) decode_a (
    .code(code_a_q), .data(data_a), .single_error(single_a), .double_error(double_a), .code_fixed(unused_fixed_a));

  secded_dec #(.DATA_W(DATA_W)) decode_b (
    .code(code_b_q), .data(data_b), .single_error(single_b), .double_error(double_b), .code_fixed(fixed_b));

  // read results two or three cycles after the request
  logic [1:0] a_read_q, b_read_q;
  logic a_decoded, b_decoded;

  assign a_decoded = PIPELINE ? a_read_q[1] : a_read_q[0];
  assign b_decoded = PIPELINE ? b_read_q[1] : b_read_q[0];

  always_ff @(posedge clk) begin
    a_read_q <= {a_read_q[0], a_en && !a_we} & {2{!rst}};
    b_read_q <= {b_read_q[0], b_en && !b_we} & {2{!rst}};
    a_rvalid <= a_decoded && !rst;
    b_rvalid <= b_decoded && !rst;
    a_rdata <= data_a;
    b_rdata <= data_b;
    a_single <= single_a && a_decoded;
    a_double <= double_a && a_decoded;
    b_single <= single_b && b_decoded;
    b_double <= double_b && b_decoded;
    fixed_b_q <= fixed_b;
    scrub_single <= single_b;
    double_b_q <= double_b;
  end

  // hold the corrected word for the write-back
  logic decide;
  assign decide = scrub_decide && scrub_selected;

  always_ff @(posedge clk)
    if (decide) scrub_code <= fixed_b_q;

  // count what the sweep finds, wrapping without SATURATE
  always_ff @(posedge clk)
    if (rst) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else if (decide) begin
      if (scrub_single && (!SATURATE || corrected_count != '1)) corrected_count <= corrected_count + 1'b1;
      if (double_b_q && (!SATURATE || uncorrectable_count != '1)) uncorrectable_count <= uncorrectable_count + 1'b1;
    end

endmodule
