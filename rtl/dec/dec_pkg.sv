// Decoder constants
package dec_pkg;

  localparam logic [95:0] MARKER = 96'h97C7DD627016DAE921B74707;

  // register offsets
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_ROWS = 8'h01;
  localparam logic [7:0] REG_SCALE = 8'h02;
  localparam logic [7:0] REG_ACQUIRE = 8'h03;
  localparam logic [7:0] REG_FLYWHEEL = 8'h04;
  localparam logic [7:0] REG_COMMAND = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FRAMES_GOOD = 8'h11;
  localparam logic [7:0] REG_FRAMES_BAD = 8'h12;
  localparam logic [7:0] REG_FRAMES_DROPPED = 8'h13;
  localparam logic [7:0] REG_ACQUISITIONS = 8'h14;
  localparam logic [7:0] REG_SYNC_LOSSES = 8'h15;
  localparam logic [7:0] REG_SYMBOLS_LOST = 8'h16;
  localparam logic [7:0] REG_BER_BITS = 8'h17;
  localparam logic [7:0] REG_BER_ERRORS = 8'h18;
  localparam logic [7:0] REG_ECC = 8'h19;
  localparam logic [7:0] REG_CORRELATION = 8'h1A;

  // sync states
  localparam logic [1:0] SYNC_SEARCH = 2'd0;
  localparam logic [1:0] SYNC_DATA = 2'd1;
  localparam logic [1:0] SYNC_MARKER = 2'd2;

  // Marker signs for bit i of symbol j at b bits per symbol, one table per (b, i)
  function automatic logic [31:0] marker_table(int bits_per_symbol, int bit_index);
    logic [31:0] table_bits;
    for (int j = 0; j < 32; j++) table_bits[j] = MARKER[95 - (j * bits_per_symbol + bit_index)];
    return table_bits;
  endfunction

  localparam logic [31:0] MARKER_1_0 = marker_table(1, 0);
  localparam logic [31:0] MARKER_2_0 = marker_table(2, 0);
  localparam logic [31:0] MARKER_2_1 = marker_table(2, 1);
  localparam logic [31:0] MARKER_3_0 = marker_table(3, 0);
  localparam logic [31:0] MARKER_3_1 = marker_table(3, 1);
  localparam logic [31:0] MARKER_3_2 = marker_table(3, 2);

  // Clamp out-of-range settings. Rows below 4 and above 59 are found from
  // the top four bits, which keeps the compares off carry chains.
  function automatic logic [5:0] rows_clamp(logic [5:0] rows);
    if (rows[5:2] == 4'd0) return 6'd4;
    if (rows[5:2] == 4'd15) return 6'd59;
    return rows;
  endfunction

  function automatic logic [1:0] bits_clamp(logic [1:0] bits_per_symbol);
    return bits_per_symbol == 2'd0 ? 2'd1 : bits_per_symbol;
  endfunction

  // True when bit position p is the last of a symbol of b bits, p + 1 >= b,
  // as a table of the 16 cases
  function automatic logic [15:0] last_bit_table();
    logic [15:0] table_bits;
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++) table_bits[4*p + b] = p + 1 >= b;
    return table_bits;
  endfunction

  localparam logic [15:0] LAST_BIT = last_bit_table();

  // True when a count of c bits is below b, as a table of the 16 cases
  function automatic logic [15:0] below_table();
    logic [15:0] table_bits;
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 4; b++) table_bits[4*c + b] = c < b;
    return table_bits;
  endfunction

  localparam logic [15:0] BELOW = below_table();

  // Data symbols per frame, 36 R / b
  function automatic logic [11:0] data_symbols(logic [5:0] rows, logic [1:0] bits_per_symbol);
    case (bits_per_symbol)
      2'd1: return {1'b0, rows, 5'd0} + {4'd0, rows, 2'd0};
      2'd2: return {2'd0, rows, 4'd0} + {5'd0, rows, 1'b0};
      default: return {3'd0, rows, 3'd0} + {4'd0, rows, 2'd0};
    endcase
  endfunction

endpackage
