// Request queue of one context store port, with the head visible on arrival.
module rxe_context_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [WIDTH-1:0]      stored_entry [DEPTH];
  logic                  holding;  // entries stored, head not from push

  // STORAGE
  // Every arriving request is written, also one that leaves at once, so the
  // gate enables depend on flops only and stay off the arbitration path.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_entry;
    end

    assign stored_entry[i] = entry;
  end

  // HEAD
  assign head_valid = holding || push;
  assign head_entry = holding ? stored_entry[read_pointer[POINTER_BITS-1:0]] : push_entry;

  // POINTERS
  // Both outcomes of the holding flag are prepared from flops, so the late
  // pop only selects between them.
  logic [POINTER_BITS:0] write_next;
  logic                  holding_kept;
  logic                  holding_popped;

  assign write_next = push ? write_pointer + 1'b1 : write_pointer;
  assign holding_kept = write_next != read_pointer;
  assign holding_popped = write_next != read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      holding <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer <= pop ? read_pointer + 1'b1 : read_pointer;
      holding <= pop ? holding_popped : holding_kept;
    end
  end

endmodule
