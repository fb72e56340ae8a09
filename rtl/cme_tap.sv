// IEEE 1149.1 test access port with the BIST control and status registers.
module cme_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       mbist_run,
  input  logic [9:0] mbist_status
);

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE          = 32'h0CE9_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;   // shared by every data register, tdo end at bit 0
  logic [9:0]  status_sync;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
        default:    ;
      endcase
    end
  end

  // The instruction and run update on the falling edge of tck in Update-IR and
  // Update-DR, as IEEE 1149.1 asks.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // STATUS SYNCHRONIZER
  cm_sync2 #(
    .WIDTH (10),
    .RESET (1'b1)
  ) u_status_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (mbist_status),
    .sync_out (status_sync)
  );

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (ir)
            IR_IDCODE:       dr_shift <= IDCODE;
            IR_MBIST_CTRL:   dr_shift <= {31'd0, mbist_run};
            IR_MBIST_STATUS: dr_shift <= {22'd0, status_sync};
            default:         dr_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          case (ir)
            IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
            IR_MBIST_STATUS: dr_shift <= {22'd0, tdi, dr_shift[9:1]};
            default:         dr_shift <= {31'd0, tdi};
          endcase
        end
        default: ;
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      mbist_run <= dr_shift[0];
    end
  end

  // TEST DATA OUTPUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      case (state)
        SHIFT_DR: tdo <= dr_shift[0];
        SHIFT_IR: tdo <= ir_shift[0];
        default:  tdo <= 1'b0;
      endcase
    end
  end

endmodule
