// Prints the field starts and refined vectors that bound the activity windows of the power runs.
module activity_window;

  int fields = 0;
  int vectors = 0;

  always @(posedge cepheus_me_tb.clk) begin
    if (cepheus_me_tb.pix_valid === 1'b1 && cepheus_me_tb.pix_ready === 1'b1 && cepheus_me_tb.pix_sof === 1'b1) begin
      $display("WINDOW field %0d %0t", fields, $time);
      fields++;
    end
    if (cepheus_me_tb.rvec_valid === 1'b1 && cepheus_me_tb.rvec_ready === 1'b1) begin
      vectors++;
      $display("WINDOW vector %0d %0t", vectors, $time);
    end
  end

endmodule
