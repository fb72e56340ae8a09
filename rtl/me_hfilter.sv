// Horizontal interpolation and rounding of one frame's vertical samples at one horizontal neighbor step.
module me_hfilter #(
  parameter logic FRAME = 1'b0,           // 0 previous, 1 next
  parameter int   STEP  = 0               // horizontal neighbor step, -1 to 1
) (
  input  logic        clk,
  input  logic [1:0]  phase,              // center x mod 4, one stage ahead of the columns
  input  logic [99:0] columns,            // ten 10-bit vertical samples of this line
  output logic [63:0] samples             // eight interpolated 8-bit samples
);

  import me_pkg::*;

  logic [1:0]  rho;
  logic        shift;
  logic [1:0]  weight;
  logic [63:0] rounded;

  assign rho = frame_rho(phase, FRAME);

  // phase decoded a cycle early, off the path of the sums
  always_ff @(posedge clk) begin
    shift  <= tap_offset(rho, frame_delta(STEP, FRAME));
    weight <= tap_phase(rho, frame_delta(STEP, FRAME));
  end

  // ((4 - f) v[X] + f v[X + 1] + 8) >> 4, with (4 - f) a + f b = 2 (f[1] ? b : a) + a + (f[0] ? b : a)
  always_comb begin
    logic [9:0]  near;
    logic [9:0]  far;
    logic [11:0] sum;
    for (int i = 0; i < 8; i++) begin
      near = shift ? columns[10*(i+1) +: 10] : columns[10*i +: 10];
      far  = shift ? columns[10*(i+2) +: 10] : columns[10*(i+1) +: 10];
      sum  = {1'b0, weight[1] ? far : near, 1'b0} + 12'(near) + 12'(weight[0] ? far : near) + 12'd8;
      rounded[8*i +: 8] = sum[11:4];
    end
  end

  always_ff @(posedge clk) begin
    samples <= rounded;
  end

endmodule
