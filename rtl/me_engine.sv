// Motion-vector refinement engine for one quarter-width stripe.
module me_engine #(
  parameter int LANES = 3   // set from the first synthesis's cell count
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         eng_active,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic         fill_row_start,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [2:0]   cand_type,
  input  logic [23:0]  cand_data,

  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [15:0]  cfg_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  import me_pkg::*;

  // LANE COUNT
  // Any other count fails elaboration here, since the passes cover whole neighborhood rows.
  if (LANES != 3 && LANES != 6 && LANES != 9) begin : g_lanes_check
    me_engine_lanes_must_be_3_6_or_9 u_lanes_check ();
  end

  // scan chains are stitched in the netlist
  assign scan_out = '0;

  // UNGATED BRANCH
  logic        active;
  logic        gate_enable;
  logic        start_write;
  logic        field_start;
  logic [79:0] penalty;
  logic [5:0]  blocks;
  logic [15:0] lfsr_load;
  logic        bist_start;
  logic        bist_active;
  logic        bist_done;
  logic        bist_fail;
  logic        bist_enable;
  logic        bist_mem_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [7:0]  bist_addr;
  logic [63:0] bist_write_data;
  logic [63:0] bist_bit_mask;
  logic [255:0] read_data;
  logic        gclk;

  me_engine_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .eng_active  (eng_active),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .bist_start  (bist_start),
    .bist_active (bist_active),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .active      (active),
    .gate_enable (gate_enable),
    .start_write (start_write),
    .field_start (field_start),
    .penalty     (penalty),
    .blocks      (blocks),
    .lfsr_load   (lfsr_load)
  );

  cm_mbist #(
    .COUNT    (4),
    .WIDTH    (64),
    .CAPTURED (1'b1)
  ) u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (bist_start),
    .active            (bist_active),
    .done              (bist_done),
    .fail              (bist_fail),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr),
    .bist_write_data   (bist_write_data),
    .bist_bit_mask     (bist_bit_mask),
    .read_data         (read_data)
  );

  // ROOT GATE
  // The root gate stays open through a core reset, as the top's SRAM and BIST clocks do. A reset
  // in mid-run clears bist_enable at the first edge in reset, and the macros must see that fall
  // at a clock edge while every enable is still low.
  logic in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) in_reset <= 1'b1;
    else        in_reset <= 1'b0;
  end

  cm_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable | in_reset),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // WINDOW FILL
  logic [6:0]   columns_done;
  logic         fill_row;
  logic [5:0]   fetch_done;
  logic         fetch_row;
  logic         fill_request;
  logic [7:0]   fill_addr;
  logic         fill_grant;
  logic [255:0] write_data;
  logic [255:0] bit_mask;

  me_window_fill u_fill (
    .clk            (gclk),
    .rst_n          (rst_n),
    .active         (active),
    .start_write    (start_write),
    .field_start    (field_start),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_row_start (fill_row_start),
    .fetch_done     (fetch_done),
    .fetch_row      (fetch_row),
    .columns_done   (columns_done),
    .fill_row       (fill_row),
    .request        (fill_request),
    .request_addr   (fill_addr),
    .grant          (fill_grant),
    .write_data     (write_data),
    .bit_mask       (bit_mask)
  );

  // CANDIDATE GENERATION
  logic        decided;
  logic [11:0] chosen_x;
  logic [11:0] chosen_y;
  logic        desc_valid;
  logic        desc_pop;
  logic [2:0]  desc_type;
  logic [11:0] desc_x;
  logic [11:0] desc_y;
  logic [2:0]  desc_column_prev;
  logic [2:0]  desc_offset_prev;
  logic [2:0]  desc_column_next;
  logic [2:0]  desc_offset_next;
  logic [5:0]  desc_top_prev;
  logic [5:0]  desc_top_next;

  me_cand_gen u_cand (
    .clk              (gclk),
    .rst_n            (rst_n),
    .active           (active),
    .field_start      (field_start),
    .blocks           (blocks),
    .lfsr_load        (lfsr_load),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_type        (cand_type),
    .cand_data        (cand_data),
    .decided          (decided),
    .chosen_x         (chosen_x),
    .chosen_y         (chosen_y),
    .desc_valid       (desc_valid),
    .desc_pop         (desc_pop),
    .desc_type        (desc_type),
    .desc_x           (desc_x),
    .desc_y           (desc_y),
    .desc_column_prev (desc_column_prev),
    .desc_offset_prev (desc_offset_prev),
    .desc_column_next (desc_column_next),
    .desc_offset_next (desc_offset_next),
    .desc_top_prev    (desc_top_prev),
    .desc_top_next    (desc_top_next)
  );

  // FETCH SEQUENCER
  logic [11:0] left_x;
  logic [11:0] left_y;
  logic [2:0]  left_column_prev;
  logic [2:0]  left_offset_prev;
  logic [2:0]  left_column_next;
  logic [2:0]  left_offset_next;
  logic [5:0]  left_top_prev;
  logic [5:0]  left_top_next;
  logic        res_taken;
  logic        table_write;
  logic [1:0]  table_index;
  logic [2:0]  table_type;
  logic [11:0] table_x;
  logic [11:0] table_y;
  logic        mem_enable;
  logic        write_enable;
  logic        read_enable;
  logic [31:0] sram_addr;

  localparam int TAG_W = 17;

  logic [TAG_W-1:0] tag_pin;
  logic [13:0]      align_pin;

  me_fetch_seq #(
    .LANES (LANES)
  ) u_fetch (
    .clk              (gclk),
    .rst_n            (rst_n),
    .active           (active),
    .field_start      (field_start),
    .blocks           (blocks),
    .columns_done     (columns_done),
    .fill_row         (fill_row),
    .fetch_done       (fetch_done),
    .fetch_row        (fetch_row),
    .fill_request     (fill_request),
    .fill_addr        (fill_addr),
    .fill_grant       (fill_grant),
    .desc_valid       (desc_valid),
    .desc_pop         (desc_pop),
    .desc_type        (desc_type),
    .desc_x           (desc_x),
    .desc_y           (desc_y),
    .desc_column_prev (desc_column_prev),
    .desc_offset_prev (desc_offset_prev),
    .desc_column_next (desc_column_next),
    .desc_offset_next (desc_offset_next),
    .desc_top_prev    (desc_top_prev),
    .desc_top_next    (desc_top_next),
    .decided          (decided),
    .left_x           (left_x),
    .left_y           (left_y),
    .left_column_prev (left_column_prev),
    .left_offset_prev (left_offset_prev),
    .left_column_next (left_column_next),
    .left_offset_next (left_offset_next),
    .left_top_prev    (left_top_prev),
    .left_top_next    (left_top_next),
    .res_taken        (res_taken),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_type       (table_type),
    .table_x          (table_x),
    .table_y          (table_y),
    .mem_enable       (mem_enable),
    .write_enable     (write_enable),
    .read_enable      (read_enable),
    .addr             (sram_addr),
    .line_valid       (tag_pin[0]),
    .line_tag         (tag_pin[2:1]),
    .line_pass        (tag_pin[4:3]),
    .line_index       (tag_pin[8:5]),
    .line_last        (tag_pin[9]),
    .line_pass_last   (tag_pin[10]),
    .line_cand_first  (tag_pin[11]),
    .line_cand_last   (tag_pin[12]),
    .line_phase_x     (tag_pin[14:13]),
    .line_phase_y     (tag_pin[16:15]),
    .line_align       (align_pin)
  );

  // LINE TAG PIPELINE
  // Stage s holds the tag of the line whose data left stage s of the datapath at the same edge.
  localparam int STAGES = 9;

  logic [STAGES:1]    line_valid;
  logic [TAG_W-1:1]   line_tag [1:STAGES];
  logic [TAG_W-1:0]   tag_q [1:STAGES];
  logic [13:0]        align_mem;
  logic [13:0]        align_cap;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[STAGES-1:1], tag_pin[0]};
    end
  end

  always_ff @(posedge gclk) begin
    line_tag[1] <= tag_pin[TAG_W-1:1];
    for (int stage = 2; stage <= STAGES; stage++) line_tag[stage] <= line_tag[stage-1];
    align_mem <= align_pin;
    align_cap <= align_mem;
  end

  always_comb begin
    for (int stage = 1; stage <= STAGES; stage++) tag_q[stage] = {line_tag[stage], line_valid[stage]};
  end

  // WINDOW STORE
  me_window_store u_store (
    .clk               (gclk),
    .rst_n             (rst_n),
    .mem_enable        (mem_enable),
    .write_enable      (write_enable),
    .read_enable       (read_enable),
    .addr              (sram_addr),
    .write_data        (write_data),
    .bit_mask          (bit_mask),
    .read_data         (read_data),
    .bist_active       (bist_active),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr),
    .bist_write_data   (bist_write_data),
    .bist_bit_mask     (bist_bit_mask)
  );

  // PATCH ALIGNERS
  logic [79:0] pixels [2];

  me_patch_align u_align_prev (
    .clk       (gclk),
    .read_data (read_data[127:0]),
    .align     (align_cap[6:0]),
    .pixels    (pixels[0])
  );

  me_patch_align u_align_next (
    .clk       (gclk),
    .read_data (read_data[255:128]),
    .align     (align_cap[13:7]),
    .pixels    (pixels[1])
  );

  // VERTICAL INTERPOLATION
  // Each row of a pass interpolates both frames between the aligned line and the valid line before
  // it, in all ten columns, and the lanes of that row share the result. The frame whose first sample
  // comes a line early is delayed here by one valid line, so the lanes see both frames aligned.
  localparam int ROWS = rows_per_pass(LANES);

  logic [79:0] pixels_before [2];
  logic [99:0] columns [ROWS][2];

  always_ff @(posedge gclk) begin
    if (tag_q[3][0]) begin
      pixels_before[0] <= pixels[0];
      pixels_before[1] <= pixels[1];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [1:0]  weight [2];
    logic        delay  [2];
    logic [99:0] columns_now [2];
    logic [99:0] columns_held;

    // phase and alignment decoded a cycle early, off the path of the sums
    always_ff @(posedge gclk) begin
      for (int frame = 0; frame < 2; frame++) begin
        weight[frame] <= tap_phase(frame_rho(tag_q[2][16:15], frame[0]),
                                   frame_delta(pass_row(LANES, tag_q[2][4:3], row) - 1, frame[0]));
        delay[frame]  <= frame_early(LANES, pass_row(LANES, tag_q[2][4:3], row), tag_q[2][16:15],
                                     tag_q[2][4:3], frame[0]);
      end
    end

    // (4 - f) P[Y] + f P[Y + 1] as a sum of three shifted pixels, with a zero phase on the newer line
    always_comb begin
      logic [7:0] older;
      logic [7:0] newer;
      for (int frame = 0; frame < 2; frame++) begin
        for (int column = 0; column < 10; column++) begin
          older = pixels_before[frame][8*column +: 8];
          newer = pixels[frame][8*column +: 8];
          case (weight[frame])
            2'd0:    columns_now[frame][10*column +: 10] = {newer, 2'b00};
            2'd1:    columns_now[frame][10*column +: 10] = {1'b0, older, 1'b0} + 10'(older) + 10'(newer);
            2'd2:    columns_now[frame][10*column +: 10] = {1'b0, older, 1'b0} + {1'b0, newer, 1'b0};
            default: columns_now[frame][10*column +: 10] = {1'b0, newer, 1'b0} + 10'(newer) + 10'(older);
          endcase
        end
      end
    end

    always_ff @(posedge gclk) begin
      for (int frame = 0; frame < 2; frame++) begin
        columns[row][frame] <= delay[frame] ? columns_held : columns_now[frame];
      end
      if (tag_q[3][0]) columns_held <= delay[0] ? columns_now[0] : columns_now[1];
    end
  end

  // LANES
  logic [LANES*SAD_W-1:0] lane_sad;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    me_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk              (gclk),
      .prev_columns     (columns[lane / 3][0]),
      .next_columns     (columns[lane / 3][1]),
      .horizontal_phase (tag_q[3][14:13]),
      .acc_phase        (tag_q[7][16:15]),
      .acc_pass         (tag_q[7][4:3]),
      .acc_line         (tag_q[7][8:5]),
      .acc_valid        (tag_q[8][0]),
      .sad              (lane_sad[lane*SAD_W +: SAD_W])
    );
  end

  // DECISION
  me_decision #(
    .LANES (LANES)
  ) u_decision (
    .clk              (gclk),
    .rst_n            (rst_n),
    .penalty          (penalty),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_type       (table_type),
    .table_x          (table_x),
    .table_y          (table_y),
    .pass_end         (tag_q[9][0] && tag_q[9][9]),
    .pass_tag         (tag_q[9][2:1]),
    .pass_index       (tag_q[9][4:3]),
    .pass_last        (tag_q[9][10]),
    .cand_first       (tag_q[9][11]),
    .cand_last        (tag_q[9][12]),
    .lane_sad         (lane_sad),
    .decided          (decided),
    .chosen_x         (chosen_x),
    .chosen_y         (chosen_y),
    .left_x           (left_x),
    .left_y           (left_y),
    .left_column_prev (left_column_prev),
    .left_offset_prev (left_offset_prev),
    .left_column_next (left_column_next),
    .left_offset_next (left_offset_next),
    .left_top_prev    (left_top_prev),
    .left_top_next    (left_top_next),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_taken        (res_taken)
  );

endmodule
