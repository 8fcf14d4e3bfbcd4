// Transition memory of four banks and the record register behind them.
module rxe_transition_memory (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  step_row,
  input  logic [3:0]  step_enable,
  input  logic        access_select,
  input  logic [7:0]  access_row,
  input  logic [3:0]  access_enable,
  input  logic        access_write,
  input  logic [63:0] access_data,
  output logic [63:0] record_next,
  output logic [63:0] record
);

  logic [7:0]       row;
  logic [3:0]       enable;
  logic [3:0][63:0] read_data;
  logic [3:0]       read_bank;

  // ADDRESS SELECT
  // Both selects are registered, so the step unit's next state meets only this mux.
  assign row = access_select ? access_row : step_row;
  assign enable = access_select ? access_enable : step_enable;

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    rxe_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (enable[b]),
      .write      (access_write),
      .address    (row),
      .write_data (access_data),
      .read_data  (read_data[b])
    );
  end

  // RECORD REGISTER
  // A bank's output is known only in the cycle after an enabled read, so only then is it taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_bank <= '0;
    end else begin
      read_bank <= access_write ? 4'b0 : enable;
    end
  end

  always_comb begin
    record_next = '0;
    for (int b = 0; b < 4; b++) begin
      record_next = record_next | (read_data[b] & {64{read_bank[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (|read_bank) begin
      record <= record_next;
    end
  end

endmodule
