// Cut index

module pcl_cut_index
  import pcl_pkg::*;
(
  input  logic [CUT_W-1:0] cut,
  input  logic             lookup,
  input  logic [KEY_W-1:0] key,
  output logic [7:0]       index
);

  // Gather the cut fields of the key
  logic [7:0][31:0] fields;

  always_comb begin
    fields = '0;
    fields[FIELD_VNI] = 32'(key[KEY_VNI_LSB +: 24]);
    fields[FIELD_SRC] = key[KEY_SRC_LSB +: 32];
    fields[FIELD_DST] = key[KEY_DST_LSB +: 32];
    fields[FIELD_SPORT] = 32'(key[KEY_SPORT_LSB +: 16]);
    fields[FIELD_DPORT] = 32'(key[KEY_DPORT_LSB +: 16]);
    fields[FIELD_PROTO] = 32'(key[KEY_PROTO_LSB +: 8]);
  end

  // Cut the fields. The field, offset and width codes are decoded one-hot, so that each cut bit is
  // a flat AND-OR instead of a chain of mux stages behind the settings.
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

  assign cut0 = cut_value(fields, cut[CUT0_FIELD_LSB +: CUT_FIELD_W], cut[CUT0_OFFSET_LSB +: CUT_OFFSET_W],
                          cut[CUT0_WIDTH_LSB +: CUT_WIDTH_W]);
  assign cut1 = cut_value(fields, cut[CUT1_FIELD_LSB +: CUT_FIELD_W], cut[CUT1_OFFSET_LSB +: CUT_OFFSET_W],
                          cut[CUT1_WIDTH_LSB +: CUT_WIDTH_W]);

  // Place cut 0 above cut 1; a width of 8 or more for cut 1 shifts cut 0 out
  always_comb begin
    placed = '0;
    for (int w = 0; w < 8; w++) begin
      placed = placed | ((cut0 << w) & {8{cut[CUT1_WIDTH_LSB +: CUT_WIDTH_W] == 4'(w)}});
    end
  end

  // Add the cuts to the base. A token takes its own row instead: the cuts are forced to zero and
  // the row enters as the base, so that no mux follows the adder.
  logic [7:0] base;
  logic [7:0] offset;

  assign base = lookup ? cut[CUT_BASE_LSB +: 8] : key[7:0];
  assign offset = (placed | cut1) & {8{lookup}};
  assign index = prefix_add(base, offset);

endmodule
