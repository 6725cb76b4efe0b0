// Sortie-PCL shared definitions

package pcl_pkg;

  // sizing
  parameter int TUPLE_TABLES = 3;
  localparam int SLICES = 4;
  localparam int ROWS = 256;

  // key layout
  localparam int KEY_W = 128;
  localparam int TAG_W = 16;
  localparam int KEY_VNI_LSB = 104;
  localparam int KEY_SRC_LSB = 72;
  localparam int KEY_DST_LSB = 40;
  localparam int KEY_SPORT_LSB = 24;
  localparam int KEY_DPORT_LSB = 8;
  localparam int KEY_PROTO_LSB = 0;

  // rule identity
  localparam int RULE_ID_W = 12;
  localparam int PRIORITY_W = 16;
  localparam int ACTION_W = 64;

  // subtable and rule mask
  localparam int MASK_W = 16;
  localparam int MASK_SRC_LEN_LSB = 0;
  localparam int MASK_DST_LEN_LSB = 6;
  localparam int MASK_VNI_EN = 12;
  localparam int MASK_SPORT_EN = 13;
  localparam int MASK_DPORT_EN = 14;
  localparam int MASK_PROTO_EN = 15;

  // tuple word, 256x34
  localparam int WORD_W = 34;
  localparam int WORD_VALID = 33;
  localparam int WORD_PRIORITY_LSB = 17;
  localparam int WORD_RULE_ID_LSB = 5;

  // cut fields, shared by the root cut and the node
  localparam int CUT_FIELD_W = 3;
  localparam int CUT_OFFSET_W = 5;
  localparam int CUT_WIDTH_W = 4;
  localparam int CUT_BASE_LSB = 0;
  localparam int CUT0_FIELD_LSB = 8;
  localparam int CUT0_OFFSET_LSB = 11;
  localparam int CUT0_WIDTH_LSB = 16;
  localparam int CUT1_FIELD_LSB = 20;
  localparam int CUT1_OFFSET_LSB = 23;
  localparam int CUT1_WIDTH_LSB = 28;
  localparam int CUT_W = 32;

  // cut field codes
  localparam logic [2:0] FIELD_VNI = 3'd0;
  localparam logic [2:0] FIELD_SRC = 3'd1;
  localparam logic [2:0] FIELD_DST = 3'd2;
  localparam logic [2:0] FIELD_SPORT = 3'd3;
  localparam logic [2:0] FIELD_DPORT = 3'd4;
  localparam logic [2:0] FIELD_PROTO = 3'd5;

  // node word, 256x64
  localparam int NODE_W = 64;
  localparam int NODE_VNI_LSB = 32;
  localparam int NODE_VNI_EN = 56;
  localparam int NODE_VALID = 63;

  // range rule, 192 bits, two to a leaf bucket
  localparam int RANGE_W = 192;
  localparam int BUCKET_W = 384;
  localparam int RANGE_VALID = 191;
  localparam int RANGE_PRIORITY_LSB = 175;
  localparam int RANGE_RULE_ID_LSB = 163;
  localparam int RANGE_SRC_LSB = 131;
  localparam int RANGE_SRC_LEN_LSB = 125;
  localparam int RANGE_DST_LSB = 93;
  localparam int RANGE_DST_LEN_LSB = 87;
  localparam int RANGE_SPORT_LO_LSB = 71;
  localparam int RANGE_SPORT_HI_LSB = 55;
  localparam int RANGE_DPORT_LO_LSB = 39;
  localparam int RANGE_DPORT_HI_LSB = 23;
  localparam int RANGE_PROTO_LSB = 15;
  localparam int RANGE_PROTO_ANY = 14;

  // slice request kinds on req_op
  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_INIT = 3'd3;

  // slice write targets in req_key[11:8]; 0 to 3 name a tuple subtable
  localparam logic [3:0] TARGET_NODE = 4'd4;
  localparam logic [3:0] TARGET_LEAF = 4'd5;
  localparam logic [3:0] TARGET_MASK = 4'd6;
  localparam logic [3:0] TARGET_ROOT = 4'd7;

  // upd_data bus
  localparam int UPD_W = 384;

  // AHB-Lite commands, CMD[3:0]
  localparam logic [3:0] CMD_INSERT = 4'h1;
  localparam logic [3:0] CMD_TUPLE_WRITE = 4'h2;
  localparam logic [3:0] CMD_TUPLE_DELETE = 4'h3;
  localparam logic [3:0] CMD_LEAF_WRITE = 4'h4;
  localparam logic [3:0] CMD_NODE_WRITE = 4'h5;
  localparam logic [3:0] CMD_MASK_WRITE = 4'h6;
  localparam logic [3:0] CMD_ROOT_WRITE = 4'h7;
  localparam logic [3:0] CMD_ACTION_WRITE = 4'h8;
  localparam logic [3:0] CMD_DEFAULT_WRITE = 4'h9;
  localparam logic [3:0] CMD_HIT_READ_CLEAR = 4'hA;

  // command error codes, RESULT[1:0]
  localparam logic [1:0] ERR_NONE = 2'd0;
  localparam logic [1:0] ERR_ILLEGAL = 2'd1;
  localparam logic [1:0] ERR_OCCUPIED = 2'd2;
  localparam logic [1:0] ERR_CORE_RESET = 2'd3;

  // register map, byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_RESULT = 12'h00C;
  localparam logic [11:0] ADDR_HITS_LO = 12'h010;
  localparam logic [11:0] ADDR_HITS_HI = 12'h014;
  localparam logic [11:0] ADDR_KEY0 = 12'h020;
  localparam logic [11:0] ADDR_RULE = 12'h030;
  localparam logic [11:0] ADDR_MASK = 12'h034;
  localparam logic [11:0] ADDR_DATA0 = 12'h040;
  localparam int DATA_WORDS = 12;

  // identification word
  localparam logic [31:0] ID_VALUE = 32'h5043_4C00 | 32'(TUPLE_TABLES);

  // pipeline depth, key accepted to result
  localparam int LATENCY = 11;

  // cycles that initialisation spends, one row a cycle
  localparam int INIT_CYCLES = ROWS;

  // bits of the key that a mask keeps
  function automatic logic [KEY_W-1:0] mask_bits(input logic [MASK_W-1:0] mask);
    logic [5:0] src_len;
    logic [5:0] dst_len;
    logic [31:0] src_keep;
    logic [31:0] dst_keep;
    src_len = (mask[MASK_SRC_LEN_LSB +: 6] > 6'd32) ? 6'd32 : mask[MASK_SRC_LEN_LSB +: 6];
    dst_len = (mask[MASK_DST_LEN_LSB +: 6] > 6'd32) ? 6'd32 : mask[MASK_DST_LEN_LSB +: 6];
    for (int i = 0; i < 32; i++) begin
      src_keep[i] = (32 - i) <= int'(src_len);
      dst_keep[i] = (32 - i) <= int'(dst_len);
    end
    mask_bits = {{24{mask[MASK_VNI_EN]}}, src_keep, dst_keep, {16{mask[MASK_SPORT_EN]}}, {16{mask[MASK_DPORT_EN]}},
                 {8{mask[MASK_PROTO_EN]}}};
  endfunction

endpackage
