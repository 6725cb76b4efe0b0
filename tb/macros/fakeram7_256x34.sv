// Simulation model of fakeram7_256x34

module fakeram7_256x34 (
  output logic [34-1:0] rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [34-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [34-1:0] mem [0:255];

  // Replace the row on a write, where the kit's model ORs into it. A read returns the row as it was
  // before the edge and holds until the next read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
