// Down-converter
module ddc (
  input  logic               clk,
  input  logic [2:0]         rst_tmr,
  input  logic               rst,
  input  logic [2:0]         cfg_wr,
  input  logic [2:0][7:0]    cfg_addr,
  input  logic [2:0][31:0]   cfg_wdata,
  input  logic               cfg_rd,
  output logic [31:0]        cfg_rdata,
  input  logic               in_valid,
  input  logic [23:0]        in_index,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic               out_valid,
  output logic [47:0]        out_data
);

  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_FREQUENCY = 8'h01;
  localparam logic [7:0] REG_DECIMATION = 8'h02;

  // configuration
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       reset_tmr;
  logic [2:0][2:0]  decimation_tmr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             reset_pulse;
  logic [31:0]      frequency;
  logic [2:0]       decimation;

  cfg_pulse #(.ADDR(REG_CONTROL), .BIT(0)) control (
    .clk(clk), .rst_tmr(rst_tmr), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .pulse_tmr(reset_tmr), .pulse(reset_pulse));

  // decode the writes per copy
  logic [2:0] frequency_write, decimation_write;
  logic [2:0][2:0] decimation_data;

  for (genvar k = 0; k < 3; k++) begin : g_write
    assign frequency_write[k] = cfg_wr[k] && cfg_addr[k] == REG_FREQUENCY;
    assign decimation_write[k] = cfg_wr[k] && cfg_addr[k] == REG_DECIMATION;
    assign decimation_data[k] = cfg_wdata[k][2:0];
  end

  // The wide frequency takes a staged write, which needs one LUT4 a bit in
  // each copy instead of two.
  tmr_setting #(.W(32)) frequency_reg (
    .clk(clk), .rst_tmr(rst_tmr), .d(cfg_wdata), .en(frequency_write), .q(frequency));

  tmr_reg #(.W(3)) decimation_reg (
    .clk(clk), .rst_tmr(rst_tmr), .d(decimation_data), .en(decimation_write), .q(decimation_tmr));

  // The datapath registers the vote that copy 0 forms. That voter takes all
  // three copies, so one upset is masked without an output voter of its own.
  always_ff @(posedge clk) decimation <= decimation_tmr[0];

  // read back
  logic [7:0] read_address;

  tmr_voter #(.W(8)) read_vote (.d(cfg_addr), .q(read_address));

  // Only FREQUENCY has bits above 2, so they load it or clear through the
  // flops' set/reset and need no LUT of their own.
  logic read_frequency, read_decimation;

  assign read_frequency = cfg_rd && read_address == REG_FREQUENCY;
  assign read_decimation = cfg_rd && read_address == REG_DECIMATION;

  always_ff @(posedge clk) begin
    if (read_frequency) cfg_rdata[31:3] <= frequency[31:3];
    else cfg_rdata[31:3] <= '0;
    cfg_rdata[2:0] <= (read_frequency ? frequency[2:0] : 3'd0) | (read_decimation ? decimation : 3'd0);
  end

  // The mixer takes the reset at once, so that a sample in the first cycle
  // after it is accepted, and the rest of the datapath a cycle later to
  // keep the wide reset net off the reset inputs.
  logic input_rst, datapath_rst;

  assign input_rst = rst | reset_pulse;

  always_ff @(posedge clk) datapath_rst <= input_rst;

  // decimation phase from the sample index, D = R/2 = 2^k
  logic [2:0]  log2_half;
  logic        keep;
  logic        odd;
  logic [2:0]  index_shift;

  assign log2_half = decimation >= 3'd4 ? 3'd5 : decimation + 3'd1;

  assign keep = &(in_index[4:0] | ~5'(5'h1F >> (3'd5 - log2_half)));
  assign odd = in_index[5'(log2_half)];

  // The output index is in_index >> (k + 1). Its bits 21 to 2 travel with
  // the sample and the filter shifts them right k - 1 more times during its
  // pass, one bit a cycle, in place of a barrel shifter here.
  assign index_shift = log2_half - 3'd1;

  // mix to zero
  logic               mixed_valid, mixed_rail;
  logic signed [16:0] mixed_value;
  logic [21:0]        mixed_tag;

  ddc_mixer #(.TAG_W(22)) mixer (
    .clk(clk), .rst(input_rst), .frequency(frequency),
    .in_valid(in_valid), .in_i(in_i), .in_q(in_q), .in_tag({keep, odd, in_index[21:2]}),
    .out_valid(mixed_valid), .out_rail(mixed_rail), .out_value(mixed_value), .out_tag(mixed_tag));

  // decimate by R/2
  logic               cic_valid, cic_rail;
  logic signed [16:0] cic_value;
  logic [20:0]        cic_tag;

  ddc_cic #(.TAG_W(21)) cic (
    .clk(clk), .rst(datapath_rst), .log2_decimation(log2_half),
    .in_valid(mixed_valid), .in_rail(mixed_rail), .in_value(mixed_value),
    .in_keep(mixed_tag[21]), .in_tag(mixed_tag[20:0]),
    .out_valid(cic_valid), .out_rail(cic_rail), .out_value(cic_value), .out_tag(cic_tag));

  // filter and decimate by 2
  ddc_fir fir (
    .clk(clk), .rst(datapath_rst),
    .in_valid(cic_valid), .in_rail(cic_rail), .in_value(cic_value),
    .in_odd(cic_tag[20]), .in_index(cic_tag[19:0]), .index_shift(index_shift),
    .out_valid(out_valid), .out_data(out_data));

endmodule
