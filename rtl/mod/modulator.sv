// Modulator and up-converter
module modulator (
  input  logic               clk,
  input  logic [2:0]         rst_tmr,
  input  logic               rst,
  input  logic [2:0]         cfg_wr,
  input  logic [2:0][7:0]    cfg_addr,
  input  logic [2:0][31:0]   cfg_wdata,
  input  logic               cfg_rd,
  output logic [31:0]        cfg_rdata,
  input  logic               tm_valid,
  output logic               tm_ready,
  input  logic [15:0]        tm_data,
  input  logic               tm_last,
  output logic               out_valid,
  input  logic               out_ready,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q
);

  localparam logic [7:0] REG_MODE = 8'h00;
  localparam logic [7:0] REG_ROWS = 8'h01;
  localparam logic [7:0] REG_FREQUENCY = 8'h02;
  localparam logic [7:0] REG_GAIN = 8'h03;
  localparam logic [7:0] REG_CODE = 8'h04;
  localparam logic [7:0] REG_CODE_LENGTH = 8'h05;
  localparam logic [7:0] REG_CONTROL = 8'h06;
  localparam logic [7:0] REG_FRAMES = 8'h08;
  localparam logic [7:0] REG_ERRORS = 8'h09;
  localparam logic [7:0] REG_ECC = 8'h0A;

  // configuration
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][5:0]  mode_tmr;
  logic [2:0][5:0]  length_tmr;
  logic [2:0][5:0]  rows_tmr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]       restart_tmr;
  logic [5:0]       mode_word;
  logic [5:0]       rows, code_length;
  logic [31:0]      frequency, code;
  logic [15:0]      gain;
  logic             restart;

  // decode writes once per copy
  logic [7:0][2:0] write;

  for (genvar k = 0; k < 3; k++) begin : g_decode
    logic low;
    assign low = cfg_wr[k] && cfg_addr[k][7:3] == 5'd0;
    for (genvar r = 0; r < 8; r++) begin : g_offset
      assign write[r][k] = low && cfg_addr[k][2:0] == 3'(r);
    end
  end

  mod_setting #(.W(6)) mode_reg (
    .clk(clk), .rst_tmr(rst_tmr), .write(write[REG_MODE[2:0]]),
    .cfg_wdata(cfg_wdata), .q_tmr(mode_tmr), .q(mode_word));

  mod_setting #(.W(6), .RESET(6'd59)) rows_reg (
    .clk(clk), .rst_tmr(rst_tmr), .write(write[REG_ROWS[2:0]]),
    .cfg_wdata(cfg_wdata), .q_tmr(rows_tmr), .q(rows));

  // The wide settings take a staged write, which needs one LUT4 a bit in
  // each copy instead of two.
  mod_wide_setting #(.W(32)) frequency_reg (
    .clk(clk), .rst_tmr(rst_tmr), .write(write[REG_FREQUENCY[2:0]]), .cfg_wdata(cfg_wdata), .q(frequency));

  mod_wide_setting #(.W(16), .RESET(16'd2048)) gain_reg (
    .clk(clk), .rst_tmr(rst_tmr), .write(write[REG_GAIN[2:0]]), .cfg_wdata(cfg_wdata), .q(gain));

  mod_wide_setting #(.W(32), .RESET(32'h0F35A6C9)) code_reg (
    .clk(clk), .rst_tmr(rst_tmr), .write(write[REG_CODE[2:0]]), .cfg_wdata(cfg_wdata), .q(code));

  mod_setting #(.W(6), .RESET(6'd16)) length_reg (
    .clk(clk), .rst_tmr(rst_tmr),
    .write(write[REG_CODE_LENGTH[2:0]]),
    .cfg_wdata(cfg_wdata), .q_tmr(length_tmr), .q(code_length));

  // set the restart strobe on a write of a one, clear it the cycle after
  logic [2:0] restart_next;

  for (genvar k = 0; k < 3; k++) begin : g_restart
    assign restart_next[k] = write[REG_CONTROL[2:0]][k] && cfg_wdata[k][0];
  end

  tmr_reg #(.W(1)) control (
    .clk(clk), .rst_tmr(rst_tmr), .d(restart_next), .en(3'b111), .q(restart_tmr));

  always_ff @(posedge clk) restart <= restart_tmr[0];

  // split fields per copy
  logic [2:0] prbs_tmr;

  for (genvar k = 0; k < 3; k++) begin : g_fields
    assign prbs_tmr[k] = mode_tmr[k][5];
  end

  // register the resets
  logic datapath_rst, domain_rst;

  always_ff @(posedge clk) begin
    datapath_rst <= rst | restart;
    domain_rst <= rst;
  end

  // build and send frames
  logic        sym_valid, sym_take;
  logic [1:0]  sym_bits;
  logic        frame_input, frame_own, length_error, underrun;
  logic [15:0] corrected_count, uncorrectable_count;

  mod_frames frames (
    .clk(clk), .rst_tmr(rst_tmr), .rst(datapath_rst), .flush(domain_rst), .restart_tmr(restart_tmr),
    .rows(rows), .mode(mode_word[1:0]), .prbs_tmr(prbs_tmr),
    .tm_valid(tm_valid), .tm_ready(tm_ready), .tm_data(tm_data), .tm_last(tm_last),
    .sym_valid(sym_valid), .sym_bits(sym_bits), .sym_take(sym_take),
    .frame_input(frame_input), .frame_own(frame_own), .length_error(length_error),
    .corrected_count(corrected_count), .uncorrectable_count(uncorrectable_count));

  // pace the sample ticks
  logic [1:0] gap;
  logic [2:0] count;
  logic       tick, push;

  // The tick is registered because it enables most of the datapath. It is
  // decided on the queue level a cycle early, at most one sample can be
  // queued then, and ticks are three cycles apart, so the queue never holds
  // more than two samples.
  always_ff @(posedge clk)
    if (datapath_rst) begin
      gap <= '0;
      tick <= 1'b0;
      push <= 1'b0;
    end else begin
      gap <= tick ? 2'd0 : (gap == 2'd2 ? gap : gap + 2'd1);
      tick <= !(rst | restart) && !tick && gap != 2'd0 && count[2:1] == 2'd0;
      push <= tick;
    end

  // shape and up-convert
  logic signed [13:0] level_i, level_q;
  logic               fsk_negative;
  logic signed [11:0] sample_i, sample_q;

  mod_shaper shaper (
    .clk(clk), .rst(datapath_rst), .tick(tick),
    .mode(mode_word[1:0]), .rate(mode_word[4:2]), .code(code), .code_length(code_length),
    .sym_valid(sym_valid), .sym_bits(sym_bits), .sym_take(sym_take), .underrun(underrun),
    .level_i(level_i), .level_q(level_q), .fsk_negative(fsk_negative));

  mod_upconv upconv (
    .clk(clk), .rst(datapath_rst), .tick(tick),
    .cpfsk(mode_word[1:0] == modem_pkg::MODE_CPFSK), .rate(mode_word[4:2]),
    .frequency(frequency), .gain(gain),
    .level_i(level_i), .level_q(level_q), .fsk_negative(fsk_negative),
    .out_i(sample_i), .out_q(sample_q));

  // queue output samples
  logic [1:0][23:0] queue;
  logic [2:0]       head, tail;
  logic             pop;

  // The level comes from the pointers, so an upset cannot leave it out of step.
  assign count = tail - head;
  assign pop = out_valid && out_ready;
  assign out_valid = count != 3'd0 && !datapath_rst;
  assign {out_q, out_i} = queue[head[0]];

  always_ff @(posedge clk)
    if (datapath_rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        queue[tail[0]] <= {sample_q, sample_i};
        tail <= tail + 3'd1;
      end
      if (pop) head <= head + 3'd1;
    end

  // count status events
  logic [15:0] input_frames, own_frames, length_errors, underruns;

  always_ff @(posedge clk)
    if (datapath_rst) begin
      input_frames <= '0;
      own_frames <= '0;
      length_errors <= '0;
      underruns <= '0;
    end else begin
      if (frame_input) input_frames <= input_frames + 16'd1;
      if (frame_own) own_frames <= own_frames + 16'd1;
      if (length_error && length_errors != 16'hFFFF) length_errors <= length_errors + 16'd1;
      if (underrun && underruns != 16'hFFFF) underruns <= underruns + 16'd1;
    end

  // read registers back
  logic [7:0] read_address;

  tmr_voter #(.W(8)) read_vote (.d(cfg_addr), .q(read_address));

  always_ff @(posedge clk)
    if (!cfg_rd) cfg_rdata <= '0;
    else
      case (read_address)
        REG_MODE: cfg_rdata <= {26'd0, mode_word};
        REG_ROWS: cfg_rdata <= {26'd0, rows};
        REG_FREQUENCY: cfg_rdata <= frequency;
        REG_GAIN: cfg_rdata <= {16'd0, gain};
        REG_CODE: cfg_rdata <= code;
        REG_CODE_LENGTH: cfg_rdata <= {26'd0, code_length};
        REG_FRAMES: cfg_rdata <= {own_frames, input_frames};
        REG_ERRORS: cfg_rdata <= {underruns, length_errors};
        REG_ECC: cfg_rdata <= {uncorrectable_count, corrected_count};
        default: cfg_rdata <= '0;
      endcase

endmodule
