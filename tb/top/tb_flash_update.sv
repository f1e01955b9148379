// Flash update through the controller registers
`timescale 1ps / 1ps

module tb_flash_update;

  import ecp5_boot_pkg::*;

`ifdef UPSETS
  import "DPI-C" function void tbm_inject_prefix(input string prefix);
  import "DPI-C" function void tbm_inject_start(input int period, input int seed, input int parts, input int part,
                                                input int ram_every, input string record, input string only,
                                                input bit pairs);
  import "DPI-C" function void tbm_inject(input int domain);
  import "DPI-C" function void tbm_inject_progress();
  import "DPI-C" function int tbm_inject_finish();
`endif

  localparam longint US = 1000000;

  int passed = 0;
  int failed = 0;
  string plant = "";

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("tb_flash_update: ok   %s", what);
    end else begin
      failed++;
      $display("tb_flash_update: FAIL %s", what);
    end
  endtask

  task automatic wait_us(input longint us);
    #(us * US);
  endtask

  // set the flash map
  localparam int unsigned GOLDEN = 32'h000000;
  localparam int unsigned SLOT = 32'h200000;
  localparam int unsigned SLOT_END = 32'h400000;
  localparam int unsigned PREAMBLE_PAGE = 32'h200100;
  int image_frames = 15;

  // board
  logic clk_ref = 1'b0;
  logic rst_n = 1'b0;
  logic pn_mode, trx_miso, flash_miso;
  logic rx_clk, rx_frame;
  logic [5:0] rx_data, tx_data;
  logic reboot_n, tx_clk, tx_frame, trx_sclk, trx_mosi, trx_csn, trx_tx_en, trx_reset_n;
  logic maint_tx, flash_csn, flash_mosi;
  logic [3:0] tc_clk, tc_data;

  always #12500 clk_ref = ~clk_ref;

  trx_model transceiver (
    .run_clock(1'b1), .pn_mode(pn_mode), .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data));

  trx_spi #(.NAME("tb_flash_update: transceiver"), .PN_ADDRESS(15'h003F), .PN_MASK(8'hFF), .PN_ON(8'h01)) control (
    .reset_n(trx_reset_n), .sclk(trx_sclk), .mosi(trx_mosi), .csn(trx_csn), .miso(trx_miso), .pn_mode(pn_mode));

  modem_top #(.TRAIN_WINDOW_LOG2(4), .TRAIN_CHECK_LOG2(8)) dut (
    .clk_ref(clk_ref), .rst_n(rst_n), .reboot_n(reboot_n),
    .rx_clk(rx_clk), .rx_frame(rx_frame), .rx_data(rx_data),
    .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data),
    .trx_sclk(trx_sclk), .trx_mosi(trx_mosi), .trx_miso(trx_miso), .trx_csn(trx_csn),
    .trx_tx_en(trx_tx_en), .trx_reset_n(trx_reset_n),
    .tm_clk(4'd0), .tm_data(4'hF), .tc_clk(tc_clk), .tc_data(tc_data),
    .maint_rx(1'b1), .maint_tx(maint_tx),
    .flash_csn(flash_csn), .flash_mosi(flash_mosi), .flash_miso(flash_miso));

  // The flash clock leaves through USRMCLK, which has no output in the primitive model.
  logic flash_sclk;

  assign flash_sclk = dut.flash_clock.USRMCLKI && !dut.flash_clock.USRMCLKTS;

  spi_flash #(.NAME("tb_flash_update: flash"), .PROGRAM_PS(20_000_000), .BLOCK_ERASE_PS(100_000_000)) flash (
    .csn(flash_csn), .sclk(flash_sclk), .mosi(flash_mosi), .miso(flash_miso));

  // Register accesses go straight onto the register bus in place of the
  // maintenance port, which would take 152 us each and 19 ms per page. The
  // port stays idle, so the bench owns its request lines while it forces them.
  int bus_errors = 0;

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge dut.clk_ctrl);
    force dut.ctrl.maint_write = {3{write}};
    force dut.ctrl.maint_addr = {3{address}};
    force dut.ctrl.maint_wdata = {3{data}};
    force dut.ctrl.maint_req = 3'b111;

    // Look for the take after the request has settled, ahead of the edge that takes it.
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
    if (cycles >= 1000 || dut.ctrl.bus_err !== 3'b000) begin
      bus_errors++;
      $display("tb_flash_update: access to %04x failed after %0d cycles", address, cycles);
    end
    @(negedge dut.clk_ctrl);
    release dut.ctrl.maint_req;
    release dut.ctrl.maint_write;
    release dut.ctrl.maint_addr;
    release dut.ctrl.maint_wdata;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bus_access(1'b0, address, 32'h0, data);
  endtask

  // name controller registers
  localparam logic [15:0] FLASH_COMMAND = 16'h0500;
  localparam logic [15:0] FLASH_ADDRESS = 16'h0501;
  localparam logic [15:0] FLASH_STATUS = 16'h0502;
  localparam logic [15:0] FLASH_PREAMBLE = 16'h0503;
  localparam logic [15:0] FLASH_FINAL = 16'h0504;
  localparam logic [15:0] FLASH_REBOOT = 16'h0506;
  localparam logic [15:0] PAGE_BUFFER = 16'h0600;

  // run one command
  task automatic flash_command(input logic [2:0] code, input int unsigned address, output logic [31:0] status);
    int polls;
    write_register(FLASH_ADDRESS, address);
    write_register(FLASH_COMMAND, code);
    polls = 0;
    do begin
      read_register(FLASH_STATUS, status);
      polls++;
      if (!status[0]) break;
      #(2 * US);
    end while (polls < 20000);
  endtask

  task automatic load_buffer(input logic [7:0] image [$], input int unsigned offset);
    for (int w = 0; w < 128; w++) begin
      logic [7:0] high, low;
      high = offset + 2 * w < image.size() ? image[offset + 2 * w] : 8'hFF;
      low = offset + 2 * w + 1 < image.size() ? image[offset + 2 * w + 1] : 8'hFF;
      write_register(PAGE_BUFFER + 16'(w), {16'd0, high, low});
    end
  endtask

  // build images
  image_builder builder = new();
  boot_model boot = new();
  logic [7:0] old_image [$];
  logic [7:0] new_image [$];
  logic [7:0] golden_image [$];

  function automatic void place(input int unsigned base, input logic [7:0] image [$]);
    foreach (image[k]) flash.poke(base + k, image[k]);
  endfunction

  function automatic bit has_text(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string image_name(input boot_t result);
    bit is_new, is_old;
    if (!result.loaded) return "none";
    if (result.address == GOLDEN) return "golden";
    if (result.address != SLOT) return $sformatf("image at %06x", result.address);
    is_new = 1'b1;
    is_old = 1'b1;
    for (int k = 0; k < new_image.size(); k++)
      if ((boot.memory.exists(SLOT + k) ? boot.memory[SLOT + k] : 8'hFF) != new_image[k]) is_new = 1'b0;
    for (int k = 0; k < old_image.size(); k++)
      if ((boot.memory.exists(SLOT + k) ? boot.memory[SLOT + k] : 8'hFF) != old_image[k]) is_old = 1'b0;
    if (is_new) return "new primary";
    if (is_old) return "old primary";
    return "another primary";
  endfunction

  // Boot the contents in boot.memory at power-up, follow the golden image's boot
  // address, and flag a preamble in the slot ahead of a body that does not load.
  int partial_snapshots = 0;

  function automatic string boot_contents(output string path, output bit partial);
    boot_t first, second, direct;
    first = boot.power_up();
    second = boot.reboot(first);
    direct = boot.attempt(SLOT);
    partial = !direct.loaded && !has_text(direct.path, "no preamble");
    path = second.path;
    return image_name(second);
  endfunction

  // record flash contents
  string step_names [$];
  bit step_mid [$];
  string outcomes [$];
  string paths [$];
  bit partials [$];

  task automatic record(input string name, input bit middle);
    string path;
    bit partial;
    if (middle) flash.take_snapshot();
    else flash.snapshot = flash.memory;
    boot.memory = flash.snapshot;
    if (middle) name = {"during ", name};
    else if (name != "before the update") name = {"after ", name};
    step_names.push_back(name);
    step_mid.push_back(middle);
    outcomes.push_back(boot_contents(path, partial));
    paths.push_back(path);
    partials.push_back(partial);
  endtask

  // record mid-operation contents
  string current_step = "";

  initial forever begin
    longint half;
    @(posedge flash.busy);
    half = (flash.busy_until - flash.busy_from) / 2;
    #(half);
    if (flash.busy && current_step != "") record(current_step, 1'b1);
  end

  task automatic program_step(input int unsigned page, output logic [31:0] status);
    load_buffer(new_image, page - SLOT);
    current_step = $sformatf("page %06x", page);
    flash_command(3'd2, page, status);
    current_step = "";
  endtask

  initial begin
    logic [31:0] value, status;
    int us;
    string path;
    bit partial;
    int unsigned pages [$];

    if ($value$plusargs("plant=%s", plant)) $display("tb_flash_update: planted fault %s", plant);
    void'($value$plusargs("frames=%d", image_frames));
    control.set_read(15'h0005, 8'h01);

    // load the delivered flash
    builder.build(image_frames, 8'h20, 1);
    golden_image = builder.bytes;
    builder.build(image_frames, 8'h20, 2);
    old_image = builder.bytes;
    builder.build(image_frames, plant == "boot_address" ? 8'h00 : 8'h20, 3);
    new_image = builder.bytes;
    place(GOLDEN, golden_image);
    place(SLOT, old_image);
    $display("tb_flash_update: reduced images of %0d bytes, %0d frames", new_image.size(), image_frames);
    for (int unsigned a = SLOT; a < SLOT + new_image.size(); a += 256) begin
      bit blank;
      blank = 1'b1;
      for (int unsigned k = a - SLOT; k < a - SLOT + 256 && k < new_image.size(); k++)
        if (new_image[k] != 8'hFF) blank = 1'b0;
      if (!blank && a != PREAMBLE_PAGE) pages.push_back(a);
    end

    $display("tb_flash_update: power-up");
    wait_us(1);
    rst_n = 1'b1;
    wait_us(20);
    read_register(16'h0000, value);
    check(value == 32'h4D444C4B, $sformatf("identity %08x over the bus path", value));
    read_register(FLASH_PREAMBLE, value);
    check(value == PREAMBLE_PAGE, $sformatf("FLASH_PREAMBLE %06x", value));
    record("before the update", 1'b0);

    // check closed-slot refusals
    load_buffer(new_image, 0);
    flash_command(3'd2, SLOT + 32'h300, status);
    check(status[1] && flash.programs == 0, $sformatf("program in the closed slot refused (status %08x)", status));
    flash_command(3'd3, GOLDEN, status);
    check(status[1] && flash.erases == 0, $sformatf("erase of the golden sector refused (status %08x)", status));

    // open the slot
    current_step = $sformatf("erase %06x", PREAMBLE_PAGE & ~32'hFFFF);
    flash_command(3'd3, PREAMBLE_PAGE, status);
    current_step = "";
    check(!status[1] && !status[2] && status[4], $sformatf("preamble sector erased, slot open (status %08x)", status));
    record($sformatf("erase %06x", PREAMBLE_PAGE & ~32'hFFFF), 1'b0);

    // plant the wrong order
    if (plant == "preamble_first") begin
      write_register(FLASH_FINAL, 32'h0000_0001);
      program_step(PREAMBLE_PAGE, status);
      record($sformatf("page %06x", PREAMBLE_PAGE), 1'b0);
    end else begin
      load_buffer(new_image, PREAMBLE_PAGE - SLOT);
      flash_command(3'd2, PREAMBLE_PAGE, status);
      check(status[1], $sformatf("preamble page refused without FLASH_FINAL (status %08x)", status));
    end

    // program the other pages
    foreach (pages[k]) begin
      program_step(pages[k], status);
      check(!status[1] && !status[2] && !status[3], $sformatf("page %06x programmed and verified (status %08x)",
                                                             pages[k], status));
      record($sformatf("page %06x", pages[k]), 1'b0);
    end
    flash_command(3'd2, SLOT_END, status);
    check(status[1], $sformatf("program past the slot refused (status %08x)", status));

    // refuse a count that differs
    if (plant != "preamble_first") begin
      write_register(FLASH_FINAL, {2'b00, 14'(pages.size() - 1), 16'h0001});
      read_register(FLASH_FINAL, value);
      check(!value[0] && value[29:16] == pages.size(), $sformatf("FLASH_FINAL with one page too few reads %08x",
                                                                  value));
      flash_command(3'd2, PREAMBLE_PAGE, status);
      check(status[1], $sformatf("preamble page refused after it (status %08x)", status));
    end

    // program the preamble page
    if (plant != "preamble_first") begin
      write_register(FLASH_FINAL, {2'b00, 14'(pages.size()), 16'h0001});
      read_register(FLASH_FINAL, value);
      check(value[0] && value[29:16] == pages.size(), $sformatf("FLASH_FINAL with %0d pages reads %08x",
                                                                 pages.size(), value));
      program_step(PREAMBLE_PAGE, status);
      check(!status[1] && !status[2] && !status[4], $sformatf("preamble page programmed, slot closed (status %08x)",
                                                             status));
      record($sformatf("page %06x", PREAMBLE_PAGE), 1'b0);
    end

    // boot every cut
    foreach (outcomes[k]) begin
      string expected, note;
      if (k == 0) expected = "old primary";
      else if (k == outcomes.size() - 1) expected = "new primary";
      else expected = "golden";
      note = "";
      if (partials[k]) begin
        partial_snapshots++;
        note = ", slot holds a preamble ahead of a bad body";
      end
      check(outcomes[k] == expected && !(partials[k] && !step_mid[k]),
            $sformatf("cut %s: %s, expected %s%s", step_names[k], outcomes[k], expected, note));
    end
    $display("tb_flash_update: %0d of %0d cuts leave a preamble ahead of a bad body", partial_snapshots,
             outcomes.size());

    // request a reboot
    boot.memory = flash.memory;
    begin
      boot_t running, next;
      longint low_from;
      running = boot.reboot(boot.power_up());
      check(image_name(running) == "new primary", $sformatf("good update boots %s (%s)", image_name(running),
                                                          running.path));
      write_register(FLASH_REBOOT, 32'hB007);
      us = 0;
      while (reboot_n && us < 100) begin
        wait_us(1);
        us++;
      end
      low_from = $time;
      check(!reboot_n, $sformatf("reboot_n low %0d us after the request", us));
      while (!reboot_n && $time - low_from < 2000 * US) wait_us(10);
      check(reboot_n && $time - low_from >= 990 * US && $time - low_from <= 1010 * US,
            $sformatf("reboot_n low for %0d us", ($time - low_from) / US));
      next = boot.reboot(running);
      check(image_name(next) == "new primary", $sformatf("reboot from the new primary loads %s (boot address %06x)",
                                                        image_name(next), running.boot_address));
    end

    // corrupt the body
    flash.poke(SLOT + 1000, flash.peek(SLOT + 1000) ^ 8'h04);
    boot.memory = flash.memory;
    check(boot_contents(path, partial) == "golden" && has_text(path, "CRC error"),
          $sformatf("primary with a corrupted body: %s (%s)", boot_contents(path, partial), path));

    // reset during a page read
    write_register(FLASH_ADDRESS, SLOT);
    write_register(FLASH_COMMAND, 3'd1);
    wait_us(20);
    check(!flash_csn, "page read under way");
    rst_n = 1'b0;
    @(posedge dut.rst_ctrl);
    us = 0;
    while (!flash_csn && us < 8) begin
      @(posedge dut.clk_ctrl);
      us++;
    end
    check(flash_csn, $sformatf("flash_csn high %0d ctrl cycles after the reset", us));
    wait_us(1);
    rst_n = 1'b1;

    // access in the first cycle after the reset
    @(negedge dut.rst_ctrl);
    read_register(FLASH_STATUS, status);
    check(status == 32'h0, $sformatf("FLASH_STATUS %08x in the first cycle after the reset", status));
    read_register(FLASH_PREAMBLE, value);
    check(value == PREAMBLE_PAGE, $sformatf("FLASH_PREAMBLE %06x after the reset", value));
    flash_command(3'd2, SLOT + 32'h200, status);
    check(status[1], $sformatf("slot closed by the reset (status %08x)", status));

    check(flash.errors == 0 && flash.refused == 0, $sformatf("%0d flash protocol errors, %0d commands ignored",
                                                             flash.errors, flash.refused));
    check(bus_errors == 0, $sformatf("%0d register accesses failed", bus_errors));
    finish_upsets();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_flash_update: failed");
    $finish;
  end

`ifdef UPSETS
  // Flip one copy bit every inject_period cycles of each clock, as the
  // top-level bench does, while the update runs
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

  initial if ($test$plusargs("inject")) begin
    int inject_seed, inject_parts, inject_part, inject_ram_every;
    string inject_record, inject_only;
    inject_seed = 1;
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
    tbm_inject_prefix("tb_flash_update");
    tbm_inject_start(inject_period, inject_seed, inject_parts, inject_part, inject_ram_every, inject_record,
                     inject_only, 1'b0);
    inject = 1'b1;
    forever begin
      #(longint'(500) * US);
      tbm_inject_progress();
    end
  end

  // add the injection's own checks to the verdict
  task automatic finish_upsets();
    if (inject) failed += tbm_inject_finish();
  endtask
`else
  task automatic finish_upsets();
  endtask
`endif

  // stop a hung run
  initial begin
    #(longint'(200000) * US);
    $display("tb_flash_update: FAIL run ended by the 200 ms limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_flash_update: failed");
  end

endmodule
