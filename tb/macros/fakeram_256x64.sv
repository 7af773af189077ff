// ----------------------------------------------------------------------------
// fakeram_256x64.sv  Simulation model of the 256x64 single-port macro
// ----------------------------------------------------------------------------
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // --------------------------------------------------------------------------
  // Planted fault: +mbist_stuck=u_bankN.INSTANCE holds row 3 bit 5 at 1,
  // +mbist_stuck=u_bank.INSTANCE in every bank
  // --------------------------------------------------------------------------
  localparam logic [7:0]  STUCK_ROW  = 8'd3;
  localparam logic [63:0] STUCK_BITS = 64'h0000_0000_0000_0020;

  logic [63:0] mem [256];
  logic        stuck;

  function automatic logic holds(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string target;
    string path;
    int    dot;

    stuck = 1'b0;
    path  = $sformatf("%m");
    if ($value$plusargs("mbist_stuck=%s", target)) begin
      dot = -1;
      for (int i = 0; i < target.len(); i++) begin
        if (target[i] == ".") begin
          dot = i;
        end
      end
      // A flattened netlist renames the instance (u_u_sig_ram0.u_macro), so
      // both parts are matched as plain substrings of the path.
      if (dot > 0) begin
        stuck = holds(path, target.substr(0, dot - 1)) &&
                holds(path, target.substr(dot + 1, target.len() - 1));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-first port; a write replaces the row
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | ((stuck && addr_in == STUCK_ROW) ? STUCK_BITS : 64'd0);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
