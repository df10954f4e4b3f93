// =============================================================================
// scan_shift_tb.sv : pattern flush through every scan chain of a netlist
// =============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = `CHAINS;
  localparam int CLOCKS     = `CLOCKS;
  localparam int MAX_CYCLES = 65536;
  localparam int WINDOW     = 64;
  localparam int WARM_UP    = 4;

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------
  // Each shift clock port takes one bit of clocks, every reset is held
  // inactive and every other input is 0. The port list comes from the
  // netlist.
  logic              clock     = 1'b0;
  logic [CLOCKS-1:0] enable    = '0;
  wire  [CLOCKS-1:0] clocks    = {CLOCKS{clock}} & enable;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  `DESIGN dut (
`include "dut_ports.svh"
  );

  always #5 clock = ~clock;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Each chain gets its own maximal-length sequence (x^32 + x^22 + x^2 + x + 1).
  // One phase runs for each shift clock with the others held low, and the
  // enable changes only while the clock is low. The clock gate model keeps
  // its latch X until its clock first falls, so each phase starts with a few
  // cycles that are not recorded.
  logic [31:0]       state [0:CHAINS-1];
  logic [CHAINS-1:0] sent  [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] seen  [0:MAX_CYCLES-1];
  int                cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < WINDOW || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: +cycles must lie between %0d and %0d", WINDOW, MAX_CYCLES);
      $finish;
    end

    for (int phase = 0; phase < CLOCKS; phase++) begin
      for (int i = 0; i < CHAINS; i++)
        state[i] = 32'h1234_5679 + 32'h9e37_79b9 * i + 32'h0101_0101 * phase;

      @(negedge clock);
      scan_in = '0;
      enable  = CLOCKS'(1) << phase;
      repeat (WARM_UP) @(negedge clock);

      for (int t = 0; t < cycles; t++) begin
        @(negedge clock);
        for (int i = 0; i < CHAINS; i++) begin
          scan_in[i] = state[i][31];
          state[i]   = {state[i][30:0], state[i][31] ^ state[i][21] ^ state[i][1] ^ state[i][0]};
        end
        sent[t] = scan_in;
        #1;
        seen[t] = scan_out;
      end

      measure(phase);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Length of each chain
  // ---------------------------------------------------------------------------
  // A chain of length L shows at scan_out the bit sent L cycles before, and
  // every SDFH inverts it, since the cell has only QN. The shortest L that
  // holds, either way up, over every later cycle and at least WINDOW of
  // them, is the length. Bits that were in the chain before the flush are X
  // and match nothing.
  function automatic bit holds(int chain, int length, bit inverted);
    for (int t = length; t < cycles; t++)
      if (seen[t][chain] !== (sent[t - length][chain] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string summary(int chain);
    int ones  = 0;
    int zeros = 0;
    for (int t = 0; t < cycles; t++) begin
      if (seen[t][chain] === 1'b1)
        ones++;
      else if (seen[t][chain] === 1'b0)
        zeros++;
    end
    if (ones == 0 && zeros == 0)
      return "scan_out always X";
    if (ones == 0)
      return "scan_out always 0 or X";
    if (zeros == 0)
      return "scan_out always 1 or X";
    return "scan_out toggles";
  endfunction

  task automatic measure(int phase);
    int length;
    bit inverted;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (int candidate = 0; candidate + WINDOW <= cycles && length < 0; candidate++) begin
        if (holds(chain, candidate, candidate[0])) begin
          length   = candidate;
          inverted = candidate[0];
        end else if (holds(chain, candidate, !candidate[0])) begin
          length   = candidate;
          inverted = !candidate[0];
        end
      end
      if (length >= 0)
        $display("clock %0d chain %0d length %0d inverted %0d", phase, chain, length, inverted);
      else
        $display("clock %0d chain %0d no chain within %0d cycles (%s)", phase, chain, cycles - WINDOW,
                 summary(chain));
    end
  endtask

endmodule
