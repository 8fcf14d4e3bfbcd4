// Byte-class table of 256 four-bit rows with its own lookup stage.
module rxe_class_table (
  input  logic       clk,
  input  logic       test_mode,
  input  logic [7:0] lookup_byte,
  input  logic       access_select,
  input  logic [7:0] access_byte,
  input  logic       write,
  input  logic [3:0] write_class,
  output logic [3:0] byte_class
);

  localparam int GROUPS = 16;
  localparam int GROUP_ROWS = 16;

  logic [255:0][3:0] rows;
  logic [7:0]        lookup;

  // ROWS
  // One clock gate for each group of 16 rows; the row select holds the others.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                       group_clk;
    logic [GROUP_ROWS-1:0][3:0] group_rows;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && access_byte[7:4] == 4'(g)),
      .test_enable (test_mode),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int r = 0; r < GROUP_ROWS; r++) begin
        if (write && access_byte[3:0] == 4'(r)) begin
          group_rows[r] <= write_class;
        end
      end
    end

    assign rows[g*GROUP_ROWS +: GROUP_ROWS] = group_rows;
  end

  // LOOKUP STAGE
  assign lookup = access_select ? access_byte : lookup_byte;

  always_ff @(posedge clk) begin
    byte_class <= rows[lookup];
  end

endmodule
