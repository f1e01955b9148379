// Telemetry word and CRC registers
module tm_input_data #(
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic clk,

  input  logic take,
  input  logic first,
  input  logic [3:0] slot,
  input  logic close_frame,
  input  logic value,
  input  logic crc_value,
  input  logic [11:0] sequence_count,
  input  logic [1:0] kind,

  output logic out_valid,
  output logic [15:0] out_data,
  output logic out_last
);

  localparam logic [1:0] OFFER_NONE = 2'd0;
  localparam logic [1:0] OFFER_WORD = 2'd1;
  localparam logic [1:0] OFFER_CRC = 2'd2;

  // Data registers, single. They follow the voted visit events one cycle
  // late. An upset here spoils one frame, which its CRC flags at the receiver.
  logic [15:0] bit_shift;
  logic [15:0] crc_sum;
  logic [15:0] crc_held;
  logic [15:0] header;
  logic [15:0] crc_start;
  logic [15:0] crc_next;
  logic [15:0] placed;

  assign header = {CHANNEL, 2'b00, sequence_count};
  assign crc_start = first ? ctrl_pkg::crc16_word(16'hFFFF, header, 5'd16) : crc_sum;
  assign crc_next = ctrl_pkg::crc16_bit(crc_start, crc_value);

  // place each bit below the ones before it, so a short last word is already padded
  always_comb begin
    placed = slot == 4'd0 ? 16'd0 : bit_shift;
    placed[4'd15 - slot] = value;
  end

  always_ff @(posedge clk)
    if (take) begin
      bit_shift <= placed;
      crc_sum <= crc_next;
      if (close_frame) crc_held <= crc_next;
    end

  // The buffer takes an offer in the cycle it is made, and a bit placed in
  // that cycle changes the shift register only at its end.
  assign out_valid = kind != OFFER_NONE;
  assign out_last = kind == OFFER_CRC;
  always_comb begin
    case (kind)
      OFFER_WORD: out_data = bit_shift;
      OFFER_CRC: out_data = crc_held;
      default: out_data = header;
    endcase
  end

endmodule
