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
  input  logic               sym_gap,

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
  localparam logic [2:0] WRITE0 = 3'd4;
  localparam logic [2:0] WRITE2 = 3'd6;
  localparam logic [2:0] HANDOFF = 3'd7;

  // Control state, triplicated: phase, sync, misses, write enable, buffer,
  // word and slot. The phases WRITE0 to WRITE2 carry the bit of the symbol,
  // and the word counts the marker symbols while the marker arrives.
  localparam int SW = 3 + 2 + 2 + 1 + 1 + 10 + 2;
  localparam int PW = 5;

  logic [2:0][SW-1:0] state_next, state_q;
  logic [2:0][PW-1:0] pulse_next;

  dec_tmr_reg #(.W(SW)) control (.clk(clk), .rst_tmr(rst_tmr), .d(state_next), .q(state_q));

  // symbol FIFO
  logic [12:0] fifo [8];
  logic [2:0] fifo_write, fifo_read;
  logic [3:0] fifo_depth;
  logic fifo_ready, pop;

  assign fifo_ready = fifo_depth != 4'd0;

  always_ff @(posedge clk)
    if (sym_valid && !fifo_depth[3]) fifo[fifo_write] <= {sym_gap, sym_values};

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

  // datapath view of phase, sync, buffer and slot
  logic [2:0][7:0] view_next;
  logic [7:0] view;
  logic [2:0] phase;
  logic [1:0] slot;
  logic view_buffer;

  for (genvar k = 0; k < 3; k++) begin : g_view
    assign view_next[k] = {state_next[k][20:16], state_next[k][12], state_next[k][1:0]};
  end

  tmr_out #(.W(8)) control_view (.clk(clk), .d(view_next), .q(view));
  assign {phase, sync_state, view_buffer, slot} = view;

  assign pop = phase == IDLE && fifo_ready && !rst;

  // The correlation step restarts with every symbol, so it is not
  // triplicated. An upset in it spoils one window only.
  logic [4:0] step;
  logic correlate_end, drain_end;

  assign correlate_end = step == 5'd31;
  assign drain_end = step[1:0] == 2'd3;

  always_ff @(posedge clk)
    if (rst) step <= 5'd0;
    else if ((phase == CORRELATE && !correlate_end) || (phase == DRAIN && !drain_end)) step <= step + 5'd1;
    else step <= 5'd0;

  // symbol history
  logic [11:0] history [32];
  logic [11:0] current;
  logic [4:0] history_ptr, fill;
  logic full;

  logic current_gap;

  always_ff @(posedge clk)
    if (pop) history[history_ptr] <= fifo[fifo_read][11:0];

  // Fill the window again after a flagged symbol. The symbols before the
  // flag are cut by the missing ones and could pass a marker off its place.
  always_ff @(posedge clk) begin
    if (rst) begin
      history_ptr <= 5'd0;
      fill <= 5'd0;
      full <= 1'b0;
    end else if (pop) begin
      history_ptr <= history_ptr + 5'd1;
      if (fifo[fifo_read][12]) begin
        fill <= 5'd0;
        full <= 1'b0;
      end else begin
        fill <= fill + 5'd1;
        if (fill == 5'd31) full <= 1'b1;
      end
    end
    if (pop) {current_gap, current} <= fifo[fifo_read];
  end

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

  // split each bit into its magnitude and flags for use and disagreement
  logic [2:0][2:0] magnitude_bits;
  logic [2:0] used, against;
  logic split_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      logic [3:0] value;
      value = entry[4*i +: 4];
      magnitude_bits[i] <= value[3] ? 3'(-value) : value[2:0];
      used[i] <= i < int'(bits_per_symbol);
      against[i] <= i < int'(bits_per_symbol) && (value[3] ^ sign[i]);
    end
    split_valid <= entry_valid && !rst;
  end

  // Sum the symbol's magnitudes, in all and where they disagree, in two
  // multiplier blocks. One factor holds the magnitudes five bits apart and
  // the other the flags five bits apart in reverse order, so bits 14 to 10
  // of the product are the flagged sum and no lower field carries into them.
  logic [12:0] magnitudes_spread;
  logic [10:0] used_spread, against_spread;
  logic [23:0] magnitude_product, disagreement_product;
  logic [4:0] magnitude_term, disagreement_term;
  logic term_valid;
  logic [9:0] magnitude, disagreement;
  logic [18:0] unused_product_bits;

  assign magnitudes_spread = {magnitude_bits[2], 2'b00, magnitude_bits[1], 2'b00, magnitude_bits[0]};
  assign used_spread = {used[0], 4'd0, used[1], 4'd0, used[2]};
  assign against_spread = {against[0], 4'd0, against[1], 4'd0, against[2]};
  assign magnitude_product = 24'(magnitudes_spread) * 24'(used_spread);
  assign disagreement_product = 24'(magnitudes_spread) * 24'(against_spread);
  assign unused_product_bits = {magnitude_product[23:15], magnitude_product[9:0]} ^
                               {disagreement_product[23:15], disagreement_product[9:0]};

  always_ff @(posedge clk) begin
    magnitude_term <= magnitude_product[14:10];
    disagreement_term <= disagreement_product[14:10];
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

  // Pass while draining when D 2^(s+1) <= E and E >= 32. D is whole, so
  // the test is D <= E >> (s+1), which keeps the compare at ten bits.
  logic [8:0] magnitude_scaled;
  logic passed;

  always_comb
    case (setting)
      2'd0: magnitude_scaled = magnitude[9:1];
      2'd1: magnitude_scaled = {1'b0, magnitude[9:2]};
      2'd2: magnitude_scaled = {2'b00, magnitude[9:3]};
      default: magnitude_scaled = {3'b000, magnitude[9:4]};
    endcase

  always_ff @(posedge clk)
    passed <= disagreement <= {1'b0, magnitude_scaled} && magnitude[9:5] != 5'd0;

  // Flag the frame's last symbol per copy, a cycle ahead of the decision.
  // The frame ends on the symbol that completes word 12 R - 1, so the word
  // above it is 12 R.
  logic [2:0][0:0] ends_next, ends_tmr;

  for (genvar k = 0; k < 3; k++) begin : g_ends
    logic [5:0] rows_k;
    logic [7:0] words_third_k;
    logic [9:0] word_up_k;
    logic [1:0] slot_k;
    assign rows_k = rows_clamp(rows_tmr[k]);
    assign words_third_k = {1'b0, rows_k, 1'b0} + {2'b00, rows_k};
    assign word_up_k = state_q[k][11:2] + 10'd1;
    assign slot_k = state_q[k][1:0];
    assign ends_next[k] = word_up_k == {words_third_k, 2'b00} && slot_k == 2'd3 - bits_clamp(bits_tmr[k]);
  end

  dec_tmr_reg #(.W(1)) frame_ends (.clk(clk), .rst_tmr(rst_tmr), .d(ends_next), .q(ends_tmr));

  // next control state per copy
  for (genvar k = 0; k < 3; k++) begin : g_control
    logic [2:0] phase_k;
    logic [1:0] sync_k, misses_k, slot_k, bits_k;
    logic we_k, buffer_k;
    logic [9:0] word_k, word_up_k;
    logic done_k, drop_k, acquire_k, loss_k, capture_k;

    assign {phase_k, sync_k, misses_k, we_k, buffer_k, word_k, slot_k} = state_q[k];
    assign bits_k = bits_clamp(bits_tmr[k]);
    assign word_up_k = word_k + 10'd1;

    always_comb begin
      {done_k, drop_k, acquire_k, loss_k, capture_k} = '0;
      state_next[k] = state_q[k];

      // one write per finished word, then advance
      state_next[k][13] = 1'b0;
      if (we_k) state_next[k][11:2] = word_up_k;

      case (phase_k)
        IDLE:
          if (fifo_ready) state_next[k][20:18] = CORRELATE;
        CORRELATE:
          if (correlate_end) state_next[k][20:18] = DRAIN;
        DRAIN:
          if (drain_end) state_next[k][20:18] = DECIDE;
        DECIDE: begin
          state_next[k][20:18] = sync_k == SYNC_DATA ? WRITE0 : IDLE;

          // A symbol whose predecessors are missing from every branch ends
          // the sync, because the frame count no longer matches the stream.
          if (current_gap && sync_k != SYNC_SEARCH) begin
            loss_k = 1'b1;
            state_next[k][20:16] = {IDLE, SYNC_SEARCH};
          end else case (sync_k)
            SYNC_SEARCH:
              if (full && passed) begin
                acquire_k = 1'b1;
                capture_k = 1'b1;
                state_next[k][17:14] = {SYNC_DATA, 2'd0};
                state_next[k][11:0] = '0;
              end
            SYNC_DATA:
              if (ends_tmr[k]) state_next[k][17:16] = SYNC_MARKER;
            default:
              if (word_k[4:0] == 5'd31) begin
                capture_k = 1'b1;
                state_next[k][11:0] = '0;
                if (passed) begin
                  state_next[k][17:14] = {SYNC_DATA, 2'd0};
                end else if (misses_k >= misses_tmr[k]) begin
                  loss_k = 1'b1;
                  state_next[k][17:16] = SYNC_SEARCH;
                end else begin
                  state_next[k][17:14] = {SYNC_DATA, misses_k + 2'd1};
                end
              end else begin
                state_next[k][11:2] = word_up_k;
              end
          endcase
        end
        HANDOFF: begin
          state_next[k][20:18] = IDLE;
          state_next[k][11:2] = '0;
          if (decoder_idle_tmr[k]) begin
            done_k = 1'b1;
            state_next[k][12] = !buffer_k;
          end else begin
            drop_k = 1'b1;
          end
        end
        default: begin
          // write the symbol's bits, the last symbol of a frame then hands off
          if (slot_k == 2'd2) begin
            state_next[k][13] = 1'b1;
            state_next[k][1:0] = 2'd0;
          end else begin
            state_next[k][1:0] = slot_k + 2'd1;
          end
          if (phase_k == WRITE2 || phase_k[1:0] >= bits_k - 2'd1)
            state_next[k][20:18] = sync_k == SYNC_MARKER ? HANDOFF : IDLE;
          else
            state_next[k][20:18] = phase_k + 3'd1;
        end
      endcase

      // A datapath reset returns the phase, sync state, misses and write
      // enable. Word, slot and buffer restart at the next acquisition.
      if (rst) begin
        state_next[k][20:13] = '0;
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

  assign value = current[4*phase[1:0] +: 4];

  always_ff @(posedge clk)
    if (phase[2] && phase != HANDOFF) begin
      if (slot == 2'd2) ram_wdata <= {value, pack};
      else pack[4*slot +: 4] <= value;
    end

  // RAM controls straight from the voters
  logic [2:0][10:0] addr_copies;
  logic [2:0] we_copies;

  for (genvar k = 0; k < 3; k++) begin : g_ram
    assign we_copies[k] = state_q[k][13];
    assign addr_copies[k] = state_q[k][12:2];
  end

  tmr_vote_direct #(.W(1)) we_vote (.d(we_copies), .q(ram_we));
  tmr_vote_direct #(.W(11)) addr_vote (.d(addr_copies), .q(ram_addr));

endmodule
