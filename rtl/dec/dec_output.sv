// Frame word output
module dec_output (
  input  logic               clk,
  input  logic [2:0]         rst_tmr,
  input  logic               rst,
  input  logic [10:0]        last_info,
  input  logic [10:0]        last_payload,

  input  logic               claim,
  input  logic               ready,
  output logic               out_buffer,
  output logic               dropped,

  output logic               send_en,
  output logic [9:0]         send_addr,
  input  logic               send_grant,
  input  logic [3:0]         send_data,

  output logic               fr_valid,
  input  logic               fr_ready,
  output logic [15:0]        fr_data,
  output logic               fr_last
);

  // buffer state, triplicated: sending, buffer sent last, full flags
  localparam logic [3:0] BUFFERS_RESET = 4'b0100;

  logic [2:0][3:0] buffers_next, buffers_q;
  logic [2:0][1:0] pulse_next;
  logic send_done;

  dec_tmr_reg #(.W(4), .RESET(BUFFERS_RESET)) buffers (
    .clk(clk), .rst_tmr(rst_tmr), .d(buffers_next), .q(buffers_q));

  for (genvar k = 0; k < 3; k++) begin : g_buffers
    logic sending, sent;
    logic [1:0] full;
    logic drop_k, start_k;

    assign {sending, sent, full} = buffers_q[k];

    always_comb begin
      buffers_next[k] = buffers_q[k];
      drop_k = 1'b0;
      start_k = 1'b0;
      if (claim) begin
        drop_k = full[!sent];
        buffers_next[k][{1'b0, !sent}] = 1'b0;
      end
      if (ready) buffers_next[k][{1'b0, !sent}] = 1'b1;
      if (sending && send_done) begin
        buffers_next[k][3] = 1'b0;
        buffers_next[k][{1'b0, sent}] = 1'b0;
      end else if (!sending && full[!sent] && !claim) begin
        buffers_next[k][3:2] = {1'b1, !sent};
        start_k = 1'b1;
      end
      if (rst) begin
        buffers_next[k] = BUFFERS_RESET;
        drop_k = 1'b0;
        start_k = 1'b0;
      end
      pulse_next[k] = {drop_k, start_k};
    end
  end

  // datapath view
  logic [2:0][0:0] sent_next;
  logic sent_view;
  logic start;

  for (genvar k = 0; k < 3; k++) begin : g_view
    assign sent_next[k] = buffers_next[k][2];
  end

  tmr_out #(.W(1)) sent_vote (.clk(clk), .d(sent_next), .q(sent_view));
  tmr_out #(.W(2)) pulse_vote (.clk(clk), .d(pulse_next), .q({dropped, start}));

  assign out_buffer = !sent_view;

  // read, derandomize and pack bits into words
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FETCH = 3'd1;
  localparam logic [2:0] CAPTURE = 3'd2;
  localparam logic [2:0] BITS = 3'd3;
  localparam logic [2:0] PAD = 3'd4;
  localparam logic [2:0] FINISH = 3'd5;
  localparam logic [2:0] HOLD = 3'd6;

  logic [2:0] phase;
  logic [10:0] bit_count;
  logic [3:0] nibble;
  logic [14:0] history;
  logic [14:0] word;
  logic [3:0] word_bits;
  logic free;
  logic y, x;
  logic [15:0] word_next;

  assign free = !fr_valid || fr_ready;
  assign y = nibble[2'd3 - bit_count[1:0]];
  assign x = y ^ history[13] ^ history[14];
  assign word_next = {word[14:0], phase == PAD ? 1'b0 : x};
  assign send_en = phase == FETCH;
  assign send_addr = {sent_view, bit_count[10:2]};
  assign send_done = fr_valid && fr_ready && fr_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      fr_valid <= 1'b0;
      fr_last <= 1'b0;
    end else begin
      if (fr_ready) fr_valid <= 1'b0;

      case (phase)
        IDLE:
          if (start) begin
            phase <= FETCH;
            bit_count <= 11'd0;
            history <= 15'h7FFF;
            word_bits <= 4'd0;
          end
        FETCH:
          if (send_grant) phase <= HOLD;
        HOLD:
          phase <= CAPTURE;
        CAPTURE: begin
          nibble <= send_data;
          phase <= BITS;
        end
        BITS, PAD:
          if (free) begin
            word <= word_next[14:0];
            word_bits <= word_bits + 4'd1;
            if (word_bits == 4'd15) begin
              fr_valid <= 1'b1;
              fr_data <= word_next;
              fr_last <= phase == BITS && bit_count == last_info;
            end
            if (phase == BITS) begin
              history <= {history[13:0], y};
              bit_count <= bit_count + 11'd1;
            end

            // pad the last payload word, fetch at nibble starts
            if (phase == BITS && bit_count == last_info)
              phase <= FINISH;
            else if (phase == BITS && bit_count == last_payload && word_bits != 4'd15)
              phase <= PAD;
            else if (phase == PAD && word_bits != 4'd15)
              phase <= PAD;
            else if ((phase == BITS && bit_count[1:0] == 2'd3) || (phase == PAD && bit_count[1:0] == 2'd0))
              phase <= FETCH;
            else
              phase <= BITS;
          end
        FINISH:
          if (send_done) phase <= IDLE;
        default:
          phase <= IDLE;
      endcase
    end
  end

endmodule
