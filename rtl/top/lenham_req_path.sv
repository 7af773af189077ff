// ----------------------------------------------------------------------------
// lenham_req_path.sv  Request port, hash, bank steer and starvation guard
// ----------------------------------------------------------------------------
module lenham_req_path (
  input  logic             mesh_clk,
  input  logic             mesh_rst_n,
  input  logic             tst_scan_en,

  // Home-node request port
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [39:6]      req_addr,
  input  logic [15:0]      req_pc,
  input  logic [5:0]       req_tag,

  // Spine-side bank request registers
  output logic [3:0]       bank_req_valid,
  output logic [3:0][11:0] bank_req_sig,
  output logic [3:0][5:0]  bank_req_tag,
  output logic [3:0][24:0] bank_req_key,

  // Starvation flags from the banks
  input  logic [3:0]       bank_starve,

  // Control
  input  logic             traffic_open,
  output logic             guard_event
);

  // Hold lowers req_ready for two cycles; the ignore window then covers the
  // round trip until a served bank's starve flag has fallen at the spine.
  localparam int GUARD_HOLD   = 2;
  localparam int GUARD_IGNORE = 5;
  localparam int GUARD_LENGTH = GUARD_HOLD + GUARD_IGNORE;

  logic             req_ready_q;
  logic             req_accept;

  logic             in_valid_q;
  logic [39:6]      in_addr_q;
  logic [15:0]      in_pc_q;
  logic [5:0]       in_tag_q;

  logic [11:0]      in_sig;
  logic [24:0]      in_key;
  logic [3:0]       steer;

  logic [3:0]       bank_valid_q;
  logic [3:0][11:0] bank_sig_q;
  logic [3:0][5:0]  bank_tag_q;
  logic [3:0][24:0] bank_key_q;
  logic             bank_data_clk;

  logic [3:0]       starve_q;
  logic [2:0]       guard_phase_q;
  logic [2:0]       guard_phase_d;
  logic             guard_trigger;
  logic             guard_hold_d;

  // ---------------------------------------------------------------------------
  // Port register at acceptance
  // ---------------------------------------------------------------------------
  assign req_accept = req_valid & req_ready_q;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= req_accept;
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (req_accept) begin
      in_addr_q <= req_addr;
      in_pc_q   <= req_pc;
      in_tag_q  <= req_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Hash and steer into the bank registers
  // ---------------------------------------------------------------------------
  lenham_hash u_hash (
    .hash_line (in_addr_q[39:8]),
    .hash_pc   (in_pc_q),
    .hash_sig  (in_sig),
    .hash_key  (in_key)
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      steer[b] = in_valid_q && (in_addr_q[7:6] == 2'(b));
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      bank_valid_q <= '0;
    end else begin
      bank_valid_q <= steer;
    end
  end

  // The bank-port data registers are clocked only in the cycle after an
  // acceptance.
  dbp_clock_gate u_data_gate (
    .clk_in      (mesh_clk),
    .enable      (in_valid_q),
    .test_enable (tst_scan_en),
    .clk_out     (bank_data_clk)
  );

  always_ff @(posedge bank_data_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (steer[b]) begin
        bank_sig_q[b] <= in_sig;
        bank_tag_q[b] <= in_tag_q;
        bank_key_q[b] <= in_key;
      end
    end
  end

  assign bank_req_valid = bank_valid_q;
  assign bank_req_sig   = bank_sig_q;
  assign bank_req_tag   = bank_tag_q;
  assign bank_req_key   = bank_key_q;

  // ---------------------------------------------------------------------------
  // Starvation guard
  // ---------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      starve_q <= '0;
    end else begin
      starve_q <= bank_starve;
    end
  end

  assign guard_trigger = traffic_open && (guard_phase_q == 3'd0) && (|starve_q);

  always_comb begin
    if (guard_trigger) begin
      guard_phase_d = 3'(GUARD_LENGTH);
    end else if (guard_phase_q != 3'd0) begin
      guard_phase_d = guard_phase_q - 3'd1;
    end else begin
      guard_phase_d = 3'd0;
    end
  end

  assign guard_hold_d = (guard_phase_d > 3'(GUARD_IGNORE));

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      guard_phase_q <= 3'd0;
    end else begin
      guard_phase_q <= guard_phase_d;
    end
  end

  assign guard_event = guard_trigger;

  // ---------------------------------------------------------------------------
  // Ready register
  // ---------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= traffic_open && !guard_hold_d;
    end
  end

  assign req_ready = req_ready_q;

endmodule
