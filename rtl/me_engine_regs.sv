// Configuration registers and the port registers that stay on the ungated clock.
module me_engine_regs (
  input  logic        clk,
  input  logic        rst_n,

  // PINS
  input  logic        eng_active,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail,

  // BIST CONTROLLER
  output logic        bist_start,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_fail,

  // TO THE GATED CORE
  output logic        active,
  output logic        gate_enable,
  output logic        start_write,      // the field-start write, one cycle ahead of field_start
  output logic        field_start,
  output logic [79:0] penalty,
  output logic [5:0]  blocks,
  output logic [15:0] lfsr_load
);

  logic        active_hold;
  logic        cfg_valid_q;
  logic [3:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;
  logic [15:0] seed;
  logic [1:0]  stripe;
  logic [15:0] seed_mix;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      active_hold <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_addr_q  <= '0;
      cfg_data_q  <= '0;
      bist_start  <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
    end else begin
      active      <= eng_active;
      active_hold <= active;
      cfg_valid_q <= cfg_valid;
      cfg_addr_q  <= cfg_addr;
      cfg_data_q  <= cfg_data;
      bist_start  <= mbist_start;
      mbist_done  <= bist_done;
      mbist_fail  <= bist_fail;
    end
  end

  // The gate stays open one cycle after eng_active falls, so the gated port
  // registers can drop their readies before their clock stops.
  assign gate_enable = active | active_hold | bist_active;

  // ENGINE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      penalty <= '0;
      seed    <= 16'hACE1;
      blocks  <= 6'd60;
      stripe  <= 2'd0;
    end else if (cfg_valid_q) begin
      case (cfg_addr_q)
        // Constant slices only, because a variable part-select write becomes a negative shift in
        // the synthesized netlist, which some simulators read wrongly.
        4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7:
          for (int index = 0; index < 8; index++) begin
            if (cfg_addr_q[2:0] == 3'(index)) penalty[10*index +: 10] <= cfg_data_q[9:0];
          end
        4'd8:    seed   <= cfg_data_q;
        4'd9:    blocks <= cfg_data_q[5:0];
        4'd15:   stripe <= cfg_data_q[1:0];
        default: ;
      endcase
    end
  end

  // FIELD START
  // The request is held until a gated clock edge has seen it, because the
  // write may arrive while the engine is stopped at its root gate.
  assign start_write = cfg_valid_q && cfg_addr_q == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_start <= 1'b0;
    end else if (start_write) begin
      field_start <= 1'b1;
    end else if (gate_enable) begin
      field_start <= 1'b0;
    end
  end

  assign seed_mix  = seed ^ {stripe, 14'd0};
  assign lfsr_load = (seed_mix == 16'd0) ? 16'd1 : seed_mix;

endmodule
