// Sortie-PCL flow classifier

module sortie_pcl
  import pcl_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // keys
  input  logic                  key_valid,
  input  logic [KEY_W-1:0]      key_data,
  input  logic [TAG_W-1:0]      key_tag,
  output logic                  key_ready,

  // results
  output logic                  res_valid,
  output logic [TAG_W-1:0]      res_tag,
  output logic                  res_hit,
  output logic [RULE_ID_W-1:0]  res_rule_id,
  output logic [ACTION_W-1:0]   res_action,

  // AHB-Lite
  input  logic                  fabric_clk,
  input  logic                  ahb_hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,

  // scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [35:0]           scan_in,
  output logic [35:0]           scan_out
);

  // Crossings and the synchronised core reset
  logic core_reset_n;
  logic initialising;
  logic fabric_up;
  logic command_request;
  logic command_take;
  logic command_done;
  logic command_pending;
  logic command_cancel;
  logic command_complete;
  logic core_down;

  pcl_cdc_handshake u_cdc (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (ahb_hresetn),
    .fabric_pending   (command_pending),
    .fabric_cancel    (command_cancel),
    .fabric_complete  (command_complete),
    .fabric_core_down (core_down),
    .core_clk         (core_clk),
    .core_rst_pin_n   (core_rst_n),
    .core_rst_n       (core_reset_n),
    .core_initialising(initialising),
    .core_fabric_up   (fabric_up),
    .core_request     (command_request),
    .core_take        (command_take),
    .core_done        (command_done)
  );

  // AHB-Lite registers
  logic [31:0] core_result;
  logic [63:0] core_hits;
  logic [17:0] staged_command;
  logic [KEY_W-1:0] staged_key;
  logic [27:0] staged_rule;
  logic [MASK_W-1:0] staged_mask;
  logic [UPD_W-1:0] staged_data;

  pcl_ahb_regs u_ahb_regs (
    .fabric_clk      (fabric_clk),
    .ahb_hresetn     (ahb_hresetn),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .core_down       (core_down),
    .command_complete(command_complete),
    .command_pending (command_pending),
    .command_cancel  (command_cancel),
    .core_result     (core_result),
    .core_hits       (core_hits),
    .staged_command  (staged_command),
    .staged_key      (staged_key),
    .staged_rule     (staged_rule),
    .staged_mask     (staged_mask),
    .staged_data     (staged_data)
  );

  // Update engine
  logic slot_request;
  logic slot_slice_write;
  logic [1:0] slot_slice;
  logic [3:0] slot_target;
  logic [9:0] slot_row;
  logic slot_action_write;
  logic slot_default_write;
  logic slot_hit_clear;
  logic slot_taken;
  logic [UPD_W-1:0] upd_data;
  logic [63:0] hit_row;

  pcl_update_engine u_update_engine (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .initialising      (initialising),
    .fabric_up         (fabric_up),
    .command_request   (command_request),
    .command_take      (command_take),
    .command_done      (command_done),
    .staged_command    (staged_command),
    .staged_key        (staged_key),
    .staged_rule       (staged_rule),
    .staged_mask       (staged_mask),
    .staged_data       (staged_data),
    .slot_request      (slot_request),
    .slot_slice_write  (slot_slice_write),
    .slot_slice        (slot_slice),
    .slot_target       (slot_target),
    .slot_row          (slot_row),
    .slot_action_write (slot_action_write),
    .slot_default_write(slot_default_write),
    .slot_hit_clear    (slot_hit_clear),
    .slot_taken        (slot_taken),
    .upd_data          (upd_data),
    .hit_row           (hit_row),
    .result            (core_result),
    .result_hits       (core_hits)
  );

  // Intake and broadcast
  logic [SLICES-1:0] req_valid;
  logic [SLICES-1:0][2:0] req_op;
  logic [SLICES-1:0][KEY_W-1:0] req_key;
  logic stage_lookup;
  logic stage_init;
  logic stage_action_write;
  logic stage_default_write;
  logic stage_hit_read;
  logic stage_hit_clear;
  logic [TAG_W-1:0] stage_tag;

  pcl_intake u_intake (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .key_valid          (key_valid),
    .key_data           (key_data),
    .key_tag            (key_tag),
    .key_ready          (key_ready),
    .slot_request       (slot_request),
    .slot_slice_write   (slot_slice_write),
    .slot_slice         (slot_slice),
    .slot_target        (slot_target),
    .slot_row           (slot_row),
    .slot_action_write  (slot_action_write),
    .slot_default_write (slot_default_write),
    .slot_hit_clear     (slot_hit_clear),
    .slot_taken         (slot_taken),
    .initialising       (initialising),
    .req_valid          (req_valid),
    .req_op             (req_op),
    .req_key            (req_key),
    .stage_lookup       (stage_lookup),
    .stage_init         (stage_init),
    .stage_action_write (stage_action_write),
    .stage_default_write(stage_default_write),
    .stage_hit_read     (stage_hit_read),
    .stage_hit_clear    (stage_hit_clear),
    .stage_tag          (stage_tag)
  );

  // Slices
  logic [SLICES-1:0] rsp_valid;
  logic [SLICES-1:0] rsp_hit;
  logic [SLICES-1:0][PRIORITY_W-1:0] rsp_priority;
  logic [SLICES-1:0][RULE_ID_W-1:0] rsp_rule_id;

  pcl_slice u_slice0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .req_valid   (req_valid[0]),
    .req_op      (req_op[0]),
    .req_key     (req_key[0]),
    .upd_data    (upd_data),
    .rsp_valid   (rsp_valid[0]),
    .rsp_hit     (rsp_hit[0]),
    .rsp_priority(rsp_priority[0]),
    .rsp_rule_id (rsp_rule_id[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  pcl_slice u_slice1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .req_valid   (req_valid[1]),
    .req_op      (req_op[1]),
    .req_key     (req_key[1]),
    .upd_data    (upd_data),
    .rsp_valid   (rsp_valid[1]),
    .rsp_hit     (rsp_hit[1]),
    .rsp_priority(rsp_priority[1]),
    .rsp_rule_id (rsp_rule_id[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  pcl_slice u_slice2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .req_valid   (req_valid[2]),
    .req_op      (req_op[2]),
    .req_key     (req_key[2]),
    .upd_data    (upd_data),
    .rsp_valid   (rsp_valid[2]),
    .rsp_hit     (rsp_hit[2]),
    .rsp_priority(rsp_priority[2]),
    .rsp_rule_id (rsp_rule_id[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  pcl_slice u_slice3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .req_valid   (req_valid[3]),
    .req_op      (req_op[3]),
    .req_key     (req_key[3]),
    .upd_data    (upd_data),
    .rsp_valid   (rsp_valid[3]),
    .rsp_hit     (rsp_hit[3]),
    .rsp_priority(rsp_priority[3]),
    .rsp_rule_id (rsp_rule_id[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // Merge, action table and hit bitmap
  logic merge_valid;
  logic merge_hit;
  logic [RULE_ID_W-1:0] merge_rule_id;

  pcl_merge u_merge (
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_priority (rsp_priority),
    .rsp_rule_id  (rsp_rule_id),
    .merge_valid  (merge_valid),
    .merge_hit    (merge_hit),
    .merge_rule_id(merge_rule_id)
  );

  pcl_action_table u_action_table (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .stage_lookup       (stage_lookup),
    .stage_init         (stage_init),
    .stage_action_write (stage_action_write),
    .stage_default_write(stage_default_write),
    .stage_tag          (stage_tag),
    .merge_valid        (merge_valid),
    .merge_hit          (merge_hit),
    .merge_rule_id      (merge_rule_id),
    .write_data         (upd_data[4*ACTION_W-1:0]),
    .res_valid          (res_valid),
    .res_tag            (res_tag),
    .res_hit            (res_hit),
    .res_rule_id        (res_rule_id),
    .res_action         (res_action)
  );

  pcl_hit_bitmap u_hit_bitmap (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .stage_lookup   (stage_lookup),
    .stage_init     (stage_init),
    .stage_hit_read (stage_hit_read),
    .stage_hit_clear(stage_hit_clear),
    .stage_row      (stage_tag[5:0]),
    .merge_hit      (merge_hit),
    .merge_rule_id  (merge_rule_id),
    .hit_row        (hit_row)
  );

  // Leave the top's own chains to scan insertion
  assign scan_out[35:32] = 4'd0;

endmodule
