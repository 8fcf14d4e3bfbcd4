`timescale 1ns / 1ps

module rxe_tb;

  import rxe_bench_pkg::*;

  rxe_tb_if bus ();

  // DUT INPUTS
  // The class writes the inputs through its virtual interface, and this process
  // copies them to the DUT in the same time step. Verilator can leave logic fed
  // only by such interface members unevaluated after time zero (an AND of two
  // inputs in a flat netlist), so the DUT never reads the interface directly.
  logic         core_rst_n;
  logic         ctl_rst_n;
  logic         in_tvalid;
  logic [63:0]  in_tdata;
  logic [7:0]   in_tkeep;
  logic         in_tlast;
  logic [10:0]  in_tid;
  logic [13:0]  in_tuser;
  logic         match_ready;
  logic         cfg_awvalid;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bready;
  logic         cfg_arvalid;
  logic [11:0]  cfg_araddr;
  logic         cfg_rready;
  logic         test_mode;
  logic         scan_en;
  logic [9:0]   scan_in;

  initial begin
    forever begin
      core_rst_n   = bus.core_rst_n;
      ctl_rst_n    = bus.ctl_rst_n;
      in_tvalid    = bus.in_tvalid;
      in_tdata     = bus.in_tdata;
      in_tkeep     = bus.in_tkeep;
      in_tlast     = bus.in_tlast;
      in_tid       = bus.in_tid;
      in_tuser     = bus.in_tuser;
      match_ready  = bus.match_ready;
      cfg_awvalid  = bus.cfg_awvalid;
      cfg_awaddr   = bus.cfg_awaddr;
      cfg_wvalid   = bus.cfg_wvalid;
      cfg_wdata    = bus.cfg_wdata;
      cfg_wstrb    = bus.cfg_wstrb;
      cfg_bready   = bus.cfg_bready;
      cfg_arvalid  = bus.cfg_arvalid;
      cfg_araddr   = bus.cfg_araddr;
      cfg_rready   = bus.cfg_rready;
      test_mode    = bus.test_mode;
      scan_en      = bus.scan_en;
      scan_in      = bus.scan_in;
      @(bus.core_rst_n, bus.ctl_rst_n, bus.in_tvalid, bus.in_tdata, bus.in_tkeep, bus.in_tlast, bus.in_tid,
        bus.in_tuser, bus.match_ready, bus.cfg_awvalid, bus.cfg_awaddr, bus.cfg_wvalid, bus.cfg_wdata,
        bus.cfg_wstrb, bus.cfg_bready, bus.cfg_arvalid, bus.cfg_araddr, bus.cfg_rready, bus.test_mode,
        bus.scan_en, bus.scan_in);
    end
  end

  rxe_cluster dut (
    .core_clk    (bus.core_clk),
    .core_rst_n  (core_rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .in_tvalid   (in_tvalid),
    .in_tready   (bus.in_tready),
    .in_tdata    (in_tdata),
    .in_tkeep    (in_tkeep),
    .in_tlast    (in_tlast),
    .in_tid      (in_tid),
    .in_tuser    (in_tuser),
    .match_valid (bus.match_valid),
    .match_ready (match_ready),
    .match_data  (bus.match_data),
    .ctl_phase   (bus.ctl_phase),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (bus.cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (bus.cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (bus.cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (bus.cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (bus.cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (bus.cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (bus.cfg_rdata),
    .cfg_rresp   (bus.cfg_rresp),
    .cfg_irq     (bus.cfg_irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (bus.scan_out)
  );

  real      period_ns = 1.25;
  rxe_bench bench;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      bus.core_clk = ~bus.core_clk;
    end
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
