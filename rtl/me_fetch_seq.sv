// Fetch sequencer: orders candidate reads and fill writes on the window SRAMs and tags every read line.
module me_fetch_seq #(
  parameter int LANES = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        field_start,
  input  logic [5:0]  blocks,

  // FILL
  input  logic [6:0]  columns_done,
  input  logic        fill_row,
  output logic [5:0]  fetch_done,
  output logic        fetch_row,
  input  logic        fill_request,
  input  logic [7:0]  fill_addr,
  output logic        fill_grant,

  // NEXT DESCRIPTOR FROM CANDIDATE GENERATION
  input  logic        desc_valid,
  output logic        desc_pop,
  input  logic [2:0]  desc_type,
  input  logic [11:0] desc_x,
  input  logic [11:0] desc_y,
  input  logic [2:0]  desc_column_prev,
  input  logic [2:0]  desc_offset_prev,
  input  logic [2:0]  desc_column_next,
  input  logic [2:0]  desc_offset_next,
  input  logic [5:0]  desc_top_prev,
  input  logic [5:0]  desc_top_next,

  // LEFT CANDIDATE FROM THE DECISION
  input  logic        decided,
  input  logic [11:0] left_x,
  input  logic [11:0] left_y,
  input  logic [2:0]  left_column_prev,
  input  logic [2:0]  left_offset_prev,
  input  logic [2:0]  left_column_next,
  input  logic [2:0]  left_offset_next,
  input  logic [5:0]  left_top_prev,
  input  logic [5:0]  left_top_next,
  input  logic        res_taken,

  // CANDIDATE TABLE
  output logic        table_write,
  output logic [1:0]  table_index,
  output logic [2:0]  table_type,
  output logic [11:0] table_x,
  output logic [11:0] table_y,

  // SRAM PINS
  output logic        mem_enable,
  output logic        write_enable,
  output logic        read_enable,
  output logic [31:0] addr,

  // TAG OF THE LINE AT THE PINS
  output logic        line_valid,
  output logic [1:0]  line_tag,
  output logic [1:0]  line_pass,
  output logic [3:0]  line_index,
  output logic        line_last,
  output logic        line_pass_last,
  output logic        line_cand_first,
  output logic        line_cand_last,
  output logic [1:0]  line_phase_x,
  output logic [1:0]  line_phase_y,
  output logic [13:0] line_align            // per frame: offset, straddle, bank of the left word, edge pair
);

  import me_pkg::*;

  localparam int PASSES = pass_count(LANES);

  // zero candidate: both frames start at the last pixel of column bx-1, line 15
  localparam logic [2:0] ZERO_COLUMN = 3'b111;
  localparam logic [2:0] ZERO_OFFSET = 3'd7;
  localparam logic [5:0] ZERO_TOP    = 6'd15;

  function automatic int zero_lines();
    int total;
    total = 0;
    for (int pass = 0; pass < PASSES; pass++) total += int'(pass_lines(LANES, 2'd0, 2'(pass)));
    return total;
  endfunction

  localparam int LOOP_CYCLES = (zero_lines() + 1 > 13) ? zero_lines() + 1 : 13;

  typedef enum logic [1:0] {
    NEXT_LINE,
    NEXT_PASS,
    NEXT_CAND,
    NEXT_BLOCK
  } next_t;

  // BLOCK STATE
  logic [3:0]  block_slot;
  logic        block_open;
  logic [2:0]  cand;
  logic [1:0]  pass;
  logic [3:0]  line;
  logic [3:0]  lines;
  logic [1:0]  tag;
  logic        protect;
  logic        left_ready;
  logic [1:0]  credit;

  // CURRENT CANDIDATE
  logic [1:0]  current_phase_x;
  logic [1:0]  current_phase_y;
  logic [2:0]  current_column [2];
  logic [2:0]  current_offset [2];
  logic [5:0]  current_top    [2];

  // LINE STATE PER FRAME
  logic [5:0]  window_line [2];

  // NEXT READ
  next_t       next_kind;
  logic        want_read;
  logic        block_ok;
  logic        issue;
  logic        start;
  logic        new_cand_start;
  logic        from_left;
  logic        from_desc;
  logic        last_of_block;

  logic [2:0]  source_type;
  logic [11:0] source_x;
  logic [11:0] source_y;
  logic [1:0]  source_phase_x;
  logic [1:0]  source_phase_y;
  logic [2:0]  source_column [2];
  logic [2:0]  source_offset [2];
  logic [5:0]  source_top    [2];
  logic [1:0]  new_pass;
  logic [2:0]  new_cand;
  logic [3:0]  new_lines;
  logic [3:0]  new_line;

  logic [5:0]  issue_line [2];
  logic [7:0]  issue_left [2];
  logic [7:0]  issue_right [2];
  logic [7:0]  issue_edge [2];
  logic        issue_bank [2];
  logic        issue_straddle [2];
  logic [2:0]  issue_offset [2];
  logic [7:0]  issue_even [2];
  logic [7:0]  issue_odd [2];
  logic        issue_bank_line [2];

  assign block_ok = active && !field_start && credit != 2'd2 && fill_row == fetch_row &&
                    columns_done >= 7'(fetch_done) + 7'd9;

  always_comb begin
    if (!block_open) begin
      next_kind = NEXT_BLOCK;
      want_read = block_ok;
    end else if (line + 4'd1 < lines) begin
      next_kind = NEXT_LINE;
      want_read = 1'b1;
    end else if (32'(pass) + 1 < PASSES) begin
      next_kind = NEXT_PASS;
      want_read = 1'b1;
    end else begin
      next_kind = NEXT_CAND;
      want_read = (cand == 3'd0 && fetch_done != 6'd0) ? (left_ready || decided) : desc_valid;
    end
  end

  // ARBITRATION
  // From a block's last read to the next left read, reads go first so the loop keeps its length.
  // Otherwise a waiting fill write goes first and costs one read cycle.
  always_comb begin
    fill_grant = 1'b0;
    issue      = 1'b0;
    if (field_start) begin
      fill_grant = 1'b0;
    end else if (protect && want_read) begin
      issue = 1'b1;
    end else if (fill_request) begin
      fill_grant = 1'b1;
    end else if (want_read) begin
      issue = 1'b1;
    end
  end

  assign start     = issue && next_kind != NEXT_LINE;
  assign from_left = next_kind == NEXT_CAND && cand == 3'd0 && fetch_done != 6'd0;
  assign from_desc = next_kind == NEXT_CAND && !from_left;
  assign desc_pop  = issue && from_desc;
  assign new_cand_start = start && next_kind != NEXT_PASS;

  // SOURCE DESCRIPTOR
  // A new candidate's vector goes into the decision's table. Its later passes need only its phases.
  always_comb begin
    if (next_kind == NEXT_BLOCK) begin
      source_type = 3'd0;
      source_x    = '0;
      source_y    = '0;
    end else if (from_left) begin
      source_type = 3'd1;
      source_x    = left_x;
      source_y    = left_y;
    end else begin
      source_type = desc_type;
      source_x    = desc_x;
      source_y    = desc_y;
    end
  end

  always_comb begin
    new_pass       = 2'd0;
    new_cand       = cand + 3'd1;
    source_phase_x = source_x[1:0];
    source_phase_y = source_y[1:0];
    case (next_kind)
      NEXT_BLOCK: begin
        new_cand         = 3'd0;
        source_column[0] = ZERO_COLUMN;
        source_offset[0] = ZERO_OFFSET;
        source_top[0]    = ZERO_TOP;
        source_column[1] = ZERO_COLUMN;
        source_offset[1] = ZERO_OFFSET;
        source_top[1]    = ZERO_TOP;
      end
      NEXT_CAND: begin
        if (from_left) begin
          source_column[0] = left_column_prev;
          source_offset[0] = left_offset_prev;
          source_top[0]    = left_top_prev;
          source_column[1] = left_column_next;
          source_offset[1] = left_offset_next;
          source_top[1]    = left_top_next;
        end else begin
          source_column[0] = desc_column_prev;
          source_offset[0] = desc_offset_prev;
          source_top[0]    = desc_top_prev;
          source_column[1] = desc_column_next;
          source_offset[1] = desc_offset_next;
          source_top[1]    = desc_top_next;
        end
      end
      default: begin
        new_pass         = pass + 2'd1;
        new_cand         = cand;
        source_phase_x   = current_phase_x;
        source_phase_y   = current_phase_y;
        source_column[0] = current_column[0];
        source_offset[0] = current_offset[0];
        source_top[0]    = current_top[0];
        source_column[1] = current_column[1];
        source_offset[1] = current_offset[1];
        source_top[1]    = current_top[1];
      end
    endcase
  end

  assign new_lines = start ? pass_lines(LANES, source_phase_y, new_pass) : lines;
  assign new_line  = start ? 4'd0 : line + 4'd1;
  assign last_of_block = issue && (start ? new_cand : cand) == 3'd7 &&
                         32'(start ? new_pass : pass) == PASSES - 1 && new_line + 4'd1 == new_lines;

  // SLOTS AROUND THE BLOCK
  // Word bases of columns bx-4 to bx+4, decoded from the block's slot.
  logic [7:0] slot_data [9];
  logic [7:0] slot_edge [9];
  logic       slot_odd  [9];

  always_comb begin
    for (int column = 0; column < 9; column++) begin
      slot_data[column] = data_base(slot_add_wide(block_slot, column - 4));
      slot_edge[column] = edge_base(slot_add_wide(block_slot, column - 4));
      slot_odd[column]  = slot_add_wide(block_slot, column - 4) % 2 == 1;
    end
  end

  // ADDRESSES OF THE NEXT LINE
  // Every line is addressed from its column's base, so the select between a new fetch and the next
  // line comes early, from next_kind, and not from the arbitration.
  logic fresh;

  assign fresh = next_kind != NEXT_LINE;

  always_comb begin
    logic [3:0] column;
    logic [3:0] column_right;
    for (int frame = 0; frame < 2; frame++) begin
      column       = {1'b0, ~source_column[frame][2], source_column[frame][1:0]};
      column_right = column + 4'd1;
      if (fresh) begin
        issue_line[frame] = source_top[frame] + 6'(pass_base(LANES, source_phase_y, new_pass, frame[0]));
      end else begin
        issue_line[frame] = window_line[frame] + 6'd1;
      end
      issue_left[frame]     = slot_data[column] + 8'(issue_line[frame][5:1]);
      issue_right[frame]    = slot_data[column_right] + 8'(issue_line[frame][5:1]);
      issue_edge[frame]     = slot_edge[column_right] + 8'(issue_line[frame][5:3]);
      issue_bank[frame]     = slot_odd[column];
      issue_straddle[frame] = source_offset[frame] == 3'd7;
      issue_offset[frame]   = source_offset[frame];
      // a straddling line reads its edge word from the bank of the left word
      issue_bank_line[frame] = issue_bank[frame] ^ issue_line[frame][0];
      if (issue_bank_line[frame]) begin
        issue_even[frame] = issue_right[frame];
        issue_odd[frame]  = issue_straddle[frame] ? issue_edge[frame] : issue_left[frame];
      end else begin
        issue_even[frame] = issue_straddle[frame] ? issue_edge[frame] : issue_left[frame];
        issue_odd[frame]  = issue_right[frame];
      end
    end
  end

  // The edge pair of a line is (line mod 8) / 2.
  logic [6:0] align_frame [2];
  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      align_frame[frame] = {issue_offset[frame], issue_straddle[frame], issue_bank_line[frame], issue_line[frame][2:1]};
    end
  end

  // SRAM PINS AND LINE TAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable   <= 1'b0;
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
      line_valid   <= 1'b0;
    end else begin
      mem_enable   <= issue || fill_grant;
      write_enable <= fill_grant;
      read_enable  <= issue;
      line_valid   <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_grant) begin
      addr <= {4{fill_addr}};
    end else if (issue) begin
      addr <= {issue_odd[1], issue_even[1], issue_odd[0], issue_even[0]};
    end
    if (issue) begin
      line_tag        <= new_cand_start ? tag + 2'd1 : tag;
      line_pass       <= start ? new_pass : pass;
      line_index      <= new_line;
      line_last       <= new_line + 4'd1 == new_lines;
      line_pass_last  <= 32'(start ? new_pass : pass) == PASSES - 1;
      line_cand_first <= (start ? new_cand : cand) == 3'd0;
      line_cand_last  <= (start ? new_cand : cand) == 3'd7;
      line_phase_x    <= start ? source_phase_x : current_phase_x;
      line_phase_y    <= start ? source_phase_y : current_phase_y;
      line_align      <= {align_frame[1], align_frame[0]};
    end
  end


  // SEQUENCE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_done <= '0;
      fetch_row  <= 1'b0;
      block_slot <= '0;
      block_open <= 1'b0;
      cand       <= '0;
      pass       <= '0;
      line       <= '0;
      lines      <= '0;
      tag        <= '0;
      protect    <= 1'b1;
      left_ready <= 1'b0;
      credit     <= '0;
    end else if (field_start) begin
      fetch_done <= '0;
      fetch_row  <= 1'b0;
      block_slot <= '0;
      block_open <= 1'b0;
      cand       <= '0;
      pass       <= '0;
      line       <= '0;
      lines      <= '0;
      protect    <= 1'b1;
      left_ready <= 1'b0;
      credit     <= '0;
    end else begin
      if (decided) left_ready <= 1'b1;
      credit <= credit + 2'(issue && next_kind == NEXT_BLOCK) - 2'(res_taken);
      if (issue) begin
        line  <= new_line;
        lines <= new_lines;
        if (new_cand_start) tag <= tag + 2'd1;
        if (start) begin
          pass <= new_pass;
          cand <= new_cand;
        end
        if (next_kind == NEXT_BLOCK) block_open <= 1'b1;
        if (from_left || (from_desc && cand == 3'd0)) begin
          protect    <= 1'b0;
          left_ready <= 1'b0;
        end
        if (last_of_block) begin
          block_open <= 1'b0;
          protect    <= 1'b1;
          if (fetch_done + 6'd1 >= blocks) begin
            fetch_done <= '0;
            block_slot <= '0;
            fetch_row  <= ~fetch_row;
          end else begin
            fetch_done <= fetch_done + 6'd1;
            block_slot <= slot_next(block_slot);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int frame = 0; frame < 2; frame++) begin
        window_line[frame] <= issue_line[frame];
      end
    end
    if (start) begin
      current_phase_x <= source_phase_x;
      current_phase_y <= source_phase_y;
      for (int frame = 0; frame < 2; frame++) begin
        current_column[frame] <= source_column[frame];
        current_offset[frame] <= source_offset[frame];
        current_top[frame]    <= source_top[frame];
      end
    end
  end

  // CANDIDATE TABLE
  assign table_write = new_cand_start;
  assign table_index = tag + 2'd1;
  assign table_type  = source_type;
  assign table_x     = source_x;
  assign table_y     = source_y;

  // DECISION LOOP CHECK
  // The left read of a block follows the previous block's last read by the loop length when the
  // zero candidate went out at once, and never sooner.
  logic [7:0] since_last;
  logic       zero_prompt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_last  <= 8'hFF;
      zero_prompt <= 1'b0;
    end else begin
      if (issue && last_of_block) since_last <= '0;
      else if (since_last != 8'hFF) since_last <= since_last + 8'd1;
      if (issue && next_kind == NEXT_BLOCK) zero_prompt <= since_last == 8'd0;
    end
  end

  a_loop_length: assert property (
    @(posedge clk) disable iff (!rst_n || field_start)
      (issue && from_left) |-> since_last >= 8'(LOOP_CYCLES - 1) &&
                               (!zero_prompt || since_last == 8'(LOOP_CYCLES - 1)));

endmodule
