// Root cut and node index

module pcl_root_cut
  import pcl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // root cut write at edge 3
  input  logic             write,
  input  logic [CUT_W-1:0] write_data,

  // s0 request
  input  logic             s0_valid,
  input  logic             s0_lookup,
  input  logic [KEY_W-1:0] s0_key,

  // s1 node row
  output logic [7:0]       node_index
);

  // Hold the root cut settings
  logic root_clk;
  logic [CUT_W-1:0] root;

  pcl_clock_gate u_root_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (write),
    .scan_en  (scan_en),
    .gated_clk(root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      root <= '0;
    end else begin
      root <= write_data;
    end
  end

  // Cut the key under the root settings
  logic [7:0] next_index;

  pcl_cut_index u_cut (
    .cut   (root),
    .lookup(s0_lookup),
    .key   (s0_key),
    .index (next_index)
  );

  // Register the node row
  logic index_clk;

  pcl_clock_gate u_index_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (s0_valid),
    .scan_en  (scan_en),
    .gated_clk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    node_index <= next_index;
  end

endmodule
