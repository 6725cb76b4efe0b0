// Tree node stage

module pcl_node_stage
  import pcl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              scan_mode,

  // s1 node SRAM access, clocked at edge 4
  input  logic              enable,
  input  logic              write,
  input  logic [7:0]        node_index,
  input  logic [NODE_W-1:0] write_data,

  // s2 key, or the row of a leaf token
  input  logic              s2_valid,
  input  logic              s2_lookup,
  input  logic [KEY_W-1:0]  s2_key,

  // s3
  output logic              node_match,
  output logic [7:0]        leaf_index
);

  // Read the node
  logic [NODE_W-1:0] node;

  pcl_sram_256x64 u_node (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (enable),
    .write     (write),
    .address   (node_index),
    .write_data(write_data),
    .read_data (node)
  );

  // Check the node valid bit and its tenant
  logic vni_match;

  assign vni_match = ~node[NODE_VNI_EN] | (node[NODE_VNI_LSB +: 24] == s2_key[KEY_VNI_LSB +: 24]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_match <= 1'b0;
    end else begin
      node_match <= s2_lookup & node[NODE_VALID] & vni_match;
    end
  end

  // Cut the key under the node settings
  logic [7:0] next_index;

  pcl_cut_index u_cut (
    .cut   (node[CUT_W-1:0]),
    .lookup(s2_lookup),
    .key   (s2_key),
    .index (next_index)
  );

  // Register the leaf row
  logic leaf_clk;

  pcl_clock_gate u_leaf_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (s2_valid),
    .scan_en  (scan_en),
    .gated_clk(leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf_index <= next_index;
  end

endmodule
