// Evaluation lane: vertical interpolation of both frames, absolute difference and the SAD of one position.
module me_lane #(
  parameter int LANES = 9,
  parameter int LANE  = 0
) (
  input  logic                     clk,

  // HORIZONTAL SAMPLES OF THIS LANE'S STEP
  input  logic [79:0]              prev_current,
  input  logic [79:0]              prev_previous,
  input  logic [79:0]              next_current,
  input  logic [79:0]              next_previous,

  // LINE TAGS, EACH ONE STAGE AHEAD OF THE DATA THAT IT DESCRIBES
  input  logic [1:0]               vert_phase,
  input  logic [1:0]               vert_pass,
  input  logic [1:0]               diff_phase,
  input  logic [1:0]               diff_pass,
  input  logic                     diff_valid,      // at the data
  input  logic [1:0]               acc_phase,
  input  logic [1:0]               acc_pass,
  input  logic [3:0]               acc_line,
  input  logic                     acc_valid,       // at the data

  output logic [me_pkg::SAD_W-1:0] sad
);

  import me_pkg::*;

  localparam int ROW_IN_PASS = LANE / 3;

  function automatic int lane_row(input logic [1:0] pass);
    lane_row = int'(pass) * rows_per_pass(LANES) + ROW_IN_PASS;
  endfunction

  // VERTICAL INTERPOLATION
  // A zero phase puts the full weight on the newer line, so the lane never waits for a line past the fetch.
  logic [1:0]  phase_q [2];
  logic [63:0] vertical [2];
  logic [63:0] vertical_q [2];

  always_ff @(posedge clk) begin
    for (int frame = 0; frame < 2; frame++) begin
      phase_q[frame] <= tap_phase(frame_rho(vert_phase, frame[0]), frame_delta(lane_row(vert_pass) - 1, frame[0]));
    end
  end

  // (4 - f) h(Y) + f h(Y + 1) + 8 as a sum of three shifted samples and the rounding
  always_comb begin
    logic [9:0]  older;
    logic [9:0]  newer;
    logic [11:0] sum;
    for (int frame = 0; frame < 2; frame++) begin
      for (int i = 0; i < 8; i++) begin
        older = (frame == 0) ? prev_previous[10*i +: 10] : next_previous[10*i +: 10];
        newer = (frame == 0) ? prev_current[10*i +: 10] : next_current[10*i +: 10];
        case (phase_q[frame])
          2'd0:    sum = {newer, 2'b00} + 12'd8;
          2'd1:    sum = {1'b0, older, 1'b0} + 12'(older) + 12'(newer) + 12'd8;
          2'd2:    sum = {1'b0, older, 1'b0} + {1'b0, newer, 1'b0} + 12'd8;
          default: sum = {1'b0, newer, 1'b0} + 12'(newer) + 12'(older) + 12'd8;
        endcase
        vertical[frame][8*i +: 8] = 8'(sum >> 4);
      end
    end
  end

  always_ff @(posedge clk) begin
    vertical_q[0] <= vertical[0];
    vertical_q[1] <= vertical[1];
  end

  // FRAME ALIGNMENT AND DIFFERENCE
  // The frame whose first sample comes a line early is taken from the line before.
  // A negative difference is kept as its complement, and its carry is added back in the sum.
  logic [1:0]  start_prev;
  logic [1:0]  start_next;
  logic        delay_prev;
  logic        delay_next;
  logic [63:0] early_q;
  logic [63:0] side_prev;
  logic [63:0] side_next;
  logic [63:0] magnitude;
  logic [7:0]  negative;
  logic [63:0] magnitude_q;
  logic [7:0]  negative_q;

  assign start_prev = row_start(LANES, lane_row(diff_pass), diff_phase, diff_pass, FRAME_PREV);
  assign start_next = row_start(LANES, lane_row(diff_pass), diff_phase, diff_pass, FRAME_NEXT);

  always_ff @(posedge clk) begin
    delay_prev <= start_prev < start_next;
    delay_next <= start_next < start_prev;
  end
  assign side_prev  = delay_prev ? early_q : vertical_q[0];
  assign side_next  = delay_next ? early_q : vertical_q[1];

  always_comb begin
    logic [8:0] delta;
    for (int i = 0; i < 8; i++) begin
      delta                = {1'b0, side_prev[8*i +: 8]} - {1'b0, side_next[8*i +: 8]};
      negative[i]          = delta[8];
      magnitude[8*i +: 8]  = delta[8] ? ~delta[7:0] : delta[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (diff_valid) early_q <= delay_prev ? vertical_q[0] : vertical_q[1];
    magnitude_q <= magnitude;
    negative_q  <= negative;
  end

  // EIGHT-INPUT SUM
  logic [9:0]  half_q [2];
  logic [10:0] line_sum_q;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      half_q[half] <= 10'(magnitude_q[32*half +: 8]) + 10'(magnitude_q[32*half+8 +: 8]) +
                      10'(magnitude_q[32*half+16 +: 8]) + 10'(magnitude_q[32*half+24 +: 8]) +
                      10'(negative_q[4*half]) + 10'(negative_q[4*half+1]) +
                      10'(negative_q[4*half+2]) + 10'(negative_q[4*half+3]);
    end
    line_sum_q <= 11'(half_q[0]) + 11'(half_q[1]);
  end

  // ACCUMULATION OVER THE EIGHT LINES
  logic [3:0] window_first;
  logic       in_window;
  logic       window_start;

  assign window_first = 4'(row_align(LANES, lane_row(acc_pass), acc_phase, acc_pass));

  always_ff @(posedge clk) begin
    in_window    <= acc_line >= window_first && acc_line < window_first + 4'd8;
    window_start <= acc_line == window_first;
  end

  always_ff @(posedge clk) begin
    if (acc_valid && in_window) begin
      if (window_start) sad <= SAD_W'(line_sum_q);
      else sad <= sad + SAD_W'(line_sum_q);
    end
  end

endmodule
