// Telecommand RS422 output
module tc_serial (
  input  logic clk,
  input  logic [2:0] rst_tmr,

  input  logic [2:0][15:0] half_period,
  input  logic [2:0] stopped,

  input  logic [2:0] in_valid,
  output logic [2:0] in_ready,
  output logic [2:0] in_shift,
  input  logic [2:0][2:0] in_top,
  input  logic [2:0][4:0] in_bits,
  input  logic [2:0] in_last,

  output logic [2:0] line_clk,
  output logic [2:0] line_data
);

  // The word is shifted out of the reader's offer register, which it owns
  // until two bits are left. Those move to the tail, and the offer is
  // released, so the reader has at least four half periods to offer the
  // next word.
  typedef struct packed {
    logic active;
    logic level;
    logic [15:0] timer;
    logic tick;
    logic owned;
    logic [1:0] tail;
    logic [4:0] count;
    logic last;
    logic dropping;
  } state_t;

  localparam int SW = $bits(state_t);

  logic [2:0][SW-1:0] state_q, state_d;

  tmr_reg #(.W(SW), .RESET(SW'(0))) u_state (
    .clk(clk), .rst_tmr(rst_tmr), .d(state_d), .en(3'b111), .q(state_q));

  for (genvar k = 0; k < 3; k++) begin : g_copy
    state_t cur, nxt;
    logic [15:0] half;
    logic reload;
    logic falling;
    logic wants;
    logic release_word;
    logic quiet;
    logic take;

    assign cur = state_t'(state_q[k]);

    // count each half period down from its length, clamped to 3 by the register
    assign half = half_period[k];
    assign falling = cur.active && cur.count != '0 && cur.tick && cur.level;

    // take a word when idle, starved, or at the last falling edge of a word
    assign wants = !cur.active || cur.count == '0 || (falling && cur.count == 5'd1 && !cur.last);

    // release the offer with two bits left, at once for a two-bit word
    assign release_word = (falling && cur.owned && cur.count == 5'd3) || (wants && in_bits[k] == 5'd2);
    // A stop lets the frame on the line finish and then keeps the output
    // idle, since a cut frame would reach the avionics as a partial frame.
    assign quiet = stopped[k] && !cur.active;
    assign in_ready[k] = release_word || quiet || cur.dropping;
    assign take = in_valid[k] && in_ready[k];
    assign reload = cur.tick || (wants && in_valid[k]);

    always_comb begin
      nxt = cur;

      // The timer runs on while idle, where its value is never used, and is
      // reloaded at every load and tick. The tick is registered one cycle
      // ahead, to keep the timer compare out of the reload path, and a
      // reload never ticks next because the half period is at least 3.
      nxt.timer = reload ? half : cur.timer - 1'b1;
      nxt.tick = !reload && cur.timer == 16'd2;

      // shift bits out
      if (cur.active && cur.count != '0) begin
        if (cur.tick) nxt.level = !cur.level;
        if (falling) begin
          nxt.count = cur.count - 1'b1;
          nxt.tail = {cur.tail[0], 1'b0};
          if (cur.owned && cur.count == 5'd3) begin
            nxt.owned = 1'b0;
            nxt.tail = in_top[k][1:0];
          end
          if (cur.count == 5'd1 && cur.last) nxt.active = 1'b0;
        end
      end

      // load the next word
      if (wants && in_valid[k]) begin
        nxt.active = 1'b1;
        nxt.level = 1'b0;
        nxt.owned = in_bits[k] != 5'd2;
        nxt.tail = in_top[k][2:1];
        nxt.count = in_bits[k];
        nxt.last = in_last[k];
      end

      // Drop every word while stopped and idle. Words are still taken, so the
      // reader finishes its frame and the output resumes at the next one.
      if (quiet || cur.dropping) begin
        nxt.active = 1'b0;
        nxt.level = 1'b0;
        nxt.owned = 1'b0;
        nxt.count = '0;
      end

      // drop the rest of a frame whose first word came while stopped
      nxt.dropping = (cur.dropping || (quiet && take && !in_last[k])) && !(take && in_last[k]);
    end

    assign state_d[k] = nxt;
    assign in_shift[k] = falling && cur.owned;
    assign line_clk[k] = cur.active && cur.level;
    assign line_data[k] = cur.active ? (cur.owned ? in_top[k][2] : cur.tail[1]) : 1'b1;
  end

endmodule
