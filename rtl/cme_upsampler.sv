// Coarse vector rows in registers, stored clamped for the candidate queues to double.
module cme_upsampler (
  input  logic            clk,
  input  logic            gated_clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            cvec_valid,
  output logic            cvec_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     cvec_data,      // every word after the marker counts as a vector
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic            field_open,
  input  logic            field_bypass,
  input  logic            clear,
  input  logic [6:0]      coarse_last_col,
  input  logic [6:0]      coarse_last_row,
  output logic            done,

  input  logic [3:0][7:0] fetch_col,      // next block each engine will fetch
  input  logic [3:0][7:0] fetch_row,
  output logic [6:0]      rows_complete,
  output logic [6:0]      write_col,      // columns of the row in progress that are written

  input  logic            read_valid,
  input  logic [6:0]      read_col,
  input  logic            read_slot,
  output logic [12:0]     read_data       // stored half vector, two cycles after the request
);

  // PIN STAGE
  logic        active;
  logic        keep;
  logic        expect_marker;
  logic [6:0]  pin_col;
  logic [6:0]  pin_row;
  logic        pin_fire;
  logic        active_next;
  logic        head_valid;
  logic        head_ready;
  logic [23:0] head;
  logic        head_empty;

  // The counters run a cycle behind the pins, so the pins only meet the last terms of the
  // ready and active registers.
  logic counted;
  logic col_last;
  logic last_vector;
  logic next_to_last;
  logic next_is_last;

  assign col_last     = (pin_col == coarse_last_col);
  assign last_vector  = col_last && (pin_row == coarse_last_row);
  assign next_to_last = (pin_col == coarse_last_col - 7'd1) && (pin_row == coarse_last_row);
  assign next_is_last = !expect_marker && (counted ? next_to_last : last_vector);
  assign active_next  = field_open || (active && !(pin_fire && next_is_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      keep          <= 1'b0;
      counted       <= 1'b0;
      expect_marker <= 1'b0;
      pin_col       <= 7'd0;
      pin_row       <= 7'd0;
    end else begin
      active  <= active_next;
      counted <= pin_fire;
      if (field_open) begin
        keep          <= !field_bypass;
        expect_marker <= 1'b1;
        pin_col       <= 7'd0;
        pin_row       <= 7'd0;
      end else if (counted) begin
        expect_marker <= 1'b0;
        if (!expect_marker) begin
          pin_col <= col_last ? 7'd0 : pin_col + 7'd1;
          pin_row <= col_last ? pin_row + 7'd1 : pin_row;
        end
      end
    end
  end

  cme_port_skid #(.WIDTH(24)) u_pins (
    .clk        (clk),
    .data_clk   (gated_clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .in_valid   (cvec_valid),
    .in_ready   (cvec_ready),
    .in_data    (cvec_data[23:0]),
    .in_fire    (pin_fire),
    .allow_next (active_next),
    .store      (keep && !(expect_marker && !counted)),
    .out_valid  (head_valid),
    .out_ready  (head_ready),
    .out_data   (head),
    .empty      (head_empty)
  );

  assign done = !active && head_empty;

  // ROW STORE
  // Row y lives in slot y mod 2 and overwrites row y - 2 column by column. Column c of row y - 2
  // is last read by block 2c + 2 of block row 2y - 2, or by the last block of a stripe that ends
  // earlier, so every engine must have fetched past block 2c + 2 of that row. Engines whose
  // stripes miss the column wait for the same point, which is safe because no engine needs row y
  // before block row 2y - 1.
  logic [1:0][119:0][12:0] coarse;   // y in 12:7, x in 6:0
  logic                    write_slot;
  logic                    column_free;
  logic                    write_settle;
  logic                    write;
  logic [7:0]              last_user;
  logic [7:0]              user_row;
  logic [3:0]              engine_done;

  assign write_slot = rows_complete[0];
  assign last_user  = {write_col, 1'b0} + 8'd2;
  assign user_row   = {rows_complete, 1'b0} - 8'd2;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      engine_done[e] = (fetch_row[e] > user_row) ||
                       (fetch_row[e] == user_row && fetch_col[e] > last_user);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) column_free <= 1'b0;
    else        column_free <= &engine_done;
  end

  // Rows 0 and 1 overwrite nothing, so they are written at the full rate. Later writes wait a
  // cycle after each write for the registered check of the next column.
  assign write      = head_valid && ((rows_complete < 7'd2) || (column_free && !write_settle));
  assign head_ready = write;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_col     <= 7'd0;
      rows_complete <= 7'd0;
      write_settle  <= 1'b0;
    end else if (clear) begin
      write_col     <= 7'd0;
      rows_complete <= 7'd0;
      write_settle  <= 1'b1;
    end else begin
      write_settle <= write;
      if (write) begin
        if (write_col == coarse_last_col) begin
          write_col     <= 7'd0;
          rows_complete <= rows_complete + 7'd1;
        end else begin
          write_col <= write_col + 7'd1;
        end
      end
    end
  end

  // STORE CLAMP
  // Vectors are stored clamped to x within [-62, 62] and y within [-30, 30] (7 and 6 bits), and
  // the candidate queues send them doubled. The engine clamps every candidate center to +-123
  // and +-59, so a component at or past the store bound gives that limit either way, and one
  // inside it doubles exactly.
  function automatic logic [6:0] clamp_x(input logic signed [11:0] value);
    if (value > 12'sd62)       clamp_x = 7'sd62;
    else if (value < -12'sd62) clamp_x = -7'sd62;
    else                       clamp_x = value[6:0];
  endfunction

  function automatic logic [5:0] clamp_y(input logic signed [11:0] value);
    if (value > 12'sd30)       clamp_y = 6'sd30;
    else if (value < -12'sd30) clamp_y = -6'sd30;
    else                       clamp_y = value[5:0];
  endfunction

  logic [12:0] clamped;

  assign clamped = {clamp_y(head[23:12]), clamp_x(head[11:0])};

  // Each entry is written once every two coarse rows, so it has a clock gate of its own in place
  // of a hold multiplexer.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar c = 0; c < 120; c++) begin : g_col
      logic        entry_clk;
      logic [12:0] entry;

      cm_clock_gate u_gate_entry (
        .clk         (gated_clk),
        .enable      (write && write_slot == 1'(s) && write_col == 7'(c)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) entry <= 13'd0;
        else        entry <= clamped;
      end

      assign coarse[s][c] = entry;
    end
  end

  // READ PORT
  logic [6:0]  read_col_q;
  logic        read_slot_q;
  logic [12:0] picked;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_col_q  <= 7'd0;
      read_slot_q <= 1'b0;
      picked      <= 13'd0;
    end else begin
      if (read_valid) begin
        read_col_q  <= (read_col > 7'd119) ? 7'd119 : read_col;
        read_slot_q <= read_slot;
      end
      picked <= coarse[read_slot_q][read_col_q];
    end
  end

  assign read_data = picked;

endmodule
