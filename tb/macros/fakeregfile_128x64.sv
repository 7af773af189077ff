// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv  Simulation model of the 128x64 two-port macro
// ----------------------------------------------------------------------------
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // --------------------------------------------------------------------------
  // Planted fault: +mbist_stuck=u_bankN.INSTANCE holds row 3 bit 5 at 1,
  // +mbist_stuck=u_bank.INSTANCE in every bank
  // --------------------------------------------------------------------------
  localparam logic [6:0]  STUCK_ROW  = 7'd3;
  localparam logic [63:0] STUCK_BITS = 64'h0000_0000_0000_0020;

  logic [63:0] mem [128];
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
  // Read port: a read and a write of one row at one edge return the old row
  // --------------------------------------------------------------------------
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | ((stuck && raddr_in == STUCK_ROW) ? STUCK_BITS : 64'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Write port with a bit mask (1 = write that bit)
  // --------------------------------------------------------------------------
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
