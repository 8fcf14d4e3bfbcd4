// Extended Hamming (64,57) encoder of a context word.
module rxe_secded_encoder
  import rxe_pkg::*;
(
  input  logic [CONTEXT_BITS-1:0] data,
  output logic [CODE_BITS-1:0]    code
);

  // CODE POSITIONS
  // Positions 0 and the powers of two hold check bits, the rest hold data.
  localparam logic [CODE_BITS-1:0] CHECK_POSITIONS = 64'h0000_0001_0001_0117;

  function automatic logic [CODE_BITS-1:0] check_mask(int bit_index);
    logic [CODE_BITS-1:0] mask;
    for (int position = 0; position < CODE_BITS; position++) begin
      mask[position] = ((position >> bit_index) & 1) == 1;
    end
    return mask;
  endfunction

  // The overall parity folds in the six check bits, so it reduces to the
  // data positions of even weight and runs in parallel with them.
  function automatic logic [CODE_BITS-1:0] parity_mask();
    logic [CODE_BITS-1:0] mask;
    for (int position = 0; position < CODE_BITS; position++) begin
      mask[position] = !CHECK_POSITIONS[position] && !(^6'(position));
    end
    return mask;
  endfunction

  localparam logic [CODE_BITS-1:0] PARITY_MASK = parity_mask();

  // DATA PLACEMENT
  logic [CODE_BITS-1:0] placed;

  always_comb begin
    int index;
    index = 0;
    placed = '0;
    for (int position = 0; position < CODE_BITS; position++) begin
      if (!CHECK_POSITIONS[position]) begin
        placed[position] = data[index];
        index++;
      end
    end
  end

  // CHECK BITS
  always_comb begin
    code = placed;
    for (int k = 0; k < 6; k++) begin
      code[1 << k] = ^(placed & check_mask(k));
    end
    code[0] = ^(placed & PARITY_MASK);
  end

endmodule
