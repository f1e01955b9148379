// Telecommand buffer reader
module tc_reader #(
  parameter int SLOT_WORDS_LOG2 = 7,
  parameter int FRAME_WORDS_MAX = 66
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,

  input  logic [2:0] head_valid,
  output logic [2:0] rd_req,
  output logic [2:0][SLOT_WORDS_LOG2-1:0] rd_offset,
  input  logic [2:0] rd_grant,
  input  logic [15:0] rd_data,
  input  logic rd_valid,
  output logic [2:0] release_slot,

  input  logic [2:0] stopped,

  output logic [2:0] out_valid,
  input  logic [2:0] out_ready,
  output logic [2:0][15:0] out_data,
  output logic [2:0][4:0] out_bits,
  output logic [2:0] out_last,
  output logic [2:0] out_command,
  output logic [2:0][6:0] out_full_words,

  output logic [2:0] sent,
  output logic [2:0] failed
);

  localparam int OW = SLOT_WORDS_LOG2;
  localparam logic [OW-1:0] COUNT_OFFSET = '1;

  typedef logic [2:0] phase_t;
  localparam phase_t T_IDLE = 3'd0;
  localparam phase_t T_COUNT = 3'd1;
  localparam phase_t T_CHECK = 3'd2;
  localparam phase_t T_DECIDE = 3'd3;
  localparam phase_t T_SEND = 3'd4;
  localparam phase_t T_OFFER = 3'd5;
  localparam phase_t T_RELEASE = 3'd6;
  localparam phase_t T_SIZE = 3'd7;
  typedef logic [1:0] step_t;
  localparam step_t S_REQUEST = 2'd0;
  localparam step_t S_WAIT = 2'd1;
  localparam step_t S_DATA = 2'd2;

  typedef struct packed {
    phase_t phase;
    step_t step;
    logic [OW-1:0] offset;
    logic [OW-1:0] words;
    logic [4:0] bits;
    logic [1:0] frame_type;
    logic [15:0] word;
    logic command;
  } state_t;

  localparam int SW = $bits(state_t);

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

  logic [2:0][SW-1:0] state_q, state_d;
  logic [2:0][1:0] check_copy;
  logic check_start;
  logic check_shift;
  logic crc_bad;

  tmr_reg #(.W(SW), .RESET(SW'(0))) u_state (
    .clk(clk), .rst_tmr(rst_tmr), .d(state_d), .en(3'b111), .q(state_q));

  for (genvar k = 0; k < 3; k++) begin : g_copy
    state_t cur, nxt;
    logic reading;
    logic arrived;
    logic [4:0] word_bits;
    logic fits;
    logic [4:0] last_bits;

    assign cur = state_t'(state_q[k]);
    assign reading = cur.phase == T_COUNT || (cur.phase == T_CHECK && cur.bits == '0) || cur.phase == T_SEND;
    assign arrived = reading && cur.step == S_DATA;

    assign {fits, last_bits} = LAST_WORD[cur.words * 6 +: 6];
    assign word_bits = (cur.offset == cur.words - OW'(2)) ? last_bits : 5'd16;

    always_comb begin
      nxt = cur;
      release_slot[k] = 1'b0;
      sent[k] = 1'b0;
      failed[k] = 1'b0;

      // step one RAM read
      if (reading) begin
        case (cur.step)
          S_REQUEST: if (rd_grant[k]) nxt.step = S_WAIT;
          S_WAIT: nxt.step = S_DATA;
          default: nxt.step = S_REQUEST;
        endcase
      end

      case (cur.phase)
        T_IDLE: begin
          nxt.offset = COUNT_OFFSET;
          nxt.step = S_REQUEST;
          if (head_valid[k]) nxt.phase = T_COUNT;
        end

        T_COUNT: begin
          if (arrived) begin
            nxt.words = rd_data[OW-1:0];
            nxt.offset = '0;
            if (rd_data[15:OW] != '0 || rd_data[OW-1:0] < OW'(3) || rd_data[OW-1:0] > OW'(FRAME_WORDS_MAX)) begin
              nxt.phase = T_RELEASE;
              failed[k] = 1'b1;
            end else nxt.phase = T_SIZE;
          end
        end

        // drop a count that no row count gives instead of reading past its end
        T_SIZE: begin
          if (fits) nxt.phase = T_CHECK;
          else begin
            nxt.phase = T_RELEASE;
            failed[k] = 1'b1;
          end
        end

        // count the CRC check over the stored frame, one bit per cycle
        T_CHECK: begin
          if (cur.bits != '0) begin
            nxt.bits = cur.bits - 1'b1;
            if (cur.bits == 5'd1) begin
              nxt.offset = cur.offset + 1'b1;
              nxt.step = S_REQUEST;
              if (cur.offset == cur.words - 1'b1) nxt.phase = T_DECIDE;
            end
          end else if (arrived) begin
            nxt.bits = word_bits;
            if (cur.offset == '0) nxt.frame_type = rd_data[13:12];
          end
        end

        // The check registers take the last bit a cycle late, so the
        // decision waits one cycle.
        T_DECIDE: begin
          if (cur.step == S_REQUEST) nxt.step = S_WAIT;
          else begin
            nxt.offset = OW'(1);
            nxt.step = S_REQUEST;
            nxt.command = cur.frame_type == 2'd1;
            if (crc_bad) begin
              failed[k] = 1'b1;
              nxt.phase = T_RELEASE;
            end else if (cur.frame_type == 2'd1 || (cur.frame_type == 2'd0 && !stopped[k])) begin
              nxt.phase = T_SEND;
            end else nxt.phase = T_RELEASE;
          end
        end

        // read each payload word again and offer it
        T_SEND: begin
          if (arrived) begin
            nxt.word = rd_data;
            nxt.phase = T_OFFER;
          end
        end

        T_OFFER: begin
          if (out_ready[k]) begin
            nxt.offset = cur.offset + 1'b1;
            nxt.step = S_REQUEST;
            if (cur.offset == cur.words - OW'(2)) begin
              sent[k] = 1'b1;
              nxt.phase = T_RELEASE;
            end else nxt.phase = T_SEND;
          end
        end

        default: begin
          release_slot[k] = 1'b1;
          nxt.phase = T_IDLE;
        end
      endcase
    end

    assign state_d[k] = nxt;
    assign rd_req[k] = reading && cur.step == S_REQUEST;
    assign rd_offset[k] = cur.offset;
    assign out_valid[k] = cur.phase == T_OFFER;
    assign out_data[k] = cur.word;
    assign out_bits[k] = word_bits;
    assign out_last[k] = cur.offset == cur.words - OW'(2);
    assign out_command[k] = cur.command;
    assign out_full_words[k] = 7'(cur.words - OW'(2) - OW'(last_bits != 5'd16));
    assign check_copy[k] = {cur.phase == T_COUNT && arrived, cur.phase == T_CHECK && cur.bits != '0};
  end

  tmr_out #(.W(2)) u_check (.clk(clk), .d(check_copy), .q({check_start, check_shift}));

  // CRC check registers, single. They take each word as the RAM delivers it
  // and shift on the voted steps. An upset fails the check and drops the
  // frame, which is counted.
  logic [15:0] check_word;
  logic [15:0] crc_sum;

  always_ff @(posedge clk) begin
    if (rd_valid) check_word <= rd_data;
    else if (check_shift) check_word <= {check_word[14:0], 1'b0};
    if (check_start) crc_sum <= 16'hFFFF;
    else if (check_shift) crc_sum <= ctrl_pkg::crc16_bit(crc_sum, check_word[15]);
  end

  assign crc_bad = crc_sum != '0;

endmodule
