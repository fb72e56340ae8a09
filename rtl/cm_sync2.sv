// Two-stage synchronizer for a level that crosses into another clock domain.
module cm_sync2 #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1 <= '0;
        stage2 <= '0;
      end else begin
        stage1 <= async_in;
        stage2 <= stage1;
      end
    end
  end else begin : g_free
    // no reset, so a reset of the receiving domain alone shows no false edge
    always_ff @(posedge clk) begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
