// Pixel beat splitter that regroups each engine's beat pairs into fill groups.
module cme_stream_split (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              pix_valid,
  output logic              pix_ready,
  input  logic [255:0]      pix_data,
  input  logic [1:0]        pix_engine,
  input  logic              pix_frame,

  input  logic              field_open,
  input  logic              field_bypass,
  input  logic              clear,
  input  logic [12:0]       row_beats_last,
  input  logic [10:0]       row_groups_last,
  input  logic [7:0]        last_row,
  output logic              done,

  output logic [3:0]        fill_valid,
  input  logic [3:0]        fill_ready,
  output logic [3:0][255:0] fill_data,
  output logic [3:0]        fill_row_start
);

  // PIN STAGE
  logic        active;
  logic        keep;
  logic [12:0] beat_count;
  logic [7:0]  row_count;
  logic        pin_fire;
  logic        active_next;
  logic        head_valid;
  logic        head_ready;
  logic [258:0] head;
  logic        head_empty;

  // The counters run a cycle behind the pins, so the pins only meet the last terms of the
  // ready and active registers.
  logic        counted;
  logic        beat_last;
  logic        last_beat;
  logic        next_to_last;
  logic        next_is_last;

  assign beat_last    = (beat_count == row_beats_last);
  assign last_beat    = beat_last && (row_count == last_row);
  assign next_to_last = (beat_count == row_beats_last - 13'd1) && (row_count == last_row);
  assign next_is_last = counted ? next_to_last : last_beat;
  assign active_next  = field_open || (active && !(pin_fire && next_is_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      keep       <= 1'b0;
      counted    <= 1'b0;
      beat_count <= 13'd0;
      row_count  <= 8'd0;
    end else begin
      active  <= active_next;
      counted <= pin_fire;
      if (field_open) begin
        keep       <= !field_bypass;
        beat_count <= 13'd0;
        row_count  <= 8'd0;
      end else if (counted) begin
        beat_count <= beat_last ? 13'd0 : beat_count + 13'd1;
        row_count  <= beat_last ? row_count + 8'd1 : row_count;
      end
    end
  end

  cme_port_skid #(.WIDTH(259)) u_pins (
    .clk        (clk),
    .data_clk   (gated_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .in_valid   (pix_valid),
    .in_ready   (pix_ready),
    .in_data    ({pix_frame, pix_engine, pix_data}),
    .in_fire    (pin_fire),
    .allow_next (active_next),
    .store      (keep),
    .out_valid  (head_valid),
    .out_ready  (head_ready),
    .out_data   (head),
    .empty      (head_empty)
  );

  assign done = !active && head_empty;

  // BEAT PAIRS
  // One beat register per engine. A next beat loads the first group straight from the head, and
  // the beat register shifts so that it holds both high halves for the second group, with the
  // previous beat's half on the low side in both groups. A next beat therefore waits at the head
  // until its engine's fill register can load.
  logic [1:0]       head_engine;
  logic             head_frame;
  logic [3:0]       loadable;
  logic [3:0]       held;         // previous beat waiting
  logic [3:0]       high;         // both high halves waiting
  logic [3:0]       take_prev;
  logic [3:0]       take_next;
  logic [3:0]       emit;
  logic [3:0][10:0] group_count;

  assign head_engine = head[257:256];
  assign head_frame  = head[258];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      loadable[e]  = !fill_valid[e] || fill_ready[e];
      take_prev[e] = head_valid && head_engine == 2'(e) && !head_frame && !held[e] && !high[e];
      take_next[e] = head_valid && head_engine == 2'(e) &&  head_frame && held[e] && loadable[e];
      emit[e]      = take_next[e] || (high[e] && loadable[e]);
    end
  end

  assign head_ready = |(take_prev | take_next);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held           <= '0;
      high           <= '0;
      group_count    <= '0;
      fill_valid     <= '0;
      fill_row_start <= '0;
    end else if (clear) begin
      held           <= '0;
      high           <= '0;
      group_count    <= '0;
      fill_valid     <= '0;
      fill_row_start <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (take_prev[e]) held[e] <= 1'b1;
        if (take_next[e]) held[e] <= 1'b0;
        if (take_next[e]) high[e] <= 1'b1;
        else if (emit[e]) high[e] <= 1'b0;
        if (emit[e]) begin
          fill_valid[e]     <= 1'b1;
          fill_row_start[e] <= (group_count[e] == 11'd0);
          if (group_count[e] == row_groups_last) group_count[e] <= 11'd0;
          else                                   group_count[e] <= group_count[e] + 11'd1;
        end else if (fill_ready[e]) begin
          fill_valid[e] <= 1'b0;
        end
      end
    end
  end

  // BEAT AND FILL REGISTERS
  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic         beat_clk;
    logic         fill_clk;
    logic [127:0] upper;
    logic [127:0] lower;
    logic [127:0] fill_high;
    logic [127:0] fill_low;

    cm_clock_gate u_gate_beat (
      .clk         (gated_clk),
      .enable      (take_prev[e] || take_next[e]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    cm_clock_gate u_gate_fill (
      .clk (gated_clk), .enable (emit[e]), .test_enable (scan_en), .gated_clk (fill_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper <= 128'd0;
        lower <= 128'd0;
      end else begin
        upper <= head[255:128];
        lower <= take_prev[e] ? head[127:0] : upper;
      end
    end

    always_ff @(posedge fill_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_high <= 128'd0;
        fill_low  <= 128'd0;
      end else begin
        fill_high <= take_next[e] ? head[127:0] : upper;
        fill_low  <= lower;
      end
    end

    assign fill_data[e] = {fill_high, fill_low};
  end

endmodule
