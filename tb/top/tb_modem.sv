// Modem top-level testbench
`timescale 1ps / 1ps

module tb_modem;

  import "DPI-C" function void tbm_start(input string plant, input int seed, input real ebn0_db, input real fade_db,
                                         input bit dead, input bit handover);
  import "DPI-C" function longint tbm_rx_word();
  import "DPI-C" function void tbm_rx_flush();
  import "DPI-C" function longint tbm_unsent_words();
  import "DPI-C" function void tbm_arm();
  import "DPI-C" function void tbm_port_reference();
  import "DPI-C" function void tbm_exempt(input bit open);
  import "DPI-C" function void tbm_disarm();
  import "DPI-C" function void tbm_telemetry_restart();
  import "DPI-C" function void tbm_dsp(input bit s_valid, input int s_index, input longint s_word, input int rst,
                                       input int ddc_valid, input bit [383:0] ddc_data, input int mod_take,
                                       input int frame_take, input int frame_data, input int frame_last,
                                       input bit settling);
  import "DPI-C" function void tbm_loop(input int rst, input int bb_take, input bit [383:0] bb_data, input bit hold,
                                        input int sb_valid, input int sb_first, input longint sb_value,
                                        input bit [127:0] sb_index, input bit [95:0] sb_amp, input int sb_lock,
                                        input int sb_skip, input int dec_take, input longint dec_data,
                                        input int dec_last);
  import "DPI-C" function void tbm_tx_word(input longint word, input bit trusted, input bit zero_expected);
  import "DPI-C" function int tbm_tm_bit(input int source);
  import "DPI-C" function void tbm_tc_bit(input int carrier, input int value);
  import "DPI-C" function void tbm_tc_idle(input int carrier);
  import "DPI-C" function int tbm_tc_frame_left(input int carrier);
  import "DPI-C" function int tbm_tc_frame_bits(input int carrier);
  import "DPI-C" function void tbm_check(input bit ok, input string what);
  import "DPI-C" function void tbm_burst();
  import "DPI-C" function void tbm_command(input int carrier, input int counter, input int address0, input int data0,
                                           input int address1, input int data1, input bit bad);
  import "DPI-C" function void tbm_progress(input longint ns);
  import "DPI-C" function void tbm_finish(input int min_frames, input int min_telemetry);
  import "DPI-C" function void tbm_inject_start(input int period, input int seed, input int parts, input int part,
                                                input int ram_every, input string record, input string only,
                                                input bit pairs);
  import "DPI-C" function void tbm_inject(input int domain);
  import "DPI-C" function int tbm_sites_start(input string kind, input int unit, input int sample, input int seed,
                                              input int parts, input int part);
  import "DPI-C" function int tbm_site_domain();
  import "DPI-C" function void tbm_site_flip(input bit dry);
  import "DPI-C" function void tbm_site_mark();
  import "DPI-C" function void tbm_sites_output(input string path);
  import "DPI-C" function void tbm_rx_skip(input longint count);
  import "DPI-C" function void tbm_clock_stop();
  import "DPI-C" function void tbm_clock_back();
  import "DPI-C" function void tbm_clock_check(input real span_us);
  import "DPI-C" function void tbm_watch_start();
  import "DPI-C" function void tbm_watch_check(input real span_us, input real allowance_us, input int affected,
                                               input string what);
  import "DPI-C" function longint tbm_transmit_count(input int m, input int what);
  import "DPI-C" function void tbm_rows(input int rows);
  import "DPI-C" function void tbm_rate_latency(input int carrier, input real limit_us);
  import "DPI-C" function void tbm_modes(input string receive, input int receive_rate, input int transmit0,
                                         input int transmit1, input int chips, input int unsigned code);
  import "DPI-C" function void tbm_single_carrier(input int rows, input real gain0, input real gain1, input real delay,
                                                  input real offset_hz, input real noise_lsb, input int given);
  import "DPI-C" function real tbm_uniform(input real lo, input real hi);
  import "DPI-C" function longint tbm_tc_frames(input int c);
  import "DPI-C" function void tbm_silence(input int antenna);
  import "DPI-C" function longint tbm_air_word();
  import "DPI-C" function int tbm_air_frame(input longint word);
  import "DPI-C" function longint tbm_air_start(input int frame);
  import "DPI-C" function int tbm_first_delivered(input int after, input int c);
  import "DPI-C" function void tbm_loss_check(input int after, input longint event_word, input int outputs,
                                              input string what);

  localparam longint US = 1000000;
  localparam longint UART_BIT_PS = 1085069;

  string plant = "";
  int seed = 1;
  real ebn0_db = 20.0;
  real fade_db = 0.0;
  bit quick = 1'b0;
  bit board_reset = 1'b0;
  bit handover = 1'b0;
  longint traffic_us = 600;

  task automatic check(input bit condition, input string what);
    tbm_check(condition, what);
  endtask

  // board
  logic clk_ref = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_n = 1'b0;
  logic maint_rx = 1'b1;
  logic [3:0] tm_clk = '0;
  logic [3:0] tm_data = '1;
  logic [6:0] pin = '0;
  logic rx_frame;
  logic [5:0] rx_data, tx_data;
  logic reboot_n, tx_clk, tx_frame, trx_sclk, trx_mosi, trx_miso, trx_csn, trx_tx_en, trx_reset_n;
  logic maint_tx, flash_csn, flash_mosi, flash_miso;
  logic [3:0] tc_clk, tc_data;

  assign rx_data = pin[5:0];
  assign rx_frame = pin[6];

  modem_top #(.TRAIN_WINDOW_LOG2(4), .TRAIN_CHECK_LOG2(8)) dut (
    .clk_ref(clk_ref), .rst_n(rst_n), .reboot_n(reboot_n),
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data),
    .trx_sclk(trx_sclk), .trx_mosi(trx_mosi), .trx_miso(trx_miso), .trx_csn(trx_csn),
    .trx_tx_en(trx_tx_en), .trx_reset_n(trx_reset_n),
    .tm_clk(tm_clk), .tm_data(tm_data), .tc_clk(tc_clk), .tc_data(tc_data),
    .maint_rx(maint_rx), .maint_tx(maint_tx),
    .flash_csn(flash_csn), .flash_mosi(flash_mosi), .flash_miso(flash_miso));

  // The flash clock leaves through USRMCLK, which has no output in the primitive model.
  logic flash_sclk;

  assign flash_sclk = dut.flash_clock.USRMCLKI && !dut.flash_clock.USRMCLKTS;

  spi_flash #(.NAME("tb_modem: flash"), .PROGRAM_PS(20_000_000), .BLOCK_ERASE_PS(100_000_000)) flash (
    .csn(flash_csn), .sclk(flash_sclk), .mosi(flash_mosi), .miso(flash_miso));

  // drift the shared oscillator slowly around +30 ppm
  function automatic real ppm_at(input real t_ps);
    return 30.0 + 20.0 * $sin(2.0 * 3.14159265358979 * t_ps / 4.0e9);
  endfunction

  initial begin : reference_clock
    real edge_ps;
    edge_ps = 0.0;
    forever begin
      edge_ps = edge_ps + 12500.0 * (1.0 - 1.0e-6 * ppm_at(edge_ps));
      #(longint'(edge_ps) - $time);
      clk_ref = ~clk_ref;
    end
  end

  // data clock stop, set by the scenario
  longint rxclk_stop_ns = 0;
  longint rxclk_phase_ps = 0;
  longint rxclk_stop_from_ps = -1;
  longint rxclk_stopped_ps = -1;
  longint rxclk_restart_ps = -1;

  // The transceiver runs from the same oscillator, so the data clock follows it at its own phase.
  initial begin : data_clock
    real edge_ps;
    edge_ps = 1700.0;
    forever begin
      edge_ps = edge_ps + 3906.25 * (1.0 - 1.0e-6 * ppm_at(edge_ps));

      // Hold the clock low for whole periods, then shift it by the restart phase.
      // The samples of the stop are drawn from the channel and never sent.
      if (rxclk_stop_from_ps >= 0 && !rx_clk && edge_ps >= rxclk_stop_from_ps) begin
        longint periods;
        periods = 0;
        #(longint'(edge_ps) - $time);
        rxclk_stopped_ps = $time;
        tbm_clock_stop();
        while (edge_ps < real'(rxclk_stopped_ps + rxclk_stop_ns * 1000)) begin
          edge_ps = edge_ps + 7812.5 * (1.0 - 1.0e-6 * ppm_at(edge_ps));
          periods++;
        end
        edge_ps = edge_ps + real'(rxclk_phase_ps);
        tbm_rx_skip((periods + 2) / 4);
        rxclk_stop_from_ps = -1;
        rxclk_restart_ps = longint'(edge_ps);
      end

      #(longint'(edge_ps) - $time);
      rx_clk = ~rx_clk;
    end
  end

  // The transceiver sends PN only while its TEST_MODE register (0x003F) holds 0x01.
  logic pn_mode;

  trx_spi #(.NAME("tb_modem: transceiver"), .PN_ADDRESS(15'h003F), .PN_MASK(8'hFF), .PN_ON(8'h01)) control (
    .reset_n(trx_reset_n), .sclk(trx_sclk), .mosi(trx_mosi), .csn(trx_csn), .miso(trx_miso), .pn_mode(pn_mode));

  // word boundaries and resets the order check forgives
  longint settle_until = 0;
  bit settling;

  assign settling = $time < settle_until;

  task automatic settle(input longint us);
    if ($time + us * US > settle_until) settle_until = $time + us * US;
  endtask

  // send PN-9 in test mode, sample words otherwise
  logic [8:0] pn_state [6];
  logic [47:0] rx_word = '0;
  longint words_sent = 0;

  initial begin : transceiver
    for (int lane = 0; lane < 6; lane++) pn_state[lane] = 9'h1;
    forever begin
      for (int slot = 0; slot < 8; slot++) begin
        logic [6:0] next;
        if (slot % 2 == 0) @(posedge rx_clk);
        else @(negedge rx_clk);
        if (slot == 0 && !pn_mode) begin
          rx_word = tbm_rx_word();
          words_sent++;
        end
        next[6] = slot < 4;
        for (int lane = 0; lane < 6; lane++)
          if (pn_mode) begin
            next[lane] = pn_state[lane][8] ^ pn_state[lane][4];
            pn_state[lane] = {pn_state[lane][7:0], next[lane]};
          end else next[lane] = rx_word[8 * lane + 7 - slot];
        #1200;
        pin = slip(next);
      end
    end
  end

  // Delay one pair by whole bit slots from slip_at_us on, in test mode too.
  int slip_pair = -1;
  int slip_bits = 1;
  longint slip_at_us = -1;
  logic [31:0] slip_history [7] = '{default: '0};

  function automatic logic [6:0] slip(input logic [6:0] bits);
    logic [6:0] slipped;
    slipped = bits;
    for (int lane = 0; lane < 7; lane++) slip_history[lane] = {slip_history[lane][30:0], bits[lane]};
    if (slip_pair >= 0 && slip_at_us >= 0 && $time >= slip_at_us * US)
      slipped[slip_pair] = slip_history[slip_pair][slip_bits];
    return slipped;
  endfunction

  // forgive mode changes
  always @(pn_mode) begin
    settle(3);
    if (pn_mode) tbm_rx_flush();
  end

  // A port reset drops the words in flight, so the order list restarts with its end.
  always @(negedge dut.rst_port) begin
    settle(3);
    tbm_rx_flush();
  end

  // The port passes words on as soon as it is trusted, before the transceiver leaves its test mode.
  always @(posedge dut.pn_ok) settle(5);

  // expect the sequencer's transfers
  task automatic expect_transceiver(input bit initialization, input int relocks);
    if (initialization) begin
      control.expect_write(15'h003F, 8'h00);
      control.expect_read(15'h0005, 1'b1);
    end
    repeat (relocks) begin
      control.expect_write(15'h003F, 8'h01);
      control.expect_write(15'h003F, 8'h00);
    end
  endtask

  // collect transmit words from the pins
  logic [6:0][7:0] tx_history = '0;
  int untrusted_words = 0;
  longint tx_words = 0;

  // A reset of the sample port alone leaves it trusted but cuts its transmit
  // words, so the channels are realigned from 1 us after it.
  longint port_quiet_until = 0;

  always @(dut.rst_port) if (port_quiet_until < $time + US) port_quiet_until = $time + US;

  task automatic tx_sample();
    logic [6:0] pins;
    pins = {tx_frame, tx_data};
    for (int lane = 0; lane < 7; lane++) tx_history[lane] = {tx_history[lane][6:0], pins[lane]};
    if (tx_history[6] == 8'hF0) begin
      logic [47:0] word;
      for (int pair = 0; pair < 6; pair++) word[8 * pair +: 8] = tx_history[pair];
      untrusted_words = dut.pn_ok ? 0 : untrusted_words + 1;
      tbm_tx_word(longint'(word), dut.pn_ok && !dut.rst_port && $time >= port_quiet_until, untrusted_words > 4);
      tx_words++;
    end
  endtask

  initial forever begin
    @(posedge rx_clk);
    #1953;
    tx_sample();
    @(negedge rx_clk);
    #1953;
    tx_sample();
  end

  // probe the dsp domain unit boundaries
  always @(posedge dut.clk_dsp) begin
    int take, frames, last, data;
    take = 0;
    frames = 0;
    last = 0;
    data = 0;
    for (int m = 0; m < 2; m++) begin
      take[m] = dut.mod_valid[m] && dut.mod_ready;
      frames[m] = dut.frame_valid[m] && dut.frame_ready[m];
      last[m] = dut.frame_last[m];
      data[16 * m +: 16] = dut.frame_data[m];
    end
    tbm_dsp(dut.s_valid, int'(dut.s_index), longint'(dut.s_word), int'(dut.rst_dsp_unit), int'(dut.ddc_valid),
            dut.ddc_data, take, frames, data, last, settling || dut.rst_dsp);
  end

  // probe the loop domain unit boundaries
  always @(posedge dut.clk_loop)
    tbm_loop(int'(dut.rst_loop_unit), int'(dut.bb_valid & dut.bb_ready), dut.bb_data, dut.loop_hold,
             int'(dut.sb_valid), int'(dut.sb_first), longint'(dut.sb_value), dut.sb_index, dut.sb_amp,
             int'(dut.sb_lock), int'(dut.sb_skip), int'(dut.dec_valid & dut.dec_ready), longint'(dut.dec_data),
             int'(dut.dec_last));

  // take telecommand bits and flag cut frames
  int tc_edges [4] = '{0, 0, 0, 0};
  int tc_seen [4] = '{0, 0, 0, 0};
  longint tc_last_edge_ps [4] = '{default: 0};
  longint tc_frame_start_ps [4] = '{default: -1};

  for (genvar c = 0; c < 4; c++) begin : g_tc
    always @(posedge tc_clk[c]) begin
      tbm_tc_bit(c, int'(tc_data[c]));
      tc_edges[c]++;
      if ($time - tc_last_edge_ps[c] > US) tc_frame_start_ps[c] = $time;
      tc_last_edge_ps[c] = $time;
    end
  end

  initial forever begin
    #(5 * US);
    for (int c = 0; c < 4; c++) begin
      if (tc_edges[c] == tc_seen[c]) tbm_tc_idle(c);
      tc_seen[c] = tc_edges[c];
    end
  end

  // clock the telemetry inputs with stalls
  bit tm_run = 1'b0;
  longint tm_half_ps [4] = '{250000, 500000, 1000000, 2000000};

  for (genvar i = 0; i < 4; i++) begin : g_tm
    initial begin
      int bits;
      bits = 0;
      forever begin
        wait (tm_run);
        tm_data[i] = 1'(tbm_tm_bit(i));
        #(tm_half_ps[i]);
        tm_clk[i] = 1'b1;
        #(tm_half_ps[i]);
        tm_clk[i] = 1'b0;
        bits++;
        if (bits % 48 == 0) #((4 + i) * US);
      end
    end
  end

  // time each demodulator's last reset and its return to lock, and count
  // the cycles in which antenna 0 lost lock while watched
  int reset_cycles [8] = '{default: 0};
  int relock_cycles [8] = '{default: -1};
  int relock_count [8] = '{default: -1};
  bit watch_antenna0 = 1'b0;
  int antenna0_unlocked = 0;

  always @(posedge dut.clk_loop) begin
    for (int n = 0; n < 8; n++) begin
      if (dut.rst_loop_unit[n]) begin
        reset_cycles[n] = relock_count[n] == 0 ? reset_cycles[n] + 1 : 1;
        relock_count[n] = 0;
      end else if (relock_count[n] >= 0) begin
        relock_count[n]++;
        if (dut.sb_lock[n]) begin
          relock_cycles[n] = relock_count[n];
          relock_count[n] = -1;
        end
      end
    end
    if (watch_antenna0 && dut.sb_lock[3:0] != 4'hF) antenna0_unlocked++;
  end

  // record the writes that reach modulator 0 CODE
  logic [31:0] code_writes [$];

  // A write counts when two of the three copies strobe it, because each copy
  // of the register reloads the vote, so a flip that strobes one copy alone
  // rewrites nothing.
  always @(posedge dut.clk_dsp) begin
    int strobes;
    strobes = 0;
    for (int k = 0; k < 3; k++) strobes += int'(dut.dsp_cfg_wr[8][k] && dut.dsp_cfg_addr[k] == 8'h04);
    if (strobes >= 2)
      code_writes.push_back((dut.dsp_cfg_wdata[0] & dut.dsp_cfg_wdata[1]) | (dut.dsp_cfg_wdata[0] & dut.dsp_cfg_wdata[2]) |
                            (dut.dsp_cfg_wdata[1] & dut.dsp_cfg_wdata[2]));
  end

  // measure how soon a waiting access lands after each domain reset
  int rx_since = -1, dsp_since = -1, loop_since = -1;
  int rx_landed = -1, dsp_landed = -1, loop_landed = -1;

  always @(posedge dut.clk_rx) begin
    if (dut.rst_rx) begin
      rx_since = 0;
      rx_landed = -1;
    end
    else if (rx_since >= 0) begin
      if (|dut.rx_cfg_wr && rx_landed < 0) rx_landed = rx_since;
      rx_since++;
    end
  end

  always @(posedge dut.clk_dsp) begin
    if (dut.rst_dsp) begin
      dsp_since = 0;
      dsp_landed = -1;
    end
    else if (dsp_since >= 0) begin
      if (|dut.dsp_cfg_wr && dsp_landed < 0) dsp_landed = dsp_since;
      dsp_since++;
    end
  end

  always @(posedge dut.clk_loop) begin
    if (dut.rst_loop) begin
      loop_since = 0;
      loop_landed = -1;
    end
    else if (loop_since >= 0) begin
      if (|dut.loop_cfg_wr && loop_landed < 0) loop_landed = loop_since;
      loop_since++;
    end
  end

  // Count the transfers that each unit port takes while the logic behind it
  // is in reset, and the cycles in which a ready that the unit drives is high.
  // Every unit registers its reset input once before its logic, so that logic
  // is in reset one edge after the input, and an output register is loaded
  // under reset one edge later still. An input port is therefore checked at
  // every edge whose previous edge saw the unit's reset, and an output port at
  // every edge whose two previous edges saw it. Transfers near the reset that
  // these rules leave out are counted apart and printed.
  int port_reset_cycles [string];
  int port_reset_taken [string];
  int port_edge_taken [string];

  function automatic void reset_port(input string port, input bit in_reset, input bit near_reset, input bit taken);
    if (!port_reset_cycles.exists(port)) begin
      port_reset_cycles[port] = 0;
      port_reset_taken[port] = 0;
      port_edge_taken[port] = 0;
    end

    // The planted fault takes down-converter 0 for a unit held in reset.
    if (plant == "reset_port" && port == "down-converter 0 output") in_reset = 1'b1;
    if (!in_reset) begin
      if (near_reset && taken) port_edge_taken[port]++;
      return;
    end
    port_reset_cycles[port]++;
    if (taken) port_reset_taken[port]++;
  endfunction

  logic [9:0] dsp_unit_was = '0, dsp_unit_was2 = '0;
  logic [11:0] loop_unit_was = '0, loop_unit_was2 = '0;
  logic [1:0] port_was = '0, ctrl_was = '0;

  always @(posedge dut.clk_dsp) begin
    logic [9:0] input_reset, output_reset, near;
    input_reset = dsp_unit_was;
    output_reset = dsp_unit_was & dsp_unit_was2;
    near = dut.rst_dsp_unit | dsp_unit_was | dsp_unit_was2;
    for (int n = 0; n < 8; n++)
      reset_port($sformatf("down-converter %0d output", n), output_reset[n], near[n], dut.ddc_valid[n]);
    for (int m = 0; m < 2; m++) begin
      reset_port($sformatf("modulator %0d telemetry input", m), input_reset[8 + m], near[8 + m],
                 dut.frame_valid[m] && dut.frame_ready[m]);
      reset_port($sformatf("modulator %0d telemetry ready", m), input_reset[8 + m], near[8 + m], dut.frame_ready[m]);
      reset_port($sformatf("modulator %0d sample output", m), output_reset[8 + m], near[8 + m],
                 dut.mod_valid[m] && dut.mod_ready);
    end
    dsp_unit_was2 = dsp_unit_was;
    dsp_unit_was = dut.rst_dsp_unit;
  end

  always @(posedge dut.clk_loop) begin
    logic [11:0] input_reset, output_reset, near;
    input_reset = loop_unit_was;
    output_reset = loop_unit_was & loop_unit_was2;
    near = dut.rst_loop_unit | loop_unit_was | loop_unit_was2;
    for (int n = 0; n < 8; n++) begin
      reset_port($sformatf("demodulator %0d input", n), input_reset[n], near[n], dut.bb_valid[n] && dut.bb_ready[n]);
      reset_port($sformatf("demodulator %0d input ready", n), input_reset[n], near[n], dut.bb_ready[n]);
      reset_port($sformatf("demodulator %0d soft bits", n), output_reset[n], near[n], dut.sb_valid[n]);
    end
    for (int c = 0; c < 4; c++)
      reset_port($sformatf("decoder %0d frame output", c), output_reset[8 + c], near[8 + c],
                 dut.dec_valid[c] && dut.dec_ready[c]);
    loop_unit_was2 = loop_unit_was;
    loop_unit_was = dut.rst_loop_unit;
  end

  always @(posedge dut.clk_rx) begin
    logic near;
    near = dut.rst_port || |port_was;
    // The port takes its reset straight into its logic.
    reset_port("sample port receive words", port_was[0], near, dut.rx_word_valid && dut.rx_word_ready);
    reset_port("sample port transmit words", dut.rst_port, near, dut.tx_word_valid && dut.tx_word_ready);
    reset_port("sample port transmit ready", dut.rst_port, near, dut.tx_word_ready);
    port_was = {port_was[0], dut.rst_port};
  end

  always @(posedge dut.clk_ctrl) begin
    logic near;
    near = dut.rst_ctrl || |ctrl_was;
    for (int c = 0; c < 4; c++) begin
      reset_port($sformatf("telecommand buffer %0d input", c), ctrl_was[0], near, dut.fr_valid[c] && dut.fr_ready[c]);
      reset_port($sformatf("telecommand buffer %0d ready", c), ctrl_was[0], near, dut.fr_ready[c]);
    end
    for (int m = 0; m < 2; m++)
      reset_port($sformatf("telemetry sender %0d output", m), &ctrl_was, near, dut.tm_valid[m] && dut.tm_ready[m]);
    ctrl_was = {ctrl_was[0], dut.rst_ctrl};
  end

  task automatic check_reset_ports();
    foreach (port_reset_cycles[port])
      check(port_reset_cycles[port] > 0 && port_reset_taken[port] == 0,
            $sformatf("%s: %0d transfers or ready cycles in %0d cycles of its unit's reset, %0d at the edges around it",
                      port, port_reset_taken[port], port_reset_cycles[port], port_edge_taken[port]));
  endtask

  // Drive the register bus from the bench in place of the idle maintenance
  // port, so that an access starts in a chosen ctrl cycle. A request over the
  // port pins cannot be timed to one cycle. The access is offered from the
  // falling edge of cycle at_cycle (the next one if it has passed).
  longint ctrl_cycle = 0;
  longint forced_cycle = -1;
  int forced_errors = 0;

  always @(posedge dut.clk_ctrl) ctrl_cycle++;

  task automatic forced_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input longint at_cycle, output logic [31:0] read_data, output logic [2:0] error);
    int cycles;
    @(negedge dut.clk_ctrl);
    while (ctrl_cycle < at_cycle) @(negedge dut.clk_ctrl);
    forced_cycle = ctrl_cycle;
    force dut.ctrl.maint_write = {3{write}};
    force dut.ctrl.maint_addr = {3{address}};
    force dut.ctrl.maint_wdata = {3{data}};
    force dut.ctrl.maint_req = 3'b111;

    // look for the take after the request has settled, ahead of the edge that takes it
    cycles = 0;
    forever begin
      #1;
      if (dut.ctrl.maint_taken === 3'b111 || cycles >= 1000) break;
      @(negedge dut.clk_ctrl);
      cycles++;
    end
    @(posedge dut.clk_ctrl);
    #1;
    force dut.ctrl.maint_req = 3'b000;
    while (dut.ctrl.maint_done !== 3'b111 && cycles < 1000) begin
      @(negedge dut.clk_ctrl);
      cycles++;
    end
    read_data = dut.ctrl.bus_rdata;
    error = dut.ctrl.bus_err;
    if (cycles >= 1000 || dut.ctrl.bus_err !== 3'b000) begin
      forced_errors++;
      $display("tb_modem: bench access to %04x failed after %0d cycles", address, cycles);
    end
    @(negedge dut.clk_ctrl);
    release dut.ctrl.maint_req;
    release dut.ctrl.maint_write;
    release dut.ctrl.maint_addr;
    release dut.ctrl.maint_wdata;
  endtask

  task automatic forced_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic [2:0] error;
    forced_access(1'b1, address, data, -1, ignored, error);
  endtask

  task automatic forced_read(input logic [15:0] address, output logic [31:0] data);
    logic [2:0] error;
    forced_access(1'b0, address, 32'h0, -1, data, error);
  endtask

  // note the ctrl cycle in which a bridge request rises and a unit reset request falls
  longint request_cycle = -1, unit_rise_cycle = -1, unit_fall_cycle = -1;
  int watch_bit = -1;
  logic request_was = 1'b0, unit_request_was = 1'b0;

  always @(negedge dut.clk_ctrl) begin
    logic request;
    request = |{dut.rx_br_req, dut.dsp_br_req, dut.loop_br_req};
    if (request && !request_was) request_cycle = ctrl_cycle;
    request_was = request;
    if (watch_bit >= 0) begin
      if (dut.unit_reset[watch_bit] && !unit_request_was) unit_rise_cycle = ctrl_cycle;
      if (!dut.unit_reset[watch_bit] && unit_request_was) unit_fall_cycle = ctrl_cycle;
      unit_request_was = dut.unit_reset[watch_bit];
    end
  end

  // Count the far cycles from the end of the watched unit's reset to the first
  // write strobe it sees. Zero is the first edge at which its reset reads low.
  int watch_domain = -1, watch_unit = 0;
  int unit_since = -1, unit_landed = -1;
  logic [7:0] landed_address;
  logic [31:0] landed_data;

  function automatic void unit_edge(input bit in_reset, input bit written, input logic [7:0] address,
                                    input logic [31:0] data);
    if (in_reset) begin
      unit_since = 0;
      unit_landed = -1;
    end else if (unit_since >= 0) begin
      if (written && unit_landed < 0) begin
        unit_landed = unit_since;
        landed_address = address;
        landed_data = data;
      end
      unit_since++;
    end
  endfunction

  always @(posedge dut.clk_rx)
    if (watch_domain == 0) unit_edge(dut.rst_port, |dut.rx_cfg_wr, dut.rx_cfg_addr[0], dut.rx_cfg_wdata[0]);
  always @(posedge dut.clk_dsp)
    if (watch_domain == 1)
      unit_edge(dut.rst_dsp_unit[watch_unit], |dut.dsp_cfg_wr[watch_unit], dut.dsp_cfg_addr[0], dut.dsp_cfg_wdata[0]);
  always @(posedge dut.clk_loop)
    if (watch_domain == 2)
      unit_edge(dut.rst_loop_unit[watch_unit], |dut.loop_cfg_wr[watch_unit], dut.loop_cfg_addr[0],
                dut.loop_cfg_wdata[0]);

  // maintenance port, 8N1 at 921,600 baud
  task automatic uart_send(input logic [7:0] value);
    maint_rx = 1'b0;
    #(UART_BIT_PS);
    for (int b = 0; b < 8; b++) begin
      maint_rx = value[b];
      #(UART_BIT_PS);
    end
    maint_rx = 1'b1;
    #(UART_BIT_PS);
  endtask

  task automatic uart_receive(output logic [7:0] value);
    @(negedge maint_tx);
    #(UART_BIT_PS / 2);
    for (int b = 0; b < 8; b++) begin
      #(UART_BIT_PS);
      value[b] = maint_tx;
    end
    #(UART_BIT_PS);
  endtask

  int bus_errors = 0;

  task automatic access(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data);
    logic [7:0] request [8];
    logic [7:0] response [6];
    logic [7:0] sum;
    request[0] = opcode;
    request[1] = address[15:8];
    request[2] = address[7:0];
    for (int k = 0; k < 4; k++) request[3 + k] = data[31 - 8 * k -: 8];
    sum = '0;
    for (int k = 0; k < 7; k++) sum = sum + request[k];
    request[7] = -sum;
    fork
      for (int k = 0; k < 8; k++) uart_send(request[k]);
      for (int k = 0; k < 6; k++) uart_receive(response[k]);
    join
    sum = '0;
    for (int k = 0; k < 6; k++) sum = sum + response[k];
    status = sum == 0 ? response[0] : 8'hFF;
    read_data = {response[1], response[2], response[3], response[4]};
    if (status != 0) begin
      bus_errors++;
      $display("tb_modem: access %02x to %04x ended with status %02x", opcode, address, status);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] ignored;
    access(8'h02, address, data, status, ignored);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    access(8'h01, address, 32'h0, status, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (plant == "register" && address == 16'h1101) expected = expected ^ 32'h1;
    check(value == expected, $sformatf("%s: %04x reads %08x, expected %08x", what, address, value, expected));
  endtask

  // carrier modes (q DQPSK, s DS-DQPSK, f CPFSK), rate codes and modulator modes
  string carrier_modes = "qqqq";
  int carrier_rate = 0;
  string transmit_modes = "qq";
  int transmit_rate = 0;
  int min_frames = -1;
  int chips = 8;
  logic [31:0] spread_code = 32'hB2;

  function automatic int mode_number(input byte letter);
    return letter == "s" ? 1 : letter == "f" ? 2 : 0;
  endfunction

  function automatic int transmit_mode_word(input int m);
    return mode_number(transmit_modes[m]) | transmit_rate << 2;
  endfunction

  function automatic void mode_plusargs();
    void'($value$plusargs("modes=%s", carrier_modes));
    void'($value$plusargs("rate=%d", carrier_rate));
    void'($value$plusargs("tx_modes=%s", transmit_modes));
    void'($value$plusargs("tx_rate=%d", transmit_rate));
    void'($value$plusargs("min_frames=%d", min_frames));
    void'($value$plusargs("chips=%d", chips));
    void'($value$plusargs("code=%h", spread_code));
    if (carrier_modes.len() != 4 || transmit_modes.len() != 2)
      tbm_check(1'b0, $sformatf("mode plusargs modes=%s tx_modes=%s give 4 and 2 letters", carrier_modes,
                                transmit_modes));
    if (chips < 1 || chips > 32) tbm_check(1'b0, $sformatf("chips=%0d lies in 1 to 32", chips));
    tbm_modes(carrier_modes, carrier_rate, transmit_mode_word(0), transmit_mode_word(1), chips, spread_code);
  endfunction

  // Shift the soft bits one step further for every doubling of the code above 8 chips, as the
  // model's carrier setting does, because the despread sum is not normalized by the code length.
  function automatic int spread_soft_shift();
    int shift = 6;
    for (int length = 16; length < 64 && length / 2 < chips; length *= 2) shift++;
    return shift;
  endfunction

  // Write only what differs from the DQPSK setup, because every access takes about 150 us.
  task automatic configure_modes();
    for (int n = 0; n < 8; n++) begin
      int mode;
      logic [15:0] block;
      mode = mode_number(carrier_modes[n % 4]);
      block = 16'(n * 256);
      if (plant == "mode_register" && n == 1) mode = 0;
      if (carrier_rate != 0) write_register(16'h1002 + block, carrier_rate);
      if (mode != 0) write_register(16'h2000 + block, mode);
      if (mode == 1) begin
        write_register(16'h2005 + block, 32'(spread_soft_shift()));
        write_register(16'h2006 + block, spread_code);
        if (chips != 8 || plant == "code_length")
          write_register(16'h2007 + block, plant == "code_length" ? 32'(chips - 1) : 32'(chips));
      end
    end
    for (int c = 0; c < 4; c++) begin
      logic [15:0] block;
      block = 16'(c * 256);
      if (carrier_modes[c] == "f") begin
        write_register(16'h3000 + block, 32'h47);
        write_register(16'h3003 + block, 32'd3);
      end
      if (carrier_modes[c] == "s") write_register(16'h3002 + block, 32'd8);
    end
    for (int m = 0; m < 2; m++)
      if (transmit_mode_word(m) != 0) write_register(16'h4000 + 16'(m * 256), transmit_mode_word(m));
  endtask

  // count unsent words at the moment the port is trusted again
  longint unsent_at_trust = 0;

  always @(posedge dut.pn_ok) unsent_at_trust = tbm_unsent_words();

  // Slip one pair in mid-traffic, then expect the port to leave trust, relock
  // and carry every carrier's frames bit-exact again.
  task automatic slip_traffic();
    logic [31:0] value;
    logic [15:0] good_before [4];
    longint unsent_at_slip, unsent_at_detection, unsent_drained, unsent_at_relock;
    int us;
    void'($value$plusargs("slip_pair=%d", slip_pair));
    void'($value$plusargs("slip_bits=%d", slip_bits));
    if (plant == "no_slip") slip_bits = 0;
    for (int c = 0; c < 4; c++) begin
      read_register(16'h3011 + 16'(c * 256), value);
      good_before[c] = value[15:0];
    end
    expect_transceiver(1'b0, 1);
    tbm_exempt(1'b1);
    slip_at_us = $time / US;
    unsent_at_slip = tbm_unsent_words();
    $display("tb_modem: pair %0d slipped by %0d bits at %0d us", slip_pair, slip_bits, slip_at_us);

    // detect within the port's bound of three 256-word windows, 24 us
    us = 0;
    while (dut.pn_ok && us < 1000) begin
      settle(5);
      wait_us(1);
      us++;
    end
    check(!dut.pn_ok && us <= 25, $sformatf("slip of pair %0d by %0d bits detected, port untrusted %0d us after the slip (bound 24 us)",
                                            slip_pair, slip_bits, us));
    unsent_at_detection = tbm_unsent_words();

    // let the receive FIFO drain the words taken before the detection
    wait_us(2);
    unsent_drained = tbm_unsent_words();
    $display("tb_modem: %0d unsent words reached the down-converters before the detection and %0d in the 2 us after it",
             unsent_at_detection - unsent_at_slip, unsent_drained - unsent_at_detection);

    // relock within 5 ms
    us = 0;
    while (!dut.pn_ok && us < 5000) begin
      wait_us(1);
      us++;
    end
    check(dut.pn_ok, $sformatf("port trusted again %0d us after the slip was detected", us + 2));
    unsent_at_relock = unsent_at_trust;
    check(unsent_at_relock == unsent_drained,
          $sformatf("%0d unsent words reached the down-converters from 2 us after the detection to the relock",
                    unsent_at_relock - unsent_drained));
    read_register(16'h0102, value);
    check(!value[5] && value[2], $sformatf("port STATUS 0x%0h after the relock: trusted, no slip", value));
    read_register(16'h010C, value);
    check(value[11:0] == 12'(1 << (2 * slip_pair)) || slip_bits != 1,
          $sformatf("port LAGS 0x%03h after the relock, pair %0d one bit late", value[11:0], slip_pair));
    close_window(30);
    traffic(traffic_us);
    for (int c = 0; c < 4; c++) begin
      read_register(16'h3011 + 16'(c * 256), value);
      check(value[15:0] - good_before[c] >= 16'd3,
            $sformatf("decoder %0d decoded %0d good frames across and after the slip", c, value[15:0] - good_before[c]));
    end
  endtask

  // register values of the scenario
  localparam logic [31:0] DDC_FREQUENCY [4] = '{32'hB8000000, 32'hE8000000, 32'h18000000, 32'h48000000};
  logic [31:0] decoder_rows [4] = '{8, 8, 8, 10};
  logic [31:0] frame_rows = 8;
  localparam logic [31:0] MOD_FREQUENCY [2] = '{32'hD8000000, 32'h20000000};

  // A single carrier at 0 Hz reaches every decoder, as with every down-converter at its reset frequency.
  bit single_carrier = 1'b0;

  function automatic logic [31:0] ddc_frequency(input int n);
    return single_carrier ? 32'h0 : DDC_FREQUENCY[n % 4];
  endfunction

  task automatic configure();
    for (int n = 0; n < 8; n++) write_register(16'h1001 + 16'(n * 256), ddc_frequency(n));
    for (int n = 0; n < 8; n++) write_register(16'h2005 + 16'(n * 256), 32'd5);
    for (int c = 0; c < 4; c++) write_register(16'h3001 + 16'(c * 256), decoder_rows[c]);
    for (int m = 0; m < 2; m++) begin
      write_register(16'h4001 + 16'(m * 256), frame_rows);
      write_register(16'h4002 + 16'(m * 256), MOD_FREQUENCY[m]);
    end
    write_register(16'h0200, frame_rows);
    configure_modes();

    // carrier 2 at 125 ksym/s on both antennas
    if (handover) begin
      write_register(16'h1202, 32'd4);
      write_register(16'h1602, 32'd4);
    end
  endtask

  // watch the clock monitor, the transmitter and the RS422 outputs around a stop
  localparam longint LOSS_GAP_PS = 4 * US;
  localparam longint CTRL_PS = 16667;
  bit clock_watch = 1'b0;
  bit lost_span = 1'b0;
  bit tx_enable_seen;
  longint flag_changed_ps = 0;
  longint loss_declared_ps = -1, tx_disabled_ps = -1, flag_still_ps = -1, trusted_ps = -1;
  int lost_tx_enabled = 0, lost_tc_edges = 0, lost_tc_busy = 0, tx_enable_dropped = 0, lost_span_cycles = 0;
  bit port_untrusted = 1'b0;

  // An output may finish the frame on its line when the loss is declared,
  // and must then stay quiet. A frame whose first clock edge comes within
  // 200 ns of the loss (four half bits at 10 MHz) was loaded before the
  // outputs stopped and counts as on the line. The planted fault allows one
  // bit fewer.
  localparam longint TC_LOADED_PS = 200000;
  int tc_frame_left [4] = '{default: 0};
  logic [3:0] tc_finishing = '0, tc_idle_at_loss = '0;
  int tc_finished = 0;
  longint tc_finished_ps = -1;

  // The planted fault shows the checks a transmitter that stays enabled.
  assign tx_enable_seen = trx_tx_en || plant == "tx_enable";

  // time the flag's changes by the rising edge that made them
  longint rx_rise_ps = 0;
  logic flag_last = 1'b0;

  always @(posedge rx_clk) rx_rise_ps = $time;

  always @(negedge rx_clk) if (dut.rx_divider[4] != flag_last) begin
    flag_last = dut.rx_divider[4];
    flag_changed_ps = rx_rise_ps;
  end

  always @(posedge dut.clk_ctrl) if (clock_watch) begin
    if (loss_declared_ps < 0 && |dut.rx_reset_req) begin
      loss_declared_ps = $time;
      flag_still_ps = $time - flag_changed_ps;
      lost_span = 1'b1;
      for (int c = 0; c < 4; c++) begin
        tc_frame_left[c] = tbm_tc_frame_left(c);
        tc_finishing[c] = tc_frame_left[c] > 0 || tc_clk[c];
        tc_idle_at_loss[c] = !tc_finishing[c];
        if (plant == "tc_finish" && tc_frame_left[c] > 0) tc_frame_left[c]--;
      end
    end
    if (tx_disabled_ps < 0 && !tx_enable_seen) tx_disabled_ps = $time;
    if (!tx_enable_seen) tx_enable_dropped++;
    // The rx registers keep pn_ok high while the clock is stopped, so the
    // span ends only when pn_ok rises again after the port has dropped it.
    if (!dut.pn_ok) port_untrusted = 1'b1;
    if (lost_span && port_untrusted && dut.pn_ok) lost_span = 1'b0;
    if (lost_span) begin
      lost_span_cycles++;
      if (tx_enable_seen) lost_tx_enabled++;
      if ((~tc_data & ~tc_finishing) != 4'h0) lost_tc_busy++;
    end
  end

  // count the edges of the frames in progress, then any edge as noise
  for (genvar c = 0; c < 4; c++) begin : g_tc_quiet
    always @(tc_clk[c]) if (lost_span) begin
      if (tc_clk[c] && tc_idle_at_loss[c] && $time - loss_declared_ps <= TC_LOADED_PS) begin
        tc_finishing[c] = 1'b1;
        tc_frame_left[c] = tbm_tc_frame_bits(c) - 1 - (plant == "tc_finish" ? 1 : 0);
      end else if (tc_clk[c] && tc_frame_left[c] > 0) tc_frame_left[c]--;
      else if (!tc_clk[c] && tc_finishing[c]) begin
        if (tc_frame_left[c] == 0) begin
          tc_finishing[c] = 1'b0;
          tc_finished++;
          tc_finished_ps = $time;
        end
      end else lost_tc_edges++;
      tc_idle_at_loss[c] = 1'b0;
    end
  end

  // Follow each demodulator from the hold: its first soft bits must come
  // unlocked, and then lock again. Lock is only seen with a soft bit.
  localparam int HELD = 1, UNLOCKED = 2, RELOCKED = 3, NEVER_DROPPED = 4;
  int reacquire [8] = '{default: 0};
  longint reacquired_ps [8] = '{default: -1};
  int held_words = 0;

  always @(posedge dut.clk_loop) if (clock_watch)
    for (int n = 0; n < 8; n++) begin
      if (dut.loop_hold && dut.bb_valid[n] && dut.bb_ready[n]) held_words++;
      if (dut.loop_hold) reacquire[n] = HELD;
      else if (dut.sb_valid[n] && reacquire[n] == HELD) reacquire[n] = dut.sb_lock[n] ? NEVER_DROPPED : UNLOCKED;
      else if (dut.sb_valid[n] && reacquire[n] == UNLOCKED && dut.sb_lock[n]) begin
        reacquire[n] = RELOCKED;
        reacquired_ps[n] = $time;
      end
    end

  // configuration read back after a relock
  task automatic expect_configuration(input string when);
    for (int n = 0; n < 8; n++)
      expect_register(16'h1001 + 16'(n * 256), ddc_frequency(n), $sformatf("%s: down-converter %0d frequency", when, n));
    for (int n = 0; n < 8; n++)
      expect_register(16'h2005 + 16'(n * 256), 32'd5, $sformatf("%s: demodulator %0d soft shift", when, n));
    for (int c = 0; c < 4; c++)
      expect_register(16'h3001 + 16'(c * 256), decoder_rows[c], $sformatf("%s: decoder %0d rows", when, c));
    for (int m = 0; m < 2; m++) begin
      expect_register(16'h4001 + 16'(m * 256), frame_rows, $sformatf("%s: modulator %0d rows", when, m));
      expect_register(16'h4002 + 16'(m * 256), MOD_FREQUENCY[m], $sformatf("%s: modulator %0d frequency", when, m));
    end
    expect_register(16'h0200, frame_rows, $sformatf("%s: telemetry rows", when));
    expect_register(16'h0100, 32'd1, $sformatf("%s: sample port automatic training", when));
  endtask

  // Stop the data clock in mid-traffic for rxclk_stop_ns and restart it
  // rxclk_phase_ps off its old phase. A stop of 4 us or more is a lost clock
  // and must be relocked, a shorter one must pass unnoticed.
  task automatic lost_clock_traffic();
    logic [31:0] value, events_before;
    int pn_before, us, in_frame;
    bit expect_loss;
    longint back_ps;
    real detection_us, relock_us, span_us;

    void'($value$plusargs("rxclk_stop_ns=%d", rxclk_stop_ns));
    void'($value$plusargs("rxclk_phase_ps=%d", rxclk_phase_ps));
    expect_loss = rxclk_stop_ns * 1000 >= LOSS_GAP_PS + US / 2;
    check(expect_loss || rxclk_stop_ns * 1000 <= LOSS_GAP_PS - US / 2,
          $sformatf("data clock stop of %0d ns is at least 0.5 us away from the 4 us loss threshold", rxclk_stop_ns));
    read_register(16'h0007, events_before);
    if (expect_loss) expect_transceiver(1'b0, 1);
    pn_before = control.pn_starts;

    // Stop as a frame starts on one RS422 output, so that the loss is
    // declared in the middle of that frame.
    if ($value$plusargs("rxclk_stop_in_frame=%d", in_frame)) begin
      longint start_ps;
      start_ps = tc_frame_start_ps[in_frame];
      us = 0;
      while (tc_frame_start_ps[in_frame] == start_ps && us < 2000) begin
        #(US / 10);
        us++;
      end
      check(tc_frame_start_ps[in_frame] != start_ps,
            $sformatf("RS422 output %0d started a frame %0d ns before the stop", in_frame,
                      ($time - tc_frame_start_ps[in_frame]) / 1000));
    end

    // stop at the next rising edge
    if (expect_loss) tbm_exempt(1'b1);
    clock_watch = 1'b1;
    rxclk_stop_from_ps = $time;
    wait (rxclk_stopped_ps >= 0);
    $display("tb_modem: data clock stopped at %0d ns for %0d ns, restart %0d ps off its phase", rxclk_stopped_ps / 1000,
             rxclk_stop_ns, rxclk_phase_ps);

    if (expect_loss) begin
      // detection and a quiet transmitter
      while (loss_declared_ps < 0 && $time - rxclk_stopped_ps < 1000 * US) #(CTRL_PS);
      settle(5);
      detection_us = real'(tx_disabled_ps - rxclk_stopped_ps) / real'(US);
      check(tx_disabled_ps >= rxclk_stopped_ps && tx_disabled_ps - rxclk_stopped_ps <= 1000 * US,
            tx_disabled_ps < 0 ? "transmitter disabled within 1 ms of the data clock stop, still enabled" :
            $sformatf("transmitter disabled %.3f us after the data clock stopped, limit 1 ms", detection_us));
      // The flag crosses two synchronizer flops and the request leaves
      // through the state, request and launch registers, 7 cycles at most.
      check(loss_declared_ps >= 0 && flag_still_ps >= LOSS_GAP_PS && flag_still_ps <= LOSS_GAP_PS + 7 * CTRL_PS,
            $sformatf("loss declared after the clock flag stood still %.3f us, 4 us and at most 7 ctrl cycles more",
                      real'(flag_still_ps) / real'(US)));
      wait (rxclk_restart_ps >= 0 && $time >= rxclk_restart_ps);
      check(dut.loop_hold, "demodulators held while the clock is lost");

      // relock through the sequencer's PN command
      us = 0;
      while (!trx_tx_en && us < 5000) begin
        wait_us(1);
        us++;
      end
      trusted_ps = $time;
      relock_us = real'(trusted_ps - rxclk_restart_ps) / real'(US);
      check(trx_tx_en, $sformatf("port trusted and transmitter enabled again %.1f us after the clock restarted, limit 5 ms",
                                 relock_us));
      check(lost_tx_enabled == 0 && lost_span_cycles > 0 && !lost_span,
            $sformatf("transmitter disabled from the loss until the PN check passed, %0d of %0d ctrl cycles enabled",
                      lost_tx_enabled, lost_span_cycles));
      check(lost_tc_edges == 0 && lost_tc_busy == 0 && tc_finishing == 4'h0,
            $sformatf("RS422 outputs quiet once %0d frames in progress finished, the last %.2f us after the loss, then %0d clock edges and %0d cycles with data low",
                      tc_finished, tc_finished_ps < 0 ? 0.0 : real'(tc_finished_ps - loss_declared_ps) / real'(US),
                      lost_tc_edges, lost_tc_busy));
      check(control.pn_starts == pn_before + 1 && port_untrusted,
            $sformatf("port retrained on %0d PN start from the sequencer", control.pn_starts - pn_before));
      tbm_clock_back();
      back_ps = trusted_ps;

      // every demodulator unlocked by the hold and locked again within one
      // frame of the specification's length (547 us at 2 Msym/s)
      close_window(30);
      wait_us(517);
      for (int n = 0; n < 8; n++)
        check(reacquire[n] == RELOCKED && reacquired_ps[n] - trusted_ps <= 547 * US,
              $sformatf("demodulator %0d restarted by the hold and locked again within 547 us of the relock: %s", n,
                      reacquire[n] == RELOCKED ? $sformatf("locked %.1f us after it",
                                                           real'(reacquired_ps[n] - trusted_ps) / real'(US)) :
                      reacquire[n] == UNLOCKED ? "still unlocked" :
                      reacquire[n] == NEVER_DROPPED ? $sformatf("lock never dropped, %0d words taken while held",
                                                                held_words) : "no soft bit since the hold"));
    end else begin
      wait (rxclk_restart_ps >= 0 && $time >= rxclk_restart_ps);
      wait_us(10);
      check(loss_declared_ps < 0 && tx_enable_dropped == 0,
            $sformatf("stop shorter than the 4 us threshold passed unnoticed, transmitter enabled throughout (%0d ctrl cycles off)",
                      tx_enable_dropped));
      check(control.pn_starts == pn_before, $sformatf("%0d PN starts for a stop that is no loss",
                                                     control.pn_starts - pn_before));
      tbm_clock_back();
      back_ps = rxclk_restart_ps;
    end
    span_us = real'(back_ps - rxclk_stopped_ps) / real'(US);

    // configuration kept, and frames back as the model decodes them
    if (plant == "relock_config") write_register(16'h1101, DDC_FREQUENCY[1] ^ 32'h1);
    traffic(traffic_us);
    clock_watch = 1'b0;
    tbm_clock_check(span_us);
    read_register(16'h0007, value);
    check(value == events_before + (expect_loss ? 32'h00010001 : 32'h0),
          $sformatf("CLOCK_EVENTS %08x after the stop, %08x before", value, events_before));
    read_register(16'h0102, value);
    check(value[3:0] == 4'h7, $sformatf("sample port STATUS %08x, PN passed, frame locked, trusted, not training",
                                        value));
    expect_configuration("after the stop");
  endtask

  // Reset one unit alone in mid-traffic for reset_time ctrl cycles, write one
  // of its registers from the first ctrl cycle after the reset request ends,
  // and read it back. The carriers in the affected mask may lose the frames
  // of the reset and of one reacquisition, every other carrier none.
  localparam real SPEC_FRAME_US = 547.0;
  int reset_time = 600;

  task automatic unit_reset_case(input int unit_bit, input string name, input int domain, input int unit,
                                 input logic [15:0] address, input logic [31:0] value, input int affected);
    logic [31:0] read_value, underruns;
    logic [2:0] error;
    longint launch_cycles, restarts [2], alignments [2], compared [2], frames_in [2];
    int demod, us;

    // time the bus-to-bridge launch on a read of the same register
    read_register(16'h0109, underruns);
    forced_read(address, read_value);
    launch_cycles = request_cycle - forced_cycle;
    for (int m = 0; m < 2; m++) begin
      restarts[m] = tbm_transmit_count(m, 0);
      alignments[m] = tbm_transmit_count(m, 1);
      compared[m] = tbm_transmit_count(m, 2);
      frames_in[m] = tbm_transmit_count(m, 4);
    end
    demod = unit_bit >= 8 && unit_bit < 16 ? unit_bit - 8 : -1;
    if (demod >= 0) relock_cycles[demod] = -1;

    // request the reset and watch its end
    $display("tb_modem: %s reset alone at %0d us", name, $time / US);
    tbm_watch_start();
    if (unit_bit == 22) settle(20);
    watch_bit = unit_bit;
    watch_domain = domain;
    watch_unit = unit;
    unit_since = -1;
    unit_landed = -1;
    unit_rise_cycle = -1;
    unit_fall_cycle = -1;
    forced_write(16'h0004, 32'(1) << unit_bit);
    while (unit_rise_cycle < 0) @(negedge dut.clk_ctrl);

    // launch the write so that its bridge request rises as the reset request falls
    request_cycle = -1;
    forced_access(1'b1, address, value,
                  unit_rise_cycle + reset_time - launch_cycles + (plant == "late_access" ? 1 : 0), read_value, error);
    us = 0;
    while (unit_landed < 0 && us < 20) begin
      wait_us(1);
      us++;
    end
    check(unit_fall_cycle - unit_rise_cycle == reset_time,
          $sformatf("%s: reset request held %0d ctrl cycles, UNIT_RESET_TIME %0d", name,
                    unit_fall_cycle - unit_rise_cycle, reset_time));
    check(request_cycle == unit_fall_cycle && error == 3'b000,
          $sformatf("%s: write to %04x launched %0d ctrl cycles after the reset request ended, bus error %b", name,
                    address, request_cycle - unit_fall_cycle, error));
    check(unit_landed >= 0 && unit_landed <= 1 && landed_address == address[7:0] && landed_data == value,
          $sformatf("%s: write of %08x to offset %02x reached the unit %0d cycles after its reset ended", name,
                    landed_data, landed_address, unit_landed));
    forced_read(address, read_value);
    check(read_value == value, $sformatf("%s: %04x reads %08x after the reset, written %08x", name, address,
                                         read_value, value));
    watch_bit = -1;
    watch_domain = -1;

    // frames after the reset, with no burst, as the model decodes them
    tbm_clock_back();
    wait_us(700);
    tbm_watch_check(real'(reset_time) / 60.0, SPEC_FRAME_US, affected, $sformatf("%s reset", name));

    // The reset modulator restarts and both channels realign after a port
    // reset. Otherwise the transmit words run on with no gap.
    read_register(16'h0109, read_value);
    check(unit_bit == 22 || read_value[15:0] == underruns[15:0],
          $sformatf("%s reset: %0d transmit sample periods without a word at the port", name,
                    read_value[15:0] - underruns[15:0]));
    for (int m = 0; m < 2; m++) begin
      bit reset_here;
      reset_here = unit_bit == 20 + m;
      check(tbm_transmit_count(m, 0) - restarts[m] == (reset_here ? 1 : 0) &&
            tbm_transmit_count(m, 1) - alignments[m] == (reset_here || unit_bit == 22 ? 1 : 0) &&
            tbm_transmit_count(m, 2) - compared[m] > 10000 && tbm_transmit_count(m, 3) == 0,
            $sformatf("%s reset: transmit channel %0d %0d restarts, %0d alignments, %0d samples equal to the model after it, %0d differ in all",
                      name, m, tbm_transmit_count(m, 0) - restarts[m], tbm_transmit_count(m, 1) - alignments[m],
                      tbm_transmit_count(m, 2) - compared[m], tbm_transmit_count(m, 3)));
      if (reset_here)
        check(tbm_transmit_count(m, 4) - frames_in[m] >= 2,
              $sformatf("%s reset: %0d telemetry frames taken after it", name, tbm_transmit_count(m, 4) - frames_in[m]));
    end
    if (demod >= 0)
      check(relock_cycles[demod] >= 0 && relock_cycles[demod] < 547 * 90,
            $sformatf("%s locked again %0d loop cycles (%0d symbols) after its reset", name, relock_cycles[demod],
                      relock_cycles[demod] / 45));
  endtask

  // Reset a down-converter, a demodulator, a decoder, a modulator and the
  // sample port alone, one after another, with no noise burst.
  // every unit in turn
  task automatic unit_reset_all();
    for (int n = 0; n < 8; n++)
      unit_reset_case(n, $sformatf("down-converter %0d", n), 1, n, 16'h1001 + 16'(n * 256), DDC_FREQUENCY[n % 4],
                      1 << (n % 4));
    for (int n = 0; n < 8; n++)
      unit_reset_case(8 + n, $sformatf("demodulator %0d", n), 2, n, 16'h2005 + 16'(n * 256), 32'd5, 1 << (n % 4));
    for (int c = 0; c < 4; c++)
      unit_reset_case(16 + c, $sformatf("decoder %0d", c), 2, 8 + c, 16'h3001 + 16'(c * 256), decoder_rows[c],
                      1 << c);
    for (int m = 0; m < 2; m++)
      unit_reset_case(20 + m, $sformatf("modulator %0d", m), 1, 8 + m, 16'h4004 + 16'(m * 256), 32'h5EED0040 + m, 0);
    unit_reset_case(22, "sample port", 0, 0, 16'h0100, 32'd1, 4'b1111);
  endtask

  // The letters of +unit_resets pick the cases: d down-converter 1, m
  // demodulator 6, k decoder 2, t modulator 1, p sample port, a every unit.
  task automatic unit_reset_traffic();
    string cases;
    void'($value$plusargs("unit_resets=%s", cases));
    check(cases.len() > 0, $sformatf("unit reset cases '%s' given", cases));
    write_register(16'h000D, reset_time);
    for (int k = 0; k < cases.len(); k++)
      case (cases[k])
        "d": unit_reset_case(1, "down-converter 1", 1, 1, 16'h1101, DDC_FREQUENCY[1], 4'b0010);
        "m": unit_reset_case(14, "demodulator 6", 2, 6, 16'h2605, 32'd5, 4'b0100);
        "k": unit_reset_case(18, "decoder 2", 2, 10, 16'h3201, decoder_rows[2], 4'b0100);
        "t": unit_reset_case(21, "modulator 1", 1, 9, 16'h4104, 32'h5EED0041, 4'b0000);
        "p": unit_reset_case(22, "sample port", 0, 0, 16'h0100, 32'd1, 4'b1111);
        "a": unit_reset_all();
        default: check(1'b0, $sformatf("unit reset case letter %s known", cases.substr(k, k)));
      endcase
    write_register(16'h000D, 32'd16);
  endtask

  // The control domain leaves reset only with every other domain, after the
  // board reset pin or a loss of PLL lock. Pulse one of them for 1 us and
  // return in the first ctrl cycle with the voted ctrl reset low.
  task automatic ctrl_reset(input bit pll);
    if (pll) $display("tb_modem: ctrl reset by a loss of PLL lock at %0d us", $time / US);
    else $display("tb_modem: ctrl reset by the board reset pin at %0d us", $time / US);
    if (pll) force dut.pll_lock = 1'b0;
    else rst_n = 1'b0;
    wait_us(1);
    if (pll) release dut.pll_lock;
    else rst_n = 1'b1;
    @(negedge dut.rst_ctrl);
  endtask

  // Access the SPI sequencer, the flash controller and the count bank from
  // the first ctrl cycle after three control resets in a row, in mid-traffic.
  // The resets come within 500 us, so the first two cut the initialization
  // script before its first transfer and the transceiver sees one script.
  task automatic ctrl_reset_traffic();
    logic [31:0] value;
    logic [2:0] error;
    longint released;

    // stop the telemetry clocks and drop the stages, as for the board reset
    tm_run = 1'b0;
    wait_us(20);
    tbm_disarm();
    tbm_exempt(1'b1);
    settle(10);

    // SPI_HALF written in the first cycle takes effect
    ctrl_reset(1'b0);
    released = ctrl_cycle;
    forced_access(1'b1, 16'h0303, 32'd4, -1, value, error);
    check(forced_cycle == released && error == 3'b000,
          $sformatf("SPI_HALF write offered %0d ctrl cycles after the ctrl reset ended, bus error %b",
                    forced_cycle - released, error));
    forced_read(16'h0303, value);
    check(value == 32'd4, $sformatf("SPI_HALF reads %0d after its write in the first cycle", value));
    forced_read(16'h0301, value);
    check(value[0] && value[15:8] == 8'd0, $sformatf("SPI_STATUS %08x, initialization script running at word 0", value));
    wait_us(20);

    // FLASH_ADDRESS written in the first cycle after a loss of lock
    ctrl_reset(1'b1);
    released = ctrl_cycle;
    forced_access(1'b1, 16'h0501, 32'h00200300, -1, value, error);
    check(forced_cycle == released && error == 3'b000,
          $sformatf("FLASH_ADDRESS write offered %0d ctrl cycles after the ctrl reset ended, bus error %b",
                    forced_cycle - released, error));
    forced_read(16'h0501, value);
    check(value == 32'h00200300, $sformatf("FLASH_ADDRESS reads %08x after its write in the first cycle", value));
    forced_read(16'h0502, value);
    check(value == 32'h0, $sformatf("FLASH_STATUS %08x, idle with the slot closed", value));
    forced_read(16'h0303, value);
    check(value == 32'd3, $sformatf("SPI_HALF back to %0d after the second reset", value));

    // an access to the rx domain in reset fails and is counted
    forced_access(1'b0, 16'h0102, 32'h0, -1, value, error);
    check(error != 3'b000, $sformatf("sample port read while the rx domain is in reset ends with bus error %b", error));
    forced_errors--;
    wait_us(2);
    forced_read(16'h000C, value);
    check(value == 32'd1, $sformatf("BUS_ERRORS reads %0d before the third reset", value));
    wait_us(5);

    // a count read in the first cycle returns the cleared count
    ctrl_reset(1'b0);
    released = ctrl_cycle;
    forced_access(1'b0, 16'h000C, 32'h0, -1, value, error);
    check(forced_cycle == released && error == 3'b000 && value == (plant == "ctrl_access" ? 32'd1 : 32'd0),
          $sformatf("BUS_ERRORS read offered %0d ctrl cycles after the ctrl reset ended reads %0d, bus error %b",
                    forced_cycle - released, value, error));
    forced_read(16'h0000, value);
    check(value == 32'h4D444C4B, $sformatf("identity %08x after the ctrl resets", value));
    wait_us(4);

    // configure again and restart the stages, as at power-up
    expect_register(16'h1001, 32'h0, "down-converter 0 frequency cleared by the ctrl reset");
    configure();
    tbm_exempt(1'b0);
    tbm_telemetry_restart();
    tbm_arm();
    write_register(16'h0004, 32'h003FFFFF);
    tm_run = 1'b1;
    $display("tb_modem: traffic again at %0d us", $time / US);
    traffic(traffic_us);
  endtask

  // Run a script and a single transfer of the SPI sequencer from the bus
  // while traffic runs. The transceiver model checks each transfer in order.
  localparam logic [14:0] SCRATCH = 15'h0123;

  task automatic wait_spi(input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_register(16'h0301, status);
      polls++;
    end while (status[0] && polls < 20);
    check(!status[0] && status[3:1] == 3'b000,
          $sformatf("%s: SPI_STATUS %08x after %0d polls, idle with no error or refusal", what, status, polls));
  endtask

  task automatic spi_traffic();
    logic [31:0] status;

    // transfer, transfer and compare with its mask, wait 5 us, end
    write_register(16'h0410, {6'd0, 2'd1, 1'b0, SCRATCH, 8'hA5});
    write_register(16'h0411, {6'd0, 2'd2, 1'b1, SCRATCH, 8'hA5});
    write_register(16'h0412, 32'h000000FF);
    write_register(16'h0413, {6'd0, 2'd3, 8'd0, 16'd5});
    write_register(16'h0414, 32'h0);
    control.expect_write(SCRATCH, plant == "spi_script" ? 8'hA4 : 8'hA5);
    control.expect_read(SCRATCH, 1'b0);
    write_register(16'h0300, 32'h10);
    wait_spi("script from word 16", status);
    check(status[15:8] == 8'd20 && status[23:16] == 8'hA5,
          $sformatf("script ended at word %0d with read data %02x", status[15:8], status[23:16]));

    // a single read of the register the script wrote
    control.expect_read(SCRATCH, 1'b0);
    write_register(16'h0302, {1'b1, SCRATCH, 8'h00});
    wait_spi("single read", status);
    check(status[23:16] == 8'hA5, $sformatf("single read returned %02x, written a5", status[23:16]));
  endtask

  // Update the primary slot over the maintenance port while traffic runs:
  // open the slot with the preamble sector's erase, program and read back
  // the body pages, set FLASH_FINAL, program the preamble page last. Each
  // page has a few words written into a buffer read from an erased page,
  // because a full page over the port takes 19 ms.
  localparam int unsigned FLASH_SLOT = 32'h200000;
  localparam int unsigned FLASH_PREAMBLE_PAGE = 32'h200100;
  int flash_pages = 1;
  logic [7:0] flash_expected [int unsigned];
  int unsigned flash_address = 0;

  // write FLASH_ADDRESS only when it changes, since every access takes 150 us
  task automatic flash_command(input logic [2:0] code, input int unsigned address, output logic [31:0] status);
    int polls;
    if (address != flash_address) write_register(16'h0501, address);
    flash_address = address;
    write_register(16'h0500, code);
    polls = 0;
    do begin
      read_register(16'h0502, status);
      polls++;
    end while (status[0] && polls < 100);
  endtask

  // fill a page from an erased one with words that differ per page
  task automatic flash_page(input int unsigned page, input int words [$], output logic [31:0] status);
    logic [31:0] value;
    flash_command(3'd1, page, status);
    foreach (words[k]) begin
      logic [15:0] word;
      word = 16'(page >> 8) ^ 16'(32'h1111 * (k + 1));
      if (page == FLASH_PREAMBLE_PAGE && k < 2) word = k == 0 ? 16'hFFBD : 16'hB3FF;
      write_register(16'h0600 + 16'(words[k]), {16'd0, word});
      flash_expected[page + 2 * words[k]] = word[15:8];
      flash_expected[page + 2 * words[k] + 1] = word[7:0];
    end
    if (plant == "flash_page" && page != FLASH_PREAMBLE_PAGE) flash_expected[page + 2 * words[0]] ^= 8'h01;
    flash_command(3'd2, page, status);

    // read the page back through the buffer
    if (page != FLASH_PREAMBLE_PAGE) begin
      logic [31:0] read_status;
      flash_command(3'd1, page, read_status);
      foreach (words[k]) begin
        read_register(16'h0600 + 16'(words[k]), value);
        check(value[15:8] == flash_expected[page + 2 * words[k]] && value[7:0] == flash_expected[page + 2 * words[k] + 1],
              $sformatf("page %06x word %02x reads back %04x", page, words[k], value[15:0]));
      end
    end
  endtask

  task automatic flash_traffic();
    logic [31:0] status, value;
    int words [$];
    words = '{3, 127};

    expect_register(16'h0503, FLASH_PREAMBLE_PAGE, "FLASH_PREAMBLE");
    flash_command(3'd3, FLASH_PREAMBLE_PAGE, status);
    check(status[4] && status[3:1] == 3'b000, $sformatf("preamble sector erased, slot open (status %08x)", status));
    for (int p = 0; p < flash_pages; p++) begin
      flash_page(FLASH_SLOT + 32'h200 + 32'(p) * 32'h100, words, status);
      check(status[3:1] == 3'b000, $sformatf("page %06x programmed and verified (status %08x)",
                                             FLASH_SLOT + 32'h200 + 32'(p) * 32'h100, status));
    end
    write_register(16'h0504, {2'b00, 14'(flash_pages), 16'h0001});
    read_register(16'h0504, value);
    check(value[0] && value[29:16] == flash_pages, $sformatf("FLASH_FINAL with %0d pages reads %08x", flash_pages,
                                                             value));
    words = '{15, 16};
    flash_page(FLASH_PREAMBLE_PAGE, words, status);
    check(status[4:1] == 4'b0000, $sformatf("preamble page programmed last, slot closed (status %08x)", status));

    // the slot in the flash model, byte for byte
    begin
      int differ;
      differ = 0;
      for (int unsigned a = FLASH_SLOT; a < FLASH_SLOT + 32'h200 + 32'(flash_pages) * 32'h100; a++) begin
        logic [7:0] expected;
        expected = flash_expected.exists(a) ? flash_expected[a] : 8'hFF;
        if (flash.peek(a) != expected) begin
          if (differ < 4) $display("tb_modem: flash %06x holds %02x, expected %02x", a, flash.peek(a), expected);
          differ++;
        end
      end
      check(differ == 0 && flash.errors == 0 && flash.refused == 0,
            $sformatf("flash slot equals the update, %0d bytes differ, %0d protocol errors, %0d commands ignored, %0d programs, %0d erases",
                      differ, flash.errors, flash.refused, flash.programs, flash.erases));
    end
  endtask

  // The update and the script beside traffic, with no burst, cost no frame
  // on any carrier and no transmit restart.
  task automatic maintenance_traffic();
    longint restarts [2];
    for (int m = 0; m < 2; m++) restarts[m] = tbm_transmit_count(m, 0) + tbm_transmit_count(m, 1);
    void'($value$plusargs("flash_pages=%d", flash_pages));
    tbm_watch_start();
    tbm_clock_back();
    $display("tb_modem: SPI script and flash update beside traffic at %0d us", $time / US);
    spi_traffic();
    flash_traffic();
    wait_us(100);
    tbm_watch_check(0.0, 0.0, 0, "SPI script and flash update");
    for (int m = 0; m < 2; m++)
      check(tbm_transmit_count(m, 0) + tbm_transmit_count(m, 1) == restarts[m],
            $sformatf("transmit channel %0d neither restarted nor realigned during the update", m));
  endtask

  // One carrier at 0 Hz on both antennas at the levels of its GAIN, every
  // decoder at R = 4 and no noise burst. Unset gain of antenna 1, its delay
  // and the carrier offset are drawn from the seed.
  task automatic single_carrier_plusargs();
    real gain0, gain1, delay, offset_hz, noise_lsb;
    int given;
    gain0 = 900.0;
    gain1 = 900.0;
    delay = 0.0;
    offset_hz = 0.0;
    noise_lsb = 10.0;
    given = 0;
    void'($value$plusargs("gain0=%f", gain0));
    if ($value$plusargs("gain1=%f", gain1)) given |= 1;
    if ($value$plusargs("delay1=%f", delay)) given |= 2;
    if ($value$plusargs("offset_hz=%f", offset_hz)) given |= 4;
    void'($value$plusargs("noise_lsb=%f", noise_lsb));
    single_carrier = 1'b1;
    bursts = 1'b0;
    for (int c = 0; c < 4; c++) decoder_rows[c] = 4;
    tbm_single_carrier(4, gain0, gain1, delay, offset_hz, noise_lsb, given);
  endtask

  // frames on RS422 output 0 at the restart of the datapaths
  longint restart_tc_frames = 0;
  longint restart_ps = 0;

  // time the watched reset by the sample words sent at its rise and fall
  int event_reset = -1;
  longint event_rise_ps = -1, event_fall_ps = -1;
  longint event_rise_word = -1, event_fall_word = -1;

  always @(posedge dut.clk_dsp) if (event_reset >= 0) begin
    logic in_reset;
    in_reset = event_reset == 0 ? dut.rst_dsp_unit[1] : dut.rst_dsp;
    if (in_reset && event_rise_ps < 0) begin
      event_rise_ps = $time;
      event_rise_word = tbm_air_word();
      if (event_reset == 1) begin
        tbm_exempt(1'b1);
        settle(5);
      end
    end
    if (!in_reset && event_rise_ps >= 0 && event_fall_ps < 0) begin
      event_fall_ps = $time;
      event_fall_word = tbm_air_word();
    end
  end

  // first acquisition of each decoder after the watched reset rose
  bit acquire_watch = 1'b0;
  longint acquired_ps [4] = '{default: -1};

  for (genvar c = 0; c < 4; c++) begin : g_event_acquired
    always @(posedge dut.clk_loop)
      if (acquire_watch && event_rise_ps >= 0 && acquired_ps[c] < 0 && dut.g_dec[c].decode.acquired)
        acquired_ps[c] = $time;
  end

  // The rise of rst_dsp follows the start of a DOMAIN_RESET write over the
  // maintenance port by 86.40 us (eight UART bytes, the bus write and the
  // reset synchronizer), which is 2,765 sample words on the pins.
  localparam longint DSP_RESET_LEAD_WORDS = 2765;

  // Hold the write until its reset will rise aim_us after a frame starts on
  // the air. Frames follow each other without a gap, so the next starts one
  // frame period after the current one.
  task automatic aim_dsp_reset(input real aim_us, output int frame, output longint aim_word);
    longint word, start, period;
    word = tbm_air_word();
    frame = tbm_air_frame(word);
    start = tbm_air_start(frame);
    period = start - tbm_air_start(frame - 1);
    aim_word = start + longint'(aim_us * 32.0);
    while (aim_word - DSP_RESET_LEAD_WORDS < word + 32) begin
      aim_word += period;
      frame++;
    end
    while (tbm_air_word() < aim_word - DSP_RESET_LEAD_WORDS) @(posedge rx_clk);
  endtask

  // first soft bit without lock of each demodulator after the event
  bit lock_watch = 1'b0;
  longint unlocked_ps [8] = '{default: -1};

  always @(posedge dut.clk_loop) if (lock_watch)
    for (int n = 0; n < 8; n++)
      if (unlocked_ps[n] < 0 && dut.sb_valid[n] && !dut.sb_lock[n]) unlocked_ps[n] = $time;

  // Once three frames have left RS422 output 0, and a seeded 100 to 300 us
  // later, set one antenna's signal to zero, reset down-converter 1 for 10 us
  // or reset the dsp domain over the maintenance port. Every good frame that
  // starts on the air after the frames in flight must then reach every output.
  // The aimed dsp reset (dsp_reset_marker) rises a seeded 15 to 21 us after a
  // frame starts on the air, while its marker reaches the decoders, and only
  // the frame on the air at the rise may be lost.
  task automatic event_traffic();
    string kind, what;
    logic [31:0] value;
    string since;
    int us, after, polls, returned, repeats;
    longint event_word, event_ps, watch_us, delay_ns;
    real bound_us, cleared_us;

    void'($value$plusargs("event=%s", kind));
    watch_us = 1000;
    void'($value$plusargs("watch=%d", watch_us));
    check(single_carrier && quick, $sformatf("event %s runs with +single_carrier and +quick", kind));
    if (kind == "ddc1_reset") write_register(16'h000D, reset_time);

    us = 0;
    while (tbm_tc_frames(0) - restart_tc_frames < 3 && us < 5000) begin
      wait_us(1);
      us++;
    end
    check(tbm_tc_frames(0) - restart_tc_frames >= 3,
          $sformatf("three frames left RS422 output 0 after the restart, %0d of them %0d us after it",
                    tbm_tc_frames(0) - restart_tc_frames, ($time - restart_ps) / US));
    repeats = 1;
    void'($value$plusargs("repeat=%d", repeats));
    check(repeats == 1 || kind == "ddc1_reset" || kind == "dsp_reset",
          $sformatf("event %s repeated %0d times, a reset only", kind, repeats));

    // each reset a seeded 100 to 300 us after the previous watch
    for (int round = 0; round < repeats; round++) begin
      since = round == 0 ? "the third frame on RS422 output 0" : "the previous watch";
      delay_ns = longint'(tbm_uniform(100.0, 300.0) * 1000.0);
      #(delay_ns * 1000);
      for (int n = 0; n < 8; n++) unlocked_ps[n] = -1;
      lock_watch = 1'b1;

      case (kind)
        "silence0", "silence1": begin
          int antenna;
          antenna = kind == "silence0" ? 0 : 1;
          what = $sformatf("antenna %0d silent", antenna);
          $display("tb_modem: antenna %0d signal set to zero at %0d ns, %0d ns after %s", antenna, $time / 1000,
                   delay_ns, since);
          event_ps = $time;
          tbm_silence(antenna);
          event_word = tbm_air_word();
          after = tbm_air_frame(event_word);

          // Poll decoder 0 STATUS on the bus, every 1 us until the branch is
          // unusable and every 10 us after it.
          bound_us = frame_us("q", 0, 8, 4);
          cleared_us = -1.0;
          returned = 0;
          polls = 0;
          while ($time - event_ps < watch_us * US) begin
            forced_read(16'h3010, value);
            polls++;
            if (cleared_us < 0.0 && !value[3 + antenna]) cleared_us = real'($time - event_ps) / real'(US);
            else if (cleared_us >= 0.0 && value[3 + antenna]) returned++;
            wait_us(cleared_us < 0.0 ? 1 : 10);
          end
          for (int n = 4 * antenna; n < 4 * antenna + 4; n++)
            $display("tb_modem: %s: demodulator %0d %s", what, n, unlocked_ps[n] < 0 ? "kept lock through the watch" :
                     $sformatf("first soft bit without lock %.1f us after the event", real'(unlocked_ps[n] - event_ps) / real'(US)));
          check(cleared_us >= 0.0 && cleared_us <= bound_us,
                cleared_us < 0.0 ? $sformatf("%s: decoder 0 STATUS still shows the branch usable %0d us after the signal stopped, bound %.0f us",
                                             what, watch_us, bound_us) :
                $sformatf("%s: decoder 0 STATUS shows the branch unusable %.1f us after the signal stopped, bound %.0f us (one R = 4 frame)",
                          what, cleared_us, bound_us));
          check(cleared_us >= 0.0 && returned == 0,
                cleared_us < 0.0 ? $sformatf("%s: branch never unusable in the %0d us watch (%0d STATUS reads)", what,
                                             watch_us, polls) :
                $sformatf("%s: branch unusable for the rest of the %0d us watch, %0d of %0d STATUS reads usable again",
                          what, watch_us, returned, polls));
        end

        "ddc1_reset", "dsp_reset", "dsp_reset_marker": begin
          int aim_frame;
          longint aim_word;
          real aim_us, landed_us;
          event_reset = kind == "ddc1_reset" ? 0 : 1;
          what = kind == "ddc1_reset" ? "down-converter 1 reset" : "dsp domain reset";
          if (repeats > 1) what = $sformatf("%s %0d", what, round + 1);
          event_rise_ps = -1;
          event_fall_ps = -1;
          for (int c = 0; c < 4; c++) acquired_ps[c] = -1;
          acquire_watch = 1'b1;

          // Aim 0.2 us inside the window, as the rise lands within 0.05 us of its aim.
          if (kind == "dsp_reset_marker") begin
            aim_us = tbm_uniform(15.2, 20.8);
            aim_dsp_reset(aim_us, aim_frame, aim_word);
            $display("tb_modem: %s aimed at sample word %0d, %.2f us after frame %0d starts on the air", what,
                     aim_word, aim_us, aim_frame);
          end
          $display("tb_modem: %s requested over the maintenance port at %0d ns, %0d ns after %s", what, $time / 1000,
                   delay_ns, since);
          if (kind == "ddc1_reset") write_register(16'h0004, 32'h2);
          else write_register(16'h0003, 32'h2);
          us = 0;
          while (event_fall_ps < 0 && us < 100) begin
            wait_us(1);
            us++;
          end
          check(event_fall_ps >= 0, $sformatf("%s seen and ended", what));
          event_ps = event_rise_ps;
          event_word = event_rise_word;
          after = tbm_air_frame(kind == "dsp_reset_marker" ? event_rise_word : event_fall_word);
          $display("tb_modem: %s from %0d ns for %.2f us, frames %0d to %0d on the air", what, event_rise_ps / 1000,
                   real'(event_fall_ps - event_rise_ps) / real'(US), tbm_air_frame(event_rise_word),
                   tbm_air_frame(event_fall_word));
          if (kind == "dsp_reset_marker") begin
            landed_us = real'(event_rise_word - tbm_air_start(after)) / 32.0;
            check(after == aim_frame && landed_us >= 15.0 && landed_us <= 21.0,
                  $sformatf("%s rose %.2f us after frame %0d started on the air, aimed at %.2f us into frame %0d, window 15 to 21 us",
                            what, landed_us, after, aim_us, aim_frame));
          end
          if (kind != "ddc1_reset") close_window(30);
          event_reset = -1;
        end

        default: begin
          check(1'b0, $sformatf("event %s known", kind));
          event_ps = $time;
          event_word = tbm_air_word();
          after = tbm_air_frame(event_word);
          what = kind;
        end
      endcase

      // frames after the watch, and the decoder counts that tell why one was lost
      while ($time - event_ps < watch_us * US) wait_us(1);
      lock_watch = 1'b0;
      acquire_watch = 1'b0;
      tbm_loss_check(after, event_word, 4'hF, what);
      for (int c = 0; c < 4; c++) begin
        logic [31:0] bad, acquisitions, losses, lost_symbols;
        forced_read(16'h3012 + 16'(c * 256), bad);
        forced_read(16'h3014 + 16'(c * 256), acquisitions);
        forced_read(16'h3015 + 16'(c * 256), losses);
        forced_read(16'h3016 + 16'(c * 256), lost_symbols);
        $display("tb_modem: %s: decoder %0d FRAMES_BAD %0d, ACQUISITIONS %0d, SYNC_LOSSES %0d, SYMBOLS_LOST %0d", what,
                 c, bad[15:0], acquisitions[15:0], losses[15:0], lost_symbols[15:0]);
      end

      // Report the latest decoder's first acquisition and the latest output's
      // first frame after the reset, -1 where a decoder or output has none.
      if (kind == "dsp_reset_marker") begin
        string acquired_text, delivered_text;
        longint acquired_ns, delivered_ns, ns;
        int first;
        acquired_ns = 0;
        delivered_ns = 0;
        acquired_text = "";
        delivered_text = "";
        for (int c = 0; c < 4; c++) begin
          ns = acquired_ps[c] < 0 ? -1 : (acquired_ps[c] - event_ps) / 1000;
          acquired_text = {acquired_text, ns < 0 ? " none" : $sformatf(" %.2f", real'(ns) / 1000.0)};
          if (ns < 0 || acquired_ns < 0) acquired_ns = -1;
          else if (ns > acquired_ns) acquired_ns = ns;
          first = tbm_first_delivered(after, c);
          ns = first < 0 ? -1 : (tbm_air_start(first) - event_word) * 125 / 4;
          delivered_text = {delivered_text, first < 0 ? " none" : $sformatf(" %0d at %.2f", first, real'(ns) / 1000.0)};
          if (ns < 0 || delivered_ns < 0) delivered_ns = -1;
          else if (ns > delivered_ns) delivered_ns = ns;
        end
        $display("tb_modem: %s: first acquisition after it (decoders 0 to 3, us):%s", what, acquired_text);
        $display("tb_modem: %s: first frame delivered after it and its start (outputs 0 to 3, us):%s", what,
                 delivered_text);
        $display("figure dsp_reset_marker_acquisition_ns %0d", acquired_ns);
        $display("figure dsp_reset_marker_first_frame_ns %0d", delivered_ns);
      end
    end
    if (kind == "ddc1_reset") write_register(16'h000D, 32'd16);
  endtask

  // progress and limits
  initial forever begin
    #(200 * US);
    tbm_progress($time / 1000);
  end

  task automatic wait_us(input longint us);
    #(us * US);
  endtask

  // run traffic with a noise burst in the middle of every millisecond
  bit bursts = 1'b1;

  task automatic traffic(input longint us);
    longint done, step;
    done = 0;
    while (done < us) begin
      step = us - done < 1000 ? us - done : 1000;
      wait_us(step / 2);
      if (bursts) tbm_burst();
      wait_us(step - step / 2);
      done = done + step;
    end
  endtask

  // wait for a domain reset that a command frame starts
  task automatic wait_reset(input int domain, input string what);
    int tenths;
    tenths = 0;
    while (tenths < 20000 && !(domain == 0 ? dut.rst_rx : domain == 1 ? dut.rst_dsp : dut.rst_loop)) begin
      #(US / 10);
      tenths++;
    end
    check(tenths < 20000, $sformatf("%s reset started by its command frame %0d us after it was queued", what,
                                    tenths / 10));
    tbm_exempt(1'b1);
    settle(5);
  endtask

  task automatic close_window(input longint us);
    wait_us(us);
    tbm_exempt(1'b0);
  endtask


  // Flip one copy bit every inject_period cycles of each clock, on the falling
  // edge so that the voters see it before the next rising edge. A domain held
  // in reset takes its flip in the first cycle after the release instead.
  bit inject = 1'b0;
  int inject_period = 1000;
  int inject_wait [4] = '{0, 0, 0, 0};

  task automatic inject_tick(input int domain, input bit in_reset);
    if (inject_wait[domain] < inject_period) inject_wait[domain]++;
    if (inject_wait[domain] < inject_period || in_reset) return;
    inject_wait[domain] = 0;
    tbm_inject(domain);
  endtask

  always @(negedge dut.clk_rx) if (inject) inject_tick(0, |{dut.rst_tmr_rx, dut.rst_tmr_rx_cfg});
  always @(negedge dut.clk_dsp) if (inject) inject_tick(1, |dut.rst_tmr_dsp);
  always @(negedge dut.clk_loop) if (inject) inject_tick(2, |dut.rst_tmr_loop);
  always @(negedge dut.clk_ctrl) if (inject) inject_tick(3, |dut.rst_tmr_ctrl);

  // Flip one single register every sites_gap_us from sites_start_us after
  // the datapath restart, each on the falling edge of its own clock. A golden
  // run (sites_dry) logs the same registers at the same times and flips none.
  string sites_kind = "";
  longint sites_start_us = 1000;
  longint sites_gap_us = 300;
  bit sites_dry = 1'b0;

  task automatic site_walk();
    int domain;
    wait_us(sites_start_us);
    forever begin
      domain = tbm_site_domain();
      if (domain < 0) break;
      case (domain)
        0: @(negedge dut.clk_rx);
        1: @(negedge dut.clk_dsp);
        2: @(negedge dut.clk_loop);
        default: @(negedge dut.clk_ctrl);
      endcase
      tbm_site_flip(sites_dry);
      tbm_site_mark();
      wait_us(sites_gap_us);
    end
    $display("tb_modem: sites: walk ended at %0d us", $time / US);
  endtask

  // Send single transfers through the SPI sequencer in mid-traffic, read
  // them back, and run the initialization script again from word 0.
  localparam logic [15:0] SPI_START = 16'h0300, SPI_STATUS = 16'h0301, SPI_SINGLE = 16'h0302;

  task automatic spi_sequence();
    logic [31:0] value;
    $display("tb_modem: SPI sequence at %0d us", $time / US);
    for (int k = 0; k < 4; k++) begin
      control.expect_write(15'h0100 + 15'(k), 8'hA0 + 8'(k));
      write_register(SPI_SINGLE, {8'h00, 1'b0, 15'h0100 + 15'(k), 8'hA0 + 8'(k)});
    end
    for (int k = 0; k < 4; k++) begin
      control.expect_read(15'h0100 + 15'(k), 1'b0);
      write_register(SPI_SINGLE, {8'h00, 1'b1, 15'h0100 + 15'(k), 8'h00});
      read_register(SPI_STATUS, value);
      check(!value[0] && value[23:16] == 8'hA0 + 8'(k),
            $sformatf("SPI single read of transceiver register %03x: SPI_STATUS %08x", 16'h0100 + k, value));
    end
    // The initialization script waits for the transceiver, so poll until it is done.
    expect_transceiver(1'b1, 0);
    write_register(SPI_START, 32'h0);
    for (int tries = 0; tries < 10; tries++) begin
      read_register(SPI_STATUS, value);
      if (!value[0]) break;
    end
    check(value[3:0] == 4'h0, $sformatf("initialization script run again from word 0: SPI_STATUS %08x", value));
  endtask

  // Rates at full length. Maxima are taken from the start of traffic and
  // rates over a window that opens rate_settle_us later, once every path has locked.
  bit rates = 1'b0;
  bit rates_armed = 1'b0;
  bit measuring = 1'b0;
  longint rate_settle_us = 1500;
  longint window_from_ps = 0, window_to_ps = 0;
  longint window_words = 0, tx_words_from = 0, tx_words_to = 0;
  longint symbols [8] = '{default: 0};

  // planted fault: every stated rate, budget, depth and limit lowered
  real plant_scale = 1.0;

  function automatic int bits_per_symbol(input byte mode);
    return mode == "f" ? 1 : 2;
  endfunction

  function automatic real symbol_us(input byte mode, input int rate, input int code_chips);
    return real'(1 << rate) / 2.0 * (mode == "s" ? real'(code_chips) : 1.0);
  endfunction

  // 32 marker symbols and 36R coded bits
  function automatic real frame_us(input byte mode, input int rate, input int code_chips, input int rows);
    return (32.0 + 36.0 * rows / bits_per_symbol(mode)) * symbol_us(mode, rate, code_chips);
  endfunction

  // one rate against its stated value, within a relative tolerance
  task automatic check_rate(input string what, input real measured, input real stated, input real tolerance,
                            input string unit);
    real error;
    error = stated > 0.0 ? (measured - stated) / stated : 1.0;
    check(error <= tolerance && error >= -tolerance,
          $sformatf("rate: %s %.6g %s against %.6g stated (%s%.3f %%, limit %.2f %%)", what, measured, unit, stated,
                    error < 0.0 ? "-" : "+", 100.0 * (error < 0.0 ? -error : error), 100.0 * tolerance));
  endtask

  always @(posedge dut.clk_dsp) if (measuring && dut.s_valid) window_words++;

  always @(posedge dut.clk_loop) if (measuring)
    for (int n = 0; n < 8; n++) if (dut.sb_valid[n] && dut.sb_first[n]) symbols[n]++;

  // decoders: decodes in the window, busy run of the engine per frame, drops
  int decodes [4] = '{default: 0};
  longint decode_first_ps [4] = '{default: -1};
  longint decode_last_ps [4] = '{default: -1};
  int busy_run [4] = '{default: 0};
  int busy_max [4] = '{default: 0};
  int busy_frames [4] = '{default: 0};
  int dropped_from [4] = '{default: 0};
  int dropped_count [4] = '{default: 0};

  for (genvar c = 0; c < 4; c++) begin : g_rate_dec
    always @(posedge dut.clk_loop) if (rates_armed) begin
      dropped_count[c] = int'(dut.g_dec[c].decode.frames_dropped);
      if (!dut.g_dec[c].decode.engine_idle_tmr[0]) busy_run[c]++;
      else if (busy_run[c] > 0) begin
        if (busy_run[c] > busy_max[c]) busy_max[c] = busy_run[c];
        busy_frames[c]++;
        busy_run[c] = 0;
      end
      if (measuring && (dut.g_dec[c].decode.good || dut.g_dec[c].decode.bad)) begin
        if (decode_first_ps[c] < 0) decode_first_ps[c] = $time;
        decode_last_ps[c] = $time;
        decodes[c]++;
      end
    end
  end

  // FIFO levels as their writing side sees them, and words refused to writers that cannot wait
  int rx_high = 0, tx_high = 0, rx_refused = 0;
  int bb_high [8] = '{default: 0};
  int bb_refused [8] = '{default: 0};
  int fr_high [4] = '{default: 0};
  int tm_high [2] = '{default: 0};

  always @(posedge dut.clk_rx) if (rates_armed) begin
    if (int'(dut.rx_fifo.w_level) > rx_high) rx_high = int'(dut.rx_fifo.w_level);
    if (dut.rx_word_valid && !dut.rx_word_ready) rx_refused++;
  end

  always @(posedge dut.clk_dsp) if (rates_armed)
    if (int'(dut.tx_fifo.w_level) > tx_high) tx_high = int'(dut.tx_fifo.w_level);

  for (genvar n = 0; n < 8; n++) begin : g_rate_bb
    always @(posedge dut.clk_dsp) if (rates_armed) begin
      if (int'(dut.g_bb_fifo[n].fifo.w_level) > bb_high[n]) bb_high[n] = int'(dut.g_bb_fifo[n].fifo.w_level);
      if (dut.ddc_valid[n] && !dut.g_bb_fifo[n].room) bb_refused[n]++;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_rate_fr
    always @(posedge dut.clk_loop) if (rates_armed)
      if (int'(dut.g_fr_fifo[c].fifo.w_level) > fr_high[c]) fr_high[c] = int'(dut.g_fr_fifo[c].fifo.w_level);
  end

  for (genvar m = 0; m < 2; m++) begin : g_rate_tm
    always @(posedge dut.clk_ctrl) if (rates_armed)
      if (int'(dut.g_tm_fifo[m].fifo.w_level) > tm_high[m]) tm_high[m] = int'(dut.g_tm_fifo[m].fifo.w_level);
  end

  // modulators: telemetry frames taken in the window
  int tx_frames [2] = '{default: 0};
  longint tx_first_ps [2] = '{default: -1};
  longint tx_last_ps [2] = '{default: -1};

  always @(posedge dut.clk_dsp) if (measuring)
    for (int m = 0; m < 2; m++)
      if (dut.frame_valid[m] && dut.frame_ready[m] && dut.frame_last[m]) begin
        if (tx_first_ps[m] < 0) tx_first_ps[m] = $time;
        tx_last_ps[m] = $time;
        tx_frames[m]++;
      end

  // RS422 outputs: bit rate within each frame and time on the line in the window
  int tc_bits [4] = '{default: 0};
  longint tc_start_ps [4] = '{default: 0};
  longint tc_previous_ps [4] = '{default: 0};
  longint tc_line_ps [4] = '{default: 0};
  int tc_window_frames [4] = '{default: 0};
  real tc_rate_low [4] = '{default: 1.0e12};
  real tc_rate_high [4] = '{default: 0.0};

  for (genvar c = 0; c < 4; c++) begin : g_rate_tc
    always @(posedge tc_clk[c]) if (rates_armed) begin
      int length;
      length = 18 * int'(decoder_rows[c]) - 38;
      if ($time - tc_previous_ps[c] > US) begin
        tc_bits[c] = 0;
        tc_start_ps[c] = $time;
      end
      tc_previous_ps[c] = $time;
      tc_bits[c]++;
      if (tc_bits[c] == length) begin
        real rate;
        rate = real'(length - 1) * 1.0e12 / real'($time - tc_start_ps[c]);
        if (measuring) begin
          if (rate < tc_rate_low[c]) tc_rate_low[c] = rate;
          if (rate > tc_rate_high[c]) tc_rate_high[c] = rate;
          tc_line_ps[c] += ($time - tc_start_ps[c]) * length / (length - 1);
          tc_window_frames[c]++;
        end
      end
    end
  end

  task automatic rate_window(input bit open);
    measuring = open;
    if (open) begin
      window_from_ps = $time;
      tx_words_from = tx_words;
      for (int c = 0; c < 4; c++) dropped_from[c] = dropped_count[c];
    end else begin
      window_to_ps = $time;
      tx_words_to = tx_words;
    end
  endtask

  // Compare every path with the specification's figures at the end of a run.
  task automatic rate_checks();
    real window_s, stated, measured, budget;
    int depth, air_frames;
    window_s = real'(window_to_ps - window_from_ps) * 1.0e-12;
    $display("tb_modem: rate window %.1f us from %.1f us, rows %0d, plant scale %.2f", window_s * 1.0e6,
             real'(window_from_ps) / real'(US), frame_rows, plant_scale);

    // sample port, both directions, 32 MS/s per antenna
    check_rate("sample port receive words into the down-converters", real'(window_words) / window_s / 1.0e6,
               32.0 * plant_scale, 0.0005, "MS/s");
    check_rate("sample port transmit words at the pins", real'(tx_words_to - tx_words_from) / window_s / 1.0e6,
               32.0 * plant_scale, 0.0005, "MS/s");

    // every receive path at its symbol or chip rate
    for (int n = 0; n < 8; n++) begin
      byte mode;
      mode = carrier_modes[n % 4];
      stated = 1.0 / symbol_us(mode, carrier_rate, chips) * plant_scale;
      check_rate($sformatf("demodulator %0d symbols (%s)", n, mode == "s" ? "DS-DQPSK" : mode == "f" ? "CPFSK" : "DQPSK"),
                 real'(symbols[n]) / window_s / 1.0e6, stated, 0.0005, "Msym/s");
    end

    // decoders: every frame on the air decoded, in its budget
    for (int c = 0; c < 4; c++) begin
      int dropped;
      real period;
      period = frame_us(carrier_modes[c], carrier_rate, chips, int'(decoder_rows[c]));
      stated = 1.0e6 / period * plant_scale;
      dropped = dropped_count[c] - dropped_from[c];
      measured = decodes[c] < 2 ? 0.0 :
                 real'(decodes[c] - 1) * 1.0e12 / real'(decode_last_ps[c] - decode_first_ps[c]);
      check_rate($sformatf("decoder %0d frames decoded (%0d in the window, %0d dropped)", c, decodes[c], dropped),
                 measured, stated, 0.005, "frames/s");
      // The planted fault doubles the frames expected here, since a lower count would pass.
      air_frames = int'($floor(window_s * 1.0e6 / period / plant_scale));
      check(decodes[c] >= 3 && decodes[c] >= air_frames - 1 && dropped == 0,
            $sformatf("rate: decoder %0d decoded %0d frames in the window and dropped %0d, %0d on the air (%0d frame periods)",
                      c, decodes[c], dropped, air_frames, int'($floor(window_s * 1.0e6 / period))));
      budget = 20.0 * 18.0 * real'(decoder_rows[c]) * plant_scale;
      check(busy_frames[c] >= 3 && real'(busy_max[c]) <= budget,
            $sformatf("rate: decoder %0d busy at most %0d loop cycles (%.1f us) per frame over %0d frames, budget %.0f (%.1f us)",
                      c, busy_max[c], real'(busy_max[c]) / 90.0, busy_frames[c], budget, budget / 90.0));
    end

    // FIFOs never full where the writer cannot wait, and never past their depth elsewhere
    depth = plant_scale < 1.0 ? 1 : 16;
    check(rx_high < depth && rx_refused == 0,
          $sformatf("rate: FIFO rx to dsp high-water %0d of %0d words, %0d words refused", rx_high, depth, rx_refused));
    check(tx_high <= depth,
          $sformatf("rate: FIFO dsp to rx high-water %0d of %0d words", tx_high, depth));
    for (int n = 0; n < 8; n++)
      check(bb_high[n] < depth && bb_refused[n] == 0,
            $sformatf("rate: FIFO dsp to loop %0d high-water %0d of %0d words, %0d words refused", n, bb_high[n], depth,
                      bb_refused[n]));
    depth = plant_scale < 1.0 ? 1 : 256;
    for (int c = 0; c < 4; c++)
      check(fr_high[c] < depth,
            $sformatf("rate: FIFO loop to ctrl %0d high-water %0d of %0d words", c, fr_high[c], depth));
    depth = plant_scale < 1.0 ? 1 : 128;
    for (int m = 0; m < 2; m++)
      check(tm_high[m] <= depth,
            $sformatf("rate: FIFO ctrl to dsp %0d high-water %0d of %0d words", m, tm_high[m], depth));

    // modulators: a telemetry frame in every frame slot
    for (int m = 0; m < 2; m++) begin
      real period;
      byte mode;
      mode = transmit_modes[m];
      period = frame_us(mode, transmit_rate, 16, int'(frame_rows));
      stated = 1.0e6 / period * plant_scale;
      measured = tx_frames[m] < 2 ? 0.0 : real'(tx_frames[m] - 1) * 1.0e12 / real'(tx_last_ps[m] - tx_first_ps[m]);
      check_rate($sformatf("modulator %0d telemetry frames taken (%0d in the window)", m, tx_frames[m]), measured, stated,
                 0.005, "frames/s");
      $display("tb_modem: rate: modulator %0d payload %.3f Mb/s", m, measured * real'(18 * frame_rows - 38) / 1.0e6);
    end

    // RS422 outputs at their configured rate, and on the line no longer than one frame per air frame
    for (int c = 0; c < 4; c++) begin
      real line_share, limit, period;
      int length;
      length = 18 * int'(decoder_rows[c]) - 38;
      period = frame_us(carrier_modes[c], carrier_rate, chips, int'(decoder_rows[c]));
      stated = 60.0 / (2.0 * 3.0) * plant_scale;
      check(tc_window_frames[c] >= 2 &&
            tc_rate_low[c] / 1.0e6 >= stated * 0.999 && tc_rate_high[c] / 1.0e6 <= stated * 1.001,
            $sformatf("rate: RS422 output %0d bit rate %.4f to %.4f MHz over %0d frames, configured %.4f MHz", c,
                      tc_rate_low[c] / 1.0e6, tc_rate_high[c] / 1.0e6, tc_window_frames[c], stated));
      // Allow one frame more than the window holds, as a frame may end on each side of it.
      line_share = real'(tc_line_ps[c]) * 1.0e-12 / window_s;
      limit = real'(length) / 10.0e6 * ($floor(window_s / (period * 1.0e-6)) + 1.0) / window_s * plant_scale;
      check(line_share <= limit && line_share >= limit / 2.0,
            $sformatf("rate: RS422 output %0d occupancy %.2f %% (%0d frames), one frame per air frame is %.2f %%", c,
                      100.0 * line_share, tc_window_frames[c], 100.0 * limit));
      tbm_rate_latency(c, (20.0 * 18.0 * real'(decoder_rows[c]) / 90.0 + real'(length) / 10.0 + 60.0) * plant_scale);
    end
  endtask

  // end a run that hangs
  initial begin
    longint limit_us;
    limit_us = 60000;
    void'($value$plusargs("limit=%d", limit_us));
    #(limit_us * US);
    tbm_check(1'b0, $sformatf("run ended by the %0d us limit", limit_us));
    tbm_finish(0, 0);
  end

  initial begin
    logic [31:0] value;
    int us;

    if ($value$plusargs("plant=%s", plant)) $display("tb_modem: planted fault %s", plant);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("traffic=%d", traffic_us));
    quick = $test$plusargs("quick");
    board_reset = $test$plusargs("board_reset");
    void'($value$plusargs("ebn0=%f", ebn0_db));
    void'($value$plusargs("fade=%f", fade_db));
    handover = $test$plusargs("handover");
    if ($value$plusargs("rows=%d", frame_rows)) begin
      for (int c = 0; c < 4; c++) decoder_rows[c] = frame_rows;
      tbm_rows(int'(frame_rows));
    end
    if ($value$plusargs("tm_half_ps=%d", tm_half_ps[0])) for (int i = 1; i < 4; i++) tm_half_ps[i] = tm_half_ps[0];
    bursts = !$test$plusargs("no_bursts");
    rates = $test$plusargs("rates");
    void'($value$plusargs("rate_settle=%d", rate_settle_us));
    if (plant == "rates") plant_scale = 0.5;
    if ($test$plusargs("single_carrier")) single_carrier_plusargs();
    mode_plusargs();
    tbm_start(plant, seed, ebn0_db, fade_db, $test$plusargs("dead"), handover);
    if ($test$plusargs("port_reference")) tbm_port_reference();
    if ($test$plusargs("inject")) begin
      int inject_seed, inject_parts, inject_part, inject_ram_every;
      string inject_record, inject_only;
      inject_seed = seed;
      inject_parts = 1;
      inject_part = 0;
      inject_ram_every = 16;
      inject_record = "";
      inject_only = "";
      void'($value$plusargs("inject_period=%d", inject_period));
      void'($value$plusargs("inject_seed=%d", inject_seed));
      void'($value$plusargs("inject_parts=%d", inject_parts));
      void'($value$plusargs("inject_part=%d", inject_part));
      void'($value$plusargs("inject_ram_every=%d", inject_ram_every));
      void'($value$plusargs("inject_record=%s", inject_record));
      void'($value$plusargs("inject_only=%s", inject_only));
      tbm_inject_start(inject_period, inject_seed, inject_parts, inject_part, inject_ram_every, inject_record,
                       inject_only, $test$plusargs("inject_pairs"));
      inject = 1'b1;
    end
    if ($value$plusargs("sites=%s", sites_kind)) begin
      int sites_unit, sites_sample, sites_seed, sites_parts, sites_part;
      string sites_record;
      sites_unit = 0;
      sites_sample = 0;
      sites_seed = seed;
      sites_parts = 1;
      sites_part = 0;
      sites_record = "";
      void'($value$plusargs("sites_unit=%d", sites_unit));
      void'($value$plusargs("sites_sample=%d", sites_sample));
      void'($value$plusargs("sites_seed=%d", sites_seed));
      void'($value$plusargs("sites_parts=%d", sites_parts));
      void'($value$plusargs("sites_part=%d", sites_part));
      void'($value$plusargs("sites_start=%d", sites_start_us));
      void'($value$plusargs("sites_gap=%d", sites_gap_us));
      void'($value$plusargs("sites_record=%s", sites_record));
      sites_dry = $test$plusargs("sites_dry");
      tbm_sites_output(sites_record);
      void'(tbm_sites_start(sites_kind, sites_unit, sites_sample, sites_seed, sites_parts, sites_part));
    end

    // expect one relock per rx reset
    control.set_read(15'h0005, 8'h01);
    expect_transceiver(1'b1, quick ? 1 : 2);
    if (board_reset || $test$plusargs("ctrl_resets")) expect_transceiver(1'b1, 1);

    // power up and configure through the maintenance port while the port trains
    $display("tb_modem: power-up");
    wait_us(1);
    rst_n = 1'b1;
    wait_us(4);
    expect_register(16'h0000, 32'h4D444C4B, "identity");
    configure();
    expect_register(16'h1101, ddc_frequency(1), "down-converter 1 frequency");
    check(trx_tx_en, $sformatf("port trusted after power-up training, %0d words sent", words_sent));

    // restart every unit datapath together so the model stages start with them
    tbm_arm();
    write_register(16'h0004, 32'h003FFFFF);
    restart_tc_frames = tbm_tc_frames(0);
    restart_ps = $time;
    tm_run = 1'b1;
    $display("tb_modem: traffic at %0d us", $time / US);
    if (sites_kind != "") fork site_walk(); join_none
    if (rates) begin
      rates_armed = 1'b1;
      traffic(rate_settle_us);
      rate_window(1'b1);
      traffic(traffic_us - rate_settle_us);
      rate_window(1'b0);
    end else traffic(traffic_us);
    if ($test$plusargs("spi_sequence")) begin
      spi_sequence();
      traffic(traffic_us);
    end
    if ($test$plusargs("slip_pair")) slip_traffic();
    if ($test$plusargs("rxclk_stop_ns")) lost_clock_traffic();
    if ($test$plusargs("unit_resets")) unit_reset_traffic();
    if ($test$plusargs("maintenance")) maintenance_traffic();
    if ($test$plusargs("ctrl_resets")) ctrl_reset_traffic();
    if ($test$plusargs("event")) event_traffic();

    if (!quick) begin
      // dsp reset and a write that waits across its release
      tbm_command(3, 1, 16'h0003, 2, 16'h4004, 32'h00C0FFEE, 1'b0);
      wait_reset(1, "dsp");
      close_window(30);
      traffic(450);

      // a late copy of the same command, then a copy with a bad CRC
      tbm_command(3, 1, 16'h4004, 32'hBAD0BAD0, -1, 0, 1'b0);
      tbm_command(3, 2, 16'h4004, 32'h0BADC0DE, -1, 0, 1'b1);
      wait_us(300);

      // loop reset and a decoder write
      tbm_command(3, 2, 16'h0003, 4, 16'h3100, 32'h5B, 1'b0);
      wait_reset(2, "loop");
      close_window(30);
      traffic(450);

      // rx reset, which retrains the port, and a sample port write
      tbm_command(3, 3, 16'h0003, 1, 16'h0100, 1, 1'b0);
      wait_reset(0, "rx");
      us = 0;
      while (trx_tx_en && us < 20) begin
        wait_us(1);
        us++;
      end
      check(!trx_tx_en, "transmit disabled while the port retrains");
      us = 0;
      while (!trx_tx_en && us < 2000) begin
        wait_us(1);
        us++;
      end
      check(trx_tx_en, $sformatf("port trusted again %0d us after the rx reset", us));
      close_window(30);
      traffic(450);

      // Hold antenna 1's four demodulators in reset for 10 us (600 ctrl cycles)
      // while antenna 0 stays locked, then count the good frames after relock.
      begin
        logic [15:0] good_before [4];
        int us_waited;
        string verdict;

        check(dut.sb_lock == 8'hFF, $sformatf("all eight demodulators locked before the antenna 1 reset (%02x)",
                                              dut.sb_lock));
        for (int c = 0; c < 4; c++) begin
          read_register(16'h3011 + 16'(c * 256), value);
          good_before[c] = value[15:0];
        end
        for (int n = 4; n < 8; n++) relock_cycles[n] = -1;
        antenna0_unlocked = 0;
        watch_antenna0 = 1'b1;
        write_register(16'h000D, 32'd600);
        write_register(16'h0004, 32'h0000F000);
        us_waited = 0;
        while ((relock_cycles[4] < 0 || relock_cycles[5] < 0 || relock_cycles[6] < 0 || relock_cycles[7] < 0)
               && us_waited < 600) begin
          wait_us(1);
          us_waited++;
        end
        watch_antenna0 = 1'b0;
        for (int n = 4; n < 8; n++) begin
          check(reset_cycles[n] >= 899 && reset_cycles[n] <= 901,
                $sformatf("demodulator %0d held in reset for %0d loop cycles (10 us is 900)", n, reset_cycles[n]));
          // One frame of the specification's length is 1,094 symbols (547 us) at
          // 2 Msym/s. The bench's own frames are shorter (88 us at R = 8).
          verdict = relock_cycles[n] < 88 * 90 ? "within" : "longer than";
          check(relock_cycles[n] >= 0 && relock_cycles[n] < 547 * 90,
                $sformatf("demodulator %0d locked again %0d loop cycles (%0d symbols) after its reset, %s one 88 us frame",
                          n, relock_cycles[n], relock_cycles[n] / 45, verdict));
        end
        check(antenna0_unlocked == 0, $sformatf("antenna 0 kept lock through the antenna 1 reset (%0d cycles without)",
                                                antenna0_unlocked));
        for (int c = 0; c < 4; c++) begin
          read_register(16'h3010 + 16'(c * 256), value);
          check(value[4:3] == 2'b11, $sformatf("decoder %0d uses both antennas again (STATUS %02x)", c, value[7:0]));
        end
        traffic(450);
        for (int c = 0; c < 4; c++) begin
          read_register(16'h3011 + 16'(c * 256), value);
          check(value[15:0] - good_before[c] >= 16'd4,
                $sformatf("decoder %0d decoded %0d good frames across and after the antenna 1 reset", c,
                          value[15:0] - good_before[c]));
        end
        write_register(16'h000D, 32'd16);
      end

      // the waiting writes landed in the first cycles after each release
      check(dsp_landed >= 0 && dsp_landed <= 16, $sformatf("dsp write landed %0d cycles after the reset ended", dsp_landed));
      check(loop_landed >= 0 && loop_landed <= 16, $sformatf("loop write landed %0d cycles after the reset ended", loop_landed));
      check(rx_landed >= 0 && rx_landed <= 16, $sformatf("rx write landed %0d cycles after the reset ended", rx_landed));
      read_register(16'h0218, value);
      check(value[31:16] > 0, $sformatf("telemetry input 0 built %0d frames and its full buffer dropped %0d",
                                        value[15:0], value[31:16]));
      expect_register(16'h4004, 32'h00C0FFEE, "modulator code from the first command, not its copies");
      expect_register(16'h3100, 32'h5B, "decoder control from the second command");
      expect_register(16'h0008, 32'h00010003, "command counter and valid flag");
      expect_register(16'h0009, 32'h00010003, "three commands executed, one refused");
    end

    if (handover) begin
      // the ground station sends 1 to 4 fast, the handover station a late copy of 2 and a bad copy of 3
      for (int counter = 1; counter <= 4; counter++)
        tbm_command(3, counter, 16'h4004, 32'hC0DE0000 + counter, -1, 0, 1'b0);
      tbm_command(2, 2, 16'h4004, 32'hC0DE0002, -1, 0, 1'b0);
      tbm_command(2, 3, 16'h4004, 32'hC0DE0003, -1, 0, 1'b1);
      wait_us(7000);
      check(code_writes.size() == 4, $sformatf("%0d command writes reached modulator 0 CODE", code_writes.size()));
      for (int k = 0; k < code_writes.size(); k++)
        check(code_writes[k] == 32'hC0DE0001 + k, $sformatf("command write %0d carried %08x", k, code_writes[k]));
      expect_register(16'h4004, 32'hC0DE0004, "modulator code from the last command");
      expect_register(16'h0008, 32'h00010004, "command counter and valid flag");
      expect_register(16'h0009, 32'h00010004, "four commands executed, the late copy refused");
    end

    if (board_reset) begin
      // pulse the board reset in mid-traffic, which clears every register
      tm_run = 1'b0;
      wait_us(20);
      tbm_disarm();
      tbm_exempt(1'b1);
      settle(10);
      $display("tb_modem: board reset at %0d us", $time / US);
      rst_n = 1'b0;
      wait_us(1);
      rst_n = 1'b1;
      wait_us(4);
      expect_register(16'h0000, 32'h4D444C4B, "identity after the board reset");
      expect_register(16'h1001, 32'h0, "down-converter 0 frequency cleared by the board reset");
      expect_register(16'h0008, 32'h0, "command counter and valid flag cleared by the board reset");
      configure();
      tbm_exempt(1'b0);
      tbm_telemetry_restart();
      tbm_arm();
      write_register(16'h0004, 32'h003FFFFF);
      tm_run = 1'b1;
      $display("tb_modem: traffic again at %0d us", $time / US);
      traffic(traffic_us / 2);
    end

    wait_us(50);
    check(control.errors == 0, $sformatf("%0d transceiver control port errors in %0d transfers", control.errors,
                                         control.transfers));
    check(control.expected.size() == 0, $sformatf("%0d expected transceiver transfers not seen",
                                                  control.expected.size()));
    expect_register(16'h000C, 32'h0, "no bus errors");
    check(bus_errors == 0 && forced_errors == 0, $sformatf("%0d maintenance accesses and %0d bench accesses failed",
                                                           bus_errors, forced_errors));
    check_reset_ports();
    if (rates) rate_checks();
    tbm_progress($time / 1000);
    tbm_finish(min_frames >= 0 ? min_frames : handover ? 1 : quick ? 3 : 15, quick ? 1 : 3);
  end

endmodule
