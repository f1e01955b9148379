// Modulator frame state copy
(* keep_hierarchy *)
module mod_frames_state
  import mod_frames_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [2:0][VOTE_W-1:0] copies,
  input  logic [NEXT_W-1:0]      d,
  output logic [NEXT_W-1:0]      state,
  output logic [VOTE_W-1:0]      voted
);

  // vote the three copies
  // The low bits only pass the RAM controls on to the RAM voters, so they
  // need no voter here.
  assign voted = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);

  // The next value is always computed from the vote, so no load
  // multiplexer is needed here.
  always_ff @(posedge clk or posedge rst)
    if (rst) state <= STATE_RESET;
    else state <= d;

endmodule
