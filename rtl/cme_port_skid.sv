// Two-entry input stage at a stream's pins, with a registered ready.
module cme_port_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             data_clk,    // clocks the data registers only
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_fire,
  input  logic             allow_next,  // owner takes more words after this cycle
  input  logic             store,       // keep the word taken in this cycle
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty
);

  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;
  logic             ready_q;

  assign in_fire  = in_valid & ready_q;
  assign in_ready = ready_q;
  assign push     = in_fire & store;
  assign pop      = out_ready & (count != 2'd0);

  // The pins only select between two precomputed space checks.
  logic [1:0] count_kept;
  logic       space_if_push;
  logic       space_if_none;

  assign count_kept    = count - {1'b0, pop};
  assign count_next    = count_kept + {1'b0, push};
  assign space_if_push = (count_kept == 2'd0);
  assign space_if_none = (count_kept != 2'd2);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      count   <= count_next;
      ready_q <= allow_next && (push ? space_if_push : space_if_none);
      if (push) write_ptr <= ~write_ptr;
      if (pop)  read_ptr  <= ~read_ptr;
    end
  end

  // DATA
  logic entry0_clk;
  logic entry1_clk;

  cm_clock_gate u_gate_entry0 (
    .clk (data_clk), .enable (push && !write_ptr), .test_enable (test_enable), .gated_clk (entry0_clk)
  );

  cm_clock_gate u_gate_entry1 (
    .clk (data_clk), .enable (push && write_ptr), .test_enable (test_enable), .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry0_clk or negedge rst_n) begin
    if (!rst_n) entry0 <= '0;
    else        entry0 <= in_data;
  end

  always_ff @(posedge entry1_clk or negedge rst_n) begin
    if (!rst_n) entry1 <= '0;
    else        entry1 <= in_data;
  end

  assign out_valid = (count != 2'd0);
  assign out_data  = read_ptr ? entry1 : entry0;
  assign empty     = (count == 2'd0);

endmodule
