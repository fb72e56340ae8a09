// Result collection from the engines and raster-order output through the reorder buffer.
module cme_output_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             bist_busy,
  input  logic             scan_en,

  input  logic [7:0]       stripe_start1,
  input  logic [7:0]       stripe_start2,
  input  logic [7:0]       stripe_start3,
  input  logic [5:0]       stripe_last,
  input  logic [7:0]       last_col,
  input  logic [7:0]       last_row,

  input  logic [3:0]       res_valid,
  output logic [3:0]       res_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][31:0] res_data,        // x and y only reach +-124 and +-60
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]       above_write_req,
  output logic [3:0][7:0]  above_write_col,
  output logic [3:0][14:0] above_write_data,  // y in 14:8, x in 7:0
  output logic [3:0]       above_write_left,
  input  logic [3:0]       above_write_grant,
  output logic [3:0][7:0]  above_next_col,   // next block whose above vector is still to write
  output logic [3:0][7:0]  above_next_row,

  output logic             rvec_valid,
  input  logic             rvec_ready,
  output logic [31:0]      rvec_data,
  output logic             done,

  output logic             ram_enable,
  output logic             ram_write,
  output logic             ram_read,
  output logic [7:0]       ram_addr,
  output logic [31:0]      ram_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      ram_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic [3:0][7:0] start;

  assign start = {stripe_start3, stripe_start2, stripe_start1, 8'd0};

  // RESULT SLOTS
  logic [3:0]       slot_full;
  logic [3:0][17:0] slot_data;         // type in 17:15, y in 14:8, x in 7:0
  logic [3:0][7:0]  slot_col;
  logic [3:0]       need_reorder;
  logic [3:0]       need_above;
  logic [3:0]       slot_left;
  logic [3:0][5:0]  next_local;
  logic [3:0][7:0]  next_col;
  logic [3:0][7:0]  next_row;
  logic [3:0]       take;
  logic [3:0]       entry_free;
  logic [3:0]       entry_settle;
  logic [3:0]       reorder_grant;
  logic [7:0]       out_col;           // read position
  logic [7:0]       out_row;

  assign take = res_valid & res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full    <= '0;
      need_reorder <= '0;
      need_above   <= '0;
      slot_left    <= '0;
      slot_col     <= '0;
      next_local   <= '0;
      next_col     <= '0;
      next_row     <= '0;
      res_ready    <= '0;
      entry_settle <= '0;
    end else if (clear) begin
      slot_full    <= '0;
      need_reorder <= '0;
      need_above   <= '0;
      next_local   <= '0;
      next_col     <= start;
      next_row     <= '0;
      res_ready    <= '1;
      entry_settle <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        entry_settle[e] <= take[e];
        if (take[e]) begin
          slot_full[e]    <= 1'b1;
          need_reorder[e] <= 1'b1;
          need_above[e]   <= (next_row[e] != last_row);
          slot_left[e]    <= (e != 3) && (next_local[e] == stripe_last) && (next_row[e] != last_row);
          slot_col[e]     <= next_col[e];
          res_ready[e]    <= 1'b0;
          if (next_local[e] == stripe_last) begin
            next_local[e] <= 6'd0;
            next_col[e]   <= start[e];
            next_row[e]   <= next_row[e] + 8'd1;
          end else begin
            next_local[e] <= next_local[e] + 6'd1;
            next_col[e]   <= next_col[e] + 8'd1;
          end
        end else begin
          if (reorder_grant[e])     need_reorder[e] <= 1'b0;
          if (above_write_grant[e]) need_above[e]   <= 1'b0;
          if (slot_full[e] && (!need_reorder[e] || reorder_grant[e]) &&
              (!need_above[e] || above_write_grant[e])) begin
            slot_full[e] <= 1'b0;
            res_ready[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (take[e]) slot_data[e] <= {res_data[e][26:24], res_data[e][18:12], res_data[e][7:0]};
      end
    end
  end

  // WRITE POSITIONS
  // Each engine's blocks are taken, written and read in raster order, one slot at a time, so the
  // state of a buffer entry follows from positions alone. An entry is free once the block above
  // the slot's has been read, and the block at the read position is written once its engine's
  // next block to write lies past it.
  logic [3:0][7:0] slot_row;
  logic [3:0][7:0] write_col;
  logic [3:0][7:0] write_row;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      slot_row[e]       = (next_local[e] == 6'd0) ? next_row[e] - 8'd1 : next_row[e];
      write_col[e]      = need_reorder[e] ? slot_col[e] : next_col[e];
      write_row[e]      = need_reorder[e] ? slot_row[e] : next_row[e];
      above_next_col[e] = need_above[e] ? slot_col[e] : next_col[e];
      above_next_row[e] = need_above[e] ? slot_row[e] : next_row[e];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_free <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        entry_free[e] <= (out_row >= slot_row[e]) ||
                         (out_row + 8'd1 == slot_row[e] && out_col > slot_col[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      above_write_req[e]  = slot_full[e] && need_above[e];
      above_write_col[e]  = slot_col[e];
      above_write_data[e] = slot_data[e][14:0];
      above_write_left[e] = slot_left[e];
    end
  end

  // REORDER WRITES
  logic [3:0] write_ok;
  logic       write_any;
  logic [1:0] write_id;

  always_comb begin
    write_ok = slot_full & need_reorder & entry_free & ~entry_settle;
    write_id = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (write_ok[e]) write_id = 2'(e);
    end
    write_any     = |write_ok && !bist_busy;
    reorder_grant = '0;
    if (write_any) reorder_grant[write_id] = 1'b1;
  end

  // RASTER READS
  logic        out_finished;
  logic        out_written;
  logic        out_settle;
  logic        read_issue;
  logic        read_stage1;
  logic        read_stage2;
  logic [17:0] captured;
  logic [1:0]  fifo_count;
  logic [2:0]  occupancy;

  assign occupancy  = {1'b0, fifo_count} + {2'd0, read_stage1} + {2'd0, read_stage2};
  assign read_issue = out_written && !out_settle && !out_finished && !write_any &&
                      !bist_busy && (occupancy < 3'd2);

  logic [3:0] out_past;
  logic [1:0] out_owner;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      out_past[e] = (write_row[e] > out_row) || (write_row[e] == out_row && write_col[e] > out_col);
    end
    if (out_col >= stripe_start3)      out_owner = 2'd3;
    else if (out_col >= stripe_start2) out_owner = 2'd2;
    else if (out_col >= stripe_start1) out_owner = 2'd1;
    else                               out_owner = 2'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_written <= 1'b0;
    end else begin
      out_written <= out_past[out_owner];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_col      <= 8'd0;
      out_row      <= 8'd0;
      out_finished <= 1'b0;
      out_settle   <= 1'b0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
    end else if (clear) begin
      out_col      <= 8'd0;
      out_row      <= 8'd0;
      out_finished <= 1'b0;
      out_settle   <= 1'b1;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
    end else begin
      out_settle  <= read_issue;
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
      if (read_issue) begin
        if (out_col == last_col) begin
          out_col <= 8'd0;
          out_row <= out_row + 8'd1;
          if (out_row == last_row) out_finished <= 1'b1;
        end else begin
          out_col <= out_col + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) captured <= 18'd0;
    else        captured <= ram_read_data[17:0];
  end

  // OUTPUT REGISTERS
  logic        tail_valid;
  logic [17:0] tail;
  logic [17:0] head;
  logic        pop;
  logic        push;

  assign pop  = rvec_valid && rvec_ready;
  assign push = read_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvec_valid <= 1'b0;
      tail_valid <= 1'b0;
      fifo_count <= 2'd0;
    end else if (clear) begin
      rvec_valid <= 1'b0;
      tail_valid <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        rvec_valid <= tail_valid || push;
        tail_valid <= tail_valid && push;
      end else if (push) begin
        if (rvec_valid) tail_valid <= 1'b1;
        else            rvec_valid <= 1'b1;
      end
    end
  end

  // The output registers have clock gates of their own, so rvec_ready reaches two gate
  // enables and a few flags instead of every data bit.
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = pop || (push && !rvec_valid);
  assign tail_load = push && (pop ? tail_valid : rvec_valid);

  cm_clock_gate u_gate_head (
    .clk (clk), .enable (head_load), .test_enable (scan_en), .gated_clk (head_clk)
  );

  cm_clock_gate u_gate_tail (
    .clk (clk), .enable (tail_load), .test_enable (scan_en), .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) head <= 18'd0;
    else        head <= (rvec_valid && tail_valid) ? tail : captured;
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) tail <= 18'd0;
    else        tail <= captured;
  end

  assign rvec_data = {5'd0, head[17:15], {5{head[14]}}, head[14:8], {4{head[7]}}, head[7:0]};

  assign done = out_finished && (fifo_count == 2'd0) && !read_stage1 && !read_stage2;

  // SRAM PORT
  always_comb begin
    ram_write      = write_any;
    ram_read       = read_issue;
    ram_enable     = write_any || read_issue;
    ram_addr       = write_any ? slot_col[write_id] : out_col;
    ram_write_data = {14'd0, slot_data[write_id]};
  end

endmodule
