// Evaluation lane: horizontal interpolation of both frames, absolute difference and the SAD of one position.
module me_lane #(
  parameter int LANES = 9,
  parameter int LANE  = 0
) (
  input  logic                     clk,

  // VERTICAL SAMPLES OF THIS LANE'S ROW, BOTH FRAMES ALIGNED
  input  logic [99:0]              prev_columns,
  input  logic [99:0]              next_columns,

  // LINE TAGS, EACH ONE STAGE AHEAD OF THE DATA THAT IT DESCRIBES
  input  logic [1:0]               horizontal_phase,
  input  logic [1:0]               acc_phase,
  input  logic [1:0]               acc_pass,
  input  logic [3:0]               acc_line,
  input  logic                     acc_valid,       // at the data

  output logic [me_pkg::SAD_W-1:0] sad
);

  import me_pkg::*;

  localparam int ROW_IN_PASS = LANE / 3;
  localparam int STEP        = LANE % 3 - 1;

  // HORIZONTAL INTERPOLATION
  logic [63:0] samples [2];

  me_hfilter #(
    .FRAME (FRAME_PREV),
    .STEP  (STEP)
  ) u_hfilter_prev (
    .clk     (clk),
    .phase   (horizontal_phase),
    .columns (prev_columns),
    .samples (samples[0])
  );

  me_hfilter #(
    .FRAME (FRAME_NEXT),
    .STEP  (STEP)
  ) u_hfilter_next (
    .clk     (clk),
    .phase   (horizontal_phase),
    .columns (next_columns),
    .samples (samples[1])
  );

  // DIFFERENCE AND PAIR SUMS
  // A negative difference is taken as its complement, and its carry is added in the pair's sum.
  logic [35:0] pair_sum;
  logic [35:0] pair_q;

  always_comb begin
    logic [8:0] delta;
    logic [7:0] magnitude [8];
    logic       negative  [8];
    for (int i = 0; i < 8; i++) begin
      delta        = {1'b0, samples[0][8*i +: 8]} - {1'b0, samples[1][8*i +: 8]};
      negative[i]  = delta[8];
      magnitude[i] = delta[8] ? ~delta[7:0] : delta[7:0];
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[9*pair +: 9] = 9'(magnitude[2*pair]) + 9'(magnitude[2*pair+1]) +
                              9'(negative[2*pair]) + 9'(negative[2*pair+1]);
    end
  end

  always_ff @(posedge clk) begin
    pair_q <= pair_sum;
  end

  // EIGHT-INPUT SUM
  logic [9:0]  half_q [2];
  logic [10:0] line_sum_q;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      half_q[half] <= 10'(pair_q[18*half +: 9]) + 10'(pair_q[18*half+9 +: 9]);
    end
    line_sum_q <= 11'(half_q[0]) + 11'(half_q[1]);
  end

  // ACCUMULATION OVER THE EIGHT LINES
  logic [3:0] window_first;
  logic       in_window;
  logic       window_start;

  assign window_first = 4'(row_align(LANES, pass_row(LANES, acc_pass, ROW_IN_PASS), acc_phase, acc_pass));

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
