// Update engine

module pcl_update_engine
  import pcl_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  initialising,
  input  logic                  fabric_up,

  // command handshake
  input  logic                  command_request,
  output logic                  command_take,
  output logic                  command_done,

  // staged command, held by the fabric side while it is pending
  input  logic [17:0]           staged_command,
  input  logic [KEY_W-1:0]      staged_key,
  input  logic [27:0]           staged_rule,
  input  logic [MASK_W-1:0]     staged_mask,
  input  logic [UPD_W-1:0]      staged_data,

  // update slot
  output logic                  slot_request,
  output logic                  slot_slice_write,
  output logic [1:0]            slot_slice,
  output logic [3:0]            slot_target,
  output logic [9:0]            slot_row,
  output logic                  slot_action_write,
  output logic                  slot_default_write,
  output logic                  slot_hit_clear,
  input  logic                  slot_taken,

  // write data toward the slices and the action table
  output logic [UPD_W-1:0]      upd_data,

  // hit-bitmap row and command result
  input  logic [63:0]           hit_row,
  output logic [31:0]           result,
  output logic [63:0]           result_hits
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    HASH,
    LOOKUP,
    DECIDE,
    SLOT,
    DRAIN,
    DONE
  } state_t;

  // Count from the first token's edge 0 to the edge after its hit-bitmap read at edge 10
  localparam logic [3:0] DRAIN_LAST = 4'd10;

  // width of the tuple part of upd_data: masked key and rule word
  localparam int TUPLE_DATA_W = KEY_W + WORD_W;

  state_t state;
  logic [3:0] drain_count;
  logic take;

  assign take = (state == IDLE) & command_request & ~initialising & fabric_up;

  // Capture the staged command on the synchronised request
  logic [3:0] opcode;
  logic [1:0] slice;
  logic [1:0] subtable;
  logic [9:0] row;
  logic [KEY_W-1:0] key;
  logic [PRIORITY_W-1:0] rule_priority;
  logic [RULE_ID_W-1:0] rule_id;
  logic [MASK_W-1:0] mask;
  logic capture_clk;

  pcl_clock_gate u_capture_gate (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    opcode <= staged_command[3:0];
    slice <= staged_command[5:4];
    subtable <= staged_command[7:6];
    row <= staged_command[17:8];
    key <= staged_key;
    rule_priority <= staged_rule[15:0];
    rule_id <= staged_rule[27:16];
    mask <= staged_mask;
  end

  // Decode the opcode
  logic is_insert;
  logic is_tuple_write;
  logic is_tuple_delete;
  logic is_leaf_write;
  logic is_node_write;
  logic is_mask_write;
  logic is_root_write;
  logic is_action_write;
  logic is_default_write;
  logic is_hit_clear;
  logic opcode_legal;
  logic subtable_legal;
  logic uses_subtable;

  assign is_insert = opcode == CMD_INSERT;
  assign is_tuple_write = opcode == CMD_TUPLE_WRITE;
  assign is_tuple_delete = opcode == CMD_TUPLE_DELETE;
  assign is_leaf_write = opcode == CMD_LEAF_WRITE;
  assign is_node_write = opcode == CMD_NODE_WRITE;
  assign is_mask_write = opcode == CMD_MASK_WRITE;
  assign is_root_write = opcode == CMD_ROOT_WRITE;
  assign is_action_write = opcode == CMD_ACTION_WRITE;
  assign is_default_write = opcode == CMD_DEFAULT_WRITE;
  assign is_hit_clear = opcode == CMD_HIT_READ_CLEAR;
  assign opcode_legal = (opcode >= CMD_INSERT) & (opcode <= CMD_HIT_READ_CLEAR);
  assign subtable_legal = int'(subtable) < TUPLE_TABLES;
  assign uses_subtable = is_tuple_write | is_tuple_delete | is_mask_write;

  // Keep one mask copy and one occupancy bit per row of every subtable
  logic [15:0] hash;
  logic [SLICES-1:0][TUPLE_TABLES-1:0][MASK_W-1:0] mask_copy;
  logic [SLICES-1:0][TUPLE_TABLES-1:0] in_use;
  logic [SLICES-1:0][TUPLE_TABLES-1:0] occupied_at_hash;
  logic occupancy_write;
  logic occupancy_value;
  logic mask_copy_write;

  // Decode the written row once for all groups, with the reset folded in, so that each occupancy
  // flop needs a single AND-OR gate in front of it.
  logic [ROWS-1:0] row_set;
  logic [ROWS-1:0] row_keep;
  logic [ROWS-1:0] hash_row;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_set[r] = core_rst_n & (slot_row[7:0] == 8'(r)) & occupancy_value;
      row_keep[r] = core_rst_n & (slot_row[7:0] != 8'(r));
    end
  end

  // Read every group through one decode of the hashed row, since a plain 256-to-1 select would
  // load each hash bit with thousands of mux inputs.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      hash_row[r] = hash[7:0] == 8'(r);
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar t = 0; t < TUPLE_TABLES; t++) begin : g_subtable
      logic [ROWS-1:0] rows;
      logic [MASK_W-1:0] subtable_mask_copy;
      logic occupancy_clk;
      logic occupancy_load;
      logic mask_clk;
      logic mask_load;

      assign occupancy_load = occupancy_write & (slot_slice == 2'(s)) & (slot_target[1:0] == 2'(t));
      assign mask_load = mask_copy_write & (slot_slice == 2'(s)) & (subtable == 2'(t));

      pcl_clock_gate u_occupancy_gate (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .enable   (occupancy_load),
        .scan_en  (scan_en),
        .gated_clk(occupancy_clk)
      );

      always_ff @(posedge occupancy_clk) begin
        rows <= row_set | (rows & row_keep);
      end

      pcl_clock_gate u_mask_gate (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .enable   (mask_load),
        .scan_en  (scan_en),
        .gated_clk(mask_clk)
      );

      always_ff @(posedge mask_clk) begin
        if (!core_rst_n) begin
          subtable_mask_copy <= '0;
        end else begin
          subtable_mask_copy <= mask;
        end
      end

      assign mask_copy[s][t] = subtable_mask_copy;
      assign in_use[s][t] = |rows;
      assign occupied_at_hash[s][t] = |(rows & hash_row);
    end
  end

  // Select the addressed slice's masks and the addressed subtable
  logic [TUPLE_TABLES-1:0][MASK_W-1:0] slice_masks;
  logic [TUPLE_TABLES-1:0] slice_in_use;
  logic [MASK_W-1:0] subtable_mask;
  logic subtable_in_use;

  assign slice_masks = mask_copy[slice];
  assign slice_in_use = in_use[slice];

  always_comb begin
    subtable_mask = '0;
    subtable_in_use = 1'b0;
    for (int t = 0; t < TUPLE_TABLES; t++) begin
      if (subtable == 2'(t)) begin
        subtable_mask = slice_masks[t];
        subtable_in_use = slice_in_use[t];
      end
    end
  end

  // Register the hash mask, the mask matches and the subtable's use in PREPARE
  logic [MASK_W-1:0] lane_mask;
  logic [TUPLE_TABLES-1:0] mask_match;
  logic occupied;
  logic prepare_clk;
  logic prepare_load;
  assign prepare_load = state == PREPARE;

  pcl_clock_gate u_prepare_gate (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .enable   (prepare_load),
    .scan_en  (scan_en),
    .gated_clk(prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    lane_mask <= is_tuple_write ? subtable_mask : mask;
    occupied <= subtable_in_use;
    for (int t = 0; t < TUPLE_TABLES; t++) begin
      mask_match[t] <= slice_masks[t] == mask;
    end
  end

  // Mask the key and register its CRC-16 in HASH
  logic [KEY_W-1:0] masked_key;
  logic [15:0] crc;
  logic hash_clk;
  logic hash_load;
  assign hash_load = state == HASH;

  pcl_crc_lane u_crc (
    .key       (key),
    .mask      (lane_mask),
    .masked_key(masked_key),
    .crc       (crc)
  );

  pcl_clock_gate u_hash_gate (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .enable   (hash_load),
    .scan_en  (scan_en),
    .gated_clk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash <= crc;
  end

  // Read every subtable's occupancy bit at the hashed row in LOOKUP
  logic [SLICES-1:0][TUPLE_TABLES-1:0] row_occupied;
  logic lookup_clk;
  logic lookup_load;
  assign lookup_load = state == LOOKUP;

  pcl_clock_gate u_lookup_gate (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .enable   (lookup_load),
    .scan_en  (scan_en),
    .gated_clk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    row_occupied <= occupied_at_hash;
  end

  // Pick the lowest subtable whose mask matches and whose row is free
  logic [TUPLE_TABLES-1:0] slice_row_occupied;
  logic [TUPLE_TABLES-1:0] free;
  logic placed;
  logic [1:0] chosen;

  assign slice_row_occupied = row_occupied[slice];

  always_comb begin
    placed = 1'b0;
    chosen = '0;
    for (int t = TUPLE_TABLES - 1; t >= 0; t--) begin
      free[t] = mask_match[t] & ~slice_row_occupied[t];
      if (free[t]) begin
        placed = is_insert;
        chosen = 2'(t);
      end
    end
  end

  // Check the command and build its result in DECIDE
  logic illegal;
  logic refused;
  logic [1:0] error_code;
  logic [31:0] result_next;

  assign illegal = ~opcode_legal | (uses_subtable & ~subtable_legal);
  assign refused = illegal | (is_mask_write & occupied);
  assign error_code = illegal ? ERR_ILLEGAL : (refused ? ERR_OCCUPIED : ERR_NONE);

  always_comb begin
    result_next = {30'd0, error_code};
    if (is_insert) begin
      result_next[31:16] = hash;
      result_next[15:8] = placed ? hash[7:0] : row[7:0];
      result_next[4:3] = placed ? chosen : 2'd0;
      result_next[2] = placed;
    end
  end

  // Build the slot: the slice, store and row that the token writes
  logic slice_write_next;
  logic [3:0] target_next;
  logic [9:0] row_next;

  assign slice_write_next = is_insert | is_tuple_write | is_tuple_delete | is_leaf_write | is_node_write |
                            is_mask_write | is_root_write;

  always_comb begin
    target_next = TARGET_ROOT;
    row_next = {2'd0, row[7:0]};
    if (placed) begin
      target_next = {2'd0, chosen};
      row_next = {2'd0, hash[7:0]};
    end else if (is_insert | is_leaf_write) begin
      target_next = TARGET_LEAF;
    end else if (is_tuple_write | is_tuple_delete) begin
      target_next = {2'd0, subtable};
    end else if (is_node_write) begin
      target_next = TARGET_NODE;
    end else if (is_mask_write) begin
      target_next = TARGET_MASK;
      row_next = {8'd0, subtable};
    end else if (is_action_write) begin
      row_next = row;
    end else if (is_hit_clear) begin
      row_next = {4'd0, row[5:0]};
    end
  end

  logic decide;
  logic decide_clk;
  assign decide = state == DECIDE;

  pcl_clock_gate u_decide_gate (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .enable   (decide),
    .scan_en  (scan_en),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    result <= result_next;
    slot_slice_write <= slice_write_next;
    slot_slice <= slice;
    slot_target <= target_next;
    slot_row <= row_next;
    slot_action_write <= is_action_write;
    slot_default_write <= is_default_write;
    slot_hit_clear <= is_hit_clear;
    occupancy_value <= ~is_tuple_delete;
  end

  // Mark the occupancy map and the mask copy on the edge after DECIDE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      occupancy_write <= 1'b0;
      mask_copy_write <= 1'b0;
    end else begin
      occupancy_write <= decide & ~refused & (placed | is_tuple_write | is_tuple_delete);
      mask_copy_write <= decide & ~refused & is_mask_write;
    end
  end

  // Load the write data on capture, then replace the tuple part for tuple and mask writes
  logic reload;
  logic [TUPLE_DATA_W-1:0] tuple_data;
  logic data_upper_clk;
  logic data_lower_clk;
  logic data_lower_load;

  assign reload = decide & ~refused & (placed | is_tuple_write | is_tuple_delete | is_mask_write);
  assign data_lower_load = take | reload;

  always_comb begin
    tuple_data = {1'b1, rule_priority, rule_id, 5'd0, masked_key};
    if (is_tuple_delete) begin
      tuple_data = '0;
    end else if (is_mask_write) begin
      tuple_data = {{(TUPLE_DATA_W - MASK_W){1'b0}}, mask};
    end
  end

  // Clear the bus on a core reset, so that it stays zero while INIT tokens write the action table
  pcl_clock_gate u_data_upper_gate (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .enable   (take),
    .scan_en  (scan_en),
    .gated_clk(data_upper_clk)
  );

  pcl_clock_gate u_data_lower_gate (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .enable   (data_lower_load),
    .scan_en  (scan_en),
    .gated_clk(data_lower_clk)
  );

  logic [UPD_W-1:TUPLE_DATA_W] data_upper;
  logic [TUPLE_DATA_W-1:0] data_lower;

  always_ff @(posedge data_upper_clk) begin
    if (!core_rst_n) begin
      data_upper <= '0;
    end else begin
      data_upper <= staged_data[UPD_W-1:TUPLE_DATA_W];
    end
  end

  always_ff @(posedge data_lower_clk) begin
    if (!core_rst_n) begin
      data_lower <= '0;
    end else if (take) begin
      data_lower <= staged_data[TUPLE_DATA_W-1:0];
    end else begin
      data_lower <= tuple_data;
    end
  end

  assign upd_data = {data_upper, data_lower};

  // Capture the hit-bitmap row on the edge after the read token's edge 10
  logic hits_clk;
  logic hits_load;
  assign hits_load = (state == DRAIN) & (drain_count == DRAIN_LAST) & is_hit_clear;

  pcl_clock_gate u_hits_gate (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .enable   (hits_load),
    .scan_en  (scan_en),
    .gated_clk(hits_clk)
  );

  always_ff @(posedge hits_clk) begin
    result_hits <= hit_row;
  end

  // Step through one command at a time
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= HASH;
        end
        HASH: begin
          state <= LOOKUP;
        end
        LOOKUP: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (refused) begin
            state <= DONE;
          end else begin
            state <= SLOT;
          end
        end
        SLOT: begin
          drain_count <= '0;
          if (slot_taken) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign command_take = take;
  assign command_done = state == DONE;
  assign slot_request = state == SLOT;

endmodule
