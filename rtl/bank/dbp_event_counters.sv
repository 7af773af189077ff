// ----------------------------------------------------------------------------
// dbp_event_counters.sv  Bank event counters, 32-bit, wrapping
// ----------------------------------------------------------------------------
module dbp_event_counters #(
  parameter int COUNT = 9
) (
  input  logic             mesh_clk,
  input  logic             mesh_rst_n,

  input  logic [COUNT-1:0] event_pulse,
  input  logic [3:0]       read_sel,
  output logic [31:0]      read_value
);

  logic [31:0] count_q [COUNT];

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      for (int k = 0; k < COUNT; k++) begin
        count_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < COUNT; k++) begin
        if (event_pulse[k]) begin
          count_q[k] <= count_q[k] + 32'd1;
        end
      end
    end
  end

  always_comb begin
    read_value = '0;
    for (int k = 0; k < COUNT; k++) begin
      if (read_sel == 4'(k)) begin
        read_value = count_q[k];
      end
    end
  end

endmodule
