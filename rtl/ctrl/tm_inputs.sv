// Telemetry RS422 inputs and shared framer
module tm_inputs #(
  parameter int INPUTS = 4
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,

  input  logic [INPUTS-1:0] line_clk,
  input  logic [INPUTS-1:0] line_data,
  input  logic [2:0][5:0] rows,

  output logic [INPUTS-1:0] out_valid,
  input  logic [INPUTS-1:0] out_accept,
  output logic [INPUTS-1:0][15:0] out_data,
  output logic [INPUTS-1:0] out_last,

  output logic [INPUTS-1:0] built
);

  localparam int CW = $clog2(INPUTS);

  typedef struct packed {
    logic in_frame;
    logic [10:0] position;
    logic [11:0] sequence_count;
    logic header_pending;
    logic word_pending;
    logic crc_pending;
    logic [1:0] offered;
  } channel_t;

  localparam int SW = $bits(channel_t);

  localparam logic [1:0] OFFER_NONE = 2'd0;
  localparam logic [1:0] OFFER_WORD = 2'd1;
  localparam logic [1:0] OFFER_CRC = 2'd2;
  localparam logic [1:0] OFFER_HEADER = 2'd3;

  typedef struct packed {
    logic [CW-1:0] channel;
    logic take;
    logic first;
    logic [3:0] slot;
    logic close_frame;
    logic value;
    logic [11:0] sequence_count;
    logic [1:0] kind;
    logic built;
  } event_t;

  localparam int EW = $bits(event_t);

  // turn counter, naming the channel in the last ring stage
  logic [2:0][CW-1:0] turn_q, turn_d;

  tmr_reg #(.W(CW), .RESET(CW'(0))) u_turn (
    .clk(clk), .rst_tmr(rst_tmr), .d(turn_d), .en(3'b111), .q(turn_q));

  for (genvar k = 0; k < 3; k++) begin : g_turn
    assign turn_d[k] = turn_q[k] + 1'b1;
  end

  // payload length, once for all inputs
  logic [2:0][10:0] payload_q, payload_d;

  tmr_reg #(.W(11), .RESET(11'd1024)) u_payload (
    .clk(clk), .rst_tmr(rst_tmr), .d(payload_d), .en(3'b111), .q(payload_q));

  for (genvar k = 0; k < 3; k++) begin : g_payload
    logic [5:0] rows_clamped;

    always_comb begin
      rows_clamped = rows[k];
      if (ctrl_pkg::below(16'(rows[k]), 16'd4)) rows_clamped = 6'd4;
      if (ctrl_pkg::below(16'd59, 16'(rows[k]))) rows_clamped = 6'd59;
    end

    assign payload_d[k] = {1'b0, rows_clamped, 4'd0} + {4'd0, rows_clamped, 1'b0} - 11'd38;
  end

  // front ends: synchronizer, edge and pending bit per input
  logic [2:0][INPUTS-1:0] pending;
  logic [2:0][INPUTS-1:0] pending_value;

  for (genvar i = 0; i < INPUTS; i++) begin : g_front
    logic [2:0][1:0] line_sync;
    logic [2:0][2:0] front_q, front_d;

    sync_tmr #(.W(2)) u_sync (.clk(clk), .rst_tmr(rst_tmr), .d({3{line_clk[i], line_data[i]}}), .q(line_sync));

    tmr_reg #(.W(3), .RESET(3'd0)) u_front (
      .clk(clk), .rst_tmr(rst_tmr), .d(front_d), .en(3'b111), .q(front_q));

    for (genvar k = 0; k < 3; k++) begin : g_copy
      logic clk_now;
      logic data_now;
      logic clk_last;
      logic rising;
      logic visit;

      assign clk_now = ctrl_pkg::majority({line_sync[2][1], line_sync[1][1], line_sync[0][1]});
      assign data_now = ctrl_pkg::majority({line_sync[2][0], line_sync[1][0], line_sync[0][0]});
      assign clk_last = front_q[k][2];
      assign rising = clk_now && !clk_last;
      assign visit = turn_q[k] == CW'(i);

      // An edge in the cycle of a visit sets the flag again after the visit
      // has taken the earlier bit.
      assign front_d[k] = {clk_now, rising || (front_q[k][1] && !visit), rising ? data_now : front_q[k][0]};
      assign pending[k][i] = front_q[k][1];
      assign pending_value[k][i] = front_q[k][0];
    end
  end

  // channel ring: engine, accept, two plain stages
  logic [3:0][2:0][SW-1:0] ring_q;
  logic [3:0][2:0][SW-1:0] ring_d;

  for (genvar s = 0; s < 4; s++) begin : g_ring
    tmr_reg #(.W(SW), .RESET(SW'(0))) u_stage (
      .clk(clk), .rst_tmr(rst_tmr), .d(ring_d[s]), .en(3'b111), .q(ring_q[s]));
  end

  logic [2:0][EW-1:0] event_copy;
  logic [2:0] value_copy;

  for (genvar k = 0; k < 3; k++) begin : g_engine
    channel_t cur, nxt, offered_stage, accepted_stage;
    event_t bit_event;
    logic take;
    logic value;
    logic [10:0] position_next;
    logic close_frame;
    logic [1:0] kind;
    logic [CW-1:0] offered_channel;
    logic accepted;

    assign cur = channel_t'(ring_q[3][k]);
    assign take = pending[k][turn_q[k]];
    assign value = pending_value[k][turn_q[k]];
    assign position_next = (cur.in_frame ? cur.position : 11'd0) + 1'b1;
    assign close_frame = position_next >= payload_q[k];

    // offer words in frame order
    always_comb begin
      if (cur.word_pending) kind = OFFER_WORD;
      else if (cur.crc_pending) kind = OFFER_CRC;
      else if (cur.header_pending) kind = OFFER_HEADER;
      else kind = OFFER_NONE;
    end

    always_comb begin
      nxt = cur;
      nxt.offered = kind;

      // take the pending bit
      if (take) begin
        nxt.in_frame = 1'b1;
        nxt.position = position_next;
        if (!cur.in_frame) nxt.header_pending = 1'b1;

        // Close the frame at or past its length, so a row count lowered in
        // mid-frame ends the frame at once.
        if (position_next[3:0] == 4'd0 || close_frame) begin
          nxt.word_pending = 1'b1;

          // A word closed in the visit that offers the one before must stay
          // pending, so that accept does not clear it.
          if (kind == OFFER_WORD) nxt.offered = OFFER_NONE;
        end
        if (close_frame) begin
          nxt.crc_pending = 1'b1;
          nxt.in_frame = 1'b0;
          nxt.sequence_count = cur.sequence_count + 1'b1;
        end
      end
    end

    assign ring_d[0][k] = nxt;

    // retire the offer that the buffer accepted
    assign offered_stage = channel_t'(ring_q[0][k]);
    assign offered_channel = turn_q[k] - 1'b1;
    assign accepted = out_accept[offered_channel];

    always_comb begin
      accepted_stage = offered_stage;
      if (accepted) begin
        case (offered_stage.offered)
          OFFER_WORD: accepted_stage.word_pending = 1'b0;
          OFFER_CRC: accepted_stage.crc_pending = 1'b0;
          OFFER_HEADER: accepted_stage.header_pending = 1'b0;
          default: ;
        endcase
      end
      accepted_stage.offered = OFFER_NONE;
    end

    assign ring_d[1][k] = accepted_stage;
    assign ring_d[2][k] = ring_q[1][k];
    assign ring_d[3][k] = ring_q[2][k];

    // pass the visit to the data registers
    always_comb begin
      bit_event.channel = turn_q[k];
      bit_event.take = take;
      bit_event.first = !cur.in_frame;
      bit_event.slot = cur.in_frame ? cur.position[3:0] : 4'd0;
      bit_event.close_frame = close_frame;
      bit_event.value = value;
      bit_event.sequence_count = cur.sequence_count;
      bit_event.kind = kind;
      bit_event.built = take && close_frame;
    end

    assign event_copy[k] = bit_event;
    assign value_copy[k] = value;
  end

  // The CRC takes the bit from a voter and register of its own, so one flip
  // of either registered bit makes the word and the CRC disagree.
  event_t event_q;
  logic crc_value;

  tmr_out #(.W(EW)) u_event (.clk(clk), .d(event_copy), .q(event_q));
  tmr_out #(.W(1)) u_crc_value (.clk(clk), .d(value_copy), .q(crc_value));

  // data registers per input
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    logic mine;

    assign mine = event_q.channel == CW'(i);

    tm_input_data #(.CHANNEL(2'(i))) u_data (
      .clk(clk), .take(mine && event_q.take), .first(event_q.first), .slot(event_q.slot),
      .close_frame(event_q.close_frame), .value(event_q.value), .crc_value(crc_value),
      .sequence_count(event_q.sequence_count),
      .kind(mine ? event_q.kind : OFFER_NONE),
      .out_valid(out_valid[i]), .out_data(out_data[i]), .out_last(out_last[i]));

    assign built[i] = mine && event_q.built;
  end

endmodule
