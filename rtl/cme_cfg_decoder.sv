// Temporal stream parser, top registers, field sequencing and BIST requests.
module cme_cfg_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             tvec_valid,
  output logic             tvec_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      tvec_data,      // bits 26:24 are ignored on input
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             vector_valid,   // previous-field vectors to the line buffers
  input  logic             vector_ready,
  output logic [23:0]      vector_data,

  input  logic             pixel_done,
  input  logic             coarse_done,
  input  logic             merge_done,

  output logic             field_open,     // pixel and coarse marks may be taken
  output logic             field_bypass,
  output logic             clear,          // data path units return to their field start
  output logic             eng_active,
  output logic             data_clock_en,
  output logic             sram_clock_en,
  output logic             bist_clock_en,
  output logic             bist_busy,

  output logic [5:0]       stripe_last,
  output logic [7:0]       stripe_start1,
  output logic [7:0]       stripe_start2,
  output logic [7:0]       stripe_start3,
  output logic [7:0]       last_col,
  output logic [7:0]       last_row,
  output logic [6:0]       coarse_last_col,
  output logic [6:0]       coarse_last_row,
  output logic [12:0]      row_beats_last,
  output logic [10:0]      row_groups_last,

  output logic [3:0]       cfg_valid,
  output logic [3:0][3:0]  cfg_addr,
  output logic [3:0][15:0] cfg_data,

  input  logic             run_sync,       // TAP run bit, already in this domain
  output logic             mbist_start,
  input  logic             top_done,
  input  logic             top_fail,
  input  logic [3:0]       eng_done,
  input  logic [3:0]       eng_fail,
  output logic [9:0]       mbist_status
);

  localparam logic [1:0] WORD_VECTOR = 2'b00;
  localparam logic [1:0] WORD_CONFIG = 2'b01;
  localparam logic [1:0] WORD_MARKER = 2'b10;

  localparam logic [2:0] CLASS_CONFIG      = 3'd0;
  localparam logic [2:0] CLASS_VECTOR      = 3'd1;
  localparam logic [2:0] CLASS_OPEN        = 3'd2;
  localparam logic [2:0] CLASS_OPEN_VECTOR = 3'd3;
  localparam logic [2:0] CLASS_DROP        = 3'd4;

  typedef enum logic [2:0] {
    T_HOLD, T_MARK, T_CONFIG, T_OPENING, T_VECTOR
  } pin_phase_t;

  typedef enum logic [2:0] {
    F_IDLE, F_CLEAR, F_START, F_WRITE_BLOCKS, F_WRITE_START, F_RUN
  } field_state_t;

  typedef enum logic [2:0] {
    B_IDLE, B_PREPARE, B_PULSE, B_SETTLE, B_COLLECT, B_TAIL
  } bist_state_t;

  pin_phase_t   phase, phase_next;
  field_state_t state;
  bist_state_t  bist_state;

  // TOP REGISTERS
  logic [5:0] stripe_blocks;
  logic [7:0] block_rows;
  logic       bypass;

  // PIN STAGE
  logic        pin_fire;
  logic        pin_store;
  logic        pin_allow;
  logic [2:0]  pin_class;
  logic [1:0]  pin_type;
  logic [7:0]  pin_col;
  logic [7:0]  pin_row;
  logic        head_valid;
  logic        head_ready;
  logic [29:0] head;
  logic        head_empty;
  logic        release_hold;
  logic        opened;
  logic        bist_pending;

  // The vector count runs a cycle behind the pins, so the pins only meet the last terms of
  // the phase and ready registers.
  logic       pin_vector;
  logic       pin_config;
  logic       pin_marker;
  logic       counted;
  logic       col_last;
  logic       last_vector;
  logic       next_to_last;
  logic       next_is_last;

  assign pin_type     = tvec_data[31:30];
  assign pin_vector   = (pin_type == WORD_VECTOR);
  assign pin_config   = (pin_type == WORD_CONFIG);
  assign pin_marker   = (pin_type == WORD_MARKER);
  assign col_last     = (pin_col == last_col);
  assign last_vector  = col_last && (pin_row == last_row);
  assign next_to_last = (pin_col == last_col - 8'd1) && (pin_row == last_row);
  assign next_is_last = counted ? next_to_last : last_vector;

  always_comb begin
    phase_next = phase;
    case (phase)
      T_HOLD:    if (release_hold) phase_next = T_MARK;
      T_MARK: begin
        if (pin_fire && pin_marker) phase_next = T_CONFIG;
        else if (bist_pending)      phase_next = T_HOLD;
      end
      T_CONFIG:  if (pin_fire && !pin_config) phase_next = T_OPENING;
      T_OPENING: if (opened) phase_next = T_VECTOR;
      T_VECTOR:  if (pin_fire && pin_vector && next_is_last) phase_next = T_HOLD;
      default:   phase_next = T_HOLD;
    endcase
  end

  always_comb begin
    case (phase)
      T_HOLD:    pin_allow = release_hold;
      T_MARK:    pin_allow = !bist_pending || (pin_fire && pin_marker);
      T_CONFIG:  pin_allow = !(pin_fire && !pin_config);
      T_OPENING: pin_allow = opened;
      T_VECTOR:  pin_allow = !(pin_fire && pin_vector && next_is_last);
      default:   pin_allow = 1'b0;
    endcase
  end

  // every word of the configuration and vector phases is kept and sorted at the head
  assign pin_store = (phase == T_CONFIG) || (phase == T_VECTOR);

  always_comb begin
    if (phase == T_CONFIG) pin_class = pin_config ? CLASS_CONFIG :
                                       pin_vector ? CLASS_OPEN_VECTOR : CLASS_OPEN;
    else                   pin_class = pin_vector ? CLASS_VECTOR : CLASS_DROP;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= T_HOLD;
      counted <= 1'b0;
      pin_col <= 8'd0;
      pin_row <= 8'd0;
    end else begin
      phase   <= phase_next;
      counted <= pin_fire && pin_vector && (phase == T_CONFIG || phase == T_VECTOR);
      if (phase == T_CONFIG) begin
        pin_col <= 8'd0;
        pin_row <= 8'd0;
      end else if (counted) begin
        pin_col <= col_last ? 8'd0 : pin_col + 8'd1;
        pin_row <= col_last ? pin_row + 8'd1 : pin_row;
      end
    end
  end

  cme_port_skid #(.WIDTH(30)) u_pins (
    .clk        (clk),
    .data_clk   (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .in_valid   (tvec_valid),
    .in_ready   (tvec_ready),
    .in_data    ({pin_class, tvec_data[29:27], tvec_data[23:0]}),
    .in_fire    (pin_fire),
    .allow_next (pin_allow),
    .store      (pin_store),
    .out_valid  (head_valid),
    .out_ready  (head_ready),
    .out_data   (head),
    .empty      (head_empty)
  );

  // HEAD OF STREAM
  logic [2:0]  head_class;
  logic [2:0]  head_target;
  logic [3:0]  head_addr;
  logic [15:0] head_value;
  logic        head_is_vector;
  logic        head_is_open;
  logic        drained;

  assign head_class     = head[29:27];
  assign head_target    = head[26:24];
  assign head_addr      = head[19:16];
  assign head_value     = head[15:0];
  assign head_is_vector = (head_class == CLASS_VECTOR) || (head_class == CLASS_OPEN_VECTOR);
  assign head_is_open   = (head_class == CLASS_OPEN) || (head_class == CLASS_OPEN_VECTOR);

  assign vector_valid = head_valid && head_is_vector && (state == F_RUN) && !field_bypass;
  assign vector_data  = head[23:0];

  always_comb begin
    head_ready = 1'b0;
    if (head_valid) begin
      if (state == F_IDLE) head_ready = !head_is_open;
      if (state == F_RUN)  head_ready = field_bypass || !head_is_vector || vector_ready;
    end
  end

  assign drained = pixel_done && coarse_done && (phase == T_HOLD) && head_empty &&
                   (field_bypass || merge_done);

  assign release_hold = (state == F_IDLE) && (bist_state == B_IDLE) && !bist_pending;

  // FIELD SEQUENCE
  logic run_next;
  logic clear_next;
  logic bist_clock_next;

  always_comb begin
    run_next   = eng_active;
    clear_next = 1'b0;
    case (state)
      F_IDLE:  clear_next = head_valid && head_is_open && !bypass;
      F_CLEAR: run_next   = !field_bypass;
      F_RUN:   if (drained) run_next = 1'b0;
      default: ;
    endcase
  end

  assign bist_clock_next = (bist_state != B_IDLE) ||
                           (bist_pending && state == F_IDLE && phase == T_HOLD);

  // Every root clock runs through reset. The controller's bist_enable flop has no reset and
  // clears only on an edge in reset, and the SRAMs must see a quiet edge on each side of that
  // change. The data-path clocks run too, so that a register behind a gate is reset on an edge
  // even when the synchronized reset shows no falling edge, as after a random power-up state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= F_IDLE;
      field_bypass  <= 1'b0;
      field_open    <= 1'b0;
      opened        <= 1'b0;
      clear         <= 1'b0;
      eng_active    <= 1'b0;
      data_clock_en <= 1'b1;
      sram_clock_en <= 1'b1;
      bist_clock_en <= 1'b1;
    end else begin
      field_open    <= 1'b0;
      opened        <= 1'b0;
      clear         <= clear_next;
      eng_active    <= run_next;
      data_clock_en <= run_next | clear_next;
      sram_clock_en <= run_next | clear_next | bist_clock_next;
      bist_clock_en <= bist_clock_next;
      case (state)
        F_IDLE: begin
          if (head_valid && head_is_open) begin
            field_bypass <= bypass;
            state        <= F_CLEAR;
          end
        end
        F_CLEAR:        state <= F_START;
        F_START:        state <= F_WRITE_BLOCKS;
        F_WRITE_BLOCKS: state <= F_WRITE_START;
        F_WRITE_START: begin
          state      <= F_RUN;
          field_open <= 1'b1;
          opened     <= 1'b1;
        end
        F_RUN:   if (drained) state <= F_IDLE;
        default: state <= F_IDLE;
      endcase
    end
  end

  // REGISTER WRITES
  logic head_config;
  logic engine_write;

  assign head_config  = head_valid && (state == F_IDLE) && (head_class == CLASS_CONFIG);
  assign engine_write = head_config && (head_addr <= 4'd8) &&
                        ((head_target <= 3'd4));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_blocks <= 6'd60;
      block_rows    <= 8'd135;
      bypass        <= 1'b0;
    end else if (head_config && head_target == 3'd7) begin
      case (head_addr)
        4'd0:    stripe_blocks <= head_value[5:0];
        4'd1:    block_rows    <= head_value[7:0];
        4'd2:    bypass        <= head_value[0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
    end else begin
      cfg_valid <= '0;
      for (int e = 0; e < 4; e++) begin
        if (state == F_WRITE_BLOCKS) begin
          cfg_valid[e] <= 1'b1;
          cfg_addr[e]  <= 4'd9;
          cfg_data[e]  <= {10'd0, stripe_blocks};
        end else if (state == F_WRITE_START) begin
          cfg_valid[e] <= 1'b1;
          cfg_addr[e]  <= 4'd15;
          cfg_data[e]  <= 16'(e);
        end else if (engine_write && (head_target == 3'd4 || head_target == 3'(e))) begin
          cfg_valid[e] <= 1'b1;
          cfg_addr[e]  <= head_addr;
          cfg_data[e]  <= head_value;
        end
      end
    end
  end

  // DERIVED SIZES
  logic [6:0]  blocks_plus8;
  assign blocks_plus8 = {1'b0, stripe_blocks} + 7'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_last     <= 6'd59;
      stripe_start1   <= 8'd60;
      stripe_start2   <= 8'd120;
      stripe_start3   <= 8'd180;
      last_col        <= 8'd239;
      last_row        <= 8'd134;
      coarse_last_col <= 7'd119;
      coarse_last_row <= 7'd67;
      row_beats_last  <= 13'd5439;
      row_groups_last <= 11'd1359;
    end else begin
      stripe_last     <= stripe_blocks - 6'd1;
      stripe_start1   <= {2'd0, stripe_blocks};
      stripe_start2   <= {1'b0, stripe_blocks, 1'b0};
      stripe_start3   <= {1'b0, stripe_blocks, 1'b0} + {2'd0, stripe_blocks};
      last_col        <= {stripe_blocks, 2'b00} - 8'd1;
      last_row        <= block_rows - 8'd1;
      coarse_last_col <= {stripe_blocks, 1'b0} - 7'd1;
      coarse_last_row <= 7'((block_rows - 8'd1) >> 1);
      row_beats_last  <= {blocks_plus8, 6'd0} + {2'd0, blocks_plus8, 4'd0} - 13'd1;
      row_groups_last <= {blocks_plus8, 4'd0} + {2'd0, blocks_plus8, 2'd0} - 11'd1;
    end
  end

  // BIST REQUEST
  // The edge detector's copy has no reset, so it follows the run bit through a core reset
  // and a release with run high shows no edge.
  logic       run_seen;
  logic [3:0] settle_count;
  logic [1:0] tail_count;
  logic [3:0] eng_done_q;
  logic [3:0] eng_fail_q;

  always_ff @(posedge clk) run_seen <= run_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state   <= B_IDLE;
      bist_pending <= 1'b0;
      mbist_start  <= 1'b0;
      settle_count <= 4'd0;
      tail_count   <= 2'd0;
      eng_done_q   <= 4'd0;
      eng_fail_q   <= 4'd0;
      mbist_status <= 10'd0;
    end else begin
      eng_done_q   <= eng_done;
      eng_fail_q   <= eng_fail;
      mbist_status <= {eng_fail_q, top_fail, eng_done_q, top_done};
      mbist_start  <= 1'b0;
      if (run_sync && !run_seen) bist_pending <= 1'b1;
      case (bist_state)
        B_IDLE: begin
          if (bist_pending && state == F_IDLE && phase == T_HOLD) begin
            bist_state   <= B_PREPARE;
            bist_pending <= run_sync && !run_seen;
          end
        end
        B_PREPARE: begin
          bist_state  <= B_PULSE;
          mbist_start <= 1'b1;
        end
        B_PULSE: begin
          bist_state   <= B_SETTLE;
          settle_count <= 4'd0;
        end
        B_SETTLE: begin
          // done of the last run is still visible for a few cycles after the start
          settle_count <= settle_count + 4'd1;
          if (settle_count == 4'd15) bist_state <= B_COLLECT;
        end
        B_COLLECT: begin
          if (top_done && (&eng_done_q)) begin
            bist_state <= B_TAIL;
            tail_count <= 2'd0;
          end
        end
        B_TAIL: begin
          tail_count <= tail_count + 2'd1;
          if (tail_count == 2'd3) bist_state <= B_IDLE;
        end
        default: bist_state <= B_IDLE;
      endcase
    end
  end

  assign bist_busy = (bist_state != B_IDLE);

endmodule
