// =============================================================================
// sf_tb_fault_pkg.sv : parity error injection into the macro models
// =============================================================================

package sf_tb_fault_pkg;

  // Read data of every macro of one kind is inverted under the mask while
  // the address matches. Every slice sees the same fault, so a test keeps
  // other lookups away from the set while the fault is on.
  bit          table_flip_enable  = 1'b0;
  logic [7:0]  table_flip_address = 8'd0;
  logic [63:0] table_flip_mask    = 64'd0;

  bit          lru_flip_enable    = 1'b0;
  logic [7:0]  lru_flip_address   = 8'd0;
  logic [31:0] lru_flip_mask      = 32'd0;

endpackage
