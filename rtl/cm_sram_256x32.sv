// One 256x32 single-port SRAM with its BIST port.
module cm_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,              // for the assertion alone
  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  input  logic [31:0] bit_mask,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_write_data,
  input  logic [31:0] bist_bit_mask
);

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_mem_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_bit_mask)
  );

  // ASSERTIONS
  // The macro allows no access in the cycle before or after A_BIST_EN changes.
  // Nothing is checked in reset, where the enables are defined only once the reset
  // has acted, and a change from an unknown value is skipped for the same reason.
  bist_switch_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
    !$isunknown($past(bist_enable)) && $changed(bist_enable)
      |-> !mem_enable && !bist_mem_enable && !$past(mem_enable) && !$past(bist_mem_enable)
  );

endmodule
