// ----------------------------------------------------------------------------
// lenham_pred_merge.sv  Bank prediction registers and port merge
// ----------------------------------------------------------------------------
module lenham_pred_merge (
  input  logic            mesh_clk,
  input  logic            mesh_rst_n,

  // Bank prediction outputs
  input  logic [3:0]      bank_prd_valid,
  input  logic [3:0][5:0] bank_prd_tag,
  input  logic [3:0][1:0] bank_prd_code,

  // Home-node prediction port
  output logic            pred_valid,
  output logic [5:0]      pred_tag,
  output logic [1:0]      pred_code
);

  logic [3:0]      prd_valid_q;
  logic [3:0][5:0] prd_tag_q;
  logic [3:0][1:0] prd_code_q;

  logic            merge_valid;
  logic [5:0]      merge_tag;
  logic [1:0]      merge_code;

  logic            pred_valid_q;
  logic [5:0]      pred_tag_q;
  logic [1:0]      pred_code_q;

  // ---------------------------------------------------------------------------
  // Spine-side prediction registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      prd_valid_q <= '0;
    end else begin
      prd_valid_q <= bank_prd_valid;
    end
  end

  always_ff @(posedge mesh_clk) begin
    prd_tag_q  <= bank_prd_tag;
    prd_code_q <= bank_prd_code;
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------
  // Banks have equal latency, so at most one bank is valid in a cycle.
  always_comb begin
    merge_valid = 1'b0;
    merge_tag   = 6'd0;
    merge_code  = 2'd0;
    for (int b = 0; b < 4; b++) begin
      merge_valid = merge_valid | prd_valid_q[b];
      merge_tag   = merge_tag   | (prd_tag_q[b]  & {6{prd_valid_q[b]}});
      merge_code  = merge_code  | (prd_code_q[b] & {2{prd_valid_q[b]}});
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      pred_valid_q <= 1'b0;
    end else begin
      pred_valid_q <= merge_valid;
    end
  end

  always_ff @(posedge mesh_clk) begin
    pred_tag_q  <= merge_tag;
    pred_code_q <= merge_code;
  end

  assign pred_valid = pred_valid_q;
  assign pred_tag   = pred_tag_q;
  assign pred_code  = pred_code_q;

endmodule
