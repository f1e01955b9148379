// Control domain top
module ctrl_top #(
  parameter int FREE_W = 8,
  parameter int UNIT_RESETS = 23,
  parameter int BRIDGE_TIMEOUT = 256
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,
  input  logic rst,
  input  logic power_reset,

  input  logic maint_rx,
  output logic maint_tx,

  input  logic [3:0] tm_clk,
  input  logic [3:0] tm_data,
  output logic [3:0] tc_clk,
  output logic [3:0] tc_data,

  input  logic [3:0] fr_valid,
  output logic [3:0] fr_ready,
  input  logic [3:0][15:0] fr_data,
  input  logic [3:0] fr_last,

  output logic [1:0] mod_valid,
  input  logic [1:0] mod_ready,
  output logic [1:0][15:0] mod_data,
  output logic [1:0] mod_last,
  input  logic [1:0][FREE_W-1:0] mod_free,

  input  logic rx_toggle,
  input  logic pn_ok,
  input  logic pn_slip,
  output logic trx_sclk,
  output logic trx_mosi,
  output logic trx_csn,
  input  logic trx_miso,
  output logic [2:0] rx_reset_req,
  output logic [2:0] dsp_reset_req,
  output logic [2:0] loop_reset_req,
  output logic [UNIT_RESETS-1:0] unit_reset,
  output logic [2:0] hold,
  output logic trx_tx_en,
  output logic loopback,

  output logic [2:0] br_write,
  output logic [2:0][15:0] br_addr,
  output logic [2:0][31:0] br_wdata,
  output logic [2:0] rx_br_req,
  input  logic [2:0] rx_br_ack,
  input  logic [31:0] rx_br_rdata,
  output logic [2:0] dsp_br_req,
  input  logic [2:0] dsp_br_ack,
  input  logic [31:0] dsp_br_rdata,
  output logic [2:0] loop_br_req,
  input  logic [2:0] loop_br_ack,
  input  logic [31:0] loop_br_rdata,

  output logic flash_clk,
  output logic flash_csn,
  output logic flash_mosi,
  input  logic flash_miso,
  output logic reboot_n
);

  import ctrl_pkg::*;

  localparam int OW = SLOT_WORDS_LOG2;

  // maintenance port
  logic [2:0] maint_sync;
  logic [2:0] maint_req;
  logic [2:0] maint_write;
  logic [2:0][15:0] maint_addr;
  logic [2:0][31:0] maint_wdata;
  logic [2:0] maint_taken;
  logic [2:0] maint_done;
  logic [2:0] bus_err;
  logic [31:0] bus_rdata;

  sync_tmr #(.W(1), .RESET(1'b1)) u_maint_sync (
    .clk(clk), .rst_tmr(rst_tmr), .d({3{maint_rx}}), .q(maint_sync));

  maint_port u_maint (
    .clk(clk), .rst_tmr(rst_tmr), .rx_line(maint_sync), .tx_line(maint_tx),
    .bus_req(maint_req), .bus_write(maint_write), .bus_addr(maint_addr), .bus_wdata(maint_wdata),
    .bus_taken(maint_taken), .bus_done(maint_done), .bus_err(bus_err), .bus_rdata(bus_rdata));


  // register bus
  logic [2:0] exec_req;
  logic [2:0][15:0] exec_addr;
  logic [2:0][31:0] exec_wdata;
  logic [2:0] exec_done;
  logic bus_error_pulse;
  logic [3:0][2:0] target_start;
  logic [3:0][2:0] target_done;
  logic [3:0][2:0] target_err;
  logic [3:0][31:0] target_rdata;
  logic [3:1][31:0] far_rdata;
  logic [3:1][2:0] target_req;
  logic [3:1][2:0] target_ack;

  reg_bus u_bus (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst),
    .maint_req(maint_req), .maint_write(maint_write), .maint_addr(maint_addr),
    .maint_wdata(maint_wdata), .maint_taken(maint_taken), .maint_done(maint_done),
    .exec_req(exec_req), .exec_addr(exec_addr), .exec_wdata(exec_wdata), .exec_done(exec_done),
    .bus_err(bus_err), .bus_rdata(bus_rdata), .error_pulse(bus_error_pulse),
    .target_start(target_start), .target_done(target_done), .target_err(target_err),
    .target_rdata(target_rdata), .held_write(br_write), .held_addr(br_addr), .held_wdata(br_wdata));

  // bridges to the far domains
  logic [2:0] bridge_done;
  logic [2:0] bridge_err;
  logic [31:0] bridge_rdata;

  cfg_bridge #(.TIMEOUT(BRIDGE_TIMEOUT), .TARGETS(3)) u_bridge (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst), .start(target_start[3:1]), .done(bridge_done),
    .err(bridge_err), .rdata(bridge_rdata), .br_req(target_req), .br_ack(target_ack),
    .br_rdata(far_rdata));

  for (genvar t = 1; t < 4; t++) begin : g_far
    assign target_done[t] = bridge_done;
    assign target_err[t] = bridge_err;
    assign target_rdata[t] = bridge_rdata;
  end

  assign rx_br_req = target_req[TARGET_RX];
  assign dsp_br_req = target_req[TARGET_DSP];
  assign loop_br_req = target_req[TARGET_LOOP];
  assign target_ack[TARGET_RX] = rx_br_ack;
  assign target_ack[TARGET_DSP] = dsp_br_ack;
  assign target_ack[TARGET_LOOP] = loop_br_ack;
  assign far_rdata[TARGET_RX] = rx_br_rdata;
  assign far_rdata[TARGET_DSP] = dsp_br_rdata;
  assign far_rdata[TARGET_LOOP] = loop_br_rdata;

  // local register blocks
  logic [LOCAL_UNITS-1:0][2:0] local_wr;
  logic [LOCAL_UNITS-1:0][2:0] local_read;
  logic [2:0][7:0] local_addr;
  logic [2:0][31:0] local_wdata;
  logic [LOCAL_UNITS-1:0] local_rd;
  logic [LOCAL_UNITS-1:0][31:0] local_rdata;
  logic [31:0] count_rdata;

  local_target #(.UNITS(LOCAL_UNITS), .BLOCKS(LOCAL_BLOCKS)) u_local (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst),
    .start(target_start[TARGET_LOCAL]), .done(target_done[TARGET_LOCAL]), .err(target_err[TARGET_LOCAL]),
    .rdata(target_rdata[TARGET_LOCAL]), .held_write(br_write), .held_addr(br_addr), .held_wdata(br_wdata),
    .cfg_wr(local_wr), .cfg_read(local_read), .cfg_addr(local_addr), .cfg_wdata(local_wdata),
    .cfg_rd(local_rd), .cfg_rdata(local_rdata), .shared_rdata(count_rdata));

  // configuration flash and its page buffer
  logic unused_buffer_read;

  assign unused_buffer_read = local_rd[LOCAL_PAGE_BUFFER];

  flash_ctrl u_flash (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst),
    .cfg_wr(local_wr[LOCAL_FLASH]), .cfg_addr(local_addr), .cfg_wdata(local_wdata),
    .cfg_rd(local_rd[LOCAL_FLASH]), .cfg_rdata(local_rdata[LOCAL_FLASH]),
    .buffer_wr(local_wr[LOCAL_PAGE_BUFFER]), .held_write(br_write), .held_addr(br_addr), .held_wdata(br_wdata),
    .buffer_rdata(local_rdata[LOCAL_PAGE_BUFFER]),
    .flash_clk(flash_clk), .flash_csn(flash_csn), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
    .reboot_n(reboot_n));

  // clock monitor
  logic [2:0] monitor_reset;
  logic [2:0] monitor_hold;
  logic [2:0] monitor_tx_enable;
  logic [2:0] stopped;
  logic [31:0] monitor_status;
  logic lost_pulse;
  logic relock_pulse;

  clock_monitor u_monitor (
    .clk(clk), .rst_tmr(rst_tmr), .rx_toggle(rx_toggle), .pn_ok(pn_ok), .slip(pn_slip),
    .rx_reset(monitor_reset), .hold(monitor_hold), .tx_enable(monitor_tx_enable),
    .outputs_stopped(stopped), .status(monitor_status), .lost_pulse(lost_pulse), .relock_pulse(relock_pulse));

  // global registers
  logic [2:0][2:0] domain_reset;
  logic [2:0][UNIT_RESETS-1:0] unit_reset_copy;
  logic [2:0] loopback_copy;
  logic [2:0] command_accept;
  logic [2:0][15:0] command_counter;
  logic [2:0][15:0] command_last;
  logic [2:0] command_valid;
  logic [31:0] status;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrectable;
  logic [31:0] count_ecc;

  global_regs #(.UNIT_RESETS(UNIT_RESETS)) u_global (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst),
    .cfg_wr(local_wr[0]), .cfg_addr(local_addr), .cfg_wdata(local_wdata),
    .cfg_rd(local_rd[0]), .cfg_rdata(local_rdata[0]),
    .domain_reset(domain_reset), .unit_reset(unit_reset_copy), .loopback(loopback_copy),
    .command_accept(command_accept), .command_counter(command_counter),
    .command_last(command_last), .command_valid(command_valid),
    .status(status), .clock_monitor(monitor_status), .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable), .count_ecc(count_ecc));

  // register reset requests and hold per copy
  logic [2:0][3:0] request_d;
  logic [2:0][3:0] request_q;
  logic [2:0][3:0] launch;

  for (genvar k = 0; k < 3; k++) begin : g_request
    assign request_d[k] = {monitor_hold[k], monitor_reset[k] || domain_reset[k][0], domain_reset[k][1],
                           domain_reset[k][2]};

    assign hold[k] = launch[k][3];
    assign rx_reset_req[k] = launch[k][2];
    assign dsp_reset_req[k] = launch[k][1];
    assign loop_reset_req[k] = launch[k][0];
  end

  // These copies feed reset synchronizers and synchronizers in other domains,
  // so each voted copy is registered once more to drive the crossing from a
  // flop. Only the power-on reset sets the register, because a reset of one
  // ctrl copy must not reach the far side, while power-on must reset every
  // domain before the ctrl clock runs.
  tmr_launch #(.W(4), .RESET(4'b1111)) u_launch (
    .clk(clk), .rst({3{power_reset}}), .en(3'b111), .d(request_q), .q(launch));

  tmr_reg #(.W(4), .RESET(4'b1100)) u_requests (
    .clk(clk), .rst_tmr(rst_tmr), .d(request_d), .en(3'b111), .q(request_q));

  // vote control outputs
  tmr_out #(.W(UNIT_RESETS)) u_unit_reset (.clk(clk), .d(unit_reset_copy), .q(unit_reset));
  tmr_out #(.W(1)) u_tx_enable (.clk(clk), .d(monitor_tx_enable), .q(trx_tx_en));
  tmr_out #(.W(1)) u_loopback (.clk(clk), .d(loopback_copy), .q(loopback));

  // RS422 and frame buffer registers
  logic [2:0][5:0] rows;
  logic [2:0][3:0] route;
  logic [3:0][2:0][15:0] half_period;
  logic [3:0] tc_stored;
  logic [3:0] tc_dropped;
  logic [3:0] tc_sent;
  logic [3:0] tc_failed;
  logic [3:0] tm_built;
  logic [3:0] tm_dropped;
  logic [1:0] tm_sent;
  logic [3:0] corrected_step;
  logic [3:0] uncorrectable_step;
  logic [3:0] step_upper;

  rs422_regs u_rs422 (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst),
    .cfg_wr(local_wr[1]), .cfg_addr(local_addr), .cfg_wdata(local_wdata),
    .cfg_rd(local_rd[1]), .cfg_rdata(local_rdata[1]),
    .rows(rows), .route(route), .half_period(half_period));

  // telecommand path
  logic [3:0][2:0] tc_out_valid;
  logic [3:0][2:0] tc_out_ready;
  logic [3:0][2:0] tc_out_shift;
  logic [3:0][2:0][15:0] tc_out_data;
  logic [3:0][2:0][4:0] tc_out_bits;
  logic [3:0][2:0] tc_out_last;
  logic [3:0][2:0] tc_out_command;
  logic [3:0][2:0] tc_fits;
  logic [3:0][2:0] exec_valid;
  logic [3:0][2:0] exec_ready;
  logic [2:0] executed_copy;
  logic [2:0] refused_copy;

  // frame RAMs, telecommand buffer c and telemetry buffer c in one
  localparam int AW = SLOTS_LOG2 + SLOT_WORDS_LOG2;

  logic [3:0][1:0] ram_enable;
  logic [3:0][1:0] ram_write;
  logic [3:0][1:0][AW-1:0] ram_addr;
  logic [3:0][1:0][15:0] ram_wdata;
  logic [3:0][1:0][15:0] ram_rdata;
  logic [3:0][1:0] ram_rvalid;

  // one scrubber for the four frame RAMs, each on its port B
  logic [3:0] scrub_selected;
  logic [3:0] scrub_single;
  logic [3:0][AW:0] port_a_addr;
  logic [3:0][AW:0] port_b_addr;
  logic [1:0] scrub_ram;
  logic [AW:0] scrub_addr;
  logic scrub_write;
  logic scrub_decide;
  logic unused_scrub_read;
  logic unused_sweep_done;

  for (genvar c = 0; c < 4; c++) begin : g_port
    assign port_a_addr[c] = {1'b0, ram_addr[c][0]};
    assign port_b_addr[c] = {1'b1, ram_addr[c][1]};
    assign scrub_selected[c] = scrub_ram == 2'(c);
  end

  ecc_scrub_shared #(.RAMS(4), .AW(AW + 1)) u_scrub (
    .clk(clk), .rst_tmr(rst_tmr),
    .a_en({ram_enable[3][0], ram_enable[2][0], ram_enable[1][0], ram_enable[0][0]}),
    .a_we({ram_write[3][0], ram_write[2][0], ram_write[1][0], ram_write[0][0]}),
    .a_addr(port_a_addr),
    .b_en({ram_enable[3][1], ram_enable[2][1], ram_enable[1][1], ram_enable[0][1]}),
    .b_we({ram_write[3][1], ram_write[2][1], ram_write[1][1], ram_write[0][1]}),
    .b_addr(port_b_addr), .single_error(scrub_single),
    .scrub_ram(scrub_ram), .scrub_addr(scrub_addr), .write_back(scrub_write), .decide(scrub_decide),
    .scrub_read(unused_scrub_read), .sweep_done(unused_sweep_done));

  for (genvar c = 0; c < 4; c++) begin : g_store
    frame_store #(.AW(AW)) u_store (
      .clk(clk), .rst(rst),
      .ram_enable(ram_enable[c]), .ram_write(ram_write[c]), .ram_addr(ram_addr[c]), .ram_wdata(ram_wdata[c]),
      .rd_data(ram_rdata[c]), .rd_valid(ram_rvalid[c]),
      .scrub_selected(scrub_selected[c]), .scrub_addr(scrub_addr), .scrub_write(scrub_write),
      .scrub_decide(scrub_decide), .scrub_single(scrub_single[c]),
      .corrected_step(corrected_step[c]), .uncorrectable_step(uncorrectable_step[c]), .step_upper(step_upper[c]));
  end

  logic [3:0][2:0] tc_head_valid;
  logic [3:0][2:0] tc_rd_req;
  logic [3:0][2:0][OW-1:0] tc_rd_offset;
  logic [3:0][2:0] tc_unused_grant;
  logic [3:0][2:0] tc_release;
  logic [3:0][15:0] tc_rd_data;

  tc_readers #(.SLOT_WORDS_LOG2(SLOT_WORDS_LOG2), .FRAME_WORDS_MAX(FRAME_WORDS_MAX)) u_tc (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst),
    .head_valid(tc_head_valid), .rd_req(tc_rd_req), .rd_offset(tc_rd_offset),
    .rd_data(tc_rd_data), .release_slot(tc_release), .stopped(stopped),
    .out_valid(tc_out_valid), .out_ready(tc_out_ready), .out_shift(tc_out_shift), .out_data(tc_out_data),
    .out_bits(tc_out_bits), .out_last(tc_out_last), .out_command(tc_out_command),
    .out_fits(tc_fits), .sent(tc_sent), .failed(tc_failed));

  for (genvar c = 0; c < 4; c++) begin : g_tc
    logic [2:0] serial_valid;
    logic [2:0] serial_ready;
    logic [2:0][2:0] serial_top;
    logic [2:0] line_clk;
    logic [2:0] line_data;

    frame_buffer #(.SLOTS_LOG2(SLOTS_LOG2), .SLOT_WORDS_LOG2(SLOT_WORDS_LOG2)) u_buffer (
      .clk(clk), .rst_tmr(rst_tmr),
      .in_valid(fr_valid[c]), .in_ready(fr_ready[c]), .in_data(fr_data[c]), .in_last(fr_last[c]),
      .head_valid(tc_head_valid[c]), .rd_req(tc_rd_req[c]), .rd_offset(tc_rd_offset[c]),
      .rd_grant(tc_unused_grant[c]), .release_slot(tc_release[c]),
      .ram_enable(ram_enable[c][0]), .ram_write(ram_write[c][0]), .ram_addr(ram_addr[c][0]),
      .ram_wdata(ram_wdata[c][0]),
      .stored_pulse(tc_stored[c]), .dropped_pulse(tc_dropped[c]));

    assign tc_rd_data[c] = ram_rdata[c][0];

    // steer commands to the executor
    for (genvar k = 0; k < 3; k++) begin : g_steer
      assign serial_valid[k] = tc_out_valid[c][k] && !tc_out_command[c][k];
      assign exec_valid[c][k] = tc_out_valid[c][k] && tc_out_command[c][k];
      assign tc_out_ready[c][k] = tc_out_command[c][k] ? exec_ready[c][k] : serial_ready[k];
      assign serial_top[k] = tc_out_data[c][k][15:13];
    end

    tc_serial u_serial (
      .clk(clk), .rst_tmr(rst_tmr), .half_period(half_period[c]), .stopped(stopped),
      .in_valid(serial_valid), .in_ready(serial_ready), .in_shift(tc_out_shift[c]), .in_top(serial_top),
      .in_bits(tc_out_bits[c]), .in_last(tc_out_last[c]),
      .line_clk(line_clk), .line_data(line_data));

    tmr_out #(.W(2)) u_line (.clk(clk), .d({{line_clk[2], line_data[2]}, {line_clk[1], line_data[1]},
                                             {line_clk[0], line_data[0]}}), .q({tc_clk[c], tc_data[c]}));
  end

  tc_executor u_executor (
    .clk(clk), .rst_tmr(rst_tmr),
    .in_valid(exec_valid), .in_ready(exec_ready), .in_data(tc_out_data), .in_last(tc_out_last),
    .in_fits(tc_fits),
    .command_last(command_last), .command_valid(command_valid),
    .command_accept(command_accept), .command_counter(command_counter),
    .bus_req(exec_req), .bus_addr(exec_addr), .bus_wdata(exec_wdata), .bus_done(exec_done),
    .executed(executed_copy), .refused(refused_copy));

  // telemetry path
  logic [3:0][2:0] tm_head_valid;
  logic [3:0][2:0] tm_rd_grant;
  logic [3:0][15:0] tm_rd_data;
  logic [3:0] tm_rd_valid;
  logic [1:0][2:0] sender_req;
  logic [1:0][2:0][OW-1:0] sender_offset;
  logic [1:0][2:0] sender_release;
  logic [1:0][2:0] sender_active;
  logic [1:0][2:0][1:0] sender_input;

  logic [3:0] tm_in_valid;
  logic [3:0] tm_in_ready;
  logic [3:0][15:0] tm_in_data;
  logic [3:0] tm_in_last;

  tm_inputs u_tm (
    .clk(clk), .rst_tmr(rst_tmr), .line_clk(tm_clk), .line_data(tm_data), .rows(rows),
    .out_valid(tm_in_valid), .out_accept(tm_in_valid & tm_in_ready), .out_data(tm_in_data),
    .out_last(tm_in_last), .built(tm_built));

  for (genvar i = 0; i < 4; i++) begin : g_tm
    logic [2:0] rd_req;
    logic [2:0][OW-1:0] rd_offset;
    logic [2:0] release_slot;
    logic unused_stored;

    // share the read port between the senders
    for (genvar k = 0; k < 3; k++) begin : g_port
      logic own0;
      logic own1;
      assign own0 = sender_active[0][k] && sender_input[0][k] == 2'(i);
      assign own1 = sender_active[1][k] && sender_input[1][k] == 2'(i);
      assign rd_req[k] = (own0 && sender_req[0][k]) || (own1 && sender_req[1][k]);
      assign rd_offset[k] = own1 ? sender_offset[1][k] : sender_offset[0][k];
      assign release_slot[k] = (own0 && sender_release[0][k]) || (own1 && sender_release[1][k]);
    end

    frame_buffer #(.SLOTS_LOG2(SLOTS_LOG2), .SLOT_WORDS_LOG2(SLOT_WORDS_LOG2)) u_buffer (
      .clk(clk), .rst_tmr(rst_tmr),
      .in_valid(tm_in_valid[i]), .in_ready(tm_in_ready[i]), .in_data(tm_in_data[i]), .in_last(tm_in_last[i]),
      .head_valid(tm_head_valid[i]), .rd_req(rd_req), .rd_offset(rd_offset),
      .rd_grant(tm_rd_grant[i]), .release_slot(release_slot),
      .ram_enable(ram_enable[i][1]), .ram_write(ram_write[i][1]), .ram_addr(ram_addr[i][1]),
      .ram_wdata(ram_wdata[i][1]),
      .stored_pulse(unused_stored), .dropped_pulse(tm_dropped[i]));

    assign tm_rd_data[i] = ram_rdata[i][1];
    assign tm_rd_valid[i] = ram_rvalid[i][1];
  end

  for (genvar m = 0; m < 2; m++) begin : g_sender
    logic [2:0] sent_copy;

    tm_sender #(.MODULATOR(1'(m)), .SLOT_WORDS_LOG2(SLOT_WORDS_LOG2), .FRAME_WORDS_MAX(FRAME_WORDS_MAX),
                .FREE_W(FREE_W)) u_sender (
      .clk(clk), .rst_tmr(rst_tmr), .route(route),
      .other_active(sender_active[1 - m]), .other_input(sender_input[1 - m]),
      .head_valid(tm_head_valid), .rd_req(sender_req[m]), .rd_offset(sender_offset[m]),
      .rd_grant(tm_rd_grant), .rd_data(tm_rd_data), .rd_valid(tm_rd_valid), .release_slot(sender_release[m]),
      .active(sender_active[m]), .input_select(sender_input[m]),
      .out_valid(mod_valid[m]), .out_data(mod_data[m]), .out_last(mod_last[m]),
      .out_accept(mod_valid[m] && mod_ready[m]), .out_free(mod_free[m]), .sent(sent_copy));

    tmr_out #(.W(1)) u_sent (.clk(clk), .d(sent_copy), .q(tm_sent[m]));
  end

  // transceiver SPI sequencer, blocks 0x03 and 0x04
  logic [2:0] rx_reset_copy;
  logic spi_corrected_step;
  logic spi_uncorrectable_step;
  logic unused_script_rd;

  for (genvar k = 0; k < 3; k++) begin : g_spi
    assign rx_reset_copy[k] = request_q[k][2];
  end

  spi_seq u_spi (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst),
    .cfg_wr(local_wr[2]), .cfg_addr(local_addr), .cfg_wdata(local_wdata),
    .cfg_rd(local_rd[2]), .cfg_rdata(local_rdata[2]),
    .script_wr(local_wr[3]), .script_rd(local_read[3]), .script_rdata(local_rdata[3]),
    .rx_reset(rx_reset_copy), .pn_passed(monitor_tx_enable),
    .trx_sclk(trx_sclk), .trx_mosi(trx_mosi), .trx_csn(trx_csn), .trx_miso(trx_miso),
    .corrected_step(spi_corrected_step), .uncorrectable_step(spi_uncorrectable_step));

  assign unused_script_rd = ^{local_read[LOCAL_PAGE_BUFFER], local_read[LOCAL_FLASH], local_read[2], local_read[1],
                             local_read[0], local_rd[3]};

  // status and counters
  logic hold_read;
  logic rx_reset_read;

  tmr_out #(.W(2)) u_status (
    .clk(clk), .d({{hold[2], rx_reset_req[2]}, {hold[1], rx_reset_req[1]}, {hold[0], rx_reset_req[0]}}),
    .q({hold_read, rx_reset_read}));

  logic executed_pulse;
  logic refused_pulse;

  tmr_out #(.W(1)) u_executed (.clk(clk), .d(executed_copy), .q(executed_pulse));
  tmr_out #(.W(1)) u_refused (.clk(clk), .d(refused_copy), .q(refused_pulse));

  // Sum the ECC counts of the four frame RAMs, the script RAM and the count
  // bank by adding up their steps. A RAM count that has saturated takes no
  // more steps, so the sum stays equal to the sum of the six counts.
  logic [17:0] corrected_sum;
  logic [17:0] uncorrectable_sum;
  logic [2:0] corrected_steps;
  logic [2:0] uncorrectable_steps;
  logic bank_corrected;
  logic bank_uncorrectable;

  assign corrected_steps = 3'(corrected_step[0]) + 3'(corrected_step[1]) + 3'(corrected_step[2])
                         + 3'(corrected_step[3]) + 3'(spi_corrected_step) + 3'(bank_corrected);
  assign uncorrectable_steps = 3'(uncorrectable_step[0]) + 3'(uncorrectable_step[1])
                             + 3'(uncorrectable_step[2]) + 3'(uncorrectable_step[3])
                             + 3'(spi_uncorrectable_step) + 3'(bank_uncorrectable);

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_sum <= '0;
      uncorrectable_sum <= '0;
    end else begin
      corrected_sum <= corrected_sum + 18'(corrected_steps);
      uncorrectable_sum <= uncorrectable_sum + 18'(uncorrectable_steps);
    end
  end

  // event counts in block RAM, two per word as read
  logic [24:0][1:0] count_events;
  logic count_read;
  logic [4:0] count_word;
  logic count_hit;
  logic [31:0] count_data;
  logic [7:0] read_offset;

  for (genvar c = 0; c < 4; c++) begin : g_count
    assign count_events[c] = {tc_dropped[c], tc_stored[c]};
    assign count_events[4 + c] = {tc_failed[c], tc_sent[c]};
    assign count_events[8 + c] = {tm_dropped[c], tm_built[c]};
    assign count_events[17 + c] = {uncorrectable_step[c] && !step_upper[c], corrected_step[c] && !step_upper[c]};
    assign count_events[21 + c] = {uncorrectable_step[c] && step_upper[c], corrected_step[c] && step_upper[c]};
  end
  assign count_events[12] = {1'b0, tm_sent[0]};
  assign count_events[13] = {1'b0, tm_sent[1]};
  assign count_events[14] = {refused_pulse, executed_pulse};
  assign count_events[15] = {relock_pulse, lost_pulse};
  assign count_events[16] = {1'b0, bus_error_pulse};

  // The RS422 block's count registers lie in one run from TC_STORED, and
  // they are words 0 to 13. The global ones follow, then the ECC ones.
  logic [5:0] read_group;

  assign read_offset = local_addr[0];
  assign read_group = read_offset[7:2];
  assign count_read = (local_rd[1] && (read_group == P_TC_STORED[7:2] || read_group == P_TC_SENT[7:2]
                                       || read_group == P_TM_BUILT[7:2]
                                       || (read_group == P_TM_SENT[7:2] && !read_offset[1])
                                       || read_group == P_ECC[7:2] || read_group == P_ECC[7:2] + 6'd1))
                    || (local_rd[0] && (read_offset == G_COMMAND_STATS || read_offset == G_CLOCK_EVENTS
                                        || read_offset == G_BUS_ERRORS));

  always_comb begin
    if (local_rd[1] && read_offset[5]) count_word = 5'd17 + {2'd0, read_offset[2:0]};
    else if (local_rd[1]) count_word = 5'(read_offset - P_TC_STORED);
    else if (read_offset == G_COMMAND_STATS) count_word = 5'd14;
    else if (read_offset == G_CLOCK_EVENTS) count_word = 5'd15;
    else count_word = 5'd16;
  end

  count_bank #(.WORDS(25), .ECC_FIRST(17)) u_counts (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst), .events(count_events),
    .rd(count_read), .rd_word(count_word), .rd_data(count_data),
    .corrected_step(bank_corrected), .uncorrectable_step(bank_uncorrectable),
    .corrected_count(count_ecc[15:0]), .uncorrectable_count(count_ecc[31:16]));

  always_ff @(posedge clk) count_hit <= count_read && !rst;

  assign count_rdata = count_hit ? count_data : 32'd0;

  assign ecc_corrected = 32'(corrected_sum);
  assign ecc_uncorrectable = 32'(uncorrectable_sum);
  assign status = {28'd0, trx_tx_en, hold_read, monitor_status[1:0] == 2'd2, !rx_reset_read};

endmodule
