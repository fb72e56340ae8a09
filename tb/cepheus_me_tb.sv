`timescale 1ns/1ps

module cepheus_me_tb;

  // LIMITS
  localparam int MaxEntries = 65536;
  localparam int MaxFields  = 64;
  localparam int BlockLimit = 260;         // steady-state block time at three lanes, the built size
  localparam int BistLimit  = 2600;        // clk cycles from a run's start to done
  localparam int StallLimit = 6000;        // clk cycles without a transfer or a TAP step
  localparam real TckHalf   = 20.0;
  localparam real DriveDelay = 0.5;        // stimulus changes this long after the clock edge

  // TAP CODES
  localparam logic [3:0]  IrIdcode      = 4'b0001;
  localparam logic [3:0]  IrMbistCtrl   = 4'b1000;
  localparam logic [3:0]  IrMbistStatus = 4'b1001;
  localparam logic [3:0]  IrBypass      = 4'b1111;
  localparam logic [31:0] Idcode        = 32'h0CE9_0001;

  // PORTS
  logic         clk        = 1'b0;
  logic         rst_n      = 1'b1;
  logic         pix_valid  = 1'b0;
  logic         pix_ready;
  logic [255:0] pix_data   = '0;
  logic [1:0]   pix_engine = '0;
  logic         pix_frame  = 1'b0;
  logic         pix_sof    = 1'b0;
  logic         cvec_valid = 1'b0;
  logic         cvec_ready;
  logic [31:0]  cvec_data  = '0;
  logic         tvec_valid = 1'b0;
  logic         tvec_ready;
  logic [31:0]  tvec_data  = '0;
  logic         rvec_valid;
  logic         rvec_ready = 1'b1;
  logic [31:0]  rvec_data;
  logic         tck        = 1'b0;
  logic         trst_n     = 1'b1;
  logic         tms        = 1'b1;
  logic         tdi        = 1'b0;
  logic         tdo;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [23:0]  scan_in    = '0;
  logic [23:0]  scan_out;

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

  // CLOCKS
  real period_ns = 6.45;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd offset keeps tck edges off the clk grid.
  initial begin
    #13.7;
    forever #(TckHalf) tck = ~tck;
  end

  // RESULT
  function automatic void fail(input string message);
    $display("%t  %s", $realtime, message);
    $display("BENCH FAIL");
    $fatal(1);
  endfunction

  // CASE DATA
  string case_name;
  string test_name;

  logic [259:0] pix_mem  [0:MaxEntries];
  logic [31:0]  cvec_mem [0:MaxEntries];
  logic [31:0]  tvec_mem [0:MaxEntries];
  logic [31:0]  rvec_mem [0:MaxEntries];
  logic [31:0]  geom_mem [0:2*MaxFields+7];

  int pix_count;
  int cvec_count;
  int tvec_count;
  int rvec_count;
  int geom_count;

  int field_count;
  int field_blocks  [0:MaxFields];
  int field_rows    [0:MaxFields];
  bit field_bypass  [0:MaxFields];
  int field_words   [0:MaxFields];
  int pix_first     [0:MaxFields];       // entry index of each field's mark
  int cvec_first    [0:MaxFields];
  int tvec_first    [0:MaxFields];
  int rvec_first    [0:MaxFields];       // word offset of each field's first refined vector
  int case_block_limit;
  bit case_is_workload;

  function automatic int read_count(input string file, input bit missing, input logic [259:0] head);
    if (missing)
      fail($sformatf("case %s: %s is missing or empty", case_name, file));
    if ($isunknown(head) || head[259:32] != '0 || head[31:0] > MaxEntries)
      fail($sformatf("case %s: %s has a bad entry count", case_name, file));
    return int'(head[31:0]);
  endfunction

  task automatic load_case();
    string dir;
    dir = {"tests/cases/center_first/", case_name, "/"};

    for (int i = 0; i <= MaxEntries; i++) begin
      pix_mem[i]  = '1;
      cvec_mem[i] = '1;
      tvec_mem[i] = '1;
      rvec_mem[i] = '1;
    end
    for (int i = 0; i < $size(geom_mem); i++)
      geom_mem[i] = '1;

    $readmemh({dir, "geom.hex"}, geom_mem);
    $readmemh({dir, "pix.hex"},  pix_mem);
    $readmemh({dir, "cvec.hex"}, cvec_mem);
    $readmemh({dir, "tvec.hex"}, tvec_mem);
    $readmemh({dir, "rvec.hex"}, rvec_mem);

    geom_count = read_count("geom.hex", geom_mem[0] === '1, {228'd0, geom_mem[0]});
    pix_count  = read_count("pix.hex",  pix_mem[0] === '1,  pix_mem[0]);
    cvec_count = read_count("cvec.hex", cvec_mem[0] === '1, {228'd0, cvec_mem[0]});
    tvec_count = read_count("tvec.hex", tvec_mem[0] === '1, {228'd0, tvec_mem[0]});
    rvec_count = read_count("rvec.hex", rvec_mem[0] === '1, {228'd0, rvec_mem[0]});

    // All ones is never a legal pixel beat (sof with engine 3) or refined vector.
    for (int i = 1; i <= pix_count; i++)
      if (pix_mem[i] === '1 || $isunknown(pix_mem[i]))
        fail($sformatf("case %s: pix.hex entry %0d is missing or unreadable", case_name, i));
    for (int i = 1; i <= rvec_count; i++)
      if (rvec_mem[i] === '1 || $isunknown(rvec_mem[i]))
        fail($sformatf("case %s: rvec.hex entry %0d is missing or unreadable", case_name, i));
    for (int i = 1; i <= cvec_count; i++)
      if ($isunknown(cvec_mem[i]))
        fail($sformatf("case %s: cvec.hex entry %0d is unreadable", case_name, i));
    for (int i = 1; i <= tvec_count; i++)
      if ($isunknown(tvec_mem[i]))
        fail($sformatf("case %s: tvec.hex entry %0d is unreadable", case_name, i));
    if (pix_count < MaxEntries && pix_mem[pix_count + 1] !== '1)
      fail($sformatf("case %s: pix.hex holds more than %0d entries", case_name, pix_count));
    if (rvec_count < MaxEntries && rvec_mem[rvec_count + 1] !== '1)
      fail($sformatf("case %s: rvec.hex holds more than %0d entries", case_name, rvec_count));
    if (geom_count < 6 || geom_count > $size(geom_mem) - 1)
      fail($sformatf("case %s: geom.hex holds %0d entries", case_name, geom_count));
    for (int i = 1; i <= geom_count; i++)
      if (geom_mem[i] === '1 || $isunknown(geom_mem[i]))
        fail($sformatf("case %s: geom.hex entry %0d is missing", case_name, i));
  endtask

  // Field structure is taken from the streams themselves, decoding the top registers as the
  // specification defines them, and then compared with geom.hex.
  task automatic parse_case();
    int blocks;
    int rows;
    bit bypass;
    int field;
    bit in_config;
    int vectors;
    int beat;
    int nonbypassed;
    logic [31:0] word;
    logic [3:0] head;

    blocks = 60;
    rows = 135;
    bypass = 1'b0;
    field = -1;
    in_config = 1'b0;
    vectors = 0;

    // temporal stream
    for (int i = 1; i <= tvec_count + 1; i++) begin
      word = (i <= tvec_count) ? tvec_mem[i] : 32'h8000_0000;
      if (word[31:30] == 2'b10) begin
        if (field >= 0) begin
          if (in_config)
            fail($sformatf("case %s: field %0d has no vector after its marker", case_name, field));
          if (!field_bypass[field] && vectors != 4 * field_blocks[field] * field_rows[field])
            fail($sformatf("case %s: field %0d carries %0d previous-field vectors, not 4BR = %0d",
                           case_name, field, vectors, 4 * field_blocks[field] * field_rows[field]));
        end
        if (i > tvec_count)
          break;
        field++;
        if (field >= MaxFields)
          fail($sformatf("case %s: more than %0d fields", case_name, MaxFields));
        tvec_first[field] = i;
        in_config = 1'b1;
        vectors = 0;
      end else if (field < 0) begin
        fail($sformatf("case %s: tvec.hex does not start with a field marker", case_name));
      end else if (word[31:30] == 2'b01 && in_config) begin
        if (word[29:27] == 3'd7) begin
          case (word[19:16])
            4'd0: blocks = int'(word[5:0]);
            4'd1: rows = int'(word[7:0]);
            4'd2: bypass = word[0];
            default: ;
          endcase
        end
      end else begin
        if (in_config) begin
          in_config = 1'b0;
          if (blocks < 1 || blocks > 60 || rows < 1 || rows > 135)
            fail($sformatf("case %s: field %0d opens with B = %0d and R = %0d", case_name, field, blocks, rows));
          field_blocks[field] = blocks;
          field_rows[field] = rows;
          field_bypass[field] = bypass;
        end
        if (word[31:30] == 2'b00)
          vectors++;
      end
    end
    field_count = field + 1;
    tvec_first[field_count] = tvec_count + 1;

    // pixel stream
    field = -1;
    beat = 0;
    for (int i = 1; i <= pix_count; i++) begin
      head = pix_mem[i][259:256];
      if (head[3]) begin
        if (field >= 0 && !field_bypass[field] && beat != 80 * (field_blocks[field] + 8) * field_rows[field])
          fail($sformatf("case %s: field %0d has %0d pixel beats, not 80(B+8)R", case_name, field, beat));
        field++;
        if (field >= field_count)
          fail($sformatf("case %s: pix.hex holds more fields than tvec.hex", case_name));
        pix_first[field] = i;
        beat = 0;
      end else if (field < 0) begin
        fail($sformatf("case %s: pix.hex does not start with pix_sof", case_name));
      end
      if (int'(head[1:0]) != beat % 4)
        fail($sformatf("case %s: pixel beat %0d is for engine %0d out of rotation", case_name, i, head[1:0]));
      if (int'(head[2]) != (beat / 4) % 2)
        fail($sformatf("case %s: pixel beat %0d breaks the frame alternation", case_name, i));
      beat++;
    end
    if (field >= 0 && !field_bypass[field] && beat != 80 * (field_blocks[field] + 8) * field_rows[field])
      fail($sformatf("case %s: field %0d has %0d pixel beats, not 80(B+8)R", case_name, field, beat));
    if (field + 1 != field_count)
      fail($sformatf("case %s: pix.hex holds %0d fields, tvec.hex %0d", case_name, field + 1, field_count));
    pix_first[field_count] = pix_count + 1;

    // coarse stream
    field = -1;
    vectors = 0;
    for (int i = 1; i <= cvec_count + 1; i++) begin
      word = (i <= cvec_count) ? cvec_mem[i] : 32'h8000_0000;
      if (word[31:30] == 2'b10) begin
        if (field >= 0 && !field_bypass[field]
            && vectors != 2 * field_blocks[field] * ((field_rows[field] + 1) / 2))
          fail($sformatf("case %s: field %0d has %0d coarse vectors, not 2B ceil(R/2)", case_name, field, vectors));
        if (i > cvec_count)
          break;
        field++;
        if (field >= field_count)
          fail($sformatf("case %s: cvec.hex holds more fields than tvec.hex", case_name));
        cvec_first[field] = i;
        vectors = 0;
      end else if (field < 0) begin
        fail($sformatf("case %s: cvec.hex does not start with a field marker", case_name));
      end else begin
        vectors++;
      end
    end
    if (field + 1 != field_count)
      fail($sformatf("case %s: cvec.hex holds %0d fields, tvec.hex %0d", case_name, field + 1, field_count));
    cvec_first[field_count] = cvec_count + 1;

    // expected words
    nonbypassed = 0;
    rvec_first[0] = 0;
    for (int f = 0; f < field_count; f++) begin
      field_words[f] = field_bypass[f] ? 0 : 4 * field_blocks[f] * field_rows[f];
      rvec_first[f + 1] = rvec_first[f] + field_words[f];
      if (!field_bypass[f])
        nonbypassed++;
    end
    field_words[field_count] = 0;
    if (rvec_first[field_count] != rvec_count)
      fail($sformatf("case %s: rvec.hex holds %0d words, the fields need %0d", case_name, rvec_count,
                     rvec_first[field_count]));

    // geometry
    if (int'(geom_mem[3]) != field_count || int'(geom_mem[4]) != nonbypassed)
      fail($sformatf("case %s: geom.hex gives %0d fields (%0d refined), the streams %0d (%0d)", case_name,
                     geom_mem[3], geom_mem[4], field_count, nonbypassed));
    if (geom_count >= 6 + 2 * field_count) begin
      for (int f = 0; f < field_count; f++)
        if (int'(geom_mem[7 + 2 * f]) != field_blocks[f] || int'(geom_mem[8 + 2 * f]) != field_rows[f])
          fail($sformatf("case %s: field %0d is configured as B = %0d, R = %0d, geom.hex gives %0d, %0d",
                         case_name, f, field_blocks[f], field_rows[f], geom_mem[7 + 2 * f], geom_mem[8 + 2 * f]));
    end else begin
      for (int f = 0; f < field_count; f++)
        if (!field_bypass[f] && (field_blocks[f] != int'(geom_mem[1]) || field_rows[f] != int'(geom_mem[2])))
          fail($sformatf("case %s: field %0d is configured as B = %0d, R = %0d, geom.hex gives %0d, %0d",
                         case_name, f, field_blocks[f], field_rows[f], geom_mem[1], geom_mem[2]));
    end
    case_block_limit = int'(geom_mem[5]);
    case_is_workload = geom_mem[6][0];

    $display("case %s: %0d fields (%0d refined), %0d pixel beats, %0d coarse words, %0d temporal words, %0d refined vectors",
             case_name, field_count, nonbypassed, pix_count, cvec_count, tvec_count, rvec_count);
  endtask

  // RUN STATE
  int unsigned cycle = 0;
  int unsigned cycle_limit = 400000;
  int unsigned last_progress = 0;
  bit checks_on = 1'b0;
  bit stall_mode = 1'b0;
  int blank_cycles = 0;
  int unsigned seed = 1;

  bit session_live = 1'b0;
  bit session_abort = 1'b0;
  int session_last = 0;
  int active_drivers = 0;
  int release_field = MaxFields;         // marks of this field and later are held back

  int mon_pix;
  int mon_cvec;
  int mon_tvec;
  int pix_fields_taken;
  int cvec_fields_taken;
  int tvec_fields_taken;
  int rvec_received;
  int rvec_field;
  int pix_beat;
  bit tvec_in_config;
  int config_done_cycle [0:MaxFields];
  int words_checked = 0;

  bit measure_blocks = 1'b0;
  bit stripe0_seen;
  int unsigned stripe0_cycle;
  int block_max = 0;
  int block_max_field;
  int block_max_column;
  int block_max_row;

  bit release_pending = 1'b0;
  int unsigned marker_deadline = 0;        // the first temporal marker must be taken by this cycle
  int unsigned release_cycle;

  bit watch_armed = 1'b0;
  realtime first_take_time;

  bit tap_checks_on = 1'b0;
  bit run_model = 1'b0;                   // the run bit as the bench last wrote it
  logic release_tms = 1'b1;               // tms at every trst_n release, low only with +trst_tms_low

  // SAMPLING
  // Outputs are registered at the pins, so values taken at the falling edge are the ones the
  // next rising edge uses. This keeps the bench free of races with zero-delay netlists.
  logic         s_pix_take;
  logic         s_cvec_take;
  logic         s_tvec_take;
  logic         s_rvec_take;
  logic         s_rvec_valid;
  logic [259:0] s_pix_word;
  logic [31:0]  s_cvec_word;
  logic [31:0]  s_tvec_word;
  logic [31:0]  s_rvec_word;

  logic         hold_pix  = 1'b0;
  logic         hold_cvec = 1'b0;
  logic         hold_tvec = 1'b0;
  logic         hold_rvec = 1'b0;
  logic [259:0] held_pix;
  logic [31:0]  held_cvec;
  logic [31:0]  held_tvec;
  logic [31:0]  held_rvec;

  always @(negedge clk) begin
    s_pix_take   = (pix_valid === 1'b1) && (pix_ready === 1'b1);
    s_cvec_take  = (cvec_valid === 1'b1) && (cvec_ready === 1'b1);
    s_tvec_take  = (tvec_valid === 1'b1) && (tvec_ready === 1'b1);
    s_rvec_valid = (rvec_valid === 1'b1);
    s_rvec_take  = s_rvec_valid && (rvec_ready === 1'b1);
    s_pix_word   = {pix_sof, pix_frame, pix_engine, pix_data};
    s_cvec_word  = cvec_data;
    s_tvec_word  = tvec_data;
    s_rvec_word  = rvec_data;

    if (checks_on) begin
      if ($isunknown({pix_ready, cvec_ready, tvec_ready, rvec_valid}))
        fail($sformatf("unknown handshake output: pix_ready %b cvec_ready %b tvec_ready %b rvec_valid %b",
                       pix_ready, cvec_ready, tvec_ready, rvec_valid));
      if (!rst_n && (pix_ready || cvec_ready || tvec_ready || rvec_valid))
        fail("a ready or rvec_valid is high while rst_n is asserted");
      if (rst_n && rvec_valid && $isunknown(rvec_data))
        fail($sformatf("rvec_data is unknown while rvec_valid: %h", rvec_data));
      if (rst_n && rvec_valid && rvec_data[31:27] != 5'd0)
        fail($sformatf("rvec_data bits 31:27 are %b, not zero", rvec_data[31:27]));
    end

    // handshake rules, on the outputs and on the bench's own stimulus
    if (checks_on && rst_n) begin
      if (hold_rvec && !(rvec_valid === 1'b1 && rvec_data === held_rvec))
        fail($sformatf("rvec word %h was withdrawn or changed before it was taken (now valid %b, data %h)",
                       held_rvec, rvec_valid, rvec_data));
      if (hold_pix && !(pix_valid === 1'b1 && s_pix_word === held_pix))
        fail("bench: a pixel beat was withdrawn or changed before it was taken");
      if (hold_cvec && !(cvec_valid === 1'b1 && cvec_data === held_cvec))
        fail("bench: a coarse word was withdrawn or changed before it was taken");
      if (hold_tvec && !(tvec_valid === 1'b1 && tvec_data === held_tvec))
        fail("bench: a temporal word was withdrawn or changed before it was taken");
    end
    hold_rvec = rst_n && s_rvec_valid && !s_rvec_take;
    hold_pix  = rst_n && !session_abort && pix_valid && !s_pix_take;
    hold_cvec = rst_n && !session_abort && cvec_valid && !s_cvec_take;
    hold_tvec = rst_n && !session_abort && tvec_valid && !s_tvec_take;
    held_rvec = rvec_data;
    held_pix  = s_pix_word;
    held_cvec = cvec_data;
    held_tvec = tvec_data;
  end

  // The falling-edge sample decides which words the bench counts as taken, so stimulus that
  // changes while clk is low can be taken by the design unseen. A session started from the
  // TAP's timing must first wait for a clk edge.
  always @(pix_valid, pix_sof, pix_frame, pix_engine, pix_data, cvec_valid, cvec_data, tvec_valid, tvec_data)
    if (checks_on && clk === 1'b0)
      fail("bench: stream stimulus changed while clk was low, where the falling-edge sample misses a transfer");

  // Concurrent forms of the output rules, for simulators that report assertions.
  rvec_held: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                              rvec_valid && !rvec_ready |=> rvec_valid && $stable(rvec_data));
  pix_held:  assert property (@(posedge clk) disable iff (!rst_n || session_abort)
                              pix_valid && !pix_ready |=> pix_valid && $stable({pix_sof, pix_frame, pix_engine, pix_data}));
  cvec_held: assert property (@(posedge clk) disable iff (!rst_n || session_abort)
                              cvec_valid && !cvec_ready |=> cvec_valid && $stable(cvec_data));
  tvec_held: assert property (@(posedge clk) disable iff (!rst_n || session_abort)
                              tvec_valid && !tvec_ready |=> tvec_valid && $stable(tvec_data));

  // MONITOR
  function automatic string mismatch_text(input logic [31:0] expected, input logic [31:0] seen);
    string text;
    text = "";
    if (seen[11:0] !== expected[11:0])
      text = {text, $sformatf(" x expected %0d seen %0d;", $signed(expected[11:0]), $signed(seen[11:0]))};
    if (seen[23:12] !== expected[23:12])
      text = {text, $sformatf(" y expected %0d seen %0d;", $signed(expected[23:12]), $signed(seen[23:12]))};
    if (seen[26:24] !== expected[26:24])
      text = {text, $sformatf(" type expected %0d seen %0d;", expected[26:24], seen[26:24])};
    if (seen[31:27] !== expected[31:27])
      text = {text, $sformatf(" bits 31:27 expected %b seen %b;", expected[31:27], seen[31:27])};
    return text;
  endfunction

  always @(posedge clk) begin
    int received_before;
    int taken_before;
    int field;
    int offset;
    int blocks;
    int column;
    int row;
    int since_release;
    logic [31:0] word;
    logic [259:0] beat;

    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run exceeded %0d clk cycles", cycle_limit));
    if (s_pix_take || s_cvec_take || s_tvec_take || s_rvec_take)
      last_progress = cycle;
    if (cycle - last_progress > StallLimit)
      fail($sformatf("watchdog: no transfer for %0d cycles; %0d of %0d refined vectors received, pixel entry %0d, coarse entry %0d, temporal entry %0d",
                     StallLimit, rvec_received, rvec_first[session_last + 1], mon_pix, mon_cvec, mon_tvec));

    if (rst_n && checks_on && !session_live && s_rvec_valid)
      fail("rvec_valid while no field is open");

    if (rst_n && session_live) begin
      received_before = rvec_received;
      taken_before = tvec_fields_taken;

      // release from reset
      if (release_pending) begin
        since_release = int'(cycle - release_cycle);
        if (since_release <= 2 && (s_pix_take || s_cvec_take || s_tvec_take))
          fail($sformatf("a word was taken at edge %0d after rst_n released, before the readies may rise", since_release));
        if (s_tvec_take) begin
          if (since_release > 4)
            fail($sformatf("the first temporal marker was taken at edge %0d after rst_n released, not two cycles after release",
                           since_release));
          release_pending = 1'b0;
        end else if (since_release >= 4) begin
          fail("tvec_ready did not rise two cycles after rst_n released (temporal marker offered and not taken)");
        end
      end

      if (marker_deadline != 0) begin
        if (s_tvec_take)
          marker_deadline = 0;
        else if (cycle >= marker_deadline)
          fail("the first temporal marker after power-up was not taken within three cycles of being offered");
      end

      if (watch_armed && first_take_time == 0.0 && (s_pix_take || s_cvec_take || s_tvec_take))
        first_take_time = $realtime;

      // refined vectors outside the fields opened so far
      if (s_rvec_valid && received_before >= rvec_first[taken_before]) begin
        if (taken_before > 0 && field_bypass[taken_before - 1])
          fail($sformatf("rvec_valid during bypassed field %0d", taken_before - 1));
        else
          fail($sformatf("rvec_valid outside a field: all %0d words of the fields opened so far were received",
                         received_before));
      end

      // temporal stream
      if (s_tvec_take) begin
        word = s_tvec_word;
        if (mon_tvec >= tvec_first[session_last + 1] || word !== tvec_mem[mon_tvec])
          fail($sformatf("bench: temporal word %h taken at entry %0d is not the case's", word, mon_tvec));
        if (word[31:30] == 2'b10) begin
          field = tvec_fields_taken;
          if (received_before != rvec_first[field])
            fail($sformatf("temporal marker of field %0d taken before field %0d drained (%0d of %0d refined vectors received)",
                           field, field - 1, received_before, rvec_first[field]));
          config_done_cycle[field] = int'(cycle);
          tvec_fields_taken++;
          tvec_in_config = 1'b1;
        end else if (word[31:30] == 2'b01 && tvec_in_config) begin
          config_done_cycle[tvec_fields_taken - 1] = int'(cycle);
        end else begin
          tvec_in_config = 1'b0;
        end
        mon_tvec++;
      end

      // pixel stream
      if (s_pix_take) begin
        beat = s_pix_word;
        if (mon_pix >= pix_first[session_last + 1] || beat !== pix_mem[mon_pix])
          fail($sformatf("bench: pixel beat taken at entry %0d is not the case's", mon_pix));
        if (beat[259]) begin
          field = pix_fields_taken;
          if (config_done_cycle[field] < 0 || config_done_cycle[field] >= int'(cycle))
            fail($sformatf("pixel mark of field %0d taken before the field opened", field));
          pix_fields_taken++;
          pix_beat = 0;
        end
        if (int'(beat[257:256]) != pix_beat % 4 || int'(beat[258]) != (pix_beat / 4) % 2)
          fail($sformatf("bench: pixel beat %0d of field %0d breaks the engine rotation or frame alternation",
                         pix_beat, pix_fields_taken - 1));
        pix_beat++;
        mon_pix++;
      end

      // coarse stream
      if (s_cvec_take) begin
        word = s_cvec_word;
        if (mon_cvec >= cvec_first[session_last + 1] || word !== cvec_mem[mon_cvec])
          fail($sformatf("bench: coarse word %h taken at entry %0d is not the case's", word, mon_cvec));
        if (word[31:30] == 2'b10) begin
          field = cvec_fields_taken;
          if (config_done_cycle[field] < 0 || config_done_cycle[field] >= int'(cycle))
            fail($sformatf("coarse marker of field %0d taken before the field opened", field));
          cvec_fields_taken++;
        end
        mon_cvec++;
      end

      // refined vectors
      if (s_rvec_take) begin
        while (field_words[rvec_field] == 0 || received_before >= rvec_first[rvec_field + 1]) begin
          rvec_field++;
          stripe0_seen = 1'b0;
        end
        field = rvec_field;
        offset = received_before - rvec_first[field];
        blocks = field_blocks[field];
        column = offset % (4 * blocks);
        row = offset / (4 * blocks);
        if (s_rvec_word !== rvec_mem[received_before + 1]) begin
          $display("%t  rvec word %0d, field %0d, block column %0d, row %0d: expected %h, seen %h:%s", $realtime,
                   received_before, field, column, row, rvec_mem[received_before + 1], s_rvec_word,
                   mismatch_text(rvec_mem[received_before + 1], s_rvec_word));
          fail("refined vector mismatch");
        end
        if (column < blocks) begin
          if (column > 0 && stripe0_seen && measure_blocks && int'(cycle - stripe0_cycle) > block_max) begin
            block_max = int'(cycle - stripe0_cycle);
            block_max_field = field;
            block_max_column = column;
            block_max_row = row;
          end
          stripe0_cycle = cycle;
          stripe0_seen = 1'b1;
        end
        rvec_received++;
        words_checked++;
      end
    end
  end

  // STIMULUS
  // Draws are a hash of the seed, the stream and the cycle, so no generator state is shared
  // between processes.
  function automatic int unsigned draw(input int unsigned stream, input int unsigned step);
    int unsigned value;
    value = seed * 32'h9E37_79B9 ^ stream * 32'h85EB_CA6B ^ step * 32'hC2B2_AE35;
    value ^= value >> 16;
    value *= 32'h7FEB_352D;
    value ^= value >> 15;
    value *= 32'h846C_A68B;
    value ^= value >> 16;
    return value;
  endfunction

  int rvec_stall = 0;
  int long_stalls = 0;

  // Two long stalls of rvec_ready, a quarter and three quarters into the run, back the reorder
  // buffer up into the engines' result holds.
  always @(posedge clk) begin
    int unsigned value;
    value = draw(4, cycle);
    if (!stall_mode) begin
      rvec_ready <= 1'b1;
    end else if (session_live && rvec_stall == 0 && long_stalls < 2
                 && rvec_received >= (2 * long_stalls + 1) * rvec_first[session_last + 1] / 4) begin
      long_stalls++;
      rvec_stall = 2000;
      rvec_ready <= 1'b0;
    end else if (rvec_stall > 0) begin
      rvec_stall--;
      rvec_ready <= 1'b0;
    end else if (value % 400 == 0) begin
      rvec_stall = 20 + int'(value / 400 % 60);
      rvec_ready <= 1'b0;
    end else begin
      rvec_ready <= (value / 400 % 8) >= 3;
    end
  end

  // Short gaps are frequent. A long one now and then starves the engines behind the stream.
  task automatic gap(input int unsigned stream, input int chance, input int longest);
    int unsigned value;
    value = draw(stream, cycle);
    if (!stall_mode)
      return;
    if (value % 512 == 0)
      repeat (40 + int'(value / 512 % 120)) @(posedge clk);
    else if (value % chance == 0)
      repeat (1 + int'(value / chance % longest)) @(posedge clk);
  endtask

  // Fields past the first wait at their marks while the test holds them back, and in blanking
  // until the earlier fields have drained.
  task automatic mark_gate(input int field);
    if (field == 0)
      return;
    while (field >= release_field && !session_abort)
      @(posedge clk);
    if (blank_cycles > 0) begin
      while (rvec_received < rvec_first[field] && !session_abort)
        @(posedge clk);
      repeat (blank_cycles) @(posedge clk);
    end
  endtask

  task automatic drive_pix(input int last_field);
    int index;
    int field;
    index = 1;
    field = 0;
    while (index < pix_first[last_field + 1] && !session_abort) begin
      if (pix_mem[index][259]) begin
        mark_gate(field);
        field++;
      end
      gap(1, 8, 3);
      if (session_abort)
        break;
      #(DriveDelay);
      pix_valid = 1'b1;
      {pix_sof, pix_frame, pix_engine, pix_data} = pix_mem[index];
      do @(posedge clk); while (!(s_pix_take && rst_n) && !session_abort);
      index++;
      if (stall_mode || session_abort || index == pix_first[last_field + 1] || pix_mem[index][259]) begin
        #(DriveDelay);
        pix_valid = 1'b0;
      end
    end
    pix_valid = 1'b0;
    active_drivers--;
  endtask

  task automatic drive_cvec(input int last_field);
    int index;
    int field;
    index = 1;
    field = 0;
    while (index < cvec_first[last_field + 1] && !session_abort) begin
      if (cvec_mem[index][31:30] == 2'b10) begin
        mark_gate(field);
        field++;
      end
      gap(2, 4, 6);
      if (session_abort)
        break;
      #(DriveDelay);
      cvec_valid = 1'b1;
      cvec_data = cvec_mem[index];
      do @(posedge clk); while (!(s_cvec_take && rst_n) && !session_abort);
      index++;
      if (stall_mode || session_abort || index == cvec_first[last_field + 1] || cvec_mem[index][31:30] == 2'b10) begin
        #(DriveDelay);
        cvec_valid = 1'b0;
      end
    end
    cvec_valid = 1'b0;
    active_drivers--;
  endtask

  task automatic drive_tvec(input int last_field);
    int index;
    int field;
    index = 1;
    field = 0;
    while (index < tvec_first[last_field + 1] && !session_abort) begin
      if (tvec_mem[index][31:30] == 2'b10) begin
        mark_gate(field);
        field++;
      end
      gap(3, 4, 6);
      if (session_abort)
        break;
      #(DriveDelay);
      tvec_valid = 1'b1;
      tvec_data = tvec_mem[index];
      do @(posedge clk); while (!(s_tvec_take && rst_n) && !session_abort);
      index++;
      if (stall_mode || session_abort || index == tvec_first[last_field + 1] || tvec_mem[index][31:30] == 2'b10) begin
        #(DriveDelay);
        tvec_valid = 1'b0;
      end
    end
    tvec_valid = 1'b0;
    active_drivers--;
  endtask

  // SESSIONS
  // A session sends fields 0 to last from the case's start, since the core's registers start from
  // their reset values.
  task automatic start_session(input int last_field);
    if (active_drivers != 0)
      fail("bench: a session started while drivers of the last one were still active");
    if (last_field >= field_count)
      fail($sformatf("case %s has no field %0d", case_name, last_field));
    session_last = last_field;
    mon_pix = 1;
    mon_cvec = 1;
    mon_tvec = 1;
    pix_fields_taken = 0;
    cvec_fields_taken = 0;
    tvec_fields_taken = 0;
    rvec_received = 0;
    rvec_field = 0;
    pix_beat = 0;
    tvec_in_config = 1'b0;
    stripe0_seen = 1'b0;
    for (int f = 0; f <= MaxFields; f++)
      config_done_cycle[f] = -1;
    session_abort = 1'b0;
    session_live = 1'b1;
    active_drivers = 3;
    fork
      drive_pix(last_field);
      drive_cvec(last_field);
      drive_tvec(last_field);
    join_none
  endtask

  task automatic stop_session();
    session_abort = 1'b1;
    session_live = 1'b0;
    release_pending = 1'b0;
    marker_deadline = 0;
  endtask

  task automatic wait_received(input int words);
    while (rvec_received < words) begin
      if (!session_live)
        fail("bench: waiting on a session that is not running");
      @(posedge clk);
    end
  endtask

  task automatic finish_session();
    wait_received(rvec_first[session_last + 1]);
    while (active_drivers != 0)
      @(posedge clk);
    $display("%t  session of fields 0 to %0d complete, %0d refined vectors matched", $realtime, session_last,
             rvec_received);
  endtask

  // RESETS
  // The core reset is asserted and released 1 ns after a rising edge of clk, so its length is
  // exactly the given number of cycles.
  task automatic core_reset(input int cycles, input bit with_tap, input bit restart);
    @(posedge clk);
    #1;
    stop_session();
    rst_n = 1'b0;
    if (with_tap) begin
      tms = release_tms;
      trst_n = 1'b0;
    end
    #0.5;
    if (pix_ready !== 1'b0 || cvec_ready !== 1'b0 || tvec_ready !== 1'b0 || rvec_valid !== 1'b0)
      fail("the readies and rvec_valid did not fall at once with rst_n");
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (with_tap) begin
      trst_n = 1'b1;
      run_model = 1'b0;
    end
    release_cycle = cycle;
    if (restart) begin
      start_session(session_last);
      release_pending = 1'b1;
    end
  endtask

  // The pulse starts off both clock grids and lasts the 80 ns minimum.
  task automatic tap_reset_pulse();
    #3.1;
    tms = release_tms;
    trst_n = 1'b0;
    #80;
    trst_n = 1'b1;
    run_model = 1'b0;
  endtask

  // From a random start the synchronized reset may already be low, so registers behind a stopped
  // clock gate see no reset edge in simulation. Outputs are judged, and traffic is offered, only
  // four cycles after the power-up release, once the reset has acted.
  task automatic power_up();
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    tap_checks_on = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(DriveDelay);
    checks_on = 1'b1;
  endtask

  // Both resets from power-up at their shortest. trst_n lasts exactly 80 ns. rst_n starts before
  // the first clk edge and ends 1 ns after the fifth, the nearest to four cycles that a release on
  // the stimulus grid allows. Readies are judged from the second edge in reset, by when the reset
  // has acted from any start state. The caller offers traffic in the first cycle after release.
  task automatic power_up_shortest();
    #1;
    tms = release_tms;
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #80;
        trst_n = 1'b1;
        tap_checks_on = 1'b1;
        tap_first_idcode("from the first tck cycle after power-up");
      end
    join_none
    repeat (2) @(posedge clk);
    #(DriveDelay);
    checks_on = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // TAP
  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAU_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAU_IR, EX2_IR, UPD_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TLR:     return mode ? TLR    : RTI;
      RTI:     return mode ? SEL_DR : RTI;
      SEL_DR:  return mode ? SEL_IR : CAP_DR;
      CAP_DR:  return mode ? EX1_DR : SH_DR;
      SH_DR:   return mode ? EX1_DR : SH_DR;
      EX1_DR:  return mode ? UPD_DR : PAU_DR;
      PAU_DR:  return mode ? EX2_DR : PAU_DR;
      EX2_DR:  return mode ? UPD_DR : SH_DR;
      UPD_DR:  return mode ? SEL_DR : RTI;
      SEL_IR:  return mode ? TLR    : CAP_IR;
      CAP_IR:  return mode ? EX1_IR : SH_IR;
      SH_IR:   return mode ? EX1_IR : SH_IR;
      EX1_IR:  return mode ? UPD_IR : PAU_IR;
      PAU_IR:  return mode ? EX2_IR : PAU_IR;
      EX2_IR:  return mode ? UPD_IR : SH_IR;
      default: return mode ? SEL_DR : RTI;
    endcase
  endfunction

  tap_state_t tap_state = TLR;
  realtime update_dr_time;
  realtime capture_time;
  event update_dr_event;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_checks_on) begin
        if (tap_state != SH_DR && tap_state != SH_IR && tdo !== 1'b0)
          fail($sformatf("tdo is %b outside Shift-DR and Shift-IR (state %s)", tdo, tap_state.name()));
        if ($isunknown(tdo))
          fail("tdo is unknown in a shift state");
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(tdo)
    if (tap_checks_on && trst_n === 1'b1 && tck === 1'b1)
      fail("tdo changed while tck was high, not on its falling edge");

  task automatic tap_step(input logic mode, input logic data, output logic data_out);
    @(negedge tck);
    if (tap_state == UPD_DR) begin
      update_dr_time = $realtime;
      -> update_dr_event;
    end
    if (tap_state == CAP_DR)
      capture_time = $realtime + TckHalf;
    #(DriveDelay);
    tms = mode;
    tdi = data;
    @(posedge tck);
    data_out = tdo;
    last_progress = cycle;
  endtask

  task automatic tap_leave_reset();
    logic unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Right after a TAP reset, IDCODE is read from the first rising edge of tck on, with no idle
  // cycle, so a TAP that leaves Test-Logic-Reset late shifts the wrong bits.
  task automatic tap_first_idcode(input string when);
    logic        unused;
    logic [31:0] data;
    if (tck === 1'b1) begin
      tap_step(1'b0, 1'b0, unused);
    end else begin
      #(DriveDelay);
      tms = 1'b0;
      @(posedge tck);
      last_progress = cycle;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 32; i++)
      tap_step(i == 31, 1'b0, data[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (data !== Idcode)
      fail($sformatf("IDCODE %s read %h, not %h", when, data, Idcode));
  endtask

  // TAP RESET RELEASE
  always @(posedge trst_n)
    if (tms !== 1'b1)
      fail($sformatf("trst_n released with tms %b; the specification has it released with tms high", tms));

  trst_release_tms: assert property (@(posedge trst_n) tms === 1'b1);

  task automatic tap_idle();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_leave_reset();
  endtask

  // From Run-Test/Idle through one scan back to Run-Test/Idle, least significant bit first. A
  // nonzero pause_at leaves Shift through Exit1, Pause and Exit2 after that many bits.
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          input int pause_at, output logic [63:0] data_out);
    logic bit_out;
    @(negedge tck);
    if (tap_state != RTI)
      fail($sformatf("bench: TAP scan started in state %s", tap_state.name()));
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_at - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_at - 1 && i != length - 1) begin
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_ir(input logic [3:0] code, input int pause_at = 0);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'd0, code}, pause_at, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b, not 0001", captured[3:0]));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                        input int pause_at = 0);
    tap_scan(1'b0, length, data_in, pause_at, data_out);
  endtask

  task automatic check_idcode(input string when, input int pause_at = 0);
    logic [63:0] data;
    tap_dr(32, 64'h0, data, pause_at);
    if (data[31:0] !== Idcode)
      fail($sformatf("IDCODE %s read %h, not %h", when, data[31:0], Idcode));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] data;
    tap_ir(code);
    tap_dr(9, 64'h0B5, data);
    if (data[8:0] !== 9'h16A)
      fail($sformatf("BYPASS (instruction %b) shifted %b for 010110101, not a zero and the input one bit late",
                     code, data[8:0]));
  endtask

  // MBIST_CTRL must be the current instruction.
  task automatic write_run(input logic value);
    logic [63:0] data;
    tap_dr(1, {63'd0, value}, data);
    if (data[0] !== run_model)
      fail($sformatf("MBIST_CTRL captured run %b, %b was written last", data[0], run_model));
    run_model = value;
  endtask

  task automatic read_status(output logic [9:0] status);
    logic [63:0] data;
    tap_ir(IrMbistStatus);
    tap_dr(10, 64'h0, data);
    status = data[9:0];
    if ($isunknown(status))
      fail($sformatf("MBIST_STATUS is unknown: %b", status));
  endtask

  // Polls MBIST_STATUS until every controller is done. The last capture that still showed a run
  // in progress bounds the run's end from below.
  task automatic wait_bist_done(input realtime request_time, output realtime last_busy);
    logic [63:0] data;
    realtime bound;
    bound = request_time + (BistLimit + 16) * period_ns + 3 * 2 * TckHalf;
    last_busy = request_time;
    tap_ir(IrMbistStatus);
    forever begin
      tap_dr(10, 64'h0, data);
      if ($isunknown(data[9:0]))
        fail($sformatf("MBIST_STATUS is unknown: %b", data[9:0]));
      if (data[4:0] == 5'b11111) begin
        if (last_busy == request_time)
          fail("MBIST_STATUS showed done at the first poll after a run request; a start must clear done");
        if (capture_time < request_time + 2560 * period_ns)
          fail($sformatf("BIST done %0d clk cycles after the run request; March C- on 256 words needs 2,560 accesses",
                         int'((capture_time - request_time) / period_ns)));
        break;
      end
      last_busy = capture_time;
      if (capture_time > bound)
        fail($sformatf("BIST not done %0d clk cycles after the run request (status %b)",
                       int'((capture_time - request_time) / period_ns), data[9:0]));
    end
    if (data[9:5] != 5'b00000)
      fail($sformatf("BIST reported a miscompare: fail bits %b (top, engines 0 to 3 from bit 5)", data[9:5]));
    $display("%t  BIST done and passed, seen %0d clk cycles after the run request", $realtime,
             int'((capture_time - request_time) / period_ns));
  endtask

  task automatic check_held_during_bist(input realtime last_busy);
    realtime margin;
    margin = 3 * 2 * TckHalf + 8 * period_ns;
    if (first_take_time != 0.0 && first_take_time < last_busy - margin)
      fail($sformatf("a stream word was taken at %t while BIST was still running (status busy at %t)",
                     first_take_time, last_busy));
    watch_armed = 1'b0;
  endtask

  task automatic arm_watch();
    first_take_time = 0.0;
    watch_armed = 1'b1;
  endtask

  // TESTS
  task automatic report_blocks();
    if (block_max == 0) begin
      if (case_is_workload)
        fail("no block interval of stripe 0 was measured");
      return;
    end
    $display("longest block %0d cycles, before block column %0d of row %0d in field %0d", block_max,
             block_max_column, block_max_row, block_max_field);
    if (case_is_workload) begin
      $display("FIGURE block_cycles %0d", block_max);
      if (block_max > BlockLimit)
        fail($sformatf("block time %0d cycles is over the %0d of the specification", block_max, BlockLimit));
    end
    if (case_block_limit != 0 && block_max > case_block_limit)
      fail($sformatf("block time %0d cycles is over the case's limit of %0d", block_max, case_block_limit));
  endtask

  task automatic test_case();
    start_session(field_count - 1);
    if (!stall_mode)
      marker_deadline = cycle + 3;
    fork
      begin
        tap_idle();
        check_idcode("after reset");
      end
    join_none
    finish_session();
    if (!stall_mode)
      report_blocks();
  endtask

  // A second case in the same run starts after a core reset, from the register reset values as
  // after power-up.
  task automatic test_next_case(input string name);
    core_reset(4, 1'b0, 1'b0);
    repeat (4) @(posedge clk);
    #(DriveDelay);
    case_name = name;
    load_case();
    parse_case();
    block_max = 0;
    cycle_limit = cycle + 300000 + 8 * pix_count;
    test_case();
  endtask

  task automatic test_resets();
    int last;
    logic [9:0] status;
    last = 1;
    while (last < field_count && field_words[last] == 0)
      last++;
    if (field_words[0] == 0 || last >= field_count)
      fail($sformatf("case %s needs two refined fields, the first of them field 0", case_name));
    session_last = last;
    start_session(last);
    release_pending = 1'b1;

    // core reset alone in mid-traffic
    wait_received(field_words[0] / 2);
    core_reset(6, 1'b0, 1'b1);
    wait_received(rvec_first[1]);
    $display("%t  field 0 correct after a core reset in mid-traffic", $realtime);

    // shortest core reset in mid-traffic
    wait_received(rvec_first[last] + field_words[last] / 2);
    core_reset(4, 1'b0, 1'b1);
    wait_received(rvec_first[1]);
    $display("%t  field 0 correct after a 4-cycle core reset", $realtime);

    // both resets together
    wait_received(rvec_first[last] + field_words[last] / 2);
    core_reset(int'(80.0 / period_ns) + 2, 1'b1, 1'b1);
    tap_leave_reset();
    check_idcode("after both resets");
    wait_received(rvec_first[1]);
    $display("%t  field 0 correct after both resets together", $realtime);

    // both resets together at their shortest
    wait_received(rvec_first[last] + field_words[last] / 2);
    resets_together_shortest();
    wait_received(rvec_first[1]);
    $display("%t  field 0 correct after both resets together at their shortest", $realtime);

    // TAP reset alone in mid-traffic
    core_reset(4, 1'b0, 1'b1);
    wait_received(field_words[0] / 2);
    tap_reset_pulse();
    tap_first_idcode("from the first tck cycle after a TAP reset");
    finish_session();
    $display("%t  traffic went on through a TAP reset", $realtime);

    // core reset across the run bit's transfer into clk
    tap_ir(IrMbistCtrl);
    for (int k = 0; k < 8; k++) begin
      if (k % 2 == 0) begin
        core_reset(4, 1'b0, 1'b0);
        repeat (8) @(posedge clk);
      end
      write_run(1'b0);
      repeat (8) @(posedge clk);
      fork
        write_run(1'b1);
        begin
          @(update_dr_event);
          repeat (k) @(posedge clk);
          core_reset(4, 1'b0, 1'b1);
        end
      join
      repeat (8) @(posedge clk);
    end
    finish_session();
    repeat (BistLimit + 100) @(posedge clk);
    read_status(status);
    if (status != 10'd0)
      fail($sformatf("MBIST_STATUS is %b after core resets across run-bit transfers; no run may start", status));
    $display("%t  no BIST run started after core resets across run-bit transfers", $realtime);
  endtask

  // rst_n for 4 cycles and trst_n for 80 ns from the same instant, on a high phase of tck so that
  // the TAP is also released on one. Every port is offered a transfer in the first cycle after.
  task automatic resets_together_shortest();
    @(posedge tck);
    fork
      core_reset(4, 1'b0, 1'b1);
      begin
        @(posedge clk);
        #1;
        tms = release_tms;
        trst_n = 1'b0;
        #80;
        trst_n = 1'b1;
        run_model = 1'b0;
        tap_first_idcode("from the first tck cycle after both resets");
      end
    join
  endtask

  // RESET CROSSINGS
  task automatic read_status_done(input realtime request_time, input string when);
    logic [63:0] data;
    tap_ir(IrMbistStatus);
    forever begin
      tap_dr(10, 64'h0, data);
      if ($isunknown(data[9:0]))
        fail($sformatf("MBIST_STATUS is unknown %s: %b", when, data[9:0]));
      if (data[4:0] == 5'b11111)
        break;
      if (capture_time > request_time + (BistLimit + 16) * period_ns + 3 * 2 * TckHalf)
        fail($sformatf("BIST not done %0d clk cycles after the run request %s (status %b)",
                       int'((capture_time - request_time) / period_ns), when, data[9:0]));
    end
    if (data[9:5] != 5'b00000)
      fail($sformatf("BIST reported a miscompare %s: fail bits %b", when, data[9:5]));
  endtask

  // A core reset lands in each of the first eight clk cycles after run rises, across its
  // synchronizer, and no run may follow. Then a TAP reset lands in each of them. A run that it
  // cuts short must be whole if it was seen at all, and is certain to be seen once run was high at
  // three clk edges. Each of those starts with done set, so a read soon after tells whether a run
  // started, since a start clears done.
  task automatic resets_across_run_request();
    logic [9:0] status;
    realtime request_time;
    for (int k = 0; k < 8; k++) begin
      tap_ir(IrMbistCtrl);
      if (run_model)
        write_run(1'b0);
      repeat (8) @(posedge clk);
      fork
        write_run(1'b1);
        begin
          @(update_dr_event);
          repeat (k) @(posedge clk);
          core_reset(4, 1'b0, 1'b0);
        end
      join
      repeat (BistLimit + 100) @(posedge clk);
      read_status(status);
      if (status != 10'd0)
        fail($sformatf("MBIST_STATUS is %b after a core reset %0d cycles into the run-bit transfer", status, k));
    end

    tap_ir(IrMbistCtrl);
    write_run(1'b0);
    repeat (8) @(posedge clk);
    write_run(1'b1);
    read_status_done(update_dr_time, "before the TAP resets");
    for (int k = 0; k < 8; k++) begin
      tap_ir(IrMbistCtrl);
      if (run_model)
        write_run(1'b0);
      repeat (8) @(posedge clk);
      fork
        write_run(1'b1);
        begin
          @(update_dr_event);
          request_time = $realtime;
          repeat (k + 1) @(posedge clk);
          tap_reset_pulse();
        end
      join
      tap_first_idcode("after a TAP reset in the run-bit transfer");
      read_status(status);
      if (status == 10'b00000_11111) begin
        if (k >= 2)
          fail($sformatf("no BIST run after run was high for %0d clk edges before a TAP reset", k + 1));
        $display("%t  TAP reset %0d cycles into the run-bit transfer: no run", $realtime, k);
      end else begin
        read_status_done(request_time, $sformatf("with a TAP reset %0d cycles into the run-bit transfer", k));
        $display("%t  TAP reset %0d cycles into the run-bit transfer: a whole run", $realtime, k);
      end
    end
    $display("%t  core and TAP resets in each of eight cycles of the run-bit transfer", $realtime);
  endtask

  // A TAP reset ends at eleven points, a little under one tck period apart, over the clk cycles in
  // which done can rise, so that it lands in each cycle of the status transfer into tck. The run
  // must show done and pass in MBIST_STATUS after every one.
  task automatic tap_reset_across_status();
    realtime request_time;
    for (int k = 0; k < 11; k++) begin
      core_reset(4, 1'b0, 1'b0);
      tap_ir(IrMbistCtrl);
      if (run_model)
        write_run(1'b0);
      repeat (8) @(posedge clk);
      write_run(1'b1);
      request_time = update_dr_time;
      #(request_time + (2556 + 6 * k) * period_ns - 80.0 - $realtime);
      tms = release_tms;
      trst_n = 1'b0;
      #80;
      trst_n = 1'b1;
      run_model = 1'b0;
      tap_first_idcode("after a TAP reset in the status transfer");
      read_status_done(request_time, $sformatf("with a TAP reset ending %0d cycles after the request", 2556 + 6 * k));
    end
    core_reset(4, 1'b0, 1'b0);
    $display("%t  BIST status whole after TAP resets across its transfer", $realtime);
  endtask

  // A core reset in the middle of the march ends the run for good. A new run must then pass, and a
  // field after it must be right.
  task automatic core_reset_mid_bist();
    logic [9:0] status;
    tap_ir(IrMbistCtrl);
    if (run_model)
      write_run(1'b0);
    repeat (8) @(posedge clk);
    write_run(1'b1);
    repeat (1000) @(posedge clk);
    core_reset(4, 1'b0, 1'b0);
    repeat (BistLimit + 100) @(posedge clk);
    read_status(status);
    if (status != 10'd0)
      fail($sformatf("MBIST_STATUS is %b after a core reset in the middle of a run; the run must end", status));
    tap_ir(IrMbistCtrl);
    write_run(1'b0);
    repeat (8) @(posedge clk);
    write_run(1'b1);
    read_status_done(update_dr_time, "after a core reset in the middle of a run");
    @(posedge clk);
    start_session(0);
    finish_session();
    $display("%t  BIST and field 0 correct after a core reset in the middle of a run", $realtime);
  endtask

  task automatic test_reset_crossings();
    resets_across_run_request();
    tap_reset_across_status();
    core_reset_mid_bist();
  endtask

  task automatic test_bist();
    logic [9:0] status;
    realtime request_time;
    realtime last_busy;
    if (field_count < 2 || field_words[0] == 0 || field_words[1] == 0)
      fail($sformatf("case %s needs two refined fields at its start for the BIST run", case_name));

    // TAP registers
    tap_idle();
    check_idcode("after TAP reset");
    check_bypass(IrBypass);
    check_bypass(4'b0101);
    tap_ir(IrIdcode, 2);
    check_idcode("through Pause-DR", 13);
    tap_ir(IrBypass);
    tap_idle();
    check_idcode("after Test-Logic-Reset");
    read_status(status);
    if (status != 10'd0)
      fail($sformatf("MBIST_STATUS is %b before any run", status));

    // run while idle after reset, with the first field offered during it
    tap_ir(IrMbistCtrl);
    write_run(1'b1);
    request_time = update_dr_time;
    repeat (16) @(posedge clk);
    arm_watch();
    session_last = 1;
    release_field = 1;
    start_session(1);
    wait_bist_done(request_time, last_busy);
    check_held_during_bist(last_busy);
    wait_received(rvec_first[1]);
    $display("%t  field 0 correct after BIST", $realtime);

    // a falling edge of run starts nothing
    tap_ir(IrMbistCtrl);
    write_run(1'b0);
    repeat (BistLimit + 100) @(posedge clk);
    read_status(status);
    if (status != 10'b00000_11111)
      fail($sformatf("MBIST_STATUS is %b after run fell; done must stay and no run may start", status));

    // run requested while idle between fields, with a TAP reset in the middle of it
    tap_ir(IrMbistCtrl);
    write_run(1'b1);
    request_time = update_dr_time;
    repeat (16) @(posedge clk);
    arm_watch();
    release_field = MaxFields;
    read_status(status);
    if (status[4:0] != 5'b00000)
      fail($sformatf("MBIST_STATUS is %b during a run; a start must clear done", status));
    repeat (600) @(posedge clk);
    tap_reset_pulse();
    tap_leave_reset();
    tap_ir(IrMbistCtrl);
    write_run(1'b0);
    wait_bist_done(request_time, last_busy);
    check_held_during_bist(last_busy);
    finish_session();
    $display("%t  field 1 correct after BIST between fields and a TAP reset during it", $realtime);
    read_status(status);
    if (status != 10'b00000_11111)
      fail($sformatf("MBIST_STATUS is %b after the field; done must stay until a run or core reset", status));

    // a field offered after a finished run
    tap_ir(IrMbistCtrl);
    write_run(1'b1);
    request_time = update_dr_time;
    wait_bist_done(request_time, last_busy);
    @(posedge clk);
    start_session(0);
    finish_session();
    $display("%t  field 0 correct when offered after a finished BIST run", $realtime);

    // core reset alone after a run, with run still high
    fork
      core_reset(300, 1'b0, 1'b1);
      begin
        repeat (20) @(posedge clk);
        read_status(status);
        if (status != 10'd0 || rst_n)
          fail($sformatf("MBIST_STATUS is %b during a core reset; done and fail must clear", status));
      end
    join
    read_status(status);
    if (status != 10'd0)
      fail($sformatf("MBIST_STATUS is %b after a core reset; done and fail must clear", status));
    tap_ir(IrMbistCtrl);
    write_run(1'b1);
    finish_session();
    repeat (BistLimit + 100) @(posedge clk);
    read_status(status);
    if (status != 10'd0)
      fail($sformatf("MBIST_STATUS is %b: a run started after a core reset with run high", status));
    $display("%t  no BIST run after a core reset alone, and field 0 correct", $realtime);
  endtask

  // A core reset in the middle of a run ends it. No controller may finish the run after the
  // release, and the field sent after the reset must run on the functional SRAM ports.
  task automatic test_bist_reset_mid_run();
    logic [9:0] status;
    tap_ir(IrMbistCtrl);
    write_run(1'b0);
    write_run(1'b1);
    repeat (600) @(posedge clk);
    read_status(status);
    if (status != 10'd0)
      fail($sformatf("MBIST_STATUS is %b in the middle of a run; a start must clear done and fail", status));
    core_reset(4, 1'b0, 1'b1);
    finish_session();
    repeat (BistLimit + 100) @(posedge clk);
    read_status(status);
    if (status != 10'd0)
      fail($sformatf("MBIST_STATUS is %b after a core reset in the middle of a run; the run must not finish", status));
    $display("%t  a core reset ended a BIST run, and field 0 was correct after it", $realtime);
  endtask

  // MAIN
  string next_case;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($test$plusargs("trst_tms_low"))
      release_tms = 1'b0;
    case (test_name)
      "resets", "bist": case_name = "config";
      "stalls":         case_name = "small";
      default:          case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s on case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns);

    load_case();
    parse_case();
    cycle_limit = 300000 + 8 * pix_count;
    case (test_name)
      "workload", "integer", "straddle", "edges", "config", "small", "coarse", "wrap", "flat", "ties": begin
        measure_blocks = 1'b1;
        power_up();
        test_case();
      end
      "idle": begin
        measure_blocks = 1'b1;
        blank_cycles = 300;
        power_up();
        test_case();
      end
      "stalls": begin
        stall_mode = 1'b1;
        power_up();
        test_case();
      end
      "resets": begin
        measure_blocks = 1'b1;
        power_up_shortest();
        test_resets();
        test_reset_crossings();
      end
      "bist": begin
        measure_blocks = 1'b1;
        power_up();
        test_bist();
        test_bist_reset_mid_run();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if ($value$plusargs("then=%s", next_case))
      test_next_case(next_case);

    repeat (200) @(posedge clk);
    $display("%0d refined vectors checked in %0d clk cycles", words_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
