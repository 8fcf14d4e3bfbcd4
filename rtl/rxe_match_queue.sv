// Match queue of the lane and its credit-based sender to the merge.
module rxe_match_queue (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            reserve,
  input  logic                            match_valid,
  input  logic [45:0]                     match_word,
  input  logic                            resolved,
  input  logic                            credit,
  output logic                            room,
  output logic                            hit_valid,
  output logic [rxe_pkg::MATCH_BITS-1:0]  hit_data
);

  localparam int DEPTH = rxe_pkg::MATCH_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(rxe_pkg::HIT_CREDITS + 1);

  logic [DEPTH-1:0][45:0]  entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   reserved_next;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    send;
  logic [45:0]             head;

  // RESERVATION
  // Every issued byte holds one entry until it turns out to have no match or its match has left,
  // so a match always finds room and a full queue stops the serializer.
  assign send = count != '0 && credits != '0;
  assign reserved_next = reserved + COUNT_BITS'(reserve) - COUNT_BITS'(resolved) - COUNT_BITS'(send);

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      room <= 1'b1;
    end else begin
      reserved <= reserved_next;
      room <= reserved_next < COUNT_BITS'(DEPTH);
    end
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (match_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(match_valid) - COUNT_BITS'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      entries[write_pointer] <= match_word;
    end
  end

  assign head = entries[read_pointer];

  // SENDER
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(rxe_pkg::HIT_CREDITS);
      hit_valid <= 1'b0;
      hit_data <= '0;
    end else begin
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit);
      hit_valid <= send;
      if (send) begin
        hit_data <= {head[45:2], 2'b00, head[1:0]};
      end
    end
  end

endmodule
