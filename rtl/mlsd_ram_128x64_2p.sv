// Two-port 128x64 register file of the kit, one write and one read a cycle.
module mlsd_ram_128x64_2p (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,     // 1 writes the bit
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data       // valid after the read edge, held until the next read
);

  fakeregfile_128x64 u_ram (
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data)
  );

endmodule
