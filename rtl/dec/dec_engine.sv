// Viterbi decode, traceback and frame check
module dec_engine (
  input  logic               clk,
  input  logic [2:0]         rst_tmr,
  input  logic               rst,

  input  logic               frame_start,
  input  logic               frame_buffer,
  input  logic [10:0]        last_step,
  input  logic [10:0]        last_info,
  input  logic [10:0]        last_payload,
  input  logic [4:0]         rows_third,
  input  logic [1:0]         rows_rest,
  input  logic               ber_enable,
  output logic [2:0]         idle_tmr,

  output logic               rd_en,
  output logic [10:0]        rd_addr,
  input  logic               rd_valid,
  input  logic [11:0]        rd_data,

  input  logic               out_buffer,
  output logic               claim,
  output logic               ready,
  output logic               good,
  output logic               bad,

  output logic               prbs_valid,
  output logic               prbs_bit,

  input  logic               send_en,
  input  logic [9:0]         send_addr,
  output logic               send_grant,
  output logic [3:0]         send_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACS = 2'd1;
  localparam logic [1:0] TRACE = 2'd2;
  localparam logic [1:0] VERIFY = 2'd3;

  logic acs_done, trace_done, verify_done;

  // phase, triplicated
  logic [2:0][1:0] phase_next, phase_q;
  logic [1:0] phase;

  dec_tmr_reg #(.W(2)) control (.clk(clk), .rst_tmr(rst_tmr), .d(phase_next), .q(phase_q));

  for (genvar k = 0; k < 3; k++) begin : g_phase
    always_comb begin
      phase_next[k] = phase_q[k];
      case (phase_q[k])
        IDLE: if (frame_start) phase_next[k] = ACS;
        ACS: if (acs_done) phase_next[k] = TRACE;
        TRACE: if (trace_done) phase_next[k] = VERIFY;
        default: if (verify_done) phase_next[k] = IDLE;
      endcase
      if (rst) phase_next[k] = IDLE;
    end
    assign idle_tmr[k] = phase_q[k] == IDLE;
  end

  tmr_out #(.W(2)) phase_view (.clk(clk), .d(phase_next), .q(phase));

  // add-compare-select
  logic acs_we;
  logic [14:0] acs_addr;
  logic [3:0] acs_data;

  dec_acs acs (
    .clk(clk), .rst(rst), .start(frame_start && phase == IDLE), .active(phase == ACS),
    .deint_buffer(frame_buffer), .last_step(last_step), .rows_third_in(rows_third), .rows_rest_in(rows_rest),
    .rd_en(rd_en), .rd_addr(rd_addr), .rd_valid(rd_valid), .rd_data(rd_data),
    .dec_we(acs_we), .dec_addr(acs_addr), .dec_data(acs_data), .done(acs_done));

  // frame sizes
  logic [10:0] final_step, final_info, final_payload;
  logic buffer;

  always_ff @(posedge clk)
    if (frame_start && phase == IDLE) begin
      final_step <= last_step;
      final_info <= last_info;
      final_payload <= last_payload;
    end

  // claim the output buffer that is not being sent
  always_ff @(posedge clk) begin
    claim <= acs_done && phase == ACS && !rst;
    if (acs_done && phase == ACS) buffer <= out_buffer;
  end

  // The decisions and the two output buffers sit in RAMs of their own, so
  // that no port needs an address multiplexer for the other's users.
  logic decisions_re, out_re;
  logic [14:0] trace_raddr;
  logic [9:0] trace_waddr, out_raddr;
  logic [3:0] decisions_rdata, out_rdata;
  logic trace_we;
  logic [3:0] trace_wdata;

  dec_ram #(.W(4), .DEPTH(17408)) decisions (
    .clk(clk), .we(acs_we), .waddr(acs_addr), .wdata(acs_data),
    .re(decisions_re), .raddr(trace_raddr), .rdata(decisions_rdata));

  dec_ram #(.W(4), .DEPTH(1024)) out_buffers (
    .clk(clk), .we(trace_we), .waddr(trace_waddr), .wdata(trace_wdata),
    .re(out_re), .raddr(out_raddr), .rdata(out_rdata));

  // Trace back from state zero, one step per cycle. The read address of step
  // m needs the decision of step m + 2 only, because the nibble holding a
  // state's decision is chosen by state bits 4..1, so reads run two steps
  // ahead of the state register across the RAM's two-cycle latency. The
  // trace takes the read step and its flag two cycles late.
  logic [5:0] state;
  logic [10:0] read_step, read_step_late, trace_step;
  logic read_live, read_live_late, trace_live;
  logic [3:0] pack;
  logic decision;

  assign decision = decisions_rdata[{state[5], state[0]}];

  always_comb begin
    if (!trace_live) trace_raddr = {read_step, 4'd0};
    else trace_raddr = {read_step, state[2:0], decision};
  end

  always_ff @(posedge clk) begin
    trace_we <= 1'b0;
    trace_done <= 1'b0;
    read_step_late <= read_step;
    trace_step <= read_step_late;
    read_live_late <= read_live && !rst;
    trace_live <= read_live_late && !rst;
    if (rst) begin
      read_live <= 1'b0;
    end else if (acs_done && phase == ACS) begin
      state <= 6'd0;
      read_step <= final_step;
      read_live <= 1'b1;
      pack <= 4'd0;
    end else if (phase == TRACE) begin
      if (read_live) begin
        read_step <= read_step - 11'd1;
        if (read_step == 11'd0) read_live <= 1'b0;
      end
      if (trace_live) begin
        logic [3:0] packed_bits;
        packed_bits = pack;
        packed_bits[2'd3 - trace_step[1:0]] = state[5];
        state <= {state[4:0], decision};
        if (trace_step[1:0] == 2'd0) begin
          trace_we <= 1'b1;
          trace_waddr <= {buffer, trace_step[10:2]};
          trace_wdata <= packed_bits;
          pack <= 4'd0;
        end else begin
          pack <= packed_bits;
        end
        if (trace_step == 11'd0) trace_done <= 1'b1;
      end
    end
  end

  // check the frame: derandomize, CRC, type, PRBS
  logic [10:0] bit_count;
  logic [1:0] wait_count;
  logic verify_fetch;
  logic [14:0] history;
  logic [15:0] crc;
  logic [1:0] frame_type;
  logic y, x, fill, payload;
  logic [15:0] crc_step;

  assign y = out_rdata[2'd3 - bit_count[1:0]];
  assign x = y ^ history[13] ^ history[14];
  assign crc_step = {crc[14:0], 1'b0} ^ ((crc[15] ^ x) ? 16'h1021 : 16'h0000);
  assign fill = frame_type == 2'b10;

  // fetch a nibble two bits ahead of its use
  assign verify_fetch = phase == VERIFY && !verify_done &&
                        (wait_count == 2'd0 || (wait_count == 2'd3 && bit_count[1:0] == 2'd2));

  always_ff @(posedge clk) begin
    verify_done <= 1'b0;
    prbs_valid <= 1'b0;
    good <= 1'b0;
    bad <= 1'b0;
    ready <= 1'b0;
    if (rst) begin
      wait_count <= 2'd0;
    end else if (trace_done) begin
      bit_count <= 11'd0;
      wait_count <= 2'd0;
      history <= 15'h7FFF;
      crc <= 16'hFFFF;
      payload <= 1'b0;
    end else if (phase == VERIFY && !verify_done) begin
      if (wait_count != 2'd3) begin
        wait_count <= wait_count + 2'd1;
      end else begin
        history <= {history[13:0], y};
        crc <= crc_step;
        if (bit_count == 11'd2) frame_type[1] <= x;
        if (bit_count == 11'd3) frame_type[0] <= x;
        prbs_valid <= ber_enable && !fill && payload;
        prbs_bit <= x;
        bit_count <= bit_count + 11'd1;
        if (bit_count == 11'd15) payload <= 1'b1;
        if (bit_count == final_payload) payload <= 1'b0;
        if (bit_count == final_info) begin
          verify_done <= 1'b1;
          good <= crc_step == 16'd0;
          bad <= crc_step != 16'd0;
          ready <= crc_step == 16'd0 && !fill;
        end
      end
    end
  end

  // read ports, the output reader takes the buffers when the engine leaves them
  logic engine_reads;

  assign engine_reads = phase == TRACE || phase == VERIFY;
  assign send_grant = !engine_reads;
  assign send_data = out_rdata;
  assign decisions_re = phase == TRACE && read_live;

  always_comb
    if (phase == VERIFY) begin
      out_re = verify_fetch;
      out_raddr = {buffer, bit_count[10:2] + {8'd0, wait_count == 2'd3}};
    end else begin
      out_re = send_en && send_grant;
      out_raddr = send_addr;
    end

endmodule
