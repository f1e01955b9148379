// Modulator frame constants
package mod_frames_pkg;

// builder states, as codes for the datapath and as bits of the one-hot state
localparam int E_STATES = 10;
localparam logic [3:0] E_WAIT = 4'd0;
localparam logic [3:0] E_START = 4'd1;
localparam logic [3:0] E_FETCH_HEADER = 4'd2;
localparam logic [3:0] E_HEADER = 4'd3;
localparam logic [3:0] E_FETCH = 4'd4;
localparam logic [3:0] E_PAYLOAD = 4'd5;
localparam logic [3:0] E_DRAIN = 4'd6;
localparam logic [3:0] E_CRC = 4'd7;
localparam logic [3:0] E_TAIL = 4'd8;
localparam logic [3:0] E_SKIP = 4'd9;

// sources
localparam logic [1:0] SRC_INPUT = 2'd0;
localparam logic [1:0] SRC_FILL = 2'd1;
localparam logic [1:0] SRC_PRBS = 2'd2;

// bits of the one-hot sender state and step
localparam int S_IDLE_BIT = 0;
localparam int S_MARKER_BIT = 1;
localparam int S_DATA_BIT = 2;
localparam int STEP_WAIT_BIT = 0;
localparam int STEP_0_BIT = 1;
localparam int STEP_1_BIT = 2;
localparam int STEP_2_BIT = 3;

// sender bit kinds
localparam logic [1:0] KIND_ZERO = 2'd0;
localparam logic [1:0] KIND_MARKER = 2'd1;
localparam logic [1:0] KIND_DATA = 2'd2;

localparam int CTL_W = 4 + 2 + 1 + 1;
localparam int FETCH_W = 1 + 2;

// triplicated frame state with the write enable and buffer, voted, then
// the read enable and the write controls a cycle later, not voted
localparam int STATE_W = E_STATES + 2 + 1 + 1 + 1 + 2 + 3 + 4 + 1;
localparam int VOTE_W = STATE_W + 1 + 1;
localparam int NEXT_W = VOTE_W + 1 + 1 + 9;
localparam logic [NEXT_W-1:0] STATE_RESET = {10'b1, 2'd0, 3'd0, 2'd0, 3'b001, 4'b0001, 1'b0,
                                             1'b0, 1'b0, 1'b0, 1'b0, 9'd0};

// frame positions, held once: builder pair, row and word bit, sender wait,
// bit, count and row
localparam int POSITION_W = 5 + 6 + 4 + 3 + 1 + 6 + 6;

// word and slot of a coded pair
function automatic logic [1:0] word_of_pair(input logic [4:0] pair);
  case (pair)
    5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5: return 2'd0;
    5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11: return 2'd1;
    default: return 2'd2;
  endcase
endfunction

function automatic logic [2:0] slot_of_pair(input logic [4:0] pair);
  case (pair)
    5'd0, 5'd6, 5'd12: return 3'd0;
    5'd1, 5'd7, 5'd13: return 3'd1;
    5'd2, 5'd8, 5'd14: return 3'd2;
    5'd3, 5'd9, 5'd15: return 3'd3;
    5'd4, 5'd10, 5'd16: return 3'd4;
    default: return 3'd5;
  endcase
endfunction

endpackage
