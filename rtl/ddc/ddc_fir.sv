// Down-converter channel filter
module ddc_fir (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic                    in_rail,
  input  logic signed [16:0]      in_value,
  input  logic                    in_odd,
  input  logic [19:0]             in_index,
  input  logic [2:0]              index_shift,
  output logic                    out_valid,
  output logic [47:0]             out_data
);

  import ddc_rom_pkg::*;

  localparam int TAPS = 24;
  localparam int PAIRS = TAPS / 2;

  // pair I with its Q
  logic signed [16:0] held_i;
  logic               write;
  logic [4:0]         write_address;

  assign write = in_valid && in_rail;

  always_ff @(posedge clk)
    if (in_valid && !in_rail) held_i <= in_value;

  always_ff @(posedge clk)
    if (rst) write_address <= '0;
    else if (write) write_address <= write_address + 5'd1;

  // start one pass per odd sample
  logic        run;
  logic [3:0]  pair;
  logic [4:0]  base;
  logic [19:0] pass_index;
  logic [2:0]  shifts_left;

  always_ff @(posedge clk)
    if (rst) begin
      run <= 1'b0;
      pair <= '0;
    end else if (write && in_odd) begin
      run <= 1'b1;
      pair <= '0;
    end else if (run) begin
      if (pair == 4'(PAIRS - 1)) run <= 1'b0;
      pair <= pair + 4'd1;
    end

  always_ff @(posedge clk)
    if (write && in_odd) base <= write_address;

  // Finish the index shift, one bit a cycle, long before the pass ends. The
  // top bit is repeated rather than cleared, which keeps a small reset off
  // it, and reaches only bits that are not used.
  always_ff @(posedge clk)
    if (write && in_odd) begin
      pass_index <= in_index;
      shifts_left <= index_shift;
    end else if (shifts_left != 3'd0) begin
      pass_index <= {pass_index[19], pass_index[19:1]};
      shifts_left <= shifts_left - 3'd1;
    end

  // The line is not cleared by reset, so the first passes after a reset
  // also see the samples written before it. A pass reads the 24 newest
  // slots while at most two newer samples arrive, so no read meets the
  // write and the RAM needs no collision logic (no_rw_check).
  (* ram_style = "block", no_rw_check *) logic [33:0] line [32];
  logic [4:0]  newer_address, older_address;
  logic [33:0] newer, older;

  initial for (int n = 0; n < 32; n++) line[n] = '0;

  assign newer_address = base - 5'(pair);
  assign older_address = base - 5'(TAPS - 1) + 5'(pair);

  always_ff @(posedge clk)
    if (write) line[write_address] <= {in_value, held_i};

  // read the pair, newer slot on one copy and older slot on the other
  always_ff @(posedge clk) begin
    newer <= line[newer_address];
    older <= line[older_address];
  end

  // register again to keep the slow block RAM output off the pair adder
  logic [33:0] newer_slot, older_slot;

  always_ff @(posedge clk) begin
    newer_slot <= newer;
    older_slot <= older;
  end

  // track the pass through the pipeline
  logic [5:1] busy, last;
  logic [3:0] pair_delayed [2:1];

  always_ff @(posedge clk) begin
    if (rst) busy <= '0;
    else busy <= {busy[4:1], run};
    last <= {last[4:1], run && pair == 4'(PAIRS - 1)};
    pair_delayed[1] <= pair;
    pair_delayed[2] <= pair_delayed[1];
  end

  // add the pair
  logic signed [17:0] sum_i, sum_q, coefficient;

  always_ff @(posedge clk) begin
    sum_i <= $signed(newer_slot[16:0]) + $signed(older_slot[16:0]);
    sum_q <= $signed(newer_slot[33:17]) + $signed(older_slot[33:17]);
    coefficient <= tap(pair_delayed[2]);
  end

  // multiply
  logic signed [35:0] product_i, product_q;

  always_ff @(posedge clk) begin
    product_i <= sum_i * coefficient;
    product_q <= sum_q * coefficient;
  end

  // Accumulate, restarting through the flop reset after the last pair so
  // that the next pass can follow with no gap. The restart value is the
  // rounding constant, half an output step. The sum cannot overflow because
  // the taps add up to less than 1.5 in magnitude.
  localparam logic signed [35:0] HALF_STEP = 36'sd131072;

  logic signed [35:0] acc_i, acc_q, sum_all_i, sum_all_q, total_i, total_q;

  assign sum_all_i = acc_i + product_i;
  assign sum_all_q = acc_q + product_q;

  always_ff @(posedge clk) begin
    if (rst || (busy[4] && last[4])) begin
      acc_i <= HALF_STEP;
      acc_q <= HALF_STEP;
    end else if (busy[4]) begin
      acc_i <= sum_all_i;
      acc_q <= sum_all_q;
    end
    if (busy[4] && last[4]) begin
      total_i <= sum_all_i;
      total_q <= sum_all_q;
    end
  end

  // saturate to 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] finish(input logic signed [35:0] total);
    if (total[35:33] == 3'b000 || total[35:33] == 3'b111) finish = total[33:18];
    else finish = total[35] ? 16'h8000 : 16'h7FFF;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0] tail_index;

  always_ff @(posedge clk)
    if (run && pair == 4'(PAIRS - 1)) tail_index <= pass_index[15:0];

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else out_valid <= busy[5] && last[5];
    out_data <= {tail_index, finish(total_q), finish(total_i)};
  end

endmodule
