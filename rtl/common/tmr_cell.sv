// Triplicated register copy
(* keep_hierarchy *)
module tmr_cell #(
  parameter int W = 1,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [W-1:0]        d,
  input  logic [2:0][W-1:0]   copies,
  output logic [W-1:0]        state,
  output logic [W-1:0]        voted
);

  // vote the three copies
  assign voted = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);

  // load the next state
  always_ff @(posedge clk or posedge rst)
    if (rst) state <= RESET;
    else state <= d;

endmodule
