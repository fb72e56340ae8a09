// The four window SRAMs of both frames and the registers that capture their reads.
module me_window_store (
  input  logic         clk,
  input  logic         rst_n,

  // FUNCTIONAL ACCESS
  input  logic         mem_enable,
  input  logic         write_enable,
  input  logic         read_enable,
  input  logic [31:0]  addr,              // SRAM k at bits 8k +: 8
  input  logic [255:0] write_data,        // SRAM k at bits 64k +: 64
  input  logic [255:0] bit_mask,
  output logic [255:0] read_data,         // captured one cycle after the read, also for BIST

  // BIST PORT
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_mem_enable,
  input  logic         bist_write_enable,
  input  logic         bist_read_enable,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_write_data,
  input  logic [63:0]  bist_bit_mask
);

  logic         func_enable;
  logic [255:0] sram_out;

  // The functional port is shut while BIST owns the macros.
  assign func_enable = mem_enable & ~bist_active;

  // MACROS
  RM_IHPSG13_1P_256x64_c2_bm_bist u_prev_even (
    .A_CLK       (clk),
    .A_MEN       (func_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr[7:0]),
    .A_DIN       (write_data[63:0]),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_out[63:0]),
    .A_BM        (bit_mask[63:0]),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_mem_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_bit_mask)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_prev_odd (
    .A_CLK       (clk),
    .A_MEN       (func_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr[15:8]),
    .A_DIN       (write_data[127:64]),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_out[127:64]),
    .A_BM        (bit_mask[127:64]),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_mem_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_bit_mask)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_next_even (
    .A_CLK       (clk),
    .A_MEN       (func_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr[23:16]),
    .A_DIN       (write_data[191:128]),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_out[191:128]),
    .A_BM        (bit_mask[191:128]),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_mem_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_bit_mask)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_next_odd (
    .A_CLK       (clk),
    .A_MEN       (func_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr[31:24]),
    .A_DIN       (write_data[255:192]),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_out[255:192]),
    .A_BM        (bit_mask[255:192]),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_mem_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_bit_mask)
  );

  // READ CAPTURE
  // Clock-to-output takes most of the period, so nothing sits between A_DOUT and these registers.
  always_ff @(posedge clk) begin
    read_data <= sram_out;
  end

  // BIST HAND-OVER
  // Every enable of the macros is low in the cycle before and after A_BIST_EN moves.
  property quiet_hand_over;
    @(posedge clk) disable iff (!rst_n)
      $changed(bist_enable) && !$isunknown($past(bist_enable)) |->
        !$past(func_enable) && !$past(bist_mem_enable) && !func_enable && !bist_mem_enable;
  endproperty

  a_quiet_hand_over: assert property (quiet_hand_over);

endmodule
