// Launch register copy
(* keep_hierarchy *)
module tmr_launch_cell #(
  parameter int W = 1,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         en,
  input  logic [W-1:0] d,
  output logic [W-1:0] state
);

  // load when enabled
  always_ff @(posedge clk or posedge rst)
    if (rst) state <= RESET;
    else if (en) state <= d;

endmodule
