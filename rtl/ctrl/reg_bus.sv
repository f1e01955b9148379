// Register bus controller
module reg_bus (
  input  logic clk,
  input  logic [2:0] rst_tmr,
  input  logic rst,

  input  logic [2:0] maint_req,
  input  logic [2:0] maint_write,
  input  logic [2:0][15:0] maint_addr,
  input  logic [2:0][31:0] maint_wdata,
  output logic [2:0] maint_taken,
  output logic [2:0] maint_done,

  input  logic [2:0] exec_req,
  input  logic [2:0][15:0] exec_addr,
  input  logic [2:0][31:0] exec_wdata,
  output logic [2:0] exec_done,

  output logic [2:0] bus_err,
  output logic [31:0] bus_rdata,
  output logic error_pulse,

  output logic [3:0][2:0] target_start,
  input  logic [3:0][2:0] target_done,
  input  logic [3:0][2:0] target_err,
  input  logic [3:0][31:0] target_rdata,
  output logic [2:0] held_write,
  output logic [2:0][15:0] held_addr,
  output logic [2:0][31:0] held_wdata
);

  import ctrl_pkg::*;

  typedef logic [1:0] phase_t;
  localparam phase_t R_IDLE = 2'd0;
  localparam phase_t R_START = 2'd1;
  localparam phase_t R_WAIT = 2'd2;
  localparam phase_t R_DONE = 2'd3;

  typedef struct packed {
    phase_t phase;
    logic executor;
    logic [1:0] target;
    logic failed;
  } state_t;

  localparam int SW = $bits(state_t);

  logic [2:0][SW-1:0] state_q, state_d;
  logic [2:0][1:0] target_copy;
  logic [2:0] error_copy;
  logic [1:0] target_voted;
  logic [2:0] held_load;
  logic [2:0][48:0] held_next;
  logic [2:0][48:0] held_launch;

  tmr_reg #(.W(SW), .RESET(SW'(0))) u_state (
    .clk(clk), .rst_tmr(rst_tmr), .d(state_d), .en(3'b111), .q(state_q));

  // map address to target
  function automatic logic [1:0] target_of(input logic [7:0] block);
    if (block == BLOCK_PORT) return TARGET_RX;
    if (block[7:4] == 4'h1 || block[7:4] == 4'h4) return TARGET_DSP;
    if (block[7:4] == 4'h2 || block[7:4] == 4'h3) return TARGET_LOOP;
    return TARGET_LOCAL;
  endfunction

  for (genvar k = 0; k < 3; k++) begin : g_copy
    state_t cur, nxt;
    logic [3:0] done_copy;
    logic [3:0] err_copy;

    assign cur = state_t'(state_q[k]);

    always_comb begin
      nxt = cur;
      case (cur.phase)
        // take maintenance first
        R_IDLE: begin
          nxt.failed = 1'b0;
          if (maint_req[k]) begin
            nxt.phase = R_START;
            nxt.executor = 1'b0;
            nxt.target = target_of(maint_addr[k][15:8]);
          end else if (exec_req[k]) begin
            nxt.executor = 1'b1;
            nxt.target = target_of(exec_addr[k][15:8]);

            // Drop a telecommand write to the command counter, because only the
            // maintenance port may set it.
            nxt.phase = exec_addr[k] == {BLOCK_GLOBAL, G_COMMAND_COUNTER} ? R_DONE : R_START;
          end
        end
        R_START: nxt.phase = R_WAIT;
        R_WAIT: begin
          if (done_copy[cur.target]) begin
            nxt.phase = R_DONE;
            nxt.failed = err_copy[cur.target];
          end
        end
        default: nxt.phase = R_IDLE;
      endcase
    end

    assign state_d[k] = nxt;

    // drive targets and masters
    for (genvar t = 0; t < 4; t++) begin : g_target
      assign target_start[t][k] = cur.phase == R_START && cur.target == 2'(t);
      assign done_copy[t] = target_done[t][k];
      assign err_copy[t] = target_err[t][k];
    end
    assign held_load[k] = cur.phase == R_IDLE;
    assign held_next[k] = {!maint_req[k] || maint_write[k], maint_req[k] ? maint_addr[k] : exec_addr[k],
                           maint_req[k] ? maint_wdata[k] : exec_wdata[k]};
    assign {held_write[k], held_addr[k], held_wdata[k]} = held_launch[k];

    assign maint_taken[k] = cur.phase == R_IDLE && maint_req[k];
    assign maint_done[k] = cur.phase == R_DONE && !cur.executor;
    assign exec_done[k] = cur.phase == R_DONE && cur.executor;
    assign bus_err[k] = cur.failed;
    assign target_copy[k] = cur.target;
    assign error_copy[k] = cur.phase == R_DONE && cur.failed;
  end

  // Load the held access while idle and keep it until the next idle cycle.
  // These flops drive the bridges, so no select sits on the crossing, and the
  // masters hold their access until done, so the copy taken is the one served.
  tmr_launch #(.W(49)) u_held (
    .clk(clk), .rst(rst_tmr), .en(held_load), .d(held_next), .q(held_launch));

  // select read data
  tmr_out #(.W(2)) u_target (.clk(clk), .d(target_copy), .q(target_voted));
  tmr_out #(.W(1)) u_error (.clk(clk), .d(error_copy), .q(error_pulse));

  always_ff @(posedge clk) begin
    if (rst) bus_rdata <= '0;
    else bus_rdata <= target_rdata[target_voted];
  end

endmodule
