// Leaf bucket and range rules

module pcl_leaf_stage
  import pcl_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           scan_mode,

  // s2 key fields below the VNI
  input  logic                           s2_lookup,
  input  logic [KEY_VNI_LSB-1:0]         s2_fields,

  // s3 leaf SRAM access, clocked at edge 6
  input  logic                           node_match,
  input  logic                           write,
  input  logic [7:0]                     leaf_index,
  input  logic [BUCKET_W-1:0]            write_data,

  // s5
  output logic [1:0]                     match,
  output logic [1:0][PRIORITY_W-1:0]     match_priority,
  output logic [1:0][RULE_ID_W-1:0]      match_rule_id
);

  // Carry the key fields to the range compare. Past s3 they are kept only for a lookup whose node
  // matched, since no other lookup can hit a range rule.
  logic s3_clk;
  logic s4_clk;
  logic [KEY_VNI_LSB-1:0] s3_fields;
  logic [KEY_VNI_LSB-1:0] s4_fields;
  logic s4_node_match;

  pcl_clock_gate u_s3_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (s2_lookup),
    .scan_en  (scan_en),
    .gated_clk(s3_clk)
  );

  pcl_clock_gate u_s4_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (node_match),
    .scan_en  (scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_fields <= s2_fields;
  end

  always_ff @(posedge s4_clk) begin
    s4_fields <= s3_fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_node_match <= 1'b0;
    end else begin
      s4_node_match <= node_match;
    end
  end

  // Read the bucket, 128 bits a macro. A lookup reads it only when its node is valid and serves
  // the key's tenant, because no range rule can hit otherwise.
  logic [BUCKET_W-1:0] bucket;
  logic enable;

  assign enable = write | node_match;

  for (genvar m = 0; m < BUCKET_W / 128; m++) begin : g_macro
    pcl_sram_256x128 u_leaf (
      .clk       (clk),
      .scan_mode (scan_mode),
      .enable    (enable),
      .write     (write),
      .address   (leaf_index),
      .write_data(write_data[128*m +: 128]),
      .read_data (bucket[128*m +: 128])
    );
  end

  // Match both range rules
  logic [31:0] source;
  logic [31:0] destination;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [7:0] protocol;
  logic [1:0] rule_match;

  assign source = s4_fields[KEY_SRC_LSB +: 32];
  assign destination = s4_fields[KEY_DST_LSB +: 32];
  assign source_port = s4_fields[KEY_SPORT_LSB +: 16];
  assign destination_port = s4_fields[KEY_DPORT_LSB +: 16];
  assign protocol = s4_fields[KEY_PROTO_LSB +: 8];

  for (genvar r = 0; r < 2; r++) begin : g_rule
    logic [RANGE_W-1:0] rule;
    logic [31:0] source_keep;
    logic [31:0] destination_keep;
    logic source_ok;
    logic destination_ok;
    logic source_port_ok;
    logic destination_port_ok;
    logic protocol_ok;

    assign rule = bucket[RANGE_W*r +: RANGE_W];

    // Keep the leading length bits; lengths above 32 shift every bit out and keep all 32
    assign source_keep = ~(32'hFFFF_FFFF >> rule[RANGE_SRC_LEN_LSB +: 6]);
    assign destination_keep = ~(32'hFFFF_FFFF >> rule[RANGE_DST_LEN_LSB +: 6]);
    assign source_ok = ((source ^ rule[RANGE_SRC_LSB +: 32]) & source_keep) == 32'd0;
    assign destination_ok = ((destination ^ rule[RANGE_DST_LSB +: 32]) & destination_keep) == 32'd0;

    assign source_port_ok = (source_port >= rule[RANGE_SPORT_LO_LSB +: 16])
                          & (source_port <= rule[RANGE_SPORT_HI_LSB +: 16]);
    assign destination_port_ok = (destination_port >= rule[RANGE_DPORT_LO_LSB +: 16])
                               & (destination_port <= rule[RANGE_DPORT_HI_LSB +: 16]);
    assign protocol_ok = (protocol == rule[RANGE_PROTO_LSB +: 8]) | rule[RANGE_PROTO_ANY];

    assign rule_match[r] = s4_node_match & rule[RANGE_VALID] & source_ok & destination_ok & source_port_ok
                         & destination_port_ok & protocol_ok;
  end

  // Register both rules before the next read replaces them
  logic s5_clk;

  pcl_clock_gate u_s5_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (s4_node_match),
    .scan_en  (scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= rule_match;
    end
  end

  always_ff @(posedge s5_clk) begin
    match_priority[0] <= bucket[RANGE_PRIORITY_LSB +: PRIORITY_W];
    match_priority[1] <= bucket[RANGE_W + RANGE_PRIORITY_LSB +: PRIORITY_W];
    match_rule_id[0] <= bucket[RANGE_RULE_ID_LSB +: RULE_ID_W];
    match_rule_id[1] <= bucket[RANGE_W + RANGE_RULE_ID_LSB +: RULE_ID_W];
  end

endmodule
