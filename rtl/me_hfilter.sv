// Horizontal interpolation of one frame at one horizontal neighbor step, shared by the lanes of that step.
module me_hfilter #(
  parameter logic FRAME = 1'b0,           // 0 previous, 1 next
  parameter int   STEP  = 0               // horizontal neighbor step, -1 to 1
) (
  input  logic        clk,
  input  logic        valid,
  input  logic [1:0]  phase,              // center x mod 4, one stage ahead of the pixels
  input  logic [79:0] pixels,
  output logic [79:0] current,            // eight 10-bit samples of this line
  output logic [79:0] previous            // and of the line before
);

  import me_pkg::*;

  logic [1:0]  rho;
  logic        shift;
  logic [1:0]  weight;
  logic [79:0] samples;

  assign rho = frame_rho(phase, FRAME);

  // phase decoded a cycle early, off the path of the sums
  always_ff @(posedge clk) begin
    shift  <= tap_offset(rho, frame_delta(STEP, FRAME));
    weight <= tap_phase(rho, frame_delta(STEP, FRAME));
  end

  // (4 - f) P[X] + f P[X + 1] as a sum of three shifted pixels
  always_comb begin
    logic [7:0] near;
    logic [7:0] far;
    for (int i = 0; i < 8; i++) begin
      near = shift ? pixels[8*(i+1) +: 8] : pixels[8*i +: 8];
      far  = shift ? pixels[8*(i+2) +: 8] : pixels[8*(i+1) +: 8];
      case (weight)
        2'd0:    samples[10*i +: 10] = {near, 2'b00};
        2'd1:    samples[10*i +: 10] = {1'b0, near, 1'b0} + 10'(near) + 10'(far);
        2'd2:    samples[10*i +: 10] = {1'b0, near, 1'b0} + {1'b0, far, 1'b0};
        default: samples[10*i +: 10] = {1'b0, far, 1'b0} + 10'(far) + 10'(near);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      current  <= samples;
      previous <= current;
    end
  end

endmodule
