// Telecommand executor
module tc_executor #(
  parameter int CARRIERS = 4
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,

  input  logic [CARRIERS-1:0][2:0] in_valid,
  output logic [CARRIERS-1:0][2:0] in_ready,
  input  logic [CARRIERS-1:0][2:0][15:0] in_data,
  input  logic [CARRIERS-1:0][2:0] in_last,
  input  logic [CARRIERS-1:0][2:0] in_fits,

  input  logic [2:0][15:0] command_last,
  input  logic [2:0] command_valid,
  output logic [2:0] command_accept,
  output logic [2:0][15:0] command_counter,

  output logic [2:0] bus_req,
  output logic [2:0][15:0] bus_addr,
  output logic [2:0][31:0] bus_wdata,
  input  logic [2:0] bus_done,

  output logic [2:0] executed,
  output logic [2:0] refused
);

  localparam int CW = CARRIERS > 1 ? $clog2(CARRIERS) : 1;

  typedef logic [2:0] phase_t;
  localparam phase_t E_IDLE = 3'd0;
  localparam phase_t E_COUNTER = 3'd1;
  localparam phase_t E_COUNT = 3'd2;
  localparam phase_t E_ADDR = 3'd3;
  localparam phase_t E_HIGH = 3'd4;
  localparam phase_t E_LOW = 3'd5;
  localparam phase_t E_BUS = 3'd6;
  localparam phase_t E_DRAIN = 3'd7;

  typedef struct packed {
    phase_t phase;
    logic [CW-1:0] carrier;
    logic [4:0] remaining;
    logic [15:0] addr;
    logic [31:0] data;
    logic ended;
  } state_t;

  localparam int SW = $bits(state_t);

  logic [2:0][SW-1:0] state_q, state_d;

  tmr_reg #(.W(SW), .RESET(SW'(0))) u_state (
    .clk(clk), .rst_tmr(rst_tmr), .d(state_d), .en(3'b111), .q(state_q));

  for (genvar k = 0; k < 3; k++) begin : g_copy
    state_t cur, nxt;
    logic wants;
    logic take;
    logic [15:0] word;
    logic last;
    logic fits;
    logic [15:0] ahead;
    logic newer;
    logic [CARRIERS-1:0] valid_copy;
    logic [CARRIERS-1:0][15:0] data_copy;
    logic [CARRIERS-1:0] last_copy;
    logic [CARRIERS-1:0] fits_copy;

    assign cur = state_t'(state_q[k]);
    assign wants = cur.phase != E_IDLE && cur.phase != E_BUS;
    assign take = wants && valid_copy[cur.carrier];
    assign word = data_copy[cur.carrier];
    assign last = last_copy[cur.carrier];
    assign fits = fits_copy[cur.carrier];

    // The command counter is held in the address field, which it leaves
    // before the first address is taken.
    assign ahead = cur.addr - command_last[k];
    assign newer = !command_valid[k] || (ahead != 16'd0 && !ahead[15]);

    for (genvar c = 0; c < CARRIERS; c++) begin : g_ready
      assign in_ready[c][k] = wants && cur.carrier == CW'(c);
      assign valid_copy[c] = in_valid[c][k];
      assign data_copy[c] = in_data[c][k];
      assign last_copy[c] = in_last[c][k];
      assign fits_copy[c] = in_fits[c][k];
    end

    always_comb begin
      nxt = cur;
      command_accept[k] = 1'b0;
      executed[k] = 1'b0;
      refused[k] = 1'b0;
      if (take && last) nxt.ended = 1'b1;


      case (cur.phase)
        // serve carriers in turn
        E_IDLE: begin
          nxt.ended = 1'b0;
          for (int step = CARRIERS; step >= 1; step--) begin
            if (valid_copy[(32'(cur.carrier) + 32'(step)) % CARRIERS]) begin
              nxt.carrier = CW'((32'(cur.carrier) + 32'(step)) % CARRIERS);
              nxt.phase = E_COUNTER;
            end
          end
        end

        E_COUNTER: begin
          if (take) begin
            nxt.addr = word;
            nxt.phase = last ? E_IDLE : E_COUNT;
            if (last) refused[k] = 1'b1;
          end
        end

        // accept or refuse the frame
        E_COUNT: begin
          if (take) begin
            nxt.remaining = word[12:8];
            if (newer && fits) begin
              command_accept[k] = 1'b1;
              executed[k] = 1'b1;
              nxt.phase = word[15:8] == 8'd0 ? E_DRAIN : E_ADDR;
            end else begin
              refused[k] = 1'b1;
              nxt.phase = E_DRAIN;
            end
            if (last) nxt.phase = E_IDLE;
          end
        end

        E_ADDR: if (take) begin
          nxt.addr = word;
          nxt.phase = last ? E_IDLE : E_HIGH;
        end
        E_HIGH: if (take) begin
          nxt.data[31:16] = word;
          nxt.phase = last ? E_IDLE : E_LOW;
        end
        E_LOW: if (take) begin
          nxt.data[15:0] = word;
          nxt.phase = E_BUS;
        end

        // write through the register bus
        E_BUS: begin
          if (bus_done[k]) begin
            nxt.remaining = cur.remaining - 1'b1;
            if (cur.remaining != 5'd1) nxt.phase = E_ADDR;
            else nxt.phase = cur.ended ? E_IDLE : E_DRAIN;
          end
        end

        default: if (take && last) nxt.phase = E_IDLE;
      endcase

      if (cur.phase == E_DRAIN && cur.ended) nxt.phase = E_IDLE;
    end

    assign state_d[k] = nxt;
    assign command_counter[k] = cur.addr;
    assign bus_req[k] = cur.phase == E_BUS;
    assign bus_addr[k] = cur.addr;
    assign bus_wdata[k] = cur.data;
  end

endmodule
