// ----------------------------------------------------------------------------
// dbp_mbist.sv  March C- and mask test of five bank macros
// ----------------------------------------------------------------------------
module dbp_mbist (
  input  logic        mesh_clk,
  input  logic        mesh_rst_n,

  // control, from the bank input register
  input  logic        bist_mode_q,
  input  logic        bist_start_q,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  output logic        idle,

  // access to all five collars
  output logic        ram_enable,
  output logic        rf_enable,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  output logic [63:0] ram_wmask,

  // read data: {blm1, blm0, sig1, sig0, ctr}
  input  logic [63:0] ctr_rd_q,
  input  logic [63:0] sig0_rd_q,
  input  logic [63:0] sig1_rd_q,
  input  logic [63:0] blm0_rd_q,
  input  logic [63:0] blm1_rd_q
);

  localparam logic [63:0] CHECK_EVEN = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] CHECK_ODD  = 64'h5555_5555_5555_5555;
  localparam logic [2:0]  LAST_ELEM  = 3'd5;
  localparam logic [6:0]  LAST_RF    = 7'd127;

  localparam logic [2:0]  ST_IDLE    = 3'd0;
  localparam logic [2:0]  ST_MARCH   = 3'd1;
  localparam logic [2:0]  ST_MASK    = 3'd2;
  localparam logic [2:0]  ST_DRAIN   = 3'd3;
  localparam logic [2:0]  ST_DONE    = 3'd4;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [2:0]  state_q;
  logic        checker_q;
  logic [2:0]  elem_q;
  logic        step_q;
  logic [7:0]  index_q;
  logic        mask_odd_q;
  logic [1:0]  mask_step_q;
  logic [1:0]  drain_q;

  // --------------------------------------------------------------------------
  // March C-: up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0; up r0
  // --------------------------------------------------------------------------
  logic        march_read;
  logic        march_value;
  logic        march_last_step;
  logic [7:0]  march_addr;
  logic [63:0] march_data;

  always_comb begin
    march_read      = elem_q != 3'd0 && !step_q;
    march_last_step = elem_q == 3'd0 || elem_q == LAST_ELEM || step_q;
    march_addr      = (elem_q == 3'd3 || elem_q == 3'd4) ? ~index_q : index_q;
    case (elem_q)
      3'd1, 3'd3: march_value = step_q;
      3'd2, 3'd4: march_value = !step_q;
      default:    march_value = 1'b0;
    endcase
    if (checker_q) begin
      march_data = (march_addr[0] ? CHECK_ODD : CHECK_EVEN) ^ {64{march_value}};
    end else begin
      march_data = {64{march_value}};
    end
  end

  // --------------------------------------------------------------------------
  // Mask test of the two-port macros: w0; w1 under mask M; r expecting M
  // --------------------------------------------------------------------------
  logic [63:0] mask_pattern;

  assign mask_pattern = mask_odd_q ? CHECK_EVEN : CHECK_ODD;

  // --------------------------------------------------------------------------
  // Sequencer and registered collar inputs (a read carries its expected row)
  // --------------------------------------------------------------------------
  logic        exp1_valid_q;
  logic        exp1_rf_q;
  logic        exp1_ram_q;
  logic [63:0] exp1_data_q;
  logic        exp2_valid_q;
  logic        exp2_rf_q;
  logic        exp2_ram_q;
  logic [63:0] exp2_data_q;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      state_q    <= ST_IDLE;
      ram_enable <= 1'b0;
      rf_enable  <= 1'b0;
    end else if (!bist_mode_q) begin
      state_q    <= ST_IDLE;
      ram_enable <= 1'b0;
      rf_enable  <= 1'b0;
    end else begin
      ram_enable <= 1'b0;
      rf_enable  <= 1'b0;
      case (state_q)
        ST_IDLE: begin
          if (bist_start_q) begin
            state_q     <= ST_MARCH;
            checker_q   <= 1'b0;
            elem_q      <= '0;
            step_q      <= 1'b0;
            index_q     <= '0;
            mask_odd_q  <= 1'b0;
            mask_step_q <= '0;
          end
        end
        ST_MARCH: begin
          ram_enable <= 1'b1;
          rf_enable  <= !march_addr[7];
          ram_write  <= !march_read;
          ram_addr   <= march_addr;
          ram_wdata  <= march_data;
          ram_wmask  <= '1;
          if (!march_last_step) begin
            step_q <= 1'b1;
          end else begin
            step_q  <= 1'b0;
            index_q <= index_q + 8'd1;
            if (index_q == 8'hFF) begin
              if (elem_q != LAST_ELEM) begin
                elem_q <= elem_q + 3'd1;
              end else if (!checker_q) begin
                elem_q    <= '0;
                checker_q <= 1'b1;
              end else begin
                state_q <= ST_MASK;
              end
            end
          end
        end
        ST_MASK: begin
          rf_enable <= 1'b1;
          ram_write <= mask_step_q != 2'd2;
          ram_addr  <= {1'b0, index_q[6:0]};
          ram_wdata <= mask_step_q == 2'd0 ? '0 : (mask_step_q == 2'd1 ? '1 : mask_pattern);
          ram_wmask <= mask_step_q == 2'd0 ? '1 : mask_pattern;
          if (mask_step_q != 2'd2) begin
            mask_step_q <= mask_step_q + 2'd1;
          end else begin
            mask_step_q <= '0;
            index_q     <= {1'b0, index_q[6:0] + 7'd1};
            if (index_q[6:0] == LAST_RF) begin
              if (!mask_odd_q) begin
                mask_odd_q <= 1'b1;
              end else begin
                state_q <= ST_DRAIN;
                drain_q <= '0;
              end
            end
          end
        end
        ST_DRAIN: begin
          drain_q <= drain_q + 2'd1;
          if (drain_q == 2'd3) begin
            state_q <= ST_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Expected data follows the read to the read-data registers
  // --------------------------------------------------------------------------
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      exp1_valid_q <= 1'b0;
      exp2_valid_q <= 1'b0;
    end else begin
      exp1_valid_q <= (ram_enable || rf_enable) && !ram_write;
      exp2_valid_q <= exp1_valid_q;
    end
  end

  always_ff @(posedge mesh_clk) begin
    exp1_ram_q  <= ram_enable;
    exp1_rf_q   <= rf_enable;
    exp1_data_q <= ram_wdata;
    exp2_ram_q  <= exp1_ram_q;
    exp2_rf_q   <= exp1_rf_q;
    exp2_data_q <= exp1_data_q;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  logic [4:0] mismatch;

  always_comb begin
    mismatch[0] = exp2_ram_q && ctr_rd_q  != exp2_data_q;
    mismatch[1] = exp2_ram_q && sig0_rd_q != exp2_data_q;
    mismatch[2] = exp2_ram_q && sig1_rd_q != exp2_data_q;
    mismatch[3] = exp2_rf_q  && blm0_rd_q != exp2_data_q;
    mismatch[4] = exp2_rf_q  && blm1_rd_q != exp2_data_q;
  end

  // no access or comparison in flight
  assign idle = state_q == ST_IDLE && !ram_enable && !rf_enable && !exp1_valid_q && !exp2_valid_q;

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (state_q == ST_IDLE && bist_mode_q && bist_start_q) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= bist_mode_q && state_q == ST_DONE;
      if (exp2_valid_q) begin
        bist_fail <= bist_fail | mismatch;
      end
    end
  end

endmodule
