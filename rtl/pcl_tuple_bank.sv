// Tuple subtable bank

module pcl_tuple_bank
  import pcl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // s1 SRAM access, clocked at edge 4
  input  logic                  enable,
  input  logic                  write,
  input  logic [7:0]            row,
  input  logic [KEY_W-1:0]      write_key,
  input  logic [WORD_W-1:0]     write_word,

  // s2 key with the mask that indexed it
  input  logic                  s2_lookup,
  input  logic [KEY_W-1:0]      s2_key,
  input  logic [MASK_W-1:0]     s2_mask,

  // s3
  output logic                  hit,
  output logic [PRIORITY_W-1:0] hit_priority,
  output logic [RULE_ID_W-1:0]  hit_rule_id
);

  // Read the masked key and the rule word
  logic [KEY_W-1:0] stored_key;
  logic [WORD_W-1:0] word;

  pcl_sram_256x128 u_key (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (enable),
    .write     (write),
    .address   (row),
    .write_data(write_key),
    .read_data (stored_key)
  );

  pcl_sram_256x34 u_word (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (enable),
    .write     (write),
    .address   (row),
    .write_data(write_word),
    .read_data (word)
  );

  // Compare with the key under the subtable mask
  logic [KEY_W-1:0] masked_key;

  assign masked_key = s2_key & mask_bits(s2_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= s2_lookup & word[WORD_VALID] & (stored_key == masked_key);
    end
  end

  // Register the rule before the next read replaces it
  logic rule_clk;

  pcl_clock_gate u_rule_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (s2_lookup),
    .scan_en  (scan_en),
    .gated_clk(rule_clk)
  );

  always_ff @(posedge rule_clk) begin
    hit_priority <= word[WORD_PRIORITY_LSB +: PRIORITY_W];
    hit_rule_id <= word[WORD_RULE_ID_LSB +: RULE_ID_W];
  end

endmodule
