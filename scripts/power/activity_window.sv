// Prints the field starts, field opens and refined vectors that bound the activity windows of the power runs.
module activity_window;

  int fields = 0;
  int opens = 0;
  int vectors = 0;
  bit after_marker = 1'b0;

  always @(posedge cepheus_me_tb.clk) begin
    if (cepheus_me_tb.pix_valid === 1'b1 && cepheus_me_tb.pix_ready === 1'b1 && cepheus_me_tb.pix_sof === 1'b1) begin
      $display("WINDOW field %0d %0t", fields, $time);
      fields++;
    end

    // A field opens at the first temporal word after its marker that is not a configuration write.
    if (cepheus_me_tb.tvec_valid === 1'b1 && cepheus_me_tb.tvec_ready === 1'b1) begin
      if (cepheus_me_tb.tvec_data[31:30] === 2'b10) begin
        after_marker = 1'b1;
      end else if (after_marker && cepheus_me_tb.tvec_data[31:30] !== 2'b01) begin
        $display("WINDOW open %0d %0t", opens, $time);
        opens++;
        after_marker = 1'b0;
      end
    end

    if (cepheus_me_tb.rvec_valid === 1'b1 && cepheus_me_tb.rvec_ready === 1'b1) begin
      vectors++;
      $display("WINDOW vector %0d %0t", vectors, $time);
    end
  end

endmodule
