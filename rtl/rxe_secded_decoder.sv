// Extended Hamming (64,57) decoder with single-error correction.
module rxe_secded_decoder
  import rxe_pkg::*;
(
  input  logic [CODE_BITS-1:0]    code,
  output logic [CONTEXT_BITS-1:0] data,
  output logic                    single_error,
  output logic                    double_error
);

  // CODE POSITIONS
  localparam logic [CODE_BITS-1:0] CHECK_POSITIONS = 64'h0000_0001_0001_0117;
  localparam logic [CONTEXT_BITS-1:0] ERROR_CONTEXT = CONTEXT_BITS'(1) << CONTEXT_ERROR_BIT;

  function automatic logic [CODE_BITS-1:0] check_mask(int bit_index);
    logic [CODE_BITS-1:0] mask;
    for (int position = 0; position < CODE_BITS; position++) begin
      mask[position] = ((position >> bit_index) & 1) == 1;
    end
    return mask;
  endfunction

  // SYNDROME AND PARITY
  logic [5:0] syndrome;
  logic       parity;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      syndrome[k] = ^(code & check_mask(k));
    end
    parity = ^code;
  end

  // CORRECTION
  // The flip is not qualified by the parity. With even parity and a nonzero
  // syndrome the word is replaced below anyway, and with a zero syndrome
  // only position 0 would flip, which carries no data. This keeps the
  // 64-input parity tree off the data path.
  logic [7:0]              syndrome_low;
  logic [7:0]              syndrome_high;
  logic [CODE_BITS-1:0]    corrected;
  logic [CONTEXT_BITS-1:0] extracted;

  always_comb begin
    int index;
    for (int value = 0; value < 8; value++) begin
      syndrome_low[value] = syndrome[2:0] == 3'(value);
      syndrome_high[value] = syndrome[5:3] == 3'(value);
    end
    for (int position = 0; position < CODE_BITS; position++) begin
      corrected[position] = code[position] ^ (syndrome_high[position / 8] && syndrome_low[position % 8]);
    end
    index = 0;
    extracted = '0;
    for (int position = 0; position < CODE_BITS; position++) begin
      if (!CHECK_POSITIONS[position]) begin
        extracted[index] = corrected[position];
        index++;
      end
    end
  end

  // STATUS
  assign single_error = parity;
  assign double_error = !parity && (syndrome != '0);
  assign data = double_error ? ERROR_CONTEXT : extracted;

endmodule
