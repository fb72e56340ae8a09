`timescale 1ns/1ps

module me_engine_open_tb;

  // FIELD SHAPE
  localparam int Blocks        = 3;
  localparam int Rows          = 2;
  localparam int GroupsPerRow  = 20 * (Blocks + 8);
  localparam int FillCount     = GroupsPerRow * Rows;
  localparam int CandsPerRow   = 5 * Blocks + 1;
  localparam int CandCount     = CandsPerRow * Rows;
  localparam int ResultCount   = Blocks * Rows;
  localparam int PictureWidth  = 32 * Blocks;
  localparam int PictureHeight = 8 * Rows;

  // FIELD CONTENT
  localparam int unsigned DataSeed = 32'h0000_5A17;
  localparam int MotionX = 5;              // scene shift from previous to next frame, in pixels
  localparam int MotionY = 2;
  localparam logic [2:0] CandOrder [6] = '{3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};

  // LIMITS
  localparam int StallLimit   = 20000;     // clk cycles without a port transfer
  localparam int LeadCycles   = 12;        // edges before each field-start write
  localparam int LateStart    = 20;
  localparam int SettleCycles = 600;
  localparam int QuietEdges   = 4;
  localparam int SpareCycles  = 16;
  localparam int NotSeen      = -1000000;

  // PORTS
  logic         clk            = 1'b0;
  logic         rst_n          = 1'b1;
  logic         eng_active     = 1'b0;
  logic         fill_valid     = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         fill_row_start;
  logic         cand_valid     = 1'b0;
  logic         cand_ready;
  logic [2:0]   cand_type;
  logic [23:0]  cand_data;
  logic         cfg_valid      = 1'b0;
  logic [3:0]   cfg_addr       = '0;
  logic [15:0]  cfg_data       = '0;
  logic         res_valid;
  logic         res_ready      = 1'b1;
  logic [31:0]  res_data;
  logic         scan_en        = 1'b0;
  logic [3:0]   scan_in        = '0;
  logic [3:0]   scan_out;
  logic         mbist_start    = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  me_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eng_active     (eng_active),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_row_start (fill_row_start),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_type      (cand_type),
    .cand_data      (cand_data),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // OFFERED AND IDLE WORDS
  // While valid is low the data inputs carry noise that changes every cycle, so a word taken
  // without valid cannot pass for a real one. The idle fill_row_start is high, because a stray
  // group without it is overwritten by the field's first group and leaves no trace.
  logic [255:0] offered_fill_data      = '0;
  logic         offered_fill_row_start = 1'b0;
  logic [2:0]   offered_cand_type      = '0;
  logic [23:0]  offered_cand_data      = '0;
  logic [255:0] idle_fill_data         = '0;
  logic [2:0]   idle_cand_type         = '0;
  logic [23:0]  idle_cand_data         = '0;

  assign fill_data      = fill_valid ? offered_fill_data : idle_fill_data;
  assign fill_row_start = fill_valid ? offered_fill_row_start : 1'b1;
  assign cand_type      = cand_valid ? offered_cand_type : idle_cand_type;
  assign cand_data      = cand_valid ? offered_cand_data : idle_cand_data;

  // CLOCK
  real period_ns = 6.45;
  real drive_delay;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CONTENT GENERATION
  function automatic int unsigned mix(input int unsigned stream, input int unsigned index);
    int unsigned value;
    value = DataSeed + stream * 32'h9E37_79B1 + index * 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    value *= 32'h297A_2D39;
    value ^= value >> 15;
    return value;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  function automatic logic [7:0] pixel(input bit frame, input int x, input int y);
    int column;
    int line;
    logic [31:0] value;
    column = clamp(x, 0, PictureWidth - 1);
    line = clamp(y, 0, PictureHeight - 1);
    if (frame) begin
      column -= MotionX;
      line -= MotionY;
    end
    value = mix(1, (32'(column + 256) << 16) | 32'(line + 256));
    return value[7:0];
  endfunction

  // Group g of block row by is column g / 20 - 4, lines r and r + 1 with r = 2 (g % 20),
  // counted from picture line 8 by - 16.
  function automatic logic [255:0] fill_group(input int index);
    int row;
    int group;
    int x0;
    int y0;
    logic [255:0] word;
    row = index / GroupsPerRow;
    group = index % GroupsPerRow;
    x0 = 8 * (group / 20 - 4);
    y0 = 8 * row - 16 + 2 * (group % 20);
    for (int i = 0; i < 8; i++) begin
      word[8 * i +: 8]       = pixel(1'b0, x0 + i, y0);
      word[64 + 8 * i +: 8]  = pixel(1'b0, x0 + i, y0 + 1);
      word[128 + 8 * i +: 8] = pixel(1'b1, x0 + i, y0);
      word[192 + 8 * i +: 8] = pixel(1'b1, x0 + i, y0 + 1);
    end
    return word;
  endfunction

  logic [255:0] fill_words   [FillCount];
  logic [2:0]   cand_types   [CandCount];
  logic [23:0]  cand_vectors [CandCount];

  task automatic build_field();
    int index;
    int x;
    int y;
    int unsigned value;

    for (int i = 0; i < FillCount; i++)
      fill_words[i] = fill_group(i);

    index = 0;
    for (int row = 0; row < Rows; row++) begin
      for (int block = 0; block < Blocks; block++) begin
        for (int k = (block == 0) ? 0 : 1; k < 6; k++) begin
          value = mix(2, 32'(index));
          x = int'(value % 321) - 160;
          y = int'((value >> 10) % 145) - 72;
          // twice a coarse vector
          if (CandOrder[k] >= 3'd6) begin
            x = 2 * (x / 2);
            y = 2 * (y / 2);
          end
          cand_types[index] = CandOrder[k];
          cand_vectors[index] = {12'(y), 12'(x)};
          index++;
        end
      end
    end
  endtask

  // SAMPLING
  // Stimulus changes shortly after a rising edge and the outputs are registered, so the values
  // at the falling edge are the ones the next rising edge uses.
  logic        s_fill_take;
  logic        s_cand_take;
  logic        s_res_take;
  logic        s_cfg_write;
  logic [31:0] s_res_word;

  always @(negedge clk) begin
    s_fill_take = fill_valid && (fill_ready === 1'b1);
    s_cand_take = cand_valid && (cand_ready === 1'b1);
    s_res_take  = (res_valid === 1'b1) && res_ready;
    s_cfg_write = cfg_valid;
    s_res_word  = res_data;
  end

  // RUN STATE
  int cycle = 0;
  bit checks_on = 1'b0;
  bit watching = 1'b0;
  bit abort = 1'b0;
  int last_progress = 0;
  int field_edge = 0;
  logic [QuietEdges-1:0] active_history = '0;

  string variant_name;
  bit variant_failed;
  int variant_messages;
  int fills_taken;
  int cands_taken;
  int results_seen;
  int first_fill;
  int first_cand;
  int drained;
  logic [31:0] seen_words [ResultCount];
  logic [31:0] base_words [ResultCount];
  bit base_valid = 1'b0;
  bit baseline_done = 1'b0;

  string failed_cases [$];
  int cases_run = 0;

  function automatic string offset_text(input int offset);
    if (offset == NotSeen)
      return "never";
    return (offset < 0) ? $sformatf("E-%0d", -offset) : $sformatf("E+%0d", offset);
  endfunction

  function automatic void flag(input string message);
    variant_failed = 1'b1;
    variant_messages++;
    if (variant_messages <= 8)
      $display("cycle %0d  case %s: %s", cycle, variant_name, message);
  endfunction

  function automatic void note_failure(input string name);
    foreach (failed_cases[i])
      if (failed_cases[i] == name)
        return;
    failed_cases.push_back(name);
  endfunction

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    active_history = {active_history[QuietEdges-2:0], eng_active};

    if (checks_on && rst_n) begin
      if ($isunknown({fill_ready, cand_ready, res_valid}))
        flag($sformatf("unknown handshake output: fill_ready %b cand_ready %b res_valid %b",
                       fill_ready, cand_ready, res_valid));
      if ((s_fill_take || s_cand_take) && active_history == '0)
        flag($sformatf("%s taken at %s with eng_active low for %0d edges",
                       s_fill_take ? "fill group" : "candidate", offset_text(cycle - field_edge), QuietEdges));

      if (s_fill_take) begin
        if (first_fill == NotSeen)
          first_fill = cycle - field_edge;
        fills_taken++;
      end

      if (s_cand_take) begin
        if (first_cand == NotSeen)
          first_cand = cycle - field_edge;
        cands_taken++;
      end

      if (s_res_take) begin
        if ($isunknown(s_res_word))
          flag($sformatf("res_data unknown while res_valid: %h", s_res_word));
        else if (s_res_word[31:27] != 5'd0)
          flag($sformatf("res_data bits 31:27 are %b, not zero", s_res_word[31:27]));
        if (results_seen < ResultCount)
          seen_words[results_seen] = s_res_word;
        else
          flag($sformatf("result %0d at %s, beyond the field's %0d", results_seen + 1,
                         offset_text(cycle - field_edge), ResultCount));
        results_seen++;
      end

      if (s_fill_take || s_cand_take || s_res_take || s_cfg_write)
        last_progress = cycle;
      if (watching && !abort && cycle - last_progress >= StallLimit) begin
        flag($sformatf("no port transfer for %0d cycles: %0d of %0d fill groups, %0d of %0d candidates, %0d of %0d results",
                       StallLimit, fills_taken, FillCount, cands_taken, CandCount, results_seen, ResultCount));
        abort = 1'b1;
      end
    end
  end

  // IDLE NOISE
  always @(posedge clk) begin
    logic [31:0] value;
    #(drive_delay);
    for (int i = 0; i < 8; i++)
      idle_fill_data[32 * i +: 32] = mix(3, 32'(8 * cycle + i));
    value = mix(4, 32'(cycle));
    idle_cand_type = value[26:24];
    idle_cand_data = value[23:0];
  end

  // DRIVERS
  task automatic step();
    @(posedge clk);
    #(drive_delay);
  endtask

  // Values set on return are first sampled at edge_number.
  task automatic wait_until(input int edge_number);
    while (cycle + 1 < edge_number)
      step();
  endtask

  task automatic reset_engine();
    checks_on = 1'b0;
    watching = 1'b0;
    rst_n = 1'b0;
    eng_active = 1'b0;
    fill_valid = 1'b0;
    cand_valid = 1'b0;
    cfg_valid = 1'b0;
    repeat (5) step();
    rst_n = 1'b1;
    checks_on = 1'b1;
  endtask

  task automatic drive_active(input int edge_number);
    wait_until(edge_number);
    eng_active = 1'b1;
  endtask

  task automatic drive_config(input int edge_number);
    wait_until(edge_number - 1);
    cfg_valid = 1'b1;
    cfg_addr = 4'd9;
    cfg_data = 16'(Blocks);
    wait_until(edge_number);
    cfg_addr = 4'd15;
    cfg_data = 16'd0;
    wait_until(edge_number + 1);
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
  endtask

  // The first word is offered from first_edge and the others from rest_edge on. A word stays
  // offered until it is taken.
  task automatic drive_fills(input int first_edge, input int rest_edge);
    int index;
    index = 0;
    wait_until(first_edge);
    while (index < FillCount && !abort) begin
      if (index == 0 || cycle + 1 >= rest_edge) begin
        fill_valid = 1'b1;
        offered_fill_data = fill_words[index];
        offered_fill_row_start = (index % GroupsPerRow) == 0;
      end
      step();
      if (s_fill_take)
        index++;
      if (index > 0 && cycle + 1 < rest_edge)
        fill_valid = 1'b0;
    end
    fill_valid = 1'b0;
  endtask

  task automatic drive_candidates(input int first_edge, input int rest_edge);
    int index;
    index = 0;
    wait_until(first_edge);
    while (index < CandCount && !abort) begin
      if (index == 0 || cycle + 1 >= rest_edge) begin
        cand_valid = 1'b1;
        offered_cand_type = cand_types[index];
        offered_cand_data = cand_vectors[index];
      end
      step();
      if (s_cand_take)
        index++;
      if (index > 0 && cycle + 1 < rest_edge)
        cand_valid = 1'b0;
    end
    cand_valid = 1'b0;
  endtask

  // FIELD
  task automatic run_field(input string name, input bit hold_active, input int active_offset,
                           input int cand_offset, input int fill_offset, input int rest_offset);
    variant_name = name;
    variant_failed = 1'b0;
    variant_messages = 0;
    fills_taken = 0;
    cands_taken = 0;
    results_seen = 0;
    first_fill = NotSeen;
    first_cand = NotSeen;
    drained = NotSeen;
    abort = 1'b0;
    field_edge = cycle + LeadCycles;
    last_progress = cycle;
    watching = 1'b1;

    fork
      if (!hold_active)
        drive_active(field_edge + active_offset);
      drive_config(field_edge);
      drive_candidates(field_edge + cand_offset, field_edge + rest_offset);
      drive_fills(field_edge + fill_offset, field_edge + rest_offset);
    join

    while (results_seen < ResultCount && !abort)
      step();
    if (!abort)
      drained = cycle - field_edge;
    watching = 1'b0;

    // stray results
    repeat (SettleCycles) step();

    if (fills_taken != FillCount)
      flag($sformatf("%0d of %0d fill groups taken", fills_taken, FillCount));
    if (cands_taken != CandCount)
      flag($sformatf("%0d of %0d candidates taken", cands_taken, CandCount));
    if (results_seen != ResultCount)
      flag($sformatf("%0d results, expected B*R = %0d", results_seen, ResultCount));

    if (base_valid) begin
      for (int i = 0; i < ResultCount && i < results_seen; i++)
        if (seen_words[i] !== base_words[i])
          flag($sformatf("result %0d (block %0d, row %0d) is %h, baseline %h (x %0d/%0d, y %0d/%0d, type %0d/%0d)",
                         i, i % Blocks, i / Blocks, seen_words[i], base_words[i],
                         $signed(seen_words[i][11:0]), $signed(base_words[i][11:0]),
                         $signed(seen_words[i][23:12]), $signed(base_words[i][23:12]),
                         seen_words[i][26:24], base_words[i][26:24]));
    end else if (baseline_done) begin
      flag("no baseline words to compare with, since the baseline failed");
    end

    $display("cycle %0d  case %s: eng_active %s, first candidate %s, first fill group %s, %0d of %0d results, drained %s: %s",
             cycle, name, hold_active ? "held" : offset_text(active_offset), offset_text(first_cand),
             offset_text(first_fill), results_seen, ResultCount, offset_text(drained),
             variant_failed ? "FAIL" : "pass");
  endtask

  // Lower eng_active, then offer one spare word on each stream after QuietEdges edges.
  task automatic close_field();
    eng_active = 1'b0;
    repeat (QuietEdges) step();
    fill_valid = 1'b1;
    offered_fill_data = fill_words[0];
    offered_fill_row_start = 1'b1;
    cand_valid = 1'b1;
    offered_cand_type = cand_types[0];
    offered_cand_data = cand_vectors[0];
    repeat (SpareCycles) step();
  endtask

  // CASES
  // A case runs once for each eng_active offset from active_offset down to
  // active_offset - variants + 1. With landing set, one of those runs must take the first word
  // of that stream exactly at E + landing_offset.
  localparam int LandNone = 0;
  localparam int LandCand = 1;
  localparam int LandFill = 2;

  task automatic run_case(input string name, input int variants, input int active_offset,
                          input int cand_offset, input int fill_offset, input int rest_offset,
                          input int landing, input int landing_offset);
    string run_name;
    string landings;
    bit landed;
    int seen;
    landed = 1'b0;
    landings = "";
    for (int k = 0; k < variants; k++) begin
      run_name = (variants > 1) ? $sformatf("%s, eng_active %s", name, offset_text(active_offset - k)) : name;
      reset_engine();
      run_field(run_name, 1'b0, active_offset - k, cand_offset, fill_offset, rest_offset);
      close_field();
      cases_run++;
      if (variant_failed)
        note_failure(name);
      if (landing != LandNone) begin
        seen = (landing == LandCand) ? first_cand : first_fill;
        landings = {landings, (k > 0) ? ", " : "", offset_text(seen)};
        if (seen == landing_offset)
          landed = 1'b1;
      end
    end
    if (landing != LandNone && !landed) begin
      $display("cycle %0d  case %s: no run took its first %s at %s (taken at %s); the case did not test its timing",
               cycle, name, (landing == LandCand) ? "candidate" : "fill group", offset_text(landing_offset),
               landings);
      note_failure(name);
    end
  endtask

  // Two fields with eng_active high throughout; the second opens right after the first drains.
  task automatic run_held_case();
    string name;
    bit failed;
    name = "held_into_next_field";
    reset_engine();
    run_field({name, ", field 1"}, 1'b0, -3, LateStart, LateStart, LateStart);
    failed = variant_failed;
    run_field({name, ", field 2"}, 1'b1, 0, 1, 1, 1);
    failed |= variant_failed;
    close_field();
    cases_run++;
    if (failed)
      note_failure(name);
  endtask

  // MAIN
  string selection;
  string names;

  initial begin
    if (!$value$plusargs("case=%s", selection))
      selection = "all";
    if (selection != "all" && selection != "cand" && selection != "fill" && selection != "late") begin
      $display("BENCH FAIL");
      $error("unknown +case=%s; the choices are all, cand, fill and late", selection);
      $finish;
    end
    build_field();
    step();
    $display("field of B = %0d, R = %0d: %0d fill groups, %0d candidates, %0d results; clk period %0.3f ns; cases %s",
             Blocks, Rows, FillCount, CandCount, ResultCount, period_ns, selection);

    // reference timing
    run_case("baseline", 1, LateStart, LateStart, LateStart, LateStart, LandNone, 0);
    if (!variant_failed) begin
      base_words = seen_words;
      base_valid = 1'b1;
    end
    baseline_done = 1'b1;
    run_case("active_early_streams_late", 1, -10, LateStart, LateStart, LateStart, LandNone, 0);

    // eng_active already high
    if (selection == "all" || selection == "cand") begin
      run_case("cand_at_e1", 2, -3, 1, 3, 3, LandCand, 1);
      run_case("cand_at_e2", 2, -3, 2, 3, 3, LandCand, 2);
    end
    if (selection == "all" || selection == "fill") begin
      run_case("fill_at_e1", 2, -3, 3, 1, 3, LandFill, 1);
      run_case("fill_at_e2", 2, -3, 3, 2, 3, LandFill, 2);
    end

    // eng_active first sampled at the field-start write
    if (selection == "all" || selection == "fill") begin
      run_case("active_at_e_fill_first", 1, 0, 3, 1, 3, LandNone, 0);
      run_case("active_at_e_cand_first", 1, 0, 1, 3, 3, LandNone, 0);
    end

    // eng_active rising after the write
    if (selection == "all" || selection == "late") begin
      run_case("active_late_1", 1, 1, 1, 1, 1, LandNone, 0);
      run_case("active_late_2", 1, 2, 1, 1, 1, LandNone, 0);
      run_case("active_late_3", 1, 3, 1, 1, 1, LandNone, 0);
    end

    if (selection == "all" || selection == "cand")
      run_held_case();

    $display("%0d runs, %0d failed cases, %0d clk cycles", cases_run, failed_cases.size(), cycle);
    if (failed_cases.size() != 0) begin
      names = failed_cases[0];
      for (int i = 1; i < failed_cases.size(); i++)
        names = {names, ", ", failed_cases[i]};
      $display("failed cases: %s", names);
      $display("BENCH FAIL");
      $error("failed cases: %s", names);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
