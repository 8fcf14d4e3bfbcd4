// Byte issue of the two slots, slot A in even and slot B in odd cycles.
module rxe_serializer (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  hold,
  input  logic                                  room,

  input  logic [1:0]                            scan_valid,
  input  logic [1:0]                            scan_keep,
  input  logic [1:0][rxe_pkg::CHUNK_BITS-1:0]   scan_chunk,
  input  logic [1:0][4:0]                       scan_offset,
  input  logic [1:0][4:0]                       scan_last,
  input  logic [1:0][rxe_pkg::FLOW_BITS-1:0]    scan_flow,
  input  logic [1:0][rxe_pkg::LABEL_BITS-1:0]   scan_label,
  input  logic [1:0]                            scan_new,
  input  logic [1:0]                            staged_ready,
  input  logic [1:0]                            staged_kept,
  input  logic [1:0][rxe_pkg::CHUNK_BITS-1:0]   staged_chunk,
  input  logic [1:0][4:0]                       staged_last,
  input  logic [1:0][rxe_pkg::FLOW_BITS-1:0]    staged_flow,
  input  logic [1:0][rxe_pkg::LABEL_BITS-1:0]   staged_label,
  input  logic [1:0]                            staged_new,
  input  logic [1:0]                            saving_valid,

  output logic [rxe_pkg::CHUNK_BITS-1:0]        read_chunk,
  output logic [4:0]                            read_offset,
  input  logic [7:0]                            read_byte,

  output logic                                  issue_valid,
  output logic                                  issue_slot,
  output logic                                  issue_promote,
  output logic                                  issue_last,
  output logic                                  issue_save,
  output logic [rxe_pkg::CHUNK_BITS-1:0]        issue_chunk,
  output logic [rxe_pkg::FLOW_BITS-1:0]         issue_flow,

  output logic                                  byte_valid,
  output logic [7:0]                            byte_data,
  output logic                                  byte_slot,
  output logic [4:0]                            byte_offset,
  output logic [rxe_pkg::FLOW_BITS-1:0]         byte_flow,
  output logic [rxe_pkg::LABEL_BITS-1:0]        byte_label,
  output logic                                  byte_new,
  output logic                                  byte_last,
  output logic                                  byte_save,
  output logic                                  byte_load
);

  logic                          phase;
  logic                          scanning;
  logic                          promote;
  logic                          keep;
  logic [4:0]                    last_offset;
  logic [rxe_pkg::LABEL_BITS-1:0] label;
  logic                          new_flow;

  // SLOT OF THIS CYCLE
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign scanning = scan_valid[phase];
  assign promote = !scanning && staged_ready[phase];
  assign keep = scanning && scan_keep[phase];

  assign read_chunk = scanning ? scan_chunk[phase] : staged_chunk[phase];
  assign read_offset = scanning ? scan_offset[phase] : 5'd0;
  assign last_offset = scanning ? scan_last[phase] : staged_last[phase];
  assign issue_flow = scanning ? scan_flow[phase] : staged_flow[phase];
  assign label = scanning ? scan_label[phase] : staged_label[phase];
  assign new_flow = scanning ? scan_new[phase] : staged_new[phase];

  // ISSUE
  // The last byte of a segment that saves waits while the slot's previous save is unacknowledged.
  assign issue_last = read_offset == last_offset;
  assign issue_save = issue_last && !keep;
  assign issue_valid = (scanning || promote) && room && !hold && !(issue_save && saving_valid[phase]);
  assign issue_slot = phase;
  assign issue_promote = promote;
  assign issue_chunk = read_chunk;

  // BYTE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    byte_data <= read_byte;
    byte_slot <= phase;
    byte_offset <= read_offset;
    byte_flow <= issue_flow;
    byte_label <= label;
    byte_new <= new_flow;
    byte_last <= issue_last;
    byte_save <= issue_save;
    byte_load <= promote && !staged_kept[phase];
  end

endmodule
