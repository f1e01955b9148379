// Telecommand buffer readers, shared engine
module tc_readers #(
  parameter int CHANNELS = 4,
  parameter int SLOT_WORDS_LOG2 = 7,
  parameter int FRAME_WORDS_MAX = 66,
  parameter int WRITES_MAX = 20
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,
  input  logic rst,

  input  logic [CHANNELS-1:0][2:0] head_valid,
  output logic [CHANNELS-1:0][2:0] rd_req,
  output logic [CHANNELS-1:0][2:0][SLOT_WORDS_LOG2-1:0] rd_offset,
  input  logic [CHANNELS-1:0][15:0] rd_data,
  output logic [CHANNELS-1:0][2:0] release_slot,

  input  logic [2:0] stopped,

  output logic [CHANNELS-1:0][2:0] out_valid,
  input  logic [CHANNELS-1:0][2:0] out_ready,
  input  logic [CHANNELS-1:0][2:0] out_shift,
  output logic [CHANNELS-1:0][2:0][15:0] out_data,
  output logic [CHANNELS-1:0][2:0][4:0] out_bits,
  output logic [CHANNELS-1:0][2:0] out_last,
  output logic [CHANNELS-1:0][2:0] out_command,
  output logic [CHANNELS-1:0][2:0] out_fits,

  output logic [CHANNELS-1:0] sent,
  output logic [CHANNELS-1:0] failed
);

  localparam int CW = $clog2(CHANNELS);
  localparam int OW = SLOT_WORDS_LOG2;
  localparam logic [OW-1:0] COUNT_OFFSET = '1;

  typedef logic [2:0] phase_t;
  localparam phase_t T_IDLE = 3'd0;
  localparam phase_t T_COUNT = 3'd1;
  localparam phase_t T_CHECK = 3'd2;
  localparam phase_t T_DECIDE = 3'd3;
  localparam phase_t T_SEND = 3'd4;
  localparam phase_t T_RELEASE = 3'd5;

  typedef struct packed {
    phase_t phase;
    logic waiting;
    logic fresh;
    logic retry;
    logic early;
    logic [OW-1:0] offset;
    logic [OW-1:0] words;
    logic last_word;
    logic count_bad;
    logic [4:0] last_bits;
    logic [1:0] frame_type;
  } channel_t;

  localparam int SW = $bits(channel_t);

  // The send word sits at bits 16:1, where the upset test plants its flip.
  typedef struct packed {
    logic [4:0] bits;
    logic last;
    logic command;
    logic fits;
    logic held;
    logic [15:0] word;
    logic valid;
  } offer_t;

  localparam int RW = $bits(offer_t);

  // Bits in the last payload word for every word count, with a flag where
  // some row count R gives that count (L = 18R - 38, R = 4 to 59).
  function automatic logic [(1 << OW) * 6 - 1:0] last_word_table();
    logic [(1 << OW) * 6 - 1:0] table_bits;
    int payload;
    int payload_words;
    table_bits = '0;
    for (int rows = 4; rows <= 59; rows++) begin
      payload = 18 * rows - 38;
      payload_words = (payload + 15) / 16;
      if (payload_words + 2 < (1 << OW))
        table_bits[(payload_words + 2) * 6 +: 6] = {1'b1, 5'(payload - 16 * (payload_words - 1))};
    end
    return table_bits;
  endfunction

  localparam logic [(1 << OW) * 6 - 1:0] LAST_WORD = last_word_table();

  // turn counter, naming the channel in the last ring stage
  logic [2:0][CW-1:0] turn_q, turn_d;

  tmr_reg #(.W(CW), .RESET(CW'(0))) u_turn (
    .clk(clk), .rst_tmr(rst_tmr), .d(turn_d), .en(3'b111), .q(turn_q));

  // channel ring: engine, plain stage, capture, plain stage
  logic [3:0][2:0][SW-1:0] ring_q;
  logic [3:0][2:0][SW-1:0] ring_d;

  for (genvar s = 0; s < 4; s++) begin : g_ring
    tmr_reg #(.W(SW), .RESET(SW'(0))) u_stage (
      .clk(clk), .rst_tmr(rst_tmr), .d(ring_d[s]), .en(3'b111), .q(ring_q[s]));
  end

  // per channel signals by copy
  logic [2:0][CHANNELS-1:0] head_copy;
  logic [2:0][CHANNELS-1:0] full_copy;
  logic [2:0][CHANNELS-1:0] held_copy;
  logic [CHANNELS-1:0] check_busy;
  logic [CHANNELS-1:0] crc_bad;
  logic [CHANNELS-1:0] count_good;
  logic [CHANNELS-1:0] writes_good;
  logic [CHANNELS-1:0][6:0] writes_words;
  logic [CHANNELS-1:0][OW-1:0] data_count;
  logic [CHANNELS-1:0][1:0] data_type;
  logic [2:0][CHANNELS-1:0] load_offer;
  logic [2:0][CHANNELS-1:0] verify_offer;
  logic [2:0][CHANNELS-1:0] verify_capture;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_transpose
    for (genvar k = 0; k < 3; k++) begin : g_copy
      assign head_copy[k][c] = head_valid[c][k];
    end
    assign data_count[c] = rd_data[c][OW-1:0];

    // Check the word count once per channel on the RAM's read register,
    // which every copy reads anyway.
    assign count_good[c] = rd_data[c][15:OW] == '0 && !ctrl_pkg::below(16'(data_count[c]), 16'd3)
                           && !ctrl_pkg::below(16'(FRAME_WORDS_MAX), 16'(data_count[c]));

    // Take every send word as a possible write count n of a command frame,
    // with a zero low byte, and 3n + 2 payload words needed.
    assign writes_good[c] = !ctrl_pkg::below(16'(WRITES_MAX), 16'(rd_data[c][15:8])) && rd_data[c][7:0] == 8'd0;
    assign writes_words[c] = {1'b0, rd_data[c][12:8], 1'b0} + 7'(rd_data[c][12:8]) + 7'd2;
    assign data_type[c] = rd_data[c][13:12];
  end

  logic [2:0][7:0] check_copy;
  logic [2:0][3:0] event_copy;
  offer_t [2:0] capture_offer;

  for (genvar k = 0; k < 3; k++) begin : g_engine
    channel_t cur, nxt;
    logic [CW-1:0] turn;
    logic visit_head;
    logic visit_full;
    logic visit_held;
    logic visit_busy;
    logic visit_bad;
    logic fits;
    logic [4:0] table_bits;
    logic request;
    logic release_now;
    logic sent_now;
    logic failed_now;

    assign turn = turn_q[k];
    assign turn_d[k] = turn + 1'b1;
    assign cur = channel_t'(ring_q[3][k]);
    assign visit_head = head_copy[k][turn];
    assign visit_full = full_copy[k][turn];
    assign visit_held = held_copy[k][turn];
    assign visit_busy = check_busy[turn];
    assign visit_bad = crc_bad[turn];
    assign {fits, table_bits} = LAST_WORD[cur.words * 6 +: 6];

    // The visit decides on a read and the first stage launches it in the
    // next cycle, so the RAM address comes from voted registers.
    always_comb begin
      nxt = cur;
      nxt.fresh = 1'b0;
      nxt.retry = 1'b0;
      nxt.early = 1'b0;
      request = 1'b0;
      release_now = 1'b0;
      sent_now = 1'b0;
      failed_now = 1'b0;

      case (cur.phase)
        T_IDLE: begin
          nxt.offset = COUNT_OFFSET;
          nxt.waiting = 1'b0;
          if (visit_head) nxt.phase = T_COUNT;
        end

        // read the word count, then drop a count that no row count gives
        T_COUNT: begin
          if (!cur.waiting) begin
            request = 1'b1;
            nxt.waiting = 1'b1;
          end else if (cur.count_bad || !fits) begin
            failed_now = 1'b1;
            nxt.phase = T_RELEASE;
          end else begin
            nxt.last_bits = table_bits;
            nxt.offset = '0;
            nxt.waiting = 1'b0;
            nxt.phase = T_CHECK;
          end
        end

        // read every word into the CRC check, one word at a time
        T_CHECK: begin
          if (!cur.waiting) begin
            request = !visit_busy;
            nxt.waiting = !visit_busy;
          end else begin
            nxt.waiting = 1'b0;
            if (cur.offset + 1'b1 == cur.words) nxt.phase = T_DECIDE;
            else nxt.offset = cur.offset + 1'b1;
          end
        end

        T_DECIDE: begin
          if (!visit_busy) begin
            nxt.offset = OW'(1);
            nxt.waiting = 1'b0;
            if (visit_bad) begin
              failed_now = 1'b1;
              nxt.phase = T_RELEASE;
            end else if (cur.frame_type == 2'd1 || (cur.frame_type == 2'd0 && !stopped[k])) begin
              nxt.phase = T_SEND;
            end else nxt.phase = T_RELEASE;
          end
        end

        // Read each payload word again into the offer, and once more in the
        // next cycle to compare, so that one flip of the RAM's single read
        // register cannot reach the offer unseen. The compare lands in the
        // cycle of the next visit, which therefore waits. A word that
        // differs is read again. The visit that sees the offer taken reads
        // the next word at once. The frame ends as soon as its last word is
        // in the offer, because the serializer holds a word there until two
        // bits are left, and the next frame's check can then overlap them.
        T_SEND: begin
          if (!cur.waiting) begin
            request = !visit_full && !visit_held;
            nxt.waiting = request;
          end else if (cur.early) begin
            nxt.waiting = 1'b1;
          end else if (visit_held) begin
            request = 1'b1;
            nxt.retry = 1'b1;
          end else if (cur.last_word) begin
            sent_now = 1'b1;
            nxt.waiting = 1'b0;
            nxt.phase = T_RELEASE;
          end else if (!visit_full) begin
            request = 1'b1;
            nxt.offset = cur.offset + 1'b1;
          end
        end

        default: begin
          release_now = 1'b1;
          nxt.phase = T_IDLE;
        end
      endcase

      nxt.fresh = request;

      // Mark the last payload word once at the visit, so that the stages
      // after it need no subtraction of their own.
      nxt.last_word = nxt.offset == cur.words - OW'(2);
    end

    assign ring_d[0][k] = nxt;

    for (genvar c = 0; c < CHANNELS; c++) begin : g_release
      assign release_slot[c][k] = release_now && turn == CW'(c);
    end

    // launch the read one cycle after the visit, and the compare read of a
    // send word one cycle after that
    channel_t launched, compared, stored, captured, checked;
    logic [CW-1:0] launched_turn;
    logic [CW-1:0] compared_turn;
    logic early_request;

    assign launched = channel_t'(ring_q[0][k]);
    assign launched_turn = turn - CW'(1);
    assign ring_d[1][k] = launched;

    assign compared = channel_t'(ring_q[1][k]);
    assign compared_turn = turn - CW'(2);
    assign early_request = compared.fresh && compared.phase == T_SEND && !compared.retry;

    // The two reads address two different channels.
    for (genvar c = 0; c < CHANNELS; c++) begin : g_strobe
      assign rd_req[c][k] = (launched.fresh && launched_turn == CW'(c)) || (early_request && compared_turn == CW'(c));
      assign rd_offset[c][k] = launched_turn == CW'(c) ? launched.offset : compared.offset;
    end

    always_comb begin
      stored = compared;
      stored.early = early_request;
    end

    assign ring_d[2][k] = stored;

    // The CRC check takes its control through an output voter, which adds
    // the cycle that brings it level with the word.
    logic [3:0] word_pairs;

    assign word_pairs = compared.last_word ? compared.last_bits[4:1] : 4'd8;
    assign check_copy[k] = {compared_turn, compared.fresh && compared.phase == T_COUNT,
                            compared.fresh && compared.phase == T_CHECK, word_pairs};
    assign event_copy[k] = {turn, sent_now, failed_now};

    // capture the word three cycles after the visit
    logic [CW-1:0] capture_turn;
    logic [OW-1:0] word_count;
    logic [1:0] word_type;
    logic word_good;
    logic [4:0] stored_bits;
    logic stored_last;
    logic [6:0] full_words;

    assign checked = channel_t'(ring_q[2][k]);
    assign capture_turn = turn - CW'(3);
    assign word_count = data_count[capture_turn];
    assign word_type = data_type[capture_turn];
    assign word_good = count_good[capture_turn];

    always_comb begin
      captured = checked;
      if (checked.fresh && checked.phase == T_COUNT) begin
        captured.words = word_count;
        captured.count_bad = !word_good;
      end
      if (checked.fresh && checked.phase == T_CHECK && checked.offset == '0) captured.frame_type = word_type;
    end

    assign ring_d[3][k] = captured;

    // offer fields of the captured send word
    assign stored_last = checked.last_word;
    assign stored_bits = stored_last ? checked.last_bits : 5'd16;
    assign capture_offer[k].bits = stored_bits;
    assign capture_offer[k].last = stored_last;
    assign capture_offer[k].command = checked.frame_type == 2'd1;
    assign full_words = 7'(checked.words - OW'(2) - OW'(checked.last_bits != 5'd16));
    assign capture_offer[k].fits = writes_good[capture_turn] && writes_words[capture_turn] <= full_words;
    assign capture_offer[k].held = 1'b1;
    assign capture_offer[k].word = '0;
    assign capture_offer[k].valid = 1'b0;

    // The compare read lands while its channel is in the last stage.
    for (genvar c = 0; c < CHANNELS; c++) begin : g_load
      assign load_offer[k][c] = checked.fresh && checked.phase == T_SEND && !checked.retry && capture_turn == CW'(c);
      assign verify_capture[k][c] = checked.fresh && checked.phase == T_SEND && checked.retry && capture_turn == CW'(c);
      assign verify_offer[k][c] = verify_capture[k][c] || (cur.early && cur.phase == T_SEND && turn == CW'(c));
    end
  end

  // offer register per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_offer
    logic [2:0][RW-1:0] offer_q, offer_d;

    tmr_reg #(.W(RW), .RESET(RW'(0))) u_offer (
      .clk(clk), .rst_tmr(rst_tmr), .d(offer_d), .en(3'b111), .q(offer_q));

    for (genvar k = 0; k < 3; k++) begin : g_copy
      offer_t cur, nxt;

      assign cur = offer_t'(offer_q[k]);

      // The engine loads and compares only while the offer is not valid, so
      // neither meets a take. A word that differs from its second read is
      // replaced and compared again. The serializer shifts a valid word out
      // of the register in place.
      always_comb begin
        nxt = cur;
        if (load_offer[k][c]) begin
          nxt = capture_offer[k];
          nxt.word = rd_data[c];
        end else if (verify_offer[k][c]) begin
          // A word that was read again after a difference gets its write
          // count check again, since the one at the load may be of the flip.
          if (verify_capture[k][c]) nxt.fits = capture_offer[k].fits;
          nxt.word = rd_data[c];
          nxt.held = rd_data[c] != cur.word;
          nxt.valid = rd_data[c] == cur.word;
        end else begin
          if (cur.valid && out_shift[c][k]) nxt.word = {cur.word[14:0], 1'b0};
          if (cur.valid && out_ready[c][k]) nxt.valid = 1'b0;
        end
      end

      assign offer_d[k] = nxt;
      assign full_copy[k][c] = cur.valid;
      assign held_copy[k][c] = cur.held;
      assign out_valid[c][k] = cur.valid;
      assign out_data[c][k] = cur.word;
      assign out_bits[c][k] = cur.bits;
      assign out_last[c][k] = cur.last;
      assign out_command[c][k] = cur.command;
      assign out_fits[c][k] = cur.fits;
    end
  end

  // vote the check control and the frame events
  logic [7:0] check_step;
  logic [3:0] event_q;

  tmr_out #(.W(8)) u_check_vote (.clk(clk), .d(check_copy), .q(check_step));
  tmr_out #(.W(4)) u_event (.clk(clk), .d(event_copy), .q(event_q));

  for (genvar c = 0; c < CHANNELS; c++) begin : g_check
    logic mine;

    assign mine = check_step[7:6] == CW'(c);

    tc_check u_check (
      .clk(clk), .rst(rst), .start(mine && check_step[5]), .load(mine && check_step[4]), .pairs(check_step[3:0]),
      .word(rd_data[c]), .busy(check_busy[c]), .bad(crc_bad[c]));

    assign sent[c] = event_q[3:2] == CW'(c) && event_q[1];
    assign failed[c] = event_q[3:2] == CW'(c) && event_q[0];
  end

endmodule
