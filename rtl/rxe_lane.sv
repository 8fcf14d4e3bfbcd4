// Lane partition with two interleaved scan slots over one transition memory.
module rxe_lane #(
  parameter int SEGMENT_DEPTH = rxe_pkg::SEGMENT_DEPTH
) (
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [rxe_pkg::PARTITION_CHAINS-1:0]  scan_in,
  output logic [rxe_pkg::PARTITION_CHAINS-1:0]  scan_out,

  input  logic                                  seg_write_valid,
  input  logic [rxe_pkg::CHUNK_BITS-1:0]        seg_write_chunk,
  input  logic [1:0]                            seg_write_beat,
  input  logic [63:0]                           seg_write_data,
  input  logic                                  seg_stage_valid,
  input  logic                                  seg_stage_slot,
  input  logic [rxe_pkg::CHUNK_BITS-1:0]        seg_stage_chunk,
  input  logic [rxe_pkg::FLOW_BITS-1:0]         seg_stage_flow,
  input  logic [rxe_pkg::LABEL_BITS-1:0]        seg_stage_label,
  input  logic [rxe_pkg::LENGTH_BITS-1:0]       seg_stage_length,
  input  logic                                  seg_stage_new,
  output logic                                  seg_release_valid,
  output logic [rxe_pkg::CHUNK_BITS-1:0]        seg_release_chunk,
  output logic [1:0]                            seg_promote,
  output logic [1:0]                            seg_done,
  output logic [1:0]                            seg_done_save,
  output logic [1:0]                            seg_saved,

  output logic                                  ctx_req_valid,
  output logic                                  ctx_req_write,
  output logic                                  ctx_req_slot,
  output logic [rxe_pkg::FLOW_BITS-1:0]         ctx_req_flow,
  output logic [rxe_pkg::CONTEXT_BITS-1:0]      ctx_req_data,
  input  logic                                  ctx_rsp_valid,
  input  logic                                  ctx_rsp_write,
  input  logic                                  ctx_rsp_slot,
  input  logic [rxe_pkg::CONTEXT_BITS-1:0]      ctx_rsp_data,

  output logic                                  hit_valid,
  output logic [rxe_pkg::MATCH_BITS-1:0]        hit_data,
  input  logic                                  hit_credit,

  input  logic                                  tbl_req_valid,
  input  logic                                  tbl_req_write,
  input  logic                                  tbl_req_target,
  input  logic [9:0]                            tbl_req_addr,
  input  logic [63:0]                           tbl_req_wdata,
  output logic                                  tbl_rsp_valid,
  output logic [63:0]                           tbl_rsp_rdata,
  output logic                                  tbl_busy,
  output logic                                  tbl_scanned
);

  localparam int CHUNK_BITS   = rxe_pkg::CHUNK_BITS;
  localparam int FLOW_BITS    = rxe_pkg::FLOW_BITS;
  localparam int LABEL_BITS   = rxe_pkg::LABEL_BITS;
  localparam int LENGTH_BITS  = rxe_pkg::LENGTH_BITS;
  localparam int ACTIVE_BITS  = rxe_pkg::CONTEXT_ERROR_BIT + 1;
  localparam int CONTEXT_BITS = rxe_pkg::CONTEXT_BITS;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // INPUT REGISTERS
  logic                    write_valid;
  logic [CHUNK_BITS-1:0]   write_chunk;
  logic [1:0]              write_beat;
  logic [63:0]             write_data;
  logic                    stage_valid;
  logic                    stage_slot;
  logic [CHUNK_BITS-1:0]   stage_chunk;
  logic [FLOW_BITS-1:0]    stage_flow;
  logic [LABEL_BITS-1:0]   stage_label;
  logic [LENGTH_BITS-1:0]  stage_length;
  logic                    stage_new;
  logic                    response_valid;
  logic                    response_write;
  logic                    response_slot;
  logic [CONTEXT_BITS-1:0] response_data;
  logic                    credit;
  logic                    access_valid;
  logic                    access_write;
  logic                    access_target;
  logic [9:0]              access_address;
  logic [63:0]             access_data;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      stage_valid <= 1'b0;
      response_valid <= 1'b0;
      credit <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      write_valid <= seg_write_valid;
      stage_valid <= seg_stage_valid;
      response_valid <= ctx_rsp_valid;
      credit <= hit_credit;
      access_valid <= tbl_req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_chunk <= seg_write_chunk;
    write_beat <= seg_write_beat;
    write_data <= seg_write_data;
    stage_slot <= seg_stage_slot;
    stage_chunk <= seg_stage_chunk;
    stage_flow <= seg_stage_flow;
    stage_label <= seg_stage_label;
    stage_length <= seg_stage_length;
    stage_new <= seg_stage_new;
    response_write <= ctx_rsp_write;
    response_slot <= ctx_rsp_slot;
    response_data <= ctx_rsp_data;
  end

  // The bridge holds one request at a time, so its fields stay here until the next one.
  always_ff @(posedge core_clk) begin
    if (tbl_req_valid) begin
      access_write <= tbl_req_write;
      access_target <= tbl_req_target;
      access_address <= tbl_req_addr;
      access_data <= tbl_req_wdata;
    end
  end

  // SLOT PLACES
  logic [1:0]                   scan_valid;
  logic [1:0]                   scan_keep;
  logic [1:0][CHUNK_BITS-1:0]   scan_chunk;
  logic [1:0][4:0]              scan_offset;
  logic [1:0][4:0]              scan_last;
  logic [1:0][FLOW_BITS-1:0]    scan_flow;
  logic [1:0][LABEL_BITS-1:0]   scan_label;
  logic [1:0]                   scan_new;
  logic [1:0]                   staged_ready;
  logic [1:0]                   staged_kept;
  logic [1:0][CHUNK_BITS-1:0]   staged_chunk;
  logic [1:0][4:0]              staged_last;
  logic [1:0][FLOW_BITS-1:0]    staged_flow;
  logic [1:0][LABEL_BITS-1:0]   staged_label;
  logic [1:0]                   staged_new;
  logic [1:0][ACTIVE_BITS-1:0]  staged_context;
  logic [1:0]                   saving_valid;
  logic                         places_busy;

  // ISSUE EVENT
  logic                  issue_valid;
  logic                  issue_slot;
  logic                  issue_promote;
  logic                  issue_last;
  logic                  issue_save;
  logic [CHUNK_BITS-1:0] issue_chunk;
  logic [FLOW_BITS-1:0]  issue_flow;

  // BYTE STAGE
  logic [CHUNK_BITS-1:0] read_chunk;
  logic [4:0]            read_offset;
  logic [7:0]            read_byte;
  logic                  byte_valid;
  logic [7:0]            byte_data;
  logic                  byte_slot;
  logic [4:0]            byte_offset;
  logic [FLOW_BITS-1:0]  byte_flow;
  logic [LABEL_BITS-1:0] byte_label;
  logic                  byte_new;
  logic                  byte_last;
  logic                  byte_save;
  logic                  byte_load;

  // STEP AND MEMORY
  logic [3:0]             byte_class;
  logic [7:0]             step_row;
  logic [3:0]             step_enable;
  logic [63:0]            record_next;
  logic [63:0]            record;
  logic                   class_valid;
  logic                   pipeline_busy;
  logic                   record_valid;
  logic                   match_valid;
  logic [45:0]            match_word;
  logic                   resolved;
  logic                   save_valid;
  logic                   save_slot;
  logic [ACTIVE_BITS-1:0] save_context;

  // MATCH QUEUE AND TABLE ACCESS
  logic       room;
  logic       hold;
  logic       class_select;
  logic       class_write;
  logic       memory_select;
  logic [3:0] memory_enable;
  logic       memory_write;
  logic       lane_busy;

  assign lane_busy = places_busy | byte_valid | pipeline_busy | stage_valid | write_valid;

  rxe_segment_buffer #(
    .SEGMENT_DEPTH (SEGMENT_DEPTH)
  ) u_segment_buffer (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .write_valid (write_valid),
    .write_chunk (write_chunk),
    .write_beat  (write_beat),
    .write_data  (write_data),
    .read_chunk  (read_chunk),
    .read_offset (read_offset),
    .read_byte   (read_byte)
  );

  rxe_serializer u_serializer (
    .clk           (core_clk),
    .reset         (reset),
    .hold          (hold),
    .room          (room),
    .scan_valid    (scan_valid),
    .scan_keep     (scan_keep),
    .scan_chunk    (scan_chunk),
    .scan_offset   (scan_offset),
    .scan_last     (scan_last),
    .scan_flow     (scan_flow),
    .scan_label    (scan_label),
    .scan_new      (scan_new),
    .staged_ready  (staged_ready),
    .staged_kept   (staged_kept),
    .staged_chunk  (staged_chunk),
    .staged_last   (staged_last),
    .staged_flow   (staged_flow),
    .staged_label  (staged_label),
    .staged_new    (staged_new),
    .saving_valid  (saving_valid),
    .read_chunk    (read_chunk),
    .read_offset   (read_offset),
    .read_byte     (read_byte),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_promote (issue_promote),
    .issue_last    (issue_last),
    .issue_save    (issue_save),
    .issue_chunk   (issue_chunk),
    .issue_flow    (issue_flow),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_slot     (byte_slot),
    .byte_offset   (byte_offset),
    .byte_flow     (byte_flow),
    .byte_label    (byte_label),
    .byte_new      (byte_new),
    .byte_last     (byte_last),
    .byte_save     (byte_save),
    .byte_load     (byte_load)
  );

  rxe_class_table u_class_table (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .lookup_byte   (byte_data),
    .access_select (class_select),
    .access_byte   (access_address[7:0]),
    .write         (class_write),
    .write_class   (access_data[3:0]),
    .byte_class    (byte_class)
  );

  rxe_step_unit u_step_unit (
    .clk            (core_clk),
    .reset          (reset),
    .byte_valid     (byte_valid),
    .byte_slot      (byte_slot),
    .byte_offset    (byte_offset),
    .byte_flow      (byte_flow),
    .byte_label     (byte_label),
    .byte_new       (byte_new),
    .byte_last      (byte_last),
    .byte_save      (byte_save),
    .byte_load      (byte_load),
    .staged_context (staged_context),
    .byte_class     (byte_class),
    .step_row       (step_row),
    .step_enable    (step_enable),
    .record_next    (record_next),
    .record         (record),
    .class_valid    (class_valid),
    .pipeline_busy  (pipeline_busy),
    .record_valid   (record_valid),
    .match_valid    (match_valid),
    .match_word     (match_word),
    .resolved       (resolved),
    .save_valid     (save_valid),
    .save_slot      (save_slot),
    .save_context   (save_context)
  );

  rxe_transition_memory u_transition_memory (
    .clk           (core_clk),
    .reset         (reset),
    .step_row      (step_row),
    .step_enable   (step_enable),
    .access_select (memory_select),
    .access_row    (access_address[7:0]),
    .access_enable (memory_enable),
    .access_write  (memory_write),
    .access_data   (access_data),
    .record_next   (record_next),
    .record        (record)
  );

  rxe_context_port u_context_port (
    .clk              (core_clk),
    .reset            (reset),
    .stage_valid      (stage_valid),
    .stage_slot       (stage_slot),
    .stage_chunk      (stage_chunk),
    .stage_flow       (stage_flow),
    .stage_label      (stage_label),
    .stage_length     (stage_length),
    .stage_new        (stage_new),
    .response_valid   (response_valid),
    .response_write   (response_write),
    .response_slot    (response_slot),
    .response_context (response_data[ACTIVE_BITS-1:0]),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_promote    (issue_promote),
    .issue_last       (issue_last),
    .issue_save       (issue_save),
    .issue_chunk      (issue_chunk),
    .issue_flow       (issue_flow),
    .save_valid       (save_valid),
    .save_slot        (save_slot),
    .save_context     (save_context),
    .scan_valid       (scan_valid),
    .scan_keep        (scan_keep),
    .scan_chunk       (scan_chunk),
    .scan_offset      (scan_offset),
    .scan_last        (scan_last),
    .scan_flow        (scan_flow),
    .scan_label       (scan_label),
    .scan_new         (scan_new),
    .staged_ready     (staged_ready),
    .staged_kept      (staged_kept),
    .staged_chunk     (staged_chunk),
    .staged_last      (staged_last),
    .staged_flow      (staged_flow),
    .staged_label     (staged_label),
    .staged_new       (staged_new),
    .staged_context   (staged_context),
    .saving_valid     (saving_valid),
    .places_busy      (places_busy),
    .release_valid    (seg_release_valid),
    .release_chunk    (seg_release_chunk),
    .promote          (seg_promote),
    .done             (seg_done),
    .done_save        (seg_done_save),
    .saved            (seg_saved),
    .request_valid    (ctx_req_valid),
    .request_write    (ctx_req_write),
    .request_slot     (ctx_req_slot),
    .request_flow     (ctx_req_flow),
    .request_data     (ctx_req_data)
  );

  rxe_match_queue u_match_queue (
    .clk         (core_clk),
    .reset       (reset),
    .reserve     (issue_valid),
    .match_valid (match_valid),
    .match_word  (match_word),
    .resolved    (resolved),
    .credit      (credit),
    .room        (room),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data)
  );

  rxe_lane_access u_lane_access (
    .clk              (core_clk),
    .reset            (reset),
    .request_valid    (access_valid),
    .request_write    (access_write),
    .request_target   (access_target),
    .request_bank     (access_address[9:8]),
    .byte_valid       (byte_valid),
    .class_valid      (class_valid),
    .byte_class       (byte_class),
    .record           (record),
    .lane_busy        (lane_busy),
    .record_valid     (record_valid),
    .hold             (hold),
    .class_select     (class_select),
    .class_write      (class_write),
    .memory_select    (memory_select),
    .memory_enable    (memory_enable),
    .memory_write     (memory_write),
    .response_valid   (tbl_rsp_valid),
    .response_data    (tbl_rsp_rdata),
    .busy             (tbl_busy),
    .scanned          (tbl_scanned)
  );

endmodule
