// ============================================================================
// txr_csr.sv  AXI4-Lite slave and register map on csr_clk
// ============================================================================

module txr_csr
  import txr_pkg::*;
(
  input  logic                                csr_clk,
  input  logic                                block_reset,
  input  logic                                reset_ahead,

  // AXI4-Lite slave
  input  logic                                axil_awvalid,
  output logic                                axil_awready,
  input  logic [11:0]                         axil_awaddr,
  input  logic                                axil_wvalid,
  output logic                                axil_wready,
  input  logic [31:0]                         axil_wdata,
  output logic                                axil_bvalid,
  input  logic                                axil_bready,
  input  logic                                axil_arvalid,
  output logic                                axil_arready,
  input  logic [11:0]                         axil_araddr,
  output logic                                axil_rvalid,
  input  logic                                axil_rready,
  output logic [31:0]                         axil_rdata,

  // Core-domain values
  input  logic [31:0]                         miss_count,
  input  logic [31:0]                         refetch_count,
  input  logic [31:0]                         retranslate_count,
  input  logic [31:0]                         unmapped_count,
  input  logic [1:0]                          status,
  input  logic [SLICES-1:0][INSPECT_BITS-1:0] inspect_state,
  output logic [QUEUE_BITS-1:0]               inspect_queue,

  // Commands, each held for one csr_clk period
  output logic                                clear_request,
  output logic [1:0]                          status_clear,
  output logic                                release_request,
  output logic [GLOBAL_QUEUE_BITS-1:0]        release_queue
);

  // ==========================================================================
  // Handshake registers
  // ==========================================================================
  logic                         awready_q;
  logic                         wready_q;
  logic                         bvalid_q;
  logic                         arready_q;
  logic                         rvalid_q;
  logic                         write_address_held_q;
  logic                         write_data_held_q;
  logic                         read_address_held_q;
  logic [11:0]                  write_address_q;
  logic [GLOBAL_QUEUE_BITS-1:0] write_data_q;
  logic [11:0]                  read_address_q;
  logic [31:0]                  rdata_q;
  logic [GLOBAL_QUEUE_BITS-1:0] inspect_queue_q;
  logic [SLICE_BITS-1:0]        inspect_slice_q;
  logic                         clear_request_q;
  logic [1:0]                   status_clear_q;
  logic                         release_request_q;
  logic [GLOBAL_QUEUE_BITS-1:0] release_queue_q;

  // ==========================================================================
  // Handshake state
  // ==========================================================================
  // An address or data word stays held until its response is taken. A ready
  // is high after every working edge at which its channel is idle, so the
  // readies also rise at the first working edge after a reset.
  logic write_done;
  logic write_fire;
  logic write_address_capture;
  logic write_data_capture;
  logic write_address_held_next;
  logic write_data_held_next;
  logic bvalid_next;
  logic read_done;
  logic read_fire;
  logic read_address_capture;
  logic read_address_held_next;
  logic rvalid_next;
  logic unused_write_bits;

  assign write_done              = bvalid_q & axil_bready;
  assign write_fire              = write_address_held_q & write_data_held_q & ~bvalid_q;
  assign write_address_capture   = axil_awvalid & awready_q;
  assign write_data_capture      = axil_wvalid & wready_q;
  assign write_address_held_next = write_address_capture | (write_address_held_q & ~write_done);
  assign write_data_held_next    = write_data_capture | (write_data_held_q & ~write_done);
  assign bvalid_next             = write_fire | (bvalid_q & ~write_done);

  assign read_done               = rvalid_q & axil_rready;
  assign read_fire               = read_address_held_q & ~rvalid_q;
  assign read_address_capture    = axil_arvalid & arready_q;
  assign read_address_held_next  = read_address_capture | (read_address_held_q & ~read_done);
  assign rvalid_next             = read_fire | (rvalid_q & ~read_done);

  // Only the low ten bits of a write have a use
  assign unused_write_bits = ^axil_wdata[31:GLOBAL_QUEUE_BITS];

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [INSPECT_BITS-1:0] inspect_selected;
  logic [31:0]             read_value;

  // The local queue of INSPECT_QUEUE reaches each slice through a core_clk
  // register beside its pins, ahead of the slice's inspect_state register,
  // so the slice is selected by a register of its own that follows
  // INSPECT_QUEUE one csr_clk period later. The selected slice and the queue
  // it shows then come from one INSPECT_QUEUE value (Specification, 6).
  assign inspect_selected = inspect_state[inspect_slice_q];

  always_comb begin
    case (read_address_q)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_STATUS:        read_value = 32'(status);
      ADDR_MISSES:        read_value = miss_count;
      ADDR_REFETCHES:     read_value = refetch_count;
      ADDR_RETRANSLATES:  read_value = retranslate_count;
      ADDR_UNMAPPED:      read_value = unmapped_count;
      ADDR_INSPECT_QUEUE: read_value = 32'(inspect_queue_q);
      ADDR_INSPECT_STATE: read_value = 32'(inspect_selected);
      default:            read_value = '0;
    endcase
  end

  // ==========================================================================
  // Slave
  // ==========================================================================
  // The ready and valid outputs are cleared one csr_clk period before a reset
  // edge, so that no handshake completes in a period that the reset ends.
  always_ff @(posedge csr_clk) begin
    if (block_reset) begin
      awready_q            <= 1'b0;
      wready_q             <= 1'b0;
      arready_q            <= 1'b0;
      bvalid_q             <= 1'b0;
      rvalid_q             <= 1'b0;
      write_address_held_q <= 1'b0;
      write_data_held_q    <= 1'b0;
      read_address_held_q  <= 1'b0;
      write_address_q      <= '0;
      write_data_q         <= '0;
      read_address_q       <= '0;
      rdata_q              <= '0;
    end else begin
      awready_q            <= ~reset_ahead & ~write_address_held_next & ~bvalid_next;
      wready_q             <= ~reset_ahead & ~write_data_held_next & ~bvalid_next;
      arready_q            <= ~reset_ahead & ~read_address_held_next & ~rvalid_next;
      bvalid_q             <= ~reset_ahead & bvalid_next;
      rvalid_q             <= ~reset_ahead & rvalid_next;
      write_address_held_q <= write_address_held_next;
      write_data_held_q    <= write_data_held_next;
      read_address_held_q  <= read_address_held_next;
      if (write_address_capture) begin
        write_address_q <= axil_awaddr;
      end
      if (write_data_capture) begin
        write_data_q <= axil_wdata[GLOBAL_QUEUE_BITS-1:0];
      end
      if (read_address_capture) begin
        read_address_q <= axil_araddr;
      end
      if (read_fire) begin
        rdata_q <= read_value;
      end
    end
  end

  assign axil_awready = awready_q;
  assign axil_wready  = wready_q;
  assign axil_bvalid  = bvalid_q;
  assign axil_arready = arready_q;
  assign axil_rvalid  = rvalid_q;
  assign axil_rdata   = rdata_q;

  // ==========================================================================
  // Register writes and commands
  // ==========================================================================
  logic write_control;
  logic write_status;
  logic write_inspect;
  logic write_release;

  assign write_control = write_fire & (write_address_q == ADDR_CONTROL);
  assign write_status  = write_fire & (write_address_q == ADDR_STATUS);
  assign write_inspect = write_fire & (write_address_q == ADDR_INSPECT_QUEUE);
  assign write_release = write_fire & (write_address_q == ADDR_RELEASE);

  always_ff @(posedge csr_clk) begin
    if (block_reset) begin
      inspect_queue_q   <= '0;
      inspect_slice_q   <= '0;
      clear_request_q   <= 1'b0;
      status_clear_q    <= '0;
      release_request_q <= 1'b0;
      release_queue_q   <= '0;
    end else begin
      inspect_slice_q <= inspect_queue_q[GLOBAL_QUEUE_BITS-1 -: SLICE_BITS];
      if (write_inspect) begin
        inspect_queue_q <= write_data_q[GLOBAL_QUEUE_BITS-1:0];
      end
      if (write_release) begin
        release_queue_q <= write_data_q[GLOBAL_QUEUE_BITS-1:0];
      end
      clear_request_q   <= write_control & write_data_q[0];
      status_clear_q    <= {2{write_status}} & write_data_q[1:0];
      release_request_q <= write_release;
    end
  end

  assign inspect_queue   = inspect_queue_q[QUEUE_BITS-1:0];
  assign clear_request   = clear_request_q;
  assign status_clear    = status_clear_q;
  assign release_request = release_request_q;
  assign release_queue   = release_queue_q;

endmodule
