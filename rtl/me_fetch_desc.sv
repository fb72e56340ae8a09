// Fetch descriptor of a clamped candidate center: window columns, pixel offsets and top lines of both frames.
module me_fetch_desc (
  input  logic [7:0]  center_x,           // low bits of a center within the clamp range
  input  logic [6:0]  center_y,
  output logic [2:0]  column_prev,        // column of the leftmost pixel, relative to the block, -4 to 3
  output logic [2:0]  offset_prev,        // pixel of that column
  output logic [2:0]  column_next,
  output logic [2:0]  offset_next,
  output logic [5:0]  top_prev,           // window line of the top line
  output logic [5:0]  top_next
);

  logic [5:0] left_prev;
  logic [5:0] left_next;
  logic [4:0] up_prev;
  logic [4:0] up_next;

  // floor((-u - 1) / 4) is ~u >>> 2, and floor((u - 1) / 4) is u >>> 2 less one where u mod 4 is 0
  assign left_prev = ~center_x[7:2];
  assign left_next = center_x[7:2] - 6'(center_x[1:0] == 2'd0);
  assign up_prev   = ~center_y[6:2];
  assign up_next   = center_y[6:2] - 5'(center_y[1:0] == 2'd0);

  assign column_prev = left_prev[5:3];
  assign offset_prev = left_prev[2:0];
  assign column_next = left_next[5:3];
  assign offset_next = left_next[2:0];

  // 16 plus a five-bit signed quarter of the vertical term
  assign top_prev = {1'b0, ~up_prev[4], up_prev[3:0]};
  assign top_next = {1'b0, ~up_next[4], up_next[3:0]};

endmodule
