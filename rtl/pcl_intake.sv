// Key intake, update slots and slice broadcast

module pcl_intake
  import pcl_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  // key port
  input  logic                           key_valid,
  input  logic [KEY_W-1:0]               key_data,
  input  logic [TAG_W-1:0]               key_tag,
  output logic                           key_ready,

  // slot requests of the update engine
  input  logic                           slot_request,
  input  logic                           slot_slice_write,
  input  logic [1:0]                     slot_slice,
  input  logic [3:0]                     slot_target,
  input  logic [9:0]                     slot_row,
  input  logic                           slot_action_write,
  input  logic                           slot_default_write,
  input  logic                           slot_hit_clear,
  output logic                           slot_taken,
  output logic                           initialising,

  // requests toward the slices, edge 1
  output logic [SLICES-1:0]              req_valid,
  output logic [SLICES-1:0][2:0]         req_op,
  output logic [SLICES-1:0][KEY_W-1:0]   req_key,

  // slot kind and tag at edge 8
  output logic                           stage_lookup,
  output logic                           stage_init,
  output logic                           stage_action_write,
  output logic                           stage_default_write,
  output logic                           stage_hit_read,
  output logic                           stage_hit_clear,
  output logic [TAG_W-1:0]               stage_tag
);

  // slot kinds that the spine acts on
  localparam int KIND_LOOKUP = 0;
  localparam int KIND_INIT = 1;
  localparam int KIND_ACTION = 2;
  localparam int KIND_DEFAULT = 3;
  localparam int KIND_HIT_READ = 4;
  localparam int KIND_HIT_CLEAR = 5;
  localparam int KINDS = 6;

  // delay line from edge 1 to edge 8
  localparam int DELAY = 8;

  logic ready;
  logic init_active;
  logic [7:0] init_row;
  logic slot_pending;
  logic slot_second;
  logic accept;
  logic token;

  assign accept = key_valid & ready;
  assign token = init_active | slot_pending;
  assign key_ready = ready;
  assign slot_taken = slot_pending;

  // Sequence initialisation, then open one slot per engine request. A read-and-clear gets two
  // adjacent slots, the read and then the clear, so that no key can set a hit between them.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      init_active <= 1'b1;
      init_row <= '0;
      slot_pending <= 1'b0;
      slot_second <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hFF) begin
        init_active <= 1'b0;
        ready <= 1'b1;
      end
    end else if (slot_pending & slot_hit_clear & ~slot_second) begin
      slot_second <= 1'b1;
    end else if (slot_pending) begin
      slot_pending <= 1'b0;
      slot_second <= 1'b0;
      ready <= 1'b1;
    end else if (slot_request) begin
      slot_pending <= 1'b1;
      ready <= 1'b0;
    end
  end

  // Build the slot's op, slice selection and spine kind
  logic [2:0] op_next;
  logic [SLICES-1:0] slices_next;
  logic [KINDS-1:0] kind_next;
  logic [11:0] token_key;
  logic [TAG_W-1:0] token_tag;

  always_comb begin
    op_next = OP_IDLE;
    slices_next = '0;
    kind_next = '0;
    token_key = {slot_target, slot_row[7:0]};
    token_tag = {6'd0, slot_row};
    if (init_active) begin
      op_next = OP_INIT;
      slices_next = '1;
      kind_next[KIND_INIT] = 1'b1;
      token_key = {4'd0, init_row};
      token_tag = {8'd0, init_row};
    end else if (slot_pending) begin
      if (slot_slice_write) begin
        op_next = OP_WRITE;
        slices_next[slot_slice] = 1'b1;
      end
      kind_next[KIND_ACTION] = slot_action_write;
      kind_next[KIND_DEFAULT] = slot_default_write;
      kind_next[KIND_HIT_READ] = slot_hit_clear & ~slot_second;
      kind_next[KIND_HIT_CLEAR] = slot_second;
    end else if (accept) begin
      op_next = OP_LOOKUP;
      slices_next = '1;
      kind_next[KIND_LOOKUP] = 1'b1;
    end
  end

  // Register the slot at edge 0
  logic [2:0] intake_op;
  logic [SLICES-1:0] intake_slices;
  logic [KINDS-1:0] intake_kind;
  logic [KEY_W-1:12] intake_key_upper;
  logic [11:0] intake_key_lower;
  logic [TAG_W-1:0] intake_tag;
  logic [KEY_W-1:0] intake_key;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      intake_op <= OP_IDLE;
      intake_slices <= '0;
      intake_kind <= '0;
    end else begin
      intake_op <= op_next;
      intake_slices <= slices_next;
      intake_kind <= kind_next;
    end
  end

  // Load the key's upper bits only for a lookup, since a token uses bits [11:0] alone
  logic key_upper_clk;
  logic key_lower_clk;
  logic key_lower_load;
  assign key_lower_load = accept | token;

  pcl_clock_gate u_key_upper_gate (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(key_upper_clk)
  );

  pcl_clock_gate u_key_lower_gate (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .enable   (key_lower_load),
    .scan_en  (scan_en),
    .gated_clk(key_lower_clk)
  );

  always_ff @(posedge key_upper_clk) begin
    intake_key_upper <= key_data[KEY_W-1:12];
  end

  // Put the token's target and row, or its spine row, where a key has its low bits and tag
  always_ff @(posedge key_lower_clk) begin
    intake_key_lower <= token ? token_key : key_data[11:0];
    intake_tag <= token ? token_tag : key_tag;
  end

  assign intake_key = {intake_key_upper, intake_key_lower};

  // Register one request copy per slice at edge 1
  logic [SLICES-1:0] broadcast_valid;
  logic [SLICES-1:0][2:0] broadcast_op;
  logic [SLICES-1:0][KEY_W-1:0] broadcast_key;

  for (genvar s = 0; s < SLICES; s++) begin : g_broadcast
    logic broadcast_clk;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        broadcast_valid[s] <= 1'b0;
        broadcast_op[s] <= OP_IDLE;
      end else begin
        broadcast_valid[s] <= intake_slices[s];
        broadcast_op[s] <= intake_slices[s] ? intake_op : OP_IDLE;
      end
    end

    pcl_clock_gate u_key_gate (
      .clk      (core_clk),
      .rst_n    (1'b1),
      .enable   (intake_slices[s]),
      .scan_en  (scan_en),
      .gated_clk(broadcast_clk)
    );

    logic [KEY_W-1:0] slice_key;

    always_ff @(posedge broadcast_clk) begin
      slice_key <= intake_key;
    end

    assign broadcast_key[s] = slice_key;
  end

  assign req_valid = broadcast_valid;
  assign req_op = broadcast_op;
  assign req_key = broadcast_key;

  // Delay the slot kind and tag to edge 8
  logic [DELAY:0][KINDS-1:0] delay_kind;
  logic [DELAY:0][TAG_W-1:0] delay_tag;
  logic [DELAY:0] delay_init;

  assign delay_kind[0] = intake_kind;
  assign delay_tag[0] = intake_tag;

  for (genvar d = 1; d <= DELAY; d++) begin : g_delay
    logic [KINDS-1:0] kind;
    logic [TAG_W-1:0] tag;
    logic tag_clk;
    logic tag_load;
    assign tag_load = |delay_kind[d-1];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        kind <= '0;
      end else begin
        kind <= delay_kind[d-1];
      end
    end

    pcl_clock_gate u_tag_gate (
      .clk      (core_clk),
      .rst_n    (1'b1),
      .enable   (tag_load),
      .scan_en  (scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= delay_tag[d-1];
    end

    assign delay_kind[d] = kind;
    assign delay_tag[d] = tag;
  end

  for (genvar d = 0; d <= DELAY; d++) begin : g_init
    assign delay_init[d] = delay_kind[d][KIND_INIT];
  end

  assign stage_lookup = delay_kind[DELAY][KIND_LOOKUP];
  assign stage_init = delay_kind[DELAY][KIND_INIT];
  assign stage_action_write = delay_kind[DELAY][KIND_ACTION];
  assign stage_default_write = delay_kind[DELAY][KIND_DEFAULT];
  assign stage_hit_read = delay_kind[DELAY][KIND_HIT_READ];
  assign stage_hit_clear = delay_kind[DELAY][KIND_HIT_CLEAR];
  assign stage_tag = delay_tag[DELAY];

  // Hold the initialising flag until the last INIT token has written the spine stores at edge 10,
  // one edge after it leaves this delay line.
  logic init_in_flight;
  logic init_flag;
  assign init_in_flight = |delay_init;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_flag <= 1'b1;
    end else begin
      init_flag <= init_active | init_in_flight;
    end
  end

  assign initialising = init_flag;

endmodule
