// Writes the initial context to every bank row after a core reset.
module rxe_context_initializer #(
  parameter int ROW_BITS = 8
) (
  input  logic                clk,
  input  logic                reset,
  output logic                write,
  output logic [ROW_BITS-1:0] row,
  output logic                done
);

  // The row counter wraps back to zero on the last write, so it is zero
  // whenever write is low and can be ORed into the bank address.
  always_ff @(posedge clk) begin
    if (reset) begin
      write <= 1'b0;
      done <= 1'b0;
      row <= '0;
    end else if (write) begin
      row <= row + 1'b1;
      if (row == '1) begin
        write <= 1'b0;
        done <= 1'b1;
      end
    end else if (!done) begin
      write <= 1'b1;
    end
  end

endmodule
