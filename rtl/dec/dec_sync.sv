// Marker search, frame sync and deinterleaver write
module dec_sync
  import dec_pkg::*;
(
  input  logic               clk,
  input  logic [2:0]         rst_tmr,
  input  logic               rst,

  input  logic [2:0][5:0]    rows_tmr,
  input  logic [2:0][1:0]    bits_tmr,
  input  logic [2:0][1:0]    misses_tmr,
  input  logic [1:0]         bits_per_symbol,
  input  logic [1:0]         acquire_setting,
  input  logic [1:0]         flywheel_setting,

  input  logic               sym_valid,
  input  logic [11:0]        sym_values,

  input  logic [2:0]         decoder_idle_tmr,
  output logic               frame_done,
  output logic               frame_buffer,

  output logic               ram_we,
  output logic [10:0]        ram_addr,
  output logic [11:0]        ram_wdata,

  output logic [1:0]         sync_state,
  output logic               acquired,
  output logic               lost_sync,
  output logic               dropped,
  output logic               overflow,
  output logic signed [10:0] correlation
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CORRELATE = 3'd1;
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] DECIDE = 3'd3;
  localparam logic [2:0] WRITE = 3'd4;
  localparam logic [2:0] HANDOFF = 3'd5;

  // control state, triplicated
  //   phase, step, sync, count, misses, we, buffer, word, slot, last
  localparam int SW = 3 + 5 + 2 + 5 + 2 + 1 + 1 + 10 + 2 + 1;
  localparam int PW = 5;

  logic [2:0][SW-1:0] state_next, state_q;
  logic [2:0][PW-1:0] pulse_next;

  dec_tmr_reg #(.W(SW)) control (.clk(clk), .rst_tmr(rst_tmr), .d(state_next), .q(state_q));

  // symbol FIFO
  logic [11:0] fifo [8];
  logic [2:0] fifo_write, fifo_read;
  logic [3:0] fifo_depth;
  logic fifo_ready, pop;

  assign fifo_ready = fifo_depth != 4'd0;

  always_ff @(posedge clk)
    if (sym_valid && !fifo_depth[3]) fifo[fifo_write] <= sym_values;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= 3'd0;
      fifo_read <= 3'd0;
      fifo_depth <= 4'd0;
      overflow <= 1'b0;
    end else begin
      if (sym_valid && !fifo_depth[3]) fifo_write <= fifo_write + 3'd1;
      if (pop) fifo_read <= fifo_read + 3'd1;
      fifo_depth <= fifo_depth + {3'd0, sym_valid && !fifo_depth[3]} - {3'd0, pop};
      overflow <= sym_valid && fifo_depth[3];
    end
  end

  // datapath view of phase, step, sync, buffer and slot
  logic [2:0][12:0] view_next;
  logic [12:0] view;
  logic [2:0] phase;
  logic [4:0] step;
  logic [1:0] slot;
  logic view_buffer;

  for (genvar k = 0; k < 3; k++) begin : g_view
    assign view_next[k] = {state_next[k][SW-1 -: 10], state_next[k][13], state_next[k][2:1]};
  end

  tmr_out #(.W(13)) control_view (.clk(clk), .d(view_next), .q(view));
  assign {phase, step, sync_state, view_buffer, slot} = view;

  assign pop = phase == IDLE && fifo_ready && !rst;

  // symbol history
  logic [11:0] history [32];
  logic [11:0] current;
  logic [4:0] history_ptr;
  logic [5:0] seen;
  logic full;

  always_ff @(posedge clk)
    if (pop) history[history_ptr] <= fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      history_ptr <= 5'd0;
      seen <= 6'd0;
    end else if (pop) begin
      history_ptr <= history_ptr + 5'd1;
      if (!seen[5]) seen <= seen + 6'd1;
    end
    if (pop) current <= fifo[fifo_read];
  end

  assign full = seen[5];

  // correlate oldest symbol first
  logic [11:0] entry;
  logic [4:0] entry_step;
  logic entry_valid;
  logic [2:0] sign;

  always_ff @(posedge clk) begin
    entry <= history[history_ptr + step];
    entry_step <= step;
    entry_valid <= phase == CORRELATE && !rst;
  end

  always_comb begin
    case (bits_per_symbol)
      2'd1: sign = {2'b00, MARKER_1_0[entry_step]};
      2'd2: sign = {1'b0, MARKER_2_1[entry_step], MARKER_2_0[entry_step]};
      default: sign = {MARKER_3_2[entry_step], MARKER_3_1[entry_step], MARKER_3_0[entry_step]};
    endcase
  end

  // split each bit into its magnitude and a disagreement flag
  logic [2:0][2:0] magnitude_bits;
  logic [2:0] against;
  logic split_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      logic [3:0] value;
      value = entry[4*i +: 4];
      magnitude_bits[i] <= i < int'(bits_per_symbol) ? (value[3] ? 3'(-value) : value[2:0]) : 3'd0;
      against[i] <= value[3] ^ sign[i];
    end
    split_valid <= entry_valid && !rst;
  end

  // add the symbol's magnitudes, in all and where they disagree
  logic [4:0] magnitude_term, disagreement_term;
  logic term_valid;
  logic [9:0] magnitude, disagreement;

  always_ff @(posedge clk) begin
    magnitude_term <= 5'(magnitude_bits[0]) + 5'(magnitude_bits[1]) + 5'(magnitude_bits[2]);
    disagreement_term <= (against[0] ? 5'(magnitude_bits[0]) : 5'd0) + (against[1] ? 5'(magnitude_bits[1]) : 5'd0) +
                         (against[2] ? 5'(magnitude_bits[2]) : 5'd0);
    term_valid <= split_valid && !rst;
    if (pop) begin
      magnitude <= 10'd0;
      disagreement <= 10'd0;
    end else if (term_valid) begin
      magnitude <= magnitude + 10'(magnitude_term);
      disagreement <= disagreement + 10'(disagreement_term);
    end
  end

  // setting of the check that the sync state makes next
  logic [1:0] setting;

  always_ff @(posedge clk) setting <= sync_state == SYNC_SEARCH ? acquire_setting : flywheel_setting;

  // pass while draining when D 2^(s+1) <= E and E >= 32
  logic [13:0] disagreement_scaled;
  logic passed;

  always_comb
    case (setting)
      2'd0: disagreement_scaled = {3'd0, disagreement, 1'b0};
      2'd1: disagreement_scaled = {2'd0, disagreement, 2'd0};
      2'd2: disagreement_scaled = {1'd0, disagreement, 3'd0};
      default: disagreement_scaled = {disagreement, 4'd0};
    endcase

  always_ff @(posedge clk)
    passed <= disagreement_scaled <= {4'd0, magnitude} && magnitude[9:5] != 5'd0;

  // Last word of a frame per copy, 12 R - 1 held as 3 R - 1 above two ones,
  // registered off the configuration. The data state ends on the word and
  // slot count, so the symbol count only spans the marker.
  logic [2:0][7:0] words_next, words_tmr;

  for (genvar k = 0; k < 3; k++) begin : g_words
    logic [5:0] rows_k;
    assign rows_k = rows_clamp(rows_tmr[k]);
    assign words_next[k] = {1'b0, rows_k, 1'b0} + {2'b00, rows_k} - 8'd1;
  end

  dec_tmr_reg #(.W(8)) frame_words (.clk(clk), .rst_tmr(rst_tmr), .d(words_next), .q(words_tmr));

  // count comparisons per copy, one cycle ahead of the decision
  logic [2:0][2:0] ends_next, ends_tmr;

  for (genvar k = 0; k < 3; k++) begin : g_ends
    logic [4:0] count_k;
    logic [1:0] misses_k, slot_k, last_slot_k;
    logic [9:0] word_k;
    assign count_k = state_q[k][SW-11 -: 5];
    assign misses_k = state_q[k][SW-16 -: 2];
    assign word_k = state_q[k][12:3];
    assign slot_k = state_q[k][2:1];
    assign last_slot_k = 2'd3 - bits_clamp(bits_tmr[k]);
    assign ends_next[k] = {word_k == {words_tmr[k], 2'b11} && slot_k == last_slot_k, count_k == 5'd31,
                           misses_k >= misses_tmr[k]};
  end

  dec_tmr_reg #(.W(3)) count_ends (.clk(clk), .rst_tmr(rst_tmr), .d(ends_next), .q(ends_tmr));

  // next control state per copy
  for (genvar k = 0; k < 3; k++) begin : g_control
    logic [2:0] phase_k;
    logic [4:0] step_k;
    logic [1:0] sync_k;
    logic [4:0] count_k;
    logic [1:0] misses_k;
    logic we_k, buffer_k, last_k;
    logic [9:0] word_k;
    logic [1:0] slot_k;
    logic [1:0] bits_k;
    logic done_k, drop_k, acquire_k, loss_k, capture_k;

    assign {phase_k, step_k, sync_k, count_k, misses_k, we_k, buffer_k, word_k, slot_k, last_k} = state_q[k];
    assign bits_k = bits_clamp(bits_tmr[k]);

    always_comb begin
      {done_k, drop_k, acquire_k, loss_k, capture_k} = '0;
      state_next[k] = state_q[k];
      state_next[k][SW-1 -: 3] = phase_k;

      // one write per finished word, then advance
      state_next[k][14] = 1'b0;
      if (we_k) state_next[k][12:3] = word_k + 10'd1;

      case (phase_k)
        IDLE:
          if (fifo_ready) state_next[k][SW-1 -: 8] = {CORRELATE, 5'd0};
        CORRELATE:
          if (step_k == 5'd31) state_next[k][SW-1 -: 8] = {DRAIN, 5'd0};
          else state_next[k][SW-4 -: 5] = step_k + 5'd1;
        DRAIN:
          if (step_k == 5'd3) state_next[k][SW-1 -: 8] = {DECIDE, 5'd0};
          else state_next[k][SW-4 -: 5] = step_k + 5'd1;
        DECIDE: begin
          state_next[k][SW-1 -: 8] = sync_k == SYNC_DATA ? {WRITE, 5'd0} : {IDLE, 5'd0};
          case (sync_k)
            SYNC_SEARCH:
              if (full && passed) begin
                acquire_k = 1'b1;
                capture_k = 1'b1;
                state_next[k][SW-9 -: 9] = {SYNC_DATA, 5'd0, 2'd0};
                state_next[k][12:1] = '0;
              end
            SYNC_DATA:
              if (ends_tmr[k][2]) begin
                state_next[k][SW-9 -: 2] = SYNC_MARKER;
                state_next[k][0] = 1'b1;
              end
            default:
              if (ends_tmr[k][1]) begin
                capture_k = 1'b1;
                state_next[k][SW-11 -: 5] = 5'd0;
                state_next[k][12:1] = '0;
                if (passed) begin
                  state_next[k][SW-9 -: 2] = SYNC_DATA;
                  state_next[k][SW-16 -: 2] = 2'd0;
                end else if (ends_tmr[k][0]) begin
                  loss_k = 1'b1;
                  state_next[k][SW-9 -: 2] = SYNC_SEARCH;
                end else begin
                  state_next[k][SW-9 -: 2] = SYNC_DATA;
                  state_next[k][SW-16 -: 2] = misses_k + 2'd1;
                end
              end else begin
                state_next[k][SW-11 -: 5] = count_k + 5'd1;
              end
          endcase
        end
        WRITE: begin
          if (slot_k == 2'd2) begin
            state_next[k][14] = 1'b1;
            state_next[k][2:1] = 2'd0;
          end else begin
            state_next[k][2:1] = slot_k + 2'd1;
          end
          if (step_k[4:2] != 3'd0 || step_k[1:0] >= bits_k - 2'd1)
            state_next[k][SW-1 -: 8] = last_k ? {HANDOFF, 5'd0} : {IDLE, 5'd0};
          else
            state_next[k][SW-4 -: 5] = step_k + 5'd1;
        end
        HANDOFF: begin
          state_next[k][SW-1 -: 3] = IDLE;
          state_next[k][0] = 1'b0;
          if (decoder_idle_tmr[k]) begin
            done_k = 1'b1;
            state_next[k][13] = !buffer_k;
          end else begin
            drop_k = 1'b1;
          end
        end
        default:
          state_next[k][SW-1 -: 3] = IDLE;
      endcase

      if (rst) begin
        state_next[k] = '0;
        {done_k, drop_k, acquire_k, loss_k, capture_k} = '0;
      end
      pulse_next[k] = {done_k, drop_k, acquire_k, loss_k, capture_k};
    end
  end

  // event strobes for the datapath
  logic [PW-1:0] pulses;
  logic capture;

  tmr_out #(.W(PW)) pulse_view (.clk(clk), .d(pulse_next), .q(pulses));
  assign {frame_done, dropped, acquired, lost_sync, capture} = pulses;

  // keep the correlation of the last marker decision, C = E - 2 D
  always_ff @(posedge clk)
    if (capture) correlation <= $signed({1'b0, magnitude}) - $signed({disagreement, 1'b0});

  // frame handed over, from the buffer just filled
  assign frame_buffer = !view_buffer;

  // pack three soft values per word
  logic [7:0] pack;
  logic [3:0] value;

  assign value = current[4*step[1:0] +: 4];

  always_ff @(posedge clk)
    if (phase == WRITE) begin
      if (slot == 2'd2) ram_wdata <= {value, pack};
      else pack[4*slot +: 4] <= value;
    end

  // RAM controls straight from the voters
  logic [2:0][10:0] addr_copies;
  logic [2:0] we_copies;

  for (genvar k = 0; k < 3; k++) begin : g_ram
    assign we_copies[k] = state_q[k][14];
    assign addr_copies[k] = state_q[k][13:3];
  end

  tmr_vote_direct #(.W(1)) we_vote (.d(we_copies), .q(ram_we));
  tmr_vote_direct #(.W(11)) addr_vote (.d(addr_copies), .q(ram_addr));

endmodule
