// ----------------------------------------------------------------------------
// reset_x_tb.sv  Four-state check: no unknown control output after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;

  logic        mesh_clk;
  logic        mesh_rst_n;

  logic        req_valid;
  logic        req_ready;
  logic [39:0] req_addr;
  logic [15:0] req_pc;
  logic [5:0]  req_tag;
  logic        pred_valid;
  logic [5:0]  pred_tag;
  logic [1:0]  pred_code;
  logic        ntc_valid;
  logic        ntc_evict;
  logic [39:0] ntc_addr;
  logic [15:0] ntc_pc;
  logic [12:0] ntc_idx;
  logic        ntc_credit;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        tst_scan_mode;
  logic        tst_scan_en;
  logic        tst_mbist_mode;
  logic [39:0] tst_scan_in;
  logic [39:0] tst_scan_out;
  logic        tst_mbist_done;
  logic        tst_mbist_pass;

  lenham_dbp dut (.*);

  // --------------------------------------------------------------------------
  // Clock and quiet inputs
  // --------------------------------------------------------------------------
  initial begin
    mesh_clk = 1'b0;
    forever #0.4545 mesh_clk = ~mesh_clk;
  end

  initial begin
    req_valid      = 1'b0;
    req_addr       = '0;
    req_pc         = '0;
    req_tag        = '0;
    ntc_valid      = 1'b0;
    ntc_evict      = 1'b0;
    ntc_addr       = '0;
    ntc_pc         = '0;
    ntc_idx        = '0;
    ahb_hsel       = 1'b0;
    ahb_haddr      = '0;
    ahb_htrans     = 2'b00;
    ahb_hwrite     = 1'b0;
    ahb_hsize      = 3'b010;
    ahb_hready     = 1'b1;
    ahb_hwdata     = '0;
    tst_scan_mode  = 1'b0;
    tst_scan_en    = 1'b0;
    tst_mbist_mode = 1'b0;
    tst_scan_in    = '0;
  end

  // --------------------------------------------------------------------------
  // Reset at its minimum length from an unknown start, then watch
  // --------------------------------------------------------------------------
  logic [6:0] controls;
  logic [3:0] bank_wakes;
  logic [3:0] bank_gates;
  int         unknown_cycles;
  int         checked_cycles;

  assign controls = {req_ready, pred_valid, ntc_credit, ahb_hreadyout, ahb_hresp,
                     tst_mbist_done, tst_mbist_pass};

  // Each bank's wake port and root gate enable: an unknown one leaves the
  // whole bank's clock unknown
  assign bank_wakes = {dut.u_bank3.pwr_wake, dut.u_bank2.pwr_wake, dut.u_bank1.pwr_wake, dut.u_bank0.pwr_wake};
  assign bank_gates = {dut.u_bank3.root_en_q, dut.u_bank2.root_en_q, dut.u_bank1.root_en_q, dut.u_bank0.root_en_q};

  initial begin
    unknown_cycles = 0;
    checked_cycles = 0;
    mesh_rst_n     = 1'b0;
    repeat (RESET_CYCLES) @(posedge mesh_clk);
    #0.1 mesh_rst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge mesh_clk);
      checked_cycles++;
      if ($isunknown(controls) || $isunknown(bank_wakes) || $isunknown(bank_gates)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("ERROR cycle %0d after reset: unknown control output %b, bank pwr_wake %b, bank root_en_q %b",
                   checked_cycles, controls, bank_wakes, bank_gates);
        end
      end
    end

    $display("CHECKED %0d cycles after a %0d-cycle reset: req_ready, pred_valid, ntc_credit, ahb_hreadyout, ahb_hresp, tst_mbist_done, tst_mbist_pass, and each bank's pwr_wake and root_en_q",
             checked_cycles, RESET_CYCLES);
    if (unknown_cycles == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL (%0d cycles with an unknown control output)", unknown_cycles);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
