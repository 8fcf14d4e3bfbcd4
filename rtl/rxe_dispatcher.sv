// Ingress, chunk allocation and waiting list of the cluster.
module rxe_dispatcher
  import rxe_pkg::LANES, rxe_pkg::SLOTS, rxe_pkg::CHUNKS, rxe_pkg::CHUNK_BITS, rxe_pkg::FLOW_BITS,
         rxe_pkg::LABEL_BITS, rxe_pkg::LENGTH_BITS;
(
  input  logic                                             core_clk,
  input  logic                                             core_reset,
  input  logic                                             core_reset_next,
  input  logic                                             test_mode,
  input  logic                                             run,
  input  logic                                             core_initialized,

  // INGRESS
  input  logic                                             in_tvalid,
  output logic                                             in_tready,
  input  logic [63:0]                                      in_tdata,
  input  logic [7:0]                                       in_tkeep,
  input  logic                                             in_tlast,
  input  logic [FLOW_BITS-1:0]                             in_tid,
  input  logic [13:0]                                      in_tuser,

  // LANE BUFFERS
  output logic [LANES-1:0]                                 seg_write_valid,
  output logic [LANES-1:0][CHUNK_BITS-1:0]                 seg_write_chunk,
  output logic [LANES-1:0][1:0]                            seg_write_beat,
  output logic [LANES-1:0][63:0]                           seg_write_data,
  input  logic [LANES-1:0]                                 seg_release_valid,
  input  logic [LANES-1:0][CHUNK_BITS-1:0]                 seg_release_chunk,

  // SLOT PLACES
  input  logic [LANES-1:0][SLOTS-1:0]                      staged_valid,
  input  logic [LANES-1:0][SLOTS-1:0][FLOW_BITS-1:0]       staged_flow,
  input  logic [LANES-1:0][SLOTS-1:0][1:0]                 staged_sequence,
  input  logic [LANES-1:0][SLOTS-1:0]                      scanning_valid,
  input  logic [LANES-1:0][SLOTS-1:0][FLOW_BITS-1:0]       scanning_flow,
  input  logic [LANES-1:0][SLOTS-1:0][1:0]                 scanning_sequence,
  input  logic [LANES-1:0][SLOTS-1:0]                      saving_valid,
  input  logic [LANES-1:0][SLOTS-1:0][FLOW_BITS-1:0]       saving_flow,
  input  logic [LANES-1:0][SLOTS-1:0][1:0]                 saving_sequence,
  input  logic [LANES-1:0][SLOTS-1:0][3:0]                 live_sequence,

  // STAGE EVENTS
  input  logic [LANES-1:0][CHUNKS-1:0]                     stage_select,
  input  logic [LANES-1:0][CHUNKS-1:0]                     command_select,
  input  logic [LANES-1:0]                                 command_slot,
  input  logic [LANES-1:0][1:0]                            command_sequence,

  // WAITING LIST
  output logic [LANES-1:0][CHUNKS-1:0]                     waiting_valid,
  output logic [LANES-1:0][CHUNKS-1:0]                     waiting_predecessor,
  output logic [LANES-1:0][CHUNKS-1:0]                     waiting_blocked,
  output logic [LANES-1:0][CHUNKS-1:0][2:0]                waiting_block_slot,
  output logic [LANES-1:0][CHUNKS-1:0][FLOW_BITS-1:0]      waiting_flow,
  output logic [LANES-1:0][CHUNKS-1:0][LABEL_BITS-1:0]     waiting_label,
  output logic [LANES-1:0][CHUNKS-1:0][LENGTH_BITS-1:0]    waiting_length,
  output logic [LANES-1:0][CHUNKS-1:0]                     waiting_new,
  output logic [LANES-1:0][CHUNKS-1:0][CHUNKS-1:0]         waiting_older,

  output logic                                             idle
);

  localparam int LANE_BITS = 2;

  // INGRESS READY
  logic                   ready;
  logic                   accept;
  logic                   pin_open;
  logic                   pin_open_next;
  logic                   pin_new_segment;
  logic                   chunks_for_one;
  logic                   chunks_for_two;

  assign accept = in_tvalid & ready;
  assign pin_new_segment = accept & in_tuser[13] & ~pin_open;
  assign pin_open_next = accept ? ((in_tuser[13] | pin_open) & ~in_tlast) : pin_open;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pin_open <= 1'b0;
    end else begin
      pin_open <= pin_open_next;
    end
  end

  // Ready is decided a cycle ahead and without the pin's valid, so it keeps
  // enough free chunks for the beat in the input register, a first beat at
  // the pins now, and a first beat in the next cycle. It stays low in the
  // reset cycle too, whose core_initialized is the one from before the reset.
  always_ff @(posedge core_clk) begin
    if (core_reset_next | core_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= core_initialized & (pin_open_next | (run & (pin_new_segment ? chunks_for_two : chunks_for_one)));
    end
  end

  assign in_tready = ready;

  // INPUT REGISTERS
  logic                   beat_valid;
  logic [63:0]            beat_data;
  logic [7:0]             beat_keep;
  logic                   beat_last;
  logic [FLOW_BITS-1:0]   beat_flow;
  logic [13:0]            beat_user;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_data <= in_tdata;
    beat_keep <= in_tkeep;
    beat_last <= in_tlast;
    beat_flow <= in_tid;
    beat_user <= in_tuser;
  end

  // SEGMENT ASSEMBLY
  logic                    open;
  logic [LANE_BITS-1:0]    segment_lane;
  logic [CHUNK_BITS-1:0]   segment_chunk;
  logic [2:0]              segment_beats;
  logic [FLOW_BITS-1:0]    segment_flow;
  logic [LABEL_BITS-1:0]   segment_label;
  logic                    segment_new;

  logic                    beat_start;
  logic                    beat_continue;
  logic                    new_segment;
  logic                    write_beat;
  logic [1:0]              write_index;
  logic                    finish;
  logic [3:0]              keep_count;
  logic [LENGTH_BITS-1:0]  finish_length;
  logic [FLOW_BITS-1:0]    finish_flow;
  logic                    finish_empty;
  logic [LANE_BITS-1:0]    target_lane;
  logic [CHUNK_BITS-1:0]   target_chunk;
  logic [LANE_BITS-1:0]    allocate_lane;
  logic [CHUNK_BITS-1:0]   allocate_chunk;

  assign beat_start = beat_valid & beat_user[13];
  assign beat_continue = beat_valid & ~beat_user[13] & open;
  assign new_segment = beat_start & ~open;
  assign write_beat = beat_start | (beat_continue & (segment_beats != 3'd4));
  assign write_index = beat_start ? 2'd0 : segment_beats[1:0];
  assign finish = (beat_start | beat_continue) & beat_last;

  always_comb begin
    keep_count = '0;
    for (int b = 0; b < 8; b++) begin
      keep_count = keep_count + {3'd0, beat_keep[b]};
    end
  end

  // Beats past the fourth are dropped, so such a segment ends with 32 bytes.
  always_comb begin
    if (beat_start) begin
      finish_length = {2'd0, keep_count};
    end else if (segment_beats == 3'd4) begin
      finish_length = 6'd32;
    end else begin
      finish_length = {segment_beats, 3'd0} + {2'd0, keep_count};
    end
  end

  assign finish_empty = finish_length == '0;
  assign finish_flow = beat_start ? beat_flow : segment_flow;
  assign target_lane = new_segment ? allocate_lane : segment_lane;
  assign target_chunk = new_segment ? allocate_chunk : segment_chunk;

  // A start beat inside an open segment restarts it in the same chunk.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      open <= 1'b0;
      segment_beats <= '0;
    end else if (beat_start) begin
      open <= ~beat_last;
      segment_beats <= 3'd1;
    end else if (beat_continue) begin
      open <= ~beat_last;
      if (segment_beats != 3'd4) begin
        segment_beats <= segment_beats + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_start) begin
      segment_lane <= target_lane;
      segment_chunk <= target_chunk;
      segment_flow <= beat_flow;
      segment_label <= beat_user[LABEL_BITS-1:0];
      segment_new <= beat_user[12];
    end
  end

  // FREE CHUNKS
  logic [LANES-1:0][CHUNKS-1:0]        free_mask;
  logic [LANES-1:0]                    release_valid;
  logic [LANES-1:0][CHUNK_BITS-1:0]    release_chunk;
  logic [LANES-1:0][2:0]               free_count;
  logic [LANES-1:0]                    lane_has_free;
  logic [4:0]                          free_total;
  logic [4:0]                          free_needed;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      release_valid <= '0;
    end else begin
      release_valid <= seg_release_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    release_chunk <= seg_release_chunk;
  end

  always_comb begin
    free_total = '0;
    for (int l = 0; l < LANES; l++) begin
      free_count[l] = '0;
      for (int c = 0; c < CHUNKS; c++) begin
        free_count[l] = free_count[l] + {2'd0, free_mask[l][c]};
      end
      lane_has_free[l] = |free_mask[l];
      free_total = free_total + {2'd0, free_count[l]};
    end
  end

  assign free_needed = {4'd0, new_segment};
  assign chunks_for_one = free_total > free_needed;
  assign chunks_for_two = free_total > free_needed + 5'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      free_mask <= '1;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < CHUNKS; c++) begin
          if (new_segment && allocate_lane == LANE_BITS'(l) && allocate_chunk == CHUNK_BITS'(c)) begin
            free_mask[l][c] <= 1'b0;
          end
          if (release_valid[l] && release_chunk[l] == CHUNK_BITS'(c)) begin
            free_mask[l][c] <= 1'b1;
          end
          if (finish && finish_empty && target_lane == LANE_BITS'(l) && target_chunk == CHUNK_BITS'(c)) begin
            free_mask[l][c] <= 1'b1;
          end
        end
      end
    end
  end

  // LANE CHOICE
  logic [LANES-1:0]                    waiting_affinity;
  logic [LANES-1:0]                    affinity;
  logic [LANES-1:0]                    affinity_free;
  logic [LANES-1:0]                    most_free;
  logic [LANE_BITS-1:0]                round_robin;
  logic [LANES-1:0]                    lane_choice;
  logic [LANES-1:0][CHUNK_BITS-1:0]    first_free;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      affinity[l] = waiting_affinity[l];
      for (int s = 0; s < SLOTS; s++) begin
        if (scanning_valid[l][s] && scanning_flow[l][s] == beat_flow) begin
          affinity[l] = 1'b1;
        end
        if (staged_valid[l][s] && staged_flow[l][s] == beat_flow) begin
          affinity[l] = 1'b1;
        end
      end
    end
  end

  assign affinity_free = affinity & lane_has_free;

  // Lane l wins when no other lane has more free chunks, and on a tie when
  // it comes first counting from the round-robin pointer.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      most_free[l] = lane_has_free[l];
      for (int m = 0; m < LANES; m++) begin
        if (m != l) begin
          if (free_count[m] > free_count[l]) begin
            most_free[l] = 1'b0;
          end
          if (free_count[m] == free_count[l]
              && (LANE_BITS'(m) - round_robin) < (LANE_BITS'(l) - round_robin)) begin
            most_free[l] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    lane_choice = most_free;
    if (|affinity_free) begin
      lane_choice = affinity_free;
    end
  end

  always_comb begin
    allocate_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_choice[l]) begin
        allocate_lane = LANE_BITS'(l);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first_free[l] = '0;
      for (int c = CHUNKS - 1; c >= 0; c--) begin
        if (free_mask[l][c]) begin
          first_free[l] = CHUNK_BITS'(c);
        end
      end
    end
  end

  assign allocate_chunk = first_free[allocate_lane];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      round_robin <= '0;
    end else if (new_segment && !(|affinity_free)) begin
      round_robin <= allocate_lane + LANE_BITS'(1);
    end
  end

  // BEAT WRITES
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      seg_write_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        seg_write_valid[l] <= write_beat && target_lane == LANE_BITS'(l);
      end
    end
  end

  // Chunk, entry and data are shared by the four lanes; only the valid
  // selects the lane.
  logic [CHUNK_BITS-1:0]  write_chunk;
  logic [1:0]             write_entry;
  logic [63:0]            write_data;

  always_ff @(posedge core_clk) begin
    write_chunk <= target_chunk;
    write_entry <= write_index;
    write_data <= beat_data;
  end

  assign seg_write_chunk = {LANES{write_chunk}};
  assign seg_write_beat = {LANES{write_entry}};
  assign seg_write_data = {LANES{write_data}};

  // FINISHED SEGMENT
  logic                    record_valid;
  logic [LANE_BITS-1:0]    record_lane;
  logic [CHUNK_BITS-1:0]   record_chunk;
  logic [FLOW_BITS-1:0]    record_flow;
  logic [LABEL_BITS-1:0]   record_label;
  logic [LENGTH_BITS-1:0]  record_length;
  logic                    record_new;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= finish & ~finish_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    if (finish) begin
      record_lane <= target_lane;
      record_chunk <= target_chunk;
      record_flow <= finish_flow;
      record_label <= beat_start ? beat_user[LABEL_BITS-1:0] : segment_label;
      record_length <= finish_length;
      record_new <= beat_start ? beat_user[12] : segment_new;
    end
  end

  // WAITING ENTRY STATE
  logic [LANES-1:0][CHUNKS-1:0]             create;
  logic [LANES-1:0][CHUNKS-1:0]             tail;
  logic [LANES-1:0][CHUNKS-1:0][LANE_BITS-1:0]  predecessor_lane;
  logic [LANES-1:0][CHUNKS-1:0][CHUNK_BITS-1:0] predecessor_chunk;
  logic [LANES-1:0][CHUNKS-1:0]             block_valid;
  logic [LANES-1:0][CHUNKS-1:0][1:0]        block_sequence;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        create[l][c] = record_valid && record_lane == LANE_BITS'(l) && record_chunk == CHUNK_BITS'(c);
      end
    end
  end

  // CREATION LOOKUP
  // The new segment waits behind the youngest waiting segment of its flow.
  // With none, it is blocked by the youngest place of its flow in a slot.
  // A tail staged in this cycle still counts as waiting; the successor
  // update below then hands its slot on one cycle later.
  logic [LANES-1:0][CHUNKS-1:0]   tail_hit;
  logic                           tail_any;
  logic [LANE_BITS-1:0]           tail_lane;
  logic [CHUNK_BITS-1:0]          tail_chunk;
  logic                           place_any;
  logic [2:0]                     place_slot;
  logic [1:0]                     place_sequence;
  logic                           create_block;

  always_comb begin
    tail_any = 1'b0;
    tail_lane = '0;
    tail_chunk = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        tail_hit[l][c] = waiting_valid[l][c] & tail[l][c] & (waiting_flow[l][c] == record_flow);
        if (tail_hit[l][c]) begin
          tail_any = 1'b1;
          tail_lane = LANE_BITS'(l);
          tail_chunk = CHUNK_BITS'(c);
        end
      end
    end
  end

  always_comb begin
    place_any = 1'b0;
    place_slot = '0;
    place_sequence = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (saving_valid[l][s] && saving_flow[l][s] == record_flow) begin
          place_any = 1'b1;
          place_slot = {LANE_BITS'(l), 1'(s)};
          place_sequence = saving_sequence[l][s];
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (scanning_valid[l][s] && scanning_flow[l][s] == record_flow) begin
          place_any = 1'b1;
          place_slot = {LANE_BITS'(l), 1'(s)};
          place_sequence = scanning_sequence[l][s];
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (staged_valid[l][s] && staged_flow[l][s] == record_flow) begin
          place_any = 1'b1;
          place_slot = {LANE_BITS'(l), 1'(s)};
          place_sequence = staged_sequence[l][s];
        end
      end
    end
  end

  assign create_block = ~tail_any & place_any;

  // ENTRY UPDATE
  // Successors follow the registered stage commands. The entry of a staged
  // segment is already invalid then, and its successor stays ineligible for
  // that one extra cycle.
  logic [LANES-1:0][CHUNKS-1:0] successor;
  logic [LANES-1:0][CHUNKS-1:0] block_live;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        successor[l][c] = waiting_predecessor[l][c]
                        & command_select[predecessor_lane[l][c]][predecessor_chunk[l][c]];
        block_live[l][c] = block_valid[l][c]
                         & live_sequence[waiting_block_slot[l][c][2:1]][waiting_block_slot[l][c][0]][block_sequence[l][c]];
      end
    end
  end

  assign waiting_blocked = block_live;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      waiting_valid <= '0;
      waiting_predecessor <= '0;
      block_valid <= '0;
      tail <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < CHUNKS; c++) begin
          if (create[l][c]) begin
            waiting_valid[l][c] <= 1'b1;
            tail[l][c] <= 1'b1;
            waiting_predecessor[l][c] <= tail_any;
            block_valid[l][c] <= create_block;
          end else begin
            if (stage_select[l][c]) begin
              waiting_valid[l][c] <= 1'b0;
            end
            if (tail_hit[l][c] && record_valid) begin
              tail[l][c] <= 1'b0;
            end
            if (successor[l][c]) begin
              waiting_predecessor[l][c] <= 1'b0;
              block_valid[l][c] <= 1'b1;
            end else begin
              block_valid[l][c] <= block_live[l][c];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        if (create[l][c]) begin
          predecessor_lane[l][c] <= tail_lane;
          predecessor_chunk[l][c] <= tail_chunk;
          waiting_block_slot[l][c] <= place_slot;
          block_sequence[l][c] <= place_sequence;
        end else if (successor[l][c]) begin
          waiting_block_slot[l][c] <= {predecessor_lane[l][c], command_slot[predecessor_lane[l][c]]};
          block_sequence[l][c] <= command_sequence[predecessor_lane[l][c]];
        end
      end
    end
  end

  // ENTRY AGES
  // waiting_older[l][j][i] is set when entry j of lane l arrived before entry i.
  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < CHUNKS; i++) begin
        for (int j = 0; j < CHUNKS; j++) begin
          if (i == j) begin
            waiting_older[l][j][i] <= 1'b0;
          end else if (create[l][i]) begin
            waiting_older[l][j][i] <= waiting_valid[l][j];
          end else if (create[l][j]) begin
            waiting_older[l][j][i] <= 1'b0;
          end
        end
      end
    end
  end

  // ENTRY FIELDS
  // Each entry's fields change only when the entry is created, so every
  // entry gets a clock gate enabled by its own create strobe.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < CHUNKS; c++) begin : g_entry
      logic entry_clk;

      rxe_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (create[l][c]),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      logic [FLOW_BITS-1:0]    entry_flow;
      logic [LABEL_BITS-1:0]   entry_label;
      logic [LENGTH_BITS-1:0]  entry_length;
      logic                    entry_new;

      always_ff @(posedge entry_clk) begin
        entry_flow <= record_flow;
        entry_label <= record_label;
        entry_length <= record_length;
        entry_new <= record_new;
      end

      assign waiting_flow[l][c] = entry_flow;
      assign waiting_label[l][c] = entry_label;
      assign waiting_length[l][c] = entry_length;
      assign waiting_new[l][c] = entry_new;
    end
  end

  // WAITING AFFINITY
  // The pin flow is compared a cycle ahead with what the finished segment and
  // each waiting entry will hold next, so the chunk choice only gates the
  // registered matches with the valid and tail bits. A finished segment is
  // the youngest of its flow and wins over the tail it will follow.
  logic                              record_match;
  logic [LANES-1:0][CHUNKS-1:0]      entry_match;
  logic                              record_affinity;

  always_ff @(posedge core_clk) begin
    record_match <= finish ? (in_tid == finish_flow) : (in_tid == record_flow);
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        entry_match[l][c] <= create[l][c] ? (in_tid == record_flow) : (in_tid == waiting_flow[l][c]);
      end
    end
  end

  assign record_affinity = record_valid & record_match;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (record_affinity) begin
        waiting_affinity[l] = record_lane == LANE_BITS'(l);
      end else begin
        waiting_affinity[l] = |(entry_match[l] & waiting_valid[l] & tail[l]);
      end
    end
  end

  // IDLE
  assign idle = ~pin_open & ~open & ~beat_valid & ~record_valid & ~(|seg_write_valid) & ~(|waiting_valid);

endmodule
