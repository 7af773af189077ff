// ----------------------------------------------------------------------------
// dbp_sync.sv  Two-flop synchroniser of one bit
// ----------------------------------------------------------------------------
module dbp_sync (
  input  logic mesh_clk,
  input  logic mesh_rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= async_in;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  assign sync_out = sync_stage2_q;

endmodule
