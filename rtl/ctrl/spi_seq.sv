// Transceiver SPI sequencer
module spi_seq #(
  parameter int SCRUB_INTERVAL = 5,
  parameter int CYCLES_PER_US = 60
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,
  input  logic rst,

  input  logic [2:0] cfg_wr,
  input  logic [2:0][7:0] cfg_addr,
  input  logic [2:0][31:0] cfg_wdata,
  input  logic cfg_rd,
  output logic [31:0] cfg_rdata,

  input  logic [2:0] script_wr,
  input  logic [2:0] script_rd,
  output logic [31:0] script_rdata,

  input  logic [2:0] rx_reset,
  input  logic [2:0] pn_passed,

  output logic trx_sclk,
  output logic trx_mosi,
  output logic trx_csn,
  input  logic trx_miso,

  output logic corrected_step,
  output logic uncorrectable_step
);

  // register offsets
  localparam logic [7:0] S_START = 8'h00;
  localparam logic [7:0] S_STATUS = 8'h01;
  localparam logic [7:0] S_SINGLE = 8'h02;
  localparam logic [7:0] S_HALF = 8'h03;
  localparam logic [7:0] S_RELOCK = 8'h04;
  localparam logic [7:0] S_ECC = 8'h05;

  // script operations
  localparam logic [1:0] OP_END = 2'd0;
  localparam logic [1:0] OP_TRANSFER = 2'd1;
  localparam logic [1:0] OP_COMPARE = 2'd2;
  localparam logic [1:0] OP_WAIT = 2'd3;

  localparam int WORDS = 256;
  localparam int DATA_W = 26;
  localparam logic [6:0] LAST_TRY = 7'd99;
  localparam int RETRY_CYCLES = 10 * CYCLES_PER_US;

  // built-in default script, loaded by the device configuration
  localparam logic [14:0] TRX_TEST_MODE = 15'h003F;
  localparam logic [14:0] TRX_STATUS = 15'h0005;

  function automatic logic [WORDS*DATA_W-1:0] default_script();
    logic [WORDS*DATA_W-1:0] words;
    words = 0;

    // initialization, ending at the zero word 4
    words[0*DATA_W +: DATA_W] = {OP_WAIT, 24'd500};
    words[1*DATA_W +: DATA_W] = {OP_TRANSFER, 1'b0, TRX_TEST_MODE, 8'h00};
    words[2*DATA_W +: DATA_W] = {OP_COMPARE, 1'b1, TRX_STATUS, 8'h01};
    words[3*DATA_W +: DATA_W] = {2'd0, 16'd0, 8'h01};

    // PN-on and PN-off parts
    words[8*DATA_W +: DATA_W] = {OP_TRANSFER, 1'b0, TRX_TEST_MODE, 8'h01};
    words[12*DATA_W +: DATA_W] = {OP_TRANSFER, 1'b0, TRX_TEST_MODE, 8'h00};
    return words;
  endfunction

  typedef logic [3:0] phase_t;
  localparam phase_t P_IDLE = 4'd0;
  localparam phase_t P_OP = 4'd1;
  localparam phase_t P_MASK = 4'd2;
  localparam phase_t P_CHECK = 4'd3;
  localparam phase_t P_SEND = 4'd4;
  localparam phase_t P_SEND_COMPARE = 4'd5;
  localparam phase_t P_SEND_SINGLE = 4'd6;
  localparam phase_t P_WAIT = 4'd7;
  localparam phase_t P_RETRY = 4'd8;

  // fetch steps, counted down in the timer
  localparam logic [9:0] F_ISSUE = 10'd4;
  localparam logic [9:0] F_REPEAT = 10'd3;

  typedef struct packed {
    phase_t phase;
    logic [7:0] word;
    logic [23:0] shift;
    logic [4:0] bits;
    logic [9:0] timer;
    logic csn;
    logic sclk;
    logic [6:0] tries;
    logic [1:0] relock;
    logic relock_request;
    logic compare_error;
    logic word_error;
    logic refused;
  } state_t;

  localparam int SW = $bits(state_t);

  // Every reset starts the script at word 0 with the chip select high. The
  // timer starts two steps early, so that a register access started in the
  // first cycle after the reset reaches the RAM ahead of the first read.
  localparam logic [SW-1:0] RESET_STATE = {P_OP, 8'd0, 24'd0, 5'd0, F_ISSUE + 10'd2, 1'b1, 1'b0, 7'd0, 2'd0, 4'd0};

  logic [2:0][SW-1:0] state_q, state_d;

  tmr_reg #(.W(SW), .RESET(RESET_STATE)) u_state (
    .clk(clk), .rst_tmr(rst_tmr), .d(state_d), .en(3'b111), .q(state_q));

  // configuration
  logic [2:0][7:0] half_copy;
  logic [2:0][15:0] relock_copy;
  logic [7:0] half_read;
  logic [15:0] relock_read;

  cfg_reg #(.ADDR(S_HALF), .W(8), .RESET(8'd3)) u_half (
    .clk(clk), .rst_tmr(rst_tmr), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .q_tmr(half_copy), .q(half_read));

  cfg_reg #(.ADDR(S_RELOCK), .W(16), .RESET(16'h0C08)) u_relock (
    .clk(clk), .rst_tmr(rst_tmr), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .q_tmr(relock_copy), .q(relock_read));

  // synchronize the read data pin
  logic [2:0] miso_sync;
  logic miso;

  sync_tmr #(.W(1)) u_miso_sync (.clk(clk), .rst_tmr(rst_tmr), .d({3{trx_miso}}), .q(miso_sync));

  assign miso = ctrl_pkg::majority(miso_sync);

  // script RAM port A, the register bus first
  logic [2:0] bus_access;
  logic bus_en;
  logic bus_we;
  logic [2:0][DATA_W-1:0] wdata_copy;
  logic [DATA_W-1:0] bus_wdata;
  logic fetch_en;
  logic [7:0] fetch_addr;
  logic a_en;
  logic [7:0] a_addr;
  logic [DATA_W-1:0] a_rdata;
  logic a_double;
  logic [2:0] fetch_copy;
  logic [2:0][8:0] fetch_addr_copy;
  logic [7:0] fetch_word;
  logic fetch_next;

  for (genvar k = 0; k < 3; k++) begin : g_bus
    assign bus_access[k] = script_wr[k] || script_rd[k];
    assign wdata_copy[k] = cfg_wdata[k][DATA_W-1:0];
  end

  // The write enable, address and data come straight from voters of the
  // held access copies, because a single register after a voter would let
  // one upset store a valid word at a wrong address.
  tmr_vote_direct #(.W(1)) u_bus_en (.d(bus_access), .q(bus_en));
  tmr_vote_direct #(.W(1)) u_bus_we (.d(script_wr), .q(bus_we));
  tmr_vote_direct #(.W(DATA_W)) u_bus_wdata (.d(wdata_copy), .q(bus_wdata));

  // vote the fetch, which reads each word twice
  logic fetch_voted;

  tmr_vote_direct #(.W(1)) u_fetch (.d(fetch_copy), .q(fetch_voted));
  tmr_vote_direct #(.W(9)) u_fetch_addr (.d(fetch_addr_copy), .q({fetch_word, fetch_next}));

  assign fetch_addr = fetch_word + {7'd0, fetch_next};

  assign fetch_en = fetch_voted && !bus_en;
  assign a_en = bus_en || fetch_en;
  assign a_addr = bus_en ? cfg_addr[0] : fetch_addr;

  logic [7:0] unused_scrub_addr;
  logic unused_scrub_read;
  logic unused_sweep_done;
  logic unused_b_rvalid;
  logic [DATA_W-1:0] unused_b_rdata;
  logic unused_b_single;
  logic unused_b_double;
  logic unused_a_single;
  logic unused_a_rvalid;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  ecc_ram #(.DATA_W(DATA_W), .DEPTH(WORDS), .INTERVAL(SCRUB_INTERVAL), .COUNT_W(16), .B_WRITES(1'b0),
            .INIT(default_script())) u_ram (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst),
    .a_en(a_en), .a_we(bus_we), .a_addr(a_addr), .a_wdata(bus_wdata),
    .a_rvalid(unused_a_rvalid), .a_rdata(a_rdata), .a_single(unused_a_single), .a_double(a_double),
    .b_en(1'b0), .b_we(1'b0), .b_addr('0), .b_wdata('0),
    .b_rvalid(unused_b_rvalid), .b_rdata(unused_b_rdata), .b_single(unused_b_single), .b_double(unused_b_double),
    .scrub_addr(unused_scrub_addr), .scrub_read(unused_scrub_read), .sweep_done(unused_sweep_done),
    .corrected_count(corrected_count), .uncorrectable_count(uncorrectable_count));

  // The read data register behind the decoder is single, so the fetch takes
  // a word only when its two reads agree, and a flip there costs a retry.
  logic [DATA_W:0] first_read;
  logic reads_agree;

  always_ff @(posedge clk) first_read <= {a_double, a_rdata};

  assign reads_agree = first_read == {a_double, a_rdata};
  assign script_rdata = 32'(a_rdata);

  // next state of each copy
  logic [2:0] done_copy;
  logic [2:0][21:0] status_copy;
  logic [2:0][2:0] pins_copy;

  for (genvar k = 0; k < 3; k++) begin : g_copy
    state_t cur, nxt;
    logic [9:0] half;
    logic expired;
    logic fetching;
    logic start_write;
    logic single_write;
    logic start_on;
    logic start_off;
    logic idle;
    logic [1:0] op;
    logic [7:0] mask;
    logic [7:0] expected;

    assign cur = state_t'(state_q[k]);
    assign expired = cur.timer[9:1] == 9'd0;
    assign fetching = cur.phase == P_OP || cur.phase == P_MASK || cur.phase == P_CHECK;
    assign idle = cur.phase == P_IDLE;
    assign op = a_rdata[25:24];
    assign mask = cur.shift[15:8];
    assign expected = a_rdata[7:0];

    // clamp the half period at 3 by setting the two low bits of a value below 4
    assign half = {2'd0, half_copy[k][7:2], half_copy[k][1:0] | {2{half_copy[k][7:2] == 6'd0}}};

    assign start_write = cfg_wr[k] && cfg_addr[k] == S_START;
    assign single_write = cfg_wr[k] && cfg_addr[k] == S_SINGLE;
    assign start_on = idle && cur.relock_request && !rx_reset[k];
    assign start_off = idle && !start_on && cur.relock == 2'd2 && pn_passed[k];

    always_comb begin
      nxt = cur;
      done_copy[k] = 1'b0;

      // count the timer down to 1, holding a fetch until the port is free
      if (!expired && !(fetching && cur.timer == F_ISSUE && bus_en)) nxt.timer = cur.timer - 1'b1;

      // request a relock while the rx reset is asserted
      if (rx_reset[k]) nxt.relock_request = 1'b1;

      case (cur.phase)
        P_IDLE: begin
          if (start_on || start_off) begin
            nxt.phase = P_OP;
            nxt.word = start_on ? relock_copy[k][7:0] : relock_copy[k][15:8];
            nxt.timer = F_ISSUE;
            nxt.relock = start_on ? 2'd1 : 2'd3;
            nxt.relock_request = 1'b0;
          end else if (start_write) begin
            nxt.phase = P_OP;
            nxt.word = cfg_wdata[k][7:0];
            nxt.timer = F_ISSUE;
            nxt.tries = '0;
            nxt.compare_error = 1'b0;
            nxt.word_error = 1'b0;
            nxt.refused = 1'b0;
          end else if (single_write) begin
            nxt.phase = P_SEND_SINGLE;
            nxt.shift = cfg_wdata[k][23:0];
            nxt.csn = 1'b0;
            nxt.bits = 5'd24;
            nxt.timer = half;
            nxt.refused = 1'b0;
          end
        end

        P_OP, P_MASK, P_CHECK: begin
          if (expired) begin
            if (!reads_agree) nxt.timer = F_ISSUE;
            else if (a_double) begin
              nxt.phase = P_IDLE;
              nxt.word_error = 1'b1;
            end else if (cur.phase == P_MASK) begin
              nxt.shift[15:8] = a_rdata[7:0];
              nxt.phase = P_CHECK;
              nxt.timer = F_ISSUE;
            end else if (cur.phase == P_CHECK) begin
              if (((expected ^ cur.shift[7:0]) & mask) == 8'd0) begin
                nxt.word = cur.word + 8'd2;
                nxt.tries = '0;
                nxt.phase = P_OP;
                nxt.timer = F_ISSUE;
              end else if (cur.tries == LAST_TRY) begin
                nxt.tries = '0;
                nxt.phase = P_IDLE;
                nxt.compare_error = 1'b1;
              end else begin
                nxt.tries = cur.tries + 1'b1;
                nxt.phase = P_RETRY;
                nxt.timer = 10'(RETRY_CYCLES);
              end
            end else begin
              nxt.shift = a_rdata[23:0];
              case (op)
                OP_END: nxt.phase = P_IDLE;
                OP_TRANSFER, OP_COMPARE: begin
                  nxt.phase = op == OP_TRANSFER ? P_SEND : P_SEND_COMPARE;
                  nxt.csn = 1'b0;
                  nxt.bits = 5'd24;
                  nxt.timer = half;
                end
                default: begin
                  nxt.phase = P_WAIT;
                  nxt.timer = 10'(CYCLES_PER_US);
                end
              endcase
            end
          end
        end

        P_SEND, P_SEND_COMPARE, P_SEND_SINGLE: begin
          if (expired) begin
            nxt.timer = half;
            if (cur.sclk) begin
              // take the read bit at the falling edge and present the next one
              nxt.sclk = 1'b0;
              nxt.shift = {cur.shift[22:0], miso};
              nxt.bits = cur.bits - 1'b1;
            end else if (cur.bits != 5'd0) nxt.sclk = 1'b1;
            else if (!cur.csn) nxt.csn = 1'b1;
            else begin
              done_copy[k] = 1'b1;
              nxt.timer = F_ISSUE;
              case (cur.phase)
                P_SEND: begin
                  nxt.phase = P_OP;
                  nxt.word = cur.word + 8'd1;
                end
                P_SEND_COMPARE: nxt.phase = P_MASK;
                default: nxt.phase = P_IDLE;
              endcase
            end
          end
        end

        P_RETRY: begin
          if (expired) begin
            nxt.phase = P_OP;
            nxt.timer = F_ISSUE;
          end
        end

        default: begin
          // count microseconds in the shift register
          if (expired) begin
            if (cur.shift[15:1] == 15'd0) begin
              nxt.phase = P_OP;
              nxt.timer = F_ISSUE;
              nxt.word = cur.word + 8'd1;
            end else begin
              nxt.shift[15:0] = cur.shift[15:0] - 1'b1;
              nxt.timer = 10'(CYCLES_PER_US);
            end
          end
        end
      endcase

      // end a relock part with its script
      if (!idle && nxt.phase == P_IDLE && cur.phase != P_SEND_SINGLE) begin
        if (cur.relock == 2'd1) nxt.relock = 2'd2;
        else if (cur.relock == 2'd3) nxt.relock = 2'd0;
      end

      // refuse a start that is not taken
      if ((start_write || single_write) && !(idle && !start_on && !start_off)) nxt.refused = 1'b1;
    end

    assign fetch_copy[k] = fetching && (cur.timer == F_ISSUE || cur.timer == F_REPEAT);
    assign fetch_addr_copy[k] = {cur.word, cur.phase == P_MASK};
    assign pins_copy[k] = {cur.csn, cur.sclk, cur.shift[23] && !cur.csn};

    assign state_d[k] = nxt;
    assign status_copy[k] = {cur.shift[7:0], cur.word, cur.relock, cur.refused, cur.word_error,
                             cur.compare_error, !idle};
  end

  // drive the pins from one output register
  tmr_out #(.W(3)) u_pins (.clk(clk), .d(pins_copy), .q({trx_csn, trx_sclk, trx_mosi}));

  // status readback
  logic [13:0] status_read;
  logic [7:0] shift_read;
  logic done_read;
  logic [7:0] last_read;
  logic [2:0][22:0] status_done_copy;

  for (genvar k = 0; k < 3; k++) begin : g_status
    assign status_done_copy[k] = {done_copy[k], status_copy[k]};
  end

  tmr_out #(.W(23)) u_status (.clk(clk), .d(status_done_copy), .q({done_read, shift_read, status_read}));

  // The read data is held in a single register, loaded one cycle after the
  // transfer ends, while the shift register still holds it.
  always_ff @(posedge clk)
    if (rst) last_read <= '0;
    else if (done_read) last_read <= shift_read;

  always_ff @(posedge clk) begin
    if (rst) cfg_rdata <= '0;
    else if (cfg_rd) begin
      case (cfg_addr[0])
        S_STATUS: cfg_rdata <= {8'd0, last_read, status_read[13:6], 2'd0, status_read[5:0]};
        S_HALF: cfg_rdata <= {24'd0, half_read};
        S_RELOCK: cfg_rdata <= {16'd0, relock_read};
        S_ECC: cfg_rdata <= {uncorrectable_count, corrected_count};
        default: cfg_rdata <= '0;
      endcase
    end
  end

  // pass each ECC count step to the global sums
  logic corrected_low_q;
  logic uncorrectable_low_q;

  always_ff @(posedge clk) begin
    corrected_low_q <= corrected_count[0];
    uncorrectable_low_q <= uncorrectable_count[0];
  end

  assign corrected_step = corrected_count[0] != corrected_low_q;
  assign uncorrectable_step = uncorrectable_count[0] != uncorrectable_low_q;

endmodule
