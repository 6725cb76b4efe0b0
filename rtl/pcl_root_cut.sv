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

  // Gather the cut fields of the key
  logic [7:0][31:0] fields;

  always_comb begin
    fields = '0;
    fields[FIELD_VNI] = 32'(s0_key[KEY_VNI_LSB +: 24]);
    fields[FIELD_SRC] = s0_key[KEY_SRC_LSB +: 32];
    fields[FIELD_DST] = s0_key[KEY_DST_LSB +: 32];
    fields[FIELD_SPORT] = 32'(s0_key[KEY_SPORT_LSB +: 16]);
    fields[FIELD_DPORT] = 32'(s0_key[KEY_DPORT_LSB +: 16]);
    fields[FIELD_PROTO] = 32'(s0_key[KEY_PROTO_LSB +: 8]);
  end

  // Cut the fields. The field, offset and width codes are decoded one-hot, so that each cut bit is
  // a flat AND-OR instead of a chain of mux stages.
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

  assign cut0 = cut_value(fields, root[CUT0_FIELD_LSB +: CUT_FIELD_W], root[CUT0_OFFSET_LSB +: CUT_OFFSET_W],
                          root[CUT0_WIDTH_LSB +: CUT_WIDTH_W]);
  assign cut1 = cut_value(fields, root[CUT1_FIELD_LSB +: CUT_FIELD_W], root[CUT1_OFFSET_LSB +: CUT_OFFSET_W],
                          root[CUT1_WIDTH_LSB +: CUT_WIDTH_W]);

  // Place cut 0 above cut 1; a width of 8 or more for cut 1 shifts cut 0 out
  always_comb begin
    placed = '0;
    for (int w = 0; w < 8; w++) begin
      placed = placed | ((cut0 << w) & {8{root[CUT1_WIDTH_LSB +: CUT_WIDTH_W] == 4'(w)}});
    end
  end

  // Add the cuts to the base. A token takes its own row instead: the cuts are forced to zero and
  // the row enters as the base, so that no mux follows the adder.
  logic [7:0] base;
  logic [7:0] offset;

  assign base = s0_lookup ? root[CUT_BASE_LSB +: 8] : s0_key[7:0];
  assign offset = (placed | cut1) & {8{s0_lookup}};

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
    node_index <= prefix_add(base, offset);
  end

endmodule
