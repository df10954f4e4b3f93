// =============================================================================
// sf_queue.sv : first-in first-out queue with a registered head
// =============================================================================

module sf_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // The head is its own register and the other DEPTH - 1 entries form a
  // ring behind it, so the head never passes through a read multiplexer.
  localparam int RING       = DEPTH - 1;
  localparam int INDEX_BITS = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0]      entry [RING];
  logic                  ring_empty;
  logic                  head_from_push;
  logic                  head_from_ring;
  logic                  ring_push;
  logic                  full;

  assign head_valid = (count != '0);
  assign full       = (count == COUNT_BITS'(DEPTH));
  assign ring_empty = (count <= COUNT_BITS'(1));

  assign head_from_push = push && ring_empty && (!head_valid || pop);
  assign head_from_ring = pop && !ring_empty;
  assign ring_push      = push && !head_from_push;

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (ring_push) begin
        if (write_index == INDEX_BITS'(RING - 1)) begin
          write_index <= '0;
        end else begin
          write_index <= write_index + 1'b1;
        end
      end

      if (head_from_ring) begin
        if (read_index == INDEX_BITS'(RING - 1)) begin
          read_index <= '0;
        end else begin
          read_index <= read_index + 1'b1;
        end
      end

      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  logic head_enable;
  logic head_clk;

  assign head_enable = head_from_push || head_from_ring;

  sf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_from_ring ? entry[read_index] : push_data;
  end

  // ---------------------------------------------------------------------------
  // Ring entries
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic             write_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign write_enable = ring_push && (write_index == INDEX_BITS'(i));

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && full));
      assert (!(pop && !head_valid));
    end
  end

endmodule
