// Counter-guarded step of the two slot contexts and the next transition-memory row.
module rxe_step_unit (
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic                                   byte_valid,
  input  logic                                   byte_slot,
  input  logic [4:0]                             byte_offset,
  input  logic [rxe_pkg::FLOW_BITS-1:0]          byte_flow,
  input  logic [rxe_pkg::LABEL_BITS-1:0]         byte_label,
  input  logic                                   byte_new,
  input  logic                                   byte_last,
  input  logic                                   byte_save,
  input  logic                                   byte_load,
  input  logic [1:0][rxe_pkg::CONTEXT_ERROR_BIT:0] staged_context,

  input  logic [3:0]                             byte_class,
  output logic [7:0]                             step_row,
  output logic [3:0]                             step_enable,
  input  logic [63:0]                            record_next,
  input  logic [63:0]                            record,

  output logic                                   class_valid,
  output logic                                   pipeline_busy,
  output logic                                   record_valid,
  output logic                                   match_valid,
  output logic [45:0]                            match_word,
  output logic                                   resolved,
  output logic                                   save_valid,
  output logic                                   save_slot,
  output logic [rxe_pkg::CONTEXT_ERROR_BIT:0]    save_context
);

  localparam int ACTIVE_BITS = rxe_pkg::CONTEXT_ERROR_BIT + 1;
  localparam int STATE_BITS = rxe_pkg::STATE_BITS;
  localparam int COUNTER_BITS = rxe_pkg::COUNTER_BITS;
  localparam int FLOW_BITS = rxe_pkg::FLOW_BITS;
  localparam int LABEL_BITS = rxe_pkg::LABEL_BITS;
  localparam logic [COUNTER_BITS-1:0] COUNTER_MAX = COUNTER_BITS'(rxe_pkg::COUNTER_MAX);

  // CLASS STAGE
  logic                   class_slot;
  logic [4:0]             class_offset;
  logic [FLOW_BITS-1:0]   class_flow;
  logic [LABEL_BITS-1:0]  class_label;
  logic                   class_new;
  logic                   class_last;
  logic                   class_save;
  logic                   class_load;
  logic [STATE_BITS-1:0]  start_state;
  logic                   use_start;

  // MEMORY STAGE
  logic                   memory_valid;
  logic                   memory_slot;
  logic [4:0]             memory_offset;
  logic [FLOW_BITS-1:0]   memory_flow;
  logic [LABEL_BITS-1:0]  memory_label;
  logic                   memory_new;
  logic                   memory_last;
  logic                   memory_save;
  logic                   memory_load;

  // STEP STAGE
  logic [4:0]             step_offset;
  logic [FLOW_BITS-1:0]   step_flow;
  logic [LABEL_BITS-1:0]  step_label;
  logic                   step_new;
  logic                   step_last;
  logic                   step_save;
  logic                   step_slot;

  // Slot contexts: the slot stepped in this cycle sits in context_step, the other in context_wait.
  logic [ACTIVE_BITS-1:0] context_step;
  logic [ACTIVE_BITS-1:0] context_wait;

  // CLASS STAGE REGISTERS
  // The start select is set when the previous record of the slot is not in the memory stage
  // or when the byte opens a segment with a loaded context.
  always_ff @(posedge clk) begin
    if (reset) begin
      class_valid <= 1'b0;
      class_load <= 1'b0;
      use_start <= 1'b1;
    end else begin
      class_valid <= byte_valid;
      class_load <= byte_valid && byte_load;
      use_start <= (byte_valid && byte_load) || !memory_valid;
    end
  end

  always_ff @(posedge clk) begin
    class_slot <= byte_slot;
    class_offset <= byte_offset;
    class_flow <= byte_flow;
    class_label <= byte_label;
    class_new <= byte_new;
    class_last <= byte_last;
    class_save <= byte_save;
    if (!byte_load) begin
      start_state <= context_wait[rxe_pkg::CONTEXT_STATE_LSB +: STATE_BITS];
    end else if (byte_new) begin
      start_state <= '0;
    end else begin
      start_state <= staged_context[byte_slot][rxe_pkg::CONTEXT_STATE_LSB +: STATE_BITS];
    end
  end

  // MEMORY STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      memory_valid <= 1'b0;
      memory_load <= 1'b0;
      memory_last <= 1'b0;
      memory_save <= 1'b0;
    end else begin
      memory_valid <= class_valid;
      memory_load <= class_load;
      memory_last <= class_valid && class_last;
      memory_save <= class_valid && class_save;
    end
  end

  always_ff @(posedge clk) begin
    memory_slot <= class_slot;
    memory_offset <= class_offset;
    memory_flow <= class_flow;
    memory_label <= class_label;
    memory_new <= class_new;
  end

  // STEP STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      step_last <= 1'b0;
      step_save <= 1'b0;
    end else begin
      record_valid <= memory_valid;
      step_last <= memory_last;
      step_save <= memory_save;
    end
  end

  always_ff @(posedge clk) begin
    step_slot <= memory_slot;
    step_offset <= memory_offset;
    step_flow <= memory_flow;
    step_label <= memory_label;
    step_new <= memory_new;
  end

  // CONTEXT LOAD
  // A new flow takes the initial context here and not through the staged register. Only a
  // restore response writes that register, and none can arrive before this stage has read it.
  logic [ACTIVE_BITS-1:0]        context_load;
  logic [1:0]                    select;
  logic [COUNTER_BITS-1:0]       lower;
  logic [COUNTER_BITS-1:0]       upper;
  logic [3:0]                    in_range;
  logic                          guard;

  always_comb begin
    if (!memory_load) begin
      context_load = context_wait;
    end else if (memory_new) begin
      context_load = '0;
    end else begin
      context_load = staged_context[memory_slot];
    end
  end

  // GUARD
  // Counters and bounds are both known in the memory stage, so the guard is registered there
  // and the loop to the banks starts at the guard flop.
  assign select = record_next[rxe_pkg::RECORD_SELECT_LSB +: 2];
  assign lower = record_next[rxe_pkg::RECORD_LOWER_LSB +: COUNTER_BITS];
  assign upper = record_next[rxe_pkg::RECORD_UPPER_LSB +: COUNTER_BITS];

  // All four counters are compared and the result is selected, to keep the mux off the compare.
  // An upper bound of 2047 needs no case of its own, since no counter exceeds it.
  for (genvar i = 0; i < 4; i++) begin : g_range
    logic [COUNTER_BITS-1:0] value;

    assign value = context_load[rxe_pkg::CONTEXT_COUNTER_LSB + i*COUNTER_BITS +: COUNTER_BITS];
    assign in_range[i] = value >= lower && value <= upper;
  end

  always_ff @(posedge clk) begin
    guard <= in_range[select];
  end

  // STEP
  logic [STATE_BITS-1:0]         pass_state;
  logic [STATE_BITS-1:0]         fail_state;
  logic [15:0]                   tag;
  logic [3:0][COUNTER_BITS-1:0]  counter;
  logic [3:0][COUNTER_BITS-1:0]  counter_next;
  logic [STATE_BITS-1:0]         next_state;
  logic [ACTIVE_BITS-1:0]        stepped;

  assign pass_state = record[rxe_pkg::RECORD_PASS_LSB +: STATE_BITS];
  assign fail_state = record[rxe_pkg::RECORD_FAIL_LSB +: STATE_BITS];
  assign tag = record[rxe_pkg::RECORD_TAG_LSB +: 16];

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic [1:0] action;

    assign counter[i] = context_step[rxe_pkg::CONTEXT_COUNTER_LSB + i*COUNTER_BITS +: COUNTER_BITS];
    assign action = record[rxe_pkg::RECORD_ACTION_LSB + 2*i +: 2];

    always_comb begin
      case (action)
        2'd1:    counter_next[i] = counter[i] == COUNTER_MAX ? counter[i] : counter[i] + 1'b1;
        2'd2:    counter_next[i] = '0;
        2'd3:    counter_next[i] = COUNTER_BITS'(1);
        default: counter_next[i] = counter[i];
      endcase
    end
  end

  assign next_state = guard ? pass_state : fail_state;
  assign stepped = {context_step[rxe_pkg::CONTEXT_ERROR_BIT], counter_next, next_state};

  // NEXT ROW
  assign step_row = {use_start ? start_state : next_state, byte_class[3:2]};

  always_comb begin
    step_enable = '0;
    step_enable[byte_class[1:0]] = class_valid;
  end

  // CONTEXT ROTATION
  always_ff @(posedge clk) begin
    if (reset) begin
      context_step <= '0;
      context_wait <= '0;
    end else begin
      context_step <= context_load;
      context_wait <= record_valid ? stepped : context_step;
    end
  end

  // RESULT STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      match_valid <= 1'b0;
      resolved <= 1'b0;
      save_valid <= 1'b0;
    end else begin
      match_valid <= record_valid && guard && tag != '0;
      resolved <= record_valid && !(guard && tag != '0);
      save_valid <= record_valid && step_last && step_save;
    end
  end

  always_ff @(posedge clk) begin
    save_slot <= step_slot;
    match_word <= {tag, step_flow, step_label, step_offset, step_new, context_step[rxe_pkg::CONTEXT_ERROR_BIT]};
  end

  assign save_context = context_wait;
  assign pipeline_busy = class_valid || memory_valid || record_valid || match_valid || resolved;

endmodule
