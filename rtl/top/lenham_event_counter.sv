// ----------------------------------------------------------------------------
// lenham_event_counter.sv  Clock-gated event counter
// ----------------------------------------------------------------------------
module lenham_event_counter #(
  parameter int WIDTH    = 32,
  parameter bit SATURATE = 1'b0
) (
  input  logic             mesh_clk,
  input  logic             mesh_rst_n,
  input  logic             tst_scan_en,
  input  logic             count_event,
  output logic [WIDTH-1:0] count_value
);

  logic             count_inc_q;
  logic             gate_enable_q;
  logic             count_clk;
  logic [WIDTH-1:0] count_q;
  logic             count_full;

  // ---------------------------------------------------------------------------
  // Event and gate enable
  // ---------------------------------------------------------------------------
  // The gate enable is held high through reset so that the gated counter sees
  // the synchronous reset; the separate increment flag keeps the first edge
  // after reset from counting.
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      count_inc_q   <= 1'b0;
      gate_enable_q <= 1'b1;
    end else begin
      count_inc_q   <= count_event;
      gate_enable_q <= count_event;
    end
  end

  dbp_clock_gate u_count_gate (
    .clk_in      (mesh_clk),
    .enable      (gate_enable_q),
    .test_enable (tst_scan_en),
    .clk_out     (count_clk)
  );

  // ---------------------------------------------------------------------------
  // Counter
  // ---------------------------------------------------------------------------
  assign count_full = SATURATE && (&count_q);

  always_ff @(posedge count_clk) begin
    if (!mesh_rst_n) begin
      count_q <= '0;
    end else if (count_inc_q && !count_full) begin
      count_q <= count_q + 1'b1;
    end
  end

  assign count_value = count_q;

endmodule
