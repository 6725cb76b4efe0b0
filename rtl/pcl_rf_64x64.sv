// Register file wrapper, 64x64

module pcl_rf_64x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Hold both ports idle in scan test, so that the hit bitmap keeps its contents.
  logic read_port_enable;
  logic write_port_enable;
  assign read_port_enable = read_enable & ~scan_mode;
  assign write_port_enable = write & ~scan_mode;

  // Clock both ports from the one core clock
  fakeregfile_64x64 u_macro (
    .rclk     (clk),
    .ren_in   (read_port_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_port_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
