// Status counter bank
module count_bank #(
  parameter int WORDS = 17,
  parameter int FAST = 4
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,
  input  logic rst,

  input  logic [WORDS-1:0][1:0] events,

  input  logic rd,
  input  logic [4:0] rd_word,
  output logic [31:0] rd_data
);

  localparam int SLOTS = 32;

  // Every word visits once per sweep, and the slots past the last word
  // visit the first FAST words again, which take the frame buffer events.
  function automatic logic [4:0] word_of(input logic [4:0] slot);
    return 32'(slot) < WORDS ? slot : 5'(32'(slot) % FAST);
  endfunction

  logic [4:0] slot;
  logic served_q;
  logic [4:0] served_word_q;
  logic write;
  logic [31:0] write_data;
  logic [WORDS-1:0][1:0][1:0] pending;

  // Clear every word at its first visit after reset, by reading it as zero.
  // An upset of the flag would zero every count, so it is triplicated.
  logic [2:0] clearing_q, clearing_d;
  logic clearing;

  tmr_reg #(.W(1), .RESET(1'b1)) u_clearing (
    .clk(clk), .rst_tmr(rst_tmr), .d(clearing_d), .en(3'b111), .q(clearing_q));

  for (genvar k = 0; k < 3; k++) begin : g_clearing
    assign clearing_d[k] = rst || (clearing_q[k] && !(slot == 5'(WORDS - 1) && !rd));
  end

  assign clearing = ctrl_pkg::majority(clearing_q);

  // Port B reads the swept word, or the word asked for, which then waits
  // one cycle. A read of the word being written back holds the write-back
  // to the next visit, because port B would return undefined data.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      served_q <= 1'b0;
    end else begin
      served_q <= !rd;
      if (!rd) slot <= slot + 1'b1;
    end
    served_word_q <= word_of(slot);
  end

  assign write = served_q && !(rd && rd_word == served_word_q);

  // add the pending events to both counts
  logic [31:0] stored;
  logic [1:0][1:0] taken;

  assign taken = pending[served_word_q];
  assign write_data[15:0] = stored[15:0] + 16'(taken[0]);
  assign write_data[31:16] = stored[31:16] + 16'(taken[1]);

  (* ram_style = "block", no_rw_check *) logic [31:0] counts [SLOTS];

  // Start from zero as the configured EBR does.
  initial for (int i = 0; i < SLOTS; i++) counts[i] = '0;

  always_ff @(posedge clk) begin
    if (write) counts[served_word_q] <= write_data;
    if (clearing) stored <= '0;
    else stored <= counts[rd ? rd_word : word_of(slot)];
  end

  assign rd_data = stored;

  // Hold up to three events per count until its word is written back.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic taking;

    assign taking = write && served_word_q == 5'(w);

    for (genvar h = 0; h < 2; h++) begin : g_half
      always_ff @(posedge clk) begin
        if (rst) pending[w][h] <= '0;
        else if (taking) pending[w][h] <= {1'b0, events[w][h]};
        else if (events[w][h] && pending[w][h] != 2'd3) pending[w][h] <= pending[w][h] + 1'b1;
      end
    end
  end

endmodule
