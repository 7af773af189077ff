// ----------------------------------------------------------------------------
// dbp_bypass_probe.sv  Counter rows read through the write-buffer bypass
// ----------------------------------------------------------------------------
// Bound into every dbp_bank by the bind at the end of this file, for the
// bench's own RTL runs (tb/bench.mk), which name registers inside the bank.
// One instance watches one bank's counter engine. It keeps a shadow of
// every counter row: the last row that the engine loaded into its write
// buffer, or the initialisation value. Every row is updated only through the
// buffer, so the shadow is the row's current value whatever the macro holds.
//
// Mid-cycle, each row that the engine uses must equal its shadow:
//   - the macro read return of an increment or a debug read (rt_base),
//   - the lookup row of a request (look_data),
//   - the decrement's base row, one cycle after the lookup (dec_base).
// A read whose row was written back while it was in flight, and whose
// buffer entry was reused before the read compared against the buffer,
// returns the old macro row and fails here. No two valid buffer entries may
// hold one row. A use whose macro row was stale is counted, and apart those
// that a clean entry corrected: the entry's write had landed, and its read
// was sampled before that write. Rows are unknown from reset, and from memory-test entry,
// until initialisation writes them.
module dbp_bypass_probe #(
  parameter int WB_DEPTH = 8
) (
  input logic                mesh_clk,
  input logic                mesh_rst_n,
  input logic                bist_mode,

  // write buffer and its loads
  input logic [WB_DEPTH-1:0] wb_valid_q,
  input logic [WB_DEPTH-1:0] wb_dirty_q,
  input logic [WB_DEPTH-1:0] wb_inop_q,
  input logic [7:0]          wb_row_q  [WB_DEPTH],
  input logic [WB_DEPTH-1:0] wb_load,
  input logic [7:0]          wb_row_d  [WB_DEPTH],
  input logic [63:0]         wb_data_d [WB_DEPTH],

  // initialisation
  input logic                init_write,
  input logic [7:0]          init_row,

  // macro read data and rows in use
  input logic [63:0]         ram_rd_q,
  input logic                rt2_valid_q,
  input logic [7:0]          rt2_row_q,
  input logic [63:0]         rt_base,
  input logic                look_valid,
  input logic [11:0]         look_sig,
  input logic [63:0]         look_data,
  input logic                dec_valid_q,
  input logic [7:0]          dec_row_q,
  input logic [63:0]         dec_base
);

  localparam logic [63:0] INIT_DATA = 64'h8888_8888_8888_8888;

  logic [63:0] shadow [256];
  bit          known  [256];
  bit          init_q;

  initial begin
    init_q = 1'b0;
    foreach (known[r]) begin
      known[r] = 1'b0;
    end
  end

  function automatic void forget_rows();
    foreach (known[r]) begin
      known[r] = 1'b0;
    end
  endfunction

  // A clean entry of the row: written to the macro, free for reuse
  function automatic bit clean_entry(logic [7:0] row);
    for (int i = 0; i < WB_DEPTH; i++) begin
      if (wb_valid_q[i] === 1'b1 && wb_row_q[i] === row && wb_dirty_q[i] === 1'b0 && wb_inop_q[i] === 1'b0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void compare(string what, logic [7:0] row, logic [63:0] used, bit from_macro);
    if (!known[row]) begin
      return;
    end
    lenham_dbp_tb.bypass_checks++;
    if (from_macro && ram_rd_q !== shadow[row]) begin
      lenham_dbp_tb.bypass_stale_macro++;
      if (clean_entry(row)) begin
        lenham_dbp_tb.bypass_clean_saves++;
      end
    end
    if (used !== shadow[row]) begin
      lenham_dbp_tb.bypass_faults++;
      lenham_dbp_tb.fail($sformatf("%m counter row %0d: %s used %h, current row %h (stale bypass)",
                                   row, what, used, shadow[row]));
    end
  endfunction

  always @(negedge mesh_clk) begin
    if (mesh_rst_n !== 1'b1 || bist_mode !== 1'b0) begin
      forget_rows();
      init_q = 1'b0;
    end else begin
      // rows in use against the shadow, before this edge's loads
      if (rt2_valid_q === 1'b1) begin
        compare("macro read return", rt2_row_q, rt_base, 1'b1);
      end
      if (look_valid === 1'b1) begin
        compare("request lookup", look_sig[11:4], look_data, 1'b1);
      end
      if (dec_valid_q === 1'b1) begin
        compare("decrement base", dec_row_q, dec_base, 1'b0);
      end

      // one entry a row
      for (int i = 0; i < WB_DEPTH; i++) begin
        for (int j = i + 1; j < WB_DEPTH; j++) begin
          if (wb_valid_q[i] === 1'b1 && wb_valid_q[j] === 1'b1 && wb_row_q[i] === wb_row_q[j]) begin
            lenham_dbp_tb.fail($sformatf("%m write-buffer entries %0d and %0d both hold row %0d",
                                         i, j, wb_row_q[i]));
          end
        end
      end

      // the loads of the coming edge; initialisation drops the buffer
      if (init_write === 1'b1) begin
        if (!init_q) begin
          forget_rows();
        end
        shadow[init_row] = INIT_DATA;
        known[init_row]  = 1'b1;
      end else begin
        for (int i = 0; i < WB_DEPTH; i++) begin
          if (wb_load[i] === 1'b1) begin
            shadow[wb_row_d[i]] = wb_data_d[i];
            known[wb_row_d[i]]  = 1'b1;
          end
        end
      end
      init_q = init_write === 1'b1;
    end
  end

endmodule

bind dbp_bank dbp_bypass_probe u_bypass_probe (
  .mesh_clk    (mesh_clk),
  .mesh_rst_n  (mesh_rst_n),
  .bist_mode   (bist_mode_q),
  .wb_valid_q  (u_counter_engine.wb_valid_q),
  .wb_dirty_q  (u_counter_engine.wb_dirty_q),
  .wb_inop_q   (u_counter_engine.wb_inop_q),
  .wb_row_q    (u_counter_engine.wb_row_q),
  .wb_load     (u_counter_engine.wb_load),
  .wb_row_d    (u_counter_engine.wb_row_d),
  .wb_data_d   (u_counter_engine.wb_data_d),
  .init_write  (u_counter_engine.init_write),
  .init_row    (u_counter_engine.init_row),
  .ram_rd_q    (u_counter_engine.ram_rd_q),
  .rt2_valid_q (u_counter_engine.rt2_valid_q),
  .rt2_row_q   (u_counter_engine.rt2_row_q),
  .rt_base     (u_counter_engine.rt_base),
  .look_valid  (u_counter_engine.look_valid),
  .look_sig    (u_counter_engine.look_sig),
  .look_data   (u_counter_engine.look_data),
  .dec_valid_q (u_counter_engine.dec_valid_q),
  .dec_row_q   (u_counter_engine.dec_row_q),
  .dec_base    (u_counter_engine.dec_base)
);
