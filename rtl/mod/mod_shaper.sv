// Modulator mapper, pulse shaper and interpolator
module mod_shaper
  import mod_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               tick,
  input  logic [1:0]         mode,
  input  logic [2:0]         rate,
  input  logic [31:0]        code,
  input  logic [5:0]         code_length,

  input  logic               sym_valid,
  input  logic [1:0]         sym_bits,
  output logic               sym_take,
  output logic               underrun,

  output logic signed [13:0] level_i,
  output logic signed [13:0] level_q,
  output logic               fsk_negative
);

  localparam logic signed [14:0] CPFSK_PAIR = 15'sd1792;

  logic       spread, cpfsk;
  logic [4:0] position_step;
  logic [5:0] chips;

  // register derived settings
  // The clamps test bit patterns rather than compare, because a compare
  // maps to a carry chain.
  logic rate_high;

  assign rate_high = rate[2] && rate[1:0] != 2'd0;

  always_ff @(posedge clk) begin
    spread <= mode == modem_pkg::MODE_DSDQPSK;
    cpfsk <= mode == modem_pkg::MODE_CPFSK;
    case (rate_high ? 3'd4 : rate)
      3'd0: position_step <= 5'd16;
      3'd1: position_step <= 5'd8;
      3'd2: position_step <= 5'd4;
      3'd3: position_step <= 5'd2;
      default: position_step <= 5'd1;
    endcase
    chips <= code_length[5:3] == 3'd0 ? 6'd8 : (code_length[5] && code_length[4:0] != 5'd0 ? 6'd32 : code_length);
  end

  // count interpolation periods
  // The position counts in 32nds of a period, stepping by 32 / 2^(rate + 1)
  // each tick, so that it scales the interpolation step without a shifter.
  logic [4:0] position;
  logic [5:0] position_sum;
  logic       boundary;
  logic [2:0] phase;
  logic       chip_event;

  // Position, phase and chip count change only on ticks, which are at least
  // three cycles apart, so their decodes are registered for the next tick.
  logic at_last, phase_last, chip_first;

  assign boundary = tick && at_last;
  assign chip_event = boundary && phase_last;
  assign position_sum = 6'(position) + 6'(position_step);

  always_ff @(posedge clk)
    if (rst || boundary) position <= '0;
    else if (tick) position <= position_sum[4:0];

  // map a symbol and spread it
  logic [1:0] point, point_next;
  logic [4:0] chip_index;
  logic [7:0] line_i, line_q;
  logic       symbol_due, code_bit;
  logic [1:0] bits;

  always_ff @(posedge clk)
    if (rst) begin
      at_last <= 1'b0;
      phase_last <= 1'b1;
      chip_first <= 1'b1;
    end else begin
      at_last <= position_sum[5];
      phase_last <= phase == 3'd7;
      chip_first <= chip_index == 5'd0;
    end

  assign symbol_due = !spread || chip_first;
  assign bits = sym_valid ? sym_bits : 2'b00;
  assign point_next = symbol_due && !cpfsk ? point + {bits[0], bits[0] ^ bits[1]} : point;
  assign code_bit = spread && code[chip_index];
  assign sym_take = chip_event && symbol_due;

  always_ff @(posedge clk)
    if (rst) begin
      point <= '0;
      chip_index <= '0;
      line_i <= '0;
      line_q <= '0;
      fsk_negative <= 1'b0;
      underrun <= 1'b0;
    end else begin
      underrun <= sym_take && !sym_valid;
      if (chip_event) begin
        point <= point_next;
        if (cpfsk && symbol_due) fsk_negative <= bits[0];
        if (spread) chip_index <= 6'(chip_index) + 6'd1 >= chips ? 5'd0 : chip_index + 5'd1;
        line_i <= {line_i[6:0], (point_next == 2'd1 || point_next == 2'd2) ^ code_bit};
        line_q <= {line_q[6:0], point_next[1] ^ code_bit};
      end
    end

  // shape two taps per cycle
  logic [2:0] issue_count;
  logic       issue_busy;
  logic [2:0] tap_even_chip, tap_odd_chip;
  logic       table_valid, table_last, table_slot;
  logic signed [14:0] table_sum, table_difference;
  logic [1:0] table_negative_i, table_negative_q;
  logic       pair_valid, pair_last, pair_slot;
  logic signed [14:0] pair_i, pair_q;
  logic       pair_negative_i, pair_negative_q;
  logic signed [14:0] sum_i, sum_q, total_i, total_q;
  logic [1:0][13:0] done_i, done_q;
  logic signed [13:0] shaped_i, shaped_q;

  assign tap_even_chip = {issue_count[1:0], 1'b0};
  assign tap_odd_chip = {issue_count[1:0], 1'b1};

  // The sum and difference of each tap pair are tabled over chip pair and
  // phase, so the pair needs no adder. A negative chip subtracts its tap.
  function automatic logic [32*30-1:0] pair_table();
    logic signed [14:0] even, odd;
    for (int n = 0; n < 32; n++) begin
      even = 15'(rrc_tap(6'({n[4:3], 1'b0, n[2:0]})));
      odd = 15'(rrc_tap(6'({n[4:3], 1'b1, n[2:0]})));
      pair_table[30*n +: 30] = {even + odd, even - odd};
    end
  endfunction

  localparam logic [32*30-1:0] PAIR_TABLE = pair_table();


  always_ff @(posedge clk)
    if (rst) begin
      phase <= 3'd7;
      issue_busy <= 1'b0;
      issue_count <= '0;
    end else if (boundary) begin
      phase <= phase + 3'd1;
      issue_busy <= 1'b1;
      issue_count <= '0;
    end else if (issue_busy) begin
      issue_count <= issue_count + 3'd1;
      if (issue_count == 3'd3) issue_busy <= 1'b0;
    end

  // look up a tap pair
  // In CPFSK every pair of a sample adds a quarter of the constant level on
  // I and nothing on Q, so the filter path gives the level without a
  // multiplexer at its end.
  always_ff @(posedge clk)
    if (rst) begin
      table_valid <= 1'b0;
      table_last <= 1'b0;
      table_slot <= 1'b0;
      table_sum <= '0;
      table_difference <= '0;
      table_negative_i <= '0;
      table_negative_q <= '0;
    end else begin
      table_valid <= issue_busy && !boundary;
      table_last <= issue_count == 3'd3;
      table_slot <= phase[0];
      {table_sum, table_difference} <= PAIR_TABLE[30*{issue_count[1:0], phase} +: 30];
      table_negative_i <= {line_i[tap_odd_chip], line_i[tap_even_chip]};
      table_negative_q <= {line_q[tap_odd_chip], line_q[tap_even_chip]};
      if (cpfsk) begin
        table_sum <= CPFSK_PAIR;
        table_negative_i <= 2'b00;
      end
    end

  // sign the pair
  // The pair is inverted here for a negative even tap, and the accumulator
  // adds the carry in.

  always_ff @(posedge clk)
    if (rst) begin
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      pair_slot <= 1'b0;
      pair_i <= '0;
      pair_q <= '0;
      pair_negative_i <= 1'b0;
      pair_negative_q <= 1'b0;
    end else begin
      pair_valid <= table_valid;
      pair_last <= table_last;
      pair_slot <= table_slot;
      pair_i <= (^table_negative_i ? table_difference : table_sum) ^ {15{table_negative_i[0]}};
      pair_q <= (^table_negative_q ? table_difference : table_sum) ^ {15{table_negative_q[0]}};
      pair_negative_i <= table_negative_i[0];
      pair_negative_q <= table_negative_q[0];
      if (cpfsk) begin
        pair_q <= '0;
        pair_negative_q <= 1'b0;
      end
    end

  // accumulate and park the sample
  // The carry in sits below the lowest bit so that one adder does it. The
  // sum is cleared after the last pair of a sample, rather than masked at
  // the first, so that the clear is the register's own reset.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] wide_i, wide_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign wide_i = {sum_i, 1'b1} + {pair_i, pair_negative_i};
  assign wide_q = {sum_q, 1'b1} + {pair_q, pair_negative_q};
  assign total_i = wide_i[15:1];
  assign total_q = wide_q[15:1];

  always_ff @(posedge clk)
    if (rst || (pair_valid && pair_last)) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (pair_valid) begin
      sum_i <= total_i;
      sum_q <= total_q;
    end

  always_ff @(posedge clk)
    if (rst) begin
      done_i <= '0;
      done_q <= '0;
    end else if (pair_valid) begin
      if (pair_last) begin
        done_i[pair_slot] <= 14'(total_i);
        done_q[pair_slot] <= 14'(total_q);
      end
    end

  // The slot read here is the one that the sample started now will fill.
  always_ff @(posedge clk)
    if (rst) begin
      shaped_i <= '0;
      shaped_q <= '0;
    end else if (boundary) begin
      shaped_i <= done_i[!phase[0]];
      shaped_q <= done_q[!phase[0]];
    end

  // interpolate linearly
  // The delta is registered at the boundary from the samples before it, so
  // that only a register feeds the multiplier. The product and the level are
  // registered every cycle, and a new position reaches the level two cycles
  // after its tick, in time for the next one.
  logic signed [13:0] newest_i, newest_q, start_i, start_q;
  logic signed [14:0] delta_i, delta_q;
  logic signed [20:0] product_i, product_q;
  logic signed [13:0] sum_level_i, sum_level_q;

  always_ff @(posedge clk)
    if (rst) begin
      start_i <= '0;
      start_q <= '0;
      newest_i <= '0;
      newest_q <= '0;
      delta_i <= '0;
      delta_q <= '0;
    end else if (boundary) begin
      start_i <= newest_i;
      start_q <= newest_q;
      newest_i <= shaped_i;
      newest_q <= shaped_q;
      delta_i <= 15'(shaped_i) - 15'(newest_i);
      delta_q <= 15'(shaped_q) - 15'(newest_q);
    end

  assign sum_level_i = start_i + 14'(product_i >>> 5);
  assign sum_level_q = start_q + 14'(product_q >>> 5);

  always_ff @(posedge clk)
    if (rst) begin
      product_i <= '0;
      product_q <= '0;
      level_i <= '0;
      level_q <= '0;
    end else begin
      product_i <= 21'(delta_i) * $signed({1'b0, position});
      product_q <= 21'(delta_q) * $signed({1'b0, position});
      level_i <= sum_level_i;
      level_q <= sum_level_q;
    end

endmodule
