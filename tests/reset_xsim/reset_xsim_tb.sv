`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int  SETTLE_CYCLES = 6;    // pin to dispatcher reset is 3 cycles, plus the output register
  localparam int  KNOWN_CYCLES = 12;    // control reset alone ends 9 to 10 cycles after its pin rises
  localparam int  HOLD_CYCLES = 16;
  localparam int  ORDER_GAP = 20;
  localparam int  INIT_CYCLES = 600;    // 256 words per context bank, with margin

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;

  logic        in_tvalid = 1'b0;
  logic        in_tready;
  logic [63:0] in_tdata = '0;
  logic [7:0]  in_tkeep = '0;
  logic        in_tlast = 1'b0;
  logic [10:0] in_tid = '0;
  logic [13:0] in_tuser = '0;

  logic        match_valid;
  logic        match_ready = 1'b1;
  logic [47:0] match_data;
  logic        ctl_phase;

  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b1;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b1;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_irq;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  rxe_cluster dut (.*);

  // OUTPUT GROUPS
  // A joint reset stops ctl_clk, and only the ready and valid outputs of the
  // AXI4-Lite port are promised low from the core side, so cfg_irq is checked
  // from the release on. Data outputs count only while their valid is high.
  wire [8:0] control = {in_tready, match_valid, ctl_phase, cfg_awready, cfg_wready, cfg_arready,
                        cfg_bvalid, cfg_rvalid, cfg_irq};
  wire [7:0] forced = control[8:1];
  string control_names [9] = '{"in_tready", "match_valid", "ctl_phase", "cfg_awready",
                               "cfg_wready", "cfg_arready", "cfg_bvalid", "cfg_rvalid", "cfg_irq"};

  // CHECKER
  typedef enum {OFF, FORCED, ALL} check_mode_t;

  check_mode_t check_mode = OFF;
  bit          check_toggle = 1'b0;
  string       phase_name = "";
  int          phase_errors = 0;
  int          passed = 0;
  int          failed = 0;
  int          cycle = 0;
  logic        last_phase;

  function automatic string unknown_names(logic [8:0] value, int count);
    string text = "";
    for (int i = 0; i < count; i++) begin
      if (value[8 - i] !== 1'b0 && value[8 - i] !== 1'b1) begin
        text = {text, " ", control_names[i], "=", $sformatf("%b", value[8 - i])};
      end
    end
    return text;
  endfunction

  task automatic note_error(string text);
    if (phase_errors < 3) begin
      $display("  %s: cycle %0d (%0t): %s", phase_name, cycle, $realtime, text);
    end
    phase_errors++;
  endtask

  always @(negedge core_clk) begin
    cycle++;
    case (check_mode)
      FORCED: if ($isunknown(forced)) note_error({"unknown", unknown_names(control, 8)});
      ALL:    if ($isunknown(control)) note_error({"unknown", unknown_names(control, 9)});
      default: ;
    endcase
    if (check_mode == ALL) begin
      if (match_valid === 1'b1 && $isunknown(match_data)) note_error("match_data unknown while match_valid");
      if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp)) note_error("cfg_bresp unknown while cfg_bvalid");
      if (cfg_rvalid === 1'b1 && $isunknown({cfg_rdata, cfg_rresp})) note_error("read data unknown while cfg_rvalid");
    end
    if (check_toggle && ctl_phase === last_phase) note_error($sformatf("ctl_phase stopped at %b", ctl_phase));
    last_phase = ctl_phase;
  end

  task automatic begin_phase(string name);
    phase_name = name;
    phase_errors = 0;
  endtask

  task automatic end_phase();
    if (phase_errors == 0) begin
      $display("PASS %s", phase_name);
      passed++;
    end else begin
      $display("FAIL %s: %0d errors", phase_name, phase_errors);
      failed++;
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic string state(logic unknown);
    return unknown ? "X" : "known";
  endfunction

  task automatic report_data(string when);
    $display("  data outputs %s: match_data %s, cfg_bresp %s, cfg_rdata %s, cfg_rresp %s, scan_out %b", when,
             state($isunknown(match_data)), state($isunknown(cfg_bresp)), state($isunknown(cfg_rdata)),
             state($isunknown(cfg_rresp)), scan_out);
  endtask

  // SEQUENCE
  string order;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "joint";

    // joint power-up reset, every flop unknown
    begin_phase({"power-up reset (", order, ")"});
    cycles(SETTLE_CYCLES);
    check_mode = FORCED;
    cycles(HOLD_CYCLES - SETTLE_CYCLES);
    $display("  cfg_irq in the joint reset: %b", cfg_irq);
    end_phase();

    // release in the chosen order
    begin_phase({"release (", order, ")"});
    if (order == "joint") begin
      core_rst_n = 1'b1;
      ctl_rst_n = 1'b1;
      cycles(KNOWN_CYCLES);
    end else if (order == "control") begin
      ctl_rst_n = 1'b1;
      cycles(KNOWN_CYCLES);
      check_mode = ALL;
      cycles(ORDER_GAP - KNOWN_CYCLES);
      core_rst_n = 1'b1;
    end else if (order == "core") begin
      core_rst_n = 1'b1;
      cycles(KNOWN_CYCLES);
      check_mode = ALL;
      cycles(ORDER_GAP - KNOWN_CYCLES);
      ctl_rst_n = 1'b1;
    end else begin
      $display("FAIL unknown order %s", order);
      $finish;
    end
    check_mode = ALL;
    cycles(INIT_CYCLES);
    report_data("after release");
    end_phase();

    // core reset alone
    begin_phase({"core reset alone (", order, ")"});
    check_toggle = 1'b1;
    core_rst_n = 1'b0;
    cycles(HOLD_CYCLES);
    core_rst_n = 1'b1;
    cycles(INIT_CYCLES);
    end_phase();

    // control reset alone
    begin_phase({"control reset alone (", order, ")"});
    ctl_rst_n = 1'b0;
    cycles(HOLD_CYCLES);
    ctl_rst_n = 1'b1;
    cycles(4 * KNOWN_CYCLES);
    report_data("at the end");
    end_phase();

    $display("RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
