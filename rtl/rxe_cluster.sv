// Top level of the RXE cluster: four lanes, the context store and the shared control.
module rxe_cluster
  import rxe_pkg::LANES, rxe_pkg::SLOTS, rxe_pkg::CHUNKS, rxe_pkg::CHUNK_BITS, rxe_pkg::FLOW_BITS,
         rxe_pkg::LABEL_BITS, rxe_pkg::LENGTH_BITS, rxe_pkg::CONTEXT_BITS, rxe_pkg::CODE_BITS,
         rxe_pkg::MATCH_BITS, rxe_pkg::PARTITION_CHAINS, rxe_pkg::TOP_CHAINS;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    ctl_rst_n,

  // INGRESS
  input  logic                    in_tvalid,
  output logic                    in_tready,
  input  logic [63:0]             in_tdata,
  input  logic [7:0]              in_tkeep,
  input  logic                    in_tlast,
  input  logic [FLOW_BITS-1:0]    in_tid,
  input  logic [13:0]             in_tuser,

  // MATCH LINK
  output logic                    match_valid,
  input  logic                    match_ready,
  output logic [MATCH_BITS-1:0]   match_data,
  output logic                    ctl_phase,

  // AXI4-LITE
  input  logic                    cfg_awvalid,
  output logic                    cfg_awready,
  input  logic [11:0]             cfg_awaddr,
  input  logic                    cfg_wvalid,
  output logic                    cfg_wready,
  input  logic [31:0]             cfg_wdata,
  input  logic [3:0]              cfg_wstrb,
  output logic                    cfg_bvalid,
  input  logic                    cfg_bready,
  output logic [1:0]              cfg_bresp,
  input  logic                    cfg_arvalid,
  output logic                    cfg_arready,
  input  logic [11:0]             cfg_araddr,
  output logic                    cfg_rvalid,
  input  logic                    cfg_rready,
  output logic [31:0]             cfg_rdata,
  output logic [1:0]              cfg_rresp,
  output logic                    cfg_irq,

  // TEST
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  localparam int STORE_CHAIN = 2 * LANES;

  // RESETS AND CONTROL CLOCK
  logic              core_reset_next;
  logic              core_reset;
  logic [LANES-1:0]  core_reset_lane;
  logic              core_reset_store;
  logic              divider_hold;
  logic              ctl_reset;
  logic              ctl_reset_core;
  logic              ctl_edge;
  logic              ctl_clk;

  rxe_reset_sync u_reset_sync (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .ctl_edge         (ctl_edge),
    .core_reset_next  (core_reset_next),
    .core_reset       (core_reset),
    .core_reset_lane  (core_reset_lane),
    .core_reset_store (core_reset_store),
    .divider_hold     (divider_hold),
    .ctl_reset        (ctl_reset),
    .ctl_reset_core   (ctl_reset_core)
  );

  rxe_clock_divider u_clock_divider (
    .core_clk     (core_clk),
    .divider_hold (divider_hold),
    .test_mode    (test_mode),
    .ctl_clk      (ctl_clk),
    .ctl_phase    (ctl_phase),
    .ctl_edge     (ctl_edge)
  );

  // PARTITION NETS
  logic [LANES-1:0]                                 seg_write_valid;
  logic [LANES-1:0][CHUNK_BITS-1:0]                 seg_write_chunk;
  logic [LANES-1:0][1:0]                            seg_write_beat;
  logic [LANES-1:0][63:0]                           seg_write_data;
  logic [LANES-1:0]                                 seg_stage_valid;
  logic [LANES-1:0]                                 seg_stage_slot;
  logic [LANES-1:0][CHUNK_BITS-1:0]                 seg_stage_chunk;
  logic [LANES-1:0][FLOW_BITS-1:0]                  seg_stage_flow;
  logic [LANES-1:0][LABEL_BITS-1:0]                 seg_stage_label;
  logic [LANES-1:0][LENGTH_BITS-1:0]                seg_stage_length;
  logic [LANES-1:0]                                 seg_stage_new;
  logic [LANES-1:0]                                 seg_release_valid;
  logic [LANES-1:0][CHUNK_BITS-1:0]                 seg_release_chunk;
  logic [LANES-1:0][SLOTS-1:0]                      seg_promote;
  logic [LANES-1:0][SLOTS-1:0]                      seg_done;
  logic [LANES-1:0][SLOTS-1:0]                      seg_done_save;
  logic [LANES-1:0][SLOTS-1:0]                      seg_saved;

  logic [LANES-1:0]                                 ctx_req_valid;
  logic [LANES-1:0]                                 ctx_req_write;
  logic [LANES-1:0]                                 ctx_req_slot;
  logic [LANES-1:0][FLOW_BITS-1:0]                  ctx_req_flow;
  logic [LANES-1:0][CONTEXT_BITS-1:0]               ctx_req_data;
  logic [LANES-1:0]                                 ctx_rsp_valid;
  logic [LANES-1:0]                                 ctx_rsp_write;
  logic [LANES-1:0]                                 ctx_rsp_slot;
  logic [LANES-1:0][CONTEXT_BITS-1:0]               ctx_rsp_data;

  logic [LANES-1:0]                                 hit_valid;
  logic [LANES-1:0][MATCH_BITS-1:0]                 hit_data;
  logic [LANES-1:0]                                 hit_credit;

  logic [LANES-1:0]                                 tbl_req_valid;
  logic                                             tbl_req_write;
  logic                                             tbl_req_target;
  logic [9:0]                                       tbl_req_addr;
  logic [63:0]                                      tbl_req_wdata;
  logic [LANES-1:0]                                 tbl_rsp_valid;
  logic [LANES-1:0][63:0]                           tbl_rsp_rdata;
  logic [LANES-1:0]                                 tbl_busy;
  logic [LANES-1:0]                                 tbl_scanned;

  logic                                             tbl_ctx_req_valid;
  logic                                             tbl_ctx_req_write;
  logic [FLOW_BITS-1:0]                             tbl_ctx_req_flow;
  logic [CONTEXT_BITS-1:0]                          tbl_ctx_req_wdata;
  logic [CODE_BITS-1:0]                             tbl_ctx_req_flip;
  logic                                             tbl_ctx_rsp_valid;
  logic [CONTEXT_BITS-1:0]                          tbl_ctx_rsp_rdata;
  logic [1:0]                                       tbl_ctx_rsp_status;
  logic                                             tbl_init_done;
  logic [15:0]                                      tbl_single_errors;
  logic [15:0]                                      tbl_double_errors;

  // LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    rxe_lane u_lane (
      .core_clk          (core_clk),
      .core_reset        (core_reset_lane[k]),
      .test_mode         (test_mode),
      .scan_en           (scan_en),
      .scan_in           (scan_in[2*k +: PARTITION_CHAINS]),
      .scan_out          (scan_out[2*k +: PARTITION_CHAINS]),
      .seg_write_valid   (seg_write_valid[k]),
      .seg_write_chunk   (seg_write_chunk[k]),
      .seg_write_beat    (seg_write_beat[k]),
      .seg_write_data    (seg_write_data[k]),
      .seg_stage_valid   (seg_stage_valid[k]),
      .seg_stage_slot    (seg_stage_slot[k]),
      .seg_stage_chunk   (seg_stage_chunk[k]),
      .seg_stage_flow    (seg_stage_flow[k]),
      .seg_stage_label   (seg_stage_label[k]),
      .seg_stage_length  (seg_stage_length[k]),
      .seg_stage_new     (seg_stage_new[k]),
      .seg_release_valid (seg_release_valid[k]),
      .seg_release_chunk (seg_release_chunk[k]),
      .seg_promote       (seg_promote[k]),
      .seg_done          (seg_done[k]),
      .seg_done_save     (seg_done_save[k]),
      .seg_saved         (seg_saved[k]),
      .ctx_req_valid     (ctx_req_valid[k]),
      .ctx_req_write     (ctx_req_write[k]),
      .ctx_req_slot      (ctx_req_slot[k]),
      .ctx_req_flow      (ctx_req_flow[k]),
      .ctx_req_data      (ctx_req_data[k]),
      .ctx_rsp_valid     (ctx_rsp_valid[k]),
      .ctx_rsp_write     (ctx_rsp_write[k]),
      .ctx_rsp_slot      (ctx_rsp_slot[k]),
      .ctx_rsp_data      (ctx_rsp_data[k]),
      .hit_valid         (hit_valid[k]),
      .hit_data          (hit_data[k]),
      .hit_credit        (hit_credit[k]),
      .tbl_req_valid     (tbl_req_valid[k]),
      .tbl_req_write     (tbl_req_write),
      .tbl_req_target    (tbl_req_target),
      .tbl_req_addr      (tbl_req_addr),
      .tbl_req_wdata     (tbl_req_wdata),
      .tbl_rsp_valid     (tbl_rsp_valid[k]),
      .tbl_rsp_rdata     (tbl_rsp_rdata[k]),
      .tbl_busy          (tbl_busy[k]),
      .tbl_scanned       (tbl_scanned[k])
    );
  end

  // CONTEXT STORE
  rxe_context_store u_context_store (
    .core_clk           (core_clk),
    .core_reset         (core_reset_store),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[STORE_CHAIN +: PARTITION_CHAINS]),
    .scan_out           (scan_out[STORE_CHAIN +: PARTITION_CHAINS]),
    .ctx_req_valid      (ctx_req_valid),
    .ctx_req_write      (ctx_req_write),
    .ctx_req_slot       (ctx_req_slot),
    .ctx_req_flow       (ctx_req_flow),
    .ctx_req_data       (ctx_req_data),
    .ctx_rsp_valid      (ctx_rsp_valid),
    .ctx_rsp_write      (ctx_rsp_write),
    .ctx_rsp_slot       (ctx_rsp_slot),
    .ctx_rsp_data       (ctx_rsp_data),
    .tbl_ctx_req_valid  (tbl_ctx_req_valid),
    .tbl_ctx_req_write  (tbl_ctx_req_write),
    .tbl_ctx_req_flow   (tbl_ctx_req_flow),
    .tbl_ctx_req_wdata  (tbl_ctx_req_wdata),
    .tbl_ctx_req_flip   (tbl_ctx_req_flip),
    .tbl_ctx_rsp_valid  (tbl_ctx_rsp_valid),
    .tbl_ctx_rsp_rdata  (tbl_ctx_rsp_rdata),
    .tbl_ctx_rsp_status (tbl_ctx_rsp_status),
    .tbl_init_done      (tbl_init_done),
    .tbl_single_errors  (tbl_single_errors),
    .tbl_double_errors  (tbl_double_errors)
  );

  // DISPATCH AND SCHEDULING
  logic                                             run;
  logic                                             core_initialized;
  logic                                             dispatcher_idle;
  logic                                             scheduler_idle;
  logic [LANES-1:0][SLOTS-1:0]                      staged_valid;
  logic [LANES-1:0][SLOTS-1:0][FLOW_BITS-1:0]       staged_flow;
  logic [LANES-1:0][SLOTS-1:0][1:0]                 staged_sequence;
  logic [LANES-1:0][SLOTS-1:0]                      scanning_valid;
  logic [LANES-1:0][SLOTS-1:0][FLOW_BITS-1:0]       scanning_flow;
  logic [LANES-1:0][SLOTS-1:0][1:0]                 scanning_sequence;
  logic [LANES-1:0][SLOTS-1:0]                      saving_valid;
  logic [LANES-1:0][SLOTS-1:0][FLOW_BITS-1:0]       saving_flow;
  logic [LANES-1:0][SLOTS-1:0][1:0]                 saving_sequence;
  logic [LANES-1:0][SLOTS-1:0][3:0]                 live_sequence;
  logic [LANES-1:0][CHUNKS-1:0]                     stage_select;
  logic [LANES-1:0][CHUNKS-1:0]                     command_select;
  logic [LANES-1:0]                                 command_slot;
  logic [LANES-1:0][1:0]                            command_sequence;
  logic [LANES-1:0][CHUNKS-1:0]                     waiting_valid;
  logic [LANES-1:0][CHUNKS-1:0]                     waiting_predecessor;
  logic [LANES-1:0][CHUNKS-1:0]                     waiting_blocked;
  logic [LANES-1:0][CHUNKS-1:0][2:0]                waiting_block_slot;
  logic [LANES-1:0][CHUNKS-1:0][FLOW_BITS-1:0]      waiting_flow;
  logic [LANES-1:0][CHUNKS-1:0][LABEL_BITS-1:0]     waiting_label;
  logic [LANES-1:0][CHUNKS-1:0][LENGTH_BITS-1:0]    waiting_length;
  logic [LANES-1:0][CHUNKS-1:0]                     waiting_new;
  logic [LANES-1:0][CHUNKS-1:0][CHUNKS-1:0]         waiting_older;

  rxe_dispatcher u_dispatcher (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .core_reset_next     (core_reset_next),
    .test_mode           (test_mode),
    .run                 (run),
    .core_initialized    (core_initialized),
    .in_tvalid           (in_tvalid),
    .in_tready           (in_tready),
    .in_tdata            (in_tdata),
    .in_tkeep            (in_tkeep),
    .in_tlast            (in_tlast),
    .in_tid              (in_tid),
    .in_tuser            (in_tuser),
    .seg_write_valid     (seg_write_valid),
    .seg_write_chunk     (seg_write_chunk),
    .seg_write_beat      (seg_write_beat),
    .seg_write_data      (seg_write_data),
    .seg_release_valid   (seg_release_valid),
    .seg_release_chunk   (seg_release_chunk),
    .staged_valid        (staged_valid),
    .staged_flow         (staged_flow),
    .staged_sequence     (staged_sequence),
    .scanning_valid      (scanning_valid),
    .scanning_flow       (scanning_flow),
    .scanning_sequence   (scanning_sequence),
    .saving_valid        (saving_valid),
    .saving_flow         (saving_flow),
    .saving_sequence     (saving_sequence),
    .live_sequence       (live_sequence),
    .stage_select        (stage_select),
    .command_select      (command_select),
    .command_slot        (command_slot),
    .command_sequence    (command_sequence),
    .waiting_valid       (waiting_valid),
    .waiting_predecessor (waiting_predecessor),
    .waiting_blocked     (waiting_blocked),
    .waiting_block_slot  (waiting_block_slot),
    .waiting_flow        (waiting_flow),
    .waiting_label       (waiting_label),
    .waiting_length      (waiting_length),
    .waiting_new         (waiting_new),
    .waiting_older       (waiting_older),
    .idle                (dispatcher_idle)
  );

  rxe_scheduler u_scheduler (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .seg_promote         (seg_promote),
    .seg_done            (seg_done),
    .seg_done_save       (seg_done_save),
    .seg_saved           (seg_saved),
    .seg_stage_valid     (seg_stage_valid),
    .seg_stage_slot      (seg_stage_slot),
    .seg_stage_chunk     (seg_stage_chunk),
    .seg_stage_flow      (seg_stage_flow),
    .seg_stage_label     (seg_stage_label),
    .seg_stage_length    (seg_stage_length),
    .seg_stage_new       (seg_stage_new),
    .waiting_valid       (waiting_valid),
    .waiting_predecessor (waiting_predecessor),
    .waiting_blocked     (waiting_blocked),
    .waiting_block_slot  (waiting_block_slot),
    .waiting_flow        (waiting_flow),
    .waiting_label       (waiting_label),
    .waiting_length      (waiting_length),
    .waiting_new         (waiting_new),
    .waiting_older       (waiting_older),
    .staged_valid        (staged_valid),
    .staged_flow         (staged_flow),
    .staged_sequence     (staged_sequence),
    .scanning_valid      (scanning_valid),
    .scanning_flow       (scanning_flow),
    .scanning_sequence   (scanning_sequence),
    .saving_valid        (saving_valid),
    .saving_flow         (saving_flow),
    .saving_sequence     (saving_sequence),
    .live_sequence       (live_sequence),
    .stage_select        (stage_select),
    .command_select      (command_select),
    .command_slot        (command_slot),
    .command_sequence    (command_sequence),
    .idle                (scheduler_idle)
  );

  // MATCH MERGE
  rxe_match_merge u_match_merge (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .hit_credit  (hit_credit),
    .match_valid (match_valid),
    .match_ready (match_ready),
    .match_data  (match_data)
  );

  // REGISTERS AND ACCESS
  logic         status_idle;
  logic         status_init_done;
  logic         status_core_reset;
  logic [15:0]  single_errors;
  logic [15:0]  double_errors;
  logic [31:0]  scan_bytes;
  logic         access_request;
  logic         access_read;
  logic         access_write;
  logic [1:0]   access_target;
  logic [1:0]   access_lane;
  logic [10:0]  access_index;
  logic [63:0]  access_data;
  logic [63:0]  access_flip;
  logic         access_response;
  logic         access_error;
  logic [63:0]  access_read_data;
  logic [1:0]   access_read_status;

  rxe_register_block u_register_block (
    .ctl_clk            (ctl_clk),
    .ctl_reset          (ctl_reset),
    .cfg_awvalid        (cfg_awvalid),
    .cfg_awready        (cfg_awready),
    .cfg_awaddr         (cfg_awaddr),
    .cfg_wvalid         (cfg_wvalid),
    .cfg_wready         (cfg_wready),
    .cfg_wdata          (cfg_wdata),
    .cfg_wstrb          (cfg_wstrb),
    .cfg_bvalid         (cfg_bvalid),
    .cfg_bready         (cfg_bready),
    .cfg_bresp          (cfg_bresp),
    .cfg_arvalid        (cfg_arvalid),
    .cfg_arready        (cfg_arready),
    .cfg_araddr         (cfg_araddr),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rready         (cfg_rready),
    .cfg_rdata          (cfg_rdata),
    .cfg_rresp          (cfg_rresp),
    .cfg_irq            (cfg_irq),
    .status_idle        (status_idle),
    .status_init_done   (status_init_done),
    .status_core_reset  (status_core_reset),
    .single_errors      (single_errors),
    .double_errors      (double_errors),
    .scan_bytes         (scan_bytes),
    .run                (run),
    .access_request     (access_request),
    .access_read        (access_read),
    .access_write       (access_write),
    .access_target      (access_target),
    .access_lane        (access_lane),
    .access_index       (access_index),
    .access_data        (access_data),
    .access_flip        (access_flip),
    .access_response    (access_response),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .access_read_status (access_read_status)
  );

  rxe_access_bridge u_access_bridge (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .ctl_reset          (ctl_reset_core),
    .run                (run),
    .access_request     (access_request),
    .access_read        (access_read),
    .access_write       (access_write),
    .access_target      (access_target),
    .access_lane        (access_lane),
    .access_index       (access_index),
    .access_data        (access_data),
    .access_flip        (access_flip),
    .access_response    (access_response),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .access_read_status (access_read_status),
    .dispatcher_idle    (dispatcher_idle),
    .scheduler_idle     (scheduler_idle),
    .core_initialized   (core_initialized),
    .status_idle        (status_idle),
    .status_init_done   (status_init_done),
    .status_core_reset  (status_core_reset),
    .single_errors      (single_errors),
    .double_errors      (double_errors),
    .scan_bytes         (scan_bytes),
    .tbl_req_valid      (tbl_req_valid),
    .tbl_req_write      (tbl_req_write),
    .tbl_req_target     (tbl_req_target),
    .tbl_req_addr       (tbl_req_addr),
    .tbl_req_wdata      (tbl_req_wdata),
    .tbl_rsp_valid      (tbl_rsp_valid),
    .tbl_rsp_rdata      (tbl_rsp_rdata),
    .tbl_busy           (tbl_busy),
    .tbl_scanned        (tbl_scanned),
    .tbl_ctx_req_valid  (tbl_ctx_req_valid),
    .tbl_ctx_req_write  (tbl_ctx_req_write),
    .tbl_ctx_req_flow   (tbl_ctx_req_flow),
    .tbl_ctx_req_wdata  (tbl_ctx_req_wdata),
    .tbl_ctx_req_flip   (tbl_ctx_req_flip),
    .tbl_ctx_rsp_valid  (tbl_ctx_rsp_valid),
    .tbl_ctx_rsp_rdata  (tbl_ctx_rsp_rdata),
    .tbl_ctx_rsp_status (tbl_ctx_rsp_status),
    .tbl_init_done      (tbl_init_done),
    .tbl_single_errors  (tbl_single_errors),
    .tbl_double_errors  (tbl_double_errors)
  );

endmodule
