// Core side of table and context access, status collection and byte count.
module rxe_access_bridge
  import rxe_pkg::LANES, rxe_pkg::FLOW_BITS, rxe_pkg::CONTEXT_BITS, rxe_pkg::CODE_BITS;
(
  input  logic                         core_clk,
  input  logic                         core_reset,
  input  logic                         ctl_reset,

  // REGISTER BLOCK
  input  logic                         run,
  input  logic                         access_request,
  input  logic                         access_read,
  input  logic                         access_write,
  input  logic [1:0]                   access_target,
  input  logic [1:0]                   access_lane,
  input  logic [10:0]                  access_index,
  input  logic [63:0]                  access_data,
  input  logic [63:0]                  access_flip,
  output logic                         access_response,
  output logic                         access_error,
  output logic [63:0]                  access_read_data,
  output logic [1:0]                   access_read_status,

  // STATUS
  input  logic                         dispatcher_idle,
  input  logic                         scheduler_idle,
  output logic                         core_initialized,
  output logic                         status_idle,
  output logic                         status_init_done,
  output logic                         status_core_reset,
  output logic [15:0]                  single_errors,
  output logic [15:0]                  double_errors,
  output logic [31:0]                  scan_bytes,

  // LANE TABLES
  output logic [LANES-1:0]             tbl_req_valid,
  output logic                         tbl_req_write,
  output logic                         tbl_req_target,
  output logic [9:0]                   tbl_req_addr,
  output logic [63:0]                  tbl_req_wdata,
  input  logic [LANES-1:0]             tbl_rsp_valid,
  input  logic [LANES-1:0][63:0]       tbl_rsp_rdata,
  input  logic [LANES-1:0]             tbl_busy,
  input  logic [LANES-1:0]             tbl_scanned,

  // CONTEXT STORE
  output logic                         tbl_ctx_req_valid,
  output logic                         tbl_ctx_req_write,
  output logic [FLOW_BITS-1:0]         tbl_ctx_req_flow,
  output logic [CONTEXT_BITS-1:0]      tbl_ctx_req_wdata,
  output logic [CODE_BITS-1:0]         tbl_ctx_req_flip,
  input  logic                         tbl_ctx_rsp_valid,
  input  logic [CONTEXT_BITS-1:0]      tbl_ctx_rsp_rdata,
  input  logic [1:0]                   tbl_ctx_rsp_status,
  input  logic                         tbl_init_done,
  input  logic [15:0]                  tbl_single_errors,
  input  logic [15:0]                  tbl_double_errors
);

  localparam logic [1:0] TARGET_CONTEXT = 2'd2;
  localparam logic [1:0] TARGET_NONE = 2'd3;

  // INPUT REGISTERS
  // Only the addressed lane answers, so the lane read data is merged before
  // its register.
  logic                     table_valid;
  logic [63:0]              table_data;
  logic [63:0]              table_data_merged;
  logic [LANES-1:0]         lane_busy;
  logic [LANES-1:0]         lane_scanned;
  logic                     context_valid;
  logic [CONTEXT_BITS-1:0]  context_data;
  logic [1:0]               context_status;
  logic                     init_done;

  always_comb begin
    table_data_merged = '0;
    for (int l = 0; l < LANES; l++) begin
      table_data_merged = table_data_merged | ({64{tbl_rsp_valid[l]}} & tbl_rsp_rdata[l]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      table_valid <= 1'b0;
      context_valid <= 1'b0;
      lane_busy <= '0;
      lane_scanned <= '0;
      init_done <= 1'b0;
    end else begin
      table_valid <= |tbl_rsp_valid;
      context_valid <= tbl_ctx_rsp_valid;
      lane_busy <= tbl_busy;
      lane_scanned <= tbl_scanned;
      init_done <= tbl_init_done;
    end
  end

  always_ff @(posedge core_clk) begin
    table_data <= table_data_merged;
    context_data <= tbl_ctx_rsp_rdata;
    context_status <= tbl_ctx_rsp_status;
    single_errors <= tbl_single_errors;
    double_errors <= tbl_double_errors;
  end

  // INITIALIZATION
  // The store's done flag may still show the previous initialization right
  // after a short reset, so it counts only after it has been seen low.
  logic init_low_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      init_low_seen <= 1'b0;
      core_initialized <= 1'b0;
    end else begin
      if (!init_done) begin
        init_low_seen <= 1'b1;
      end
      core_initialized <= init_low_seen & init_done;
    end
  end

  assign status_init_done = core_initialized;
  assign status_core_reset = ~core_initialized;

  // IDLE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= dispatcher_idle & scheduler_idle & ~(|lane_busy);
    end
  end

  // SCANNED BYTES
  logic [2:0] scanned_sum;

  always_comb begin
    scanned_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      scanned_sum = scanned_sum + {2'd0, lane_scanned[l]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      scan_bytes <= '0;
    end else begin
      scan_bytes <= scan_bytes + {29'd0, scanned_sum};
    end
  end

  // ACCESS ENGINE
  logic pending;
  logic refuse;
  logic issue;
  logic waiting;
  logic orphan;
  logic answer;

  assign pending = access_request != access_response;
  assign refuse = run | ~status_idle | ~core_initialized | (access_target == TARGET_NONE)
                | (access_read == access_write);
  assign issue = pending & ~waiting & ~refuse & ~ctl_reset;
  assign answer = waiting & (table_valid | context_valid);

  // An access cut off by a control reset still runs to its response, which
  // is then dropped. A new request waits for it.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      waiting <= 1'b0;
      orphan <= 1'b0;
    end else begin
      if (issue) begin
        waiting <= 1'b1;
      end else if (answer) begin
        waiting <= 1'b0;
      end
      if (answer) begin
        orphan <= 1'b0;
      end else if (ctl_reset && waiting) begin
        orphan <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tbl_req_valid <= '0;
      tbl_ctx_req_valid <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        tbl_req_valid[l] <= issue && access_target != TARGET_CONTEXT && access_lane == 2'(l);
      end
      tbl_ctx_req_valid <= issue && access_target == TARGET_CONTEXT;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      tbl_req_write <= access_write;
      tbl_req_target <= access_target[0];
      tbl_req_addr <= access_index[9:0];
      tbl_req_wdata <= access_data;
      tbl_ctx_req_write <= access_write;
      tbl_ctx_req_flow <= access_index;
      tbl_ctx_req_wdata <= access_data[CONTEXT_BITS-1:0];
      tbl_ctx_req_flip <= access_flip;
    end
  end

  // RESPONSE
  // The answer toggle is reset only by the control reset, so a request is
  // answered with SLVERR during a core reset, and an access cut off by the
  // core reset ends with SLVERR.
  always_ff @(posedge core_clk) begin
    if (ctl_reset) begin
      access_response <= 1'b0;
      access_error <= 1'b0;
    end else if (pending) begin
      if (core_reset || (!waiting && refuse)) begin
        access_response <= access_request;
        access_error <= 1'b1;
      end else if (answer && !orphan) begin
        access_response <= access_request;
        access_error <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset && pending && answer && !orphan && !ctl_reset) begin
      access_read_data <= table_valid ? table_data : {{(64-CONTEXT_BITS){1'b0}}, context_data};
      access_read_status <= context_status;
    end
  end

endmodule
