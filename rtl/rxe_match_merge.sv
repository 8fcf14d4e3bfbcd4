// Round-robin merge of the four lane match queues onto the match link.
module rxe_match_merge
  import rxe_pkg::LANES, rxe_pkg::MATCH_BITS, rxe_pkg::HIT_CREDITS;
(
  input  logic                              core_clk,
  input  logic                              core_reset,

  input  logic [LANES-1:0]                  hit_valid,
  input  logic [LANES-1:0][MATCH_BITS-1:0]  hit_data,
  output logic [LANES-1:0]                  hit_credit,

  output logic                              match_valid,
  input  logic                              match_ready,
  output logic [MATCH_BITS-1:0]             match_data
);

  localparam int LANE_BITS = 2;
  localparam int POINTER_BITS = $clog2(HIT_CREDITS);

  // INPUT REGISTERS
  logic [LANES-1:0]                  input_valid;
  logic [LANES-1:0][MATCH_BITS-1:0]  input_data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      input_valid <= '0;
    end else begin
      input_valid <= hit_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_data <= hit_data;
  end

  // LANE BUFFERS
  logic [LANES-1:0][HIT_CREDITS-1:0][MATCH_BITS-1:0]  buffer;
  logic [LANES-1:0][POINTER_BITS-1:0]                 write_pointer;
  logic [LANES-1:0][POINTER_BITS-1:0]                 read_pointer;
  logic [LANES-1:0][POINTER_BITS:0]                   count;
  logic [LANES-1:0]                                   occupied;
  logic [LANES-1:0]                                   pop;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      occupied[l] = count[l] != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (input_valid[l]) begin
          write_pointer[l] <= write_pointer[l] + POINTER_BITS'(1);
        end
        if (pop[l]) begin
          read_pointer[l] <= read_pointer[l] + POINTER_BITS'(1);
        end
        count[l] <= count[l] + (POINTER_BITS+1)'(input_valid[l]) - (POINTER_BITS+1)'(pop[l]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (input_valid[l]) begin
        buffer[l][write_pointer[l]] <= input_data[l];
      end
    end
  end

  // ROUND ROBIN
  logic                  load;
  logic [LANE_BITS-1:0]  last_grant;
  logic [LANE_BITS-1:0]  grant;
  logic                  grant_valid;
  logic                  skid_valid;

  // The arbiter runs whenever the skid register is empty, so match_ready
  // reaches only the output and skid registers and not the lane buffers.
  assign load = ~skid_valid;

  // The lane after the last one served comes first.
  always_comb begin
    grant = '0;
    grant_valid = 1'b0;
    for (int k = LANES; k >= 1; k--) begin
      if (occupied[last_grant + LANE_BITS'(k)]) begin
        grant = last_grant + LANE_BITS'(k);
        grant_valid = 1'b1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pop[l] = load && grant_valid && grant == LANE_BITS'(l);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      last_grant <= LANE_BITS'(LANES - 1);
    end else if (load && grant_valid) begin
      last_grant <= grant;
    end
  end

  // OUTPUT REGISTERS
  // Each lane's head is read with its own pointer in parallel with the
  // arbitration, so the grant only drives the last AND-OR level.
  logic [LANES-1:0][MATCH_BITS-1:0] lane_head;
  logic [MATCH_BITS-1:0]            head;

  always_comb begin
    head = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_head[l] = buffer[l][read_pointer[l]];
      head = head | ({MATCH_BITS{pop[l]}} & lane_head[l]);
    end
  end

  logic [MATCH_BITS-1:0] offer;
  logic [MATCH_BITS-1:0] skid_data;
  logic                  output_free;

  assign offer = {head[MATCH_BITS-1:4], grant, head[1:0]};
  assign output_free = ~match_valid | match_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      match_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      match_valid <= skid_valid | grant_valid;
      skid_valid <= 1'b0;
    end else if (load && grant_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_free) begin
      match_data <= skid_valid ? skid_data : offer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!output_free && load && grant_valid) begin
      skid_data <= offer;
    end
  end

  // CREDITS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hit_credit <= '0;
    end else begin
      hit_credit <= pop;
    end
  end

endmodule
