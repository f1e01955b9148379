// Register bridge, control side
module cfg_bridge #(
  parameter int TIMEOUT = 256,
  parameter int GRACE = 32,
  parameter int TARGETS = 1,
  localparam int TW = TARGETS > 1 ? $clog2(TARGETS) : 1
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,
  input  logic rst,

  input  logic [TARGETS-1:0][2:0] start,
  output logic [2:0] done,
  output logic [2:0] err,
  output logic [31:0] rdata,

  output logic [TARGETS-1:0][2:0] br_req,
  input  logic [TARGETS-1:0][2:0] br_ack,
  input  logic [TARGETS-1:0][31:0] br_rdata
);

  typedef logic [1:0] phase_t;
  localparam phase_t B_IDLE = 2'd0;
  localparam phase_t B_REQUEST = 2'd1;
  localparam phase_t B_RELEASE = 2'd2;

  typedef struct packed {
    phase_t phase;
    logic [TW-1:0] target;
    logic [7:0] timer;
    logic ack_last;
    logic failed;
  } state_t;

  localparam int SW = $bits(state_t);
  localparam logic [7:0] LAST_CYCLE = 8'(TIMEOUT - 1);

  logic [2:0][SW-1:0] state_q, state_d;
  logic [2:0][TARGETS-1:0] ack_copy;
  logic [2:0][TARGETS-1:0] ack_sync;
  logic [2:0] ack_rise;
  logic [2:0][TW-1:0] target_copy;
  logic [TW-1:0] capture_target;
  logic capture;
  logic [TARGETS-1:0][31:0] selected;
  logic [TW-1:0] read_target;
  logic [2:0][TARGETS-1:0] request_next;
  logic [2:0][TARGETS-1:0] request_launch;

  // Synchronize the acknowledges. One access is outstanding on the bus and
  // it ends only after its acknowledge has fallen again, so the far domains
  // share one engine, which serves one of them at a time.
  for (genvar k = 0; k < 3; k++) begin : g_ack
    for (genvar t = 0; t < TARGETS; t++) begin : g_target
      assign ack_copy[k][t] = br_ack[t][k];
    end
  end

  sync_tmr #(.W(TARGETS)) u_ack_sync (.clk(clk), .rst_tmr(rst_tmr), .d(ack_copy), .q(ack_sync));

  tmr_reg #(.W(SW), .RESET(SW'(0))) u_state (
    .clk(clk), .rst_tmr(rst_tmr), .d(state_d), .en(3'b111), .q(state_q));

  for (genvar k = 0; k < 3; k++) begin : g_copy
    state_t cur, nxt;
    logic [TARGETS-1:0] acks;
    logic [TARGETS-1:0] starts;
    logic started;
    logic [TW-1:0] start_target;
    logic ack;

    assign cur = state_t'(state_q[k]);

    for (genvar t = 0; t < TARGETS; t++) begin : g_target
      assign acks[t] = ctrl_pkg::majority({ack_sync[2][t], ack_sync[1][t], ack_sync[0][t]});
      assign starts[t] = start[t][k];
    end

    always_comb begin
      started = 1'b0;
      start_target = '0;
      for (int t = 0; t < TARGETS; t++) begin
        if (starts[t]) begin
          started = 1'b1;
          start_target = TW'(t);
        end
      end
    end

    // In idle the acknowledge of the target about to start is followed, so
    // a level left high by that target is not taken for a rising edge.
    assign ack = acks[cur.phase == B_IDLE ? start_target : cur.target];

    always_comb begin
      nxt = cur;
      nxt.ack_last = ack;
      done[k] = 1'b0;
      err[k] = cur.failed;

      case (cur.phase)
        B_IDLE: begin
          nxt.timer = '0;
          nxt.failed = 1'b0;
          nxt.target = start_target;
          if (started) nxt.phase = B_REQUEST;
        end

        // Only a rising acknowledge ends the request, so an acknowledge left high
        // by a far side that lost its clock times out instead of passing.
        B_REQUEST: begin
          nxt.timer = cur.timer + 1'b1;
          if (ack && !cur.ack_last) begin
            nxt.phase = B_RELEASE;
            nxt.timer = '0;
          end else if (cur.timer == LAST_CYCLE) begin
            nxt.phase = B_RELEASE;
            nxt.timer = '0;
            nxt.failed = 1'b1;
          end
        end

        // A far side that saw the request just before the timeout still
        // finishes its access, so a failed access waits GRACE cycles for a late
        // acknowledge and counts as done if one comes.
        default: begin
          nxt.timer = cur.timer + 1'b1;
          if (ack && !cur.ack_last) nxt.failed = 1'b0;
          if (cur.timer == LAST_CYCLE || (!ack && (!cur.failed || !ctrl_pkg::below(16'(cur.timer), 16'(GRACE))))) begin
            done[k] = 1'b1;
            nxt.phase = B_IDLE;
          end
        end
      endcase
    end

    assign state_d[k] = nxt;
    assign ack_rise[k] = ack && !cur.ack_last;

    for (genvar t = 0; t < TARGETS; t++) begin : g_request
      assign request_next[k][t] = nxt.phase == B_REQUEST && nxt.target == TW'(t);
      assign br_req[t][k] = request_launch[k][t];
    end

    assign target_copy[k] = cur.target;
  end

  // Launch the request from a flop loaded with the next phase, so no decode
  // sits on the crossing and the request keeps its timing.
  tmr_launch #(.W(TARGETS)) u_request (
    .clk(clk), .rst(rst_tmr), .en(3'b111), .d(request_next), .q(request_launch));

  // The target is set several cycles before its acknowledge can rise, so
  // the capture takes it from an output voter and register.
  tmr_out #(.W(TW)) u_target (.clk(clk), .d(target_copy), .q(capture_target));

  // Capture each far word in its own register, on the rising acknowledge of
  // its target, and select among them in ctrl, so no logic sits on the
  // crossing. The far side loads the word a cycle before it raises the
  // acknowledge and holds it until the next read.
  assign capture = ctrl_pkg::majority(ack_rise);

  for (genvar t = 0; t < TARGETS; t++) begin : g_capture
    logic [31:0] word;

    always_ff @(posedge clk)
      if (rst) word <= '0;
      else if (capture && capture_target == TW'(t)) word <= br_rdata[t];

    assign selected[t] = read_target == TW'(t) ? word : '0;
  end

  // Keep the target of the last capture, so rdata holds the last word read
  // until the next capture.
  always_ff @(posedge clk)
    if (rst) read_target <= '0;
    else if (capture) read_target <= capture_target;

  always_comb begin
    rdata = '0;
    for (int t = 0; t < TARGETS; t++) rdata |= selected[t];
  end

endmodule
