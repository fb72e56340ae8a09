// Neighborhood phase tables and window geometry shared by the engine units.
package me_pkg;

  localparam int SAD_W  = 14;
  localparam int COST_W = 15;

  // FRAME INDEX
  localparam logic FRAME_PREV = 1'b0;
  localparam logic FRAME_NEXT = 1'b1;

  // TAP PHASE OF ONE NEIGHBOR
  // rho is the frame's quarter-pel phase of the center, delta the neighbor step in that frame's direction.
  function automatic logic tap_offset(input logic [1:0] rho, input logic signed [1:0] delta);
    tap_offset = (rho == 2'd0 && delta != -2'sd1) || (rho == 2'd3 && delta == 2'sd1);
  endfunction

  function automatic logic [1:0] tap_phase(input logic [1:0] rho, input logic signed [1:0] delta);
    tap_phase = rho + 2'(delta);
  endfunction

  // line of the first output sample, relative to the fetch's first line
  function automatic logic [1:0] emit_line(input logic [1:0] rho, input logic signed [1:0] delta);
    emit_line = {1'b0, tap_offset(rho, delta)} + {1'b0, tap_phase(rho, delta) != 2'd0};
  endfunction

  function automatic logic [1:0] frame_rho(input logic [1:0] phase, input logic frame);
    frame_rho = (frame == FRAME_NEXT) ? phase : 2'd0 - phase;
  endfunction

  function automatic logic signed [1:0] frame_delta(input int step, input logic frame);
    frame_delta = (frame == FRAME_NEXT) ? 2'(step) : 2'(-step);
  endfunction

  // PASSES OF NEIGHBORHOOD ROWS
  function automatic int rows_per_pass(input int lanes);
    rows_per_pass = lanes / 3;
  endfunction

  // neighborhood row of a pass's row
  function automatic int pass_row(input int lanes, input logic [1:0] pass, input int row);
    pass_row = int'(pass) * rows_per_pass(lanes) + row;
  endfunction

  function automatic int pass_count(input int lanes);
    pass_count = (3 + lanes / 3 - 1) / (lanes / 3);
  endfunction

  // first window line that a pass needs, relative to the candidate's top line
  function automatic logic pass_base(input int lanes, input logic [1:0] ry, input logic [1:0] pass,
                                     input logic frame);
    logic all_late;
    int   row;
    all_late = 1'b1;
    for (int i = 0; i < 3; i++) begin
      row = int'(pass) * rows_per_pass(lanes) + i;
      if (i < rows_per_pass(lanes) && row < 3) begin
        all_late = all_late & tap_offset(frame_rho(ry, frame), frame_delta(row - 1, frame));
      end
    end
    pass_base = all_late;
  endfunction

  // fetch index of a row's first sample in one frame
  function automatic logic [1:0] row_start(input int lanes, input int row, input logic [1:0] ry,
                                           input logic [1:0] pass, input logic frame);
    row_start = emit_line(frame_rho(ry, frame), frame_delta(row - 1, frame))
                - {1'b0, pass_base(lanes, ry, pass, frame)};
  endfunction

  // fetch index where both frames of a row have their first sample
  function automatic logic [1:0] row_align(input int lanes, input int row, input logic [1:0] ry,
                                           input logic [1:0] pass);
    logic [1:0] start_prev;
    logic [1:0] start_next;
    start_prev = row_start(lanes, row, ry, pass, FRAME_PREV);
    start_next = row_start(lanes, row, ry, pass, FRAME_NEXT);
    row_align  = (start_prev > start_next) ? start_prev : start_next;
  endfunction

  // a frame whose first sample comes a line before the other's is delayed by one line
  function automatic logic frame_early(input int lanes, input int row, input logic [1:0] ry,
                                       input logic [1:0] pass, input logic frame);
    frame_early = row_start(lanes, row, ry, pass, frame) < row_start(lanes, row, ry, pass, !frame);
  endfunction

  function automatic logic [3:0] pass_lines(input int lanes, input logic [1:0] ry, input logic [1:0] pass);
    logic [1:0] late;
    int         row;
    late = 2'd0;
    for (int i = 0; i < 3; i++) begin
      row = int'(pass) * rows_per_pass(lanes) + i;
      if (i < rows_per_pass(lanes) && row < 3) begin
        if (row_align(lanes, row, ry, pass) > late) late = row_align(lanes, row, ry, pass);
      end
    end
    pass_lines = 4'd8 + {2'b00, late};
  endfunction

  // CLAMP
  function automatic logic [11:0] clamp_component(input logic signed [12:0] value, input int limit);
    if (value > 13'(limit)) clamp_component = 12'(limit);
    else if (value < -13'(limit)) clamp_component = 12'(-limit);
    else clamp_component = value[11:0];
  endfunction

  // WINDOW SLOTS
  function automatic logic [3:0] slot_add(input logic [3:0] slot, input logic signed [2:0] step);
    logic signed [5:0] sum;
    sum = $signed({2'b00, slot}) + 6'(step);
    if (sum < 0) slot_add = 4'(sum + 6'sd10);
    else if (sum >= 6'sd10) slot_add = 4'(sum - 6'sd10);
    else slot_add = sum[3:0];
  endfunction

  function automatic logic [3:0] slot_add_wide(input logic [3:0] slot, input int step);
    int sum;
    sum = int'(slot) + step;
    if (sum < 0) sum += 10;
    if (sum >= 10) sum -= 10;
    slot_add_wide = 4'(sum);
  endfunction

  function automatic logic [3:0] slot_next(input logic [3:0] slot);
    slot_next = (slot == 4'd9) ? 4'd0 : slot + 4'd1;
  endfunction

  function automatic logic [7:0] data_base(input logic [3:0] slot);
    data_base = 8'(slot) * 8'd20;
  endfunction

  function automatic logic [7:0] edge_base(input logic [3:0] slot);
    edge_base = 8'd200 + 8'(slot) * 8'd5;
  endfunction

endpackage
