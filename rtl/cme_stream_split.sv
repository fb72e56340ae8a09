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
  logic [3:0][1:0][255:0] beat;
  logic [3:0][1:0]        beat_full;
  logic [1:0]             head_engine;
  logic                   head_frame;
  logic [3:0]             emit;
  logic [3:0]             group;
  logic [3:0][10:0]       group_count;

  assign head_engine = head[257:256];
  assign head_frame  = head[258];
  assign head_ready  = head_valid && !beat_full[head_engine][head_frame];

  for (genvar e = 0; e < 4; e++) begin : g_engine
    for (genvar f = 0; f < 2; f++) begin : g_frame
      logic         beat_clk;
      logic [255:0] beat_word;

      cm_clock_gate u_gate_beat (
        .clk         (gated_clk),
        .enable      (head_ready && head_engine == 2'(e) && head_frame == 1'(f)),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) beat_word <= 256'd0;
        else        beat_word <= head[255:0];
      end

      assign beat[e][f] = beat_word;
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      emit[e] = beat_full[e][0] && beat_full[e][1] && (!fill_valid[e] || fill_ready[e]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_full      <= '0;
      group          <= '0;
      group_count    <= '0;
      fill_valid     <= '0;
      fill_row_start <= '0;
    end else if (clear) begin
      beat_full      <= '0;
      group          <= '0;
      group_count    <= '0;
      fill_valid     <= '0;
      fill_row_start <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        for (int f = 0; f < 2; f++) begin
          if (head_ready && head_engine == 2'(e) && head_frame == 1'(f)) beat_full[e][f] <= 1'b1;
        end
        if (emit[e]) begin
          fill_valid[e]     <= 1'b1;
          fill_row_start[e] <= (group_count[e] == 11'd0);
          group[e]          <= ~group[e];
          if (group[e]) beat_full[e] <= 2'b00;
          if (group_count[e] == row_groups_last) group_count[e] <= 11'd0;
          else                                   group_count[e] <= group_count[e] + 11'd1;
        end else if (fill_ready[e]) begin
          fill_valid[e] <= 1'b0;
        end
      end
    end
  end

  // FILL PORT REGISTERS
  for (genvar e = 0; e < 4; e++) begin : g_fill
    logic         fill_clk;
    logic [255:0] fill_word;

    cm_clock_gate u_gate_fill (
      .clk (gated_clk), .enable (emit[e]), .test_enable (scan_en), .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
      if (!rst_n)        fill_word <= 256'd0;
      else if (group[e]) fill_word <= {beat[e][1][255:128], beat[e][0][255:128]};
      else               fill_word <= {beat[e][1][127:0],   beat[e][0][127:0]};
    end

    assign fill_data[e] = fill_word;
  end

endmodule
