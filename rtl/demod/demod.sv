// Demodulator
module demod
  import demod_tables::*;
#(
  // loop gain shifts, fixed in the build
  parameter int TIMING_KP = 9,
  parameter int TIMING_KI = 16,
  parameter int CARRIER_KP = 8,
  parameter int CARRIER_KI = 14,
  parameter int ACQUIRE_KP = 6,
  parameter int ACQUIRE_KI = 10
) (
  input  logic               clk,
  input  logic [2:0]         rst_tmr,
  input  logic               rst,
  input  logic [2:0]         cfg_wr,
  input  logic [2:0][7:0]    cfg_addr,
  input  logic [2:0][31:0]   cfg_wdata,
  input  logic               cfg_rd,
  output logic [31:0]        cfg_rdata,
  input  logic               hold,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [47:0]        in_data,
  output logic               sb_valid,
  output logic               sb_first,
  output logic signed [7:0]  sb_value,
  output logic [15:0]        sb_index,
  output logic [11:0]        sb_amp,
  output logic               sb_lock
);

  localparam logic [7:0] REG_MODE = 8'h00;
  localparam logic [7:0] REG_RESET = 8'h01;
  localparam logic [7:0] REG_TIMING_GAIN = 8'h02;
  localparam logic [7:0] REG_CARRIER_GAIN = 8'h03;
  localparam logic [7:0] REG_FREQ_LIMIT = 8'h04;
  localparam logic [7:0] REG_SOFT_SHIFT = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FREQ = 8'h11;
  localparam logic [7:0] REG_AMP = 8'h12;

  localparam logic [1:0] MODE_CPFSK = 2'd2;

  // token offsets from the accept
  localparam int MF_DONE = 14;
  localparam int W0 = 15;
  localparam int LAST = W0;
  localparam int TAIL = 18;

  // configuration, the datapath takes only the voted copies
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       reset_tmr;
  logic [2:0][1:0]  mode_tmr;
  logic [2:0][5:0]  freq_limit_tmr;
  logic [2:0][3:0]  soft_shift_tmr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             reset_pulse;
  logic [1:0]       mode;
  logic [5:0]       freq_limit;
  logic [3:0]       soft_shift;

  cfg_pulse #(.ADDR(REG_RESET), .BIT(0)) reset_reg (
    .clk(clk), .rst_tmr(rst_tmr), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .pulse_tmr(reset_tmr), .pulse(reset_pulse));

  cfg_reg #(.ADDR(REG_MODE), .W(2)) mode_reg (
    .clk(clk), .rst_tmr(rst_tmr), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .q_tmr(mode_tmr), .q(mode));

  cfg_reg #(.ADDR(REG_FREQ_LIMIT), .W(6), .RESET(6'd32)) freq_limit_reg (
    .clk(clk), .rst_tmr(rst_tmr), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .q_tmr(freq_limit_tmr), .q(freq_limit));

  cfg_reg #(.ADDR(REG_SOFT_SHIFT), .W(4), .RESET(4'd8)) soft_shift_reg (
    .clk(clk), .rst_tmr(rst_tmr), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .q_tmr(soft_shift_tmr), .q(soft_shift));

  logic cpfsk;
  always_ff @(posedge clk) cpfsk <= mode == MODE_CPFSK;

  // datapath reset
  logic datapath_rst;

  always_ff @(posedge clk) datapath_rst <= rst | reset_pulse;

  // The unit reset acts three cycles after its write. Close the port from the
  // cycle after the write so that a word offered then is taken after the reset.
  logic [2:0] reset_write_copy;
  logic       reset_write_vote, reset_write;

  for (genvar k = 0; k < 3; k++) begin : g_reset_write
    assign reset_write_copy[k] = cfg_wr[k] && cfg_addr[k] == REG_RESET && cfg_wdata[k][0];
  end

  tmr_voter #(.W(1)) reset_write_voter (.d(reset_write_copy), .q(reset_write_vote));

  always_ff @(posedge clk) reset_write <= reset_write_vote;

  // saturation helpers, by sign-bit checks on a sign-extended input
  function automatic logic signed [15:0] sat16(input logic signed [63:0] x);
    if (x[63:15] == {49{x[63]}}) return x[15:0];
    return x[63] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [63:0] x);
    if (x[63:17] == {47{x[63]}}) return x[17:0];
    return x[63] ? 18'sh20000 : 18'sh1FFFF;
  endfunction

  function automatic logic signed [7:0] soft127(input logic signed [63:0] x);
    if (x[63:7] == {57{x[63]}} && x[7:0] != 8'h80) return x[7:0];
    return x[63] ? -8'sd127 : 8'sd127;
  endfunction

  // rotation sum at F15 to an 18-bit rail, by its top nine bits
  function automatic logic signed [17:0] rail18(input logic signed [25:0] x);
    if (x[25:17] == {9{x[25]}}) return x[17:0];
    return x[25] ? 18'sh20000 : 18'sh1FFFF;
  endfunction

  // MSB position of an amplitude
  function automatic logic [4:0] exponent(input logic [18:0] amp);
    logic [4:0] position;
    position = 5'd0;
    for (int k = 1; k < 19; k++) if (amp[k]) position = 5'(k);
    return position;
  endfunction

  function automatic logic [17:0] magnitude18(input logic signed [17:0] x);
    return x[17] ? 18'(-x) : 18'(x);
  endfunction

  function automatic logic signed [22:0] sat23(input logic signed [24:0] x);
    if (x[24:22] == {3{x[24]}}) return x[22:0];
    return x[24] ? 23'sh400000 : 23'sh3FFFFF;
  endfunction

  // clamp to +-2^20 by the top bits
  function automatic logic signed [21:0] lock_clamp(input logic signed [23:0] x);
    if (!x[23] && (x[22:21] != 2'd0 || (x[20] && x[19:0] != '0))) return 22'sd1048576;
    if (x[23] && x[22:20] != 3'b111) return -22'sd1048576;
    return x[21:0];
  endfunction


  // slot tokens, one per accepted sample
  logic [LAST:0] stage;
  logic          accept;

  assign in_ready = !datapath_rst && !reset_write && !reset_pulse && !(|stage[8:0]);
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk)
    if (datapath_rst) stage <= '0;
    else stage <= {stage[LAST-1:0], accept};

  // sample capture
  logic [15:0]        x_index;
  logic               x_hold;
  logic [3:0]         write_pointer;
  logic [4:0]         fill, fill_snap;

  always_ff @(posedge clk)
    if (accept) begin
      x_index <= in_data[47:32];
      x_hold <= hold;
      fill_snap <= fill;
    end

  // Split the delay line into samples 1 to 9 back and 10 to 18 back, each
  // 16 deep with one read port. The ninth read of every word moves its
  // sample into the older half.
  logic [31:0] recent [0:15];
  logic [31:0] older [0:15];
  logic [31:0] read_a, read_b;
  logic [3:0]  read_k;
  logic        read_on, b_ok;
  logic [3:0]  address_a, address_b, older_address;

  always_comb begin
    read_k = 4'd0;
    read_on = 1'b0;
    for (int k = 0; k < 10; k++)
      if (stage[k]) begin
        read_k = 4'(k);
        read_on = 1'b1;
      end
  end

  // walk both read addresses from the accept, newest and oldest tap first
  always_ff @(posedge clk)
    if (accept) begin
      address_a <= write_pointer;
      address_b <= write_pointer - 4'd2;
    end else begin
      address_a <= address_a - 4'd1;
      address_b <= address_b + 4'd1;
    end

  always_ff @(posedge clk) begin
    older_address <= address_a;
    read_a <= recent[address_a];
    // Clear a stale older sample by the flop reset rather than a gate.
    read_b <= b_ok ? older[address_b] : '0;
    if (accept && !hold) recent[write_pointer] <= in_data[31:0];
    if (stage[10]) older[older_address] <= read_a;
  end

  always_ff @(posedge clk)
    if (datapath_rst) begin
      write_pointer <= '0;
      fill <= '0;
    end else if (stage[8]) begin
      if (x_hold) fill <= '0;
      else begin
        write_pointer <= write_pointer + 4'd1;
        if (fill != 5'd31) fill <= fill + 5'd1;
      end
    end

  // matched filter pre-add
  logic [3:0]         pair_k, pre_k, product_k;
  logic               pair_on, pre_on, product_on;
  logic signed [16:0] pre_i, pre_q;
  logic               a_ok;
  logic signed [15:0] a_i, a_q, b_i, b_q;

  // mask taps older than the last reset, decided at read time
  assign b_ok = read_k <= 4'd8 && 5'd18 - 5'(read_k) <= fill_snap;

  always_ff @(posedge clk) a_ok <= read_k == 4'd0 || 5'(read_k) <= fill_snap;

  assign a_i = read_a[15:0];
  assign a_q = read_a[31:16];
  assign b_i = read_b[15:0];
  assign b_q = read_b[31:16];

  always_ff @(posedge clk) begin
    pair_k <= read_k;
    pair_on <= read_on;
    pre_k <= pair_k;
    pre_on <= pair_on;
    pre_i <= 17'(a_i) + 17'(b_i);
    pre_q <= 17'(a_q) + 17'(b_q);
  end

  // matched filter multiply and accumulate
  logic signed [17:0] tap;
  logic signed [34:0] product_i, product_q;
  logic signed [38:0] acc_i, acc_q;

  // Zero the tap for a stale newer sample, since its older partner is stale too
  always_ff @(posedge clk) tap <= !a_ok ? 18'sd0 : cpfsk ? lowpass_tap(pair_k) : rrc_tap(pair_k);

  always_ff @(posedge clk) begin
    product_i <= pre_i * tap;
    product_q <= pre_q * tap;
    product_k <= pre_k;
    product_on <= pre_on;
  end

  // Clear the sums by the flop reset outside a word and after its last tap,
  // since a clear on the adder input costs a LUT per bit. The output takes
  // the final sum straight from the adder.
  logic signed [38:0] sum_i, sum_q;
  logic               last_product;

  assign sum_i = acc_i + 39'(product_i);
  assign sum_q = acc_q + 39'(product_q);
  assign last_product = product_on && product_k == 4'd9;

  always_ff @(posedge clk)
    if (!product_on || last_product) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= sum_i;
      acc_q <= sum_q;
    end

  // interpolator history
  logic signed [15:0] y_i, y_q;
  logic signed [15:0] h0_i, h1_i, h2_i, h0_q, h1_q, h2_q;
  logic signed [17:0] partial_s_i, partial_s_q, diff_i, diff_q;
  logic signed [18:0] ds_i, ds_q;
  logic signed [15:0] x0_i, x0_q;
  logic [15:0]        mf_index, window_index, symbol_index;
  logic               mf_hold, window_hold;
  logic               clear_history, clear_loops;

  // filter output
  always_ff @(posedge clk)
    if (last_product) begin
      y_i <= sat16(64'(sum_i >>> 17));
      y_q <= sat16(64'(sum_q >>> 17));
    end

  // carry index and hold past the next accept
  always_ff @(posedge clk)
    if (stage[8]) begin
      mf_index <= x_index;
      mf_hold <= x_hold;
    end

  // sums of the three older points, kept current
  // Register the pair sums, since three operands in one expression build a
  // LUT compressor ahead of the carry chain.
  logic signed [17:0] pair_sum_i, pair_sum_q;

  always_ff @(posedge clk) begin
    pair_sum_i <= 18'(h0_i) + 18'(h1_i);
    pair_sum_q <= 18'(h0_q) + 18'(h1_q);
    partial_s_i <= pair_sum_i - 18'(h2_i);
    partial_s_q <= pair_sum_q - 18'(h2_q);
    diff_i <= $signed({17'(h0_i) - 17'(h1_i), 1'b0});
    diff_q <= $signed({17'(h0_q) - 17'(h1_q), 1'b0});
  end

  always_ff @(posedge clk)
    if (datapath_rst || clear_history) begin
      {h0_i, h1_i, h2_i, h0_q, h1_q, h2_q} <= '0;
    end else if (stage[MF_DONE]) begin
      {h2_i, h1_i, h0_i} <= {h1_i, h0_i, y_i};
      {h2_q, h1_q, h0_q} <= {h1_q, h0_q, y_q};
      x0_i <= h1_i;
      x0_q <= h1_q;
      window_index <= mf_index;
      window_hold <= mf_hold;
    end

  // window tokens: interpolant, strobe, hold
  logic [3:1]      interp_token;
  logic [TAIL:1]   strobe_token;
  logic [8:1]      hold_token;
  logic            underflow, do_interp, do_strobe;

  // timing state
  logic [23:0]        tau, tau_next;
  logic [24:0]        step;
  logic signed [11:0] timing_integral;
  logic               strobe_next;
  logic signed [25:0] tau_diff;
  logic [15:0]        mu_next;

  assign tau_diff = 26'(tau) - 26'(step);
  assign underflow = tau_diff[25];
  assign tau_next = underflow ? 24'(tau_diff + 26'sd16777216) : 24'(tau_diff);
  assign do_interp = stage[W0] && !window_hold && underflow;
  assign do_strobe = do_interp && strobe_next;
  assign clear_history = hold_token[4];
  assign clear_loops = hold_token[8];

  always_ff @(posedge clk)
    if (datapath_rst) begin
      interp_token <= '0;
      strobe_token <= '0;
      hold_token <= '0;
    end else begin
      interp_token <= {interp_token[2:1], do_interp};
      strobe_token <= {strobe_token[TAIL-1:1], do_strobe};
      hold_token <= {hold_token[7:1], stage[W0] && window_hold};
    end

  // shared multipliers
  logic signed [17:0] m2_a, m2_b, m3_a, m3_b;
  logic signed [35:0] m2, m3, held2, held3;

  always_ff @(posedge clk) begin
    m2 <= m2_a * m2_b;
    m3 <= m3_a * m3_b;
  end

  // carrier state
  logic [23:0]        phase;
  logic signed [23:0] freq;

  // phase to cosine, then sine
  logic [8:0]         trig_index;
  logic [11:0]        trig, trig_late;

  // Look the phase up continuously in a full-wave table, three registers
  // deep. The table lands in block RAM, and the strobe takes the settled value.
  // The sine is the cosine a quarter turn back, so the lookup a cycle after
  // the cosine one gives it, and the rotation operand takes one source.
  assign trig_index = phase[23:15] - (strobe_token[2] ? 9'd128 : 9'd0);

  always_ff @(posedge clk) begin
    trig <= cosine_table(trig_index);
    trig_late <= trig;
  end

  // interpolant and timing detector input
  logic signed [17:0] z_i, z_q, last_i, last_q;
  logic signed [17:0] v_i, v_q, z_next_i, z_next_q;
  logic signed [18:0] z_sum_i, z_sum_q;

  // rotation operand: cosine at token 4 and sine at 5 (CPFSK: the previous strobe)
  logic signed [17:0] rotor;

  always_ff @(posedge clk) rotor <= cpfsk ? (strobe_token[3] ? last_i : last_q) : 18'($signed(trig_late));

  // mu is below one, so mu*u and mu*s keep the 18-bit range of u and s
  assign v_i = $signed(18'(m2 >>> 16));
  assign v_q = $signed(18'(m3 >>> 16));
  assign z_sum_i = 19'(x0_i) + 19'(v_i);
  assign z_sum_q = 19'(x0_q) + 19'(v_q);
  assign z_next_i = sat18(64'(z_sum_i));
  assign z_next_q = sat18(64'(z_sum_q));

  // operand terms
  logic signed [17:0] s_next_i, s_next_q, u_next_i, u_next_q, grad_next_i, grad_next_q;

  assign s_next_i = partial_s_i - 18'(y_i);
  assign s_next_q = partial_s_q - 18'(y_q);
  // ds = s + 2(h0 - h1), from the s operand while diff still holds the old points
  always_ff @(posedge clk)
    if (stage[W0]) begin
      ds_i <= 19'(m2_b) + 19'(diff_i);
      ds_q <= 19'(m3_b) + 19'(diff_q);
    end

  assign u_next_i = sat18((64'(ds_i) - 64'(v_i)) >>> 1);
  assign u_next_q = sat18((64'(ds_q) - 64'(v_q)) >>> 1);
  // The Gardner difference x0 - last + v is the unsaturated interpolant less
  // the previous strobe, so it reuses the interpolant sum.
  assign grad_next_i = sat18((64'(z_sum_i) - 64'(last_i)) >>> 1);
  assign grad_next_q = sat18((64'(z_sum_q) - 64'(last_q)) >>> 1);

  // rotation sums
  logic signed [36:0] rotated_i, rotated_q;

  assign rotated_i = 37'(held2) + 37'(m3);
  assign rotated_q = 37'(held3) - 37'(m2);

  // shared normalizer: a detector output over the amplitude exponent, coarse then fine
  logic [4:0]         amp_exponent;
  logic signed [36:0] detector;
  logic signed [17:0] r_i, r_q;
  logic signed [18:0] magnitude_step;
  logic [5:0]         norm_shift;
  logic [2:0]         norm_fine;

  // Every detector output passes a register, so the normalizer has two
  // sources. The timing error has its own from token 5, and the shared one
  // holds the CPFSK cross product from 7 and dot product from 8 (the sine
  // products still hold then), and the carrier error from 9. The timing
  // error takes 2p - 13 and the others p, so all are placed 16 bits up to
  // keep the shift positive.
  logic signed [36:0] timing_error, norm_source;

  always_ff @(posedge clk) if (strobe_token[5]) timing_error <= 37'(m2) + 37'(m3);

  always_ff @(posedge clk)
    if (strobe_token[7] && cpfsk) detector <= rotated_q;
    else if (strobe_token[8] && cpfsk) detector <= rotated_i;
    else if (strobe_token[9] && !cpfsk) detector <= 37'($signed({r_i[17] == r_q[17] ? magnitude_step : -magnitude_step, 12'd0}));

  assign norm_source = strobe_token[6] ? timing_error : detector;
  assign norm_shift = strobe_token[6] ? {amp_exponent, 1'b0} + 6'd3 : 6'(amp_exponent) + 6'd16;

  // Keep only a 26-bit window of the coarse shift and a flag that the bits
  // above it repeat its sign, since every result saturates to 18 bits or less.
  logic signed [25:0] norm_window;
  logic               norm_fits, norm_sign;

  function automatic logic same_bits(input logic [27:0] x, input int width);
    logic ones, zeros;
    ones = 1'b1;
    zeros = 1'b1;
    for (int k = 0; k < 28; k++)
      if (k < width) begin
        ones &= x[k];
        zeros &= !x[k];
      end
    return ones || zeros;
  endfunction

  // coarse shift of the detector value placed 16 bits up
  always_ff @(posedge clk)
    if (strobe_token[6] || strobe_token[8] || strobe_token[9] || strobe_token[10]) begin
      case (norm_shift[5:3])
        3'd0: begin
          norm_window <= {norm_source[9:0], 16'd0};
          norm_fits <= same_bits(norm_source[36:9], 28);
        end
        3'd1: begin
          norm_window <= {norm_source[17:0], 8'd0};
          norm_fits <= same_bits(28'(norm_source[36:17]), 20);
        end
        3'd2: begin
          norm_window <= norm_source[25:0];
          norm_fits <= same_bits(28'(norm_source[36:25]), 12);
        end
        3'd3: begin
          norm_window <= norm_source[33:8];
          norm_fits <= same_bits(28'(norm_source[36:33]), 4);
        end
        default: begin
          norm_window <= 26'($signed(norm_source[36:16]));
          norm_fits <= 1'b1;
        end
      endcase
      norm_fine <= norm_shift[2:0];
      norm_sign <= norm_source[36];
    end

  // fine shift and saturation to 16 and 18 bits
  logic signed [17:0] norm_low, norm18;
  logic signed [15:0] norm16;
  logic [25:15]       sign_run;
  logic [7:0]         run16, run18;
  logic               fits16, fits18;

  assign norm_low = 18'(norm_window >>> norm_fine);

  // sign_run[k]: window bits k to 25 all equal
  assign sign_run[25] = 1'b1;
  for (genvar k = 15; k < 25; k++) begin : g_run
    assign sign_run[k] = sign_run[k+1] && norm_window[k] == norm_window[25];
  end
  assign run16 = sign_run[22:15];
  assign run18 = sign_run[24:17];
  assign fits16 = norm_fits && run16[norm_fine];
  assign fits18 = norm_fits && run18[norm_fine];

  assign norm16 = fits16 ? norm_low[15:0] : norm_sign ? 16'sh8000 : 16'sh7FFF;
  assign norm18 = fits18 ? norm_low : norm_sign ? 18'sh20000 : 18'sh1FFFF;

  // loop gains, F12 to F24 by a fixed shift of 4 or more
  logic signed [15:0] timing_norm, carrier_norm;
  logic               lock, tracking;

  function automatic logic signed [23:0] loop_gain(input logic signed [15:0] error, input int shift);
    return 24'($signed({error, 12'd0}) >>> shift);
  endfunction

  // Scale soft bits on the window multipliers. A rail times +-2^(16-SOFT_SHIFT)
  // gives the shifted and signed soft value in product bits 35:16.
  logic signed [17:0] soft_up, soft_down;
  logic signed [7:0]  soft0_out, soft1_out;
  logic signed [35:0] soft_product_i, soft_product_q;
  logic [22:0]        amp_acc;
  logic [4:0]         weight_limit;

  always_ff @(posedge clk) begin
    soft_up <= 18'sd1 <<< (5'd16 - 5'(soft_shift));
    soft_down <= -(18'sd1 <<< (5'd16 - 5'(soft_shift)));
    weight_limit <= 5'(soft_shift) + 5'd10;
  end

  // Shift the weight on a multiplier of its own, amplitude bits 22:5 times
  // the soft-bit unit 2^(16-SOFT_SHIFT), so that product bits 24:13 hold the
  // weight. Below SOFT_SHIFT 3 the weight's low bits come from amplitude bits
  // 4:2, which the multiplier does not see.
  logic [11:0] weight_product;
  logic [2:0]  weight_low;

  always_ff @(posedge clk) begin
    weight_product <= 12'((36'(amp_acc[22:5]) * 36'(soft_up)) >> 13);
    weight_low[0] <= (soft_up[16] && amp_acc[2]) || (soft_up[15] && amp_acc[3]) || (soft_up[14] && amp_acc[4]);
    weight_low[1] <= (soft_up[16] && amp_acc[3]) || (soft_up[15] && amp_acc[4]);
    weight_low[2] <= soft_up[16] && amp_acc[4];
  end

  // timing loop filter
  logic signed [24:0] integral_sum, step_sum;
  logic               integral_high, integral_low;

  assign integral_sum = 25'(timing_integral) + 25'(loop_gain(timing_norm, TIMING_KI));
  assign integral_high = !integral_sum[24] && integral_sum[24:11] != '0;
  assign integral_low = integral_sum[24] && integral_sum[24:11] != '1;
  assign step_sum = 25'(timing_integral) + 25'(loop_gain(timing_norm, TIMING_KP));

  // detectors, amplitude and lock
  logic [17:0]        magnitude_i, magnitude_q;
  logic [18:0]        symbol_magnitude;
  logic signed [22:0] tone_metric, real_weight;
  logic [17:0]        spread;
  logic [22:0]        amp_leak;
  logic [23:0]        phase_step;
  logic signed [21:0] lock_metric;
  logic signed [29:0] lock_acc, lock_leak, lock_delta, lock_sum;
  logic [4:0]         lock_count;
  logic               lock_check, lock_above;
  logic [11:0]        amp_out;
  logic               last_sign_i, last_sign_q;
  logic signed [24:0] freq_sum;
  logic               freq_high, freq_low;
  logic signed [23:0] carrier_p;
  logic               lock_step;

  assign lock_sum = lock_acc + lock_delta;
  assign magnitude_step = 19'(magnitude_q) - 19'(magnitude_i);
  assign lock_step = cpfsk ? strobe_token[15] : strobe_token[12];
  assign lock_check = cpfsk ? strobe_token[16] : strobe_token[13];
  assign lock_above = !lock_acc[29] && (lock_acc[28:23] != '0 || lock_acc[22:0] > amp_acc);

  always_ff @(posedge clk) amp_exponent <= exponent(amp_acc[22:4]);

  // Saturate the weight from the exponent on every cycle, so that the
  // saturation is the flop's set. Both settle by token 13 and hold past 17.
  always_ff @(posedge clk) amp_out <= amp_exponent >= weight_limit ? 12'd4095 : weight_product | 12'(weight_low);

  // amplitude leak, a register ahead of its second sum like the phase step
  always_ff @(posedge clk) amp_leak <= amp_acc - (amp_acc >> 4);

  always_ff @(posedge clk)
    if (datapath_rst || clear_loops) begin
      tau <= '0;
      mu_next <= '0;
      step <= 25'd8388608;
      timing_integral <= '0;
      strobe_next <= 1'b1;
      last_i <= '0;
      last_q <= '0;
      z_i <= '0;
      z_q <= '0;
      phase <= '0;
      freq <= '0;
      amp_acc <= '0;
      lock_acc <= '0;
      lock_count <= '0;
      tracking <= 1'b0;
      lock <= 1'b0;
      last_sign_i <= 1'b0;
      last_sign_q <= 1'b0;
    end else begin
      // step the timing NCO
      if (stage[W0] && !window_hold) begin
        tau <= tau_next;
        mu_next <= tau_next[23] ? 16'hFFFF : tau_next[22:7];
        if (underflow) strobe_next <= !strobe_next;
        if (do_strobe) symbol_index <= window_index;
      end

      // interpolant
      if (interp_token[3]) begin
        z_i <= z_next_i;
        z_q <= z_next_q;
      end

      // timing detector and loop filter
      if (strobe_token[7]) timing_norm <= norm16;
      if (strobe_token[6]) begin
        held2 <= m2;
        held3 <= m3;
        last_i <= z_i;
        last_q <= z_q;
      end
      if (strobe_token[8]) timing_integral <= integral_high ? 12'sh7FF : integral_low ? 12'sh800 : integral_sum[11:0];
      if (strobe_token[9]) step <= 25'd8388608 + 25'(sat23(step_sum));

      // Derotate by the NCO, or in CPFSK by the previous strobe, whose
      // unshifted sums are the dot and cross products. CPFSK takes its
      // amplitude from the strobe itself. The rails are free after token 8 in
      // CPFSK, so they take the normalized v and w there and share their
      // magnitudes.
      if (strobe_token[7]) begin
        r_i <= cpfsk ? z_i : rail18(rotated_i[36:11]);
        r_q <= cpfsk ? z_q : rail18(rotated_q[36:11]);
      end
      if (strobe_token[9] && cpfsk) r_i <= norm18;
      if (strobe_token[10] && cpfsk) r_q <= norm18;

      // carrier error
      if (strobe_token[11] && !cpfsk) carrier_norm <= norm16;

      // magnitudes, then abs(v) at token 10 and abs(w) at 11
      if (strobe_token[8] || (strobe_token[10] && cpfsk)) magnitude_i <= magnitude18(r_i);
      if (strobe_token[8] || (strobe_token[11] && cpfsk)) magnitude_q <= magnitude18(r_q);
      if (strobe_token[8] && !cpfsk) begin
        last_sign_i <= r_i[17];
        last_sign_q <= r_q[17];
      end
      if (strobe_token[9]) begin
        symbol_magnitude <= 19'(magnitude_i) + 19'(magnitude_q);
        spread <= 18'(magnitude_step[18] ? -magnitude_step : magnitude_step);
      end

      // soft bits from the products loaded at token 8 (CPFSK: 9)
      if (strobe_token[11]) begin
        soft0_out <= soft127(64'(soft_product_i >>> 16));
        soft1_out <= soft127(64'(soft_product_q >>> 16));
      end

      // amplitude and lock
      if (strobe_token[10]) begin
        amp_acc <= amp_leak + 23'(symbol_magnitude);
        lock_leak <= lock_acc >>> 8;
        if (!cpfsk) lock_metric <= 22'(symbol_magnitude) - 22'(symbol_magnitude >> 2) - 22'(spread) * 2;
      end
      if (strobe_token[11] && !cpfsk) lock_delta <= 30'(lock_metric) - lock_leak;
      if (strobe_token[12] && cpfsk) begin
        tone_metric <= 23'(magnitude_i) + 23'({magnitude_i, 1'b0});
        real_weight <= 23'(magnitude_q) + (r_q[17] ? 23'd0 : 23'({r_q, 3'b0}));
      end
      if (strobe_token[13] && cpfsk) lock_metric <= lock_clamp((24'(tone_metric) - 24'(real_weight)) >>> 2);
      if (strobe_token[14] && cpfsk) lock_delta <= 30'(lock_metric) - lock_leak;

      // Skip the first 16 symbols, whose metric is unreliable while the
      // amplitude rises from zero. Lock sets above the amplitude and clears
      // at zero, so noise alone never sets it.
      if (lock_step && !lock_count[4]) lock_count <= lock_count + 5'd1;
      if (lock_step && lock_count[4]) begin
        lock_acc <= lock_sum;
        tracking <= !lock_sum[29] && lock_sum != '0;
      end
      if (lock_check) lock <= lock ? tracking : lock_above;

      // carrier loop filter
      if (strobe_token[14]) begin
        freq_sum <= 25'(freq) + 25'(tracking ? loop_gain(carrier_norm, CARRIER_KI) : loop_gain(carrier_norm, ACQUIRE_KI));
        carrier_p <= tracking ? loop_gain(carrier_norm, CARRIER_KP) : loop_gain(carrier_norm, ACQUIRE_KP);
      end
      if (strobe_token[15]) begin
        freq_high <= $signed(freq_sum[24:14]) > $signed({5'd0, freq_limit})
                  || (freq_sum[24:14] == {5'd0, freq_limit} && freq_sum[13:0] != '0);
        freq_low <= $signed(freq_sum[24:14]) < -$signed({5'd0, freq_limit});
      end
      if (strobe_token[16] && !cpfsk)
        freq <= freq_high ? 24'({1'b0, freq_limit, 14'd0}) : freq_low ? -24'({1'b0, freq_limit, 14'd0}) : 24'(freq_sum);
      if (strobe_token[17]) phase_step <= 24'(freq) + carrier_p;
      if (strobe_token[18] && !cpfsk) phase <= phase + phase_step;
    end

  // multiplier operands, each loaded a cycle ahead of its product
  logic               load_mu, load_u, load_grad, load_cos, load_sin, load_soft;
  logic               soft_swap;
  logic signed [17:0] soft_rail_i, soft_rail_q, soft_unit_i, soft_unit_q;

  assign load_mu = stage[MF_DONE];
  assign load_u = interp_token[1];
  assign load_grad = interp_token[3];
  assign load_cos = strobe_token[4];
  assign load_sin = strobe_token[5];
  assign load_soft = strobe_token[8];
  assign soft_rail_i = cpfsk ? norm18 : r_i;
  assign soft_rail_q = r_q;
  assign soft_unit_i = last_sign_i && !cpfsk ? soft_down : soft_up;
  assign soft_unit_q = last_sign_q ? soft_down : soft_up;

  // The load tokens never coincide, so the operands are an OR of gated sources.
  // At the Gardner load z still holds the previous interpolant, which is the
  // mid-point before a strobe, or zero after a reset.
  always_ff @(posedge clk) begin
    if (load_mu || load_grad || load_cos) begin
      m2_a <= ({18{load_mu}} & 18'(mu_next)) | ({18{load_grad || load_cos}} & z_i);
      m3_a <= ({18{load_mu}} & 18'(mu_next)) | ({18{load_grad || load_cos}} & z_q);
    end
    if (load_mu || load_u || load_grad || load_cos || load_sin) begin
      m2_b <= ({18{load_mu}} & s_next_i) | ({18{load_u}} & u_next_i) | ({18{load_grad}} & grad_next_i)
            | ({18{load_cos || load_sin}} & rotor);
      m3_b <= ({18{load_mu}} & s_next_q) | ({18{load_u}} & u_next_q) | ({18{load_grad}} & grad_next_q)
            | ({18{load_cos || load_sin}} & rotor);
    end
  end

  // Scale the soft bits on a multiplier pair of their own, which keeps a
  // fourth source off every window operand. Equal previous signs take b0 from
  // the Q rail and b1 from the I rail, so the rails keep their multipliers and
  // the output order swaps instead. In DQPSK the Q rail holds from token 8
  // to the next strobe's token 7, and CPFSK uses b0 only, so that rail
  // needs no operand register.
  logic signed [17:0] soft_a_i, soft_b_i, soft_b_q;

  always_ff @(posedge clk) begin
    if (load_soft && !cpfsk || strobe_token[9] && cpfsk) soft_a_i <= soft_rail_i;
    if (load_soft) begin
      soft_b_i <= soft_unit_i;
      soft_b_q <= soft_unit_q;
      soft_swap <= !cpfsk && last_sign_i == last_sign_q;
    end
    soft_product_i <= soft_a_i * soft_b_i;
    soft_product_q <= soft_rail_q * soft_b_q;
  end

  // soft-bit output

  always_ff @(posedge clk)
    if (datapath_rst) begin
      sb_valid <= 1'b0;
      sb_first <= 1'b0;
      sb_value <= '0;
      sb_index <= '0;
      sb_amp <= '0;
      sb_lock <= 1'b0;
    end else begin
      sb_valid <= strobe_token[17] || (strobe_token[18] && !cpfsk);
      sb_first <= strobe_token[17];
      if (strobe_token[17] || strobe_token[18]) sb_value <= strobe_token[17] != soft_swap ? soft0_out : soft1_out;
      if (strobe_token[17]) begin
        sb_index <= symbol_index;
        sb_amp <= amp_out;
        sb_lock <= lock;
      end
    end

  // read back
  logic [7:0] read_address;

  tmr_voter #(.W(8)) read_vote (.d(cfg_addr), .q(read_address));

  always_ff @(posedge clk)
    if (!cfg_rd) cfg_rdata <= '0;
    else
      case (read_address)
        REG_MODE: cfg_rdata <= {30'd0, mode};
        REG_TIMING_GAIN: cfg_rdata <= {24'd0, 4'(TIMING_KI - 4), 4'(TIMING_KP - 4)};
        REG_CARRIER_GAIN: cfg_rdata <= {16'd0, 4'(ACQUIRE_KI - 4), 4'(ACQUIRE_KP - 4), 4'(CARRIER_KI - 4), 4'(CARRIER_KP - 4)};
        REG_FREQ_LIMIT: cfg_rdata <= {26'd0, freq_limit};
        REG_SOFT_SHIFT: cfg_rdata <= {28'd0, soft_shift};
        REG_STATUS: cfg_rdata <= {31'd0, lock};
        REG_FREQ: cfg_rdata <= {{8{freq[23]}}, freq};
        REG_AMP: cfg_rdata <= {9'd0, amp_acc};
        default: cfg_rdata <= '0;
      endcase

endmodule
