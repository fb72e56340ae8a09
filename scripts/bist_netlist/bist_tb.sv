`timescale 1ns/1ps

module bist_tb;

  localparam real ClkHalf   = 3.225;
  localparam real TckHalf   = 20.0;
  localparam int  RunLimit  = 2600;            // clk cycles from start to done
  localparam int  WaitLimit = 2 * RunLimit;    // clk cycles before the bench gives up

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   checks_failed = 0;
  longint unsigned cycle = 0;

  always #(ClkHalf) clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input string name, input bit good, input string detail);
    $display("BIST CHECK %s %s %s", name, good ? "ok" : "FAIL", detail);
    if (!good) checks_failed++;
  endtask

`ifdef TOP_LEVEL
  localparam logic [3:0]  IrIdcode      = 4'b0001;
  localparam logic [3:0]  IrMbistCtrl   = 4'b1000;
  localparam logic [3:0]  IrMbistStatus = 4'b1001;
  localparam logic [31:0] Idcode        = 32'h0CE9_0001;

  logic tck    = 1'b0;
  logic trst_n = 1'b0;
  logic tms    = 1'b1;
  logic tdi    = 1'b0;
  wire  tdo;

  // The test clock starts off the clk grid, so that no edges of the two coincide.
  initial begin
    #1.3;
    forever #(TckHalf) tck = ~tck;
  end

  cepheus_me dut (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (24'd0),
    .scan_out   ()
  );

  // ENGINE RUN LENGTHS
  // The engines' ports are the only named points of the run inside the netlist.
  longint unsigned engine_start [4];
  longint unsigned engine_done  [4];

  wire [3:0] engine_start_pulse = {dut.u_engine3.mbist_start, dut.u_engine2.mbist_start,
                                   dut.u_engine1.mbist_start, dut.u_engine0.mbist_start};
  wire [3:0] engine_done_flag   = {dut.u_engine3.mbist_done, dut.u_engine2.mbist_done,
                                   dut.u_engine1.mbist_done, dut.u_engine0.mbist_done};

  always @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (rst_n && engine_start_pulse[engine] === 1'b1) engine_start[engine] = cycle;
      if (rst_n && engine_done_flag[engine] === 1'b1 && engine_done[engine] == 0) engine_done[engine] = cycle;
    end
  end

  // TAP
  longint unsigned capture_cycle;

  // tms and tdi change on the falling edge of tck, and tdo is sampled on the rising edge.
  task automatic tap_step(input logic mode, input logic data, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    data_out = tdo;
  endtask

  // From Run-Test/Idle through one scan of WIDTH bits back to Run-Test/Idle, least significant bit
  // first. The same steps serve both registers, with one more Select step for the instruction.
  task automatic tap_scan(input bit instruction, input int width, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_cycle = cycle;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      tap_step(bit_index == width - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  function automatic bit known(input logic [31:0] value);
    return !$isunknown(value);
  endfunction

  initial begin
    logic [31:0] value;
    logic        unused;
    logic [9:0]  status;
    longint unsigned run_set;
    longint unsigned last_busy;
    int polls;

    for (int engine = 0; engine < 4; engine++) begin
      engine_start[engine] = 0;
      engine_done[engine]  = 0;
    end

    // POWER-UP
    // clk runs through the core reset, so that the core's copy of run, which has no reset, settles.
    #200 trst_n = 1'b1;
    #100 @(negedge clk) rst_n = 1'b1;
    repeat (10) @(posedge clk);
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // IDCODE
    tap_scan(1'b0, 32, 32'd0, value);
    check("idcode_after_reset", value === Idcode, $sformatf("read %h", value));
    tap_scan(1'b1, 4, {28'd0, IrIdcode}, value);
    check("ir_capture", value[3:0] === 4'b0001, $sformatf("read %b", value[3:0]));
    tap_scan(1'b0, 32, 32'd0, value);
    check("idcode", value === Idcode, $sformatf("read %h", value));

    // START
    tap_scan(1'b1, 4, {28'd0, IrMbistCtrl}, value);
    tap_scan(1'b0, 1, 32'd1, value);
    run_set = cycle;
    check("run_capture_before", value[0] === 1'b0, $sformatf("read %b", value[0]));
    tap_scan(1'b0, 1, 32'd1, value);
    check("run_capture_after", value[0] === 1'b1, $sformatf("read %b", value[0]));

    // POLL
    tap_scan(1'b1, 4, {28'd0, IrMbistStatus}, value);
    polls = 0;
    last_busy = run_set;
    do begin
      tap_scan(1'b0, 10, 32'd0, value);
      status = value[9:0];
      polls++;
      if (known(value) && status[4:0] != 5'b11111) last_busy = capture_cycle;
    end while (known(value) && status[4:0] != 5'b11111 && cycle - run_set < WaitLimit);

    check("status_known", known(value), $sformatf("read %b", status));
    check("done", status[4:0] === 5'b11111,
          $sformatf("done %b (engines 3 to 0, top) after %0d polls, %0d clk cycles", status[4:0], polls,
                    cycle - run_set));
    check("no_failure", status[9:5] === 5'b00000, $sformatf("fail %b (engines 3 to 0, top)", status[9:5]));
    $display("BIST WINDOW status captured without and with every done bit %0d and %0d clk cycles after run was set",
             last_busy - run_set, capture_cycle - run_set);
    for (int engine = 0; engine < 4; engine++) begin
      check($sformatf("engine%0d_length", engine),
            engine_done[engine] > engine_start[engine] && engine_start[engine] > 0 &&
            engine_done[engine] - engine_start[engine] <= RunLimit,
            $sformatf("%0d clk cycles from start to done at the engine's ports",
                      engine_done[engine] - engine_start[engine]));
    end

    $display("BIST DONE failed %0d", checks_failed);
    $finish;
  end

`else
  logic mbist_start = 1'b0;
  wire  mbist_done;
  wire  mbist_fail;

  me_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  initial begin
    longint unsigned started;
    bit unknown_seen = 1'b0;

    // RESET
    repeat (10) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (5) @(posedge clk);
    check("cleared_by_reset", mbist_done === 1'b0 && mbist_fail === 1'b0,
          $sformatf("done %b fail %b", mbist_done, mbist_fail));

    // RUN
    // The start pulse is one cycle long, taken by the port register at the next rising edge.
    @(negedge clk) mbist_start = 1'b1;
    @(posedge clk) started = cycle;
    @(negedge clk) mbist_start = 1'b0;
    while (mbist_done !== 1'b1 && cycle - started < WaitLimit) begin
      @(posedge clk);
      if ($isunknown({mbist_done, mbist_fail})) unknown_seen = 1'b1;
    end

    check("known", !unknown_seen, "done and fail stay known through the run");
    check("done", mbist_done === 1'b1, $sformatf("done %b after %0d clk cycles", mbist_done, cycle - started));
    check("length", cycle - started <= RunLimit, $sformatf("%0d clk cycles from start to done", cycle - started));
    check("no_failure", mbist_fail === 1'b0, $sformatf("fail %b", mbist_fail));
    repeat (20) @(posedge clk);
    check("held", mbist_done === 1'b1 && mbist_fail === 1'b0,
          $sformatf("done %b fail %b 20 cycles later", mbist_done, mbist_fail));

    $display("BIST DONE failed %0d", checks_failed);
    $finish;
  end
`endif

endmodule
