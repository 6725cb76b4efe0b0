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

  // Gather the cut fields of the key
  logic [7:0][31:0] fields;

  always_comb begin
    fields = '0;
    fields[FIELD_VNI] = 32'(s2_key[KEY_VNI_LSB +: 24]);
    fields[FIELD_SRC] = s2_key[KEY_SRC_LSB +: 32];
    fields[FIELD_DST] = s2_key[KEY_DST_LSB +: 32];
    fields[FIELD_SPORT] = 32'(s2_key[KEY_SPORT_LSB +: 16]);
    fields[FIELD_DPORT] = 32'(s2_key[KEY_DPORT_LSB +: 16]);
    fields[FIELD_PROTO] = 32'(s2_key[KEY_PROTO_LSB +: 8]);
  end

  // Cut the fields. The field, offset and width codes are decoded one-hot, so that each cut bit is
  // a flat AND-OR instead of a chain of mux stages behind the SRAM output.
  function automatic logic [7:0] cut_value(input logic [7:0][31:0] source, input logic [2:0] field,
                                           input logic [4:0] offset, input logic [3:0] width);
    logic [31:0] selected;
    logic [7:0] shifted;
    selected = '0;
    for (int f = 0; f < 8; f++) begin
      selected = selected | (source[f] & {32{field == 3'(f)}});
    end
    shifted = '0;
    for (int o = 0; o < 32; o++) begin
      shifted = shifted | (8'(selected >> o) & {8{offset == 5'(o)}});
    end
    // keep width bits; a width of 8 or more keeps all eight
    cut_value = shifted & ~(8'hFF << width);
  endfunction

  // Add with a parallel-prefix carry, because the cut term arrives last
  function automatic logic [7:0] prefix_add(input logic [7:0] early, input logic [7:0] late);
    logic [7:0] propagate;
    logic [7:0] carry;
    logic [7:0] chain;
    propagate = early ^ late;
    carry = early & late;
    chain = propagate;
    for (int span = 1; span < 8; span = span * 2) begin
      for (int i = 7; i >= span; i--) begin
        carry[i] = carry[i] | (chain[i] & carry[i - span]);
        chain[i] = chain[i] & chain[i - span];
      end
    end
    prefix_add = propagate ^ {carry[6:0], 1'b0};
  endfunction

  logic [7:0] cut0;
  logic [7:0] cut1;
  logic [7:0] placed;

  assign cut0 = cut_value(fields, node[CUT0_FIELD_LSB +: CUT_FIELD_W], node[CUT0_OFFSET_LSB +: CUT_OFFSET_W],
                          node[CUT0_WIDTH_LSB +: CUT_WIDTH_W]);
  assign cut1 = cut_value(fields, node[CUT1_FIELD_LSB +: CUT_FIELD_W], node[CUT1_OFFSET_LSB +: CUT_OFFSET_W],
                          node[CUT1_WIDTH_LSB +: CUT_WIDTH_W]);

  // Place cut 0 above cut 1; a width of 8 or more for cut 1 shifts cut 0 out
  always_comb begin
    placed = '0;
    for (int w = 0; w < 8; w++) begin
      placed = placed | ((cut0 << w) & {8{node[CUT1_WIDTH_LSB +: CUT_WIDTH_W] == 4'(w)}});
    end
  end

  // Add the cuts to the base. A leaf token or INIT takes its own row instead: the cuts are forced
  // to zero and the row enters as the base, so that no mux follows the adder on the SRAM path.
  logic [7:0] base;
  logic [7:0] offset;

  assign base = s2_lookup ? node[CUT_BASE_LSB +: 8] : s2_key[7:0];
  assign offset = (placed | cut1) & {8{s2_lookup}};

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
    leaf_index <= prefix_add(base, offset);
  end

endmodule
