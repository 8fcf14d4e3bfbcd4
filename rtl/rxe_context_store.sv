// Context store partition: eight SEC-DED protected banks shared by four lanes and the debug port.
module rxe_context_store
  import rxe_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_reset,
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic [PARTITION_CHAINS-1:0]    scan_in,
  output logic [PARTITION_CHAINS-1:0]    scan_out,

  input  logic [LANES-1:0]               ctx_req_valid,
  input  logic [LANES-1:0]               ctx_req_write,
  input  logic [LANES-1:0]               ctx_req_slot,
  input  logic [LANES*FLOW_BITS-1:0]     ctx_req_flow,
  input  logic [LANES*CONTEXT_BITS-1:0]  ctx_req_data,
  output logic [LANES-1:0]               ctx_rsp_valid,
  output logic [LANES-1:0]               ctx_rsp_write,
  output logic [LANES-1:0]               ctx_rsp_slot,
  output logic [LANES*CONTEXT_BITS-1:0]  ctx_rsp_data,

  input  logic                           tbl_ctx_req_valid,
  input  logic                           tbl_ctx_req_write,
  input  logic [FLOW_BITS-1:0]           tbl_ctx_req_flow,
  input  logic [CONTEXT_BITS-1:0]        tbl_ctx_req_wdata,
  input  logic [CODE_BITS-1:0]           tbl_ctx_req_flip,
  output logic                           tbl_ctx_rsp_valid,
  output logic [CONTEXT_BITS-1:0]        tbl_ctx_rsp_rdata,
  output logic [1:0]                     tbl_ctx_rsp_status,
  output logic                           tbl_init_done,
  output logic [15:0]                    tbl_single_errors,
  output logic [15:0]                    tbl_double_errors
);

  localparam int PORTS = LANES + 1;
  localparam int DEBUG_PORT = LANES;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ROW_BITS = FLOW_BITS - BANK_BITS;

  assign scan_out = '0;

  // RESET REGISTER
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // INPUT REGISTERS
  logic [PORTS-1:0]                   request_valid;
  logic [PORTS-1:0]                   request_write;
  logic [PORTS-1:0]                   request_slot;
  logic [PORTS-1:0][FLOW_BITS-1:0]    request_flow;
  logic [PORTS-1:0][CONTEXT_BITS-1:0] request_data;
  logic [CODE_BITS-1:0]               request_flip;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      request_valid <= '0;
    end else begin
      request_valid <= {tbl_ctx_req_valid, ctx_req_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    request_write <= {tbl_ctx_req_write, ctx_req_write};
    request_slot <= {1'b0, ctx_req_slot};
    request_flow <= {tbl_ctx_req_flow, ctx_req_flow};
    request_data <= {tbl_ctx_req_wdata, ctx_req_data};
    request_flip <= tbl_ctx_req_flip;
  end

  // ENCODERS
  logic [PORTS-1:0][CODE_BITS-1:0] request_code;

  for (genvar p = 0; p < PORTS; p++) begin : g_encoder
    logic [CODE_BITS-1:0] code;

    rxe_secded_encoder u_encoder (
      .data (request_data[p]),
      .code (code)
    );

    if (p == DEBUG_PORT) begin : g_flip
      assign request_code[p] = code ^ request_flip;
    end else begin : g_plain
      assign request_code[p] = code;
    end
  end

  // INITIALIZER
  logic                initialize_write;
  logic [ROW_BITS-1:0] initialize_row;
  logic                initialize_done;

  rxe_context_initializer #(
    .ROW_BITS (ROW_BITS)
  ) u_initializer (
    .clk   (core_clk),
    .reset (reset),
    .write (initialize_write),
    .row   (initialize_row),
    .done  (initialize_done)
  );

  // CROSSBAR
  logic [BANKS-1:0]                crossbar_enable;
  logic [BANKS-1:0]                crossbar_write;
  logic [BANKS-1:0][ROW_BITS-1:0]  crossbar_row;
  logic [BANKS-1:0][CODE_BITS-1:0] crossbar_data;
  logic [PORTS-1:0]                access_valid;
  logic [PORTS-1:0]                access_write;
  logic [PORTS-1:0]                access_slot;
  logic [PORTS-1:0][BANKS-1:0]     access_bank;

  rxe_context_crossbar #(
    .PORTS (PORTS)
  ) u_crossbar (
    .clk           (core_clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .enable        (initialize_done),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_slot  (request_slot),
    .request_flow  (request_flow),
    .request_code  (request_code),
    .bank_enable   (crossbar_enable),
    .bank_write    (crossbar_write),
    .bank_row      (crossbar_row),
    .bank_data     (crossbar_data),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_slot   (access_slot),
    .access_bank   (access_bank)
  );

  // BANKS
  // The crossbar grants nothing before the initializer is done, and its
  // row and data are zero without a grant, so the initializer needs no
  // multiplexer on the wide bank inputs.
  logic [BANKS-1:0][CODE_BITS-1:0] bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rxe_sram_256x64 u_sram (
      .clk        (core_clk),
      .enable     (initialize_write || crossbar_enable[b]),
      .write      (initialize_write || crossbar_write[b]),
      .address    (initialize_row | crossbar_row[b]),
      .write_data (crossbar_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // DECODERS
  logic [PORTS-1:0][CODE_BITS-1:0]    read_code;
  logic [PORTS-1:0][CONTEXT_BITS-1:0] decoded_data;
  logic [PORTS-1:0]                   single_error;
  logic [PORTS-1:0]                   double_error;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      read_code[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        read_code[p] |= access_bank[p][b] ? bank_read_data[b] : '0;
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_decoder
    rxe_secded_decoder u_decoder (
      .code         (read_code[p]),
      .data         (decoded_data[p]),
      .single_error (single_error[p]),
      .double_error (double_error[p])
    );
  end

  // RESPONSE REGISTERS
  logic [PORTS-1:0]                   response_valid;
  logic [PORTS-1:0]                   response_write;
  logic [PORTS-1:0]                   response_slot;
  logic [PORTS-1:0][CONTEXT_BITS-1:0] response_data;
  logic [PORTS-1:0]                   response_single;
  logic [PORTS-1:0]                   response_double;
  logic [PORTS-1:0]                   restore;

  assign restore = access_valid & ~access_write;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      response_valid <= '0;
      response_single <= '0;
      response_double <= '0;
    end else begin
      response_valid <= access_valid;
      response_single <= restore & single_error;
      response_double <= restore & double_error;
    end
  end

  // Fields are zero between responses, and data is zero on a save or a
  // debug write. The reset then only needs to reach the valid flops.
  always_ff @(posedge core_clk) begin
    response_write <= access_valid & access_write;
    response_slot <= access_valid & access_slot;
    for (int p = 0; p < PORTS; p++) begin
      response_data[p] <= restore[p] ? decoded_data[p] : '0;
    end
  end

  // ERROR COUNTERS
  logic [15:0] single_count;
  logic [15:0] double_count;
  logic [16:0] single_sum;
  logic [16:0] double_sum;

  always_comb begin
    single_sum = {1'b0, single_count};
    double_sum = {1'b0, double_count};
    for (int p = 0; p < PORTS; p++) begin
      single_sum += 17'(response_single[p]);
      double_sum += 17'(response_double[p]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      single_count <= '0;
      double_count <= '0;
    end else begin
      single_count <= single_sum[16] ? '1 : single_sum[15:0];
      double_count <= double_sum[16] ? '1 : double_sum[15:0];
    end
  end

  // OUTPUTS
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      ctx_rsp_data[k*CONTEXT_BITS +: CONTEXT_BITS] = response_data[k];
    end
  end

  assign ctx_rsp_valid = response_valid[LANES-1:0];
  assign ctx_rsp_write = response_write[LANES-1:0];
  assign ctx_rsp_slot = response_slot[LANES-1:0];
  assign tbl_ctx_rsp_valid = response_valid[DEBUG_PORT];
  assign tbl_ctx_rsp_rdata = response_data[DEBUG_PORT];
  assign tbl_ctx_rsp_status = {response_double[DEBUG_PORT], response_single[DEBUG_PORT]};
  assign tbl_init_done = initialize_done;
  assign tbl_single_errors = single_count;
  assign tbl_double_errors = double_count;

endmodule
