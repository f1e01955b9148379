// Global register block
module global_regs #(
  parameter int UNIT_RESETS = 23,
  parameter int STRETCH = 16
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,
  input  logic rst,

  input  logic [2:0] cfg_wr,
  input  logic [2:0][7:0] cfg_addr,
  input  logic [2:0][31:0] cfg_wdata,
  input  logic cfg_rd,
  output logic [31:0] cfg_rdata,

  output logic [2:0][2:0] domain_reset,
  output logic [2:0][UNIT_RESETS-1:0] unit_reset,
  output logic [2:0] loopback,

  input  logic [2:0] command_accept,
  input  logic [2:0][15:0] command_counter,
  output logic [2:0][15:0] command_last,
  output logic [2:0] command_valid,

  input  logic [31:0] status,
  input  logic [31:0] clock_monitor,
  input  logic [31:0] ecc_corrected,
  input  logic [31:0] ecc_uncorrectable,
  input  logic [31:0] count_ecc
);

  import ctrl_pkg::*;

  localparam int TIMER_W = $clog2(STRETCH) + 1;
  localparam int VALUE_W = UNIT_RESETS > 17 ? UNIT_RESETS : 17;

  typedef struct packed {
    logic loopback;
    logic [15:0] last;
    logic valid;
    logic [2:0] domain_mask;
    logic [TIMER_W-1:0] domain_timer;
    logic [UNIT_RESETS-1:0] unit_mask;
    logic [15:0] unit_time;
    logic [15:0] unit_timer;
  } state_t;

  localparam int SW = $bits(state_t);

  logic [2:0][SW-1:0] state_q, state_d;
  logic [2:0][15:0] unit_time_copy;

  // UNIT_RESET_TIME, the second field from the bottom, starts at STRETCH
  tmr_reg #(.W(SW), .RESET(SW'({16'(STRETCH), 16'd0}))) u_state (
    .clk(clk), .rst_tmr(rst_tmr), .d(state_d), .en(3'b111), .q(state_q));

  for (genvar k = 0; k < 3; k++) begin : g_copy
    state_t cur, nxt;
    logic [VALUE_W-1:0] value;

    assign cur = state_t'(state_q[k]);
    assign value = cfg_wdata[k][VALUE_W-1:0];

    always_comb begin
      nxt = cur;

      // count down reset strobes
      if (cur.domain_timer != '0) nxt.domain_timer = cur.domain_timer - 1'b1;
      else nxt.domain_mask = '0;
      // The unit timer starts at the full time and stops at 1, which saves
      // a subtraction at the start.
      if (cur.unit_timer[15:1] != '0) nxt.unit_timer = cur.unit_timer - 1'b1;
      else nxt.unit_mask = '0;

      // take executed command
      if (command_accept[k]) begin
        nxt.last = command_counter[k];
        nxt.valid = 1'b1;
      end

      // write registers
      if (cfg_wr[k]) begin
        case (cfg_addr[k])
          G_DOMAIN_RESET: begin
            nxt.domain_mask = cur.domain_mask | value[2:0];
            nxt.domain_timer = TIMER_W'(STRETCH);
          end
          G_UNIT_RESET: begin
            nxt.unit_mask = cur.unit_mask | value[UNIT_RESETS-1:0];
            nxt.unit_timer = cur.unit_time;
          end
          G_UNIT_RESET_TIME: nxt.unit_time = below(value[15:0], 16'(STRETCH)) ? 16'(STRETCH) : value[15:0];
          G_LOOPBACK: nxt.loopback = value[0];
          G_COMMAND_COUNTER: begin
            nxt.last = value[15:0];
            nxt.valid = value[16];
          end
          default: ;
        endcase
      end
    end

    assign state_d[k] = nxt;
    assign domain_reset[k] = cur.domain_mask;
    assign unit_reset[k] = cur.unit_mask;
    assign unit_time_copy[k] = cur.unit_time;
    assign loopback[k] = cur.loopback;
    assign command_last[k] = cur.last;
    assign command_valid[k] = cur.valid;
  end

  // read registers
  logic loopback_read;
  logic [15:0] unit_time_read;
  logic [15:0] last_read;
  logic valid_read;
  logic [2:0][16:0] counter_copy;

  for (genvar k = 0; k < 3; k++) begin : g_read_copy
    assign counter_copy[k] = {command_valid[k], command_last[k]};
  end
  tmr_out #(.W(17)) u_counter_read (.clk(clk), .d(counter_copy), .q({valid_read, last_read}));
  tmr_out #(.W(1)) u_loopback_read (.clk(clk), .d(loopback), .q(loopback_read));
  tmr_out #(.W(16)) u_unit_time_read (.clk(clk), .d(unit_time_copy), .q(unit_time_read));

  always_ff @(posedge clk) begin
    if (rst) cfg_rdata <= '0;
    else if (cfg_rd) begin
      case (cfg_addr[0])
        G_ID: cfg_rdata <= MODEM_ID;
        G_VERSION: cfg_rdata <= MODEM_VERSION;
        G_STATUS: cfg_rdata <= status | {27'd0, valid_read, 4'd0};
        G_LOOPBACK: cfg_rdata <= {31'd0, loopback_read};
        G_CLOCK_MONITOR: cfg_rdata <= clock_monitor;
        G_COMMAND_COUNTER: cfg_rdata <= {15'd0, valid_read, last_read};
        G_ECC_CORRECTED: cfg_rdata <= ecc_corrected;
        G_ECC_UNCORRECTABLE: cfg_rdata <= ecc_uncorrectable;
        G_UNIT_RESET_TIME: cfg_rdata <= {16'd0, unit_time_read};
        G_COUNT_ECC: cfg_rdata <= count_ecc;
        // the event counts come from the counter bank
        default: cfg_rdata <= '0;
      endcase
    end
  end

endmodule
