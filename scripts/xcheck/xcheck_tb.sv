`timescale 1ns/1ps
// Four-state check that no control output of the top is unknown after reset.
module xcheck_tb;

  localparam real CLK_HALF_NS  = 3.225;
  localparam real TCK_HALF_NS  = 20.0;
  localparam int  RESET_CYCLES = 20;     // covers both the 4-cycle and the 80 ns minimum
  localparam int  ACT_CYCLES   = 4;      // reset has acted after this many clk edges
  localparam int  IDLE_CYCLES  = 500;
  localparam int  BIST_CYCLES  = 2800;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [255:0] pix_data = '0;
  logic [1:0]   pix_engine = '0;
  logic         pix_frame = 1'b0;
  logic         pix_sof = 1'b0;
  logic         cvec_valid = 1'b0;
  logic         cvec_ready;
  logic [31:0]  cvec_data = '0;
  logic         tvec_valid = 1'b0;
  logic         tvec_ready;
  logic [31:0]  tvec_data = '0;
  logic         rvec_valid;
  logic         rvec_ready = 1'b1;
  logic [31:0]  rvec_data;
  logic         tck = 1'b0;
  logic         trst_n;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(TCK_HALF_NS) tck = ~tck;

  cepheus_me dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pix_data   (pix_data),
    .pix_engine (pix_engine),
    .pix_frame  (pix_frame),
    .pix_sof    (pix_sof),
    .cvec_valid (cvec_valid),
    .cvec_ready (cvec_ready),
    .cvec_data  (cvec_data),
    .tvec_valid (tvec_valid),
    .tvec_ready (tvec_ready),
    .tvec_data  (tvec_data),
    .rvec_valid (rvec_valid),
    .rvec_ready (rvec_ready),
    .rvec_data  (rvec_data),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // OUTPUT MONITOR
  // Outputs are sampled in the middle of each clk cycle, and tdo also where a
  // tester reads it, at the rising edge of tck.
  bit checking = 1'b0;
  bit found    = 1'b0;
  int checked  = 0;

  task automatic report_unknown(string name, logic value);
    if (!found) begin
      found = 1'b1;
      $display("XCHECK UNKNOWN %s=%b at %0t ps, clk cycle %0d of the check", name, value, $time, checked);
      $error("unknown control output %s", name);
      $finish;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(pix_ready))  report_unknown("pix_ready", pix_ready);
      if ($isunknown(cvec_ready)) report_unknown("cvec_ready", cvec_ready);
      if ($isunknown(tvec_ready)) report_unknown("tvec_ready", tvec_ready);
      if ($isunknown(rvec_valid)) report_unknown("rvec_valid", rvec_valid);
      if ($isunknown(tdo))        report_unknown("tdo", tdo);
    end
  end

  always @(posedge tck) begin
    if (checking && $isunknown(tdo)) report_unknown("tdo", tdo);
  end

  // TAP ACCESS
  task automatic tap_step(logic mode, logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_scan(bit ir_scan, int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (ir_scan) tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // SEQUENCE
  logic [31:0] scanned;
  logic        unused_bit;

  initial begin
    rst_n  = 1'bx;
    trst_n = 1'bx;

    // power-up: both resets together with the clocks running
    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    repeat (ACT_CYCLES) @(posedge clk);
    @(negedge clk) checking = 1'b1;
    repeat (RESET_CYCLES - ACT_CYCLES) @(posedge clk);
    #1;
    rst_n  = 1'b1;
    trst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);

    // IDCODE, then a BIST run and its status, so that tdo shifts real data
    tap_step(1'b0, 1'b0, unused_bit);
    tap_scan(1'b0, 32, 32'h0, scanned);
    $display("xcheck: IDCODE read %h", scanned);
    tap_scan(1'b1, 4, 32'h8, scanned);
    tap_scan(1'b0, 1, 32'h1, scanned);
    repeat (BIST_CYCLES) @(posedge clk);
    tap_scan(1'b1, 4, 32'h9, scanned);
    tap_scan(1'b0, 10, 32'h0, scanned);
    $display("xcheck: MBIST_STATUS read %b", scanned[9:0]);
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("XCHECK CLEAN after %0d clk cycles", checked);
    $finish;
  end

  initial begin
    #1ms;
    $display("XCHECK TIMEOUT");
    $error("watchdog");
    $finish;
  end

endmodule
