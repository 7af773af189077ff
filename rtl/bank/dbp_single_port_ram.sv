// ----------------------------------------------------------------------------
// dbp_single_port_ram.sv  256x64 macro with collar, scan hold-off, read register
// ----------------------------------------------------------------------------
module dbp_single_port_ram (
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,

  // functional access
  input  logic        func_enable,
  input  logic        func_write,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,

  // memory test access
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,

  // read data, shared by function and test
  output logic [63:0] rd_q,

  // test
  input  logic        tst_scan_mode,
  input  logic        tst_scan_en
);

  // --------------------------------------------------------------------------
  // Collar and scan hold-off
  // --------------------------------------------------------------------------
  logic        hold_off;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  assign hold_off     = tst_scan_mode | tst_scan_en;
  assign macro_enable = (bist_select ? bist_enable : func_enable) & ~hold_off;
  assign macro_write  = (bist_select ? bist_write  : func_write)  & ~hold_off;
  assign macro_addr   =  bist_select ? bist_addr   : func_addr;
  assign macro_wdata  =  bist_select ? bist_wdata  : func_wdata;

  fakeram_256x64 u_macro (
    .clk     (mesh_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // --------------------------------------------------------------------------
  // Read-data register, loaded in the cycle after a read
  // --------------------------------------------------------------------------
  logic read_q;
  logic rd_clk;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= macro_enable & ~macro_write;
    end
  end

  dbp_clock_gate u_rd_gate (
    .clk_in      (mesh_clk),
    .enable      (read_q),
    .test_enable (tst_scan_en),
    .clk_out     (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_q <= macro_rdata;
  end

endmodule
