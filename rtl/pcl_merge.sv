// Four-way priority merge

module pcl_merge
  import pcl_pkg::*;
(
  // slice responses, edge 8
  input  logic [SLICES-1:0]                   rsp_valid,
  input  logic [SLICES-1:0]                   rsp_hit,
  input  logic [SLICES-1:0][PRIORITY_W-1:0]   rsp_priority,
  input  logic [SLICES-1:0][RULE_ID_W-1:0]    rsp_rule_id,

  // winner, registered at edge 9 by the action table and the hit bitmap
  output logic                                merge_valid,
  output logic                                merge_hit,
  output logic [RULE_ID_W-1:0]                merge_rule_id
);

  localparam int RANK_W = 1 + PRIORITY_W + RULE_ID_W;

  // Rank a hit above a miss, then the higher priority, then the lower rule ID
  logic [SLICES-1:0][RANK_W-1:0] rank;

  for (genvar s = 0; s < SLICES; s++) begin : g_rank
    assign rank[s] = {rsp_hit[s], rsp_priority[s], ~rsp_rule_id[s]};
  end

  // Compare each pair once; the lower slice keeps a tie
  logic [SLICES-1:0][SLICES-1:0] ranks_first;

  for (genvar a = 0; a < SLICES; a++) begin : g_row
    for (genvar b = 0; b < SLICES; b++) begin : g_column
      if (a < b) begin : g_compare
        logic lower_first;
        assign lower_first = rank[a] >= rank[b];
        assign ranks_first[a][b] = lower_first;
        assign ranks_first[b][a] = ~lower_first;
      end else if (a == b) begin : g_self
        assign ranks_first[a][b] = 1'b1;
      end
    end
  end

  // Select the slice that ranks first against all three others
  logic [SLICES-1:0] winner;

  always_comb begin
    merge_hit = 1'b0;
    merge_rule_id = '0;
    for (int s = 0; s < SLICES; s++) begin
      winner[s] = &ranks_first[s];
      merge_hit = merge_hit | rsp_hit[s];
      merge_rule_id = merge_rule_id | ({RULE_ID_W{winner[s] & rsp_hit[s]}} & rsp_rule_id[s]);
    end
  end

  assign merge_valid = |rsp_valid;

endmodule
