`timescale 1ns/1ps

module capture_tb;

  localparam int  Chains    = `CHAINS;
  localparam int  Shifts    = `SHIFTS;
  localparam int  Patterns  = `PATTERNS;
  localparam int  Registers = `REGISTERS;
  localparam int  Gates     = `GATES;
  localparam int  Seed      = `SEED;
  localparam real TckHalf   = 20.0;
  localparam real ClkHalf   = 3.225;

  // Patterns capture loads, one reset load, then the last unload.
  logic [Chains-1:0] rows [(Patterns + 2) * Shifts];
  logic              test_clock = 1'b0;
  logic              clk        = 1'b0;
  logic              rst_n      = 1'b1;
  logic              scan_en    = 1'b1;
  logic [Chains-1:0] scan_in    = '0;
  wire  [Chains-1:0] scan_out;

  logic [Registers-1:0] probe_d;
  logic [Registers-1:0] probe_scd;
  logic [Registers-1:0] probe_q;
  logic [Registers-1:0] probe_reset;
  logic [Gates-1:0]     probe_gate;
  wire                  root_clock;

  int dump;
  int root_edges = 0;

  // DESIGN AND PROBES
`include "capture_dut.svh"

`ifdef TOP_LEVEL
  always #(ClkHalf) clk = ~clk;
`endif

  // Rising edges at the root of the scanned clock tree while scan_en is low.
  always @(posedge root_clock) if (!scan_en) root_edges++;

  task automatic sample(input int pattern);
    read_probes();
    $fdisplay(dump, "D %0d %b", pattern, probe_d);
    $fdisplay(dump, "S %0d %b", pattern, probe_scd);
    $fdisplay(dump, "Q %0d %b", pattern, probe_q);
    $fdisplay(dump, "R %0d %b", pattern, probe_reset);
    $fdisplay(dump, "G %0d %b", pattern, probe_gate);
  endtask

  task automatic pulse();
    #(TckHalf) test_clock = 1'b1;
    #(TckHalf) test_clock = 1'b0;
  endtask

  initial begin
    string stimulus;
    string name;

    if (!$value$plusargs("stimulus=%s", stimulus)) $fatal(1, "no +stimulus= file");
    if (!$value$plusargs("dump=%s", name)) $fatal(1, "no +dump= file");
    $readmemh(stimulus, rows);
    dump = $fopen(name, "w");
    if (dump == 0) $fatal(1, "cannot write %s", name);
    void'($urandom(Seed));
    apply_inputs(0);
    #(4 * TckHalf);

    for (int pattern = 0; pattern <= Patterns + 1; pattern++) begin
      // LOAD AND UNLOAD
      // The inputs of a pattern are applied before its first shift and held through its capture.
      // Its unload shares the shifts of the next load, so it runs under the next pattern's inputs.
      // scan_out is sampled on the falling edge of the test clock, before scan_in changes.
      if (pattern > 0 && pattern <= Patterns) apply_inputs(pattern);
      for (int shift = 0; shift < Shifts; shift++) begin
        if (pattern > 0) $fdisplay(dump, "U %0d %0d %b", pattern - 1, shift, scan_out);
        scan_in = rows[pattern * Shifts + shift];
        if ($isunknown(scan_in)) $fatal(1, "stimulus row %0d is unknown", pattern * Shifts + shift);
        pulse();
      end
      if (pattern == Patterns + 1) break;

      // The SRAM models start from X and are written with unknown data while the first load is
      // still partly unknown. Their arrays and read registers are filled once every register holds a
      // known value, so every later read is known.
      #(TckHalf);
`ifndef NO_FILL
      if (pattern == 0) fill_memories();
`endif

      // CAPTURE
      // scan_en falls with the clocks stopped. A capture pattern gives one test clock pulse, and the
      // reset pattern pulses rst_n low instead.
      root_edges = 0;
      scan_en = 1'b0;
      #(TckHalf);
      if (pattern < Patterns) begin
        sample(pattern);
        pulse();
      end else begin
        sample(pattern);
        rst_n = 1'b0;
        #(TckHalf);
        read_probes();
        $fdisplay(dump, "L %0d %b", pattern, probe_reset);
        #(TckHalf) rst_n = 1'b1;
      end
      #(TckHalf);
      $fdisplay(dump, "C %0d %0d", pattern, root_edges);
      scan_en = 1'b1;
      #(TckHalf);
    end

    $fdisplay(dump, "DONE");
    $fclose(dump);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
