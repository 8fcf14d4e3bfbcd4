`timescale 1ns / 1ps

module rxe_tb;

  import rxe_bench_pkg::*;

  rxe_tb_if bus ();

  rxe_cluster dut (
    .core_clk    (bus.core_clk),
    .core_rst_n  (bus.core_rst_n),
    .ctl_rst_n   (bus.ctl_rst_n),
    .in_tvalid   (bus.in_tvalid),
    .in_tready   (bus.in_tready),
    .in_tdata    (bus.in_tdata),
    .in_tkeep    (bus.in_tkeep),
    .in_tlast    (bus.in_tlast),
    .in_tid      (bus.in_tid),
    .in_tuser    (bus.in_tuser),
    .match_valid (bus.match_valid),
    .match_ready (bus.match_ready),
    .match_data  (bus.match_data),
    .ctl_phase   (bus.ctl_phase),
    .cfg_awvalid (bus.cfg_awvalid),
    .cfg_awready (bus.cfg_awready),
    .cfg_awaddr  (bus.cfg_awaddr),
    .cfg_wvalid  (bus.cfg_wvalid),
    .cfg_wready  (bus.cfg_wready),
    .cfg_wdata   (bus.cfg_wdata),
    .cfg_wstrb   (bus.cfg_wstrb),
    .cfg_bvalid  (bus.cfg_bvalid),
    .cfg_bready  (bus.cfg_bready),
    .cfg_bresp   (bus.cfg_bresp),
    .cfg_arvalid (bus.cfg_arvalid),
    .cfg_arready (bus.cfg_arready),
    .cfg_araddr  (bus.cfg_araddr),
    .cfg_rvalid  (bus.cfg_rvalid),
    .cfg_rready  (bus.cfg_rready),
    .cfg_rdata   (bus.cfg_rdata),
    .cfg_rresp   (bus.cfg_rresp),
    .cfg_irq     (bus.cfg_irq),
    .test_mode   (bus.test_mode),
    .scan_en     (bus.scan_en),
    .scan_in     (bus.scan_in),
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
