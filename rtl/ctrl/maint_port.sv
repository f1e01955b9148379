// Maintenance port
module maint_port #(
  parameter int BIT_CYCLES = 65,
  parameter int GAP_CYCLES = 8192
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,

  input  logic [2:0] rx_line,
  output logic tx_line,

  output logic [2:0] bus_req,
  output logic [2:0] bus_write,
  output logic [2:0][15:0] bus_addr,
  output logic [2:0][31:0] bus_wdata,
  input  logic [2:0] bus_taken,
  input  logic [2:0] bus_done,
  input  logic [2:0] bus_err,
  input  logic [31:0] bus_rdata
);

  localparam int TIMER_W = $clog2(BIT_CYCLES);
  localparam int GAP_W = $clog2(GAP_CYCLES) + 1;
  localparam logic [TIMER_W-1:0] HALF_BIT = TIMER_W'(BIT_CYCLES / 2);
  localparam logic [TIMER_W-1:0] LAST_TICK = TIMER_W'(BIT_CYCLES - 1);

  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BUS = 8'h01;
  localparam logic [7:0] STATUS_CHECKSUM = 8'h02;
  localparam logic [7:0] STATUS_OPCODE = 8'h03;

  typedef logic [1:0] rx_phase_t;
  localparam rx_phase_t RX_IDLE = 2'd0;
  localparam rx_phase_t RX_START = 2'd1;
  localparam rx_phase_t RX_DATA = 2'd2;
  localparam rx_phase_t RX_STOP = 2'd3;
  typedef logic [1:0] proto_t;
  localparam proto_t P_RECEIVE = 2'd0;
  localparam proto_t P_BUS = 2'd1;
  localparam proto_t P_SEND = 2'd2;

  typedef struct packed {
    rx_phase_t rx_phase;
    logic [TIMER_W-1:0] rx_timer;
    logic [2:0] rx_bit;
    proto_t proto;
    logic [2:0] position;
    logic write;
    logic known;
    logic launched;
    logic [GAP_W-1:0] gap;
    logic tx_active;
    logic [3:0] tx_bit;
    logic [2:0] tx_byte;
  } state_t;

  // steps for the data registers
  typedef struct packed {
    logic sample;
    logic byte_taken;
    logic first_byte;
    logic [2:0] position;
    logic respond;
    logic [1:0] status;
    logic with_data;
    logic tx_active;
    logic [3:0] tx_bit;
    logic [2:0] tx_byte;
  } step_t;

  localparam int SW = $bits(state_t);
  localparam int EW = $bits(step_t);

  logic [2:0][SW-1:0] state_q, state_d;
  logic [2:0][EW-1:0] step_copy;
  step_t step_q;
  logic line;
  logic checksum_ok;
  logic [7:0] rx_byte;
  logic [7:0] sum;
  logic [15:0] addr_word;
  logic [31:0] data_word;
  logic [7:0] field_sum;
  logic [2:0] write_copy;
  logic write_voted;
  logic fields_good;
  logic [7:0] status;
  logic [31:0] response;
  logic [7:0] checksum;
  logic [7:0] tx_value;

  tmr_reg #(.W(SW), .RESET(SW'(0))) u_state (
    .clk(clk), .rst_tmr(rst_tmr), .d(state_d), .en(3'b111), .q(state_q));

  assign line = ctrl_pkg::majority(rx_line);

  for (genvar k = 0; k < 3; k++) begin : g_copy
    state_t cur, nxt;
    step_t step;
    logic byte_valid;

    assign cur = state_t'(state_q[k]);

    always_comb begin
      nxt = cur;
      byte_valid = 1'b0;
      step = '0;
      step.tx_active = cur.tx_active;
      step.tx_bit = cur.tx_bit;
      step.tx_byte = cur.tx_byte;

      // receive one byte
      case (cur.rx_phase)
        RX_IDLE: begin
          nxt.rx_timer = '0;
          if (!line) nxt.rx_phase = RX_START;
        end
        RX_START: begin
          nxt.rx_timer = cur.rx_timer + 1'b1;
          if (cur.rx_timer == HALF_BIT) begin
            nxt.rx_timer = '0;
            nxt.rx_bit = '0;
            nxt.rx_phase = line ? RX_IDLE : RX_DATA;
          end
        end
        RX_DATA: begin
          nxt.rx_timer = cur.rx_timer + 1'b1;
          if (cur.rx_timer == LAST_TICK) begin
            nxt.rx_timer = '0;
            step.sample = 1'b1;
            nxt.rx_bit = cur.rx_bit + 1'b1;
            if (cur.rx_bit == 3'd7) nxt.rx_phase = RX_STOP;
          end
        end
        default: begin
          nxt.rx_timer = cur.rx_timer + 1'b1;
          if (cur.rx_timer == LAST_TICK) begin
            byte_valid = line;
            nxt.rx_phase = RX_IDLE;
          end
        end
      endcase

      // collect request bytes
      if (cur.proto == P_RECEIVE) begin
        if (cur.position != 3'd0 && cur.gap != GAP_W'(GAP_CYCLES)) nxt.gap = cur.gap + 1'b1;
        if (cur.gap == GAP_W'(GAP_CYCLES)) begin
          nxt.position = '0;
          nxt.gap = '0;
        end
        if (byte_valid) begin
          step.byte_taken = 1'b1;
          step.first_byte = cur.position == 3'd0;
          step.position = cur.position;
          nxt.gap = '0;
          nxt.position = cur.position + 1'b1;
          case (cur.position)
            3'd0: begin
              nxt.write = rx_byte == OP_WRITE;
              nxt.known = rx_byte == OP_READ || rx_byte == OP_WRITE;
            end
            3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6: ;
            default: begin
              nxt.position = '0;
              if (!checksum_ok) begin
                step.respond = 1'b1;
                step.status = STATUS_CHECKSUM[1:0];
                nxt.proto = P_SEND;
              end else if (cur.known) begin
                nxt.proto = P_BUS;
                nxt.launched = 1'b0;
              end else begin
                step.respond = 1'b1;
                step.status = STATUS_OPCODE[1:0];
                nxt.proto = P_SEND;
              end
            end
          endcase
        end
      end

      // Wait for the bus. A request whose single address or data changed
      // before the bus took it is refused as a bad checksum.
      if (cur.proto == P_BUS) begin
        if (bus_taken[k]) nxt.launched = 1'b1;
        if (bus_done[k]) begin
          nxt.proto = P_SEND;
          step.respond = 1'b1;
          step.status = bus_err[k] ? STATUS_BUS[1:0] : STATUS_OK[1:0];
          step.with_data = !bus_err[k] && !cur.write;
        end else if (!cur.launched && !fields_good) begin
          nxt.proto = P_SEND;
          step.respond = 1'b1;
          step.status = STATUS_CHECKSUM[1:0];
        end
      end

      // Send the response. The gap timer is idle while sending and starts
      // from zero, so it times the bits.
      if (cur.proto == P_SEND) begin
        nxt.tx_active = 1'b1;
        if (cur.tx_active) begin
          nxt.gap = cur.gap + 1'b1;
          if (cur.gap[TIMER_W-1:0] == LAST_TICK) begin
            nxt.gap = '0;
            nxt.tx_bit = cur.tx_bit + 1'b1;
            if (cur.tx_bit == 4'd9) begin
              nxt.tx_bit = '0;
              nxt.tx_byte = cur.tx_byte + 1'b1;
              if (cur.tx_byte == 3'd5) begin
                nxt.tx_byte = '0;
                nxt.tx_active = 1'b0;
                nxt.proto = P_RECEIVE;
                nxt.gap = '0;
              end
            end
          end
        end
      end
    end

    assign state_d[k] = nxt;
    assign step_copy[k] = step;

    // drive the bus request
    assign bus_req[k] = cur.proto == P_BUS && !cur.launched && fields_good;
    assign write_copy[k] = cur.write;
    assign bus_write[k] = cur.write;
    assign bus_addr[k] = addr_word;
    assign bus_wdata[k] = data_word;
  end

  tmr_out #(.W(EW)) u_step (.clk(clk), .d(step_copy), .q(step_q));

  // Data registers, single. The request checksum covers the received
  // bytes and the address and data until the bus takes them, and an upset
  // in the response costs one readback value.

  always_ff @(posedge clk) begin
    if (step_q.sample) rx_byte <= {line, rx_byte[7:1]};
    if (step_q.byte_taken && step_q.position != 3'd7) sum <= step_q.first_byte ? rx_byte : sum + rx_byte;
    if (step_q.byte_taken) begin
      case (step_q.position)
        3'd1: addr_word[15:8] <= rx_byte;
        3'd2: addr_word[7:0] <= rx_byte;
        3'd3: data_word[31:24] <= rx_byte;
        3'd4: data_word[23:16] <= rx_byte;
        3'd5: data_word[15:8] <= rx_byte;
        3'd6: data_word[7:0] <= rx_byte;
        default: ;
      endcase
    end
    if (step_q.respond) begin
      status <= {6'd0, step_q.status};
      response <= step_q.with_data ? bus_rdata : 32'd0;
    end
  end

  // The last byte is checked in the cycle it arrives, before the sum takes it.
  assign checksum_ok = 8'(sum + rx_byte) == 8'd0;

  // The address and data wait for the bus in single registers. The sum
  // keeps the first seven bytes, so the request is summed again from the
  // registers, and one flip in them or in the sum makes the two disagree.
  tmr_out #(.W(1)) u_write (.clk(clk), .d(write_copy), .q(write_voted));

  assign field_sum = (write_voted ? OP_WRITE : OP_READ) + addr_word[15:8] + addr_word[7:0] + data_word[31:24]
                   + data_word[23:16] + data_word[15:8] + data_word[7:0];
  assign fields_good = field_sum == sum;

  // select the response byte
  assign checksum = 8'(-(status + response[31:24] + response[23:16] + response[15:8] + response[7:0]));
  always_comb begin
    case (step_q.tx_byte)
      3'd0: tx_value = status;
      3'd1: tx_value = response[31:24];
      3'd2: tx_value = response[23:16];
      3'd3: tx_value = response[15:8];
      3'd4: tx_value = response[7:0];
      default: tx_value = checksum;
    endcase
  end

  // drive the line from a register
  always_ff @(posedge clk) begin
    if (!step_q.tx_active) tx_line <= 1'b1;
    else if (step_q.tx_bit == 4'd0) tx_line <= 1'b0;
    else if (step_q.tx_bit == 4'd9) tx_line <= 1'b1;
    else tx_line <= tx_value[3'(step_q.tx_bit - 4'd1)];
  end

endmodule
