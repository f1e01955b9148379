// Viterbi add-compare-select
module dec_acs (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               active,
  input  logic               deint_buffer,
  input  logic [10:0]        last_step,
  input  logic [4:0]         rows_third_in,
  input  logic [1:0]         rows_rest_in,

  output logic               rd_en,
  output logic [10:0]        rd_addr,
  input  logic               rd_valid,
  input  logic [11:0]        rd_data,

  output logic               dec_we,
  output logic [14:0]        dec_addr,
  output logic [3:0]         dec_data,
  output logic               done
);

  // frame geometry
  logic [10:0] final_step;
  logic [4:0] rows_third;
  logic [1:0] rows_rest;
  logic buffer;

  always_ff @(posedge clk)
    if (start) begin
      final_step <= last_step;
      rows_third <= rows_third_in;
      rows_rest <= rows_rest_in;
      buffer <= deint_buffer;
    end

  // walk the coded bits in Viterbi order, t = column R + row
  logic [5:0] column;
  logic [9:0] t_third;
  logic [4:0] row_third;
  logic [1:0] t_rest, row_rest;
  logic waiting, second;
  logic [1:0] select;
  logic signed [3:0] first_value;
  logic pair_valid, take_pair;
  logic signed [4:0] pair_sum, pair_difference;

  // Step t by R, held as thirds and remainder. Each sum takes its carry
  // through a low bit of the operands, so it builds one chain.
  logic [1:0] step_rest, next_row_rest;
  logic step_carry, row_carry;
  logic [9:0] step_third;
  logic [4:0] next_row_third;
  logic unused_step_low, unused_row_low;

  always_comb begin
    case ({t_rest, rows_rest})
      4'b00_00: {step_carry, step_rest} = 3'b0_00;
      4'b00_01: {step_carry, step_rest} = 3'b0_01;
      4'b00_10: {step_carry, step_rest} = 3'b0_10;
      4'b01_00: {step_carry, step_rest} = 3'b0_01;
      4'b01_01: {step_carry, step_rest} = 3'b0_10;
      4'b01_10: {step_carry, step_rest} = 3'b1_00;
      4'b10_00: {step_carry, step_rest} = 3'b0_10;
      4'b10_01: {step_carry, step_rest} = 3'b1_00;
      4'b10_10: {step_carry, step_rest} = 3'b1_01;
      default: {step_carry, step_rest} = 3'b0_00;
    endcase
    row_carry = row_rest == 2'd2;
    next_row_rest = row_carry ? 2'd0 : row_rest + 2'd1;
    {step_third, unused_step_low} = {t_third, 1'b1} + {5'd0, rows_third, step_carry};
    {next_row_third, unused_row_low} = {row_third, 1'b1} + {5'd0, row_carry};
  end

  always_ff @(posedge clk) begin
    rd_en <= 1'b0;
    if (rst || start) begin
      column <= 6'd0;
      t_third <= 10'd0;
      t_rest <= 2'd0;
      row_third <= 5'd0;
      row_rest <= 2'd0;
      waiting <= 1'b0;
      second <= 1'b0;
      pair_valid <= 1'b0;
    end else if (active) begin
      if (take_pair) pair_valid <= 1'b0;

      // start one read at a time while the pair is free
      if (!waiting && (!pair_valid || take_pair)) begin
        rd_en <= 1'b1;
        rd_addr <= {buffer, t_third};
        select <= t_rest;
        waiting <= 1'b1;
        if (column == 6'd35) begin
          column <= 6'd0;
          row_rest <= next_row_rest;
          row_third <= next_row_third;
          t_rest <= next_row_rest;
          t_third <= {5'd0, next_row_third};
        end else begin
          column <= column + 6'd1;
          t_rest <= step_rest;
          t_third <= step_third;
        end
      end

      // collect the two soft values of a step and their branch metrics
      if (rd_valid && waiting) begin
        logic signed [3:0] value;
        value = rd_data[4*select +: 4];
        waiting <= 1'b0;
        second <= !second;
        if (!second) begin
          first_value <= value;
        end else begin
          pair_sum <= 5'(first_value) + 5'(value);
          pair_difference <= 5'(first_value) - 5'(value);
          pair_valid <= 1'b1;
        end
      end
    end
  end

  // step and butterfly counters
  logic [10:0] step;
  logic [3:0] cycle;
  logic go, finished;
  logic signed [4:0] sum_held, difference_held, sum, difference;

  // Flag the last step as the step count advances, which keeps the 11-bit
  // compare off the path from the counters to the read start.
  assign go = active && !finished && (cycle != 4'd0 || pair_valid);
  assign take_pair = go && cycle == 4'd0;
  assign sum = cycle == 4'd0 ? pair_sum : sum_held;
  assign difference = cycle == 4'd0 ? pair_difference : difference_held;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      step <= 11'd0;
      cycle <= 4'd0;
      finished <= 1'b0;
    end else if (go) begin
      cycle <= cycle + 4'd1;
      if (cycle == 4'd15) begin
        step <= step + 11'd1;
        finished <= step == final_step;
      end
    end
    if (take_pair) begin
      sum_held <= pair_sum;
      difference_held <= pair_difference;
    end
  end

  // Path metrics in four banks, two sets. Banks 0 and 1 share a write
  // address and so do banks 2 and 3, so each pair is one block RAM word.
  // Each read is registered in the block RAM a stage ahead of its use, and
  // a row is rewritten at least eight cycles before the next step reads it,
  // so the RAMs need no bypass.
  (* ram_style = "block", no_rw_check *) logic [17:0] banks_low [32];
  (* ram_style = "block", no_rw_check *) logic [17:0] banks_high [32];
  logic [17:0] read_low, read_high;

  always_ff @(posedge clk) begin
    read_low <= banks_low[{step[0], cycle}];
    read_high <= banks_high[{step[0], cycle}];
  end

  // stage 0: butterflies' metrics while the old metrics are read
  logic s0_valid, s0_first;
  logic [3:0] s0_cycle;
  logic [10:0] s0_step;
  logic signed [4:0] s0_metric0, s0_metric1;
  logic s0_positive;

  always_ff @(posedge clk) begin
    logic a, b;
    a = cycle[3] ^ cycle[2] ^ cycle[1];
    b = cycle[2] ^ cycle[1];
    s0_valid <= go && !rst;
    s0_first <= step == 11'd0;
    s0_cycle <= cycle;
    s0_step <= step;
    s0_metric0 <= a == b ? sum : difference;
    s0_metric1 <= a == b ? difference : sum;
    s0_positive <= a;
  end

  // Branch metrics less 14 are +-(y0 + y1) for equal code bits and
  // +-(y0 - y1) for unequal ones, and the two branches into a state take
  // opposite signs. Every candidate of a step then drops by the same 14, so
  // the decisions are those of the 0 to 28 metrics.

  // stage 1: old metrics of states 4c..4c+3, banks swapped in the upper half
  logic s1_valid;
  logic [3:0] s1_cycle;
  logic [10:0] s1_step;
  logic [3:0][8:0] s1_old;
  logic signed [4:0] s1_metric0, s1_metric1;
  logic s1_positive;

  always_ff @(posedge clk) begin
    logic [3:0][8:0] banks;
    banks = s0_cycle[3] ? {read_low, read_high} : {read_high, read_low};
    s1_valid <= s0_valid && !rst;
    s1_cycle <= s0_cycle;
    s1_step <= s0_step;
    for (int l = 0; l < 4; l++) begin
      if (s0_first) s1_old[l] <= (s0_cycle == 4'd0 && l == 0) ? 9'd0 : 9'd64;
      else s1_old[l] <= banks[l];
    end
    s1_metric0 <= s0_metric0;
    s1_metric1 <= s0_metric1;
    s1_positive <= s0_positive;
  end

  // stage 2: add, compare modulo 512, select
  function automatic logic [9:0] acs(logic [8:0] even, logic [8:0] odd, logic signed [4:0] metric, logic plus);
    logic [8:0] from_even, from_odd;
    logic odd_less;
    from_even = plus ? even + 9'(metric) : even - 9'(metric);
    from_odd = plus ? odd - 9'(metric) : odd + 9'(metric);
    odd_less = 1'(9'(from_odd - from_even) >> 8);
    return odd_less ? {1'b1, from_odd} : {1'b0, from_even};
  endfunction

  // The plus pair takes +m from the even state, the minus pair -m. With a
  // positive metric they are the lower and upper new state, else swapped,
  // which the bank write absorbs.
  logic s2_valid;
  logic [3:0] s2_cycle;
  logic [10:0] s2_step;
  logic [1:0][8:0] s2_plus, s2_minus;
  logic [1:0] s2_plus_odd, s2_minus_odd;
  logic s2_positive;

  always_ff @(posedge clk) begin
    logic [9:0] plus0, plus1, minus0, minus1;
    plus0 = acs(s1_old[0], s1_old[1], s1_metric0, 1'b1);
    minus0 = acs(s1_old[0], s1_old[1], s1_metric0, 1'b0);
    plus1 = acs(s1_old[2], s1_old[3], s1_metric1, 1'b1);
    minus1 = acs(s1_old[2], s1_old[3], s1_metric1, 1'b0);
    s2_valid <= s1_valid && !rst;
    s2_cycle <= s1_cycle;
    s2_step <= s1_step;
    s2_positive <= s1_positive;
    s2_plus[0] <= plus0[8:0];
    s2_plus[1] <= plus1[8:0];
    s2_minus[0] <= minus0[8:0];
    s2_minus[1] <= minus1[8:0];
    s2_plus_odd <= {plus1[9], plus0[9]};
    s2_minus_odd <= {minus1[9], minus0[9]};
  end

  // write new states 2c, 2c+1 and 2c+32, 2c+33 into the other set
  logic [4:0] low_addr, high_addr;
  logic low_upper, plus_first;
  logic [3:0] s2_decisions;

  assign low_addr = {!s2_step[0], 1'b0, s2_cycle[3:1]};
  assign high_addr = {!s2_step[0], 1'b1, s2_cycle[3:1]};
  assign low_upper = s2_cycle[0];
  assign plus_first = low_upper ^ s2_positive;

  assign s2_decisions = s2_positive ? {s2_minus_odd, s2_plus_odd} : {s2_plus_odd, s2_minus_odd};

  always_ff @(posedge clk)
    if (s2_valid) begin
      banks_low[low_upper ? high_addr : low_addr] <= plus_first ? {s2_plus[1], s2_plus[0]} : {s2_minus[1], s2_minus[0]};
      banks_high[low_upper ? low_addr : high_addr] <= plus_first ? {s2_minus[1], s2_minus[0]} : {s2_plus[1], s2_plus[0]};
    end

  // decisions of states 2c, 2c+1, 2c+32, 2c+33
  assign dec_we = s2_valid;
  assign dec_addr = {s2_step, s2_cycle};
  assign dec_data = s2_decisions;

  always_ff @(posedge clk)
    done <= active && !start && finished && !s0_valid && !s1_valid && !s2_valid && !rst;

endmodule
