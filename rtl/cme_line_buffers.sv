// Above-row and previous-field vector stores, and the candidate fetch for all engines.
module cme_line_buffers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             bist_busy,

  input  logic [7:0]       last_col,
  input  logic [5:0]       stripe_last,

  input  logic             vector_valid,
  output logic             vector_ready,
  input  logic [23:0]      vector_data,

  input  logic [3:0]       fetch_req,
  input  logic [3:0][7:0]  fetch_col,
  input  logic [3:0][7:0]  fetch_row,
  input  logic [3:0]       need_above,
  input  logic [3:0]       need_left,
  input  logic [3:0][7:0]  need_temporal_col,
  input  logic [3:0][7:0]  need_temporal_row,
  input  logic [3:0][6:0]  need_coarse_row,
  input  logic [3:0][6:0]  need_coarse_col,
  input  logic [3:0]       read_below,
  input  logic [3:0]       row_odd,
  input  logic [3:0][6:0]  cover_col,
  input  logic [3:0]       cover_slot,
  input  logic [3:0][6:0]  diagonal_col,
  input  logic [3:0]       diagonal_slot,
  output logic [3:0]       fetch_grant,
  output logic [3:0]       sram_strobe,
  output logic [3:0]       cover_strobe,
  output logic [3:0]       diagonal_strobe,
  output logic [14:0]      left_bus,       // y in 14:8, x in 7:0
  output logic [14:0]      above_bus,
  output logic [14:0]      even_bus,
  output logic [14:0]      odd_bus,

  input  logic [6:0]       coarse_rows_complete,
  input  logic [6:0]       coarse_write_col,
  output logic             coarse_read_valid,
  output logic [6:0]       coarse_read_col,
  output logic             coarse_read_slot,

  input  logic [3:0]       above_write_req,
  input  logic [3:0][7:0]  above_write_col,
  input  logic [3:0][14:0] above_write_data,
  input  logic [3:0]       above_write_left,  // also the next stripe's above-left vector
  output logic [3:0]       above_write_grant,
  input  logic [3:0][7:0]  above_next_col,    // next block whose above vector is still to write
  input  logic [3:0][7:0]  above_next_row,

  // SRAM 0 above row, 1 and 2 previous-field rows of even and odd index
  output logic [2:0]       ram_enable,
  output logic [2:0]       ram_write,
  output logic [2:0]       ram_read,
  output logic [2:0][7:0]  ram_addr,
  output logic [2:0][31:0] ram_write_data,
  input  logic [2:0][31:0] ram_read_data
);

  // READ CAPTURE
  logic [14:0] above_q;
  logic [14:0] even_q;
  logic [14:0] odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_q <= 15'd0;
      even_q  <= 15'd0;
      odd_q   <= 15'd0;
    end else begin
      above_q <= ram_read_data[0][14:0];
      even_q  <= ram_read_data[1][14:0];
      odd_q   <= ram_read_data[2][14:0];
    end
  end

  assign above_bus = above_q;
  assign even_bus  = even_q;
  assign odd_bus   = odd_q;

  // WRITE STATE
  logic [3:1]        left_full;
  logic [3:1][14:0]  left_vector;
  logic              hold_valid;
  logic [14:0]       hold_data;
  logic [7:0]        temporal_col;
  logic [7:0]        temporal_row;
  logic [1:0]        temporal_stripe;
  logic [5:0]        temporal_local;

  // ELIGIBILITY
  // A block's above vector is written once its engine's next above write lies past it.
  logic [3:0] eligible;
  logic [3:0] left_ready;

  assign left_ready = {left_full, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        eligible[e] <= fetch_req[e] && !clear &&
                       (!need_above[e] || above_next_row[e] >= fetch_row[e] ||
                        (above_next_row[e] + 8'd1 == fetch_row[e] &&
                         above_next_col[e] > fetch_col[e])) &&
                       (!need_left[e] || left_ready[e]) &&
                       ((temporal_row > need_temporal_row[e]) ||
                        (temporal_row == need_temporal_row[e] &&
                         temporal_col > need_temporal_col[e])) &&
                       ((need_coarse_row[e] < coarse_rows_complete) ||
                        (need_coarse_row[e] == coarse_rows_complete &&
                         need_coarse_col[e] < coarse_write_col));
      end
    end
  end

  // FETCH
  logic       busy;
  logic       grant_any;
  logic [1:0] grant_id;
  logic [3:0] strobe_a;
  logic [3:0] strobe_b;
  logic [6:0] diagonal_col_q;
  logic       diagonal_slot_q;
  logic       diagonal_pending;

  always_comb begin
    fetch_grant = '0;
    grant_id    = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (eligible[e] && fetch_req[e]) grant_id = 2'(e);
    end
    grant_any = |(eligible & fetch_req) && !busy && !bist_busy;
    if (grant_any) fetch_grant[grant_id] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy             <= 1'b0;
      strobe_a         <= '0;
      strobe_b         <= '0;
      sram_strobe      <= '0;
      diagonal_strobe  <= '0;
      diagonal_pending <= 1'b0;
    end else begin
      busy             <= grant_any;
      diagonal_pending <= grant_any;
      strobe_a         <= fetch_grant;
      strobe_b         <= strobe_a;
      sram_strobe      <= strobe_a;
      diagonal_strobe  <= strobe_b;
    end
  end

  assign cover_strobe = sram_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_col_q  <= 7'd0;
      diagonal_slot_q <= 1'b0;
      left_bus        <= 15'd0;
    end else if (grant_any) begin
      diagonal_col_q  <= diagonal_col[grant_id];
      diagonal_slot_q <= diagonal_slot[grant_id];
      left_bus        <= (grant_id == 2'd0) ? 15'd0 : left_vector[grant_id];
    end
  end

  assign coarse_read_valid = grant_any || diagonal_pending;
  assign coarse_read_col   = diagonal_pending ? diagonal_col_q  : cover_col[grant_id];
  assign coarse_read_slot  = diagonal_pending ? diagonal_slot_q : cover_slot[grant_id];

  // TEMPORAL WRITES
  // An entry of row r holds row r - 2 until block (x, r - 2) and block (x - 1, r - 3) have
  // fetched. The check is registered, so it is skipped for a cycle after each write.
  logic       write_free;
  logic       write_settle;
  logic       temporal_write;
  logic [1:0] left_owner;
  logic [7:0] row_minus2;
  logic [7:0] row_minus3;
  logic [7:0] col_minus1;

  function automatic logic fetched_past(input logic [7:0] pos_col, input logic [7:0] pos_row,
                                        input logic [7:0] col, input logic [7:0] row);
    fetched_past = (pos_row > row) || (pos_row == row && pos_col > col);
  endfunction

  assign left_owner = (temporal_local == 6'd0) ? temporal_stripe - 2'd1 : temporal_stripe;
  assign row_minus2 = temporal_row - 8'd2;
  assign row_minus3 = temporal_row - 8'd3;
  assign col_minus1 = temporal_col - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_free <= 1'b0;
    end else begin
      write_free <= (temporal_row < 8'd2) ||
                    (fetched_past(fetch_col[temporal_stripe], fetch_row[temporal_stripe],
                                  temporal_col, row_minus2) &&
                     (temporal_col == 8'd0 || temporal_row < 8'd3 ||
                      fetched_past(fetch_col[left_owner], fetch_row[left_owner],
                                   col_minus1, row_minus3)));
    end
  end

  // Rows 0 and 1 overwrite nothing, so they are written at the full rate.
  assign temporal_write = hold_valid && !grant_any && !bist_busy &&
                          ((temporal_row < 8'd2) || (write_free && !write_settle));
  assign vector_ready   = !hold_valid || temporal_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid      <= 1'b0;
      temporal_col    <= 8'd0;
      temporal_row    <= 8'd0;
      temporal_stripe <= 2'd0;
      temporal_local  <= 6'd0;
      write_settle    <= 1'b0;
    end else if (clear) begin
      hold_valid      <= 1'b0;
      temporal_col    <= 8'd0;
      temporal_row    <= 8'd0;
      temporal_stripe <= 2'd0;
      temporal_local  <= 6'd0;
      write_settle    <= 1'b1;
    end else begin
      write_settle <= temporal_write;
      if (temporal_write)                  hold_valid <= 1'b0;
      if (vector_valid && vector_ready)    hold_valid <= 1'b1;
      if (temporal_write) begin
        if (temporal_col == last_col) begin
          temporal_col    <= 8'd0;
          temporal_row    <= temporal_row + 8'd1;
          temporal_stripe <= 2'd0;
          temporal_local  <= 6'd0;
        end else begin
          temporal_col <= temporal_col + 8'd1;
          if (temporal_local == stripe_last) begin
            temporal_local  <= 6'd0;
            temporal_stripe <= temporal_stripe + 2'd1;
          end else begin
            temporal_local <= temporal_local + 6'd1;
          end
        end
      end
    end
  end

  // PREVIOUS-FIELD CLAMP
  // The engine clamps every candidate center to x within [-123, 123] and y within [-59, 59], so
  // previous-field vectors are stored saturated to 8 and 7 bits.
  function automatic logic [7:0] saturate_x(input logic signed [11:0] value);
    if (value > 12'sd127)       saturate_x = 8'sd127;
    else if (value < -12'sd128) saturate_x = -8'sd128;
    else                        saturate_x = value[7:0];
  endfunction

  function automatic logic [6:0] saturate_y(input logic signed [11:0] value);
    if (value > 12'sd63)       saturate_y = 7'sd63;
    else if (value < -12'sd64) saturate_y = -7'sd64;
    else                       saturate_y = value[6:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= 15'd0;
    end else if (vector_valid && vector_ready) begin
      hold_data <= {saturate_y(vector_data[23:12]), saturate_x(vector_data[11:0])};
    end
  end

  // ABOVE WRITES
  logic       above_any;
  logic [1:0] above_id;
  logic [3:0] above_ok;

  always_comb begin
    above_ok[0] = above_write_req[0] && (!above_write_left[0] || !left_full[1]);
    above_ok[1] = above_write_req[1] && (!above_write_left[1] || !left_full[2]);
    above_ok[2] = above_write_req[2] && (!above_write_left[2] || !left_full[3]);
    above_ok[3] = above_write_req[3];
    above_id    = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (above_ok[e]) above_id = 2'(e);
    end
    above_any         = |above_ok && !grant_any && !bist_busy;
    above_write_grant = '0;
    if (above_any) above_write_grant[above_id] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_full <= '0;
    end else if (clear) begin
      left_full <= '0;
    end else begin
      if (grant_any && need_left[grant_id] && grant_id != 2'd0) left_full[grant_id] <= 1'b0;
      if (above_any) begin
        if (above_write_left[above_id] && above_id != 2'd3) left_full[above_id + 2'd1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_vector <= '0;
    end else if (above_any && above_write_left[above_id] && above_id != 2'd3) begin
      left_vector[above_id + 2'd1] <= above_write_data[above_id];
    end
  end

  // SRAM PORTS
  logic [7:0] grant_col;
  logic [7:0] grant_col_next;
  logic       grant_odd;
  logic       grant_below;

  assign grant_col      = fetch_col[grant_id];
  assign grant_col_next = grant_col + 8'd1;
  assign grant_odd      = row_odd[grant_id];
  assign grant_below    = read_below[grant_id];

  always_comb begin
    ram_enable     = '0;
    ram_write      = '0;
    ram_read       = '0;
    ram_addr       = '0;
    ram_write_data = '0;

    if (grant_any) begin
      ram_read[0]   = need_above[grant_id];
      ram_addr[0]   = grant_col;
      ram_read[1]   = !grant_odd || grant_below;
      ram_addr[1]   = grant_odd ? grant_col_next : grant_col;
      ram_read[2]   = grant_odd || grant_below;
      ram_addr[2]   = grant_odd ? grant_col : grant_col_next;
    end else begin
      ram_write[0]      = above_any;
      ram_addr[0]       = above_write_col[above_id];
      ram_write_data[0] = {17'd0, above_write_data[above_id]};
      ram_write[1]      = temporal_write && !temporal_row[0];
      ram_write[2]      = temporal_write &&  temporal_row[0];
      ram_addr[1]       = temporal_col;
      ram_addr[2]       = temporal_col;
      ram_write_data[1] = {17'd0, hold_data};
      ram_write_data[2] = {17'd0, hold_data};
    end
    ram_enable = ram_read | ram_write;
  end

endmodule
