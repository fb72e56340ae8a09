// Patch aligner: picks the ten pixels of one window line of one frame from its two SRAM words.
module me_patch_align (
  input  logic         clk,
  input  logic [127:0] read_data,         // even bank, then odd bank
  input  logic [6:0]   align,             // offset, straddle, bank of the left word, edge pair
  output logic [79:0]  pixels
);

  logic [2:0]   offset;
  logic         straddle;
  logic         left_bank;
  logic [1:0]   pair;
  logic [63:0]  word_left;
  logic [63:0]  word_right;
  logic [135:0] joined;
  logic [79:0]  picked;

  assign {offset, straddle, left_bank, pair} = align;

  assign word_left  = left_bank ? read_data[127:64] : read_data[63:0];
  assign word_right = left_bank ? read_data[63:0] : read_data[127:64];
  assign joined     = {8'd0, word_right, word_left};

  // SELECT
  // A straddling line has its middle column in the right word and both outer pixels in the edge word.
  always_comb begin
    for (int pixel = 0; pixel < 10; pixel++) begin
      picked[8*pixel +: 8] = joined[8*(int'(offset) + pixel) +: 8];
    end
    if (straddle) begin
      picked[7:0]   = word_left[16*pair +: 8];
      picked[79:72] = word_left[16*pair + 8 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    pixels <= picked;
  end

endmodule
