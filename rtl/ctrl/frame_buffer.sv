// Frame buffer in fixed slots
module frame_buffer #(
  parameter int SLOTS_LOG2 = 2,
  parameter int SLOT_WORDS_LOG2 = 7,
  localparam int AW = SLOTS_LOG2 + SLOT_WORDS_LOG2
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,

  input  logic in_valid,
  output logic in_ready,
  input  logic [15:0] in_data,
  input  logic in_last,

  output logic [2:0] head_valid,
  input  logic [2:0] rd_req,
  input  logic [2:0][SLOT_WORDS_LOG2-1:0] rd_offset,
  output logic [2:0] rd_grant,
  input  logic [2:0] release_slot,

  output logic ram_enable,
  output logic ram_write,
  output logic [AW-1:0] ram_addr,
  output logic [15:0] ram_wdata,

  output logic stored_pulse,
  output logic dropped_pulse
);

  localparam int PW = SLOTS_LOG2 + 1;
  localparam int OW = SLOT_WORDS_LOG2;
  localparam logic [OW-1:0] COUNT_OFFSET = '1;
  localparam logic [OW-1:0] LAST_DATA_OFFSET = OW'((1 << OW) - 2);

  typedef struct packed {
    logic started;
    logic [PW-1:0] wr_ptr;
    logic [PW-1:0] rd_ptr;
    logic [OW-1:0] offset;
    logic dropping;
    logic data_write;
    logic data_last;
    logic count_write;
  } state_t;

  localparam int SW = $bits(state_t);

  logic [2:0][SW-1:0] state_q, state_d;
  logic accept;
  logic [2:0] ready_copy;
  logic [2:0] stored_copy;
  logic [2:0] dropped_copy;
  logic [2:0] write_copy;
  logic [2:0] enable_copy;
  logic [2:0][AW-1:0] addr_copy;
  logic [2:0] count_copy;
  logic [2:0][OW-1:0] words_copy;
  logic [OW-1:0] words;
  logic count_select;
  logic [15:0] held_data;

  assign accept = in_valid && in_ready;

  tmr_reg #(.W(SW), .RESET(SW'(0))) u_state (
    .clk(clk), .rst_tmr(rst_tmr), .d(state_d), .en(3'b111), .q(state_q));

  for (genvar k = 0; k < 3; k++) begin : g_copy
    state_t cur, nxt;
    logic full;
    logic writing;
    logic write_now;

    assign cur = state_t'(state_q[k]);
    assign full = cur.wr_ptr == {~cur.rd_ptr[PW-1], cur.rd_ptr[PW-2:0]};
    assign writing = cur.data_write || cur.count_write;

    // A read wins over a write, which waits one cycle with ready held low.
    // Reads come at most once every 4 cycles, so a write is never delayed
    // more than one cycle.
    assign write_now = writing && !rd_req[k];

    always_comb begin
      nxt = cur;
      nxt.started = 1'b1;
      stored_copy[k] = 1'b0;
      dropped_copy[k] = 1'b0;

      // take a word
      if (accept) begin
        if (cur.dropping) begin
          if (in_last) nxt.dropping = 1'b0;
        end else if (cur.offset == '0 && full) begin
          dropped_copy[k] = 1'b1;
          nxt.dropping = !in_last;
        end else if (cur.offset == LAST_DATA_OFFSET && !in_last) begin
          dropped_copy[k] = 1'b1;
          nxt.dropping = 1'b1;
          nxt.offset = '0;
        end else begin
          nxt.data_write = 1'b1;
          nxt.data_last = in_last;
        end
      end

      // step offset after each write
      if (cur.data_write && write_now) begin
        nxt.data_write = 1'b0;
        nxt.offset = cur.offset + 1'b1;
        nxt.count_write = cur.data_last;
      end

      // commit the slot after its word count
      if (cur.count_write && write_now) begin
        nxt.count_write = 1'b0;
        nxt.offset = '0;
        nxt.wr_ptr = cur.wr_ptr + 1'b1;
        stored_copy[k] = 1'b1;
      end

      if (release_slot[k]) nxt.rd_ptr = cur.rd_ptr + 1'b1;
    end

    assign state_d[k] = nxt;

    // Every accepted word takes one write cycle, so ready is held low for the
    // cycle after an accept, while a write waits and through the count write.
    // Ready also waits for the first cycle out of reset.
    assign ready_copy[k] = cur.started && !accept && !nxt.count_write && !cur.data_write;

    // drive port A per copy
    assign write_copy[k] = write_now;
    assign enable_copy[k] = writing || rd_req[k];
    assign addr_copy[k] = write_now ? {cur.wr_ptr[PW-2:0], cur.count_write ? COUNT_OFFSET : cur.offset}
                                    : {cur.rd_ptr[PW-2:0], rd_offset[k]};
    assign count_copy[k] = cur.count_write;
    assign words_copy[k] = nxt.offset;
    assign rd_grant[k] = rd_req[k];
    assign head_valid[k] = cur.wr_ptr != cur.rd_ptr;
  end

  // vote ready and events
  tmr_out #(.W(1)) u_ready (.clk(clk), .d(ready_copy), .q(in_ready));
  tmr_out #(.W(1)) u_stored (.clk(clk), .d(stored_copy), .q(stored_pulse));
  tmr_out #(.W(1)) u_dropped (.clk(clk), .d(dropped_copy), .q(dropped_pulse));
  tmr_out #(.W(OW)) u_words (.clk(clk), .d(words_copy), .q(words));

  // vote RAM controls
  tmr_vote_direct #(.W(1)) u_write (.d(write_copy), .q(ram_write));
  tmr_vote_direct #(.W(1)) u_enable (.d(enable_copy), .q(ram_enable));
  tmr_vote_direct #(.W(AW)) u_addr (.d(addr_copy), .q(ram_addr));
  tmr_vote_direct #(.W(1)) u_count (.d(count_copy), .q(count_select));

  // hold the accepted word
  always_ff @(posedge clk) begin
    if (accept) held_data <= in_data;
  end

  assign ram_wdata = count_select ? {{(16 - OW){1'b0}}, words} : held_data;

endmodule
