// PRBS-15 bit-error counter
module dec_prbs (
  input  logic        clk,
  input  logic [2:0]  rst_tmr,
  input  logic        rst,
  input  logic        clear,
  input  logic        bit_valid,
  input  logic        bit_value,
  output logic        locked,
  output logic [31:0] bits,
  output logic [31:0] errors
);

  logic [14:0] state;
  logic [5:0] run;
  logic [6:0] window_bits;
  logic [5:0] window_errors;
  logic predicted, miss;

  assign predicted = state[14] ^ state[13];
  assign miss = predicted != bit_value;

  // test the thresholds by bit pattern, off carry chains
  logic run_long, window_poor;

  assign run_long = run[5] || run[4:0] == 5'd31;
  assign window_poor = window_errors[5] || (window_errors[4:0] == 5'd31 && miss);

  // lock flag, triplicated
  logic [2:0][0:0] lock_next, lock_q;

  dec_tmr_reg #(.W(1)) lock (.clk(clk), .rst_tmr(rst_tmr), .d(lock_next), .q(lock_q));

  for (genvar k = 0; k < 3; k++) begin : g_lock
    always_comb begin
      lock_next[k] = lock_q[k];
      if (bit_valid) begin
        if (!lock_q[k]) lock_next[k] = run_long && !miss && state != 15'd0;
        else if (window_bits == 7'd127 && window_poor) lock_next[k] = 1'b0;
      end
      if (rst) lock_next[k] = 1'b0;
    end
  end

  tmr_out #(.W(1)) lock_view (.clk(clk), .d(lock_next), .q(locked));

  // search loads received bits, lock runs free
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= 15'd0;
      run <= 6'd0;
      window_bits <= 7'd0;
      window_errors <= 6'd0;
    end else if (bit_valid) begin
      if (!locked) begin
        run <= (!miss && state != 15'd0) ? run + 6'd1 : 6'd0;
        state <= {state[13:0], bit_value};
        window_bits <= 7'd0;
        window_errors <= 6'd0;
      end else begin
        state <= {state[13:0], predicted};
        window_bits <= window_bits + 7'd1;
        if (window_bits == 7'd127) begin
          window_errors <= 6'd0;
          if (window_poor) run <= 6'd0;
        end else if (miss && !window_errors[5]) begin
          window_errors <= window_errors + 6'd1;
        end
      end
    end
  end

  // count compared bits and errors
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      bits <= 32'd0;
      errors <= 32'd0;
    end else if (bit_valid && locked) begin
      bits <= bits + 32'd1;
      if (miss) errors <= errors + 32'd1;
    end
  end

endmodule
