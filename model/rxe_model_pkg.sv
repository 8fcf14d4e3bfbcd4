package rxe_model_pkg;

  // SIZES
  localparam int FLOWS = 2048;
  localparam int STATES = 64;
  localparam int CLASSES = 16;
  localparam int COUNTERS = 4;
  localparam int COUNTER_MAX = 2047;

  // CONTEXT AND RECORD
  typedef struct packed {
    logic [5:0]  reserved;
    logic        error;
    logic [10:0] counter3;
    logic [10:0] counter2;
    logic [10:0] counter1;
    logic [10:0] counter0;
    logic [5:0]  state;
  } context_t;

  typedef struct packed {
    logic [3:0]  reserved;
    logic [15:0] tag;
    logic [7:0]  action;
    logic [10:0] upper;
    logic [10:0] lower;
    logic [1:0]  select;
    logic [5:0]  fail;
    logic [5:0]  pass;
  } record_t;

  localparam logic [1:0] ACTION_HOLD = 2'd0;
  localparam logic [1:0] ACTION_INCREMENT = 2'd1;
  localparam logic [1:0] ACTION_RESET = 2'd2;
  localparam logic [1:0] ACTION_SET_ONE = 2'd3;

  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_DOUBLE = 2'd2;

  function automatic record_t make_record(int pass, int fail, int select, int lower, int upper,
                                          logic [7:0] action, int tag);
    record_t record;
    record = '0;
    record.pass = 6'(pass);
    record.fail = 6'(fail);
    record.select = 2'(select);
    record.lower = 11'(lower);
    record.upper = 11'(upper);
    record.action = action;
    record.tag = 16'(tag);
    return record;
  endfunction

  // one action code for each counter, counter 0 first
  function automatic logic [7:0] actions(logic [1:0] a0, logic [1:0] a1, logic [1:0] a2, logic [1:0] a3);
    return {a3, a2, a1, a0};
  endfunction

  function automatic logic [10:0] counter_of(context_t ctx, int index);
    case (index)
      0: return ctx.counter0;
      1: return ctx.counter1;
      2: return ctx.counter2;
      default: return ctx.counter3;
    endcase
  endfunction

  function automatic logic [10:0] apply_action(logic [10:0] value, logic [1:0] code);
    case (code)
      ACTION_HOLD: return value;
      ACTION_INCREMENT: return (value == 11'(COUNTER_MAX)) ? value : value + 11'd1;
      ACTION_RESET: return 11'd0;
      default: return 11'd1;
    endcase
  endfunction

  // SEC-DED (64,57)
  function automatic logic [63:0] secded_encode(logic [56:0] data);
    logic [63:0] code;
    int next;
    code = '0;
    next = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[next];
        next++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      logic check;
      check = 1'b0;
      for (int position = 1; position < 64; position++) begin
        if (((position >> k) & 1) != 0 && position != (1 << k))
          check ^= code[position];
      end
      code[1 << k] = check;
    end
    code[0] = ^code[63:1];
    return code;
  endfunction

  function automatic logic [56:0] secded_extract(logic [63:0] code);
    logic [56:0] data;
    int next;
    next = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[next] = code[position];
        next++;
      end
    end
    return data;
  endfunction

  function automatic void secded_decode(input logic [63:0] code, output logic [56:0] data,
                                        output logic [1:0] status);
    int syndrome;
    logic parity;
    logic [63:0] fixed;
    syndrome = 0;
    for (int position = 1; position < 64; position++)
      if (code[position])
        syndrome ^= position;
    parity = ^code;
    fixed = code;
    if (parity) begin
      fixed[syndrome] = ~fixed[syndrome];
      data = secded_extract(fixed);
      status = STATUS_CORRECTED;
    end else if (syndrome != 0) begin
      context_t flagged;
      flagged = '0;
      flagged.error = 1'b1;
      data = flagged;
      status = STATUS_DOUBLE;
    end else begin
      data = secded_extract(fixed);
      status = STATUS_CLEAN;
    end
  endfunction

  // MATCH WORD
  function automatic logic [47:0] match_word(logic [15:0] tag, logic [10:0] flow, logic [11:0] label,
                                             int offset, logic new_flow, logic error);
    return {tag, flow, label, 5'(offset), 2'b00, new_flow, error};
  endfunction

  // MODEL
  class rxe_model;
    logic [3:0]  class_table [256];
    record_t     records [STATES][CLASSES];
    logic [63:0] code_words [FLOWS];

    // run-time bounds keep the simulator from unrolling the table loops
    int state_count = STATES;
    int class_count = CLASSES;
    int counter_count = COUNTERS;
    int flow_count = FLOWS;
    int byte_count = 256;

    function new();
      for (int b = 0; b < byte_count; b++)
        class_table[b] = '0;
      for (int s = 0; s < state_count; s++)
        for (int c = 0; c < class_count; c++)
          records[s][c] = make_record(s, s, 0, 0, COUNTER_MAX, 8'h00, 0);
      reset_contexts();
    endfunction

    // the initializer writes the all-zero code word to every flow
    function void reset_contexts();
      for (int f = 0; f < flow_count; f++)
        code_words[f] = '0;
    endfunction

    function void debug_write(int flow, logic [56:0] data, logic [63:0] flip);
      code_words[flow] = secded_encode(data) ^ flip;
    endfunction

    function void debug_read(input int flow, output logic [56:0] data, output logic [1:0] status);
      secded_decode(code_words[flow], data, status);
    endfunction

    function context_t restore(int flow);
      logic [56:0] data;
      logic [1:0] status;
      secded_decode(code_words[flow], data, status);
      return context_t'(data);
    endfunction

    // one step; returns the next context and whether a match is emitted
    function context_t step(input context_t ctx, input logic [7:0] value, output logic hit,
                            output logic [15:0] tag);
      record_t record;
      logic [10:0] selected;
      logic guard;
      context_t next;
      record = records[ctx.state][class_table[value]];
      selected = counter_of(ctx, int'(record.select));
      guard = (selected >= record.lower) &&
              ((record.upper == 11'(COUNTER_MAX)) || (selected <= record.upper));
      next = ctx;
      next.state = guard ? record.pass : record.fail;
      next.counter0 = apply_action(ctx.counter0, record.action[1:0]);
      next.counter1 = apply_action(ctx.counter1, record.action[3:2]);
      next.counter2 = apply_action(ctx.counter2, record.action[5:4]);
      next.counter3 = apply_action(ctx.counter3, record.action[7:6]);
      hit = guard && (record.tag != 16'd0);
      tag = record.tag;
      return next;
    endfunction

    function context_t scan(input context_t start, input int flow, input logic [11:0] label,
                            input logic new_flow, input logic [7:0] bytes [$],
                            ref logic [47:0] words [$]);
      context_t ctx;
      logic hit;
      logic [15:0] tag;
      ctx = start;
      foreach (bytes[i]) begin
        ctx = step(ctx, bytes[i], hit, tag);
        if (hit)
          words.push_back(match_word(tag, 11'(flow), label, i, new_flow, ctx.error));
      end
      return ctx;
    endfunction

    // expected matches of one segment from its flow's context; the flow's context moves on
    function void segment(input int flow, input logic [11:0] label, input logic new_flow,
                          input logic [7:0] bytes [$], ref logic [47:0] words [$]);
      context_t ctx;
      ctx = new_flow ? context_t'('0) : restore(flow);
      ctx = scan(ctx, flow, label, new_flow, bytes, words);
      code_words[flow] = secded_encode(ctx);
    endfunction

    // STATES THAT STATE 0 CAN REACH
    function void reachable(ref bit seen [STATES]);
      int frontier [$];
      bit used [CLASSES];
      for (int s = 0; s < state_count; s++)
        seen[s] = 1'b0;
      for (int c = 0; c < class_count; c++)
        used[c] = 1'b0;
      for (int b = 0; b < byte_count; b++)
        used[class_table[b]] = 1'b1;
      seen[0] = 1'b1;
      frontier.push_back(0);
      while (frontier.size() > 0) begin
        int s;
        s = frontier.pop_front();
        for (int c = 0; c < class_count; c++) begin
          if (used[c]) begin
            int targets [2];
            targets[0] = int'(records[s][c].pass);
            targets[1] = int'(records[s][c].fail);
            foreach (targets[t]) begin
              if (!seen[targets[t]]) begin
                seen[targets[t]] = 1'b1;
                frontier.push_back(targets[t]);
              end
            end
          end
        end
      end
    endfunction

    // SUPPORTED-RULE CHECK
    // A start record of counter k resets or presets k and enters a state that counts k. The table is
    // refused when a class that starts counter k is also counted by k in some reachable state.
    function bit check_table(output string reason);
      bit seen [STATES];
      bit counts [STATES][COUNTERS];
      reachable(seen);
      for (int s = 0; s < state_count; s++) begin
        for (int k = 0; k < counter_count; k++) begin
          counts[s][k] = 1'b0;
          for (int c = 0; c < class_count; c++)
            if (records[s][c].action[2*k +: 2] == ACTION_INCREMENT)
              counts[s][k] = 1'b1;
        end
      end
      for (int k = 0; k < counter_count; k++) begin
        for (int c = 0; c < class_count; c++) begin
          bit starts;
          bit counted;
          int start_state;
          int count_state;
          starts = 1'b0;
          counted = 1'b0;
          for (int s = 0; s < state_count; s++) begin
            if (seen[s]) begin
              logic [1:0] code;
              code = records[s][c].action[2*k +: 2];
              if (code == ACTION_INCREMENT) begin
                counted = 1'b1;
                count_state = s;
              end
              if ((code == ACTION_RESET || code == ACTION_SET_ONE) &&
                  (counts[records[s][c].pass][k] || counts[records[s][c].fail][k])) begin
                starts = 1'b1;
                start_state = s;
              end
            end
          end
          if (starts && counted) begin
            reason = $sformatf("class %0d starts counter %0d in state %0d and is counted by it in state %0d",
                               c, k, start_state, count_state);
            return 1'b0;
          end
        end
      end
      reason = "";
      return 1'b1;
    endfunction
  endclass

endpackage
