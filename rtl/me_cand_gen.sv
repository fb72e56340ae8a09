// Candidate generation: takes the external candidates, forms the random update and prepares each fetch descriptor.
module me_cand_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,
  input  logic        field_start,
  input  logic [5:0]  blocks,
  input  logic [15:0] lfsr_load,

  // PINS
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [2:0]  cand_type,
  input  logic [23:0] cand_data,

  // CHOSEN VECTOR OF THE LAST BLOCK
  input  logic        decided,
  input  logic [11:0] chosen_x,
  input  logic [11:0] chosen_y,

  // NEXT DESCRIPTOR
  output logic        desc_valid,
  input  logic        desc_pop,
  output logic [2:0]  desc_type,
  output logic [11:0] desc_x,
  output logic [11:0] desc_y,
  output logic [2:0]  desc_column_prev,
  output logic [2:0]  desc_offset_prev,
  output logic [2:0]  desc_column_next,
  output logic [2:0]  desc_offset_next,
  output logic [5:0]  desc_top_prev,
  output logic [5:0]  desc_top_next
);

  localparam int DEPTH   = 2;                 // a power of two, so the indices wrap by themselves
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic               word_valid;
  logic [2:0]         word_type;
  logic [23:0]        word_data;
  logic [26:0]        queue [DEPTH];
  logic [INDEX_W-1:0] queue_head;
  logic [INDEX_W-1:0] queue_tail;
  logic [COUNT_W-1:0] queue_count;
  logic               queue_pop;
  logic [26:0]        queue_word;

  logic [5:0]        block;
  logic [2:0]        kind;              // next candidate to prepare, 1 to 7
  logic              left_ready;
  logic [11:0]       left_x;
  logic [11:0]       left_y;
  logic [15:0]       lfsr;
  logic [15:0]       lfsr_step;

  logic              source_ready;
  logic signed [12:0] source_x;
  logic signed [12:0] source_y;
  logic [2:0]        source_type;
  logic              stage_valid;
  logic [2:0]        stage_type;
  logic [11:0]       stage_x;
  logic [11:0]       stage_y;
  logic              stage_load;
  logic              desc_load;
  logic signed [12:0] offset_x;
  logic signed [12:0] offset_y;

  logic [2:0]        column_prev;
  logic [2:0]        offset_prev;
  logic [2:0]        column_next;
  logic [2:0]        offset_next;
  logic [5:0]        top_prev;
  logic [5:0]        top_next;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    word_type <= cand_type;
    word_data <= cand_data;
  end

  // Ready leaves room for the word in the port register and one more still on its way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      cand_ready <= 1'b0;
    end else begin
      word_valid <= cand_valid && cand_ready;
      cand_ready <= active && !field_start &&
                    (32'(queue_count) + 32'(word_valid) + 32'(cand_ready) + 1 <= DEPTH);
    end
  end

  // CANDIDATE QUEUE
  always_ff @(posedge clk) begin
    if (word_valid) queue[queue_tail] <= {word_type, word_data};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (field_start) begin
      // a word in the port register was taken after the field-start write, so it stays
      queue_head  <= queue_tail;
      queue_count <= COUNT_W'(word_valid);
      if (word_valid) queue_tail <= queue_tail + 1'b1;
    end else begin
      if (word_valid) queue_tail <= queue_tail + 1'b1;
      if (queue_pop)  queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + COUNT_W'(word_valid) - COUNT_W'(queue_pop);
    end
  end

  assign queue_word = queue[queue_head];

  // RANDOM UPDATE
  assign lfsr_step = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);

  always_comb begin
    offset_x = '0;
    offset_y = '0;
    case (lfsr_step[2:0])
      3'd0: offset_x = 13'sd2;
      3'd1: offset_x = -13'sd2;
      3'd2: offset_y = 13'sd2;
      3'd3: offset_y = -13'sd2;
      3'd4: offset_x = 13'sd6;
      3'd5: offset_x = -13'sd6;
      3'd6: offset_y = 13'sd5;
      default: offset_y = -13'sd5;
    endcase
  end

  // SOURCE OF THE NEXT CANDIDATE
  always_comb begin
    source_type = kind;
    source_x    = $signed({queue_word[11], queue_word[11:0]});
    source_y    = $signed({queue_word[23], queue_word[23:12]});
    if (kind == 3'd2) begin
      source_ready = left_ready;
      source_x     = $signed({left_x[11], left_x}) + offset_x;
      source_y     = $signed({left_y[11], left_y}) + offset_y;
    end else begin
      source_ready = queue_count != '0;
      source_type  = queue_word[26:24];
    end
  end

  assign stage_load = source_ready && (!stage_valid || desc_load) && !field_start;
  assign desc_load  = stage_valid && (!desc_valid || desc_pop);
  assign queue_pop  = stage_load && kind != 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block      <= '0;
      kind       <= 3'd1;
      left_ready <= 1'b0;
      left_x     <= '0;
      left_y     <= '0;
      lfsr       <= 16'd1;
    end else if (field_start) begin
      block      <= '0;
      kind       <= 3'd1;
      left_ready <= 1'b0;
      lfsr       <= lfsr_load;
    end else begin
      // the chosen vector of a block is the left value of the next one, except across a row
      if (decided && block != 6'd0) begin
        left_ready <= 1'b1;
        left_x     <= chosen_x;
        left_y     <= chosen_y;
      end
      if (stage_load) begin
        if (kind == 3'd1) begin
          left_ready <= 1'b1;
          left_x     <= queue_word[11:0];
          left_y     <= queue_word[23:12];
        end
        if (kind == 3'd2) begin
          left_ready <= 1'b0;
          lfsr       <= lfsr_step;
        end
        if (kind == 3'd7) begin
          if (block + 6'd1 >= blocks) begin
            block <= '0;
            kind  <= 3'd1;
          end else begin
            block <= block + 6'd1;
            kind  <= 3'd2;
          end
        end else begin
          kind <= kind + 3'd1;
        end
      end
    end
  end

  // CLAMP STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (field_start) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (desc_load) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_type <= source_type;
      stage_x    <= me_pkg::clamp_component(source_x, 123);
      stage_y    <= me_pkg::clamp_component(source_y, 59);
    end
  end

  // DESCRIPTOR STAGE
  me_fetch_desc u_desc (
    .center_x    (stage_x[7:0]),
    .center_y    (stage_y[6:0]),
    .column_prev (column_prev),
    .offset_prev (offset_prev),
    .column_next (column_next),
    .offset_next (offset_next),
    .top_prev    (top_prev),
    .top_next    (top_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (field_start) begin
      desc_valid <= 1'b0;
    end else if (desc_load) begin
      desc_valid <= 1'b1;
    end else if (desc_pop) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_load) begin
      desc_type        <= stage_type;
      desc_x           <= stage_x;
      desc_y           <= stage_y;
      desc_column_prev <= column_prev;
      desc_offset_prev <= offset_prev;
      desc_column_next <= column_next;
      desc_offset_next <= offset_next;
      desc_top_prev    <= top_prev;
      desc_top_next    <= top_next;
    end
  end

endmodule
