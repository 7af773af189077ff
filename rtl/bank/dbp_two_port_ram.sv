// ----------------------------------------------------------------------------
// dbp_two_port_ram.sv  128x64 macro with collar, scan hold-off, read register
// ----------------------------------------------------------------------------
module dbp_two_port_ram (
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,

  // functional access
  input  logic        func_read,
  input  logic [6:0]  func_raddr,
  input  logic        func_write,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic [63:0] func_wmask,

  // memory test access
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,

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
  logic        macro_read;
  logic        macro_write;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;

  assign hold_off    = tst_scan_mode | tst_scan_en;
  assign macro_read  = (bist_select ? (bist_enable & ~bist_write) : func_read)  & ~hold_off;
  assign macro_write = (bist_select ? (bist_enable &  bist_write) : func_write) & ~hold_off;
  assign macro_raddr =  bist_select ? bist_addr  : func_raddr;
  assign macro_waddr =  bist_select ? bist_addr  : func_waddr;
  assign macro_wdata =  bist_select ? bist_wdata : func_wdata;
  assign macro_wmask =  bist_select ? bist_wmask : func_wmask;

  fakeregfile_128x64 u_macro (
    .rclk      (mesh_clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (mesh_clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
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
      read_q <= macro_read;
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
