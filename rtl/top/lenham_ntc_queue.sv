// ----------------------------------------------------------------------------
// lenham_ntc_queue.sv  Notice ingress queue with gated entries
// ----------------------------------------------------------------------------
module lenham_ntc_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 52
) (
  input  logic             mesh_clk,
  input  logic             mesh_rst_n,
  input  logic             tst_scan_en,

  // Write side
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_drop,

  // Read side
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_WIDTH   = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [PTR_WIDTH-1:0]        wr_ptr_q;
  logic [PTR_WIDTH-1:0]        rd_ptr_q;
  logic [COUNT_WIDTH-1:0]      count_q;
  logic                        full;
  logic                        push_accept;
  logic                        entry_clk;

  assign full        = (count_q == COUNT_WIDTH'(DEPTH));
  assign push_accept = push_valid && !full;
  assign push_drop   = push_valid && full;

  // ---------------------------------------------------------------------------
  // Pointers and fill count
  // ---------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q  <= '0;
    end else begin
      if (push_accept) begin
        wr_ptr_q <= (wr_ptr_q == PTR_WIDTH'(DEPTH - 1)) ? '0 : wr_ptr_q + 1'b1;
      end

      if (pop) begin
        rd_ptr_q <= (rd_ptr_q == PTR_WIDTH'(DEPTH - 1)) ? '0 : rd_ptr_q + 1'b1;
      end

      count_q <= count_q + COUNT_WIDTH'(push_accept) - COUNT_WIDTH'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  dbp_clock_gate u_entry_gate (
    .clk_in      (mesh_clk),
    .enable      (push_valid),
    .test_enable (tst_scan_en),
    .clk_out     (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_accept && (wr_ptr_q == PTR_WIDTH'(i))) begin
        entry_q[i] <= push_data;
      end
    end
  end

  assign head_valid = (count_q != '0);
  assign head_data  = entry_q[rd_ptr_q];

endmodule
