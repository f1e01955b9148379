// Triplicated setting copy with a staged write
(* keep_hierarchy *)
module tmr_setting_cell #(
  parameter int W = 1,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              write,
  input  logic [W-1:0]      d,
  input  logic [2:0][W-1:0] copies,
  output logic [W-1:0]      state,
  output logic [W-1:0]      next
);

  // The staged data rests at the reset value and holds the written data for
  // the one cycle after the write.
  logic [W-1:0] staged, majority;

  always_ff @(posedge clk)
    if (write) staged <= d;
    else staged <= RESET;

  // The vote is ORed with the staged data where the reset value is zero and
  // ANDed with it where it is one, so that each bit is one function of four
  // inputs and the resting stage leaves the vote as it is.
  assign majority = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  assign next = (majority & (staged | ~RESET)) | (staged & ~RESET);

  // A reset and a write both take the copy to its reset value through the
  // flop's set/reset, so that the next state is the staged data one cycle
  // after the write.
  always_ff @(posedge clk)
    if (rst || write) state <= RESET;
    else state <= next;

endmodule
