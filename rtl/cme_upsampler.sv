// Coarse vector rows in registers, read back doubled with saturation.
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

  input  logic [3:0][7:0] fetch_row,      // next block row each engine will fetch
  output logic [6:0]      rows_complete,

  input  logic            read_valid,
  input  logic [6:0]      read_col,
  input  logic [1:0]      read_slot,
  output logic [23:0]     read_data       // two cycles after the request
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
  // Row y lives in slot y mod 3. It overwrites row y - 3, whose last user is block row
  // 2y - 4, so every engine must have fetched past that row first.
  logic [2:0][119:0][23:0] coarse;
  logic [6:0]              write_col;
  logic [1:0]              write_slot;
  logic                    row_free;
  logic                    row_settle;
  logic [7:0]              first_user;
  logic                    write;

  assign first_user = {rows_complete, 1'b0} - 8'd3;
  assign write      = head_valid && row_free && !row_settle;
  assign head_ready = write;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_free <= 1'b0;
    end else begin
      row_free <= (rows_complete < 7'd3) ||
                  ((fetch_row[0] >= first_user) && (fetch_row[1] >= first_user) &&
                   (fetch_row[2] >= first_user) && (fetch_row[3] >= first_user));
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_col     <= 7'd0;
      write_slot    <= 2'd0;
      rows_complete <= 7'd0;
      row_settle    <= 1'b0;
    end else if (clear) begin
      write_col     <= 7'd0;
      write_slot    <= 2'd0;
      rows_complete <= 7'd0;
      row_settle    <= 1'b1;
    end else begin
      row_settle <= 1'b0;
      if (write) begin
        if (write_col == coarse_last_col) begin
          write_col     <= 7'd0;
          write_slot    <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
          rows_complete <= rows_complete + 7'd1;
          row_settle    <= 1'b1;
        end else begin
          write_col <= write_col + 7'd1;
        end
      end
    end
  end

  // Each entry is written once a field, so it has a clock gate of its own in place of a
  // hold multiplexer.
  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar c = 0; c < 120; c++) begin : g_col
      logic        entry_clk;
      logic [23:0] entry;

      cm_clock_gate u_gate_entry (
        .clk         (gated_clk),
        .enable      (write && write_slot == 2'(s) && write_col == 7'(c)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) entry <= 24'd0;
        else        entry <= head;
      end

      assign coarse[s][c] = entry;
    end
  end

  // READ PORT
  logic [6:0]  read_col_q;
  logic [1:0]  read_slot_q;
  logic [23:0] picked;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_col_q  <= 7'd0;
      read_slot_q <= 2'd0;
      picked      <= 24'd0;
    end else begin
      if (read_valid) begin
        read_col_q  <= (read_col > 7'd119) ? 7'd119 : read_col;
        read_slot_q <= (read_slot == 2'd3) ? 2'd2 : read_slot;
      end
      picked <= coarse[read_slot_q][read_col_q];
    end
  end

  function automatic logic [11:0] doubled(input logic [11:0] value);
    if (value[11] != value[10]) doubled = value[11] ? 12'h800 : 12'h7FF;
    else                        doubled = {value[10:0], 1'b0};
  endfunction

  assign read_data = {doubled(picked[23:12]), doubled(picked[11:0])};

endmodule
