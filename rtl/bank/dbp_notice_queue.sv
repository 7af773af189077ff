// ----------------------------------------------------------------------------
// dbp_notice_queue.sv  Pending-update queue of the bank
// ----------------------------------------------------------------------------
module dbp_notice_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 49
) (
  input  logic             mesh_clk,
  input  logic             mesh_rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entry_q [DEPTH];
  logic [PTR_W-1:0]   head_q;
  logic [PTR_W-1:0]   tail_q;
  logic [COUNT_W-1:0] count_q;

  // pointers wrap at DEPTH, which need not be a power of two
  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return ptr == PTR_W'(DEPTH - 1) ? '0 : ptr + PTR_W'(1);
  endfunction

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      head_q  <= '0;
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= next_ptr(tail_q);
      end
      if (pop) begin
        head_q <= next_ptr(head_q);
      end
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (push) begin
      entry_q[tail_q] <= push_data;
    end
  end

  assign head_valid = count_q != '0;
  assign head_data  = entry_q[head_q];

endmodule
