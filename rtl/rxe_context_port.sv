// Slot places of the lane, context restores and saves, and the segment events.
module rxe_context_port (
  input  logic                                     clk,
  input  logic                                     reset,

  input  logic                                     stage_valid,
  input  logic                                     stage_slot,
  input  logic [rxe_pkg::CHUNK_BITS-1:0]           stage_chunk,
  input  logic [rxe_pkg::FLOW_BITS-1:0]            stage_flow,
  input  logic [rxe_pkg::LABEL_BITS-1:0]           stage_label,
  input  logic [rxe_pkg::LENGTH_BITS-1:0]          stage_length,
  input  logic                                     stage_new,

  input  logic                                     response_valid,
  input  logic                                     response_write,
  input  logic                                     response_slot,
  input  logic [rxe_pkg::CONTEXT_ERROR_BIT:0]      response_context,

  input  logic                                     issue_valid,
  input  logic                                     issue_slot,
  input  logic                                     issue_promote,
  input  logic                                     issue_last,
  input  logic                                     issue_save,
  input  logic [rxe_pkg::CHUNK_BITS-1:0]           issue_chunk,
  input  logic [rxe_pkg::FLOW_BITS-1:0]            issue_flow,

  input  logic                                     save_valid,
  input  logic                                     save_slot,
  input  logic [rxe_pkg::CONTEXT_ERROR_BIT:0]      save_context,

  output logic [1:0]                               scan_valid,
  output logic [1:0]                               scan_keep,
  output logic [1:0][rxe_pkg::CHUNK_BITS-1:0]      scan_chunk,
  output logic [1:0][4:0]                          scan_offset,
  output logic [1:0][4:0]                          scan_last,
  output logic [1:0][rxe_pkg::FLOW_BITS-1:0]       scan_flow,
  output logic [1:0][rxe_pkg::LABEL_BITS-1:0]      scan_label,
  output logic [1:0]                               scan_new,
  output logic [1:0]                               staged_ready,
  output logic [1:0]                               staged_kept,
  output logic [1:0][rxe_pkg::CHUNK_BITS-1:0]      staged_chunk,
  output logic [1:0][4:0]                          staged_last,
  output logic [1:0][rxe_pkg::FLOW_BITS-1:0]       staged_flow,
  output logic [1:0][rxe_pkg::LABEL_BITS-1:0]      staged_label,
  output logic [1:0]                               staged_new,
  output logic [1:0][rxe_pkg::CONTEXT_ERROR_BIT:0] staged_context,
  output logic [1:0]                               saving_valid,
  output logic                                     places_busy,

  output logic                                     release_valid,
  output logic [rxe_pkg::CHUNK_BITS-1:0]           release_chunk,
  output logic [1:0]                               promote,
  output logic [1:0]                               done,
  output logic [1:0]                               done_save,
  output logic [1:0]                               saved,

  output logic                                     request_valid,
  output logic                                     request_write,
  output logic                                     request_slot,
  output logic [rxe_pkg::FLOW_BITS-1:0]            request_flow,
  output logic [rxe_pkg::CONTEXT_BITS-1:0]         request_data
);

  localparam int ACTIVE_BITS = rxe_pkg::CONTEXT_ERROR_BIT + 1;
  localparam int FLOW_BITS = rxe_pkg::FLOW_BITS;

  // Staged context status
  localparam logic [1:0] READY = 2'd0;          // initial, kept or restored
  localparam logic [1:0] AFTER_SAVE = 2'd1;     // restore waits for the save acknowledgment
  localparam logic [1:0] RESTORE = 2'd2;        // restore to be issued
  localparam logic [1:0] WAIT_RESPONSE = 2'd3;  // restore issued

  logic [1:0]                 staged_valid;
  logic [1:0][1:0]            staged_status;
  logic [1:0][FLOW_BITS-1:0]  saving_flow;
  logic [1:0]                 acknowledge;
  logic [1:0]                 restored;
  logic [1:0]                 done_next;
  logic [1:0]                 done_save_next;

  for (genvar s = 0; s < 2; s++) begin : g_response
    assign acknowledge[s] = response_valid && response_write && response_slot == 1'(s);
    assign restored[s] = response_valid && !response_write && response_slot == 1'(s);
    assign staged_ready[s] = staged_valid[s] && staged_status[s] == READY;
  end

  // STAGE DECISION
  // A scanning segment whose last byte issues in this cycle ends with its save, so a stage of the
  // same flow then waits for that save instead of keeping the context.
  logic ending;
  logic keep_hit;
  logic save_hit;
  logic restore_now;

  assign ending = issue_valid && issue_last && !issue_promote && issue_slot == stage_slot;
  assign keep_hit = scan_valid[stage_slot] && scan_flow[stage_slot] == stage_flow && !ending;
  assign save_hit = (saving_valid[stage_slot] && !acknowledge[stage_slot] && saving_flow[stage_slot] == stage_flow)
                 || (ending && issue_save && scan_flow[stage_slot] == stage_flow);
  assign restore_now = stage_valid && !stage_new && !keep_hit && !save_hit;

  // REQUEST SELECT
  // Saves go first: at most one final context appears in a cycle and it is sent straight away.
  logic [1:0] restore_pending;
  logic [1:0] send_restore;
  logic       send_stage;

  assign restore_pending[0] = staged_valid[0] && staged_status[0] == RESTORE;
  assign restore_pending[1] = staged_valid[1] && staged_status[1] == RESTORE;
  assign send_restore[0] = !save_valid && restore_pending[0];
  assign send_restore[1] = !save_valid && !restore_pending[0] && restore_pending[1];
  assign send_stage = !save_valid && restore_pending == 2'b00 && restore_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_slot <= 1'b0;
      request_flow <= '0;
      request_data <= '0;
    end else begin
      request_valid <= save_valid || restore_pending != 2'b00 || restore_now;
      request_write <= save_valid;
      if (save_valid) begin
        request_slot <= save_slot;
        request_flow <= saving_flow[save_slot];
        request_data <= {{(rxe_pkg::CONTEXT_BITS - ACTIVE_BITS){1'b0}}, save_context};
      end else if (restore_pending[0]) begin
        request_slot <= 1'b0;
        request_flow <= staged_flow[0];
      end else if (restore_pending[1]) begin
        request_slot <= 1'b1;
        request_flow <= staged_flow[1];
      end else if (restore_now) begin
        request_slot <= stage_slot;
        request_flow <= stage_flow;
      end
    end
  end

  // SLOT PLACES
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic issue_here;
    logic stage_here;

    assign issue_here = issue_valid && issue_slot == 1'(s);
    assign stage_here = stage_valid && stage_slot == 1'(s);

    // Scanning place
    always_ff @(posedge clk) begin
      if (reset) begin
        scan_valid[s] <= 1'b0;
        scan_keep[s] <= 1'b0;
      end else if (issue_here && issue_promote) begin
        scan_valid[s] <= !issue_last;
        scan_keep[s] <= 1'b0;
      end else begin
        if (issue_here && issue_last) begin
          scan_valid[s] <= 1'b0;
        end
        if (stage_here && !stage_new && keep_hit) begin
          scan_keep[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue_here && issue_promote) begin
        scan_chunk[s] <= staged_chunk[s];
        scan_offset[s] <= 5'd1;
        scan_last[s] <= staged_last[s];
        scan_flow[s] <= staged_flow[s];
        scan_label[s] <= staged_label[s];
        scan_new[s] <= staged_new[s];
      end else if (issue_here) begin
        scan_offset[s] <= scan_offset[s] + 5'd1;
      end
    end

    // Staged place
    always_ff @(posedge clk) begin
      if (reset) begin
        staged_valid[s] <= 1'b0;
        staged_status[s] <= READY;
      end else if (stage_here) begin
        staged_valid[s] <= 1'b1;
        if (stage_new || keep_hit) begin
          staged_status[s] <= READY;
        end else if (save_hit) begin
          staged_status[s] <= AFTER_SAVE;
        end else if (send_stage) begin
          staged_status[s] <= WAIT_RESPONSE;
        end else begin
          staged_status[s] <= RESTORE;
        end
      end else begin
        if (issue_here && issue_promote) begin
          staged_valid[s] <= 1'b0;
        end
        if (staged_status[s] == AFTER_SAVE && acknowledge[s]) begin
          staged_status[s] <= RESTORE;
        end
        if (send_restore[s]) begin
          staged_status[s] <= WAIT_RESPONSE;
        end
        if (staged_status[s] == WAIT_RESPONSE && restored[s]) begin
          staged_status[s] <= READY;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (stage_here) begin
        staged_kept[s] <= !stage_new && keep_hit;
        staged_chunk[s] <= stage_chunk;
        staged_last[s] <= 5'(stage_length - 1'b1);
        staged_flow[s] <= stage_flow;
        staged_label[s] <= stage_label;
        staged_new[s] <= stage_new;
      end
    end

    // Only a restore writes the staged context, and the step unit takes the initial context itself.
    always_ff @(posedge clk) begin
      if (restored[s]) begin
        staged_context[s] <= response_context;
      end
    end

    // Saving place
    always_ff @(posedge clk) begin
      if (reset) begin
        saving_valid[s] <= 1'b0;
      end else if (issue_here && issue_last && issue_save) begin
        saving_valid[s] <= 1'b1;
      end else if (acknowledge[s]) begin
        saving_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_here && issue_last && issue_save) begin
        saving_flow[s] <= issue_flow;
      end
    end
  end

  assign places_busy = scan_valid != 2'b00 || staged_valid != 2'b00 || saving_valid != 2'b00;

  // SEGMENT EVENTS
  // The done event is held back one cycle, so that a one-byte segment reports its promote first.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_chunk <= '0;
      promote <= '0;
      done_next <= '0;
      done_save_next <= '0;
      done <= '0;
      done_save <= '0;
      saved <= '0;
    end else begin
      release_valid <= issue_valid && issue_last;
      if (issue_valid && issue_last) begin
        release_chunk <= issue_chunk;
      end
      for (int s = 0; s < 2; s++) begin
        promote[s] <= issue_valid && issue_slot == 1'(s) && issue_promote;
        done_next[s] <= issue_valid && issue_slot == 1'(s) && issue_last;
        done_save_next[s] <= issue_valid && issue_slot == 1'(s) && issue_last && issue_save;
      end
      done <= done_next;
      done_save <= done_save_next;
      saved <= acknowledge;
    end
  end

endmodule
