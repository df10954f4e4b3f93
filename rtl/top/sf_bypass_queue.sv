// =============================================================================
// sf_bypass_queue.sv : queue with bypass when empty
// =============================================================================

module sf_bypass_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic                    empty;
  logic                    push;
  logic                    pop;

  // ---------------------------------------------------------------------------
  // Head and bypass
  // ---------------------------------------------------------------------------
  assign empty     = (count == '0);
  assign out_valid = !empty || in_valid;
  assign out_data  = empty ? in_data : entry_data[read_pointer];

  assign push = in_valid && !(empty && out_take);
  assign pop  = out_take && !empty;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end

      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // Every valid input is written at the write pointer, which always names a
  // free entry under credit. A bypassed input leaves the pointer in place, so
  // the gate enable does not wait for the consumer's take.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    sf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (in_valid && (write_pointer == POINTER_BITS'(k))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign entry_data[k] = entry;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The checks wait until rst_n has been low at least once. From a random
  // start, the reset synchronizer above the queue can read high before any
  // reset has reached it, so a guard on rst_n alone, or disable iff, still
  // judges random state. The flag feeds only the checks and is removed
  // in synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(in_valid && count == FULL_COUNT));
      assert (!(out_take && !out_valid));
    end
  end

endmodule
