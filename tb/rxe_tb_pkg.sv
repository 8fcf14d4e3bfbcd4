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

    // a segment of no byte is one beat with in_tkeep all zero
    function int beats();
      return (bytes.size() == 0) ? 1 : (bytes.size() + 7) / 8;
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

endpackage
