// Candidate queue of one engine: block position, fetch request and candidate port.
module cme_cand_queue #(
  parameter int STRIPE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic [7:0]  stripe_start,
  input  logic [5:0]  stripe_last,
  input  logic [7:0]  last_col,
  input  logic [7:0]  last_row,

  output logic        fetch_req,
  output logic [7:0]  fetch_col,      // next block to fetch, also its consumption mark
  output logic [7:0]  fetch_row,
  output logic        need_above,
  output logic        need_left,
  output logic [7:0]  need_temporal_col,
  output logic [7:0]  need_temporal_row,
  output logic [6:0]  need_coarse_row,
  output logic [6:0]  need_coarse_col,
  output logic        read_below,
  output logic        row_odd,
  output logic [6:0]  cover_col,
  output logic        cover_slot,
  output logic [6:0]  diagonal_col,
  output logic        diagonal_slot,
  input  logic        fetch_grant,

  input  logic        sram_strobe,
  input  logic        cover_strobe,
  input  logic        diagonal_strobe,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0] left_bus,       // y in 14:8, x in 7:0, unused in the first stripe
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [14:0] above_bus,
  input  logic [14:0] even_bus,       // previous-field row SRAM 0
  input  logic [14:0] odd_bus,        // previous-field row SRAM 1
  input  logic [12:0] coarse_bus,     // half the vector, y in 12:7, x in 6:0

  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [2:0]  cand_type,
  output logic [23:0] cand_data
);

  typedef enum logic [1:0] {Q_FETCH, Q_WAIT, Q_SEND} queue_state_t;

  queue_state_t state;

  // POSITION
  logic [5:0] local_col;
  logic [7:0] col;
  logic [7:0] row;
  logic       finished;
  logic       settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_col   <= 6'd0;
      col         <= 8'd0;
      row         <= 8'd0;
      finished    <= 1'b0;
    end else if (clear) begin
      local_col   <= 6'd0;
      col         <= stripe_start;
      row         <= 8'd0;
      finished    <= 1'b0;
    end else if (fetch_grant) begin
      if (local_col == stripe_last) begin
        local_col <= 6'd0;
        col       <= stripe_start;
        row       <= row + 8'd1;
        if (row == last_row) finished <= 1'b1;
      end else begin
        local_col <= local_col + 6'd1;
        col       <= col + 8'd1;
      end
    end
  end

  assign fetch_col = col;
  assign fetch_row = row;

  // BLOCK FLAGS
  logic       top_row;
  logic       bottom_row;
  logic       right_col;
  logic       first_col;
  logic [6:0] half_row;
  logic       diagonal_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_row    <= 1'b1;
      bottom_row <= 1'b0;
      right_col  <= 1'b0;
      first_col  <= 1'b1;
      settled    <= 1'b0;
    end else begin
      top_row    <= (row == 8'd0);
      bottom_row <= (row == last_row);
      right_col  <= (col == last_col);
      first_col  <= (local_col == 6'd0);
      settled    <= !clear && !fetch_grant;
    end
  end

  assign half_row          = row[7:1];
  assign row_odd           = row[0];
  assign need_above        = !top_row;
  assign need_left         = (STRIPE != 0) && first_col && !top_row;
  assign read_below        = !right_col && !bottom_row;
  assign need_temporal_col = read_below ? col + 8'd1 : col;
  assign need_temporal_row = read_below ? row + 8'd1 : row;
  assign need_coarse_row   = (row_odd && !bottom_row) ? half_row + 7'd1 : half_row;
  assign need_coarse_col   = cover_col + 7'd1;
  assign cover_col         = col[7:1];
  assign cover_slot        = row[1];
  assign diagonal_out      = (col[0] ? right_col : (col == 8'd0)) ||
                             (row_odd ? bottom_row : top_row);
  assign diagonal_col      = diagonal_out ? cover_col :
                             (col[0] ? cover_col + 7'd1 : cover_col - 7'd1);
  assign diagonal_slot     = !row[1];

  assign fetch_req = (state == Q_FETCH) && !finished && settled;

  // CANDIDATE STORE
  logic        block_left;
  logic        block_above;
  logic        block_below;
  logic        block_odd;
  logic        block_diagonal;
  logic [14:0] left_value;
  logic [14:0] above_value;
  logic [14:0] colocated_value;
  logic [14:0] below_value;
  logic [12:0] cover_value;
  logic [12:0] diagonal_value;
  logic [2:0]  index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_left     <= 1'b0;
      block_above    <= 1'b0;
      block_below    <= 1'b0;
      block_odd      <= 1'b0;
      block_diagonal <= 1'b0;
    end else if (fetch_grant) begin
      block_left     <= first_col;
      block_above    <= need_above;
      block_below    <= read_below;
      block_odd      <= row_odd;
      block_diagonal <= !diagonal_out;
    end
  end

  // Every candidate fits x in 8 bits and y in 7: chosen vectors reach +-124 and +-60, and the
  // previous-field and coarse vectors come saturated or halved from their stores.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_value     <= 15'd0;
      colocated_value <= 15'd0;
      below_value     <= 15'd0;
      cover_value     <= 13'd0;
      diagonal_value  <= 13'd0;
    end else begin
      if (sram_strobe) begin
        above_value     <= block_above ? above_bus : 15'd0;
        colocated_value <= block_odd ? odd_bus : even_bus;
        below_value     <= !block_below ? 15'd0 : (block_odd ? even_bus : odd_bus);
      end
      if (cover_strobe)    cover_value    <= coarse_bus;
      if (diagonal_strobe) diagonal_value <= block_diagonal ? coarse_bus : 13'd0;
    end
  end

  // The first stripe's left candidate is always zero.
  if (STRIPE == 0) begin : g_no_left
    assign left_value = 15'd0;
  end else begin : g_left
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)           left_value <= 15'd0;
      else if (sram_strobe) left_value <= block_above ? left_bus : 15'd0;
    end
  end

  // CANDIDATE PORT
  logic        load;
  logic [14:0] next_value;
  logic [14:0] cand_word;

  always_comb begin
    case (index)
      3'd0:    next_value = left_value;
      3'd1:    next_value = above_value;
      3'd2:    next_value = colocated_value;
      3'd3:    next_value = below_value;
      3'd4:    next_value = {cover_value[12:7], 1'b0, cover_value[6:0], 1'b0};
      default: next_value = {diagonal_value[12:7], 1'b0, diagonal_value[6:0], 1'b0};
    endcase
  end

  assign load = (state == Q_SEND) && (!cand_valid || cand_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= Q_FETCH;
      index      <= 3'd0;
      cand_valid <= 1'b0;
      cand_type  <= 3'd0;
    end else if (clear) begin
      state      <= Q_FETCH;
      index      <= 3'd0;
      cand_valid <= 1'b0;
    end else begin
      case (state)
        Q_FETCH: if (fetch_grant) state <= Q_WAIT;
        Q_WAIT: begin
          if (diagonal_strobe) begin
            state <= Q_SEND;
            index <= block_left ? 3'd0 : 3'd1;
          end
        end
        Q_SEND: if (load) begin
          index <= index + 3'd1;
          if (index == 3'd5) state <= Q_FETCH;
        end
        default: state <= Q_FETCH;
      endcase
      if (load) begin
        cand_valid <= 1'b1;
        case (index)
          3'd0:    cand_type <= 3'd1;
          3'd1:    cand_type <= 3'd3;
          3'd2:    cand_type <= 3'd4;
          3'd3:    cand_type <= 3'd5;
          3'd4:    cand_type <= 3'd6;
          default: cand_type <= 3'd7;
        endcase
      end else if (cand_ready) begin
        cand_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)    cand_word <= 15'd0;
    else if (load) cand_word <= next_value;
  end

  assign cand_data = {{5{cand_word[14]}}, cand_word[14:8], {4{cand_word[7]}}, cand_word[7:0]};

endmodule
