// Best hit of the slice

module pcl_slice_select
  import pcl_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // s3 tuple hits
  input  logic [TUPLE_TABLES-1:0]                  tuple_hit,
  input  logic [TUPLE_TABLES-1:0][PRIORITY_W-1:0]  tuple_priority,
  input  logic [TUPLE_TABLES-1:0][RULE_ID_W-1:0]   tuple_rule_id,

  // s5 range rules
  input  logic                                     s5_lookup,
  input  logic [1:0]                               range_hit,
  input  logic [1:0][PRIORITY_W-1:0]               range_priority,
  input  logic [1:0][RULE_ID_W-1:0]                range_rule_id,

  // s6 response
  output logic                                     rsp_valid,
  output logic                                     rsp_hit,
  output logic [PRIORITY_W-1:0]                    rsp_priority,
  output logic [RULE_ID_W-1:0]                     rsp_rule_id
);

  localparam int CANDIDATES = 4;
  localparam int RULE_W = PRIORITY_W + RULE_ID_W;

  // Flag the best of up to four hits. A rule is ranked by priority and then by inverted rule ID, so
  // the better rule has the greater rank; equal ranks go to the lower index.
  function automatic logic [CANDIDATES-1:0] best(input logic [CANDIDATES-1:0] hit,
                                                 input logic [CANDIDATES-1:0][RULE_W-1:0] rule);
    logic [CANDIDATES-1:0][RULE_W-1:0] rank;
    logic [CANDIDATES*CANDIDATES-1:0] beats;
    for (int i = 0; i < CANDIDATES; i++) begin
      rank[i] = rule[i] ^ {{PRIORITY_W{1'b0}}, {RULE_ID_W{1'b1}}};
    end
    beats = '1;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = i + 1; j < CANDIDATES; j++) begin
        beats[CANDIDATES*i+j] = rank[i] >= rank[j];
        beats[CANDIDATES*j+i] = ~beats[CANDIDATES*i+j];
      end
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      best[i] = hit[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        best[i] = best[i] & (~hit[j] | beats[CANDIDATES*i+j]);
      end
    end
  endfunction

  // Pick the flagged rule, zero when none is flagged
  function automatic logic [RULE_W-1:0] pick(input logic [CANDIDATES-1:0] flag,
                                             input logic [CANDIDATES-1:0][RULE_W-1:0] rule);
    pick = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      pick = pick | (rule[i] & {RULE_W{flag[i]}});
    end
  endfunction

  // Choose the best tuple hit
  logic [CANDIDATES-1:0] tuple_hits;
  logic [CANDIDATES-1:0][RULE_W-1:0] tuple_rules;

  always_comb begin
    tuple_hits = '0;
    tuple_rules = '0;
    for (int t = 0; t < TUPLE_TABLES; t++) begin
      tuple_hits[t] = tuple_hit[t];
      tuple_rules[t] = {tuple_priority[t], tuple_rule_id[t]};
    end
  end

  // Register it at edge 6 and carry it to edge 7; the rule is kept only on a hit
  logic s4_clk;
  logic s5_clk;
  logic s4_tuple_hit;
  logic s5_tuple_hit;
  logic [RULE_W-1:0] s4_tuple_rule;
  logic [RULE_W-1:0] s5_tuple_rule;

  pcl_clock_gate u_s4_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (|tuple_hit),
    .scan_en  (scan_en),
    .gated_clk(s4_clk)
  );

  pcl_clock_gate u_s5_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (s4_tuple_hit),
    .scan_en  (scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_tuple_hit <= 1'b0;
      s5_tuple_hit <= 1'b0;
    end else begin
      s4_tuple_hit <= |tuple_hit;
      s5_tuple_hit <= s4_tuple_hit;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_tuple_rule <= pick(best(tuple_hits, tuple_rules), tuple_rules);
  end

  always_ff @(posedge s5_clk) begin
    s5_tuple_rule <= s4_tuple_rule;
  end

  // Choose between the tuple hit and both range rules
  logic [CANDIDATES-1:0] final_hits;
  logic [CANDIDATES-1:0][RULE_W-1:0] final_rules;
  logic [RULE_W-1:0] final_rule;

  assign final_hits = {1'b0, range_hit, s5_tuple_hit};
  assign final_rules = {{RULE_W{1'b0}},
                        range_priority[1], range_rule_id[1],
                        range_priority[0], range_rule_id[0],
                        s5_tuple_rule};
  assign final_rule = pick(best(final_hits, final_rules), final_rules);

  // Register the response at edge 8. The gate also opens in the cycle after a response, so that the
  // outputs return to zero.
  logic rsp_clk;

  pcl_clock_gate u_rsp_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (s5_lookup | rsp_valid),
    .scan_en  (scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_priority <= '0;
      rsp_rule_id <= '0;
    end else begin
      rsp_valid <= s5_lookup;
      rsp_hit <= |final_hits;
      rsp_priority <= final_rule[RULE_W-1:RULE_ID_W];
      rsp_rule_id <= final_rule[RULE_ID_W-1:0];
    end
  end

endmodule
