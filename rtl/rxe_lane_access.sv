// Table access to the class table and the transition memory, and the lane status.
module rxe_lane_access (
  input  logic        clk,
  input  logic        reset,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic        request_target,
  input  logic [1:0]  request_bank,
  input  logic        byte_valid,
  input  logic        class_valid,
  input  logic [3:0]  byte_class,
  input  logic [63:0] record,
  input  logic        lane_busy,
  input  logic        record_valid,
  output logic        hold,
  output logic        class_select,
  output logic        class_write,
  output logic        memory_select,
  output logic [3:0]  memory_enable,
  output logic        memory_write,
  output logic        response_valid,
  output logic [63:0] response_data,
  output logic        busy,
  output logic        scanned
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PENDING = 3'd1;   // serializer stopped, bytes drain
  localparam logic [2:0] EXECUTE = 3'd2;   // table or bank port taken
  localparam logic [2:0] FIRST = 3'd3;     // class read or write done
  localparam logic [2:0] SECOND = 3'd4;    // record registered

  logic [2:0] state;
  logic       memory_read;

  assign hold = state != IDLE;
  assign memory_read = request_target && !request_write;

  // SEQUENCE
  // Requests normally come only while the lane is idle. One that does not waits here until no
  // byte is left in front of the class table and the banks.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    state <= request_valid ? PENDING : IDLE;
        PENDING: state <= !byte_valid && !class_valid ? EXECUTE : PENDING;
        EXECUTE: state <= FIRST;
        FIRST:   state <= memory_read ? SECOND : IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // PORT SELECTS
  always_ff @(posedge clk) begin
    if (reset) begin
      class_select <= 1'b0;
      class_write <= 1'b0;
      memory_select <= 1'b0;
      memory_enable <= '0;
      memory_write <= 1'b0;
    end else begin
      class_select <= 1'b0;
      class_write <= 1'b0;
      memory_select <= 1'b0;
      memory_enable <= '0;
      memory_write <= 1'b0;
      if (state == PENDING && !byte_valid && !class_valid) begin
        class_select <= !request_target;
        class_write <= !request_target && request_write;
        memory_select <= request_target;
        memory_enable[request_bank] <= request_target;
        memory_write <= request_target && request_write;
      end
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= (state == FIRST && !memory_read) || state == SECOND;
      if (state == FIRST && !memory_read) begin
        response_data <= request_write ? 64'd0 : {60'd0, byte_class};
      end else if (state == SECOND) begin
        response_data <= record;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      scanned <= 1'b0;
    end else begin
      busy <= lane_busy;
      scanned <= record_valid;
    end
  end

endmodule
