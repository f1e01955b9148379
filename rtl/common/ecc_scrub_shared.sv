// Scrubber shared by SECDED RAMs
module ecc_scrub_shared #(
  parameter int RAMS = 4,
  parameter int AW = 10,
  parameter int INTERVAL = 4,
  parameter bit PIPELINE = 1'b0,
  parameter bit B_WRITES = 1'b1,
  localparam int RW = RAMS > 1 ? $clog2(RAMS) : 1
) (
  input  logic                      clk,
  input  logic [2:0]                rst_tmr,

  input  logic [RAMS-1:0]           a_en,
  input  logic [RAMS-1:0]           a_we,
  input  logic [RAMS-1:0][AW-1:0]   a_addr,
  input  logic [RAMS-1:0]           b_en,
  input  logic [RAMS-1:0]           b_we,
  input  logic [RAMS-1:0][AW-1:0]   b_addr,
  input  logic [RAMS-1:0]           single_error,

  output logic [RW-1:0]             scrub_ram,
  output logic [AW-1:0]             scrub_addr,
  output logic                      write_back,
  output logic                      decide,
  output logic                      scrub_read,
  output logic                      sweep_done
);

  // Steps as in ecc_ram. The RAM number sits above the word address, so
  // the sweep of one RAM runs on into the next.
  localparam int DECIDE_STEP = PIPELINE ? 3 : 2;
  localparam int STEPS = INTERVAL > DECIDE_STEP + 3 ? INTERVAL : DECIDE_STEP + 3;
  localparam int PW = $clog2(STEPS);
  localparam int TW = RW + AW;
  localparam int SW = 2 + PW + TW;
  localparam logic [PW-1:0] READ = PW'(0);
  localparam logic [PW-1:0] DECIDE = PW'(DECIDE_STEP);

  logic [2:0][SW-1:0] scrub_state;
  logic [2:0] write_backs;
  logic [SW-1:0] scrub_q;
  logic [1:0][SW-1:0] unused_voted;
  logic [1:0] unused_flags;
  logic [TW-1:0] unused_addr;
  logic [PW-1:0] scrub_step;

  // select the ports of the RAM being scrubbed
  logic port_a_en, port_a_we, port_b_en, port_b_we, port_single;
  logic [TW-1:0] port_a_addr, port_b_addr;

  assign port_a_en = a_en[scrub_ram];
  assign port_a_we = a_we[scrub_ram];
  assign port_a_addr = {scrub_ram, a_addr[scrub_ram]};
  assign port_b_en = b_en[scrub_ram];
  assign port_b_we = b_we[scrub_ram];
  assign port_b_addr = {scrub_ram, b_addr[scrub_ram]};
  assign port_single = single_error[scrub_ram];

  // scrub state, triplicated
  ecc_scrub_copy #(.AW(TW), .STEPS(STEPS), .DECIDE_STEP(DECIDE_STEP), .B_WRITES(B_WRITES)) tmr_copy0 (
    .clk(clk), .rst(rst_tmr[0]), .copies(scrub_state), .state(scrub_state[0]), .voted(scrub_q),
    .write_back(write_backs[0]),
    .a_en(port_a_en), .a_we(port_a_we), .a_addr(port_a_addr), .b_en(port_b_en), .b_we(port_b_we),
    .b_addr(port_b_addr), .single_error(port_single));

  ecc_scrub_copy #(.AW(TW), .STEPS(STEPS), .DECIDE_STEP(DECIDE_STEP), .B_WRITES(B_WRITES)) tmr_copy1 (
    .clk(clk), .rst(rst_tmr[1]), .copies(scrub_state), .state(scrub_state[1]), .voted(unused_voted[0]),
    .write_back(write_backs[1]),
    .a_en(port_a_en), .a_we(port_a_we), .a_addr(port_a_addr), .b_en(port_b_en), .b_we(port_b_we),
    .b_addr(port_b_addr), .single_error(port_single));

  ecc_scrub_copy #(.AW(TW), .STEPS(STEPS), .DECIDE_STEP(DECIDE_STEP), .B_WRITES(B_WRITES)) tmr_copy2 (
    .clk(clk), .rst(rst_tmr[2]), .copies(scrub_state), .state(scrub_state[2]), .voted(unused_voted[1]),
    .write_back(write_backs[2]),
    .a_en(port_a_en), .a_we(port_a_we), .a_addr(port_a_addr), .b_en(port_b_en), .b_we(port_b_we),
    .b_addr(port_b_addr), .single_error(port_single));

  // RAM number, address and write-back straight from a vote of the copies
  logic [2:0][TW-1:0] addr_copies;

  for (genvar k = 0; k < 3; k++) begin : g_copies
    assign addr_copies[k] = scrub_state[k][TW-1:0];
  end

  tmr_vote_direct #(.W(TW)) addr_vote (.d(addr_copies), .q({scrub_ram, scrub_addr}));
  tmr_vote_direct #(.W(1)) we_vote (.d(write_backs), .q(write_back));

  // status
  assign {unused_flags, scrub_step, unused_addr} = scrub_q;
  assign decide = scrub_step == DECIDE;
  assign scrub_read = scrub_step == READ && !port_b_en;
  assign sweep_done = scrub_read && scrub_addr == '1;

endmodule
