// Segment buffer of the lane, one clock gate for each 64-bit entry.
module rxe_segment_buffer #(
  parameter int SEGMENT_DEPTH = rxe_pkg::SEGMENT_DEPTH
) (
  input  logic                           clk,
  input  logic                           test_mode,
  input  logic                           write_valid,
  input  logic [rxe_pkg::CHUNK_BITS-1:0] write_chunk,
  input  logic [1:0]                     write_beat,
  input  logic [63:0]                    write_data,
  input  logic [rxe_pkg::CHUNK_BITS-1:0] read_chunk,
  input  logic [4:0]                     read_offset,
  output logic [7:0]                     read_byte
);

  localparam int INDEX_BITS = rxe_pkg::CHUNK_BITS + 2;

  logic [INDEX_BITS-1:0]            write_index;
  logic [INDEX_BITS-1:0]            read_index;
  logic [SEGMENT_DEPTH-1:0][63:0]   entries;
  logic [63:0]                      read_word;

  assign write_index = {write_chunk, write_beat};

  // ENTRIES
  for (genvar e = 0; e < SEGMENT_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_index == INDEX_BITS'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[e] = entry;
  end

  // READ
  assign read_index = {read_chunk, read_offset[4:3]};

  assign read_word = entries[read_index];

  assign read_byte = read_word[read_offset[2:0]*8 +: 8];

endmodule
