// Status counter bank
module count_bank #(
  parameter int WORDS = 25,
  parameter int ECC_FIRST = 17
) (
  input  logic clk,
  input  logic [2:0] rst_tmr,
  input  logic rst,

  input  logic [WORDS-1:0][1:0] events,

  input  logic rd,
  input  logic [4:0] rd_word,
  output logic [31:0] rd_data
);

  localparam int OTHERS = ECC_FIRST - 4;

  // The sweep has 64 slots. Words 0 to 3 take the frame buffer events, which
  // come fastest, and are visited in every slot with bit 2 clear, every 8
  // cycles. The ECC words come next, every 32 cycles, then the other words
  // once per sweep, and the slots left over visit words 0 to 3 again. Two
  // slots in a row never hold one word.
  function automatic logic [4:0] word_of(input logic [5:0] slot);
    logic [3:0] index;
    index = {slot[5], slot[3], slot[1:0]};
    if (!slot[2]) return {3'd0, slot[1:0]};
    if (!slot[4]) return 5'(ECC_FIRST) + {2'd0, slot[3], slot[1:0]};
    if (32'(index) < OTHERS) return 5'(index) + 5'd4;
    return {3'd0, slot[1:0]};
  endfunction

  logic [5:0] slot;
  logic [4:0] slot_word;
  logic served_q;
  logic [4:0] served_word_q;
  logic write;
  logic [31:0] write_data;
  logic [WORDS-1:0][1:0][2:0] pending;

  // After a reset the sweep visits every word once in order and reads it as
  // zero, which clears it. An upset of the flag would zero every count, so
  // it is triplicated.
  logic [2:0] clearing_q, clearing_d;
  logic clearing;

  tmr_reg #(.W(1), .RESET(1'b1)) u_clearing (
    .clk(clk), .rst_tmr(rst_tmr), .d(clearing_d), .en(3'b111), .q(clearing_q));

  for (genvar k = 0; k < 3; k++) begin : g_clearing
    assign clearing_d[k] = rst || (clearing_q[k] && !(slot == 6'(WORDS - 1) && !rd));
  end

  assign clearing = ctrl_pkg::majority(clearing_q);
  assign slot_word = clearing ? slot[4:0] : word_of(slot);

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
    served_word_q <= slot_word;
  end

  assign write = served_q && !(rd && rd_word == served_word_q);

  // add the pending events to both counts
  logic [31:0] stored;
  logic [1:0][2:0] taken;

  assign taken = pending[served_word_q];
  assign write_data[15:0] = stored[15:0] + 16'(taken[0]);
  assign write_data[31:16] = stored[31:16] + 16'(taken[1]);

  (* ram_style = "block", no_rw_check *) logic [31:0] counts [32];

  // Start from zero as the configured EBR does.
  initial for (int i = 0; i < 32; i++) counts[i] = '0;

  always_ff @(posedge clk) begin
    if (write) counts[served_word_q] <= write_data;
    if (clearing) stored <= '0;
    else stored <= counts[rd ? rd_word : slot_word];
  end

  assign rd_data = stored;

  // Hold the events of each count until its word is written back, up to
  // three, or seven for the ECC counts.
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    localparam logic [2:0] FULL = w >= ECC_FIRST ? 3'd7 : 3'd3;
    logic taking;

    assign taking = write && served_word_q == 5'(w);

    for (genvar h = 0; h < 2; h++) begin : g_half
      always_ff @(posedge clk) begin
        if (rst) pending[w][h] <= '0;
        else if (taking) pending[w][h] <= {2'b0, events[w][h]};
        else if (events[w][h] && pending[w][h] != FULL) pending[w][h] <= pending[w][h] + 1'b1;
      end
    end
  end

endmodule
