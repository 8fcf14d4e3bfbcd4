// Reset synchronizers and registered reset distribution of the cluster.
module rxe_reset_sync
  import rxe_pkg::LANES;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             ctl_rst_n,
  input  logic             ctl_edge,         // this core cycle ends with a ctl_clk edge

  output logic             core_reset_next,  // value of the core resets after the next edge
  output logic             core_reset,
  output logic [LANES-1:0] core_reset_lane,
  output logic             core_reset_store,
  output logic             divider_hold,
  output logic             ctl_reset,
  output logic             ctl_reset_core
);

  localparam int RELEASE_CYCLES = 4;

  // SYNCHRONIZERS
  logic core_rst_n_sync;
  logic ctl_rst_n_sync;

  rxe_sync_cell u_core_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_sync)
  );

  rxe_sync_cell u_ctl_sync (
    .clk      (core_clk),
    .data_in  (ctl_rst_n),
    .data_out (ctl_rst_n_sync)
  );

  // CORE RESET DISTRIBUTION
  // Each partition registers its core_reset port once, as core_reset is
  // registered here, so the top, the lanes and the store enter and leave reset
  // at the same edge, even for a low level on the pin that only one edge
  // samples.
  assign core_reset_next = ~core_rst_n_sync;
  assign core_reset_lane = {LANES{core_reset_next}};
  assign core_reset_store = core_reset_next;

  always_ff @(posedge core_clk) begin
    core_reset <= core_reset_next;
  end

  // CONTROL RESET
  logic       ctl_request;
  logic [2:0] release_count;

  always_ff @(posedge core_clk) begin
    ctl_request <= ~ctl_rst_n_sync;
    divider_hold <= ~core_rst_n_sync & ~ctl_rst_n_sync;
  end

  // The control reset is released only after the divider has run for four
  // core cycles, so the control domain sees two ctl_clk edges in reset even
  // when a joint reset ends with the control reset.
  always_ff @(posedge core_clk) begin
    if (divider_hold | ctl_request) begin
      release_count <= '0;
    end else if (release_count != 3'(RELEASE_CYCLES)) begin
      release_count <= release_count + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    ctl_reset_core <= divider_hold | ctl_request | (release_count != 3'(RELEASE_CYCLES));
  end

  // The copy that forces the AXI4-Lite outputs low changes only at a core
  // edge that is also a ctl_clk edge, or while the divider is held, so its
  // paths to those outputs span a whole ctl_clk cycle. The SDC relies on this
  // with a two-cycle multicycle path.
  always_ff @(posedge core_clk) begin
    if (ctl_edge | divider_hold) begin
      ctl_reset <= divider_hold | ctl_request | (release_count != 3'(RELEASE_CYCLES));
    end
  end

endmodule
