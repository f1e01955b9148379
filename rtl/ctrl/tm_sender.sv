// Telemetry sender to one modulator
module tm_sender #(
  parameter logic MODULATOR = 1'b0,
  parameter int INPUTS = 4,
  parameter int SLOT_WORDS_LOG2 = 7,
  parameter int FRAME_WORDS_MAX = 66,
  parameter int FREE_W = 8
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,

  input  logic [2:0][INPUTS-1:0] route,
  input  logic [2:0] other_active,
  input  logic [2:0][1:0] other_input,

  input  logic [INPUTS-1:0][2:0] head_valid,
  output logic [2:0] rd_req,
  output logic [2:0][SLOT_WORDS_LOG2-1:0] rd_offset,
  input  logic [INPUTS-1:0][2:0] rd_grant,
  input  logic [INPUTS-1:0][15:0] rd_data,
  input  logic [INPUTS-1:0] rd_valid,
  output logic [2:0] release_slot,
  output logic [2:0] active,
  output logic [2:0][1:0] input_select,

  output logic out_valid,
  output logic [15:0] out_data,
  output logic out_last,
  input  logic out_accept,
  input  logic [FREE_W-1:0] out_free,

  output logic [2:0] sent
);

  localparam int OW = SLOT_WORDS_LOG2;
  localparam logic [OW-1:0] COUNT_OFFSET = '1;

  typedef logic [2:0] phase_t;
  localparam phase_t S_IDLE = 3'd0;
  localparam phase_t S_COUNT = 3'd1;
  localparam phase_t S_ROOM = 3'd2;
  localparam phase_t S_READ = 3'd3;
  localparam phase_t S_OFFER = 3'd4;
  localparam phase_t S_CHECK = 3'd5;
  localparam phase_t S_RELEASE = 3'd6;
  typedef logic [1:0] step_t;
  localparam step_t R_REQUEST = 2'd0;
  localparam step_t R_WAIT = 2'd1;
  localparam step_t R_DATA = 2'd2;

  typedef struct packed {
    phase_t phase;
    step_t step;
    logic [1:0] source;
    logic [OW-1:0] offset;
    logic [OW-1:0] words;
  } state_t;

  localparam int SW = $bits(state_t);

  logic [2:0][SW-1:0] state_q, state_d;
  logic [2:0][3:0] offer_copy;
  logic offer_valid;
  logic offer_last;
  logic [1:0] source_q;

  tmr_reg #(.W(SW), .RESET(SW'(0))) u_state (
    .clk(clk), .rst_tmr(rst_tmr), .d(state_d), .en(3'b111), .q(state_q));

  // Check each input's word count once. The copies read the same RAM
  // register through their own select, so this adds no single path.
  logic [INPUTS-1:0] count_good;
  logic [INPUTS-1:0][OW-1:0] counts;

  for (genvar i = 0; i < INPUTS; i++) begin : g_count
    assign counts[i] = rd_data[i][OW-1:0];
    assign count_good[i] = rd_data[i][15:OW] == '0 && !ctrl_pkg::below(16'(counts[i]), 16'd3)
                           && !ctrl_pkg::below(16'(FRAME_WORDS_MAX), 16'(counts[i]));
  end

  for (genvar k = 0; k < 3; k++) begin : g_copy
    state_t cur, nxt;
    logic reading;
    logic arrived;
    logic [OW-1:0] offset_next;
    logic [INPUTS-1:0] grant_copy;
    logic [INPUTS-1:0] head_copy;

    assign cur = state_t'(state_q[k]);
    assign reading = cur.phase == S_COUNT || cur.phase == S_READ;
    assign arrived = reading && cur.step == R_DATA;
    assign offset_next = cur.offset + 1'b1;
    for (genvar i = 0; i < INPUTS; i++) begin : g_input
      assign grant_copy[i] = rd_grant[i][k];
      assign head_copy[i] = head_valid[i][k];
    end

    always_comb begin
      nxt = cur;
      release_slot[k] = 1'b0;
      sent[k] = 1'b0;

      // step one RAM read
      if (reading) begin
        case (cur.step)
          R_REQUEST: if (grant_copy[cur.source]) nxt.step = R_WAIT;
          R_WAIT: nxt.step = R_DATA;
          default: nxt.step = R_REQUEST;
        endcase
      end

      case (cur.phase)
        // serve routed inputs in turn
        S_IDLE: begin
          nxt.offset = COUNT_OFFSET;
          nxt.step = R_REQUEST;
          for (int step = INPUTS; step >= 1; step--) begin
            if (route[k][(32'(cur.source) + 32'(step)) % INPUTS] == MODULATOR
                && head_copy[(32'(cur.source) + 32'(step)) % INPUTS]
                && !(other_active[k] && 32'(other_input[k]) == (32'(cur.source) + 32'(step)) % INPUTS)) begin
              nxt.source = 2'((32'(cur.source) + 32'(step)) % INPUTS);
              nxt.phase = S_COUNT;
            end
          end
        end

        S_COUNT: begin
          if (arrived) begin
            nxt.words = counts[cur.source];
            nxt.offset = '0;
            nxt.phase = count_good[cur.source] ? S_ROOM : S_RELEASE;
          end
        end

        // wait for room for the whole frame
        S_ROOM: if (out_free >= FREE_W'(cur.words)) nxt.phase = S_READ;

        S_READ: if (arrived) nxt.phase = S_OFFER;

        // The output voter delays the offer by one cycle, so it is held for one
        // cycle only and the accept is checked in the next.
        S_OFFER: nxt.phase = S_CHECK;

        // The FIFO had room for the whole frame, so a refused word means it is
        // in reset and has flushed the words before. The rest is dropped too.
        S_CHECK: begin
          if (!out_accept) nxt.phase = S_RELEASE;
          else if (offset_next == cur.words) begin
            sent[k] = 1'b1;
            nxt.phase = S_RELEASE;
          end else begin
            nxt.offset = offset_next;
            nxt.step = R_REQUEST;
            nxt.phase = S_READ;
          end
        end

        default: begin
          release_slot[k] = 1'b1;
          nxt.phase = S_IDLE;
        end
      endcase
    end

    assign state_d[k] = nxt;
    assign rd_req[k] = reading && cur.step == R_REQUEST;
    assign rd_offset[k] = cur.offset;
    assign active[k] = cur.phase != S_IDLE;
    assign input_select[k] = cur.source;
    assign offer_copy[k] = {cur.phase == S_OFFER, offset_next == cur.words, cur.source};
  end

  tmr_out #(.W(4)) u_offer (.clk(clk), .d(offer_copy), .q({offer_valid, offer_last, source_q}));

  // Data word, single. It is taken as the RAM delivers it and changes only
  // at the next read, which starts after the offer. An upset spoils one
  // frame, which its CRC flags at the receiver.
  logic [15:0] word;

  always_ff @(posedge clk)
    if (rd_valid[source_q]) word <= rd_data[source_q];

  assign out_valid = offer_valid;
  assign out_last = offer_last;
  assign out_data = word;

endmodule
