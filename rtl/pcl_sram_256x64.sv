// SRAM wrapper, 256x64

module pcl_sram_256x64 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  // Hold the macro idle in scan test, so that the tables keep their contents.
  logic chip_enable;
  logic write_enable;

  assign chip_enable = enable & ~scan_mode;
  assign write_enable = write & ~scan_mode;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
