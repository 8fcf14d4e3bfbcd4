package rxe_bench_pkg;

  import rxe_model_pkg::*;
  import rxe_tb_pkg::*;
  import rxe_rule_cases_pkg::*;
  import rxe_store_cases_pkg::*;

class rxe_bench;

  virtual rxe_tb_if vif;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h014;
  localparam logic [11:0] REG_ACCESS_ADDR = 12'h018;
  localparam logic [11:0] REG_ACCESS_DATA_LO = 12'h01c;
  localparam logic [11:0] REG_ACCESS_DATA_HI = 12'h020;
  localparam logic [11:0] REG_FLIP_LO = 12'h024;
  localparam logic [11:0] REG_FLIP_HI = 12'h028;
  localparam logic [11:0] REG_ACCESS_COMMAND = 12'h02c;
  localparam logic [11:0] REG_ACCESS_RESULT = 12'h030;
  localparam logic [11:0] REG_SCAN_BYTES = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h52584531;
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_INIT_DONE = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_ACCESS_BUSY = 3;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam int TARGET_CLASS = 0;
  localparam int TARGET_RECORD = 1;
  localparam int TARGET_CONTEXT = 2;
  localparam logic [31:0] COMMAND_READ = 32'h1;
  localparam logic [31:0] COMMAND_WRITE = 32'h2;

  function new(virtual rxe_tb_if vif);
    this.vif = vif;
    void'($value$plusargs("period_ns=%f", period_ns));
  endfunction

  // BENCH STATE
  rxe_model      model;
  rxe_scoreboard sb;
  rxe_random     rng;
  rxe_random     source_rng;
  rxe_random     sink_rng;
  rxe_segment    tx_queue [$];
  int            members_of_class [CLASSES][$];

  real     period_ns = 1.25;
  string   test_name = "workload";
  int      seed = 1;
  int      cycle = 0;
  int      errors = 0;
  int      watchdog_cycles = 400000;
  bit      finished = 1'b0;

  bit      match_armed = 1'b0;      // match link judged from here on
  bit      phase_armed = 1'b0;      // vif.ctl_phase must toggle every core cycle
  int      match_ready_percent = 100;
  bit      match_hold_check = 1'b1;
  int      source_gap_percent = 0;
  bit      ingress_hold = 1'b0;
  bit      driver_busy = 1'b0;
  bit      core_reset_window = 1'b0;
  int      core_resets = 0;
  int      start_forbidden_from = -1;   // cycle after which no segment start may be taken
  int      axi_response_delay = 0;
  int      axi_limit = 4000;

  logic [11:0] next_label = '0;
  int      committed_segments = 0;
  int      committed_bytes = 0;
  int      started_segments = 0;
  int      beats_taken = 0;
  int      flagged_matches = 0;

  logic [31:0] shadow_value [16];
  bit          shadow_valid [16];

  // CYCLE COUNT AND WATCHDOG
  task count_cycles();
    forever begin
      @(posedge vif.core_clk);
      cycle++;
      if (cycle > watchdog_cycles && !finished) begin
        $display("BENCH FAIL watchdog: run exceeded %0d core cycles", watchdog_cycles);
        errors++;
        finish_run();
      end
    end
  endtask

  // REPORTING
  function void fail(string message);
    $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    errors++;
    if (errors >= 20)
      finish_run();
  endfunction

  function void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  function void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: %0d segments committed, %0d bytes, %0d matches received, %0d errors", committed_segments,
             committed_bytes, sb.received, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // CTL_CLK TIMING
  // ctl_clk rises at the end of every core cycle in which vif.ctl_phase is high. Inputs change in the
  // low-phase cycle, and outputs are sampled at the negedge before the ctl_clk edge.
  task ctl_sample();
    int waited;
    waited = 0;
    @(negedge vif.core_clk);
    while (vif.ctl_phase !== 1'b1) begin
      waited++;
      if (waited > 64) begin
        fail("ctl_phase does not toggle");
        finish_run();
      end
      @(negedge vif.core_clk);
    end
  endtask

  task ctl_drive();
    int waited;
    waited = 0;
    @(negedge vif.core_clk);
    while (vif.ctl_phase !== 1'b0) begin
      waited++;
      if (waited > 64) begin
        fail("ctl_phase does not toggle");
        finish_run();
      end
      @(negedge vif.core_clk);
    end
  endtask

  // AXI4-LITE MASTER
  // One process drives the port; callers queue requests and wait for their turn.
  typedef struct {
    bit          do_write;
    bit          do_read;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [11:0] read_address;
  } axi_request_t;

  axi_request_t axi_requests [$];
  int           axi_issued = 0;
  int           axi_completed = 0;
  bit           axi_driving = 1'b0;
  int           axi_drive_cycle = 0;
  int           axi_length = 0;
  logic [1:0]   axi_write_response;
  logic [31:0]  axi_read_data;
  logic [1:0]   axi_read_response;
  int           last_aw_cycle = 0;
  int           last_ar_cycle = 0;

  task axi_access(input bit do_write, input bit do_read, input logic [11:0] write_address,
                            input logic [31:0] write_data, input logic [3:0] write_strobe,
                            input logic [11:0] read_address, output logic [1:0] write_response,
                            output logic [31:0] read_data, output logic [1:0] read_response);
    axi_request_t request;
    int ticket;
    request.do_write = do_write;
    request.do_read = do_read;
    request.write_address = write_address;
    request.write_data = write_data;
    request.write_strobe = write_strobe;
    request.read_address = read_address;
    axi_requests.push_back(request);
    axi_issued++;
    ticket = axi_issued;
    while (axi_completed < ticket)
      @(negedge vif.core_clk);
    write_response = axi_write_response;
    read_data = axi_read_data;
    read_response = axi_read_response;
  endtask

  task axi_master();
    axi_request_t request;
    bit aw_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_now;
    bit ar_now;
    bit b_now;
    bit r_now;
    int b_wait;
    int r_wait;
    int waited;
    forever begin
      while (axi_requests.size() == 0)
        @(negedge vif.core_clk);
      request = axi_requests.pop_front();
      aw_done = !request.do_write;
      b_done = !request.do_write;
      ar_done = !request.do_read;
      r_done = !request.do_read;
      b_wait = 0;
      r_wait = 0;
      waited = 0;
      axi_write_response = 2'bxx;
      axi_read_data = 'x;
      axi_read_response = 2'bxx;
      ctl_drive();
      axi_driving = 1'b1;
      axi_drive_cycle = cycle;
      if (request.do_write) begin
        vif.cfg_awvalid = 1'b1;
        vif.cfg_awaddr = request.write_address;
        vif.cfg_wvalid = 1'b1;
        vif.cfg_wdata = request.write_data;
        vif.cfg_wstrb = request.write_strobe;
      end
      if (request.do_read) begin
        vif.cfg_arvalid = 1'b1;
        vif.cfg_araddr = request.read_address;
      end
      vif.cfg_bready = request.do_write && (axi_response_delay == 0);
      vif.cfg_rready = request.do_read && (axi_response_delay == 0);
      while (!(b_done && r_done)) begin
        ctl_sample();
        aw_now = 1'b0;
        ar_now = 1'b0;
        b_now = 1'b0;
        r_now = 1'b0;
        if (!aw_done) begin
          if (vif.cfg_awready !== vif.cfg_wready)
            fail($sformatf("cfg_awready %b and cfg_wready %b differ", vif.cfg_awready, vif.cfg_wready));
          if (vif.cfg_bvalid === 1'b1)
            fail("cfg_bvalid before the write address was taken");
          aw_now = (vif.cfg_awready === 1'b1);
        end
        if (!ar_done) begin
          if (vif.cfg_rvalid === 1'b1)
            fail("cfg_rvalid before the read address was taken");
          ar_now = (vif.cfg_arready === 1'b1);
        end
        if (aw_done && !b_done) begin
          if ($isunknown(vif.cfg_bvalid))
            fail("cfg_bvalid unknown");
          if (vif.cfg_bvalid === 1'b1) begin
            if (vif.cfg_bready) begin
              axi_write_response = vif.cfg_bresp;
              b_now = 1'b1;
            end else begin
              b_wait++;
            end
          end
        end
        if (ar_done && !r_done) begin
          if ($isunknown(vif.cfg_rvalid))
            fail("cfg_rvalid unknown");
          if (vif.cfg_rvalid === 1'b1) begin
            if (vif.cfg_rready) begin
              axi_read_data = vif.cfg_rdata;
              axi_read_response = vif.cfg_rresp;
              r_now = 1'b1;
            end else begin
              r_wait++;
            end
          end
        end
        if (aw_now)
          last_aw_cycle = cycle + 1;
        if (ar_now)
          last_ar_cycle = cycle + 1;
        if ((b_now || b_done) && (r_now || r_done))
          axi_length = cycle + 1 - axi_drive_cycle;
        ctl_drive();
        if (aw_now) begin
          aw_done = 1'b1;
          vif.cfg_awvalid = 1'b0;
          vif.cfg_wvalid = 1'b0;
        end
        if (ar_now) begin
          ar_done = 1'b1;
          vif.cfg_arvalid = 1'b0;
        end
        if (b_now) begin
          b_done = 1'b1;
          vif.cfg_bready = 1'b0;
        end
        if (r_now) begin
          r_done = 1'b1;
          vif.cfg_rready = 1'b0;
        end
        if (!b_done && b_wait >= axi_response_delay)
          vif.cfg_bready = 1'b1;
        if (!r_done && r_wait >= axi_response_delay)
          vif.cfg_rready = 1'b1;
        waited++;
        if (waited > axi_limit) begin
          fail($sformatf("AXI4-Lite access hangs (write %b %h, read %b %h)", request.do_write,
                         request.write_address, request.do_read, request.read_address));
          finish_run();
        end
      end
      axi_driving = 1'b0;
      axi_completed++;
    end
  endtask

  task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0] unused_response;
    axi_access(1'b1, 1'b0, address, data, strobe, '0, response, unused_data, unused_response);
  endtask

  task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused_response;
    axi_access(1'b0, 1'b1, '0, '0, '0, address, unused_response, data, response);
  endtask

  task reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response !== OKAY)
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
    if (address < 12'h040) begin
      shadow_value[address[5:2]] = data;
      shadow_valid[address[5:2]] = 1'b1;
    end
  endtask

  task reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %0d", address, response));
    if ($isunknown(data))
      fail($sformatf("read of %h returned unknown bits %h", address, data));
  endtask

  task reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // write only when the register's last written value differs
  task reg_set(input logic [11:0] address, input logic [31:0] data);
    if (shadow_valid[address[5:2]] && shadow_value[address[5:2]] == data)
      return;
    reg_write(address, data);
  endtask

  function void forget_registers();
    foreach (shadow_valid[i])
      shadow_valid[i] = 1'b0;
  endfunction

  function logic [31:0] access_address(int target, int lane, int index);
    return (32'(target) << 16) | (32'(lane) << 12) | 32'(index);
  endfunction

  // one table or context access; returns the command's response
  task access(input int target, input int lane, input int index, input logic [31:0] command,
                        input logic [63:0] data, output logic [1:0] response);
    reg_set(REG_ACCESS_ADDR, access_address(target, lane, index));
    if (command == COMMAND_WRITE) begin
      reg_set(REG_ACCESS_DATA_LO, data[31:0]);
      if (target != TARGET_CLASS)
        reg_set(REG_ACCESS_DATA_HI, data[63:32]);
    end
    axi_write(REG_ACCESS_COMMAND, command, 4'hf, response);
    if (command == COMMAND_READ && response == OKAY) begin
      shadow_valid[REG_ACCESS_DATA_LO[5:2]] = 1'b0;
      shadow_valid[REG_ACCESS_DATA_HI[5:2]] = 1'b0;
    end
  endtask

  task table_write(input int target, input int lane, input int index, input logic [63:0] data);
    logic [1:0] response;
    access(target, lane, index, COMMAND_WRITE, data, response);
    if (response !== OKAY)
      fail($sformatf("table write target %0d lane %0d index %h answered %0d", target, lane, index, response));
  endtask

  task table_read(input int target, input int lane, input int index, output logic [63:0] data);
    logic [1:0] response;
    logic [31:0] low;
    logic [31:0] high;
    access(target, lane, index, COMMAND_READ, '0, response);
    if (response !== OKAY)
      fail($sformatf("table read target %0d lane %0d index %h answered %0d", target, lane, index, response));
    reg_read(REG_ACCESS_DATA_LO, low);
    reg_read(REG_ACCESS_DATA_HI, high);
    data = {high, low};
  endtask

  task context_write(input int flow, input logic [56:0] data, input logic [63:0] flip);
    logic [1:0] response;
    reg_set(REG_FLIP_LO, flip[31:0]);
    reg_set(REG_FLIP_HI, flip[63:32]);
    access(TARGET_CONTEXT, 0, flow, COMMAND_WRITE, 64'(data), response);
    if (response !== OKAY)
      fail($sformatf("context write of flow %0d answered %0d", flow, response));
    model.debug_write(flow, data, flip);
  endtask

  // reads a context and checks it, the code status and the error counts against the model
  int expected_single_errors = 0;
  int expected_double_errors = 0;

  task context_check(input int flow);
    logic [63:0] data;
    logic [31:0] result;
    logic [56:0] expected;
    logic [1:0] status;
    table_read(TARGET_CONTEXT, 0, flow, data);
    reg_read(REG_ACCESS_RESULT, result);
    model.debug_read(flow, expected, status);
    if (data !== 64'(expected))
      fail($sformatf("context of flow %0d reads %h, expected %h", flow, data, expected));
    if (result[1:0] !== status)
      fail($sformatf("context of flow %0d has status %0d, expected %0d", flow, result[1:0], status));
    if (status == STATUS_CORRECTED)
      expected_single_errors++;
    if (status == STATUS_DOUBLE)
      expected_double_errors++;
    reg_expect(REG_ERROR_COUNT, {16'(expected_double_errors), 16'(expected_single_errors)}, 32'hffffffff);
  endtask

  task sync_error_counts();
    logic [31:0] counts;
    reg_read(REG_ERROR_COUNT, counts);
    expected_single_errors = int'(counts[15:0]);
    expected_double_errors = int'(counts[31:16]);
  endtask

  // RESET AND START
  task check_quiet_outputs(string when);
    if (vif.in_tready !== 1'b0)
      fail($sformatf("in_tready is %b %s", vif.in_tready, when));
    if (vif.match_valid !== 1'b0)
      fail($sformatf("match_valid is %b %s", vif.match_valid, when));
  endtask

  task check_quiet_axi(string when);
    if ({vif.cfg_awready, vif.cfg_wready, vif.cfg_arready, vif.cfg_bvalid, vif.cfg_rvalid, vif.cfg_irq} !== 6'b0)
      fail($sformatf("AXI4-Lite outputs aw %b w %b ar %b b %b r %b irq %b %s", vif.cfg_awready, vif.cfg_wready,
                     vif.cfg_arready, vif.cfg_bvalid, vif.cfg_rvalid, vif.cfg_irq, when));
  endtask

  task wait_init_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        fail("STATUS.INIT_DONE never set");
        finish_run();
      end
    end while (status[STATUS_INIT_DONE] !== 1'b1);
    if (status[STATUS_CORE_RESET] !== 1'b0)
      fail($sformatf("STATUS %h has CORE_RESET with INIT_DONE", status));
  endtask

  // joint reset from power-up; the control reset may be released first
  task start_up(input bit control_first);
    logic [31:0] data;
    logic [1:0] response;
    vif.core_rst_n = 1'b0;
    vif.ctl_rst_n = 1'b0;
    repeat (10) @(negedge vif.core_clk);
    match_armed = 1'b1;
    repeat (6) begin
      @(negedge vif.core_clk);
      check_quiet_outputs("in joint reset");
      check_quiet_axi("in joint reset");
      if (vif.ctl_phase !== 1'b0)
        fail("ctl_phase toggles in joint reset");
    end
    forget_registers();
    if (control_first) begin
      vif.ctl_rst_n = 1'b1;
      repeat (12) @(negedge vif.core_clk);
      phase_armed = 1'b1;
      check_quiet_outputs("with the core in reset");
      reg_expect(REG_ID, ID_VALUE, 32'hffffffff);
      reg_expect(REG_STATUS, 32'h4, 32'hf);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      reg_expect(REG_IRQ_ENABLE, 32'h3, 32'hffffffff);
      reg_write(REG_IRQ_ENABLE, 32'h0);
      axi_write(REG_ACCESS_COMMAND, COMMAND_READ, 4'hf, response);
      if (response !== SLVERR)
        fail($sformatf("table read with the core in reset answered %0d", response));
      reg_expect(REG_STATUS, 32'h4, 32'hf);
      check_quiet_outputs("with the core in reset");
      note("control domain works with the core held in reset");
      @(negedge vif.core_clk);
      vif.core_rst_n = 1'b1;
    end else begin
      @(negedge vif.core_clk);
      vif.core_rst_n = 1'b1;
      vif.ctl_rst_n = 1'b1;
      repeat (12) @(negedge vif.core_clk);
      phase_armed = 1'b1;
    end
    wait_init_done();
    reg_expect(REG_ID, ID_VALUE, 32'hffffffff);
    reg_expect(REG_CONTROL, 32'h0, 32'hffffffff);
    reg_expect(REG_STATUS, 32'h3, 32'hf);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hffffffff);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hffffffff);
    reg_expect(REG_ERROR_COUNT, 32'h0, 32'hffffffff);
    reg_expect(REG_SCAN_BYTES, 32'h0, 32'hffffffff);
    if (vif.cfg_irq !== 1'b0)
      fail("cfg_irq set after reset");
  endtask

  // MODEL TABLES INTO THE LANES
  task load_tables(input int check_lane);
    bit seen [STATES];
    int states;
    logic [63:0] data;
    model.reachable(seen);
    for (int lane = 0; lane < 4; lane++)
      for (int b = 0; b < 256; b++)
        table_write(TARGET_CLASS, lane, b, 64'(model.class_table[b]));
    states = 0;
    for (int s = 0; s < STATES; s++) begin
      if (!seen[s])
        continue;
      states++;
      for (int lane = 0; lane < 4; lane++)
        for (int c = 0; c < CLASSES; c++)
          table_write(TARGET_RECORD, lane, {c[1:0], s[5:0], c[3:2]}, model.records[s][c]);
    end
    note($sformatf("tables loaded: 256 classes and %0d states in each lane", states));
    class_members(model, members_of_class);

    // read back
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < ((lane == check_lane) ? 256 : 4); i++) begin
        int b;
        b = (lane == check_lane) ? i : rng.range(0, 255);
        table_read(TARGET_CLASS, lane, b, data);
        if (data !== 64'(model.class_table[b]))
          fail($sformatf("class of byte %h in lane %0d reads %h, expected %h", b, lane, data,
                         model.class_table[b]));
      end
      for (int s = 0; s < STATES; s++) begin
        if (!seen[s])
          continue;
        for (int c = 0; c < CLASSES; c++) begin
          if (lane != check_lane && rng.range(0, 15) != 0)
            continue;
          table_read(TARGET_RECORD, lane, {c[1:0], s[5:0], c[3:2]}, data);
          if (data !== model.records[s][c])
            fail($sformatf("record of state %0d class %0d in lane %0d reads %h, expected %h", s, c, lane, data,
                           model.records[s][c]));
        end
      end
    end
  endtask

  task set_run(input bit run);
    if (run)
      start_forbidden_from = -1;
    reg_write(REG_CONTROL, {31'b0, run});
    if (!run)
      start_forbidden_from = cycle + 2;
  endtask

  // INGRESS DRIVER
  function void commit(rxe_segment segment);
    logic [47:0] words [$];
    int k;
    // dropped with its new-flow flag
    if (segment.bytes.size() == 0)
      return;
    k = rxe_scoreboard::key(segment.flow, segment.label);
    segment_lane.delete(k);
    segment_offset.delete(k);
    segment_match_cycle.delete(k);
    if (keep_starts)
      segment_start[k] = segment.new_flow ? context_t'('0) : model.restore(segment.flow);
    model.segment(segment.flow, segment.label, segment.new_flow, segment.bytes, words);
    sb.add(segment.flow, segment.label, words);
    foreach (words[i])
      if (words[i][0])
        flagged_matches++;
    committed_segments++;
    committed_bytes += segment.bytes.size();
  endfunction

  task send_segment(rxe_segment segment);
    int beats;
    int resets_at_start;
    bit started;
    bit cut;
    beats = segment.beats();
    started = 1'b0;
    cut = 1'b0;
    resets_at_start = core_resets;
    for (int b = 0; b < beats; b++) begin
      if (b == segment.pause_beat) begin
        vif.in_tvalid = 1'b0;
        while (ingress_hold)
          @(negedge vif.core_clk);
      end
      if (segment.discard && b == segment.pause_beat)
        return;
      while (source_gap_percent > 0 && source_rng.chance(source_gap_percent)) begin
        vif.in_tvalid = 1'b0;
        @(negedge vif.core_clk);
      end
      vif.in_tvalid = 1'b1;
      vif.in_tid = 11'(segment.flow);
      vif.in_tlast = (b == beats - 1);
      vif.in_tkeep = '0;
      vif.in_tdata = 64'(source_rng.next()) << 32 | 64'(source_rng.next());
      for (int i = 0; i < 8; i++) begin
        if (8 * b + i < segment.bytes.size()) begin
          vif.in_tdata[8*i +: 8] = segment.bytes[8*b+i];
          vif.in_tkeep[i] = 1'b1;
        end
      end
      if (b == 0 && !cut)
        vif.in_tuser = {1'b1, segment.new_flow, segment.label};
      else
        vif.in_tuser = {1'b0, 13'(source_rng.next())};
      while (vif.in_tready !== 1'b1) begin
        if ($isunknown(vif.in_tready) && match_armed && !core_reset_window)
          fail("in_tready unknown");
        if (started && !cut) begin
          if (core_reset_window || core_resets != resets_at_start)
            cut = 1'b1;
          else
            fail($sformatf("in_tready fell in mid-segment (flow %0d label %h beat %0d)", segment.flow,
                           segment.label, b));
        end
        @(negedge vif.core_clk);
      end
      if (b == 0 && !cut) begin
        started = 1'b1;
        resets_at_start = core_resets;
        started_segments++;
        if (start_forbidden_from >= 0 && cycle > start_forbidden_from)
          fail($sformatf("segment start of flow %0d taken with RUN clear", segment.flow));
      end
      @(negedge vif.core_clk);
      beats_taken++;
      if (started && core_resets != resets_at_start)
        cut = 1'b1;
    end
    if (cut)
      segment.cut = 1'b1;
    else
      commit(segment);
  endtask

  task driver();
    @(negedge vif.core_clk);
    forever begin
      if (tx_queue.size() == 0) begin
        driver_busy = 1'b0;
        vif.in_tvalid = 1'b0;
        vif.in_tlast = 1'b0;
        vif.in_tuser = '0;
        @(negedge vif.core_clk);
      end else begin
        rxe_segment segment;
        driver_busy = 1'b1;
        segment = tx_queue.pop_front();
        send_segment(segment);
      end
    end
  endtask

  function rxe_segment make_segment(int flow, logic new_flow, int length);
    rxe_segment segment;
    segment = new(flow, next_label, new_flow);
    next_label++;
    for (int i = 0; i < length; i++)
      segment.bytes.push_back(random_byte(model, rng, members_of_class));
    return segment;
  endfunction

  function rxe_segment text_segment(int flow, logic new_flow, logic [7:0] text [$]);
    rxe_segment segment;
    segment = new(flow, next_label, new_flow);
    next_label++;
    segment.bytes = text;
    return segment;
  endfunction

  task wait_source_empty();
    while (tx_queue.size() > 0 || driver_busy)
      @(negedge vif.core_clk);
  endtask

  // MATCH MONITOR
  // Every match of a segment names the lane that scanned it, so all of them name one lane.
  logic [1:0]  segment_lane [int];
  int          segment_offset [int];
  int          segment_match_cycle [int];
  bit          keep_starts = 1'b0;
  context_t    segment_start [int];

  function void track_lane(logic [47:0] word);
    int k;
    k = int'(word[31:9]);
    if (segment_lane.exists(k) && segment_lane[k] != word[3:2])
      fail($sformatf("match %h from lane %0d, earlier matches of its segment from lane %0d", word, word[3:2],
                     segment_lane[k]));
    segment_lane[k] = word[3:2];
    segment_offset[k] = int'(word[8:4]);
    segment_match_cycle[k] = cycle;
  endfunction

  logic [47:0] offered_data;
  bit          offered_pending = 1'b0;
  int          matches_seen = 0;

  task monitor();
    forever begin
      bit ready;
      @(negedge vif.core_clk);
      ready = (match_ready_percent >= 100) || (match_ready_percent > 0 && sink_rng.chance(match_ready_percent));
      vif.match_ready = ready;
      if (match_armed && !finished) begin
        if ($isunknown(vif.match_valid))
          fail("match_valid unknown");
        if (offered_pending && match_hold_check && !core_reset_window) begin
          if (vif.match_valid !== 1'b1 || vif.match_data !== offered_data)
            fail($sformatf("offered match %h withdrawn or changed to %b %h", offered_data, vif.match_valid,
                           vif.match_data));
        end
        offered_pending = (vif.match_valid === 1'b1) && !ready;
        offered_data = vif.match_data;
        if (vif.match_valid === 1'b1 && ready) begin
          string message;
          matches_seen++;
          message = sb.check(vif.match_data);
          if (message != "")
            fail(message);
          else
            track_lane(vif.match_data);
        end
      end
    end
  endtask

  // vif.ctl_phase toggles every core cycle except in a joint reset
  logic previous_phase = 1'b0;

  task phase_monitor();
    forever begin
      @(negedge vif.core_clk);
      if (phase_armed && !finished && vif.ctl_phase === previous_phase)
        fail($sformatf("ctl_phase stayed %b", vif.ctl_phase));
      previous_phase = vif.ctl_phase;
    end
  endtask

  // The AXI4-Lite ready, valid and interrupt pins may change only at a core edge that is also a
  // ctl_clk edge (ctl_phase high in the cycle before), or while both resets hold the divider.
  // The timing constraints rely on this for the register that forces them low.
  task control_output_monitor();
    logic [5:0] previous_outputs;
    logic [5:0] outputs;
    logic       previous_phase_high;
    int         joint_age;
    previous_outputs = 'x;
    previous_phase_high = 1'b0;
    joint_age = 0;
    forever begin
      @(negedge vif.core_clk);
      outputs = {vif.cfg_awready, vif.cfg_wready, vif.cfg_arready, vif.cfg_bvalid, vif.cfg_rvalid, vif.cfg_irq};
      joint_age = (vif.core_rst_n === 1'b0 && vif.ctl_rst_n === 1'b0) ? 0 : joint_age + 1;
      if (phase_armed && !finished && joint_age > 6 && !previous_phase_high && outputs !== previous_outputs)
        fail($sformatf("AXI4-Lite ready, valid or interrupt changed from %b to %b at a core edge without a ctl_clk edge",
                       previous_outputs, outputs));
      previous_outputs = outputs;
      previous_phase_high = (vif.ctl_phase === 1'b1);
    end
  endtask

  // DRAIN AND MEASURE
  task drain(input int limit);
    int waited;
    logic [31:0] status;
    wait_source_empty();
    waited = 0;
    while (sb.outstanding > 0) begin
      @(negedge vif.core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d expected matches never came: %s", sb.outstanding, sb.first_missing()));
        return;
      end
    end
    repeat (200) @(negedge vif.core_clk);
    waited = 0;
    do begin
      reg_read(REG_STATUS, status);
      waited++;
    end while (status[STATUS_IDLE] !== 1'b1 && waited < 200);
    if (status[STATUS_IDLE] !== 1'b1)
      fail($sformatf("cluster not idle 200 status reads after the last match (STATUS %h)", status));
  endtask

  task read_scan_bytes(output logic [31:0] bytes, output int at_cycle);
    logic [1:0] response;
    axi_read(REG_SCAN_BYTES, bytes, response);
    if (response !== OKAY)
      fail("SCAN_BYTES read answered SLVERR");
    at_cycle = last_ar_cycle;
  endtask

  // bytes a core cycle over a window, with the source kept busy by the caller
  task measure_rate(input int window, output real rate, output int first_cycle, output int last_cycle);
    logic [31:0] first_bytes;
    logic [31:0] last_bytes;
    read_scan_bytes(first_bytes, first_cycle);
    while (cycle < first_cycle + window)
      @(negedge vif.core_clk);
    read_scan_bytes(last_bytes, last_cycle);
    rate = real'(last_bytes - first_bytes) / real'(last_cycle - first_cycle);
    note($sformatf("SCAN_BYTES %0d at cycle %0d, %0d at cycle %0d", first_bytes, first_cycle, last_bytes,
                   last_cycle));
  endtask

  // TRAFFIC
  // Flows take turns so that at least spacing other segments separate two segments of one flow.
  bit generator_on = 1'b0;

  task spaced_traffic(input int flows [$], input int spacing, input int min_length, input int max_length,
                                input int segments);
    int last [$];
    bit seen [$];
    int sent;
    foreach (flows[i]) begin
      last.push_back(-1000);
      seen.push_back(1'b0);
    end
    sent = 0;
    while ((segments < 0) ? generator_on : sent < segments) begin
      if (tx_queue.size() < 4) begin
        int choice;
        do
          choice = rng.range(0, flows.size() - 1);
        while (sent - last[choice] <= spacing);
        tx_queue.push_back(make_segment(flows[choice], !seen[choice], rng.range(min_length, max_length)));
        seen[choice] = 1'b1;
        last[choice] = sent;
        sent++;
      end else begin
        @(negedge vif.core_clk);
      end
    end
  endtask

  function void distinct_flows(ref int flows [$], input int count);
    bit used [2048];
    foreach (used[f])
      used[f] = 1'b0;
    flows.delete();
    while (flows.size() < count) begin
      int f;
      f = rng.range(0, 2047);
      if (!used[f]) begin
        used[f] = 1'b1;
        flows.push_back(f);
      end
    end
  endfunction

  task standard_start(input bit control_first);
    rule_set(model, rng);
    begin
      string reason;
      if (!model.check_table(reason))
        fail($sformatf("generated rule set refused: %s", reason));
    end
    start_up(control_first);
    load_tables(rng.range(0, 3));
  endtask

  // TEST: WORKLOAD
  task test_workload();
    int flows [$];
    real rate;
    int first_cycle;
    int last_cycle;
    standard_start(1'b0);
    distinct_flows(flows, 64);
    set_run(1'b1);
    generator_on = 1'b1;
    fork
      spaced_traffic(flows, 24, 8, 32, -1);
    join_none
    repeat (1500) @(negedge vif.core_clk);
    measure_rate(4000, rate, first_cycle, last_cycle);
    $display("FIGURE scan_gbps %.3f", rate * 8.0 / period_ns);
    $display("FIGURE window_start_ns %.3f", real'(first_cycle) * period_ns);
    $display("FIGURE window_end_ns %.3f", real'(last_cycle) * period_ns);
    note($sformatf("steady state: %.3f bytes a cycle, %0d matches so far", rate, sb.received));
    if (rate < 4.0)
      fail($sformatf("sustained rate %.3f bytes a cycle is below the full rate of 4", rate));
    generator_on = 1'b0;
    drain(20000);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // TEST: RATES
  task test_rates();
    int flows [$];
    real rate;
    int first_cycle;
    int last_cycle;
    standard_start(1'b0);
    distinct_flows(flows, 10);
    set_run(1'b1);

    // nine heavy flows in turn
    generator_on = 1'b1;
    fork
      begin
        int turn;
        turn = 0;
        while (generator_on) begin
          if (tx_queue.size() < 4) begin
            tx_queue.push_back(make_segment(flows[turn], turn == 0 && committed_segments < 9, 32));
            turn = (turn + 1) % 9;
          end else begin
            @(negedge vif.core_clk);
          end
        end
      end
    join_none
    repeat (800) @(negedge vif.core_clk);
    measure_rate(2000, rate, first_cycle, last_cycle);
    $display("FIGURE nine_flows_bytes_per_cycle %.3f", rate);
    generator_on = 1'b0;
    drain(20000);

    // one flow back to back
    generator_on = 1'b1;
    fork
      while (generator_on) begin
        if (tx_queue.size() < 4)
          tx_queue.push_back(make_segment(flows[9], 1'b0, 32));
        else
          @(negedge vif.core_clk);
      end
    join_none
    repeat (300) @(negedge vif.core_clk);
    measure_rate(1200, rate, first_cycle, last_cycle);
    $display("FIGURE one_flow_bytes_per_cycle %.3f", rate);
    if (rate < 0.45 || rate > 0.55)
      fail($sformatf("one flow back to back scans %.3f bytes a cycle, expected about 0.5", rate));
    generator_on = 1'b0;
    drain(20000);
  endtask

  // CORE RESET
  // Pulls the core reset pin for hold cycles from a negedge and checks the ingress and match link.
  task core_reset_pulse(input int hold);
    vif.core_rst_n = 1'b0;
    core_resets++;
    core_reset_window = 1'b1;
    repeat (3) @(negedge vif.core_clk);
    if (vif.in_tready !== 1'b0)
      fail("in_tready still high 3 cycles after the core reset pin fell");
    repeat (2) @(negedge vif.core_clk);
    sb.make_optional();
    model.reset_contexts();
    repeat (3) @(negedge vif.core_clk);
    sb.clear_optional();
    for (int i = 8; i < hold; i++) begin
      check_quiet_outputs("in core reset");
      @(negedge vif.core_clk);
    end
    check_quiet_outputs("in core reset");
    vif.core_rst_n = 1'b1;
    for (int i = 0; i < 3 + 256; i++) begin
      @(negedge vif.core_clk);
      if (vif.in_tready !== 1'b0)
        fail($sformatf("in_tready high %0d cycles after the core reset pin rose, before initialization", i + 1));
    end
    core_reset_window = 1'b0;
  endtask

  // Pulls the core reset pin low for a single core_clk edge. The core is then in reset for one cycle
  // only, and the ingress and match link must still stay quiet until the store has initialized.
  task core_reset_single_cycle();
    int ready_cycles;
    int ready_first;
    int ready_last;
    int valid_cycles;
    int valid_first;
    int valid_last;
    vif.core_rst_n = 1'b0;
    core_resets++;
    core_reset_window = 1'b1;
    @(negedge vif.core_clk);
    vif.core_rst_n = 1'b1;
    repeat (2) @(negedge vif.core_clk);

    // The pin rose in cycle 1, so the core leaves reset in cycle 4 and the store initializes for 256
    // cycles. A word offered in cycle 3, as the core enters reset, may still be taken, so the scoreboard
    // drops the matches in flight at the next edge, between two monitor samples.
    ready_cycles = 0;
    valid_cycles = 0;
    for (int i = 3; i <= 1 + 3 + 256; i++) begin
      if (vif.in_tready !== 1'b0) begin
        if (ready_cycles == 0)
          ready_first = i;
        ready_last = i;
        ready_cycles++;
      end
      if (i > 3 && vif.match_valid !== 1'b0) begin
        if (valid_cycles == 0)
          valid_first = i;
        valid_last = i;
        valid_cycles++;
      end
      @(posedge vif.core_clk);
      if (i == 3) begin
        sb.make_optional();
        sb.clear_optional();
        model.reset_contexts();
      end
      @(negedge vif.core_clk);
    end
    if (ready_cycles > 0)
      fail($sformatf("in_tready high in %0d cycles between cycles %0d and %0d after a one-cycle core reset pulse",
                     ready_cycles, ready_first, ready_last));
    if (valid_cycles > 0)
      fail($sformatf("match_valid high in %0d cycles between cycles %0d and %0d after a one-cycle core reset pulse",
                     valid_cycles, valid_first, valid_last));
    core_reset_window = 1'b0;
  endtask

  task core_reset_in_traffic();
    int flows [$];
    distinct_flows(flows, 40);
    set_run(1'b1);
    generator_on = 1'b1;
    fork
      spaced_traffic(flows, 24, 1, 32, -1);
    join_none
    repeat (rng.range(600, 900)) @(negedge vif.core_clk);
    note("core reset in mid-traffic");
    core_reset_pulse(20);
    repeat (600) @(negedge vif.core_clk);
    generator_on = 1'b0;
    drain(20000);
    sync_error_counts();
  endtask

  task core_reset_in_segment();
    rxe_segment segment;
    segment = make_segment(77, 1'b1, 32);
    segment.pause_beat = 2;
    ingress_hold = 1'b1;
    tx_queue.push_back(segment);
    repeat (60) @(negedge vif.core_clk);
    note("core reset with a segment open");
    core_reset_pulse(12);
    ingress_hold = 1'b0;
    while (driver_busy)
      @(negedge vif.core_clk);
    if (!segment.cut)
      fail("the open segment was not cut by the core reset");
    // the cut flow starts again from the initial context
    tx_queue.push_back(make_segment(77, 1'b0, 32));
    tx_queue.push_back(make_segment(78, 1'b0, 24));
    drain(5000);
  endtask

  // register access right as the core leaves reset, then core resources once initialized
  task core_reset_access();
    logic [1:0] response;
    logic [31:0] status;
    set_run(1'b0);
    drain(5000);
    vif.core_rst_n = 1'b0;
    core_resets++;
    core_reset_window = 1'b1;
    repeat (4) @(negedge vif.core_clk);
    reg_expect(REG_STATUS, 32'h4, 32'h6);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_expect(REG_IRQ_ENABLE, 32'h1, 32'hffffffff);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    sb.make_optional();
    model.reset_contexts();
    sb.clear_optional();
    ctl_drive();
    vif.core_rst_n = 1'b1;
    repeat (3) @(negedge vif.core_clk);
    reg_expect(REG_ID, ID_VALUE, 32'hffffffff);
    reg_read(REG_STATUS, status);
    if (status[STATUS_CORE_RESET] !== 1'b1 || status[STATUS_INIT_DONE] !== 1'b0)
      fail($sformatf("STATUS %h right after the core reset, expected CORE_RESET without INIT_DONE", status));
    access(TARGET_CLASS, 1, 5, COMMAND_READ, '0, response);
    if (response !== SLVERR)
      fail($sformatf("class table read while initializing answered %0d", response));
    access(TARGET_CONTEXT, 0, 9, COMMAND_READ, '0, response);
    if (response !== SLVERR)
      fail($sformatf("context read while initializing answered %0d", response));
    wait_init_done();
    core_reset_window = 1'b0;
    expected_single_errors = 0;
    expected_double_errors = 0;
    context_check(9);
    begin
      logic [63:0] data;
      table_read(TARGET_CLASS, 1, 5, data);
      if (data !== 64'(model.class_table[5]))
        fail($sformatf("class table lost byte 5 in a core reset: %h", data));
    end
    reg_expect(REG_ERROR_COUNT, 32'h0, 32'hffffffff);
    expected_single_errors = 0;
    expected_double_errors = 0;
  endtask

  // a core reset that lands on each cycle of a context read
  task core_reset_during_read();
    int length;
    int slverr;
    logic [1:0] response;
    logic [31:0] result;
    set_run(1'b0);
    reg_set(REG_ACCESS_ADDR, access_address(TARGET_CONTEXT, 0, 300));

    // length of an undisturbed read, from the first cycle the command is driven
    axi_write(REG_ACCESS_COMMAND, COMMAND_READ, 4'hf, response);
    length = axi_length;
    if (response !== OKAY)
      fail("context read answered SLVERR");
    note($sformatf("a context read takes %0d core cycles from the command", length));
    slverr = 0;
    for (int offset = 0; offset < length; offset++) begin
      reg_write(REG_ACCESS_DATA_LO, 32'hdead0000 | 32'(offset));
      reg_write(REG_ACCESS_DATA_HI, 32'h0badf00d);
      reg_read(REG_ACCESS_RESULT, result);
      fork
        axi_write(REG_ACCESS_COMMAND, COMMAND_READ, 4'hf, response);
        begin
          while (!axi_driving)
            @(negedge vif.core_clk);
          repeat (offset) @(negedge vif.core_clk);
          vif.core_rst_n = 1'b0;
          core_resets++;
          core_reset_window = 1'b1;
          repeat (6) @(negedge vif.core_clk);
          vif.core_rst_n = 1'b1;
        end
      join
      // a reset that acts 3 cycles after the pin must cut the access unless the response is due by then
      if (response === SLVERR) begin
        slverr++;
        reg_expect(REG_ACCESS_DATA_LO, 32'hdead0000 | 32'(offset), 32'hffffffff);
        reg_expect(REG_ACCESS_DATA_HI, 32'h0badf00d, 32'hffffffff);
        reg_expect(REG_ACCESS_RESULT, result, 32'hffffffff);
      end else if (offset + 3 < length - 6) begin
        fail($sformatf("context read with a core reset %0d cycles into it answered %0d", offset, response));
      end
      wait_init_done();
      core_reset_window = 1'b0;
    end
    note($sformatf("core reset across a context read: SLVERR at %0d of %0d offsets", slverr, length));
    model.reset_contexts();
    reg_write(REG_ACCESS_DATA_LO, 32'h0);
    reg_write(REG_ACCESS_DATA_HI, 32'h0);
    context_check(300);
    expected_single_errors = 0;
    expected_double_errors = 0;
  endtask

  task test_core_reset();
    standard_start(1'b0);
    core_reset_in_traffic();
    set_run(1'b1);
    core_reset_in_segment();
    core_reset_access();
    core_reset_during_read();
    // traffic after all of it
    begin
      int flows [$];
      distinct_flows(flows, 30);
      set_run(1'b1);
      spaced_traffic(flows, 24, 1, 32, 120);
      drain(20000);
    end
  endtask

  // TEST: CONTROL RESET
  task test_control_reset();
    int flows [$];
    int fall;
    int rise;
    logic [31:0] data;
    logic [1:0] response;
    standard_start(1'b0);

    // an interrupt pending before the reset
    context_write(1500, 57'h123456789abcd, 64'h1 << 17);
    context_check(1500);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    repeat (4) @(negedge vif.core_clk);
    if (vif.cfg_irq !== 1'b1)
      fail("cfg_irq low with SINGLE pending and enabled");

    distinct_flows(flows, 48);
    set_run(1'b1);
    generator_on = 1'b1;
    fork
      spaced_traffic(flows, 24, 1, 32, -1);
    join_none
    repeat (rng.range(500, 800)) @(negedge vif.core_clk);

    note("control reset in mid-traffic");
    vif.ctl_rst_n = 1'b0;
    fall = cycle;
    start_forbidden_from = cycle + 12;
    repeat (6) @(negedge vif.core_clk);
    fork
      begin
        // held access: nothing may be taken in reset, and it goes in the first ctl cycle after
        axi_read(REG_CONTROL, data, response);
        if (response !== OKAY || data !== 32'h0)
          fail($sformatf("CONTROL after the control reset reads %h (%0d), expected 0", data, response));
      end
      begin
        for (int i = 0; i < 40; i++) begin
          check_quiet_axi("in control reset");
          @(negedge vif.core_clk);
        end
        check_quiet_axi("in control reset");
        vif.ctl_rst_n = 1'b1;
        rise = cycle;

      end
    join
    note($sformatf("held read taken %0d core cycles after the control reset pin rose", last_ar_cycle - rise));
    // the control domain leaves reset 9 to 10 core cycles after the pin rises, and a held transfer is taken
    // at most 14 core cycles after the rise
    if (last_ar_cycle - rise > 14)
      fail($sformatf("held read taken %0d core cycles after the control reset pin rose", last_ar_cycle - rise));
    if (last_ar_cycle - rise < 10)
      fail($sformatf("held read taken %0d core cycles after the control reset pin rose, while still in reset",
                     last_ar_cycle - rise));
    forget_registers();
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hffffffff);
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hffffffff);
    if (vif.cfg_irq !== 1'b0)
      fail("cfg_irq high after the control reset");

    // accepted segments finish with RUN clear
    begin
      int waited;
      waited = 0;
      while (sb.outstanding > 0 && waited < 20000) begin
        @(negedge vif.core_clk);
        waited++;
      end
      if (sb.outstanding > 0)
        fail($sformatf("accepted segments did not finish after the control reset: %s", sb.first_missing()));
    end
    repeat (100) @(negedge vif.core_clk);
    reg_expect(REG_STATUS, 32'h3, 32'hf);
    if (vif.in_tready !== 1'b0)
      fail("in_tready high with RUN clear and no segment open");
    note($sformatf("after the control reset: %0d segments committed", committed_segments));

    set_run(1'b1);
    repeat (800) @(negedge vif.core_clk);
    generator_on = 1'b0;
    drain(20000);
  endtask

  // TEST: JOINT RESET, CONTROL FIRST
  task test_joint_reset();
    int flows [$];
    standard_start(1'b1);
    distinct_flows(flows, 32);
    set_run(1'b1);
    spaced_traffic(flows, 24, 1, 32, 150);
    drain(20000);
  endtask

  // TEST: SEC-DED
  task test_secded();
    logic [1:0] response;
    logic [31:0] data;
    standard_start(1'b0);
    expected_single_errors = 0;
    expected_double_errors = 0;

    // clean write and read
    context_write(5, 57'h0, 64'h0);
    context_check(5);
    context_write(6, 57'h1ff_ffff_ffff_ffff & ~(57'h3f << 51), 64'h0);
    context_check(6);

    // single errors at every position
    for (int position = 0; position < 64; position++) begin
      context_t value;
      value = context_t'({rng.next(), rng.next()});
      value.reserved = '0;
      context_write(100 + position, value, 64'h1 << position);
      context_check(100 + position);
    end
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'hffffffff);
    if (vif.cfg_irq !== 1'b0)
      fail("cfg_irq high with no interrupt enabled");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    repeat (4) @(negedge vif.core_clk);
    if (vif.cfg_irq !== 1'b1)
      fail("cfg_irq low with SINGLE pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hffffffff);
    repeat (4) @(negedge vif.core_clk);
    if (vif.cfg_irq !== 1'b0)
      fail("cfg_irq high after SINGLE was cleared");

    // double errors
    reg_write(REG_IRQ_ENABLE, 32'h1);
    for (int i = 0; i < 6; i++) begin
      int first;
      int second;
      first = rng.range(0, 63);
      do
        second = rng.range(0, 63);
      while (second == first);
      context_write(200 + i, 57'(rng.next()), (64'h1 << first) | (64'h1 << second));
      context_check(200 + i);
    end
    context_write(210, 57'h5a5a5, 64'h3);
    context_check(210);
    context_write(211, 57'h5a5a5, 64'h8000_0000_0000_0001);
    context_check(211);
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'hffffffff);
    repeat (4) @(negedge vif.core_clk);
    if (vif.cfg_irq !== 1'b1)
      fail("cfg_irq low with DOUBLE pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1);
    repeat (4) @(negedge vif.core_clk);
    if (vif.cfg_irq !== 1'b0)
      fail("cfg_irq high after DOUBLE was cleared");

    // a flow restored with a double error
    context_write(700, 57'h0, 64'h6);
    context_write(701, 57'h0, 64'h10);
    set_run(1'b1);
    begin
      // the first segment of the flagged flow must give a match
      rxe_segment first;
      logic [47:0] words [$];
      context_t unused;
      do begin
        words.delete();
        first = make_segment(700, 1'b0, 32);
        unused = model.scan(model.restore(700), 700, first.label, 1'b0, first.bytes, words);
      end while (words.size() == 0);
      tx_queue.push_back(first);
    end
    for (int i = 0; i < 12; i++) begin
      tx_queue.push_back(make_segment(700, 1'b0, rng.range(8, 32)));
      tx_queue.push_back(make_segment(701, 1'b0, rng.range(8, 32)));
      tx_queue.push_back(make_segment(702 + i % 3, i == 0, rng.range(8, 32)));
    end
    tx_queue.push_back(make_segment(700, 1'b1, 32));
    tx_queue.push_back(make_segment(700, 1'b0, 32));
    drain(20000);
    set_run(1'b0);
    expected_double_errors++;
    expected_single_errors++;
    reg_expect(REG_ERROR_COUNT, {16'(expected_double_errors), 16'(expected_single_errors)}, 32'hffffffff);
    reg_expect(REG_IRQ_STATUS, 32'h3, 32'hffffffff);
    context_check(700);
    context_check(701);
    begin
      context_t value;
      value = model.restore(700);
      if (value.error !== 1'b0)
        fail("bench: flow 700 should have been restarted");
    end

    note($sformatf("%0d matches carried the context error flag", flagged_matches));
    if (flagged_matches == 0)
      fail("bench: the double-error flow produced no flagged match");
    begin
      rxe_store_cases #(rxe_bench) cases = new(this);
      cases.lane_errors();
    end
  endtask

  // TEST: SHORT SEGMENTS UNDER BANK CONTENTION
  task test_short();
    int flows [$];
    flows = '{3, 11, 19, 27, 35, 43, 1027, 2043, 5, 13};
    standard_start(1'b0);
    set_run(1'b1);
    for (int i = 0; i < 700; i++) begin
      while (tx_queue.size() >= 4)
        @(negedge vif.core_clk);
      tx_queue.push_back(make_segment(flows[rng.range(0, flows.size() - 1)], rng.chance(4), (i % 2 == 0) ? 1 : 8));
    end
    drain(20000);
    begin
      rxe_store_cases #(rxe_bench) cases = new(this);
      cases.bank_contention(64);
    end
    empty_segments();
  endtask

  task source_within(input int limit, input string what);
    int waited;
    waited = 0;
    while ((tx_queue.size() > 0 || driver_busy) && waited < limit) begin
      @(negedge vif.core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s not taken in %0d cycles (%0d segments left)", what, limit, tx_queue.size()));
      finish_run();
    end
  endtask

  // IDLE AROUND AN EMPTY SEGMENT
  // The STATUS read is held at one time and the segment is sent one core cycle later on each pass, so the
  // passes read IDLE at every cycle around it.
  task empty_segments();
    string pattern = "01100";
    string profile;
    string expected;
    int first_clear;
    int taken;
    int flows [$];
    set_run(1'b1);
    profile = "";
    taken = beats_taken;
    for (int delay = 0; delay < 24; delay++) begin
      logic [31:0] status;
      logic [1:0] response;
      repeat (40) @(negedge vif.core_clk);
      ctl_drive();
      fork
        begin
          repeat (12) @(negedge vif.core_clk);
          @(posedge vif.core_clk);
          axi_read(REG_STATUS, status, response);
        end
        begin
          repeat (delay) @(negedge vif.core_clk);
          @(posedge vif.core_clk);
          tx_queue.push_back(text_segment(5, 1'b0, '{}));
        end
      join
      wait_source_empty();
      if (response !== OKAY || $isunknown(status[STATUS_IDLE]))
        fail($sformatf("STATUS read beside an empty segment gave %h (%0d)", status, response));
      profile = {profile, (status[STATUS_IDLE] === 1'b1) ? "1" : "0"};
    end
    if (beats_taken - taken != 24)
      fail($sformatf("%0d of 24 empty segments taken", beats_taken - taken));

    // From the earliest send, the read meets the lane's tbl_busy (clear 1) and then the dispatcher (clear 2).
    first_clear = -1;
    expected = "";
    for (int i = 0; i < profile.len(); i++)
      if (profile[i] == "0" && first_clear < 0)
        first_clear = i;
    for (int i = 0; i < profile.len(); i++)
      expected = {expected, (first_clear >= 1 && i >= first_clear && i < first_clear + 5)
                            ? pattern.substr(i - first_clear, i - first_clear) : "1"};
    if (first_clear < 1 || first_clear + 5 >= profile.len() || profile != expected)
      fail($sformatf("IDLE beside an empty segment, by send cycle: %s, expected ones around %s", profile, pattern));
    else
      note($sformatf("IDLE beside an empty segment, by send cycle: %s", profile));

    // more empty segments than chunks, with the new-flow flag: each frees its chunk and none resets its flow
    distinct_flows(flows, 8);
    foreach (flows[i])
      tx_queue.push_back(make_segment(flows[i], 1'b1, 16));
    source_within(400, "8 segments after 24 empty ones");
    drain(20000);
    for (int i = 0; i < 64; i++)
      tx_queue.push_back(text_segment(flows[i % 8], 1'b1, '{}));
    source_within(400, "64 empty segments");
    foreach (flows[i])
      tx_queue.push_back(make_segment(flows[i], 1'b0, 24));
    drain(20000);
  endtask

  // TEST: RULE CASES
  // splits a flow's text into segments of 1 to 32 bytes
  function void split(ref rxe_segment pieces [$], input int flow, input logic [7:0] text [$]);
    int position;
    position = 0;
    while (position < text.size()) begin
      logic [7:0] piece [$];
      int length;
      length = rng.range(1, 32);
      if (position + length > text.size())
        length = text.size() - position;
      piece = text[position : position + length - 1];
      pieces.push_back(text_segment(flow, position == 0, piece));
      position += length;
    end
  endfunction

  task test_rules();
    rxe_model overlapping;
    string reason;
    rxe_segment lists [LONG_TEXTS][$];
    logic [7:0] text [$];

    // the model refuses the overlapping form and accepts the supported one
    overlapping = new();
    overlapping_rule(overlapping);
    if (overlapping.check_table(reason))
      fail("reference model accepted a.{100}z");
    else
      note($sformatf("reference model refuses a.{100}z: %s", reason));
    long_rules(model);
    if (!model.check_table(reason))
      fail($sformatf("reference model refused the long-count rules: %s", reason));

    start_up(1'b0);
    load_tables(2);
    set_run(1'b1);

    // one text for each flow
    for (int k = 0; k < LONG_TEXTS; k++) begin
      rxe_segment pieces [$];
      long_text(k, text);
      split(pieces, 400 + 8 * k + k % 3, text);
      lists[k] = pieces;
    end
    begin
      int count_before;
      count_before = sb.outstanding + sb.received;
      // segments of the eleven flows in turn
      for (int round = 0; ; round++) begin
        bit any;
        any = 1'b0;
        foreach (lists[k]) begin
          if (round < lists[k].size()) begin
            any = 1'b1;
            while (tx_queue.size() >= 4)
              @(negedge vif.core_clk);
            tx_queue.push_back(lists[k][round]);
          end
        end
        if (!any)
          break;
      end
      wait_source_empty();
      if (sb.outstanding + sb.received - count_before != LONG_TEXT_TAGS)
        fail($sformatf("bench: the model expects %0d matches from the rule texts, not %0d",
                       sb.outstanding + sb.received - count_before, LONG_TEXT_TAGS));
    end
    drain(40000);

    // a reused flow index: the new-flow bit right behind the old last segment
    for (int gap = 0; gap < 2; gap++) begin
      rxe_segment first;
      rxe_segment second;
      rxe_segment again;
      rxe_segment rest;
      logic [47:0] with_old [$];
      logic [47:0] with_new [$];
      logic [7:0] whole [$];
      context_t old_context;
      int flow;
      flow = 1900 + gap;
      text.delete();
      push_text(text, "a", 1);
      push_text(text, "x", 31);
      first = text_segment(flow, 1'b1, text);
      text.delete();
      push_text(text, "x", 32);
      second = text_segment(flow, 1'b0, text);
      text.delete();
      push_text(text, "x", 32);
      again = text_segment(flow, 1'b1, text);
      text.delete();
      push_text(text, "x", 5);
      push_text(text, "z", 1);
      rest = text_segment(flow, 1'b0, text);
      // the old context would match at offset 5 of the last segment, the initial one never
      whole = first.bytes;
      foreach (second.bytes[i])
        whole.push_back(second.bytes[i]);
      foreach (again.bytes[i])
        whole.push_back(again.bytes[i]);
      foreach (rest.bytes[i])
        whole.push_back(rest.bytes[i]);
      old_context = model.scan('0, flow, 0, 0, whole, with_old);
      whole = again.bytes;
      foreach (rest.bytes[i])
        whole.push_back(rest.bytes[i]);
      old_context = model.scan('0, flow, 0, 0, whole, with_new);
      if (with_old.size() != 1 || with_new.size() != 0)
        fail("bench: the reused-flow texts do not tell the contexts apart");
      tx_queue.push_back(first);
      tx_queue.push_back(second);
      if (gap == 1) begin
        wait_source_empty();
        repeat (20) @(negedge vif.core_clk);
      end
      tx_queue.push_back(again);
      tx_queue.push_back(rest);
      drain(5000);
    end

    lane_checks();
  endtask

  // TEST: CONFIGURATION ACCESSES
  task test_config();
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [63:0] wide;
    int flows [$];
    logic [11:0] unmapped [6];
    logic [11:0] together [3];
    int record_index;
    unmapped = '{12'h038, 12'h03c, 12'h040, 12'h100, 12'h800, 12'hffc};
    record_index = {2'b00, 6'(RULE_STATE[0]), 2'b00};
    together = '{REG_ACCESS_DATA_HI, REG_FLIP_LO, REG_IRQ_ENABLE};
    standard_start(1'b0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      logic [11:0] address;
      address = unmapped[i];
      axi_write(address, 32'hffffffff, 4'hf, response);
      if (response !== SLVERR)
        fail($sformatf("write to unmapped %h answered %0d", address, response));
      axi_read(address, data, response);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped %h gave %h (%0d)", address, data, response));
    end

    // refused commands
    reg_write(REG_ACCESS_ADDR, access_address(3, 0, 0));
    axi_write(REG_ACCESS_COMMAND, COMMAND_READ, 4'hf, response);
    if (response !== SLVERR)
      fail($sformatf("access to target 3 answered %0d", response));
    reg_write(REG_ACCESS_ADDR, access_address(TARGET_CLASS, 0, 7));
    axi_write(REG_ACCESS_COMMAND, 32'h0, 4'hf, response);
    if (response !== SLVERR)
      fail($sformatf("command with neither READ nor WRITE answered %0d", response));
    axi_write(REG_ACCESS_COMMAND, 32'h3, 4'hf, response);
    if (response !== SLVERR)
      fail($sformatf("command with READ and WRITE answered %0d", response));
    reg_expect(REG_STATUS, 32'h3, 32'hf);

    // byte strobes
    reg_write(REG_ACCESS_DATA_LO, 32'h11223344);
    axi_write(REG_ACCESS_DATA_LO, 32'haabbccdd, 4'b0101, response);
    reg_expect(REG_ACCESS_DATA_LO, 32'h11bb33dd, 32'hffffffff);
    axi_write(REG_FLIP_HI, 32'hffffffff, 4'b1000, response);
    reg_expect(REG_FLIP_HI, 32'hff000000, 32'hffffffff);
    axi_write(REG_ACCESS_ADDR, 32'hffffffff, 4'b0010, response);
    reg_expect(REG_ACCESS_ADDR, 32'h00003707, 32'hffffffff);
    forget_registers();

    // a write and a read of one register together: the read sees the write
    foreach (together[i]) begin
      logic [11:0] address;
      logic [31:0] value;
      address = together[i];
      value = (address == REG_IRQ_ENABLE) ? 32'h2 : rng.next();
      axi_access(1'b1, 1'b1, address, value, 4'hf, address, response, data, read_response);
      if (response !== OKAY || read_response !== OKAY || data !== value)
        fail($sformatf("write and read of %h together: read %h (%0d/%0d), written %h", address, data, response,
                       read_response, value));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_FLIP_LO, 32'h0);
    reg_write(REG_FLIP_HI, 32'h0);

    // RUN set refuses every access, even idle
    set_run(1'b1);
    access(TARGET_CLASS, 0, 0, COMMAND_WRITE, 64'h5, response);
    if (response !== SLVERR)
      fail($sformatf("class write with RUN set answered %0d", response));

    // accesses while running; nothing may change
    distinct_flows(flows, 40);
    generator_on = 1'b1;
    fork
      spaced_traffic(flows, 24, 1, 32, -1);
    join_none
    repeat (300) @(negedge vif.core_clk);
    access(TARGET_CLASS, 1, 8'h41, COMMAND_WRITE, 64'(~model.class_table[8'h41]), response);
    if (response !== SLVERR)
      fail($sformatf("class write while scanning answered %0d", response));
    access(TARGET_RECORD, 2, record_index, COMMAND_WRITE, ~model.records[RULE_STATE[0]][0], response);
    if (response !== SLVERR)
      fail($sformatf("record write while scanning answered %0d", response));
    access(TARGET_CONTEXT, 0, flows[0], COMMAND_WRITE, 64'h0, response);
    if (response !== SLVERR)
      fail($sformatf("context write while scanning answered %0d", response));
    access(TARGET_CONTEXT, 0, flows[1], COMMAND_READ, 64'h0, response);
    if (response !== SLVERR)
      fail($sformatf("context read while scanning answered %0d", response));
    reg_expect(REG_STATUS, 32'h2, 32'hb);

    // RUN clear while segments still wait behind a stalled match link
    match_ready_percent = 0;
    repeat (400) @(negedge vif.core_clk);
    set_run(1'b0);
    repeat (50) @(negedge vif.core_clk);
    reg_expect(REG_STATUS, 32'h2, 32'hb);
    access(TARGET_CLASS, 1, 8'h41, COMMAND_WRITE, 64'(~model.class_table[8'h41]), response);
    if (response !== SLVERR)
      fail($sformatf("class write with segments waiting answered %0d", response));
    match_ready_percent = 100;
    set_run(1'b1);
    generator_on = 1'b0;
    drain(20000);
    set_run(1'b0);

    // nothing was written
    table_read(TARGET_CLASS, 1, 8'h41, wide);
    if (wide !== 64'(model.class_table[8'h41]))
      fail($sformatf("refused class write changed the table: %h", wide));
    table_read(TARGET_RECORD, 2, record_index, wide);
    if (wide !== model.records[RULE_STATE[0]][0])
      fail($sformatf("refused record write changed the record: %h", wide));
    context_check(flows[0]);

    // source pauses in mid-segment, then RUN is cleared: the open segment is still received
    set_run(1'b1);
    begin
      rxe_segment segment;
      int started;
      segment = make_segment(flows[2], 1'b0, 30);
      segment.pause_beat = 1;
      ingress_hold = 1'b1;
      tx_queue.push_back(segment);
      repeat (30) @(negedge vif.core_clk);
      set_run(1'b0);
      reg_expect(REG_STATUS, 32'h2, 32'hb);
      access(TARGET_CONTEXT, 0, flows[2], COMMAND_READ, 64'h0, response);
      if (response !== SLVERR)
        fail($sformatf("context read with a segment open answered %0d", response));
      ingress_hold = 1'b0;
      wait_source_empty();
      started = started_segments;
      tx_queue.push_back(make_segment(flows[3], 1'b0, 16));
      repeat (200) @(negedge vif.core_clk);
      if (started_segments != started)
        fail("a segment start was taken with RUN clear");
      if (sb.outstanding != 0)
        fail($sformatf("matches of the paused segment missing: %s", sb.first_missing()));
      reg_expect(REG_STATUS, 32'h3, 32'hf);
      context_check(flows[2]);
      set_run(1'b1);
      drain(10000);
    end
    set_run(1'b0);
    context_check(flows[3]);
  endtask

  // TEST: MATCH BACKPRESSURE
  task test_backpressure();
    int flows [$];
    logic [31:0] first_count;
    logic [31:0] second_count;
    int at;
    standard_start(1'b0);
    distinct_flows(flows, 40);
    match_ready_percent = 0;
    set_run(1'b1);
    generator_on = 1'b1;
    fork
      spaced_traffic(flows, 24, 1, 32, -1);
    join_none
    // wait for the scan to stop
    repeat (300) @(negedge vif.core_clk);
    begin
      int tries;
      tries = 0;
      do begin
        read_scan_bytes(first_count, at);
        repeat (200) @(negedge vif.core_clk);
        read_scan_bytes(second_count, at);
        tries++;
      end while (first_count != second_count && tries < 50);
      if (first_count != second_count)
        fail("lanes never stalled with match_ready low");
      else
        note($sformatf("lanes stalled at %0d bytes with %0d matches waiting", second_count, sb.outstanding));
    end
    if (vif.in_tready !== 1'b0)
      fail("in_tready high with every lane stalled");
    match_ready_percent = 100;
    repeat (600) @(negedge vif.core_clk);
    match_ready_percent = 40;
    repeat (1500) @(negedge vif.core_clk);
    generator_on = 1'b0;
    match_ready_percent = 100;
    drain(20000);
  endtask

  // TEST: RANDOM STRESS
  task test_stress();
    int flows [$];
    standard_start(1'b0);
    distinct_flows(flows, 20);
    for (int i = 0; i < 4; i++)
      flows.push_back((flows[i] & ~7) | (flows[4] & 7));
    axi_response_delay = 2;
    set_run(1'b1);
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < 400; i++) begin
        while (tx_queue.size() >= 4)
          @(negedge vif.core_clk);
        if (i % 10 == 0) begin
          source_gap_percent = rng.range(0, 40);
          match_ready_percent = rng.range(30, 100);
        end
        if (rng.chance(3)) begin
          rxe_segment cut;
          cut = make_segment(flows[rng.range(0, flows.size() - 1)], 1'b0, rng.range(9, 32));
          cut.discard = 1'b1;
          cut.pause_beat = rng.range(1, cut.beats() - 1);
          tx_queue.push_back(cut);
        end
        tx_queue.push_back(make_segment(flows[rng.range(0, flows.size() - 1)], rng.chance(8), rng.range(1, 32)));
      end
      if (phase == 0) begin
        repeat (200) @(negedge vif.core_clk);
        note("core reset in random traffic");
        core_reset_pulse(10);
      end
    end
    source_gap_percent = 0;
    match_ready_percent = 100;
    drain(30000);
    axi_response_delay = 0;
    reg_expect(REG_STATUS, 32'h3, 32'hf);
  endtask

  // TEST: ONE-CYCLE CORE RESET
  // a segment of 32 bytes on each new flow
  task new_flow_segments(input int flows [$], ref int keys [$]);
    keys.delete();
    foreach (flows[i]) begin
      rxe_segment segment;
      segment = make_segment(flows[i], 1'b1, 32);
      keys.push_back(rxe_scoreboard::key(segment.flow, segment.label));
      tx_queue.push_back(segment);
    end
  endtask

  function void expect_all_lanes(input int keys [$], input string when);
    bit lanes [4];
    foreach (keys[i])
      if (segment_lane.exists(keys[i]))
        lanes[segment_lane[keys[i]]] = 1'b1;
    foreach (lanes[l])
      if (!lanes[l])
        fail($sformatf("bench: no match of lane %0d %s", l, when));
  endfunction

  // Stalls the match link until every lane's queue is full, opens it, and pulses the core reset while
  // the four lanes stream. With background flows the source keeps offering segments through the pulse.
  task pulse_while_streaming(input int flows [$], input int background [$]);
    int keys [$];
    match_ready_percent = 0;
    new_flow_segments(flows, keys);
    if (background.size() > 0) begin
      generator_on = 1'b1;
      fork
        spaced_traffic(background, 24, 1, 32, -1);
      join_none
    end
    repeat (200) @(negedge vif.core_clk);
    match_ready_percent = 100;
    repeat (rng.range(8, 47)) @(negedge vif.core_clk);
    note($sformatf("one-cycle core reset with the match link streaming, in_tvalid %b in_tready %b", vif.in_tvalid,
                   vif.in_tready));
    core_reset_single_cycle();
    expect_all_lanes(keys, "streamed before the core reset");
    wait_init_done();
  endtask

  // more than four matches queued in every lane, then the link at half rate
  task queued_matches(input int flows [$]);
    int keys [$];
    match_ready_percent = 0;
    new_flow_segments(flows, keys);
    repeat (300) @(negedge vif.core_clk);
    match_ready_percent = 50;
    drain(20000);
    match_ready_percent = 100;
    expect_all_lanes(keys, "after the stall");
  endtask

  task test_reset_pulse();
    int flows [$];
    int background [$];
    int none [$];
    context_t saved;
    string reason;
    every_byte_rules(model);
    if (!model.check_table(reason))
      fail($sformatf("reference model refused the every-byte rules: %s", reason));
    start_up(1'b0);
    load_tables(rng.range(0, 3));
    distinct_flows(flows, 73);
    background = flows[0:39];

    // a context that the pulse must clear
    saved = context_t'({rng.next(), rng.next()});
    saved.reserved = '0;
    context_write(flows[72], saved, 64'h0);
    set_run(1'b1);

    // idle source
    pulse_while_streaming(flows[40:47], none);
    queued_matches(flows[48:55]);
    set_run(1'b0);
    context_check(flows[72]);
    set_run(1'b1);

    // busy source
    pulse_while_streaming(flows[56:63], background);
    repeat (400) @(negedge vif.core_clk);
    generator_on = 1'b0;
    drain(20000);
    queued_matches(flows[64:71]);
  endtask

  // LANE TABLES, LANE CHOICE AND CONTEXTS
  // a segment of rule bytes that ends with the marker, so its last match shows when it was scanned
  function rxe_segment marked_segment(int flow, logic new_flow, int length);
    logic [7:0] text [$];
    for (int i = 1; i < length; i++)
      text.push_back(rule_byte(rng));
    text.push_back("m");
    return text_segment(flow, new_flow, text);
  endfunction

  // Every class of every lane is read back. Bytes outside the rules get classes of their own in each
  // lane, and the last bytes written in each lane are the top group.
  task load_lane_tables();
    bit seen [STATES];
    logic [1:0] response;
    logic [31:0] low;
    logic [63:0] data;
    int check_lane;
    model.reachable(seen);
    for (int lane = 0; lane < 4; lane++)
      for (int b = 0; b < 256; b++)
        table_write(TARGET_CLASS, lane, b, 64'(lane_class(model, lane, b)));
    for (int s = 0; s < STATES; s++)
      if (seen[s])
        for (int lane = 0; lane < 4; lane++)
          for (int c = 0; c < CLASSES; c++)
            table_write(TARGET_RECORD, lane, {c[1:0], s[5:0], c[3:2]}, model.records[s][c]);

    for (int lane = 0; lane < 4; lane++) begin
      for (int b = 0; b < 256; b++) begin
        access(TARGET_CLASS, lane, b, COMMAND_READ, '0, response);
        if (response !== OKAY)
          fail($sformatf("class read of byte %h in lane %0d answered %0d", 8'(b), lane, response));
        reg_read(REG_ACCESS_DATA_LO, low);
        if (low !== 32'(lane_class(model, lane, b)))
          fail($sformatf("class of byte %h in lane %0d reads %h, expected %h", 8'(b), lane, low[3:0],
                         lane_class(model, lane, b)));
      end
      reg_expect(REG_ACCESS_DATA_HI, 32'h0, 32'hffffffff);
    end
    check_lane = rng.range(0, 3);
    for (int lane = 0; lane < 4; lane++) begin
      for (int s = 0; s < STATES; s++) begin
        if (!seen[s])
          continue;
        for (int c = 0; c < CLASSES; c++) begin
          if (lane != check_lane && rng.range(0, 7) != 0)
            continue;
          table_read(TARGET_RECORD, lane, {c[1:0], s[5:0], c[3:2]}, data);
          if (data !== model.records[s][c])
            fail($sformatf("record of state %0d class %0d in lane %0d reads %h, expected %h", s, c, lane, data,
                           model.records[s][c]));
        end
      end
    end
    note("lane tables loaded and read back");
  endtask

  // Rule texts of 32 flows, sent in turn so that every segment restores its context. Each lane
  // must restore an odd counter 3 that decides a match.
  task counters_across_restores();
    int flows [$];
    rxe_segment pieces [32][$];
    int spaced [int];
    int last_push [32];
    int pushed;
    int witnesses [4];
    int decisive;
    distinct_flows(flows, 32);
    foreach (flows[i]) begin
      logic [7:0] text [$];
      for (int unit = 0; unit < 4; unit++) begin
        int k;
        int count;
        k = rng.chance(70) ? 3 : rng.range(0, 2);
        count = LANE_RULE_COUNT[k] - ((LANE_RULE_START[k] == ACTION_SET_ONE) ? 1 : 0) + rng.range(-1, 1);
        push_text(text, "n", rng.range(0, 3));
        push_text(text, RULE_BYTES[1 + k], 1);
        for (int j = 0; j < count; j++) begin
          if (rng.chance(4))
            push_text(text, rng.chance(50) ? "n" : "y", 1);
          push_text(text, "x", 1);
        end
        push_text(text, "z", 1);
      end
      split(pieces[i], flows[i], text);
      last_push[i] = -1000;
    end

    keep_starts = 1'b1;
    pushed = 0;
    for (int round = 0; ; round++) begin
      bit any;
      any = 1'b0;
      foreach (flows[i]) begin
        if (round < pieces[i].size()) begin
          any = 1'b1;
          while (tx_queue.size() >= 4)
            @(negedge vif.core_clk);
          if (pushed - last_push[i] > 24)
            spaced[rxe_scoreboard::key(flows[i], pieces[i][round].label)] = i;
          tx_queue.push_back(pieces[i][round]);
          last_push[i] = pushed;
          pushed++;
        end
      end
      if (!any)
        break;
    end
    drain(20000);
    keep_starts = 1'b0;

    // a segment is a witness for its lane when bit 0 of the restored counter 3 changes its matches
    foreach (witnesses[l])
      witnesses[l] = 0;
    decisive = 0;
    foreach (spaced[k]) begin
      int i;
      rxe_segment piece;
      context_t start;
      context_t flipped;
      logic [47:0] with_start [$];
      logic [47:0] with_flipped [$];
      context_t unused;
      i = spaced[k];
      piece = null;
      foreach (pieces[i][j])
        if (pieces[i][j].label == 12'(k))
          piece = pieces[i][j];
      if (piece == null || !segment_start.exists(k) || !segment_lane.exists(k))
        continue;
      start = segment_start[k];
      if (start.counter3[0] !== 1'b1)
        continue;
      flipped = start;
      flipped.counter3[0] = 1'b0;
      unused = model.scan(start, piece.flow, piece.label, piece.new_flow, piece.bytes, with_start);
      unused = model.scan(flipped, piece.flow, piece.label, piece.new_flow, piece.bytes, with_flipped);
      if (with_start != with_flipped) begin
        witnesses[segment_lane[k]]++;
        decisive++;
      end
    end
    segment_start.delete();
    note($sformatf("restored odd counter 3 decides matches in %0d segments: lanes %0d %0d %0d %0d", decisive,
                   witnesses[0], witnesses[1], witnesses[2], witnesses[3]));
    foreach (witnesses[l])
      if (witnesses[l] == 0)
        fail($sformatf("bench: no segment in lane %0d restored an odd counter 3 that decides a match", l));
  endtask

  // Segments of one flow sent back to back go to the lane that holds the flow. The first of each
  // burst finds no segment of its flow in the cluster, and at most 12 segments (by the bench's
  // count), so its lane has at least three free chunks and keeps the whole burst.
  int flight_keys [$];
  int last_offset [int];

  function int in_flight();
    for (int i = flight_keys.size() - 1; i >= 0; i--) begin
      int k;
      k = flight_keys[i];
      if (segment_match_cycle.exists(k) && segment_offset[k] == last_offset[k] &&
          cycle - segment_match_cycle[k] > 100)
        flight_keys.delete(i);
    end
    return flight_keys.size();
  endfunction

  function bit flow_in_flight(int flow);
    foreach (flight_keys[i])
      if ((flight_keys[i] >> 12) == flow)
        return 1'b1;
    return 1'b0;
  endfunction

  function void send_marked(rxe_segment segment);
    int k;
    k = rxe_scoreboard::key(segment.flow, segment.label);
    last_offset[k] = segment.bytes.size() - 1;
    flight_keys.push_back(k);
    tx_queue.push_back(segment);
  endfunction

  task lane_affinity();
    int flows [$];
    int background [$];
    int bursts [$][$];
    bit started [int];
    int moved;
    distinct_flows(flows, 40);
    background = flows[0:23];
    for (int b = 0; b < 48; b++) begin
      int burst [$];
      int flow;
      int size;
      repeat (rng.range(1, 4)) begin
        while (in_flight() >= 14 || tx_queue.size() >= 2)
          @(negedge vif.core_clk);
        flow = background[rng.range(0, background.size() - 1)];
        send_marked(marked_segment(flow, !started.exists(flow), rng.range(4, 32)));
        started[flow] = 1'b1;
      end
      do
        flow = flows[rng.range(24, flows.size() - 1)];
      while (flow_in_flight(flow));
      while (in_flight() > 12 || tx_queue.size() > 0 || flow_in_flight(flow))
        @(negedge vif.core_clk);
      size = rng.range(2, 3);
      for (int i = 0; i < size; i++) begin
        rxe_segment segment;
        segment = marked_segment(flow, i == 0 && !started.exists(flow), rng.chance(50) ? rng.range(1, 8)
                                                                                          : rng.range(9, 32));
        burst.push_back(rxe_scoreboard::key(flow, segment.label));
        send_marked(segment);
      end
      started[flow] = 1'b1;
      bursts.push_back(burst);
    end
    drain(20000);

    moved = 0;
    foreach (bursts[b]) begin
      int first;
      first = bursts[b][0];
      foreach (bursts[b][i]) begin
        int k;
        k = bursts[b][i];
        if (!segment_lane.exists(k))
          fail($sformatf("bench: segment of flow %0d label %h gave no match", k >> 12, 12'(k)));
        else if (segment_lane[k] != segment_lane[first])
          fail($sformatf("flow %0d label %h scanned in lane %0d, the first segment of its burst in lane %0d",
                         k >> 12, 12'(k), segment_lane[k], segment_lane[first]));
      end
      if (segment_lane.exists(first) && segment_lane[first] < 2)
        moved++;
    end
    note($sformatf("%0d bursts of one flow kept their lane, %0d of them in lanes 0 and 1", bursts.size(), moved));

    // A flow that fills its lane moves to the lane with the most free chunks. From an idle cluster that
    // is the lane after its own in round-robin order. One segment of another flow ahead of each burst
    // moves the starting lane by three, so the four bursts start in every lane.
    begin
      bit starts [4];
      for (int round = 0; round < 4; round++) begin
        int keys [$];
        int first;
        int flow;
        flow = flows[24 + round];
        send_marked(marked_segment(flows[28 + round], !started.exists(flows[28 + round]), 8));
        started[flows[28 + round]] = 1'b1;
        for (int i = 0; i < 8; i++) begin
          rxe_segment segment;
          segment = marked_segment(flow, !started.exists(flow), 32);
          started[flow] = 1'b1;
          keys.push_back(rxe_scoreboard::key(flow, segment.label));
          send_marked(segment);
        end
        drain(20000);
        foreach (keys[i])
          if (!segment_lane.exists(keys[i]))
            fail($sformatf("bench: segment of flow %0d label %h gave no match", flow, 12'(keys[i])));
        if (!segment_lane.exists(keys[0]))
          continue;
        first = segment_lane[keys[0]];
        starts[first] = 1'b1;
        foreach (keys[i]) begin
          int expected;
          expected = (i < 6) ? first : (first + 1) % 4;
          if (segment_lane.exists(keys[i]) && segment_lane[keys[i]] != expected)
            fail($sformatf("segment %0d of a burst of flow %0d that started in lane %0d scanned in lane %0d, expected %0d",
                           i, flow, first, segment_lane[keys[i]], expected));
        end
      end
      foreach (starts[l])
        if (!starts[l])
          fail($sformatf("bench: no burst that fills its lane started in lane %0d", l));
    end
  endtask

  // Saved and done together: one-byte segments of four flows of one bank, and longer ones of other
  // flows of that bank. A slot often ends a segment while its previous save is still queued, and the
  // lanes fill, so the next segment of that flow waits in another lane until the save is acknowledged.
  task saved_and_done();
    int flows [$];
    int others [$];
    flows = '{6, 14, 22, 30};
    others = '{38, 46, 54, 62, 70, 78};
    for (int i = 0; i < 600; i++) begin
      int flow;
      int length;
      rxe_segment segment;
      logic [7:0] text [$];
      while (tx_queue.size() >= 4)
        @(negedge vif.core_clk);
      if (rng.chance(75)) begin
        flow = flows[rng.range(0, 3)];
        length = rng.chance(80) ? 1 : rng.range(2, 4);
      end else begin
        flow = others[rng.range(0, others.size() - 1)];
        length = rng.range(8, 16);
      end
      for (int j = 0; j < length; j++)
        text.push_back(rule_byte(rng));
      segment = text_segment(flow, i < 10 || rng.chance(20), text);
      tx_queue.push_back(segment);
    end
    drain(20000);
  endtask

  // The tables change only while the cluster is idle with RUN clear.
  task lane_checks();
    string reason;
    set_run(1'b0);
    lane_rules(model);
    if (!model.check_table(reason))
      fail($sformatf("reference model refused the lane-check rules: %s", reason));
    load_lane_tables();
    set_run(1'b1);
    counters_across_restores();
    lane_affinity();
    saved_and_done();
  endtask

  // MODEL SELF-CHECK
  task check_model();
    logic [56:0] data;
    logic [56:0] decoded;
    logic [1:0] status;
    if (secded_encode('0) !== 64'h0)
      fail("model: the initial context does not encode to zero");
    for (int trial = 0; trial < 8; trial++) begin
      data = 57'({rng.next(), rng.next()});
      secded_decode(secded_encode(data), decoded, status);
      if (decoded !== data || status !== STATUS_CLEAN)
        fail($sformatf("model: clean word %h decodes to %h status %0d", data, decoded, status));
      for (int position = 0; position < 64; position++) begin
        secded_decode(secded_encode(data) ^ (64'h1 << position), decoded, status);
        if (decoded !== data || status !== STATUS_CORRECTED)
          fail($sformatf("model: error at %0d not corrected", position));
        secded_decode(secded_encode(data) ^ (64'h1 << position) ^ (64'h1 << ((position + 1 + trial) % 64)),
                      decoded, status);
        if (decoded !== 57'h4_0000_0000_0000 || status !== STATUS_DOUBLE)
          fail($sformatf("model: double error at %0d not detected", position));
      end
    end
  endtask

  // MAIN
  task run();
    fork
      count_cycles();
      axi_master();
      driver();
      monitor();
      phase_monitor();
      control_output_monitor();
    join_none
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    model = new();
    sb = new();
    rng = new(seed);
    source_rng = new(seed * 7 + 3);
    sink_rng = new(seed * 13 + 5);
    forget_registers();
    $display("test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    check_model();
    case (test_name)
      "workload": test_workload();
      "rates": test_rates();
      "core_reset": test_core_reset();
      "control_reset": test_control_reset();
      "joint_reset": test_joint_reset();
      "secded": test_secded();
      "short": test_short();
      "rules": test_rules();
      "config": test_config();
      "backpressure": test_backpressure();
      "stress": test_stress();
      "reset_pulse": test_reset_pulse();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (sb.outstanding != 0)
      fail($sformatf("%0d matches outstanding at the end: %s", sb.outstanding, sb.first_missing()));
    note($sformatf("%0d segments, %0d bytes, %0d matches checked", committed_segments, committed_bytes, sb.received));
    finish_run();
  endtask

endclass

endpackage
