// Sortie-PCL slice partition

module pcl_slice
  import pcl_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // request from the spine
  input  logic                  req_valid,
  input  logic [2:0]            req_op,
  input  logic [KEY_W-1:0]      req_key,
  input  logic [UPD_W-1:0]      upd_data,

  // response to the spine
  output logic                  rsp_valid,
  output logic                  rsp_hit,
  output logic [PRIORITY_W-1:0] rsp_priority,
  output logic [RULE_ID_W-1:0]  rsp_rule_id,

  // scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // Register the request key at edge 2
  logic s0_clk;
  logic [KEY_W-1:0] s0_key;

  pcl_clock_gate u_s0_gate (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .enable   (req_valid),
    .scan_en  (scan_en),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_key <= req_key;
  end

  // Stage control
  logic s0_valid;
  logic s0_lookup;
  logic root_write;
  logic [TUPLE_TABLES-1:0][MASK_W-1:0] mask;
  logic s1_valid;
  logic [TUPLE_TABLES-1:0] tuple_enable;
  logic [TUPLE_TABLES-1:0] tuple_write;
  logic node_enable;
  logic node_write;
  logic [KEY_W+WORD_W-1:0] near_write_data;
  logic s2_valid;
  logic s2_lookup;
  logic leaf_write;
  logic [BUCKET_W-1:0] leaf_write_data;
  logic s5_lookup;

  pcl_slice_ctrl u_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .s0_target      (s0_key[11:8]),
    .s0_subtable    (s0_key[1:0]),
    .upd_data       (upd_data),
    .s0_valid       (s0_valid),
    .s0_lookup      (s0_lookup),
    .root_write     (root_write),
    .mask           (mask),
    .s1_valid       (s1_valid),
    .tuple_enable   (tuple_enable),
    .tuple_write    (tuple_write),
    .node_enable    (node_enable),
    .node_write     (node_write),
    .near_write_data(near_write_data),
    .s2_valid       (s2_valid),
    .s2_lookup      (s2_lookup),
    .leaf_write     (leaf_write),
    .leaf_write_data(leaf_write_data),
    .s5_lookup      (s5_lookup)
  );

  // Hash the key in each subtable and register the rows at edge 3. A token takes its own row. The
  // mask travels with the lookup, so that the compare uses the mask that gave the row.
  logic s1_clk;
  logic [KEY_W-1:0] s1_key;
  logic [TUPLE_TABLES-1:0][7:0] s1_row;
  logic [TUPLE_TABLES-1:0][MASK_W-1:0] s1_mask;

  pcl_clock_gate u_s1_gate (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .enable   (s0_valid),
    .scan_en  (scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_key <= s0_key;
  end

  for (genvar t = 0; t < TUPLE_TABLES; t++) begin : g_hash
    logic [15:0] crc;

    pcl_crc_lane u_crc (
      .key       (s0_key),
      .mask      (mask[t]),
      .masked_key(),
      .crc       (crc)
    );

    always_ff @(posedge s1_clk) begin
      s1_row[t] <= s0_lookup ? crc[7:0] : s0_key[7:0];
      s1_mask[t] <= mask[t];
    end
  end

  // Find the node row from the root cut
  logic [7:0] node_index;

  pcl_root_cut u_root_cut (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .write     (root_write),
    .write_data(upd_data[CUT_W-1:0]),
    .s0_valid  (s0_valid),
    .s0_lookup (s0_lookup),
    .s0_key    (s0_key),
    .node_index(node_index)
  );

  // Carry the key and masks to edge 4
  logic s2_clk;
  logic [KEY_W-1:0] s2_key;
  logic [TUPLE_TABLES-1:0][MASK_W-1:0] s2_mask;

  pcl_clock_gate u_s2_gate (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .enable   (s1_valid),
    .scan_en  (scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_key <= s1_key;
    s2_mask <= s1_mask;
  end

  // Tuple subtables
  logic [TUPLE_TABLES-1:0] tuple_hit;
  logic [TUPLE_TABLES-1:0][PRIORITY_W-1:0] tuple_priority;
  logic [TUPLE_TABLES-1:0][RULE_ID_W-1:0] tuple_rule_id;

  for (genvar t = 0; t < TUPLE_TABLES; t++) begin : g_tuple
    pcl_tuple_bank u_bank (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .scan_mode   (scan_mode),
      .enable      (tuple_enable[t]),
      .write       (tuple_write[t]),
      .row         (s1_row[t]),
      .write_key   (near_write_data[KEY_W-1:0]),
      .write_word  (near_write_data[KEY_W +: WORD_W]),
      .s2_lookup   (s2_lookup),
      .s2_key      (s2_key),
      .s2_mask     (s2_mask[t]),
      .hit         (tuple_hit[t]),
      .hit_priority(tuple_priority[t]),
      .hit_rule_id (tuple_rule_id[t])
    );
  end

  // Tree node
  logic node_match;
  logic [7:0] leaf_index;

  pcl_node_stage u_node (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .enable    (node_enable),
    .write     (node_write),
    .node_index(node_index),
    .write_data(near_write_data[NODE_W-1:0]),
    .s2_valid  (s2_valid),
    .s2_lookup (s2_lookup),
    .s2_key    (s2_key),
    .node_match(node_match),
    .leaf_index(leaf_index)
  );

  // Leaf bucket
  logic [1:0] range_hit;
  logic [1:0][PRIORITY_W-1:0] range_priority;
  logic [1:0][RULE_ID_W-1:0] range_rule_id;

  pcl_leaf_stage u_leaf (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .s2_lookup     (s2_lookup),
    .s2_fields     (s2_key[KEY_VNI_LSB-1:0]),
    .node_match    (node_match),
    .write         (leaf_write),
    .leaf_index    (leaf_index),
    .write_data    (leaf_write_data),
    .match         (range_hit),
    .match_priority(range_priority),
    .match_rule_id (range_rule_id)
  );

  // Best hit
  pcl_slice_select u_select (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tuple_hit     (tuple_hit),
    .tuple_priority(tuple_priority),
    .tuple_rule_id (tuple_rule_id),
    .s5_lookup     (s5_lookup),
    .range_hit     (range_hit),
    .range_priority(range_priority),
    .range_rule_id (range_rule_id),
    .rsp_valid     (rsp_valid),
    .rsp_hit       (rsp_hit),
    .rsp_priority  (rsp_priority),
    .rsp_rule_id   (rsp_rule_id)
  );

  // Leave the chains to scan insertion
  assign scan_out = '0;

endmodule
