`timescale 1ns/1ps

module scan_tb;

  localparam int  Chains   = `CHAINS;
  localparam int  Rows     = `ROWS;
  localparam real TckHalf  = 20.0;
  localparam real ClkHalf  = 3.225;
  localparam real PauseNs  = 2000.0;

  // pause, scan_in, expected scan_out, flush mask, load mask
  logic [4*Chains:0]   rows [Rows];
  logic                shift_clock = 1'b0;
  logic                clk         = 1'b0;
  logic [Chains-1:0]   scan_in     = '0;
  wire  [Chains-1:0]   scan_out;

  int unsigned flush_checked [Chains];
  int unsigned flush_errors  [Chains];
  int unsigned load_checked  [Chains];
  int unsigned load_errors   [Chains];
  int          first_error   [Chains];

  // DESIGN
`ifdef TOP_LEVEL
  logic trst_n = 1'b0;

  always #(ClkHalf) clk = ~clk;

  cepheus_me dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pix_valid  (1'b0),
    .pix_ready  (),
    .pix_data   (256'd0),
    .pix_engine (2'd0),
    .pix_frame  (1'b0),
    .pix_sof    (1'b0),
    .cvec_valid (1'b0),
    .cvec_ready (),
    .cvec_data  (32'd0),
    .tvec_valid (1'b0),
    .tvec_ready (),
    .tvec_data  (32'd0),
    .rvec_valid (),
    .rvec_ready (1'b0),
    .rvec_data  (),
    .tck        (shift_clock),
    .trst_n     (trst_n),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  me_engine dut (
    .clk            (shift_clock),
    .rst_n          (1'b1),
    .eng_active     (1'b0),
    .fill_valid     (1'b0),
    .fill_ready     (),
    .fill_data      (256'd0),
    .fill_row_start (1'b0),
    .cand_valid     (1'b0),
    .cand_ready     (),
    .cand_type      (3'd0),
    .cand_data      (24'd0),
    .cfg_valid      (1'b0),
    .cfg_addr       (4'd0),
    .cfg_data       (16'd0),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_start    (1'b0),
    .mbist_done     (),
    .mbist_fail     ()
  );
`endif

  // SHIFT
  // scan_out is sampled on the falling edge of the test clock, before scan_in changes.
  task automatic compare(input int row, input logic [Chains-1:0] expected,
                         input logic [Chains-1:0] flush, input logic [Chains-1:0] load);
    for (int chain = 0; chain < Chains; chain++) begin
      if (!flush[chain] && !load[chain]) continue;
      if (flush[chain]) flush_checked[chain]++;
      if (load[chain]) load_checked[chain]++;
      if (scan_out[chain] !== expected[chain]) begin
        if (flush[chain]) flush_errors[chain]++;
        if (load[chain]) load_errors[chain]++;
        if (first_error[chain] < 0) begin
          first_error[chain] = row;
          $display("SCAN MISMATCH chain %0d row %0d: scan_out %b, expected %b", chain, row,
                   scan_out[chain], expected[chain]);
        end
      end
    end
  endtask

  initial begin
    string stimulus;
    logic [4*Chains:0] row;

    if (!$value$plusargs("stimulus=%s", stimulus)) $fatal(1, "no +stimulus= file");
    $readmemh(stimulus, rows);
    for (int chain = 0; chain < Chains; chain++) begin
      flush_checked[chain] = 0;
      flush_errors[chain]  = 0;
      load_checked[chain]  = 0;
      load_errors[chain]   = 0;
      first_error[chain]   = -1;
    end

`ifdef TOP_LEVEL
    #100 trst_n = 1'b1;
`endif
    #(4 * TckHalf);

    for (int index = 0; index < Rows; index++) begin
      row = rows[index];
      if ($isunknown(row)) $fatal(1, "stimulus row %0d is unknown", index);
      if (row[4*Chains]) #(PauseNs);
      compare(index, row[2*Chains +: Chains], row[Chains +: Chains], row[0 +: Chains]);
      scan_in = row[3*Chains +: Chains];
      #(TckHalf) shift_clock = 1'b1;
      #(TckHalf) shift_clock = 1'b0;
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("SCAN CHAIN %0d flush %0d %0d load %0d %0d first %0d", chain,
               flush_checked[chain], flush_errors[chain], load_checked[chain], load_errors[chain],
               first_error[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
