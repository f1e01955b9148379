// Modulator frame builder and sender
module mod_frames
  import mod_frames_pkg::*;
(
  input  logic              clk,
  input  logic [2:0]        rst_tmr,
  input  logic              rst,
  input  logic              flush,
  input  logic [2:0]        restart_tmr,
  input  logic [5:0]        rows,
  input  logic [1:0]        mode,
  input  logic [2:0]        prbs_tmr,

  input  logic              tm_valid,
  output logic              tm_ready,
  input  logic [15:0]       tm_data,
  input  logic              tm_last,

  output logic              sym_valid,
  output logic [1:0]        sym_bits,
  input  logic              sym_take,

  output logic              frame_input,
  output logic              frame_own,
  output logic              length_error,
  output logic [15:0]       corrected_count,
  output logic [15:0]       uncorrectable_count
);

  logic [2:0][NEXT_W-1:0] state_tmr;

  logic [2:0]      ready_tmr, read_tmr;
  logic [2:0][8:0] read_addr_tmr;
  logic [2:0]      w_en_raw;
  logic [2:0][8:0] w_addr_raw;
  logic [2:0][CTL_W-1:0] ctl_tmr;
  logic [2:0][FETCH_W-1:0] fetch_tmr;
  logic            fetch_done;

  logic clear;
  assign clear = rst;

  // frame positions, held once
  // The positions restart with every frame, so an upset in them costs at
  // most the frame being built or sent. Copy 0 computes their next value.
  logic [POSITION_W-1:0] position;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][POSITION_W-1:0] position_next;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (rst) position <= '0;
    else position <= position_next[0];

  // RAM controls from the registered copies
  // The low bits of a copy's state are the delayed write address and enable,
  // the read enable, the write address and enable, and the sender's buffer,
  // in that order. The sender's row and count come from the positions.
  for (genvar k = 0; k < 3; k++) begin : g_copy
    assign w_addr_raw[k] = state_tmr[k][8:0];
    assign w_en_raw[k] = state_tmr[k][9];
    assign read_tmr[k] = state_tmr[k][10];
    assign read_addr_tmr[k] = {state_tmr[k][NEXT_W-STATE_W], position[5:0], position[11:10]};
  end

  // The row and word of the write are held once, a cycle behind the
  // positions, and join each copy's buffer bit in its write address.
  logic [7:0] row_third;

  always_ff @(posedge clk) row_third <= {position[25:20], word_of_pair(position[30:26])};

  // triplicated state, one copy per band
  logic [2:0][VOTE_W-1:0] state_voting, voted_tmr;
  logic [2:0][NEXT_W-1:0] next_tmr;

  for (genvar k = 0; k < 3; k++) begin : g_voting
    assign state_voting[k] = state_tmr[k][NEXT_W-1 -: VOTE_W];
  end

  // The positions vote the copies with a voter of their own, placed freely.
  logic [VOTE_W-1:0] position_voted;

  tmr_voter #(.W(VOTE_W)) position_vote (.d(state_voting), .q(position_voted));

  mod_frames_state tmr_copy0 (
    .clk(clk), .rst(rst_tmr[0]), .copies(state_voting), .d(next_tmr[0]), .state(state_tmr[0]), .voted(voted_tmr[0]));

  mod_frames_state tmr_copy1 (
    .clk(clk), .rst(rst_tmr[1]), .copies(state_voting), .d(next_tmr[1]), .state(state_tmr[1]), .voted(voted_tmr[1]));

  mod_frames_state tmr_copy2 (
    .clk(clk), .rst(rst_tmr[2]), .copies(state_voting), .d(next_tmr[2]), .state(state_tmr[2]), .voted(voted_tmr[2]));

  // next state per copy
  // This logic stays outside the copy instances, because the region check
  // pairs the copies' cells by name and a separately mapped copy of a large
  // block does not keep the same names.
  mod_frames_copy next_copy0 (
    .clk(clk), .voted(voted_tmr[0]), .voted_position(position_voted), .own(state_tmr[0]), .next(next_tmr[0]),
    .position(position), .position_next(position_next[0]), .row_third(row_third),
    .clear(clear), .flush(flush), .restart_now(restart_tmr[0]), .rows_setting(rows), .mode(mode),
    .prbs_now(prbs_tmr[0]), .tm_valid(tm_valid), .tm_last(tm_last), .sym_valid(sym_valid), .fetch_done(fetch_done),
    .ready(ready_tmr[0]), .ctl(ctl_tmr[0]), .fetch(fetch_tmr[0]));

  mod_frames_copy next_copy1 (
    .clk(clk), .voted(voted_tmr[1]), .voted_position(voted_tmr[1]), .own(state_tmr[1]), .next(next_tmr[1]),
    .position(position), .position_next(position_next[1]), .row_third(row_third),
    .clear(clear), .flush(flush), .restart_now(restart_tmr[1]), .rows_setting(rows), .mode(mode),
    .prbs_now(prbs_tmr[1]), .tm_valid(tm_valid), .tm_last(tm_last), .sym_valid(sym_valid), .fetch_done(fetch_done),
    .ready(ready_tmr[1]), .ctl(ctl_tmr[1]), .fetch(fetch_tmr[1]));

  mod_frames_copy next_copy2 (
    .clk(clk), .voted(voted_tmr[2]), .voted_position(voted_tmr[2]), .own(state_tmr[2]), .next(next_tmr[2]),
    .position(position), .position_next(position_next[2]), .row_third(row_third),
    .clear(clear), .flush(flush), .restart_now(restart_tmr[2]), .rows_setting(rows), .mode(mode),
    .prbs_now(prbs_tmr[2]), .tm_valid(tm_valid), .tm_last(tm_last), .sym_valid(sym_valid), .fetch_done(fetch_done),
    .ready(ready_tmr[2]), .ctl(ctl_tmr[2]), .fetch(fetch_tmr[2]));

  // The input handshake is voted without a register so that it matches the
  // take of each copy.
  logic ready_voted;
  tmr_vote_direct #(.W(1)) ready_vote (.d(ready_tmr), .q(ready_voted));
  assign tm_ready = ready_voted && !rst;

  // vote builder controls
  logic [CTL_W-1:0] ctl;
  logic [3:0]  ctl_state;
  logic [1:0]  ctl_src;
  logic [2:0]  ctl_slot;
  logic        ctl_go, ctl_take;
  logic [15:0] take_data;
  logic        take_last;

  logic rst_late;

  // Controls that left the copies in a reset cycle are dropped, because the
  // reset has already overruled them in the copies.
  tmr_out #(.W(CTL_W)) ctl_vote (.clk(clk), .d(ctl_tmr), .q(ctl));
  always_ff @(posedge clk) rst_late <= rst;
  assign {ctl_state, ctl_src, ctl_go, ctl_take} = rst_late ? '0 : ctl;

  // The fields taken from the positions are the same in every copy, so they
  // are registered once beside the voted controls.
  logic [2:0] pair_slot;
  logic [5:0] sender_count;
  logic       sender_bit, two_bits;

  always_ff @(posedge clk) begin
    pair_slot <= slot_of_pair(position[30:26]);
    sender_count <= position[11:6];
    sender_bit <= position[12];
    two_bits <= mode != modem_pkg::MODE_CPFSK;
  end

  assign ctl_slot = rst_late ? '0 : pair_slot;

  always_ff @(posedge clk) begin
    take_data <= tm_data;
    take_last <= tm_last;
  end

  // frame bits
  logic [15:0] word, crc, crc_word;
  logic        word_zero;
  logic [14:0] history, prbs;
  logic [5:0]  code_state;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] coded_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] sequence_count;
  logic        info, plain, channel, code_a, code_b;
  logic [6:0]  window;

  always_comb begin
    case (ctl_state)
      E_HEADER: plain = word[15];
      E_PAYLOAD: plain = ctl_src == SRC_PRBS ? prbs[14] ^ prbs[13] : (ctl_src == SRC_INPUT && !word_zero && word[15]);
      E_CRC: plain = ctl_src == SRC_INPUT ? crc_word[15] : crc[15];
      default: plain = 1'b0;
    endcase
    info = plain;
    channel = ctl_state == E_TAIL ? 1'b0 : info ^ history[13] ^ history[14];
    window = {channel, code_state};
    code_a = ^(window & modem_pkg::CONV_G1);
    code_b = ^(window & modem_pkg::CONV_G2);
  end

  // The registers that a frame start sets to their reset values take the
  // start as part of their reset, so that it needs no multiplexer.
  logic restart_bits;

  assign restart_bits = rst || ctl_state == E_START;

  // start a frame, take an input word and code one frame bit
  always_ff @(posedge clk)
    if (rst) begin
      word <= '0;
      coded_word <= '0;
      prbs <= 15'h7FFF;
      sequence_count <= '0;
    end else begin
      if (ctl_state == E_START) begin
        word <= {2'b00, ctl_src == SRC_PRBS ? modem_pkg::TYPE_DATA : modem_pkg::TYPE_FILL, sequence_count};
        if (ctl_src != SRC_INPUT) sequence_count <= sequence_count + 12'd1;
      end
      if (ctl_take && (ctl_state == E_FETCH_HEADER || (ctl_state == E_FETCH && !take_last))) word <= take_data;
      if (ctl_go) begin
        if (ctl_state == E_HEADER || ctl_state == E_PAYLOAD) word <= word << 1;
        if (ctl_state == E_PAYLOAD && ctl_src == SRC_PRBS) prbs <= {prbs[13:0], prbs[14] ^ prbs[13]};
        coded_word[2 * ctl_slot] <= code_a;
        coded_word[2 * ctl_slot + 1] <= code_b;
      end
    end

  always_ff @(posedge clk)
    if (restart_bits) begin
      word_zero <= 1'b0;
      crc <= modem_pkg::CRC_INIT;
      crc_word <= '0;
      history <= modem_pkg::RAND_SEED;
      code_state <= '0;
    end else begin
      if (ctl_take) begin
        if (ctl_state == E_FETCH_HEADER) word_zero <= take_last;
        else if (take_last) begin
          crc_word <= take_data;
          word_zero <= 1'b1;
        end
      end
      if (ctl_go) begin
        if (ctl_state == E_HEADER || ctl_state == E_PAYLOAD)
          crc <= {crc[14:0], 1'b0} ^ (crc[15] ^ plain ? modem_pkg::CRC_POLY : 16'h0000);
        if (ctl_state == E_CRC) begin
          crc <= crc << 1;
          crc_word <= crc_word << 1;
        end
        if (ctl_state != E_TAIL) history <= {history[13:0], channel};
        code_state <= window[6:1];
      end
    end

  // interleaver, two frames of 3R words
  logic [2:0][8:0] w_addr_copies;
  logic [8:0] write_addr, read_addr;
  logic       write_en, read_en;
  logic [11:0] write_data;
  logic        read_valid;
  logic [11:0] read_data;

  // The RAM controls vote the registered copies themselves, not their votes,
  // so each path crosses between bands only once before the RAM.
  for (genvar k = 0; k < 3; k++) begin : g_ram_copy
    assign w_addr_copies[k] = w_addr_raw[k];
  end
  tmr_vote_direct #(.W(1)) write_en_vote (.d(w_en_raw), .q(write_en));
  tmr_vote_direct #(.W(9)) write_addr_vote (.d(w_addr_copies), .q(write_addr));
  tmr_vote_direct #(.W(1)) read_en_vote (.d(read_tmr), .q(read_en));
  tmr_vote_direct #(.W(9)) read_addr_vote (.d(read_addr_tmr), .q(read_addr));

  // The word is registered with its last pair from the encoder, and the
  // copies delay the write address and enable by a cycle to match.
  always_ff @(posedge clk) write_data <= {code_b, code_a, coded_word[9:0]};

  /* verilator lint_off PINCONNECTEMPTY */
  ecc_ram #(.DATA_W(12), .DEPTH(512), .PIPELINE(1'b1), .B_WRITES(1'b0)) interleaver (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst),
    .a_en(write_en), .a_we(write_en), .a_addr(write_addr), .a_wdata(write_data),
    .a_rvalid(), .a_rdata(), .a_single(), .a_double(),
    .b_en(read_en), .b_we(1'b0), .b_addr(read_addr), .b_wdata(12'd0),
    .b_rvalid(read_valid), .b_rdata(read_data), .b_single(), .b_double(),
    .scrub_addr(), .scrub_read(), .sweep_done(),
    .corrected_count(corrected_count), .uncorrectable_count(uncorrectable_count));
  /* verilator lint_on PINCONNECTEMPTY */

  // collect symbol bits
  logic [FETCH_W-1:0] fetch;
  logic       fetch_go, fetch_slot, fetch_last;
  logic [1:0] fetch_kind;
  logic [5:0] fetch_index;
  logic       fetch_value;
  logic       waiting, wait_slot, wait_last;
  logic [3:0] wait_index;

  tmr_out #(.W(FETCH_W)) fetch_vote (.clk(clk), .d(fetch_tmr), .q(fetch));
  assign {fetch_go, fetch_kind} = rst_late ? '0 : fetch;
  assign fetch_slot = !rst_late && sender_bit;
  assign fetch_index = rst_late ? '0 : sender_count;
  assign fetch_last = !rst_late && (!two_bits || sender_bit);
  // Index the marker in sending order, so the lookup needs no subtraction.
  function automatic logic [63:0] marker_order();
    for (int n = 0; n < 64; n++) marker_order[n] = modem_pkg::MARKER[95 - n];
  endfunction

  localparam logic [63:0] MARKER_ORDER = marker_order();

  assign fetch_value = fetch_kind == KIND_MARKER && MARKER_ORDER[fetch_index];

  // The first idle symbol is ready at reset, so the shaper never starts empty.
  always_ff @(posedge clk)
    if (rst) begin
      sym_valid <= 1'b1;
      sym_bits <= 2'b00;
      waiting <= 1'b0;
      wait_slot <= 1'b0;
      wait_last <= 1'b0;
      wait_index <= '0;
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= 1'b0;
      if (fetch_go && fetch_kind == KIND_DATA) begin
        waiting <= 1'b1;
        wait_slot <= fetch_slot;
        wait_last <= fetch_last;
        wait_index <= fetch_index[3:0];
      end else if (fetch_go) begin
        sym_bits[fetch_slot] <= fetch_value;
        fetch_done <= 1'b1;
      end else if (waiting && read_valid) begin
        sym_bits[wait_slot] <= read_data[wait_index];
        waiting <= 1'b0;
        fetch_done <= 1'b1;
      end
      if ((fetch_go && fetch_kind != KIND_DATA && fetch_last) || (waiting && read_valid && wait_last))
        sym_valid <= 1'b1;
      else if (sym_take) sym_valid <= 1'b0;
    end

  // count frame events
  always_ff @(posedge clk) begin
    frame_input <= !rst && ctl_state == E_START && ctl_src == SRC_INPUT;
    frame_own <= !rst && ctl_state == E_START && ctl_src != SRC_INPUT;
    length_error <= !rst && ctl_take && ctl_state != E_SKIP &&
                    ((take_last && ctl_state != E_DRAIN) || (!take_last && ctl_state == E_DRAIN));
  end

endmodule
