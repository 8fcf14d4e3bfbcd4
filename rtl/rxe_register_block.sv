// AXI4-Lite configuration registers of the cluster, in ctl_clk.
module rxe_register_block (
  input  logic         ctl_clk,
  input  logic         ctl_reset,

  // AXI4-LITE
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq,

  // CORE STATUS
  input  logic         status_idle,
  input  logic         status_init_done,
  input  logic         status_core_reset,
  input  logic [15:0]  single_errors,
  input  logic [15:0]  double_errors,
  input  logic [31:0]  scan_bytes,

  // ACCESS BRIDGE
  output logic         run,
  output logic         access_request,
  output logic         access_read,
  output logic         access_write,
  output logic [1:0]   access_target,
  output logic [1:0]   access_lane,
  output logic [10:0]  access_index,
  output logic [63:0]  access_data,
  output logic [63:0]  access_flip,
  input  logic         access_response,
  input  logic         access_error,
  input  logic [63:0]  access_read_data,
  input  logic [1:0]   access_read_status
);

  localparam logic [31:0] IDENTIFIER = 32'h5258_4531;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;
  localparam logic [1:0]  TARGET_CONTEXT = 2'd2;

  // REGISTER OFFSETS
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h003;
  localparam logic [9:0] IRQ_ENABLE_WORD = 10'h004;
  localparam logic [9:0] ERROR_COUNT_WORD = 10'h005;
  localparam logic [9:0] ACCESS_ADDR_WORD = 10'h006;
  localparam logic [9:0] ACCESS_DATA_LO_WORD = 10'h007;
  localparam logic [9:0] ACCESS_DATA_HI_WORD = 10'h008;
  localparam logic [9:0] FLIP_LO_WORD = 10'h009;
  localparam logic [9:0] FLIP_HI_WORD = 10'h00A;
  localparam logic [9:0] ACCESS_COMMAND_WORD = 10'h00B;
  localparam logic [9:0] ACCESS_RESULT_WORD = 10'h00C;
  localparam logic [9:0] SCAN_BYTES_WORD = 10'h00D;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        old[8*b +: 8] = data[8*b +: 8];
      end
    end
    return old;
  endfunction

  // TRANSACTION CONTROL
  logic        busy;
  logic        write_ready;
  logic        read_ready;
  logic        write_take;
  logic        read_take;
  logic        write_response;
  logic [1:0]  write_status;
  logic        read_response;
  logic [1:0]  read_status;
  logic [31:0] read_data;
  logic        access_wait;
  logic        access_finish;
  logic [9:0]  write_word;
  logic [9:0]  read_word;

  assign write_take = write_ready & cfg_awvalid & cfg_wvalid;
  assign read_take = read_ready & cfg_arvalid;
  assign write_word = cfg_awaddr[11:2];
  assign read_word = cfg_araddr[11:2];
  assign access_finish = access_wait & (access_request == access_response);

  // A write with both channels valid wins over a read in the same cycle.
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      busy <= 1'b0;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      if (!busy) begin
        if (cfg_awvalid && cfg_wvalid) begin
          write_ready <= 1'b1;
          busy <= 1'b1;
        end else if (cfg_arvalid) begin
          read_ready <= 1'b1;
          busy <= 1'b1;
        end
      end else if ((write_ready && !write_take) || (read_ready && !read_take)) begin
        busy <= 1'b0;
      end else if ((write_response && cfg_bready) || (read_response && cfg_rready)) begin
        busy <= 1'b0;
      end
    end
  end

  // REGISTERS
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [15:0] last_single;
  logic [15:0] last_double;
  logic [1:0]  irq_set;
  logic        irq;
  logic [1:0]  access_result;
  logic        write_mapped;
  logic        access_start;

  logic [31:0] access_address;
  logic [31:0] control_merged;
  logic [31:0] enable_merged;
  logic [31:0] address_merged;

  assign access_address = {14'd0, access_target, 2'd0, access_lane, 1'b0, access_index};
  assign control_merged = merge({31'd0, run}, cfg_wdata, cfg_wstrb);
  assign enable_merged = merge({30'd0, irq_enable}, cfg_wdata, cfg_wstrb);
  assign address_merged = merge(access_address, cfg_wdata, cfg_wstrb);
  assign write_mapped = write_word <= SCAN_BYTES_WORD;
  assign access_start = write_take && write_word == ACCESS_COMMAND_WORD;

  // A count that changes to a non-zero value raises its bit. The clear by a
  // core reset does not.
  assign irq_set[0] = (double_errors != last_double) & (double_errors != '0);
  assign irq_set[1] = (single_errors != last_single) & (single_errors != '0);

  always_ff @(posedge ctl_clk) begin
    last_single <= single_errors;
    last_double <= double_errors;
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      run <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      access_index <= '0;
      access_lane <= '0;
      access_target <= '0;
      access_data <= '0;
      access_flip <= '0;
      access_result <= '0;
    end else begin
      irq_status <= irq_status | irq_set;
      if (write_take) begin
        case (write_word)
          CONTROL_WORD: begin
            run <= control_merged[0];
          end
          IRQ_STATUS_WORD: begin
            irq_status <= (irq_status & ~(cfg_wdata[1:0] & {2{cfg_wstrb[0]}})) | irq_set;
          end
          IRQ_ENABLE_WORD: begin
            irq_enable <= enable_merged[1:0];
          end
          ACCESS_ADDR_WORD: begin
            access_target <= address_merged[17:16];
            access_lane <= address_merged[13:12];
            access_index <= address_merged[10:0];
          end
          ACCESS_DATA_LO_WORD: begin
            access_data[31:0] <= merge(access_data[31:0], cfg_wdata, cfg_wstrb);
          end
          ACCESS_DATA_HI_WORD: begin
            access_data[63:32] <= merge(access_data[63:32], cfg_wdata, cfg_wstrb);
          end
          FLIP_LO_WORD: begin
            access_flip[31:0] <= merge(access_flip[31:0], cfg_wdata, cfg_wstrb);
          end
          FLIP_HI_WORD: begin
            access_flip[63:32] <= merge(access_flip[63:32], cfg_wdata, cfg_wstrb);
          end
          default: begin
          end
        endcase
      end
      if (access_finish && !access_error && access_read) begin
        access_data <= access_read_data;
        if (access_target == TARGET_CONTEXT) begin
          access_result <= access_read_status;
        end
      end
    end
  end

  // ACCESS COMMAND
  // The request toggles once per command. The bridge answers by copying the
  // toggle, so a pending access is a mismatch between the two.
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      access_request <= 1'b0;
      access_read <= 1'b0;
      access_write <= 1'b0;
      access_wait <= 1'b0;
    end else if (access_start) begin
      access_request <= ~access_request;
      access_read <= cfg_wdata[0] & cfg_wstrb[0];
      access_write <= cfg_wdata[1] & cfg_wstrb[0];
      access_wait <= 1'b1;
    end else if (access_finish) begin
      access_wait <= 1'b0;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      write_response <= 1'b0;
      write_status <= OKAY;
    end else if (write_take && !access_start) begin
      write_response <= 1'b1;
      write_status <= write_mapped ? OKAY : SLVERR;
    end else if (access_finish) begin
      write_response <= 1'b1;
      write_status <= access_error ? SLVERR : OKAY;
    end else if (write_response && cfg_bready) begin
      write_response <= 1'b0;
    end
  end

  // READ RESPONSE
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      read_response <= 1'b0;
      read_status <= OKAY;
      read_data <= '0;
    end else if (read_take) begin
      read_response <= 1'b1;
      read_status <= OKAY;
      case (read_word)
        ID_WORD:             read_data <= IDENTIFIER;
        CONTROL_WORD:        read_data <= {31'd0, run};
        STATUS_WORD:         read_data <= {28'd0, access_wait, status_core_reset, status_init_done, status_idle};
        IRQ_STATUS_WORD:     read_data <= {30'd0, irq_status};
        IRQ_ENABLE_WORD:     read_data <= {30'd0, irq_enable};
        ERROR_COUNT_WORD:    read_data <= {double_errors, single_errors};
        ACCESS_ADDR_WORD:    read_data <= access_address;
        ACCESS_DATA_LO_WORD: read_data <= access_data[31:0];
        ACCESS_DATA_HI_WORD: read_data <= access_data[63:32];
        FLIP_LO_WORD:        read_data <= access_flip[31:0];
        FLIP_HI_WORD:        read_data <= access_flip[63:32];
        ACCESS_COMMAND_WORD: read_data <= '0;
        ACCESS_RESULT_WORD:  read_data <= {30'd0, access_result};
        SCAN_BYTES_WORD:     read_data <= scan_bytes;
        default: begin
          read_data <= '0;
          read_status <= SLVERR;
        end
      endcase
    end else if (read_response && cfg_rready) begin
      read_response <= 1'b0;
    end
  end

  // INTERRUPT
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // OUTPUTS
  // The control reset comes from a core_clk register, so it forces the
  // handshake outputs low even before ctl_clk has run.
  assign cfg_awready = write_ready & ~ctl_reset;
  assign cfg_wready = write_ready & ~ctl_reset;
  assign cfg_arready = read_ready & ~ctl_reset;
  assign cfg_bvalid = write_response & ~ctl_reset;
  assign cfg_rvalid = read_response & ~ctl_reset;
  assign cfg_irq = irq & ~ctl_reset;
  assign cfg_bresp = write_status;
  assign cfg_rresp = read_status;
  assign cfg_rdata = read_data;

endmodule
