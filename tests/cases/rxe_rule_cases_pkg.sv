package rxe_rule_cases_pkg;

  import rxe_model_pkg::*;
  import rxe_tb_pkg::*;

  // RULE TABLES

  localparam int BODY_CLASSES = 8;
  localparam int START_CLASS = 8;   // classes 8 to 11 start rules 0 to 3
  localparam int END_CLASS = 12;    // classes 12 to 15 end rules 0 to 3

  // Counting states of rules 0 to 3. Every one has bit 3 set and together they set each state bit,
  // so a state bit lost on the way to the next row leaves the rule in a state that was never loaded.
  localparam int RULE_STATE [4] = '{13, 26, 41, 58};

  // rule counted in a state, -1 for none
  function automatic int rule_of_state(int state);
    foreach (RULE_STATE[k])
      if (RULE_STATE[k] == state)
        return k;
    return -1;
  endfunction

  // Random byte classes, every class given at least one byte.
  function automatic void random_classes(rxe_model model, rxe_random rng);
    int order [256];
    foreach (order[b])
      order[b] = b;
    for (int b = 255; b > 0; b--) begin
      int j;
      int t;
      j = rng.range(0, b);
      t = order[b];
      order[b] = order[j];
      order[j] = t;
    end
    foreach (order[i])
      model.class_table[order[i]] = (i < CLASSES) ? 4'(i) : 4'(rng.range(0, CLASSES - 1));
  endfunction

  // Four counted rules, rule k as "start_k body_k{n,m} end_k" on counter k in state RULE_STATE[k].
  // Start classes never count, so the table passes the supported-rule check.
  function automatic void rule_set(rxe_model model, rxe_random rng);
    int sources [5];
    random_classes(model, rng);
    foreach (model.records[s, c])
      model.records[s][c] = make_record(s, s, 0, 0, COUNTER_MAX, 8'h00, 0);

    sources[0] = 0;
    foreach (RULE_STATE[k])
      sources[k + 1] = RULE_STATE[k];
    foreach (sources[i]) begin
      int s;
      s = sources[i];
      for (int c = 0; c < CLASSES; c++)
        model.records[s][c] = make_record(0, 0, rng.range(0, 3), 0, COUNTER_MAX, 8'h00, 0);

      // rule starts
      for (int k = 0; k < 4; k++) begin
        logic [7:0] action;
        action = 8'h00;
        action[2*k +: 2] = rng.chance(50) ? ACTION_RESET : ACTION_SET_ONE;
        model.records[s][START_CLASS + k] = make_record(RULE_STATE[k], RULE_STATE[k], k, 0, COUNTER_MAX,
                                                        action, 0);
      end
    end

    // counting states
    for (int k = 0; k < 4; k++) begin
      int state;
      int other;
      state = RULE_STATE[k];
      other = (k + 2) % 4;
      for (int c = 0; c < BODY_CLASSES; c++) begin
        logic [7:0] action;
        action = 8'h00;
        if (rng.chance(70)) begin
          action[2*k +: 2] = ACTION_INCREMENT;
          if (rng.chance(30))
            action[2*other +: 2] = ACTION_INCREMENT;
          if (rng.chance(12))
            model.records[state][c] = make_record(state, state, k, rng.range(2, 7), COUNTER_MAX, action,
                                                  rng.range(1, 65535));
          else
            model.records[state][c] = make_record(state, state, rng.range(0, 3), 0, COUNTER_MAX, action, 0);
        end else begin
          action[2*k +: 2] = rng.chance(50) ? ACTION_HOLD : ACTION_RESET;
          model.records[state][c] = make_record(0, 0, rng.range(0, 3), 0, COUNTER_MAX, action, 0);
        end
      end
      for (int j = 0; j < 4; j++) begin
        logic [7:0] action;
        int lower;
        int upper;
        int select;
        int pass;
        action = 8'h00;
        if (j != k) begin
          model.records[state][END_CLASS + j] = make_record(0, 0, 0, 0, COUNTER_MAX, action, 0);
          continue;
        end
        if (rng.chance(50))
          action[2*k +: 2] = ACTION_INCREMENT;
        select = rng.chance(75) ? k : other;
        lower = rng.range(0, 5);
        upper = rng.chance(30) ? COUNTER_MAX : lower + rng.range(0, 6);
        // an end that matches either stays or leaves, and one that fails does the other
        pass = rng.chance(50) ? state : 0;
        model.records[state][END_CLASS + j] = make_record(pass, state - pass, select, lower, upper, action,
                                                          rng.range(1, 65535));
      end
    end
  endfunction

  // Long-count table: bytes a, b, c, x, y, z in classes 1 to 6.
  //   state 1: a[^a]{100}z on counter 0
  //   state 2: bx{2047,}y on counter 1
  //   state 3: cx{0,2046}y on counter 2, and cx{2046}z on counter 2
  function automatic void long_rules(rxe_model model);
    localparam int A = 1;
    localparam int B = 2;
    localparam int C = 3;
    localparam int X = 4;
    localparam int Y = 5;
    localparam int Z = 6;
    foreach (model.class_table[b])
      model.class_table[b] = 4'd0;
    model.class_table["a"] = 4'(A);
    model.class_table["b"] = 4'(B);
    model.class_table["c"] = 4'(C);
    model.class_table["x"] = 4'(X);
    model.class_table["y"] = 4'(Y);
    model.class_table["z"] = 4'(Z);
    foreach (model.records[s, c])
      model.records[s][c] = make_record(s, s, 0, 0, COUNTER_MAX, 8'h00, 0);

    for (int c = 0; c < CLASSES; c++)
      model.records[0][c] = make_record(0, 0, 0, 0, COUNTER_MAX, 8'h00, 0);
    model.records[0][A] = make_record(1, 1, 0, 0, COUNTER_MAX, actions(ACTION_RESET, 0, 0, 0), 0);
    model.records[0][B] = make_record(2, 2, 0, 0, COUNTER_MAX, actions(0, ACTION_RESET, 0, 0), 0);
    model.records[0][C] = make_record(3, 3, 0, 0, COUNTER_MAX, actions(0, 0, ACTION_RESET, 0), 0);

    for (int c = 0; c < CLASSES; c++)
      model.records[1][c] = make_record(1, 1, 0, 0, COUNTER_MAX, actions(ACTION_INCREMENT, 0, 0, 0), 0);
    model.records[1][A] = make_record(1, 1, 0, 0, COUNTER_MAX, actions(ACTION_RESET, 0, 0, 0), 0);
    model.records[1][Z] = make_record(1, 1, 0, 100, 100, actions(ACTION_INCREMENT, 0, 0, 0), 16'ha100);

    for (int c = 0; c < CLASSES; c++)
      model.records[2][c] = make_record(0, 0, 1, 0, COUNTER_MAX, 8'h00, 0);
    model.records[2][B] = make_record(2, 2, 0, 0, COUNTER_MAX, actions(0, ACTION_RESET, 0, 0), 0);
    model.records[2][X] = make_record(2, 2, 0, 0, COUNTER_MAX, actions(0, ACTION_INCREMENT, 0, 0), 0);
    model.records[2][Y] = make_record(0, 0, 1, 2047, 2047, 8'h00, 16'hb7ff);

    for (int c = 0; c < CLASSES; c++)
      model.records[3][c] = make_record(0, 0, 2, 0, COUNTER_MAX, 8'h00, 0);
    model.records[3][C] = make_record(3, 3, 0, 0, COUNTER_MAX, actions(0, 0, ACTION_RESET, 0), 0);
    model.records[3][X] = make_record(3, 3, 0, 0, COUNTER_MAX, actions(0, 0, ACTION_INCREMENT, 0), 0);
    model.records[3][Y] = make_record(0, 0, 2, 0, 2046, 8'h00, 16'hc7fe);
    model.records[3][Z] = make_record(0, 0, 2, 2046, 2046, 8'h00, 16'hc7fd);
  endfunction

  // a.{100}z searched unanchored: every a inside the count is counted and also starts the rule
  function automatic void overlapping_rule(rxe_model model);
    long_rules(model);
    for (int c = 0; c < CLASSES; c++)
      model.records[1][c] = make_record(1, 1, 0, 0, COUNTER_MAX, actions(ACTION_INCREMENT, 0, 0, 0), 0);
    model.records[1][6] = make_record(0, 1, 0, 100, 100, actions(ACTION_INCREMENT, 0, 0, 0), 16'ha100);
  endfunction

  function automatic void push_text(ref logic [7:0] text [$], input byte value, input int count);
    for (int i = 0; i < count; i++)
      text.push_back(value);
  endfunction

  // Texts for the long-count table, one for each flow. They must give six tags: a100 twice (texts 0
  // and 9), b7ff twice, c7fe once and c7fd once.
  localparam int LONG_TEXTS = 11;
  localparam int LONG_TEXT_TAGS = 6;

  function automatic void long_text(input int index, ref logic [7:0] text [$]);
    text.delete();
    case (index)
      0: begin  // restart inside the count, then exactly 100
        push_text(text, "a", 1);
        push_text(text, "x", 50);
        push_text(text, "a", 1);
        push_text(text, "x", 60);
        push_text(text, "b", 40);
        push_text(text, "z", 2);
        push_text(text, "a", 1);
        push_text(text, "y", 99);
        push_text(text, "z", 1);
      end
      1: begin push_text(text, "b", 1); push_text(text, "x", 2046); push_text(text, "y", 1); end
      2: begin push_text(text, "b", 1); push_text(text, "x", 2047); push_text(text, "y", 1); end
      3: begin push_text(text, "b", 1); push_text(text, "x", 2100); push_text(text, "y", 1); end
      4: begin push_text(text, "c", 1); push_text(text, "x", 2046); push_text(text, "y", 1); end
      5: begin push_text(text, "c", 1); push_text(text, "x", 2047); push_text(text, "y", 1); end
      6: begin push_text(text, "c", 1); push_text(text, "x", 2046); push_text(text, "z", 1); end
      7: begin push_text(text, "c", 1); push_text(text, "x", 2045); push_text(text, "z", 1); end
      8: begin push_text(text, "c", 1); push_text(text, "x", 2047); push_text(text, "z", 1); end
      9: begin  // overlapping candidates: every a restarts
        for (int i = 0; i < 6; i++) begin
          push_text(text, "a", 1);
          push_text(text, "x", 30 + 20 * i);
        end
        push_text(text, "a", 1);
        push_text(text, "c", 100);
        push_text(text, "z", 1);
        push_text(text, "z", 1);
      end
      default: begin push_text(text, "a", 1); push_text(text, "x", 99); push_text(text, "z", 1); end
    endcase
  endfunction

  // Lane-check table: rule k is "s_k x{n_k} z" on counter k in state LANE_RULE_STATE[k], with s_k one
  // of a, b, c and d. Inside a rule, y matches while the count is 2 to 4, and the marker m matches in
  // every state without changing the context. Bytes outside the rules keep class 0 here; every lane
  // loads its own classes for them.
  localparam int LANE_RULE_COUNT [4] = '{37, 22, 90, 45};
  localparam int LANE_RULE_STATE [4] = '{9, 30, 47, 63};
  localparam logic [1:0] LANE_RULE_START [4] = '{ACTION_RESET, ACTION_SET_ONE, ACTION_RESET, ACTION_SET_ONE};
  localparam logic [15:0] MARKER_TAG = 16'h6d00;
  localparam logic [15:0] COUNT_TAG = 16'h7a00;     // z, plus the counter
  localparam logic [15:0] RANGE_TAG = 16'h7900;     // y, plus the counter
  localparam byte RULE_BYTES [9] = '{"n", "a", "b", "c", "d", "x", "y", "z", "m"};

  function automatic void lane_rules(rxe_model model);
    localparam int X = 5;
    localparam int Y = 6;
    localparam int Z = 7;
    localparam int M = 8;
    foreach (model.class_table[b])
      model.class_table[b] = 4'd0;
    foreach (RULE_BYTES[i])
      model.class_table[RULE_BYTES[i]] = 4'(i);
    foreach (model.records[s, c])
      model.records[s][c] = make_record(s, s, 0, 0, COUNTER_MAX, 8'h00, 0);

    for (int i = 0; i <= 4; i++) begin
      int s;
      s = (i == 0) ? 0 : LANE_RULE_STATE[i - 1];
      model.records[s][M] = make_record(s, s, 0, 0, COUNTER_MAX, 8'h00, MARKER_TAG);
      for (int k = 0; k < 4; k++) begin
        logic [7:0] action;
        action = 8'h00;
        action[2*k +: 2] = LANE_RULE_START[k];
        model.records[s][1 + k] = make_record(LANE_RULE_STATE[k], LANE_RULE_STATE[k], k, 0, COUNTER_MAX,
                                              action, 0);
      end
    end

    for (int k = 0; k < 4; k++) begin
      logic [7:0] action;
      int state;
      state = LANE_RULE_STATE[k];
      action = 8'h00;
      action[2*k +: 2] = ACTION_INCREMENT;
      model.records[state][X] = make_record(state, state, k, 0, COUNTER_MAX, action, 0);
      model.records[state][Y] = make_record(state, state, k, 2, 4, 8'h00, RANGE_TAG | 16'(k));
      model.records[state][Z] = make_record(0, 0, k, LANE_RULE_COUNT[k], LANE_RULE_COUNT[k], 8'h00,
                                            COUNT_TAG | 16'(k));
    end
  endfunction

  // Every byte matches in state 0, with a tag for each class, so every offset of a segment gives one
  // match word and a word from the wrong byte carries the wrong tag.
  localparam logic [15:0] BYTE_TAG = 16'h6200;

  function automatic void every_byte_rules(rxe_model model);
    foreach (model.class_table[b])
      model.class_table[b] = 4'(b % CLASSES);
    foreach (model.records[s, c])
      model.records[s][c] = make_record(s, s, 0, 0, COUNTER_MAX, 8'h00, 0);
    for (int c = 0; c < CLASSES; c++)
      model.records[0][c] = make_record(0, 0, 0, 0, COUNTER_MAX, 8'h00, BYTE_TAG | 16'(c));
  endfunction

  // Class of a byte outside the rules in one lane: lanes differ, and so do the groups of 16 bytes
  // at one row, so a write that reaches another lane or another group leaves a wrong class behind.
  function automatic logic [3:0] lane_class(rxe_model model, int lane, int value);
    foreach (RULE_BYTES[i])
      if (RULE_BYTES[i] == value)
        return model.class_table[value];
    return 4'(value % 16 + 3 * (value / 16) + 5 * lane);
  endfunction

  // PAYLOAD
  // Bytes are drawn by class: body classes most of the time, starts and ends rarely.
  function automatic logic [7:0] random_byte(rxe_model model, rxe_random rng, ref int members [CLASSES][$]);
    int roll;
    int cls;
    roll = rng.range(0, 99);
    if (roll < 72)
      cls = rng.range(0, BODY_CLASSES - 1);
    else if (roll < 86)
      cls = START_CLASS + rng.range(0, 3);
    else
      cls = END_CLASS + rng.range(0, 3);
    return 8'(members[cls][rng.range(0, members[cls].size() - 1)]);
  endfunction

  // lane-check bytes, mostly outside the rules or inside a count
  function automatic logic [7:0] rule_byte(rxe_random rng);
    int roll;
    roll = rng.range(0, 99);
    if (roll < 20)
      return "n";
    if (roll < 60)
      return "x";
    if (roll < 70)
      return "y";
    if (roll < 80)
      return "z";
    if (roll < 96)
      return RULE_BYTES[rng.range(1, 4)];
    return "m";
  endfunction

  function automatic void class_members(rxe_model model, ref int members [CLASSES][$]);
    foreach (members[c])
      members[c].delete();
    foreach (model.class_table[b])
      members[model.class_table[b]].push_back(b);
  endfunction

endpackage
