// =============================================================================
// asap7_flop_models.v : ASAP7 flops and latches for netlist simulation
// =============================================================================

// The kit's own models update QN from a UDP in the active region, so a flop
// behind more clock buffers than its driver samples the new value at zero
// delay. These update through nonblocking assignments instead. A clock edge
// to X leaves the output X unless it would not change.

`define FLOP_MODEL(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) \
    QN <= (CLK === 1'b1 || QN === ~D) ? ~D : 1'bx; \
endmodule

`define SCAN_FLOP_MODEL(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  wire next = SE ? SI : D; \
  always @(posedge CLK) \
    QN <= (CLK === 1'b1 || QN === ~next) ? ~next : 1'bx; \
endmodule

// Latches: DLL is open while CLK is low, DHL while it is high
`define LATCH_MODEL(name, open) \
module name (output reg Q, input D, input CLK); \
  always @(CLK or D) \
    if (CLK === open) \
      Q <= D; \
    else if (CLK !== ~open && Q !== D) \
      Q <= 1'bx; \
endmodule

// -----------------------------------------------------------------------------
// Flops
// -----------------------------------------------------------------------------
`FLOP_MODEL(DFFHQNx1_ASAP7_75t_R)
`FLOP_MODEL(DFFHQNx2_ASAP7_75t_R)
`FLOP_MODEL(DFFHQNx3_ASAP7_75t_R)

// -----------------------------------------------------------------------------
// Scan flops
// -----------------------------------------------------------------------------
`SCAN_FLOP_MODEL(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP_MODEL(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP_MODEL(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP_MODEL(SDFHx4_ASAP7_75t_R)

// -----------------------------------------------------------------------------
// Lockup latches
// -----------------------------------------------------------------------------
`LATCH_MODEL(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH_MODEL(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH_MODEL(DLLx3_ASAP7_75t_R, 1'b0)
`LATCH_MODEL(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH_MODEL(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH_MODEL(DHLx3_ASAP7_75t_R, 1'b1)
