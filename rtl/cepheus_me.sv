// Cepheus-ME top level: stream split, candidate buffers, output merge and test logic.
module cepheus_me (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [255:0] pix_data,
  input  logic [1:0]   pix_engine,
  input  logic         pix_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         pix_sof,          // fields are counted, so the mark is not read
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         cvec_valid,
  output logic         cvec_ready,
  input  logic [31:0]  cvec_data,

  input  logic         tvec_valid,
  output logic         tvec_ready,
  input  logic [31:0]  tvec_data,

  output logic         rvec_valid,
  input  logic         rvec_ready,
  output logic [31:0]  rvec_data,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // CLOCKS AND RESET
  logic core_clk;
  logic core_rst_n;
  logic split_clk;
  logic upsample_clk;
  logic lines_clk;
  logic merge_clk;
  logic mbist_clk;
  logic data_clock_en;
  logic sram_clock_en;
  logic bist_clock_en;

  cm_clock_mux u_clock_mux (
    .clk       (clk),
    .tck       (tck),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  cm_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  cm_clock_gate u_gate_split (
    .clk (core_clk), .enable (data_clock_en), .test_enable (scan_en), .gated_clk (split_clk)
  );

  cm_clock_gate u_gate_upsample (
    .clk (core_clk), .enable (data_clock_en), .test_enable (scan_en), .gated_clk (upsample_clk)
  );

  cm_clock_gate u_gate_lines (
    .clk (core_clk), .enable (sram_clock_en), .test_enable (scan_en), .gated_clk (lines_clk)
  );

  cm_clock_gate u_gate_merge (
    .clk (core_clk), .enable (sram_clock_en), .test_enable (scan_en), .gated_clk (merge_clk)
  );

  cm_clock_gate u_gate_mbist (
    .clk (core_clk), .enable (bist_clock_en), .test_enable (scan_en), .gated_clk (mbist_clk)
  );

  // CONFIGURATION AND FIELD CONTROL
  logic             vector_valid;
  logic             vector_ready;
  logic [23:0]      vector_data;
  logic             pixel_done;
  logic             coarse_done;
  logic             merge_done;
  logic             field_open;
  logic             field_bypass;
  logic             clear;
  logic             eng_active;
  logic             bist_busy;
  logic [5:0]       stripe_last;
  logic [7:0]       stripe_start1;
  logic [7:0]       stripe_start2;
  logic [7:0]       stripe_start3;
  logic [7:0]       last_col;
  logic [7:0]       last_row;
  logic [6:0]       coarse_last_col;
  logic [6:0]       coarse_last_row;
  logic [12:0]      row_beats_last;
  logic [10:0]      row_groups_last;
  logic [3:0]       cfg_valid;
  logic [3:0][3:0]  cfg_addr;
  logic [3:0][15:0] cfg_data;
  logic             mbist_run;
  logic             run_sync;
  logic             mbist_start;
  logic             top_done;
  logic             top_fail;
  logic [3:0]       eng_done;
  logic [3:0]       eng_fail;
  logic [9:0]       mbist_status;

  cme_cfg_decoder u_cfg_decoder (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .tvec_valid      (tvec_valid),
    .tvec_ready      (tvec_ready),
    .tvec_data       (tvec_data),
    .vector_valid    (vector_valid),
    .vector_ready    (vector_ready),
    .vector_data     (vector_data),
    .pixel_done      (pixel_done),
    .coarse_done     (coarse_done),
    .merge_done      (merge_done),
    .field_open      (field_open),
    .field_bypass    (field_bypass),
    .clear           (clear),
    .eng_active      (eng_active),
    .data_clock_en   (data_clock_en),
    .sram_clock_en   (sram_clock_en),
    .bist_clock_en   (bist_clock_en),
    .bist_busy       (bist_busy),
    .stripe_last     (stripe_last),
    .stripe_start1   (stripe_start1),
    .stripe_start2   (stripe_start2),
    .stripe_start3   (stripe_start3),
    .last_col        (last_col),
    .last_row        (last_row),
    .coarse_last_col (coarse_last_col),
    .coarse_last_row (coarse_last_row),
    .row_beats_last  (row_beats_last),
    .row_groups_last (row_groups_last),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .run_sync        (run_sync),
    .mbist_start     (mbist_start),
    .top_done        (top_done),
    .top_fail        (top_fail),
    .eng_done        (eng_done),
    .eng_fail        (eng_fail),
    .mbist_status    (mbist_status)
  );

  // STREAM SPLIT
  logic [3:0]        fill_valid;
  logic [3:0]        fill_ready;
  logic [3:0][255:0] fill_data;
  logic [3:0]        fill_row_start;

  cme_stream_split u_stream_split (
    .clk             (core_clk),
    .gated_clk       (split_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_engine      (pix_engine),
    .pix_frame       (pix_frame),
    .field_open      (field_open),
    .field_bypass    (field_bypass),
    .clear           (clear),
    .row_beats_last  (row_beats_last),
    .row_groups_last (row_groups_last),
    .last_row        (last_row),
    .done            (pixel_done),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_row_start  (fill_row_start)
  );

  // COARSE FIELD
  logic [3:0][7:0] fetch_col;
  logic [3:0][7:0] fetch_row;
  logic [6:0]      coarse_rows_complete;
  logic [6:0]      coarse_write_col;
  logic            coarse_read_valid;
  logic [6:0]      coarse_read_col;
  logic            coarse_read_slot;
  logic [12:0]     coarse_bus;

  cme_upsampler u_upsampler (
    .clk             (core_clk),
    .gated_clk       (upsample_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cvec_valid      (cvec_valid),
    .cvec_ready      (cvec_ready),
    .cvec_data       (cvec_data),
    .field_open      (field_open),
    .field_bypass    (field_bypass),
    .clear           (clear),
    .coarse_last_col (coarse_last_col),
    .coarse_last_row (coarse_last_row),
    .done            (coarse_done),
    .fetch_col       (fetch_col),
    .fetch_row       (fetch_row),
    .rows_complete   (coarse_rows_complete),
    .write_col       (coarse_write_col),
    .read_valid      (coarse_read_valid),
    .read_col        (coarse_read_col),
    .read_slot       (coarse_read_slot),
    .read_data       (coarse_bus)
  );

  // CANDIDATE QUEUES
  logic [3:0]       fetch_req;
  logic [3:0]       need_above;
  logic [3:0]       need_left;
  logic [3:0][7:0]  need_temporal_col;
  logic [3:0][7:0]  need_temporal_row;
  logic [3:0][6:0]  need_coarse_row;
  logic [3:0][6:0]  need_coarse_col;
  logic [3:0]       read_below;
  logic [3:0]       row_odd;
  logic [3:0][6:0]  cover_col;
  logic [3:0]       cover_slot;
  logic [3:0][6:0]  diagonal_col;
  logic [3:0]       diagonal_slot;
  logic [3:0]       fetch_grant;
  logic [3:0]       sram_strobe;
  logic [3:0]       cover_strobe;
  logic [3:0]       diagonal_strobe;
  logic [14:0]      left_bus;
  logic [14:0]      above_bus;
  logic [14:0]      even_bus;
  logic [14:0]      odd_bus;
  logic [3:0]       cand_valid;
  logic [3:0]       cand_ready;
  logic [3:0][2:0]  cand_type;
  logic [3:0][23:0] cand_data;
  logic [3:0][7:0]  stripe_start;

  assign stripe_start = {stripe_start3, stripe_start2, stripe_start1, 8'd0};

  for (genvar e = 0; e < 4; e++) begin : g_queue
    cme_cand_queue #(.STRIPE(e)) u_cand_queue (
      .clk               (lines_clk),
      .rst_n             (core_rst_n),
      .clear             (clear),
      .stripe_start      (stripe_start[e]),
      .stripe_last       (stripe_last),
      .last_col          (last_col),
      .last_row          (last_row),
      .fetch_req         (fetch_req[e]),
      .fetch_col         (fetch_col[e]),
      .fetch_row         (fetch_row[e]),
      .need_above        (need_above[e]),
      .need_left         (need_left[e]),
      .need_temporal_col (need_temporal_col[e]),
      .need_temporal_row (need_temporal_row[e]),
      .need_coarse_row   (need_coarse_row[e]),
      .need_coarse_col   (need_coarse_col[e]),
      .read_below        (read_below[e]),
      .row_odd           (row_odd[e]),
      .cover_col         (cover_col[e]),
      .cover_slot        (cover_slot[e]),
      .diagonal_col      (diagonal_col[e]),
      .diagonal_slot     (diagonal_slot[e]),
      .fetch_grant       (fetch_grant[e]),
      .sram_strobe       (sram_strobe[e]),
      .cover_strobe      (cover_strobe[e]),
      .diagonal_strobe   (diagonal_strobe[e]),
      .left_bus          (left_bus),
      .above_bus         (above_bus),
      .even_bus          (even_bus),
      .odd_bus           (odd_bus),
      .coarse_bus        (coarse_bus),
      .cand_valid        (cand_valid[e]),
      .cand_ready        (cand_ready[e]),
      .cand_type         (cand_type[e]),
      .cand_data         (cand_data[e])
    );
  end

  // VECTOR LINE BUFFERS
  logic [3:0]       above_write_req;
  logic [3:0][7:0]  above_write_col;
  logic [3:0][14:0] above_write_data;
  logic [3:0]       above_write_left;
  logic [3:0]       above_write_grant;
  logic [3:0][7:0]  above_next_col;
  logic [3:0][7:0]  above_next_row;
  logic [3:0]       ram_enable;
  logic [3:0]       ram_write;
  logic [3:0]       ram_read;
  logic [3:0][7:0]  ram_addr;
  logic [3:0][31:0] ram_write_data;
  logic [3:0][31:0] ram_read_data;

  cme_line_buffers u_line_buffers (
    .clk                  (lines_clk),
    .rst_n                (core_rst_n),
    .clear                (clear),
    .bist_busy            (bist_busy),
    .last_col             (last_col),
    .stripe_last          (stripe_last),
    .vector_valid         (vector_valid),
    .vector_ready         (vector_ready),
    .vector_data          (vector_data),
    .fetch_req            (fetch_req),
    .fetch_col            (fetch_col),
    .fetch_row            (fetch_row),
    .need_above           (need_above),
    .need_left            (need_left),
    .need_temporal_col    (need_temporal_col),
    .need_temporal_row    (need_temporal_row),
    .need_coarse_row      (need_coarse_row),
    .need_coarse_col      (need_coarse_col),
    .read_below           (read_below),
    .row_odd              (row_odd),
    .cover_col            (cover_col),
    .cover_slot           (cover_slot),
    .diagonal_col         (diagonal_col),
    .diagonal_slot        (diagonal_slot),
    .fetch_grant          (fetch_grant),
    .sram_strobe          (sram_strobe),
    .cover_strobe         (cover_strobe),
    .diagonal_strobe      (diagonal_strobe),
    .left_bus             (left_bus),
    .above_bus            (above_bus),
    .even_bus             (even_bus),
    .odd_bus              (odd_bus),
    .coarse_rows_complete (coarse_rows_complete),
    .coarse_write_col     (coarse_write_col),
    .coarse_read_valid    (coarse_read_valid),
    .coarse_read_col      (coarse_read_col),
    .coarse_read_slot     (coarse_read_slot),
    .above_write_req      (above_write_req),
    .above_write_col      (above_write_col),
    .above_write_data     (above_write_data),
    .above_write_left     (above_write_left),
    .above_write_grant    (above_write_grant),
    .above_next_col       (above_next_col),
    .above_next_row       (above_next_row),
    .ram_enable           (ram_enable[2:0]),
    .ram_write            (ram_write[2:0]),
    .ram_read             (ram_read[2:0]),
    .ram_addr             (ram_addr[2:0]),
    .ram_write_data       (ram_write_data[2:0]),
    .ram_read_data        (ram_read_data[2:0])
  );

  // OUTPUT MERGE
  logic [3:0]       res_valid;
  logic [3:0]       res_ready;
  logic [3:0][31:0] res_data;

  cme_output_merge u_output_merge (
    .clk               (merge_clk),
    .rst_n             (core_rst_n),
    .clear             (clear),
    .bist_busy         (bist_busy),
    .scan_en           (scan_en),
    .stripe_start1     (stripe_start1),
    .stripe_start2     (stripe_start2),
    .stripe_start3     (stripe_start3),
    .stripe_last       (stripe_last),
    .last_col          (last_col),
    .last_row          (last_row),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .above_write_req   (above_write_req),
    .above_write_col   (above_write_col),
    .above_write_data  (above_write_data),
    .above_write_left  (above_write_left),
    .above_write_grant (above_write_grant),
    .above_next_col    (above_next_col),
    .above_next_row    (above_next_row),
    .rvec_valid        (rvec_valid),
    .rvec_ready        (rvec_ready),
    .rvec_data         (rvec_data),
    .done              (merge_done),
    .ram_enable        (ram_enable[3]),
    .ram_write         (ram_write[3]),
    .ram_read          (ram_read[3]),
    .ram_addr          (ram_addr[3]),
    .ram_write_data    (ram_write_data[3]),
    .ram_read_data     (ram_read_data[3])
  );

  // SRAMS AND THEIR BIST
  logic        bist_enable;
  logic        bist_mem_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [7:0]  bist_addr;
  logic [31:0] bist_write_data;
  logic [31:0] bist_bit_mask;
  logic        bist_active;
  logic [3:0]  ram_clk;

  assign ram_clk = {merge_clk, lines_clk, lines_clk, lines_clk};

  cm_mbist #(.COUNT(4), .WIDTH(32)) u_mbist (
    .clk               (mbist_clk),
    .rst_n             (core_rst_n),
    .start             (mbist_start),
    .active            (bist_active),
    .done              (top_done),
    .fail              (top_fail),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_addr         (bist_addr),
    .bist_write_data   (bist_write_data),
    .bist_bit_mask     (bist_bit_mask),
    .read_data         (ram_read_data)
  );

  cm_sram_256x32 u_above_ram (
    .clk (ram_clk[0]), .rst_n (core_rst_n), .mem_enable (ram_enable[0] && !bist_active),
    .write_enable (ram_write[0]), .read_enable (ram_read[0]), .addr (ram_addr[0]),
    .write_data (ram_write_data[0]), .bit_mask ('1), .read_data (ram_read_data[0]),
    .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable),
    .bist_addr (bist_addr), .bist_write_data (bist_write_data), .bist_bit_mask (bist_bit_mask)
  );

  cm_sram_256x32 u_prevfield0_ram (
    .clk (ram_clk[1]), .rst_n (core_rst_n), .mem_enable (ram_enable[1] && !bist_active),
    .write_enable (ram_write[1]), .read_enable (ram_read[1]), .addr (ram_addr[1]),
    .write_data (ram_write_data[1]), .bit_mask ('1), .read_data (ram_read_data[1]),
    .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable),
    .bist_addr (bist_addr), .bist_write_data (bist_write_data), .bist_bit_mask (bist_bit_mask)
  );

  cm_sram_256x32 u_prevfield1_ram (
    .clk (ram_clk[2]), .rst_n (core_rst_n), .mem_enable (ram_enable[2] && !bist_active),
    .write_enable (ram_write[2]), .read_enable (ram_read[2]), .addr (ram_addr[2]),
    .write_data (ram_write_data[2]), .bit_mask ('1), .read_data (ram_read_data[2]),
    .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable),
    .bist_addr (bist_addr), .bist_write_data (bist_write_data), .bist_bit_mask (bist_bit_mask)
  );

  cm_sram_256x32 u_reorder_ram (
    .clk (ram_clk[3]), .rst_n (core_rst_n), .mem_enable (ram_enable[3] && !bist_active),
    .write_enable (ram_write[3]), .read_enable (ram_read[3]), .addr (ram_addr[3]),
    .write_data (ram_write_data[3]), .bit_mask ('1), .read_data (ram_read_data[3]),
    .bist_enable (bist_enable), .bist_mem_enable (bist_mem_enable),
    .bist_write_enable (bist_write_enable), .bist_read_enable (bist_read_enable),
    .bist_addr (bist_addr), .bist_write_data (bist_write_data), .bist_bit_mask (bist_bit_mask)
  );

  // TEST ACCESS
  cme_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_run    (mbist_run),
    .mbist_status (mbist_status)
  );

  cm_sync2 #(.WIDTH(1), .RESET(1'b0)) u_sync_run (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (mbist_run),
    .sync_out (run_sync)
  );

  // ENGINES
  me_engine u_engine0 (
    .clk (core_clk), .rst_n (core_rst_n), .eng_active (eng_active),
    .fill_valid (fill_valid[0]), .fill_ready (fill_ready[0]), .fill_data (fill_data[0]),
    .fill_row_start (fill_row_start[0]),
    .cand_valid (cand_valid[0]), .cand_ready (cand_ready[0]), .cand_type (cand_type[0]),
    .cand_data (cand_data[0]),
    .cfg_valid (cfg_valid[0]), .cfg_addr (cfg_addr[0]), .cfg_data (cfg_data[0]),
    .res_valid (res_valid[0]), .res_ready (res_ready[0]), .res_data (res_data[0]),
    .scan_en (scan_en), .scan_in (scan_in[3:0]), .scan_out (scan_out[3:0]),
    .mbist_start (mbist_start), .mbist_done (eng_done[0]), .mbist_fail (eng_fail[0])
  );

  me_engine u_engine1 (
    .clk (core_clk), .rst_n (core_rst_n), .eng_active (eng_active),
    .fill_valid (fill_valid[1]), .fill_ready (fill_ready[1]), .fill_data (fill_data[1]),
    .fill_row_start (fill_row_start[1]),
    .cand_valid (cand_valid[1]), .cand_ready (cand_ready[1]), .cand_type (cand_type[1]),
    .cand_data (cand_data[1]),
    .cfg_valid (cfg_valid[1]), .cfg_addr (cfg_addr[1]), .cfg_data (cfg_data[1]),
    .res_valid (res_valid[1]), .res_ready (res_ready[1]), .res_data (res_data[1]),
    .scan_en (scan_en), .scan_in (scan_in[7:4]), .scan_out (scan_out[7:4]),
    .mbist_start (mbist_start), .mbist_done (eng_done[1]), .mbist_fail (eng_fail[1])
  );

  me_engine u_engine2 (
    .clk (core_clk), .rst_n (core_rst_n), .eng_active (eng_active),
    .fill_valid (fill_valid[2]), .fill_ready (fill_ready[2]), .fill_data (fill_data[2]),
    .fill_row_start (fill_row_start[2]),
    .cand_valid (cand_valid[2]), .cand_ready (cand_ready[2]), .cand_type (cand_type[2]),
    .cand_data (cand_data[2]),
    .cfg_valid (cfg_valid[2]), .cfg_addr (cfg_addr[2]), .cfg_data (cfg_data[2]),
    .res_valid (res_valid[2]), .res_ready (res_ready[2]), .res_data (res_data[2]),
    .scan_en (scan_en), .scan_in (scan_in[11:8]), .scan_out (scan_out[11:8]),
    .mbist_start (mbist_start), .mbist_done (eng_done[2]), .mbist_fail (eng_fail[2])
  );

  me_engine u_engine3 (
    .clk (core_clk), .rst_n (core_rst_n), .eng_active (eng_active),
    .fill_valid (fill_valid[3]), .fill_ready (fill_ready[3]), .fill_data (fill_data[3]),
    .fill_row_start (fill_row_start[3]),
    .cand_valid (cand_valid[3]), .cand_ready (cand_ready[3]), .cand_type (cand_type[3]),
    .cand_data (cand_data[3]),
    .cfg_valid (cfg_valid[3]), .cfg_addr (cfg_addr[3]), .cfg_data (cfg_data[3]),
    .res_valid (res_valid[3]), .res_ready (res_ready[3]), .res_data (res_data[3]),
    .scan_en (scan_en), .scan_in (scan_in[15:12]),
    .scan_out (scan_out[15:12]),
    .mbist_start (mbist_start), .mbist_done (eng_done[3]), .mbist_fail (eng_fail[3])
  );

  // The top's own chains are stitched by the layout flow.
  assign scan_out[23:16] = 8'd0;

endmodule
