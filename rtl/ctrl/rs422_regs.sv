// RS422 and frame buffer registers
module rs422_regs (
  input  logic clk,
  input  logic [2:0] rst_tmr,
  input  logic rst,

  input  logic [2:0] cfg_wr,
  input  logic [2:0][7:0] cfg_addr,
  input  logic [2:0][31:0] cfg_wdata,
  input  logic cfg_rd,
  output logic [31:0] cfg_rdata,

  output logic [2:0][5:0] rows,
  output logic [2:0][3:0] route,
  output logic [3:0][2:0][15:0] half_period
);

  import ctrl_pkg::*;

  logic [5:0] rows_read;
  logic [3:0] route_read;
  logic [3:0][15:0] half_read;

  // configuration
  cfg_reg #(.ADDR(P_TM_ROWS), .W(6), .RESET(6'd59)) u_rows (
    .clk(clk), .rst_tmr(rst_tmr), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .q_tmr(rows), .q(rows_read));

  cfg_reg #(.ADDR(P_TM_ROUTE), .W(4), .RESET(4'b1100)) u_route (
    .clk(clk), .rst_tmr(rst_tmr), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .q_tmr(route), .q(route_read));

  // Store a half period below 3 as 3, setting the two low bits of a value
  // below 4, so the four outputs need no clamp of their own.
  logic [2:0][31:0] half_wdata;

  for (genvar k = 0; k < 3; k++) begin : g_clamp
    assign half_wdata[k] = {cfg_wdata[k][31:2], cfg_wdata[k][1:0] | {2{cfg_wdata[k][15:2] == 14'd0}}};
  end

  for (genvar c = 0; c < 4; c++) begin : g_half
    cfg_reg #(.ADDR(P_TC_HALF + 8'(c)), .W(16), .RESET(16'd3)) u_half (
      .clk(clk), .rst_tmr(rst_tmr), .cfg_wr(cfg_wr), .cfg_addr(cfg_addr), .cfg_wdata(half_wdata),
      .q_tmr(half_period[c]), .q(half_read[c]));
  end

  // read registers
  logic [5:0] group;
  logic [1:0] index;

  assign group = cfg_addr[0][7:2];
  assign index = cfg_addr[0][1:0];

  always_ff @(posedge clk) begin
    if (rst) cfg_rdata <= '0;
    else if (cfg_rd) begin
      case (group)
        P_TM_ROWS[7:2]: begin
          case (index)
            P_TM_ROWS[1:0]: cfg_rdata <= {26'd0, rows_read};
            P_TM_ROUTE[1:0]: cfg_rdata <= {28'd0, route_read};
            default: cfg_rdata <= '0;
          endcase
        end
        P_TC_HALF[7:2]: cfg_rdata <= {16'd0, half_read[index]};
        // the frame and ECC counts come from the counter bank
        default: cfg_rdata <= '0;
      endcase
    end
  end

endmodule
