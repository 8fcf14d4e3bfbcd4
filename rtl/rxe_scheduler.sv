// Slot bookkeeping and staging of waiting segments to lane slots.
module rxe_scheduler
  import rxe_pkg::LANES, rxe_pkg::SLOTS, rxe_pkg::CHUNKS, rxe_pkg::CHUNK_BITS, rxe_pkg::FLOW_BITS,
         rxe_pkg::LABEL_BITS, rxe_pkg::LENGTH_BITS;
(
  input  logic                                             core_clk,
  input  logic                                             core_reset,

  // LANE EVENTS
  input  logic [LANES-1:0][SLOTS-1:0]                      seg_promote,
  input  logic [LANES-1:0][SLOTS-1:0]                      seg_done,
  input  logic [LANES-1:0][SLOTS-1:0]                      seg_done_save,
  input  logic [LANES-1:0][SLOTS-1:0]                      seg_saved,

  // STAGE COMMANDS
  output logic [LANES-1:0]                                 seg_stage_valid,
  output logic [LANES-1:0]                                 seg_stage_slot,
  output logic [LANES-1:0][CHUNK_BITS-1:0]                 seg_stage_chunk,
  output logic [LANES-1:0][FLOW_BITS-1:0]                  seg_stage_flow,
  output logic [LANES-1:0][LABEL_BITS-1:0]                 seg_stage_label,
  output logic [LANES-1:0][LENGTH_BITS-1:0]                seg_stage_length,
  output logic [LANES-1:0]                                 seg_stage_new,

  // WAITING LIST
  input  logic [LANES-1:0][CHUNKS-1:0]                     waiting_valid,
  input  logic [LANES-1:0][CHUNKS-1:0]                     waiting_predecessor,
  input  logic [LANES-1:0][CHUNKS-1:0]                     waiting_blocked,
  input  logic [LANES-1:0][CHUNKS-1:0][2:0]                waiting_block_slot,
  input  logic [LANES-1:0][CHUNKS-1:0][FLOW_BITS-1:0]      waiting_flow,
  input  logic [LANES-1:0][CHUNKS-1:0][LABEL_BITS-1:0]     waiting_label,
  input  logic [LANES-1:0][CHUNKS-1:0][LENGTH_BITS-1:0]    waiting_length,
  input  logic [LANES-1:0][CHUNKS-1:0]                     waiting_new,
  input  logic [LANES-1:0][CHUNKS-1:0][CHUNKS-1:0]         waiting_older,

  // SLOT PLACES
  output logic [LANES-1:0][SLOTS-1:0]                      staged_valid,
  output logic [LANES-1:0][SLOTS-1:0][FLOW_BITS-1:0]       staged_flow,
  output logic [LANES-1:0][SLOTS-1:0][1:0]                 staged_sequence,
  output logic [LANES-1:0][SLOTS-1:0]                      scanning_valid,
  output logic [LANES-1:0][SLOTS-1:0][FLOW_BITS-1:0]       scanning_flow,
  output logic [LANES-1:0][SLOTS-1:0][1:0]                 scanning_sequence,
  output logic [LANES-1:0][SLOTS-1:0]                      saving_valid,
  output logic [LANES-1:0][SLOTS-1:0][FLOW_BITS-1:0]       saving_flow,
  output logic [LANES-1:0][SLOTS-1:0][1:0]                 saving_sequence,
  output logic [LANES-1:0][SLOTS-1:0][3:0]                 live_sequence,

  // STAGE EVENTS
  output logic [LANES-1:0][CHUNKS-1:0]                     stage_select,
  output logic [LANES-1:0][CHUNKS-1:0]                     command_select,
  output logic [LANES-1:0]                                 command_slot,
  output logic [LANES-1:0][1:0]                            command_sequence,

  output logic                                             idle
);

  localparam int LANE_BITS = 2;

  // LANE EVENT REGISTERS
  logic [LANES-1:0][SLOTS-1:0] promote;
  logic [LANES-1:0][SLOTS-1:0] done;
  logic [LANES-1:0][SLOTS-1:0] done_save;
  logic [LANES-1:0][SLOTS-1:0] saved;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      promote <= '0;
      done <= '0;
      done_save <= '0;
      saved <= '0;
    end else begin
      promote <= seg_promote;
      done <= seg_done;
      done_save <= seg_done_save;
      saved <= seg_saved;
    end
  end

  // LIVE SEQUENCES
  // Every flow that enters a slot gets a sequence number that no other place
  // of that slot holds. A waiting segment blocked by a slot refers to the
  // youngest place of its flow by this number.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        for (int q = 0; q < 4; q++) begin
          live_sequence[l][s][q] = (staged_valid[l][s] && staged_sequence[l][s] == 2'(q))
                                 | (scanning_valid[l][s] && scanning_sequence[l][s] == 2'(q))
                                 | (saving_valid[l][s] && saving_sequence[l][s] == 2'(q));
        end
      end
    end
  end

  // ELIGIBILITY STAGE
  // The registered eligibility leaves out the staged place, which is checked
  // at the pick. It can only be stale towards eligible for a segment that was
  // staged in the previous cycle, and the pick masks that with the valid bit.
  logic [LANES-1:0][CHUNKS-1:0][SLOTS-1:0] eligible;
  logic [LANES-1:0][CHUNKS-1:0][SLOTS-1:0] eligible_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        for (int s = 0; s < SLOTS; s++) begin
          eligible[l][c][s] = waiting_valid[l][c] & ~waiting_predecessor[l][c]
                            & ~(waiting_blocked[l][c] && waiting_block_slot[l][c] != {LANE_BITS'(l), 1'(s)});
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible;
    end
  end

  // PICK STAGE
  logic [LANES-1:0][SLOTS-1:0]   staged_free;
  logic [LANES-1:0][CHUNKS-1:0]  candidate_a;
  logic [LANES-1:0][CHUNKS-1:0]  candidate_b;
  logic [LANES-1:0][CHUNKS-1:0]  candidate;
  logic [LANES-1:0]              stage_valid;
  logic [LANES-1:0]              stage_slot;
  logic [LANES-1:0][1:0]         stage_sequence;
  logic [LANES-1:0]              select_a;
  logic [LANES-1:0]              select_b;
  logic [LANES-1:0]              prefer_b;
  logic [LANES-1:0][SLOTS-1:0][1:0] free_sequence;

  assign staged_free = ~staged_valid | promote;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        candidate_a[l][c] = eligible_q[l][c][0] & waiting_valid[l][c] & staged_free[l][0];
        candidate_b[l][c] = eligible_q[l][c][1] & waiting_valid[l][c] & staged_free[l][1];
      end
    end
  end

  assign candidate = candidate_a | candidate_b;

  // OLDEST CANDIDATE
  // older_than[l][i] marks the entries of lane l that arrived before entry i.
  logic [LANES-1:0][CHUNKS-1:0][CHUNKS-1:0] older_than;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < CHUNKS; i++) begin
        for (int j = 0; j < CHUNKS; j++) begin
          older_than[l][i][j] = waiting_older[l][j][i];
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < CHUNKS; i++) begin
        stage_select[l][i] = candidate[l][i] & ~(|(candidate[l] & older_than[l][i]));
      end
    end
  end

  // A segment that may go to either slot goes to A, unless only B is
  // without a scanning segment.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      stage_valid[l] = |candidate[l];
      select_a[l] = |(stage_select[l] & candidate_a[l]);
      select_b[l] = |(stage_select[l] & candidate_b[l]);
      prefer_b[l] = scanning_valid[l][0] & ~scanning_valid[l][1];
      stage_slot[l] = select_b[l] & (~select_a[l] | prefer_b[l]);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        free_sequence[l][s] = '0;
        for (int q = 3; q >= 0; q--) begin
          if (!live_sequence[l][s][q]) begin
            free_sequence[l][s] = 2'(q);
          end
        end
      end
      stage_sequence[l] = free_sequence[l][stage_slot[l]];
    end
  end

  // STAGE COMMAND
  logic [LANES-1:0][CHUNK_BITS-1:0]   select_chunk;
  logic [LANES-1:0][FLOW_BITS-1:0]    select_flow;
  logic [LANES-1:0][LABEL_BITS-1:0]   select_label;
  logic [LANES-1:0][LENGTH_BITS-1:0]  select_length;
  logic [LANES-1:0]                   select_new;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      select_chunk[l] = '0;
      select_flow[l] = '0;
      select_label[l] = '0;
      select_length[l] = '0;
      select_new[l] = 1'b0;
      for (int c = 0; c < CHUNKS; c++) begin
        select_chunk[l] = select_chunk[l] | ({CHUNK_BITS{stage_select[l][c]}} & CHUNK_BITS'(c));
        select_flow[l] = select_flow[l] | ({FLOW_BITS{stage_select[l][c]}} & waiting_flow[l][c]);
        select_label[l] = select_label[l] | ({LABEL_BITS{stage_select[l][c]}} & waiting_label[l][c]);
        select_length[l] = select_length[l] | ({LENGTH_BITS{stage_select[l][c]}} & waiting_length[l][c]);
        select_new[l] = select_new[l] | (stage_select[l][c] & waiting_new[l][c]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      seg_stage_valid <= '0;
    end else begin
      seg_stage_valid <= stage_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (stage_valid[l]) begin
        command_sequence[l] <= stage_sequence[l];
        seg_stage_slot[l] <= stage_slot[l];
        seg_stage_chunk[l] <= select_chunk[l];
        seg_stage_flow[l] <= select_flow[l];
        seg_stage_label[l] <= select_label[l];
        seg_stage_length[l] <= select_length[l];
        seg_stage_new[l] <= select_new[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        command_select[l][c] = seg_stage_valid[l] && seg_stage_chunk[l] == CHUNK_BITS'(c);
      end
    end
  end

  assign command_slot = seg_stage_slot;

  // SLOT PLACES
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      staged_valid <= '0;
      scanning_valid <= '0;
      saving_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (stage_valid[l] && stage_slot[l] == 1'(s)) begin
            staged_valid[l][s] <= 1'b1;
          end else if (promote[l][s]) begin
            staged_valid[l][s] <= 1'b0;
          end

          if (promote[l][s]) begin
            scanning_valid[l][s] <= staged_valid[l][s];
          end else if (done[l][s]) begin
            scanning_valid[l][s] <= 1'b0;
          end

          if (done[l][s] && done_save[l][s]) begin
            saving_valid[l][s] <= scanning_valid[l][s];
          end else if (saved[l][s]) begin
            saving_valid[l][s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (stage_valid[l] && stage_slot[l] == 1'(s)) begin
          staged_flow[l][s] <= select_flow[l];
          staged_sequence[l][s] <= stage_sequence[l];
        end
        if (promote[l][s]) begin
          scanning_flow[l][s] <= staged_flow[l][s];
          scanning_sequence[l][s] <= staged_sequence[l][s];
        end
        if (done[l][s] && done_save[l][s]) begin
          saving_flow[l][s] <= scanning_flow[l][s];
          saving_sequence[l][s] <= scanning_sequence[l][s];
        end
      end
    end
  end

  // IDLE
  assign idle = ~(|staged_valid) & ~(|scanning_valid) & ~(|saving_valid) & ~(|seg_stage_valid);

endmodule
