// March C- controller for a group of SRAMs that share one BIST port.
module cm_mbist #(
  parameter int COUNT    = 4,
  parameter int WIDTH    = 64,
  parameter bit CAPTURED = 1'b0           // read_data already comes from registers at the macro pins
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   active,
  output logic                   done,
  output logic                   fail,
  output logic                   bist_enable,
  output logic                   bist_mem_enable,
  output logic                   bist_write_enable,
  output logic                   bist_read_enable,
  output logic [7:0]             bist_addr,
  output logic [WIDTH-1:0]       bist_write_data,
  output logic [WIDTH-1:0]       bist_bit_mask,
  input  logic [COUNT*WIDTH-1:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,     // waiting for start
    SETTLE,   // owners take their functional enables down
    ENTER,    // bist_enable just rose, no access yet
    MARCH,    // one access every cycle
    DRAIN,    // last read word registered, bist_enable falls
    LEAVE     // last word compared into fail, owners still held off
  } state_t;

  state_t      state;
  logic        pause;     // second cycle of SETTLE and LEAVE
  logic [2:0]  element;   // march element 0 to 5
  logic        second;    // second access of a two-access element
  logic        check;     // a read was sampled at the last edge
  logic        expect_one;

  // CURRENT ACCESS
  logic write_access;
  logic read_value;
  logic write_value;
  logic descending;
  logic two_access;
  logic last_address;
  logic last_access;

  assign write_access = (element == 3'd0) || second;
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign write_value  = (element == 3'd1) || (element == 3'd3);
  assign descending   = element >= 3'd3;
  assign two_access   = (element != 3'd0) && (element != 3'd5);
  assign last_address = descending ? (bist_addr == 8'd0) : (bist_addr == 8'hFF);
  assign last_access  = (element == 3'd5) && last_address;

  assign bist_write_enable = bist_mem_enable && write_access;
  assign bist_read_enable  = bist_mem_enable && !write_access;
  assign bist_write_data   = {WIDTH{write_value}};
  assign bist_bit_mask     = {WIDTH{1'b1}};

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      pause           <= 1'b0;
      active          <= 1'b0;
      done            <= 1'b0;
      bist_mem_enable <= 1'b0;
      element         <= 3'd0;
      second          <= 1'b0;
      bist_addr       <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state   <= SETTLE;
            pause   <= 1'b1;
            active  <= 1'b1;
            done    <= 1'b0;
            element <= 3'd0;
            second  <= 1'b0;
            bist_addr <= 8'd0;
          end
        end

        // Two cycles here let an owner register its functional enable
        // once behind active and still be quiet before bist_enable rises.
        SETTLE: begin
          pause <= 1'b0;
          if (!pause) begin
            state <= ENTER;
          end
        end

        ENTER: begin
          state           <= MARCH;
          bist_mem_enable <= 1'b1;
        end

        MARCH: begin
          if (last_access) begin
            state           <= DRAIN;
            bist_mem_enable <= 1'b0;
          end else if (two_access && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (last_address) begin
              element   <= element + 3'd1;
              bist_addr <= (element >= 3'd2) ? 8'hFF : 8'd0;
            end else if (descending) begin
              bist_addr <= bist_addr - 8'd1;
            end else begin
              bist_addr <= bist_addr + 8'd1;
            end
          end
        end

        DRAIN: begin
          state <= LEAVE;
          pause <= 1'b1;
        end

        LEAVE: begin
          pause <= 1'b0;
          if (!pause) begin
            state  <= IDLE;
            active <= 1'b0;
            done   <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // BIST ENABLE
  // This flop has no reset of its own. It clears at the first edge in reset,
  // where state is already IDLE, one cycle behind the access enables, so a reset
  // in mid-run still leaves a quiet cycle on both sides of the switch.
  always_ff @(posedge clk) begin
    if (state == IDLE || state == DRAIN) begin
      bist_enable <= 1'b0;
    end else if (state == SETTLE && !pause) begin
      bist_enable <= 1'b1;
    end
  end

  // READ COMPARE
  // Clock-to-output of the macros takes most of the period, so the read word is registered
  // straight from the macro outputs and compared in the next cycle. The compare and the gather
  // into fail then have a whole cycle from registers. An owner that already captures its reads
  // at the pins passes them in with CAPTURED set, and they are compared as they are.
  logic [COUNT*WIDTH-1:0] read_word;
  logic                   compare;      // read_word holds a read
  logic                   compare_one;

  if (CAPTURED) begin : g_captured
    assign read_word = read_data;
  end else begin : g_capture
    always_ff @(posedge clk) begin
      read_word <= read_data;
    end
  end

  // An unknown read word leaves fail unknown rather than passing it. Fail
  // settles a cycle before done rises, so a reader in another clock domain
  // that sees done also sees the final fail.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check       <= 1'b0;
      expect_one  <= 1'b0;
      compare     <= 1'b0;
      compare_one <= 1'b0;
      fail        <= 1'b0;
    end else begin
      check       <= bist_read_enable;
      expect_one  <= read_value;
      compare     <= check;
      compare_one <= expect_one;
      if (state == IDLE && start) begin
        fail <= 1'b0;
      end else if (compare) begin
        fail <= fail | (|(read_word ^ {COUNT*WIDTH{compare_one}}));
      end
    end
  end

  // ASSERTIONS
  // None is checked while rst_n is low. From power-up the registers hold no defined value
  // until the reset has acted, and bist_enable none until the first edge in reset.
  bist_switch_quiet : assert property (
    @(posedge clk) disable iff (!rst_n)
    !$isunknown($past(bist_enable)) && $changed(bist_enable)
      |-> !bist_mem_enable && !$past(bist_mem_enable)
  );

  bist_switch_in_run : assert property (
    @(posedge clk) disable iff (!rst_n)
    $changed(bist_enable) && state != IDLE |-> active && $past(active)
  );

  access_needs_enable : assert property (
    @(posedge clk) disable iff (!rst_n)
    bist_mem_enable |-> bist_enable && active
  );

endmodule
