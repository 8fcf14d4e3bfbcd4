// Round-robin arbiter that favors the requester after the last winner.
module rxe_round_robin #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // PRIORITY MATRIX
  // ahead[p][q] is set when requester q goes before p. The matrix is kept in
  // flops, so a grant is two gate levels behind the requests.
  function automatic logic [WIDTH-1:0][WIDTH-1:0] order_after(int winner);
    logic [WIDTH-1:0][WIDTH-1:0] ahead;
    for (int p = 0; p < WIDTH; p++) begin
      for (int q = 0; q < WIDTH; q++) begin
        ahead[p][q] = (q - winner - 1 + 2 * WIDTH) % WIDTH < (p - winner - 1 + 2 * WIDTH) % WIDTH;
      end
    end
    return ahead;
  endfunction

  logic [WIDTH-1:0][WIDTH-1:0] ahead;
  logic [WIDTH-1:0][WIDTH-1:0] ahead_next;

  // GRANT
  always_comb begin
    for (int p = 0; p < WIDTH; p++) begin
      grant[p] = request[p] && ((request & ahead[p]) == '0);
    end
  end

  always_comb begin
    ahead_next = '0;
    for (int w = 0; w < WIDTH; w++) begin
      if (grant[w]) begin
        ahead_next |= order_after(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead <= order_after(WIDTH - 1);
    end else if (request != '0) begin
      ahead <= ahead_next;
    end
  end

endmodule
