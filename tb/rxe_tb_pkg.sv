package rxe_tb_pkg;

  import rxe_model_pkg::*;

  // PSEUDO-RANDOM SOURCE
  // Our own generator keeps every run repeatable, whatever seeds the simulator's own.
  class rxe_random;
    logic [31:0] value;

    function new(int seed);
      value = 32'(seed) ^ 32'h9e3779b9;
      if (value == 0)
        value = 32'h1;
    endfunction

    function logic [31:0] next();
      value ^= value << 13;
      value ^= value >> 17;
      value ^= value << 5;
      return value;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // SEGMENT
  class rxe_segment;
    int          flow;
    logic [11:0] label;
    logic        new_flow;
    logic [7:0]  bytes [$];
    int          pause_beat;   // beat before which the source waits while the bench holds it
    bit          discard;      // source error: a new start cuts this segment after pause_beat beats
    bit          cut;          // a core reset cut it

    function new(int flow, logic [11:0] label, logic new_flow);
      this.flow = flow;
      this.label = label;
      this.new_flow = new_flow;
      pause_beat = -1;
      discard = 1'b0;
      cut = 1'b0;
    endfunction

    function int beats();
      return (bytes.size() + 7) / 8;
    endfunction
  endclass

  // SCOREBOARD
  class rxe_scoreboard;
    logic [47:0] expected [int][$];
    logic [47:0] optional [int][$];
    int          outstanding;
    int          received;
    int          segments;

    function new();
      outstanding = 0;
      received = 0;
      segments = 0;
    endfunction

    static function int key(int flow, logic [11:0] label);
      return (flow << 12) | int'(label);
    endfunction

    function void add(int flow, logic [11:0] label, logic [47:0] words [$]);
      int k;
      k = key(flow, label);
      segments++;
      if (words.size() == 0)
        return;
      foreach (words[i])
        expected[k].push_back(words[i]);
      outstanding += words.size();
    endfunction

    // every expected match so far may or may not come, after a core reset
    function void make_optional();
      foreach (expected[k]) begin
        foreach (expected[k][i])
          optional[k].push_back(expected[k][i]);
      end
      expected.delete();
      outstanding = 0;
    endfunction

    function void clear_optional();
      optional.delete();
    endfunction

    // returns an empty string when the word was expected
    function string check(logic [47:0] word);
      logic [47:0] masked;
      int k;
      masked = word & ~48'h00000000000c;
      k = int'(word[31:9]);
      if ($isunknown(word))
        return $sformatf("match word with unknown bits %h", word);
      if (expected.exists(k) && expected[k].size() > 0) begin
        if (masked != expected[k][0])
          return $sformatf("match %h of flow %0d label %h, expected %h next", word, word[31:21],
                           word[20:9], expected[k][0]);
        void'(expected[k].pop_front());
        if (expected[k].size() == 0)
          expected.delete(k);
        outstanding--;
        received++;
        return "";
      end
      if (optional.exists(k) && optional[k].size() > 0) begin
        if (masked != optional[k][0])
          return $sformatf("match %h of a segment cut by reset, expected %h next", word, optional[k][0]);
        void'(optional[k].pop_front());
        received++;
        return "";
      end
      return $sformatf("unexpected match %h (flow %0d label %h offset %0d)", word, word[31:21],
                       word[20:9], word[8:4]);
    endfunction

    function string first_missing();
      foreach (expected[k])
        if (expected[k].size() > 0)
          return $sformatf("flow %0d label %h still expects %0d matches, next %h", k >> 12, k & 12'hfff,
                           expected[k].size(), expected[k][0]);
      return "";
    endfunction
  endclass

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

  function automatic void class_members(rxe_model model, ref int members [CLASSES][$]);
    foreach (members[c])
      members[c].delete();
    foreach (model.class_table[b])
      members[model.class_table[b]].push_back(b);
  endfunction

endpackage
