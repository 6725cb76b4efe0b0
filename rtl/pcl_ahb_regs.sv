// AHB-Lite register slave

module pcl_ahb_regs
  import pcl_pkg::*;
(
  input  logic                 fabric_clk,
  input  logic                 ahb_hresetn,
  input  logic                 scan_en,

  // AHB-Lite slave
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,

  // command toward the core
  input  logic                 core_down,
  input  logic                 command_complete,
  output logic                 command_pending,
  output logic                 command_cancel,
  input  logic [31:0]          core_result,
  input  logic [63:0]          core_hits,
  output logic [17:0]          staged_command,
  output logic [KEY_W-1:0]     staged_key,
  output logic [27:0]          staged_rule,
  output logic [MASK_W-1:0]    staged_mask,
  output logic [UPD_W-1:0]     staged_data
);

  // word addresses of the map
  localparam logic [4:0] WORD_ID = ADDR_ID[6:2];
  localparam logic [4:0] WORD_STATUS = ADDR_STATUS[6:2];
  localparam logic [4:0] WORD_CMD = ADDR_CMD[6:2];
  localparam logic [4:0] WORD_RESULT = ADDR_RESULT[6:2];
  localparam logic [4:0] WORD_HITS_LO = ADDR_HITS_LO[6:2];
  localparam logic [4:0] WORD_HITS_HI = ADDR_HITS_HI[6:2];
  localparam logic [4:0] WORD_KEY0 = ADDR_KEY0[6:2];
  localparam logic [4:0] WORD_RULE = ADDR_RULE[6:2];
  localparam logic [4:0] WORD_MASK = ADDR_MASK[6:2];
  localparam logic [4:0] WORD_DATA0 = ADDR_DATA0[6:2];
  localparam int KEY_WORDS = KEY_W / 32;
  localparam int CMD_W = 18;
  localparam int RULE_W = RULE_ID_W + PRIORITY_W;

  // STATUS bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_CORE_DOWN = 1;
  localparam int STATUS_RESET_SEEN = 2;

  // Take an address phase on HSEL, HREADY and a NONSEQ or SEQ transfer
  logic select;
  logic [4:0] word;
  assign select = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word = ahb_haddr[6:2];

  // Decode the register
  logic is_id;
  logic is_status;
  logic is_cmd;
  logic is_result;
  logic is_hits_lo;
  logic is_hits_hi;
  logic is_key;
  logic is_rule;
  logic is_mask;
  logic is_data;
  logic listed;

  assign is_id = word == WORD_ID;
  assign is_status = word == WORD_STATUS;
  assign is_cmd = word == WORD_CMD;
  assign is_result = word == WORD_RESULT;
  assign is_hits_lo = word == WORD_HITS_LO;
  assign is_hits_hi = word == WORD_HITS_HI;
  assign is_key = (word >= WORD_KEY0) & (word < WORD_KEY0 + 5'(KEY_WORDS));
  assign is_rule = word == WORD_RULE;
  assign is_mask = word == WORD_MASK;
  assign is_data = (word >= WORD_DATA0) & (word < WORD_DATA0 + 5'(DATA_WORDS));
  assign listed = (ahb_haddr[11:7] == 5'd0) &
                  (is_id | is_status | is_cmd | is_result | is_hits_lo | is_hits_hi | is_key | is_rule |
                   is_mask | is_data);

  // Data phase of an accepted write
  logic write_phase;
  logic [4:0] write_word;
  logic status_write;
  logic cmd_write;

  assign status_write = write_phase & (write_word == WORD_STATUS);
  assign cmd_write = write_phase & (write_word == WORD_CMD);

  // Command state
  logic busy;
  logic reset_seen;
  logic busy_next;
  logic reset_seen_next;
  logic busy_now;

  assign command_cancel = busy & core_down;
  assign busy_next = cmd_write | (busy & ~command_complete & ~command_cancel);
  assign reset_seen_next = core_down | (reset_seen & ~(status_write & ahb_hwdata[STATUS_RESET_SEEN]));
  assign command_pending = busy;

  // Count a CMD write still in its data phase as busy
  assign busy_now = busy | cmd_write;

  // Refuse what the map forbids with the two-cycle ERROR response
  logic malformed;
  logic read_only;
  logic staging;
  logic error;

  assign malformed = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~listed;
  assign read_only = is_id | is_result | is_hits_lo | is_hits_hi;
  assign staging = is_cmd | is_key | is_rule | is_mask | is_data;
  assign error = malformed | (ahb_hwrite & (read_only | (staging & busy_now) | (is_cmd & core_down)));

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      write_phase <= 1'b0;
      write_word <= '0;
    end else begin
      write_phase <= select & ahb_hwrite & ~error;
      write_word <= word;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (select & error) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

  // Track busy and the sticky core reset
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      busy <= 1'b0;
      reset_seen <= 1'b0;
    end else begin
      busy <= busy_next;
      reset_seen <= reset_seen_next;
    end
  end

  // Store CMD, and remember whether it was written since the fabric reset
  logic [CMD_W-1:0] command;
  logic command_written;
  logic command_clk;

  pcl_clock_gate u_command_gate (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .enable   (cmd_write),
    .scan_en  (scan_en),
    .gated_clk(command_clk)
  );

  // Leave the command itself unreset, so that a reset cannot change it while the core captures it
  always_ff @(posedge command_clk) begin
    command <= ahb_hwdata[CMD_W-1:0];
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      command_written <= 1'b0;
    end else if (cmd_write) begin
      command_written <= 1'b1;
    end
  end

  // Store the staging registers, one clock gate each
  logic [KEY_WORDS-1:0][31:0] key_words;
  logic [RULE_W-1:0] rule;
  logic [MASK_W-1:0] mask;
  logic [DATA_WORDS-1:0][31:0] data_words;

  for (genvar i = 0; i < KEY_WORDS; i++) begin : g_key
    logic key_clk;
    logic key_load;
    assign key_load = write_phase & (write_word == WORD_KEY0 + 5'(i));

    pcl_clock_gate u_gate (
      .clk      (fabric_clk),
      .rst_n    (1'b1),
      .enable   (key_load),
      .scan_en  (scan_en),
      .gated_clk(key_clk)
    );

    logic [31:0] value;

    always_ff @(posedge key_clk) begin
      value <= ahb_hwdata;
    end

    assign key_words[i] = value;
  end

  for (genvar i = 0; i < DATA_WORDS; i++) begin : g_data
    logic data_clk;
    logic data_load;
    assign data_load = write_phase & (write_word == WORD_DATA0 + 5'(i));

    pcl_clock_gate u_gate (
      .clk      (fabric_clk),
      .rst_n    (1'b1),
      .enable   (data_load),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    logic [31:0] value;

    always_ff @(posedge data_clk) begin
      value <= ahb_hwdata;
    end

    assign data_words[i] = value;
  end

  logic rule_clk;
  logic rule_load;
  logic mask_clk;
  logic mask_load;
  assign rule_load = write_phase & (write_word == WORD_RULE);
  assign mask_load = write_phase & (write_word == WORD_MASK);

  pcl_clock_gate u_rule_gate (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .enable   (rule_load),
    .scan_en  (scan_en),
    .gated_clk(rule_clk)
  );

  always_ff @(posedge rule_clk) begin
    rule <= ahb_hwdata[RULE_W-1:0];
  end

  pcl_clock_gate u_mask_gate (
    .clk      (fabric_clk),
    .rst_n    (1'b1),
    .enable   (mask_load),
    .scan_en  (scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask <= ahb_hwdata[MASK_W-1:0];
  end

  assign staged_command = command;
  assign staged_key = key_words;
  assign staged_rule = rule;
  assign staged_mask = mask;
  assign staged_data = data_words;

  // Capture the core's result on the synchronised acknowledge, or error code 3 when the core goes down
  logic [31:0] result;
  logic [63:0] hits;
  logic result_clk;
  logic result_load;
  logic hits_clk;
  logic hits_load;

  assign result_load = command_cancel | command_complete;
  assign hits_load = command_complete & ~command_cancel & (command[3:0] == CMD_HIT_READ_CLEAR);

  pcl_clock_gate u_result_gate (
    .clk      (fabric_clk),
    .rst_n    (ahb_hresetn),
    .enable   (result_load),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!ahb_hresetn) begin
      result <= '0;
    end else if (command_cancel) begin
      result <= {30'd0, ERR_CORE_RESET};
    end else begin
      result <= core_result;
    end
  end

  pcl_clock_gate u_hits_gate (
    .clk      (fabric_clk),
    .rst_n    (ahb_hresetn),
    .enable   (hits_load),
    .scan_en  (scan_en),
    .gated_clk(hits_clk)
  );

  always_ff @(posedge hits_clk) begin
    if (!ahb_hresetn) begin
      hits <= '0;
    end else begin
      hits <= core_hits;
    end
  end

  // Read the register, taking a write in its data phase into account
  logic [31:0] stored_value;
  logic [31:0] writable;
  logic forward;
  logic [31:0] read_value;

  always_comb begin
    stored_value = '0;
    if (is_id) begin
      stored_value = ID_VALUE;
    end
    if (is_status) begin
      stored_value[STATUS_BUSY] = busy_next;
      stored_value[STATUS_CORE_DOWN] = core_down;
      stored_value[STATUS_RESET_SEEN] = reset_seen_next;
    end
    if (is_cmd & command_written) begin
      stored_value[CMD_W-1:0] = command;
    end
    if (is_result) begin
      stored_value = result;
    end
    if (is_hits_lo) begin
      stored_value = hits[31:0];
    end
    if (is_hits_hi) begin
      stored_value = hits[63:32];
    end
    if (is_key) begin
      stored_value = key_words[word[1:0]];
    end
    if (is_rule) begin
      stored_value[RULE_W-1:0] = rule;
    end
    if (is_mask) begin
      stored_value[MASK_W-1:0] = mask;
    end
    for (int i = 0; i < DATA_WORDS; i++) begin
      if (word == WORD_DATA0 + 5'(i)) begin
        stored_value = data_words[i];
      end
    end
  end

  always_comb begin
    writable = '1;
    if (is_cmd) begin
      writable = 32'((64'd1 << CMD_W) - 64'd1);
    end
    if (is_rule) begin
      writable = 32'((64'd1 << RULE_W) - 64'd1);
    end
    if (is_mask) begin
      writable = 32'((64'd1 << MASK_W) - 64'd1);
    end
  end

  assign forward = write_phase & (write_word == word) & ~is_status;
  assign read_value = forward ? (ahb_hwdata & writable) : stored_value;

  // Drive HRDATA from a register loaded in the address phase
  logic read_clk;
  logic read_load;
  assign read_load = select & ~ahb_hwrite & ~error;

  pcl_clock_gate u_read_gate (
    .clk      (fabric_clk),
    .rst_n    (ahb_hresetn),
    .enable   (read_load),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
