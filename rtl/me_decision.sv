// Decision: position and candidate minimum with the fixed tie order (a candidate's center position
// first, then its other eight in raster order), the chosen vector and the result port.
module me_decision #(
  parameter int LANES = 9
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [79:0]                 penalty,

  // CANDIDATE TABLE
  input  logic                        table_write,
  input  logic [1:0]                  table_index,
  input  logic [2:0]                  table_type,
  input  logic [11:0]                 table_x,
  input  logic [11:0]                 table_y,

  // END OF A PASS, WITH THE LANE SUMS OF ITS LAST LINE
  input  logic                        pass_end,
  input  logic [1:0]                  pass_tag,
  input  logic [1:0]                  pass_index,
  input  logic                        pass_last,
  input  logic                        cand_first,
  input  logic                        cand_last,
  input  logic [LANES*me_pkg::SAD_W-1:0] lane_sad,

  // CHOSEN VECTOR AND ITS FETCH DESCRIPTOR
  output logic                        decided,
  output logic [11:0]                 chosen_x,
  output logic [11:0]                 chosen_y,
  output logic [11:0]                 left_x,        // chosen vector clamped, the next block's left center
  output logic [11:0]                 left_y,
  output logic [2:0]                  left_column_prev,
  output logic [2:0]                  left_offset_prev,
  output logic [2:0]                  left_column_next,
  output logic [2:0]                  left_offset_next,
  output logic [5:0]                  left_top_prev,
  output logic [5:0]                  left_top_next,

  // PINS
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [31:0]                 res_data,
  output logic                        res_taken
);

  import me_pkg::*;

  localparam int ROWS = rows_per_pass(LANES);

  // CANDIDATE TABLE
  // A candidate of two or three passes reads more lines than the pipeline is deep, so only it and
  // the next one are between their table writes and their last pass ends. With one pass four
  // candidates can be, one for each tag.
  localparam int ENTRIES = (pass_count(LANES) > 1) ? 2 : 4;
  localparam int ENTRY_W = $clog2(ENTRIES);

  logic [ENTRY_W-1:0] write_entry;
  logic [ENTRY_W-1:0] read_entry;
  logic [2:0]         entry_type [ENTRIES];
  logic [11:0]        entry_x    [ENTRIES];
  logic [11:0]        entry_y    [ENTRIES];

  assign write_entry = table_index[ENTRY_W-1:0];
  assign read_entry  = pass_tag[ENTRY_W-1:0];

  always_ff @(posedge clk) begin
    if (table_write) begin
      entry_type[write_entry] <= table_type;
      entry_x[write_entry]    <= table_x;
      entry_y[write_entry]    <= table_y;
    end
  end

  // ROW MINIMUM
  logic [SAD_W-1:0] row_sad   [ROWS];
  logic [1:0]       row_step  [ROWS];
  logic [SAD_W-1:0] row_sad_q [ROWS];
  logic [1:0]       row_step_q[ROWS];
  logic [ROWS-1:0]  row_live_q;
  logic [11:0]      center_x_q;
  logic [11:0]      center_y_q;
  logic [2:0]       type_q;
  logic             rows_valid;
  logic [1:0]       rows_pass;
  logic             rows_last;
  logic             rows_first;
  logic             rows_cand_last;

  // In the neighborhood's middle row the center lane (step 1) is taken over step 0 on a tie, so a
  // candidate's center position comes first; every other comparison keeps the earlier position.
  // With one row a pass, the passes count 0 to 2 and pass 1 is the only odd one.
  logic center_row [ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      center_row[row] = (ROWS == 1) ? pass_index[0] : int'(pass_index) * ROWS + row == 1;
      row_sad[row]  = lane_sad[(3*row)*SAD_W +: SAD_W];
      row_step[row] = 2'd0;
      for (int step = 1; step < 3; step++) begin
        if (lane_sad[(3*row+step)*SAD_W +: SAD_W] < row_sad[row] ||
            (step == 1 && center_row[row] && lane_sad[(3*row+step)*SAD_W +: SAD_W] == row_sad[row])) begin
          row_sad[row]  = lane_sad[(3*row+step)*SAD_W +: SAD_W];
          row_step[row] = 2'(step);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      for (int row = 0; row < ROWS; row++) begin
        row_sad_q[row]  <= row_sad[row];
        row_step_q[row] <= row_step[row];
        row_live_q[row] <= int'(pass_index) * ROWS + row < 3;
      end
      center_x_q     <= entry_x[read_entry];
      center_y_q     <= entry_y[read_entry];
      type_q         <= entry_type[read_entry];
      rows_pass      <= pass_index;
      rows_last      <= pass_last;
      rows_first     <= cand_first;
      rows_cand_last <= cand_last;
    end
  end

  // CANDIDATE MINIMUM OVER ITS PASSES
  // The passes of a candidate share its center, so the running minimum keeps only the steps. A row
  // whose minimum is the center position replaces the running minimum on a tie too. Steps count 0 to
  // 2, so step 1 is the odd one.
  logic [SAD_W-1:0] run_sad;
  logic [1:0]       run_step_x;
  logic [1:0]       run_step_y;
  logic [SAD_W-1:0] pick_sad;
  logic [1:0]       pick_step_x;
  logic [1:0]       pick_step_y;
  logic             pick_any;
  logic             cand_valid;
  logic [SAD_W-1:0] cand_sad;
  logic [11:0]      cand_x;
  logic [11:0]      cand_y;
  logic [2:0]       cand_type;
  logic             cand_is_first;
  logic             cand_is_last;
  logic             pick_center;

  always_comb begin
    pick_any    = rows_pass != 2'd0;
    pick_sad    = run_sad;
    pick_step_x = run_step_x;
    pick_step_y = run_step_y;
    for (int row = 0; row < ROWS; row++) begin
      pick_center = ((ROWS == 1) ? rows_pass[0] : int'(rows_pass) * ROWS + row == 1) && row_step_q[row][0];
      if (row_live_q[row] && (!pick_any || row_sad_q[row] < pick_sad ||
                              (pick_center && row_sad_q[row] == pick_sad))) begin
        pick_any    = 1'b1;
        pick_sad    = row_sad_q[row];
        pick_step_x = row_step_q[row];
        pick_step_y = 2'(int'(rows_pass) * ROWS + row);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= rows_valid && rows_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rows_valid) begin
      run_sad    <= pick_sad;
      run_step_x <= pick_step_x;
      run_step_y <= pick_step_y;
      if (rows_last) begin
        cand_sad      <= pick_sad;
        cand_x        <= center_x_q + 12'(pick_step_x) - 12'd1;
        cand_y        <= center_y_q + 12'(pick_step_y) - 12'd1;
        cand_type     <= type_q;
        cand_is_first <= rows_first;
        cand_is_last  <= rows_cand_last;
      end
    end
  end

  // CANDIDATE COMPARE
  logic [COST_W-1:0] cand_cost;
  logic [COST_W-1:0] best_cost;
  logic [11:0]       best_x;
  logic [11:0]       best_y;
  logic [2:0]        best_type;
  logic [11:0]       cand_left_x;
  logic [11:0]       cand_left_y;
  logic [2:0]        cand_column_prev;
  logic [2:0]        cand_offset_prev;
  logic [2:0]        cand_column_next;
  logic [2:0]        cand_offset_next;
  logic [5:0]        cand_top_prev;
  logic [5:0]        cand_top_next;
  logic [11:0]       best_left_x;
  logic [11:0]       best_left_y;
  logic [2:0]        best_column_prev;
  logic [2:0]        best_offset_prev;
  logic [2:0]        best_column_next;
  logic [2:0]        best_offset_next;
  logic [5:0]        best_top_prev;
  logic [5:0]        best_top_next;
  logic              take;
  logic [2:0]        kept_type;
  logic [11:0]       kept_x;
  logic [11:0]       kept_y;

  assign cand_cost = COST_W'(cand_sad) + COST_W'(penalty[10*cand_type +: 10]);
  assign take      = cand_is_first || cand_cost < best_cost;

  // A position is at most one step past the clamp range, and the next block's center takes it back
  // by that step.
  function automatic logic [11:0] pull_in(input logic [11:0] value, input int limit);
    if (value == 12'(limit + 1))       pull_in = 12'(limit);
    else if (value == 12'(-limit - 1)) pull_in = 12'(-limit);
    else                               pull_in = value;
  endfunction

  assign cand_left_x = pull_in(cand_x, 123);
  assign cand_left_y = pull_in(cand_y, 59);
  assign best_left_x = pull_in(best_x, 123);
  assign best_left_y = pull_in(best_y, 59);

  me_fetch_desc u_cand_desc (
    .center_x    (cand_left_x[7:0]),
    .center_y    (cand_left_y[6:0]),
    .column_prev (cand_column_prev),
    .offset_prev (cand_offset_prev),
    .column_next (cand_column_next),
    .offset_next (cand_offset_next),
    .top_prev    (cand_top_prev),
    .top_next    (cand_top_next)
  );

  me_fetch_desc u_best_desc (
    .center_x    (best_left_x[7:0]),
    .center_y    (best_left_y[6:0]),
    .column_prev (best_column_prev),
    .offset_prev (best_offset_prev),
    .column_next (best_column_next),
    .offset_next (best_offset_next),
    .top_prev    (best_top_prev),
    .top_next    (best_top_next)
  );

  assign kept_type = take ? cand_type : best_type;
  assign kept_x    = take ? cand_x : best_x;
  assign kept_y    = take ? cand_y : best_y;

  always_ff @(posedge clk) begin
    if (cand_valid && take) begin
      best_cost <= cand_cost;
      best_x    <= cand_x;
      best_y    <= cand_y;
      best_type <= cand_type;
    end
  end

  // CHOSEN VECTOR
  // Loaded straight from the compare, so the next block's left fetch can start in the following cycle.
  logic [2:0] chosen_type;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else begin
      decided <= cand_valid && cand_is_last;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid && cand_is_last) begin
      chosen_type      <= kept_type;
      chosen_x         <= kept_x;
      chosen_y         <= kept_y;
      left_x           <= take ? cand_left_x : best_left_x;
      left_y           <= take ? cand_left_y : best_left_y;
      left_column_prev <= take ? cand_column_prev : best_column_prev;
      left_offset_prev <= take ? cand_offset_prev : best_offset_prev;
      left_column_next <= take ? cand_column_next : best_column_next;
      left_offset_next <= take ? cand_offset_next : best_offset_next;
      left_top_prev    <= take ? cand_top_prev : best_top_prev;
      left_top_next    <= take ? cand_top_next : best_top_next;
    end
  end

  // RESULT PORT
  // The output register, with the chosen vector behind it as the one holding entry. The fetch lets
  // at most two blocks be started and unsent, so no block is decided while a result waits in the
  // chosen vector. res_ready goes straight into the load of the output register, because a
  // registered copy would send a word twice.
  logic        hold_valid;
  logic [31:0] result_word;
  logic        out_free;

  assign result_word = {5'd0, chosen_type, chosen_y, chosen_x};
  assign out_free    = !res_valid || res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      hold_valid <= 1'b0;
      res_taken  <= 1'b0;
    end else begin
      res_taken <= res_valid && res_ready;
      if (out_free) begin
        res_valid  <= hold_valid || decided;
        hold_valid <= 1'b0;
      end else if (decided) begin
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) res_data <= result_word;
  end

  a_hold_kept: assert property (
    @(posedge clk) disable iff (!rst_n)
      hold_valid |-> !decided);

endmodule
