// Window fill: takes fill groups, writes their data words and assembles each column's edge words.
module me_window_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,
  input  logic         start_write,
  input  logic         field_start,

  // PINS
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic         fill_row_start,

  // PROGRESS
  input  logic [5:0]   fetch_done,        // blocks of the fetch row with every read issued
  input  logic         fetch_row,
  output logic [6:0]   columns_done,      // columns of the fill row fully written
  output logic         fill_row,

  // WRITE REQUEST
  output logic         request,
  output logic [7:0]   request_addr,
  input  logic         grant,

  // WRITE DATA OF THE GRANTED WRITE
  output logic [255:0] write_data,
  output logic [255:0] bit_mask
);

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_RIGHT = 2'd1;     // first pixel of the column into slot c-1
  localparam logic [1:0] KIND_LEFT  = 2'd2;     // last pixel of the column into slot c+1

  localparam logic [63:0] MASK_ODD_BYTES  = 64'hFF00_FF00_FF00_FF00;
  localparam logic [63:0] MASK_EVEN_BYTES = 64'h00FF_00FF_00FF_00FF;

  logic [255:0] group;
  logic         group_valid;
  logic         group_after_start;              // taken in the cycle after a field-start write
  logic         group_row_start;
  logic [4:0]   group_index;                    // r / 2 within the column
  logic [3:0]   slot;
  logic [1:0]   edges_pending;
  logic [2:0]   edge_group;
  logic [63:0]  edge_word [4];                  // prev p0, prev p1, next p0, next p1
  logic [1:0]   op_kind;
  logic         op_swap;
  logic         data_allowed;
  logic         data_request;
  logic         data_grant;
  logic         edge_grant;
  logic [3:0]   edge_slot;
  logic [6:0]   column_limit;
  logic [1:0]   edge_pair;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (fill_ready) begin
      group           <= fill_data;
      group_row_start <= fill_row_start;
    end
  end

  // A group lands at the end of the cycle in which ready is high, so ready rises only when the
  // register is empty by then. Ready does not wait for a field start on its way from the
  // configuration registers, so the start drops only a group taken before its write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      fill_ready  <= 1'b0;
    end else if (field_start) begin
      group_valid <= (fill_ready && fill_valid) || (group_valid && group_after_start);
      fill_ready  <= active && !fill_ready && !group_valid;
    end else begin
      if (data_grant)               group_valid <= 1'b0;
      if (fill_ready && fill_valid) group_valid <= 1'b1;
      fill_ready <= active && !fill_ready && (!group_valid || data_grant);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) group_after_start <= 1'b0;
    else        group_after_start <= start_write && fill_ready && fill_valid;
  end

  // REQUESTS
  // Column W overwrites column W-10, which block W-10 reads last.
  assign column_limit = 7'(fetch_done) + 7'd10;
  assign data_allowed = group_row_start ? (fill_row != fetch_row) : (columns_done < column_limit);
  assign data_request = group_valid && data_allowed && !field_start;
  assign edge_slot    = (edges_pending == 2'd2) ? me_pkg::slot_add(slot, -3'sd1) : me_pkg::slot_next(slot);

  always_comb begin
    if (edges_pending != 2'd0) begin
      request      = !field_start;
      request_addr = me_pkg::edge_base(edge_slot) + 8'(edge_group);
    end else begin
      request      = data_request;
      request_addr = me_pkg::data_base(group_row_start ? 4'd6 : slot) + 8'(group_row_start ? 5'd0 : group_index);
    end
  end

  assign edge_grant = grant && edges_pending != 2'd0;
  assign data_grant = grant && edges_pending == 2'd0;

  // COLUMN PROGRESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      columns_done  <= '0;
      fill_row      <= 1'b1;
      group_index   <= '0;
      slot          <= 4'd6;
      edges_pending <= '0;
      edge_group    <= '0;
    end else if (field_start) begin
      columns_done  <= '0;
      fill_row      <= 1'b1;
      group_index   <= '0;
      slot          <= 4'd6;
      edges_pending <= '0;
      edge_group    <= '0;
    end else if (data_grant) begin
      if (group_row_start) begin
        fill_row     <= fetch_row;
        columns_done <= '0;
        slot         <= 4'd6;
        group_index  <= 5'd1;
        edge_group   <= 3'd0;
      end else begin
        group_index <= group_index + 5'd1;
        edge_group  <= 3'(group_index[4:2]);
        if (group_index[1:0] == 2'd3) edges_pending <= 2'd2;
      end
    end else if (edge_grant) begin
      edges_pending <= edges_pending - 2'd1;
      if (edges_pending == 2'd1 && edge_group == 3'd4) begin
        columns_done <= columns_done + 7'd1;
        group_index  <= '0;
        slot         <= me_pkg::slot_next(slot);
      end
    end
  end

  // EDGE WORD ASSEMBLY
  assign edge_pair = group_row_start ? 2'd0 : group_index[1:0];

  // Byte 2j holds the last pixel of line 8k+p+2j and byte 2j+1 its first pixel.
  always_ff @(posedge clk) begin
    if (data_grant) begin
      // Each pair is written through a constant slice, because a variable part-select on an
      // array element becomes a negative shift that some simulators of the netlist get wrong.
      for (int frame = 0; frame < 2; frame++) begin
        for (int parity = 0; parity < 2; parity++) begin
          for (int pair = 0; pair < 4; pair++) begin
            if (edge_pair == 2'(pair)) begin
              edge_word[2*frame+parity][16*pair +: 16] <=
                {group[128*frame+64*parity +: 8], group[128*frame+64*parity+56 +: 8]};
            end
          end
        end
      end
    end
  end

  // GRANTED OPERATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_kind <= KIND_DATA;
      op_swap <= 1'b0;
    end else if (grant) begin
      if (edges_pending == 2'd2)      op_kind <= KIND_RIGHT;
      else if (edges_pending == 2'd1) op_kind <= KIND_LEFT;
      else                            op_kind <= KIND_DATA;
      op_swap <= group_row_start && edges_pending == 2'd0 ? 1'b0 : slot[0];
    end
  end

  // WRITE DATA
  // Line r goes to bank slot mod 2 and line r+1 to the other, and edge words of parity p alike.
  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (op_kind == KIND_DATA) begin
          write_data[128*frame+64*bank +: 64] = group[128*frame + 64*(bank ^ int'(op_swap)) +: 64];
        end else begin
          write_data[128*frame+64*bank +: 64] = edge_word[2*frame + (bank ^ int'(op_swap))];
        end
        case (op_kind)
          KIND_RIGHT: bit_mask[128*frame+64*bank +: 64] = MASK_ODD_BYTES;
          KIND_LEFT:  bit_mask[128*frame+64*bank +: 64] = MASK_EVEN_BYTES;
          default:    bit_mask[128*frame+64*bank +: 64] = '1;
        endcase
      end
    end
  end

endmodule
