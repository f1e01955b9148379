// SECDED RAM with scrubber
module ecc_ram
  import secded_pkg::*;
#(
  parameter int DATA_W = 29,
  parameter int DEPTH = 512,
  parameter int INTERVAL = 4,
  parameter int COUNT_W = 16,
  parameter bit PIPELINE = 1'b0,
  parameter bit B_WRITES = 1'b1,
  parameter bit SATURATE = 1'b1,
  parameter logic [DEPTH*DATA_W-1:0] INIT = 0,
  localparam int AW = $clog2(DEPTH),
  localparam int CODE_W = DATA_W + hamming_bits(DATA_W) + 1
) (
  input  logic               clk,
  input  logic [2:0]         rst_tmr,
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

  output logic [AW-1:0]      scrub_addr,
  output logic               scrub_read,
  output logic               sweep_done,
  output logic [COUNT_W-1:0] corrected_count,
  output logic [COUNT_W-1:0] uncorrectable_count
);

  // Scrub steps: read, RAM out, (registered RAM out,) decode, decide, write
  // back, check, then idle. An interval shorter than that is lengthened.
  localparam int DECIDE_STEP = PIPELINE ? 3 : 2;
  localparam int STEPS = INTERVAL > DECIDE_STEP + 3 ? INTERVAL : DECIDE_STEP + 3;
  localparam int PW = $clog2(STEPS);
  localparam int SW = 2 + PW + AW;
  localparam logic [PW-1:0] READ = PW'(0);
  localparam logic [PW-1:0] DECIDE = PW'(DECIDE_STEP);

  logic [2:0][SW-1:0] scrub_state;
  logic [2:0] write_backs;
  logic [SW-1:0] scrub_q;
  logic [1:0][SW-1:0] unused_voted;
  logic [1:0] unused_flags;
  logic [AW-1:0] unused_addr;
  logic [PW-1:0] scrub_step;
  logic scrub_we;
  logic [AW-1:0] addr_voted;

  logic [CODE_W-1:0] code_a, code_b, code_a_q, code_b_q, wcode_a, wcode_b;
  logic [CODE_W-1:0] fixed_b, fixed_b_q, scrub_code;
  logic [DATA_W-1:0] data_a, data_b;
  logic single_a, double_a, single_b, double_b;
  logic single_b_q, double_b_q;

  // Scrub state, triplicated: write enable, collision seen, step, address.
  // Each copy holds its own next-state logic and its own registered sample
  // of the functional ports, so that both are placed in the copy's band.
  ecc_scrub_copy #(.AW(AW), .STEPS(STEPS), .DECIDE_STEP(DECIDE_STEP), .B_WRITES(B_WRITES)) tmr_copy0 (
    .clk(clk), .rst(rst_tmr[0]), .copies(scrub_state), .state(scrub_state[0]), .voted(scrub_q),
    .write_back(write_backs[0]),
    .a_en(a_en), .a_we(a_we), .a_addr(a_addr), .b_en(b_en), .b_we(b_we), .b_addr(b_addr),
    .single_error(single_b_q));

  ecc_scrub_copy #(.AW(AW), .STEPS(STEPS), .DECIDE_STEP(DECIDE_STEP), .B_WRITES(B_WRITES)) tmr_copy1 (
    .clk(clk), .rst(rst_tmr[1]), .copies(scrub_state), .state(scrub_state[1]), .voted(unused_voted[0]),
    .write_back(write_backs[1]),
    .a_en(a_en), .a_we(a_we), .a_addr(a_addr), .b_en(b_en), .b_we(b_we), .b_addr(b_addr),
    .single_error(single_b_q));

  ecc_scrub_copy #(.AW(AW), .STEPS(STEPS), .DECIDE_STEP(DECIDE_STEP), .B_WRITES(B_WRITES)) tmr_copy2 (
    .clk(clk), .rst(rst_tmr[2]), .copies(scrub_state), .state(scrub_state[2]), .voted(unused_voted[1]),
    .write_back(write_backs[2]),
    .a_en(a_en), .a_we(a_we), .a_addr(a_addr), .b_en(b_en), .b_we(b_we), .b_addr(b_addr),
    .single_error(single_b_q));

  // RAM controls straight from a vote of the registered copies
  logic [2:0][AW-1:0] addr_copies;
  logic we_voted;

  for (genvar k = 0; k < 3; k++) begin : g_copies
    assign addr_copies[k] = scrub_state[k][AW-1:0];
  end

  tmr_vote_direct #(.W(AW)) addr_vote (.d(addr_copies), .q(addr_voted));
  tmr_vote_direct #(.W(1)) we_vote (.d(write_backs), .q(we_voted));

  // Any port A access wins over a same-cycle write-back, because a read
  // beside a write to the same word returns undefined data. The gate takes
  // no address compare, to keep the voted port A controls one LUT from the
  // RAM, and no register follows the voters.
  assign scrub_we = we_voted && !b_en && !a_en;

  // encode writes
  secded_enc #(.DATA_W(DATA_W)) encode_a (.data(a_wdata), .code(wcode_a));
  secded_enc #(.DATA_W(DATA_W)) encode_b (.data(b_wdata), .code(wcode_b));

  // encode the configured contents
  localparam int R = hamming_bits(DATA_W);

  function automatic logic [DEPTH*CODE_W-1:0] encode_words(input logic [DEPTH*DATA_W-1:0] words);
    logic [63:0] masks [R];
    logic [R-1:0] check;
    logic [DATA_W-1:0] word;
    logic [DEPTH*CODE_W-1:0] codes;
    codes = 0;
    for (int i = 0; i < R; i++) masks[i] = check_mask(i, DATA_W);
    for (int n = 0; n < DEPTH; n++) begin
      word = words[n*DATA_W +: DATA_W];
      for (int i = 0; i < R; i++) check[i] = ^(word & masks[i][DATA_W-1:0]);
      codes[n*CODE_W +: CODE_W] = {^{check, word}, check, word};
    end
    return codes;
  endfunction

  localparam logic [DEPTH*CODE_W-1:0] CODE_INIT = encode_words(INIT);

  // storage
  dpram #(.W(CODE_W), .DEPTH(DEPTH), .INIT(CODE_INIT)) ram (
    .clk_a(clk), .en_a(a_en), .we_a(a_we), .addr_a(a_addr), .wdata_a(wcode_a), .rdata_a(code_a),
    .clk_b(clk), .en_b(1'b1), .we_b(b_en ? B_WRITES && b_we : scrub_we), .addr_b(b_en ? b_addr : addr_voted),
    .wdata_b(b_en ? wcode_b : scrub_code), .rdata_b(code_b));

  // With PIPELINE set, the RAM outputs are registered before decoding,
  // because the block RAM's clock-to-output delay leaves no room for the
  // decoder at 90 or 120 MHz. Reads then take three cycles instead of two.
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
    single_b_q <= single_b;
    double_b_q <= double_b;
  end

  // hold the corrected word for the write-back
  logic decide;
  assign {unused_flags, scrub_step, unused_addr} = scrub_q;
  assign decide = scrub_step == DECIDE;

  always_ff @(posedge clk)
    if (decide) scrub_code <= fixed_b_q;

  // Count what the sweep finds. Without SATURATE the counts wrap, so that a
  // one-bit count toggles at every find for a user that takes the steps.
  always_ff @(posedge clk)
    if (rst) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else if (decide) begin
      if (single_b_q && (!SATURATE || corrected_count != '1)) corrected_count <= corrected_count + 1'b1;
      if (double_b_q && (!SATURATE || uncorrectable_count != '1)) uncorrectable_count <= uncorrectable_count + 1'b1;
    end

  // status
  assign scrub_addr = addr_voted;
  assign scrub_read = scrub_step == READ && !b_en;
  assign sweep_done = scrub_read && addr_voted == AW'(DEPTH - 1);

endmodule
