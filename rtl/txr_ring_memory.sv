// ============================================================================
// txr_ring_memory.sv  Token rings of one slice in four macros
// ============================================================================

module txr_ring_memory
  import txr_pkg::*;
(
  input  logic                                clk,

  // Write port
  input  logic [BANKS-1:0]                    write_enable,
  input  logic [QUEUE_BITS-1:0]               write_address,
  input  logic [2*TOKEN_BITS-1:0]             write_data,
  input  logic [2*TOKEN_BITS-1:0]             write_mask,

  // Read port
  input  logic [BANKS-1:0]                    read_enable,
  input  logic [QUEUE_BITS-1:0]               read_address,
  output logic [BANKS-1:0][2*TOKEN_BITS-1:0]  read_data
);

  fakeregfile_128x64 u_bank_0 (
    .rclk      (clk),
    .ren_in    (read_enable[0]),
    .raddr_in  (read_address),
    .rdata_out (read_data[0]),
    .wclk      (clk),
    .wen_in    (write_enable[0]),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  fakeregfile_128x64 u_bank_1 (
    .rclk      (clk),
    .ren_in    (read_enable[1]),
    .raddr_in  (read_address),
    .rdata_out (read_data[1]),
    .wclk      (clk),
    .wen_in    (write_enable[1]),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  fakeregfile_128x64 u_bank_2 (
    .rclk      (clk),
    .ren_in    (read_enable[2]),
    .raddr_in  (read_address),
    .rdata_out (read_data[2]),
    .wclk      (clk),
    .wen_in    (write_enable[2]),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  fakeregfile_128x64 u_bank_3 (
    .rclk      (clk),
    .ren_in    (read_enable[3]),
    .raddr_in  (read_address),
    .rdata_out (read_data[3]),
    .wclk      (clk),
    .wen_in    (write_enable[3]),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
