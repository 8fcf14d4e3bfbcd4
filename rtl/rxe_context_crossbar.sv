// Request queues and per-bank round-robin arbiters of the context store.
module rxe_context_crossbar
  import rxe_pkg::*;
#(
  parameter int PORTS = LANES + 1,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int ROW_BITS = FLOW_BITS - BANK_BITS
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_mode,
  input  logic                                  enable,
  input  logic [PORTS-1:0]                      request_valid,
  input  logic [PORTS-1:0]                      request_write,
  input  logic [PORTS-1:0]                      request_slot,
  input  logic [PORTS-1:0][FLOW_BITS-1:0]       request_flow,
  input  logic [PORTS-1:0][CODE_BITS-1:0]       request_code,
  output logic [BANKS-1:0]                      bank_enable,
  output logic [BANKS-1:0]                      bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]        bank_row,
  output logic [BANKS-1:0][CODE_BITS-1:0]       bank_data,
  output logic [PORTS-1:0]                      access_valid,
  output logic [PORTS-1:0]                      access_write,
  output logic [PORTS-1:0]                      access_slot,
  output logic [PORTS-1:0][BANKS-1:0]           access_bank  // one-hot
);

  localparam int ENTRY_BITS = 2 + ROW_BITS + BANKS + CODE_BITS;

  // PORT QUEUES
  logic [PORTS-1:0]                head_valid;
  logic [PORTS-1:0]                head_write;
  logic [PORTS-1:0]                head_slot;
  logic [PORTS-1:0][BANKS-1:0]     head_bank;  // one-hot
  logic [PORTS-1:0][ROW_BITS-1:0]  head_row;
  logic [PORTS-1:0][CODE_BITS-1:0] head_code;
  logic [PORTS-1:0]                pop;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [ENTRY_BITS-1:0] head_entry;
    logic [BANKS-1:0]      request_bank;

    // The bank is decoded before the queue to keep it off the grant path.
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        request_bank[b] = request_flow[p][BANK_BITS-1:0] == BANK_BITS'(b);
      end
    end

    rxe_context_queue #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (STORE_PORT_DEPTH)
    ) u_queue (
      .clk        (clk),
      .reset      (reset),
      .test_mode  (test_mode),
      .push       (request_valid[p]),
      .push_entry ({request_write[p], request_slot[p], request_flow[p][FLOW_BITS-1:BANK_BITS], request_bank, request_code[p]}),
      .pop        (pop[p]),
      .head_valid (head_valid[p]),
      .head_entry (head_entry)
    );

    assign {head_write[p], head_slot[p], head_row[p], head_bank[p], head_code[p]} = head_entry;
  end

  // BANK ARBITERS
  logic [BANKS-1:0][PORTS-1:0] bank_request;
  logic [BANKS-1:0][PORTS-1:0] bank_grant;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < PORTS; p++) begin : g_request
      assign bank_request[b][p] = enable && head_valid[p] && head_bank[p][b];
    end

    rxe_round_robin #(
      .WIDTH (PORTS)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (bank_request[b]),
      .grant   (bank_grant[b])
    );
  end

  // BANK SELECT
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = bank_request[b] != '0;
      bank_write[b] = 1'b0;
      bank_row[b] = '0;
      bank_data[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (bank_grant[b][p]) begin
          bank_write[b] |= head_write[p];
          bank_row[b] |= head_row[p];
          bank_data[b] |= head_code[p];
        end
      end
    end
  end

  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      pop |= bank_grant[b];
    end
  end

  // ACCESS STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= '0;
    end else begin
      access_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= head_write;
    access_slot <= head_slot;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        access_bank[p][b] <= bank_grant[b][p];
      end
    end
  end

endmodule
