// ============================================================================
// chn_tb_pkg.sv: ring packets and register map for the testbench
// ============================================================================

package chn_tb_pkg;

  // --------------------------------------------------------------------------
  // Ring packet operations
  // --------------------------------------------------------------------------

  localparam logic [1:0] OP_READ  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_DONE  = 2'd2;
  localparam logic [1:0] OP_BUSY  = 2'd3;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] REG_SLOT_CFG   = 8'h00;
  localparam logic [7:0] REG_SLOT_STEP  = 8'h08;
  localparam logic [7:0] REG_LANE       = 8'h10;
  localparam logic [7:0] REG_LOOP       = 8'h11;
  localparam logic [7:0] REG_AGC_TARGET = 8'h12;
  localparam logic [7:0] REG_AGC_GAIN0  = 8'h13;
  localparam logic [7:0] REG_LOCK_THR   = 8'h14;
  localparam logic [7:0] REG_COMMIT     = 8'h1f;
  localparam logic [7:0] REG_STATUS     = 8'h20;
  localparam logic [7:0] REG_GAIN       = 8'h21;

  localparam int SHADOW_COUNT = 21;

  // Bits that each shadow register defines; the others read as 0
  function automatic logic [15:0] field_mask(logic [7:0] address);
    if (address < REG_SLOT_STEP)
      return 16'h9f3f;
    case (address)
      REG_LANE:       return 16'h0003;
      REG_LOOP:       return 16'h3fff;
      REG_AGC_TARGET: return 16'h03ff;
      REG_AGC_GAIN0:  return 16'h0fff;
      default:        return 16'hffff;
    endcase
  endfunction

  function automatic logic [15:0] shadow_reset(logic [7:0] address);
    case (address)
      REG_LOOP:       return 16'h1a04;
      REG_AGC_TARGET: return 16'h0100;
      REG_AGC_GAIN0:  return 16'h0400;
      REG_LOCK_THR:   return 16'h000a;
      default:        return 16'h0000;
    endcase
  endfunction

  function automatic bit is_shadow(logic [7:0] address);
    return address < SHADOW_COUNT;
  endfunction

  // Addresses that hold a register; every other address reads 0
  function automatic bit is_mapped(logic [7:0] address);
    return is_shadow(address) || address == REG_COMMIT || (address >= REG_STATUS && address <= REG_GAIN + 7);
  endfunction

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------

  function automatic logic [15:0] header(logic [1:0] op, logic [5:0] hop, logic [7:0] address);
    return {op, hop, address};
  endfunction

  function automatic logic [1:0] header_op(logic [15:0] word);
    return word[15:14];
  endfunction

  function automatic logic [5:0] header_hop(logic [15:0] word);
    return word[13:8];
  endfunction

  function automatic logic [7:0] header_address(logic [15:0] word);
    return word[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Engine schedule, in clk edges
  // --------------------------------------------------------------------------

  localparam int FRAME_SAMPLES  = 32;
  localparam int FRAME_READS    = 64;
  localparam int READ_AFTER_POP = 2;
  localparam int BOUNDARY_READ  = 17;
  localparam int NORTH_LATENCY  = 12;
  localparam int RESTART_EDGES  = 3;

  // --------------------------------------------------------------------------
  // Expected north output, {frame, slot, chan, strobe, i, q}
  // --------------------------------------------------------------------------

  function automatic logic [15:0] expect_frame(logic [47:0] entry);
    return entry[44:29];
  endfunction

  function automatic logic [2:0] expect_slot(logic [47:0] entry);
    return entry[28:26];
  endfunction

  function automatic logic [25:0] expect_output(logic [47:0] entry);
    return entry[25:0];
  endfunction

endpackage
