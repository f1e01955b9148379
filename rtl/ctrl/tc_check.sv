// Telecommand CRC check
module tc_check (
  input  logic clk,
  input  logic rst,

  input  logic start,
  input  logic load,
  input  logic [3:0] pairs,
  input  logic [15:0] word,

  output logic busy,
  output logic bad
);

  // Check registers, single. An upset fails the check or stretches it, so
  // the frame is dropped and counted, or checked a little later.
  logic [15:0] check_word;
  logic [15:0] crc_sum;
  logic [3:0] remaining;

  // Take two bits per cycle. Every frame length is even, so the last word
  // always holds an even number of bits.
  always_ff @(posedge clk) begin
    if (rst) remaining <= '0;
    else if (load) remaining <= pairs;
    else if (remaining != '0) remaining <= remaining - 1'b1;

    if (load) check_word <= word;
    else if (remaining != '0) check_word <= {check_word[13:0], 2'b00};

    if (start) crc_sum <= 16'hFFFF;
    else if (remaining != '0 && !load)
      crc_sum <= ctrl_pkg::crc16_bit(ctrl_pkg::crc16_bit(crc_sum, check_word[15]), check_word[14]);
  end

  assign busy = remaining != '0;
  assign bad = crc_sum != '0;

endmodule
