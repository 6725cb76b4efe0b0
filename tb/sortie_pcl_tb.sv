// Sortie-PCL top-level testbench

`timescale 1ns/1ps

module sortie_pcl_tb;

  // contract figures
  localparam int LATENCY = 11;
  localparam int RESET_ACTS = 3;
  localparam int INIT_FIRST = 259;
  localparam int INIT_LAST = 262;
  localparam int HIT_CLEAR_SLOTS = 2;

  // plan steps
  localparam int STEP_END = 0;
  localparam int STEP_CASE = 1;
  localparam int STEP_LOAD = 2;
  localparam int STEP_KEYS = 3;
  localparam int STEP_PASS = 4;
  localparam int STEP_CMD = 5;
  localparam int STEP_STOP = 6;
  localparam int STEP_CORE_RESET = 7;
  localparam int STEP_FABRIC_RESET = 8;
  localparam int STEP_AHB = 9;
  localparam int STEP_SCAN = 11;

  localparam logic [7:0] KEYS_CYCLE = 8'h01;
  localparam logic [7:0] KEYS_MEASURE = 8'h02;
  localparam logic [7:0] KEYS_SWITCH_SLOT = 8'h04;
  localparam logic [7:0] KEYS_SWITCH_RESET = 8'h08;

  localparam logic [7:0] CMD_SLOT = 8'h01;
  localparam logic [7:0] CMD_BUSY = 8'h02;
  localparam logic [7:0] CMD_HITS = 8'h04;
  localparam logic [7:0] CMD_PROBE = 8'h08;
  localparam logic [7:0] CMD_STALL = 8'h10;

  localparam logic [7:0] CORE_PENDING = 8'h01;

  localparam logic [7:0] FABRIC_PENDING = 8'h01;
  localparam logic [7:0] FABRIC_FIRST_CMD = 8'h02;
  localparam logic [7:0] FABRIC_FIRST_AHB = 8'h04;
  localparam logic [7:0] FABRIC_IN_ERROR = 8'h08;
  localparam logic [7:0] FABRIC_EARLY = 8'h10;

  localparam int AHB_XFER = 1;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_RESULT = 12'h00C;
  localparam logic [11:0] ADDR_HITS_LO = 12'h010;
  localparam logic [11:0] ADDR_HITS_HI = 12'h014;

  localparam logic [3:0] OP_HIT_READ_CLEAR = 4'hA;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic [127:0] key_data = '0;
  logic [15:0]  key_tag = '0;
  logic         key_ready;
  logic         res_valid;
  logic [15:0]  res_tag;
  logic         res_hit;
  logic [11:0]  res_rule_id;
  logic [63:0]  res_action;
  logic         fabric_clk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  // stand in for another slave that holds the bus
  logic other_stall = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~other_stall;

  sortie_pcl dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_tag      (key_tag),
    .key_ready    (key_ready),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_hit      (res_hit),
    .res_rule_id  (res_rule_id),
    .res_action   (res_action),
    .fabric_clk   (fabric_clk),
    .ahb_hresetn  (ahb_hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case files
  logic [255:0] plan_mem [0:2047];
  logic [255:0] cmd_mem [0:4095];
  logic [39:0]  stage_mem [0:16383];
  logic [319:0] key_mem [0:16383];
  logic [159:0] ahb_mem [0:1023];

  string test_name;
  string case_name = "start";
  real period_ns = 0.943;
  int fails = 0;
  bit verbose = 1'b0;
  int max_fails = 8;

  // report a mismatch and stop after a few
  task automatic fail(input string message);
    fails++;
    $display("BENCH FAIL [%s] t=%0.3f ns: %s", case_name, $realtime, message);
    if (fails >= max_fails) begin
      $display("BENCH FAIL stopping after %0d failures", fails);
      $finish;
    end
  endtask

  // clocks
  int core_high_ps;
  int core_low_ps;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    forever begin
      #(real'(core_low_ps) / 1000.0) core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #1.25 fabric_clk = 1'b1;
      #1.25 fabric_clk = 1'b0;
    end
  end

  int unsigned core_edge = 0;
  always @(posedge core_clk) core_edge <= core_edge + 1;

  // core side

  typedef enum int {CORE_FALL, CORE_RESET, CORE_INIT, CORE_RUN} core_state_t;
  core_state_t core_state = CORE_FALL;
  bit powerup = 1'b1;
  int unsigned fall_edge = 0;
  int unsigned rise_edge = 0;
  bit rise_seen = 1'b0;
  bit core_rst_request = 1'b0;
  bit core_rst_hold_ext = 1'b0;
  int core_rst_hold = 30;
  int reset_acts = 0;
  int init_cycles = 0;

  typedef struct {
    int unsigned edge_n;
    logic [15:0] tag;
    logic hit;
    logic [11:0] rule_id;
    logic [63:0] action;
    int index;
  } expect_t;
  expect_t expect_q[$];

  // results logged instead of compared, for runs whose outcome has more than one legal order
  typedef struct {
    int unsigned edge_n;
    int index;
    logic hit;
    logic [11:0] rule_id;
    logic [63:0] action;
  } seen_t;
  seen_t seen_q[$];
  bit loose = 1'b0;

  logic [63:0] shadow [0:63];
  int slot_allow = 0;
  int slot_optional = 0;
  int slots = 0;
  int hrc_row = -1;
  bit hrc_taken = 1'b0;
  logic [63:0] hrc_snapshot;
  int unsigned hrc_edge = 0;
  bit hrc_clear_due = 1'b0;

  // traffic
  bit traffic_on = 1'b0;
  int traffic_first = 0;
  int traffic_count = 0;
  logic [7:0] traffic_flags = '0;
  bit traffic_request = 1'b0;
  int request_first;
  int request_count;
  logic [7:0] request_flags;
  bit stop_request = 1'b0;
  int traffic_pos = 0;
  int traffic_sent = 0;
  int accepted = 0;
  int gap_left = 0;
  bit gap_loaded = 1'b0;
  bit key_pending = 1'b0;
  int key_index = 0;
  bit epoch_after = 1'b0;
  int lost_keys = 0;

  // figures
  int latency_max = 0;
  int unsigned measure_first = 0;
  int unsigned measure_last = 0;
  int measure_count = 0;
  real measure_start_ns = 0.0;
  real measure_end_ns = 0.0;

  logic ready_seen = 1'b0;
  logic [15:0] last_tag = '0;
  logic last_hit = 1'b0;
  logic [11:0] last_rule_id = '0;
  logic [63:0] last_action = '0;

  function automatic logic [79:0] key_expect(input int index, input bit after);
    return after ? key_mem[index][79:0] : key_mem[index][159:80];
  endfunction

  // take a slot seen at edge n
  task automatic take_slot(input int unsigned n);
    slots++;
    if (verbose) $display("%0.3f ns  update slot at edge %0d", $realtime, n);
    if (slot_allow > 0) begin
      slot_allow--;
    end else if (slot_optional > 0) begin
      slot_optional--;
    end else begin
      fail($sformatf("key_ready low at edge %0d outside reset, initialisation and update slots", n));
    end
    if (traffic_flags & KEYS_SWITCH_SLOT) epoch_after = 1'b1;
    if (hrc_row >= 0 && !hrc_taken) begin
      hrc_snapshot = shadow[hrc_row];
      shadow[hrc_row] = '0;
      hrc_taken = 1'b1;
      hrc_edge = n;
      hrc_clear_due = HIT_CLEAR_SLOTS > 1;
    end
  endtask

  // record a key taken at edge n
  task automatic take_key(input int unsigned n);
    logic [79:0] expected;
    expect_t entry;
    key_pending = 1'b0;
    if (core_state == CORE_FALL) begin
      lost_keys++;
    end else begin
      expected = key_expect(key_index, epoch_after);
      entry.edge_n = n;
      entry.tag = key_tag;
      entry.hit = expected[76];
      entry.rule_id = expected[75:64];
      entry.action = expected[63:0];
      entry.index = key_index;
      expect_q.push_back(entry);
      if (entry.hit) shadow[entry.rule_id[11:6]][entry.rule_id[5:0]] = 1'b1;
      accepted++;
      if (traffic_flags & KEYS_MEASURE) begin
        if (measure_count == 0) begin
          measure_first = n;
          measure_start_ns = $realtime;
        end
        measure_last = n;
        measure_end_ns = $realtime;
        measure_count++;
      end
    end
  endtask

  // clear what a core reset loses
  task automatic reset_acts_now();
    expect_q.delete();
    for (int r = 0; r < 64; r++) shadow[r] = '0;
    slot_allow = 0;
    slot_optional = 0;
    hrc_taken = 1'b1;
    hrc_clear_due = 1'b0;
    if (traffic_flags & KEYS_SWITCH_RESET) epoch_after = 1'b1;
    reset_acts++;
  endtask

  // compare a presented result with the oldest key in flight
  task automatic check_result(input int unsigned n);
    expect_t head;
    if (expect_q.size() == 0) begin
      fail($sformatf("res_valid at edge %0d with no key in flight (tag %h)", n, res_tag));
      return;
    end
    head = expect_q.pop_front();
    if (n - head.edge_n != LATENCY) begin
      fail($sformatf("result of key %0d (tag %h) at edge %0d, %0d edges after acceptance, expected %0d",
                     head.index, head.tag, n, n - head.edge_n, LATENCY));
    end
    if (n - head.edge_n > latency_max) latency_max = n - head.edge_n;
    if (loose) begin
      seen_t seen;
      seen.edge_n = head.edge_n;
      seen.index = head.index;
      seen.hit = res_hit;
      seen.rule_id = res_rule_id;
      seen.action = res_action;
      seen_q.push_back(seen);
      if (res_tag !== head.tag) fail($sformatf("key %0d: tag %h, expected %h", head.index, res_tag, head.tag));
      return;
    end
    if (res_tag !== head.tag || res_hit !== head.hit || res_rule_id !== head.rule_id ||
        res_action !== head.action) begin
      fail($sformatf("key %0d at edge %0d: tag %h hit %b rule %0d action %h, expected tag %h hit %b rule %0d action %h",
                     head.index, n, res_tag, res_hit, res_rule_id, res_action, head.tag, head.hit,
                     head.rule_id, head.action));
    end
  endtask

  // pick the key presented at the upcoming edge
  task automatic drive_key();
    if (key_pending) return;
    if (traffic_request) begin
      traffic_first = request_first;
      traffic_count = request_count;
      traffic_flags = request_flags;
      traffic_on = request_count > 0;
      traffic_pos = 0;
      traffic_sent = 0;
      accepted = 0;
      gap_loaded = 1'b0;
      epoch_after = 1'b0;
      traffic_request = 1'b0;
    end
    if (stop_request) begin
      traffic_on = 1'b0;
      stop_request = 1'b0;
    end
    if (traffic_on && !(traffic_flags & KEYS_CYCLE) && traffic_sent >= traffic_count) traffic_on = 1'b0;
    if (!traffic_on) begin
      key_valid <= 1'b0;
      return;
    end
    key_index = traffic_first + traffic_pos;
    if (!gap_loaded) begin
      gap_left = int'(key_mem[key_index][319:312]);
      gap_loaded = 1'b1;
    end
    if (gap_left > 0) begin
      gap_left--;
      key_valid <= 1'b0;
      return;
    end
    key_valid <= 1'b1;
    key_data <= key_mem[key_index][295:168];
    key_tag <= key_mem[key_index][311:296];
    key_pending = 1'b1;
    gap_loaded = 1'b0;
    traffic_sent++;
    traffic_pos = (traffic_pos + 1 == traffic_count) ? 0 : traffic_pos + 1;
  endtask

  // check the result outputs of one cycle
  task automatic check_outputs(input int unsigned n, input bit in_reset);
    if (in_reset) begin
      if (key_ready !== 1'b0) fail($sformatf("key_ready %b after edge %0d while the core is down", key_ready, n));
      if (res_valid !== 1'b0) fail($sformatf("res_valid %b after edge %0d while the core is down", res_valid, n));
    end
    if (res_valid === 1'b1 && !in_reset) begin
      check_result(n);
    end else if (res_valid !== 1'b0 && !in_reset) begin
      fail($sformatf("res_valid is %b after edge %0d", res_valid, n));
    end else if (res_tag !== last_tag || res_hit !== last_hit || res_rule_id !== last_rule_id ||
                 res_action !== last_action) begin
      fail($sformatf("result outputs changed without res_valid after edge %0d: tag %h hit %b rule %0d action %h",
                     n, res_tag, res_hit, res_rule_id, res_action));
    end
    last_tag = res_tag;
    last_hit = res_hit;
    last_rule_id = res_rule_id;
    last_action = res_action;
    while (expect_q.size() > 0 && expect_q[0].edge_n + LATENCY < n) begin
      fail($sformatf("no result for key %0d (tag %h) accepted at edge %0d", expect_q[0].index, expect_q[0].tag,
                     expect_q[0].edge_n));
      void'(expect_q.pop_front());
    end
  endtask

  // one core cycle, half a period after edge n
  task automatic core_cycle();
    int unsigned n;
    bit taken;
    bit slot;
    bit down;
    n = core_edge;
    taken = key_valid && ready_seen;
    slot = !ready_seen && (core_state == CORE_RUN || core_state == CORE_FALL);

    if (!powerup) begin
      if (taken) take_key(n);
      if (hrc_clear_due && n == hrc_edge + 1) begin
        if (!slot) fail($sformatf("read-and-clear slot at edge %0d is not followed by its clear slot", hrc_edge));
        hrc_clear_due = 1'b0;
      end
      if (slot) take_slot(n);
    end else if (taken) begin
      key_pending = 1'b0;
    end

    // let the reset act three edges after the pin falls
    if (core_state == CORE_FALL && n == fall_edge + RESET_ACTS) begin
      reset_acts_now();
      powerup = 1'b0;
      core_state = rise_seen ? CORE_INIT : CORE_RESET;
      last_tag = '0;
      last_hit = 1'b0;
      last_rule_id = '0;
      last_action = '0;
    end

    if (core_state == CORE_INIT && key_ready === 1'b1) begin
      init_cycles = int'(n + 1 - rise_edge);
      if (init_cycles < INIT_FIRST || init_cycles > INIT_LAST) begin
        fail($sformatf("first key can be taken %0d edges after core_rst_n rose, expected %0d to %0d",
                       init_cycles, INIT_FIRST, INIT_LAST));
      end
      core_state = CORE_RUN;
      $display("core ready at edge %0d, %0d edges after reset", n + 1, init_cycles);
    end

    down = core_state == CORE_RESET || core_state == CORE_INIT;
    if (!powerup) check_outputs(n, down);
    ready_seen = key_ready;

    // drive core_rst_n
    if (core_rst_request && core_rst_n) begin
      core_rst_n <= 1'b0;
      fall_edge = n;
      rise_seen = 1'b0;
      core_state = CORE_FALL;
      core_rst_request = 1'b0;
    end else if (!core_rst_n) begin
      if (core_rst_hold > 0) core_rst_hold--;
      if (core_rst_hold <= 0 && !core_rst_hold_ext) begin
        core_rst_n <= 1'b1;
        rise_edge = n;
        rise_seen = 1'b1;
        if (core_state == CORE_RESET) core_state = CORE_INIT;
      end
    end

    drive_key();
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      core_cycle();
    end
  end

  // fabric side

  typedef struct {
    bit write;
    bit sel;
    bit [1:0] trans;
    bit [2:0] size;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit exp_err;
    bit check;
    bit [31:0] exp_rdata;
    bit [31:0] mask;
    int stall;
    bit core_reset_at_data;
    bit fabric_reset_at_data;
    bit got_err;
    bit [31:0] rdata;
  } xfer_t;

  xfer_t xfers [0:127];
  int xfer_count = 0;
  bit ahb_active = 1'b0;
  bit fabric_live = 1'b0;
  logic hresetn_seen = 1'b1;
  bit aborted = 1'b0;

  always @(posedge fabric_clk) hresetn_seen <= ahb_hresetn;

  // check an idle bus on every cycle that no sequence owns
  always @(negedge fabric_clk) begin
    if (!hresetn_seen) fabric_live <= 1'b1;
    if (fabric_live && !ahb_active && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
      fail($sformatf("idle AHB response hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  function automatic xfer_t xfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                 input bit exp_err, input bit check, input logic [31:0] expected,
                                 input logic [31:0] mask);
    xfer_t x;
    x = '{default: '0};
    x.write = write;
    x.sel = 1'b1;
    x.trans = 2'd2;
    x.size = 3'd2;
    x.addr = addr;
    x.wdata = data;
    x.exp_err = exp_err;
    x.check = check;
    x.exp_rdata = expected;
    x.mask = mask;
    return x;
  endfunction

  task automatic add_write(input logic [11:0] addr, input logic [31:0] data, input bit exp_err);
    xfers[xfer_count] = xfer(1'b1, addr, data, exp_err, 1'b0, '0, '0);
    xfer_count++;
  endtask

  task automatic add_read(input logic [11:0] addr, input bit check, input logic [31:0] expected,
                          input logic [31:0] mask);
    xfers[xfer_count] = xfer(1'b0, addr, '0, 1'b0, check, expected, mask);
    xfer_count++;
  endtask

  // run the queued transfers back to back, each address phase in the data phase of the one before
  task automatic ahb_exec(input bit open_reset);
    int upcoming;
    int present;
    int data;
    bit second;
    int stall_left;
    bit taken;
    bit idle;
    upcoming = 0;
    present = -1;
    data = -1;
    second = 1'b0;
    stall_left = 0;
    aborted = 1'b0;
    ahb_active = 1'b1;
    forever begin
      @(negedge fabric_clk);
      if (open_reset) begin
        ahb_hresetn = 1'b1;
        open_reset = 1'b0;
      end

      // write data and resets tied to the data phase under way
      idle = data < 0;
      if (data >= 0 && xfers[data].write) ahb_hwdata = xfers[data].wdata;
      if (data >= 0 && !second && xfers[data].core_reset_at_data) core_rst_request = 1'b1;
      if (data >= 0 && !second && xfers[data].fabric_reset_at_data) begin
        ahb_hresetn = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'd0;
        aborted = 1'b1;
        break;
      end

      // response of the data phase
      if (data >= 0) begin
        if (!second) begin
          if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
            xfers[data].got_err = 1'b0;
            xfers[data].rdata = ahb_hrdata;
            if (verbose) begin
              $display("%0.3f ns  AHB %s %h %h OKAY", $realtime, xfers[data].write ? "write" : "read ",
                       xfers[data].addr, xfers[data].write ? xfers[data].wdata : ahb_hrdata);
            end
            if (xfers[data].exp_err) begin
              fail($sformatf("%s of %h got OKAY, expected ERROR", xfers[data].write ? "write" : "read",
                             xfers[data].addr));
            end else if (!xfers[data].write && xfers[data].check &&
                         ((ahb_hrdata & xfers[data].mask) !== xfers[data].exp_rdata)) begin
              fail($sformatf("read of %h gave %h, expected %h under mask %h", xfers[data].addr, ahb_hrdata,
                             xfers[data].exp_rdata, xfers[data].mask));
            end
            data = -1;
          end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
            if (!xfers[data].exp_err) begin
              fail($sformatf("%s of %h got ERROR, expected OKAY", xfers[data].write ? "write" : "read",
                             xfers[data].addr));
            end
            xfers[data].got_err = 1'b1;
            second = 1'b1;
            if (verbose) begin
              $display("%0.3f ns  AHB %s %h ERROR", $realtime, xfers[data].write ? "write" : "read ", xfers[data].addr);
            end
          end else begin
            fail($sformatf("%s of %h: hreadyout %b hresp %b is no zero-wait OKAY and no ERROR",
                           xfers[data].write ? "write" : "read", xfers[data].addr, ahb_hreadyout, ahb_hresp));
            data = -1;
          end
        end else begin
          if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)) begin
            fail($sformatf("second ERROR cycle of %h: hreadyout %b hresp %b", xfers[data].addr, ahb_hreadyout,
                           ahb_hresp));
          end
          second = 1'b0;
          data = -1;
        end
      end else if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
        fail($sformatf("AHB response hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout,
                       ahb_hresp));
      end

      // leave on a cycle with no transfer, so the idle monitor takes over cleanly
      if (idle && present < 0 && upcoming >= xfer_count) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'd0;
        break;
      end

      // address phase for the upcoming edge
      if (present < 0 && upcoming < xfer_count) begin
        present = upcoming;
        upcoming++;
        stall_left = xfers[present].stall;
      end
      if (present >= 0) begin
        ahb_hsel = xfers[present].sel;
        ahb_haddr = xfers[present].addr;
        ahb_htrans = xfers[present].trans;
        ahb_hwrite = xfers[present].write;
        ahb_hsize = xfers[present].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'd0;
      end
      other_stall = present >= 0 && data < 0 && stall_left > 0;
      if (other_stall) stall_left--;
      taken = present >= 0 && !other_stall && ahb_hreadyout === 1'b1;
      if (taken) begin
        if (xfers[present].sel && xfers[present].trans[1]) data = present;
        present = -1;
      end
    end
    other_stall = 1'b0;
    ahb_active = 1'b0;
  endtask

  // run AHB records from the case file
  task automatic ahb_records(input int first, input int count, input bit open_reset);
    xfer_count = 0;
    for (int i = first; i < first + count; i++) begin
      logic [159:0] r;
      xfer_t x;
      r = ahb_mem[i];
      if (int'(r[159:152]) != AHB_XFER) fail($sformatf("unknown AHB record %0d", i));
      x = '{default: '0};
      x.write = r[144];
      x.exp_err = r[145];
      x.check = r[146];
      x.sel = r[147];
      x.trans = r[141:140];
      x.size = r[138:136];
      x.stall = int'(r[135:128]);
      x.addr = r[123:112];
      x.wdata = r[111:80];
      x.exp_rdata = r[79:48];
      x.mask = r[47:16];
      if (xfer_count == $size(xfers)) begin
        fail("AHB block longer than the transfer buffer");
        break;
      end
      xfers[xfer_count] = x;
      xfer_count++;
    end
    ahb_exec(open_reset);
    xfer_count = 0;
  endtask

  // read a register until it shows a value
  task automatic poll(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                      input int tries);
    for (int i = 0; i < tries; i++) begin
      xfer_count = 0;
      add_read(addr, 1'b0, '0, '0);
      ahb_exec(1'b0);
      if ((xfers[0].rdata & mask) == expected) return;
    end
    fail($sformatf("register %h never showed %h under mask %h", addr, expected, mask));
  endtask

  // commands

  function automatic logic [11:0] staging_addr(input int j);
    if (j < 4) return 12'h020 + 12'(4 * j);
    if (j == 4) return 12'h030;
    if (j == 5) return 12'h034;
    return 12'h040 + 12'(4 * (j - 6));
  endfunction

  function automatic int command_slots(input logic [31:0] word);
    return word[3:0] == OP_HIT_READ_CLEAR ? HIT_CLEAR_SLOTS : 1;
  endfunction

  // stage a command, write CMD, and look at busy and the busy errors
  task automatic cmd_issue(input int i, input bit open_reset, input bit drop_core, input bit drop_fabric);
    logic [255:0] r;
    logic [7:0] flags;
    int probe;
    int first;
    int count;
    logic [31:0] word;
    logic [31:0] probe_value;
    r = cmd_mem[i];
    flags = r[255:248];
    probe = int'(r[247:240]);
    first = int'(r[239:216]);
    count = int'(r[215:208]);
    word = r[207:176];
    probe_value = r[79:48];

    if (count > 0) begin
      if (open_reset) fail($sformatf("command %0d needs staging writes but must be the first transfer", i));
      xfer_count = 0;
      for (int k = first; k < first + count; k++) begin
        add_write(staging_addr(int'(stage_mem[k][39:32])), stage_mem[k][31:0], 1'b0);
      end
      ahb_exec(1'b0);
    end

    // A command that a core reset drops may still take its slot before the reset acts.
    if (drop_core) slot_optional += command_slots(word);
    else if (flags & CMD_SLOT) slot_allow += command_slots(word);
    if (word[3:0] == OP_HIT_READ_CLEAR) begin
      hrc_row = int'(word[13:8]);
      hrc_taken = 1'b0;
    end
    xfer_count = 0;
    add_write(ADDR_CMD, word, 1'b0);
    if (flags & CMD_STALL) xfers[0].stall = 3;
    xfers[0].core_reset_at_data = drop_core;
    xfers[0].fabric_reset_at_data = drop_fabric;
    if (!drop_core && !drop_fabric) begin
      add_read(ADDR_STATUS, (flags & CMD_BUSY) != 0, 32'h1, 32'hFFFF_FFFB);
      if (flags & CMD_PROBE) begin
        if (probe >= 18) begin
          add_write(ADDR_CMD, word ^ 32'h0000_0F00, 1'b1);
          add_read(ADDR_CMD, 1'b1, word, 32'hFFFF_FFFF);
        end else begin
          add_write(staging_addr(probe), ~probe_value, 1'b1);
          add_read(staging_addr(probe), 1'b1, probe_value, 32'hFFFF_FFFF);
        end
      end
    end
    ahb_exec(open_reset);
  endtask

  // wait for a command to finish and check what it reports
  task automatic cmd_finish(input int i, input bit dropped);
    logic [255:0] r;
    logic [7:0] flags;
    logic [31:0] status;
    int tries;
    r = cmd_mem[i];
    flags = r[255:248];
    tries = 0;
    forever begin
      xfer_count = 0;
      add_read(ADDR_STATUS, 1'b0, '0, '0);
      ahb_exec(1'b0);
      status = xfers[0].rdata;
      if (status[31:3] != 0) fail($sformatf("STATUS reads %h", status));
      if (!dropped && status[1]) fail($sformatf("STATUS.core_down set during command %0d", i));
      if (!status[0]) break;
      tries++;
      if (tries > 400) begin
        fail($sformatf("command %0d never cleared STATUS.busy", i));
        break;
      end
    end
    if (!dropped && (flags & CMD_SLOT) && slot_allow != 0) begin
      fail($sformatf("command %0d (CMD %h) finished without its update slot", i, r[207:176]));
      slot_allow = 0;
    end
    xfer_count = 0;
    add_read(ADDR_RESULT, 1'b1, r[175:144], 32'hFFFF_FFFF);
    if ((flags & CMD_HITS) && !dropped) begin
      if (!hrc_taken) fail($sformatf("read-and-clear %0d finished before its slot", i));
      if (hrc_snapshot !== r[143:80]) begin
        fail($sformatf("model and testbench disagree on hit row %0d: %h and %h", hrc_row, r[143:80], hrc_snapshot));
      end
      add_read(ADDR_HITS_LO, 1'b1, r[111:80], 32'hFFFF_FFFF);
      add_read(ADDR_HITS_HI, 1'b1, r[143:112], 32'hFFFF_FFFF);
    end
    ahb_exec(1'b0);
    hrc_row = -1;
  endtask

  task automatic run_command(input int i);
    cmd_issue(i, 1'b0, 1'b0, 1'b0);
    cmd_finish(i, 1'b0);
  endtask

  // plan step tasks
  task automatic set_traffic(input int first, input int count, input logic [7:0] flags);
    request_first = first;
    request_count = count;
    request_flags = flags;
    traffic_request = 1'b1;
    for (int i = 0; i < 5000 && traffic_request; i++) @(negedge core_clk);
    if (traffic_request) fail("traffic switch never applied");
  endtask

  task automatic wait_pass(input int count);
    int target;
    int limit;
    target = accepted + (count > 0 ? count : traffic_count);
    limit = 40 * target + 4000;
    for (int i = 0; i < limit && accepted < target; i++) @(negedge core_clk);
    if (accepted < target) fail($sformatf("only %0d of %0d keys accepted", accepted, target));
  endtask

  task automatic stop_traffic();
    stop_request = 1'b1;
    for (int i = 0; i < 5000 && (stop_request || key_valid); i++) @(negedge core_clk);
    for (int i = 0; i < 100 && expect_q.size() > 0; i++) @(negedge core_clk);
    if (expect_q.size() > 0) fail($sformatf("%0d results never came", expect_q.size()));
  endtask

  task automatic core_ready_wait();
    for (int i = 0; i < 2000 && core_state != CORE_RUN; i++) @(negedge core_clk);
    if (core_state != CORE_RUN) fail("key_ready never rose after the core reset");
    poll(ADDR_STATUS, 32'h0, 32'h2, 100);
  endtask

  task automatic core_reset_step(input logic [7:0] flags, input int low, input int pending, input int during_first,
                                 input int during_count, input int after_first, input int after_count);
    int unsigned start;
    core_rst_hold = low;
    core_rst_hold_ext = during_count > 0 || (flags & CORE_PENDING) != 0;
    if (flags & CORE_PENDING) begin
      cmd_issue(pending, 1'b0, 1'b1, 1'b0);
    end else begin
      core_rst_request = 1'b1;
    end
    for (int i = 0; i < 100 && (core_state != CORE_RESET && core_state != CORE_INIT); i++) @(negedge core_clk);
    if (core_state != CORE_RESET && core_state != CORE_INIT) fail("core reset never acted");

    // give the fabric's synchronizer time to show core_down
    repeat (4) @(negedge fabric_clk);
    if (flags & CORE_PENDING) cmd_finish(pending, 1'b1);
    if (during_count > 0) ahb_records(during_first, during_count, 1'b0);
    core_rst_hold_ext = 1'b0;
    for (int i = 0; i < low + 10 && !core_rst_n; i++) @(negedge core_clk);
    if (after_count > 0) ahb_records(after_first, after_count, 1'b0);
    core_ready_wait();
  endtask

  task automatic fabric_reset_step(input logic [7:0] flags, input int low, input int pending, input int again,
                                   input int first, input int count);
    int spent;
    spent = 0;
    if (flags & FABRIC_PENDING) begin
      cmd_issue(pending, 1'b0, 1'b0, (flags & FABRIC_EARLY) != 0);
    end
    if (flags & FABRIC_IN_ERROR) begin
      // land the reset on the first cycle of an ERROR response
      ahb_active = 1'b1;
      @(negedge fabric_clk);
      ahb_hsel = 1'b1;
      ahb_haddr = ADDR_ID;
      ahb_htrans = 2'd2;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      ahb_hwdata = 32'hDEAD_0000;
      if (!(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)) begin
        fail($sformatf("write to ID: hreadyout %b hresp %b, expected the first ERROR cycle", ahb_hreadyout,
                       ahb_hresp));
      end
      ahb_hresetn = 1'b0;
      @(negedge fabric_clk);
      spent = 1;
      if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
        fail($sformatf("ERROR response survived a fabric reset: hreadyout %b hresp %b", ahb_hreadyout,
                       ahb_hresp));
      end
      ahb_active = 1'b0;
    end else if (!(aborted && (flags & FABRIC_EARLY))) begin
      @(negedge fabric_clk);
      ahb_hresetn = 1'b0;
    end
    if (flags & FABRIC_PENDING) begin
      slot_optional += slot_allow;
      slot_allow = 0;
    end

    // offer a write while the slave is in reset; it must not be taken
    if (low - spent >= 3) begin
      @(negedge fabric_clk);
      ahb_hsel = 1'b1;
      ahb_haddr = 12'h020;
      ahb_htrans = 2'd2;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      @(negedge fabric_clk);
      ahb_hwdata = 32'h0BAD_0BAD;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      spent += 2;
    end
    for (int i = spent + 1; i < low; i++) @(negedge fabric_clk);

    // open_reset with a transfer on the first edge that samples ahb_hresetn high
    if (flags & FABRIC_FIRST_CMD) begin
      cmd_issue(again, 1'b1, 1'b0, 1'b0);
      cmd_finish(again, 1'b0);
    end else if (flags & FABRIC_FIRST_AHB) begin
      ahb_records(first, count, 1'b1);
    end else begin
      @(negedge fabric_clk);
      ahb_hresetn = 1'b1;
    end
    slot_optional = 0;
  endtask

  function automatic string name_of(input logic [127:0] raw);
    string text;
    text = "";
    for (int i = 15; i >= 0; i--) begin
      if (raw[8 * i +: 8] != 0) text = {text, string'(raw[8 * i +: 8])};
    end
    return text;
  endfunction

  task automatic run_plan();
    for (int p = 0; p < 2048; p++) begin
      logic [255:0] r;
      int kind;
      logic [7:0] flags;
      int a, b, c, d, e, f;
      r = plan_mem[p];
      kind = int'(r[255:248]);
      flags = r[247:240];
      a = int'(r[239:224]);
      b = int'(r[223:208]);
      c = int'(r[207:192]);
      d = int'(r[191:176]);
      e = int'(r[175:160]);
      f = int'(r[159:144]);
      case (kind)
        STEP_END: return;
        STEP_CASE: begin
          case_name = name_of(r[127:0]);
          $display("CASE %s at %0.1f ns", case_name, $realtime);
        end
        STEP_LOAD: begin
          $display("loading %0d commands", b);
          for (int i = a; i < a + b; i++) run_command(i);
        end
        STEP_KEYS: set_traffic(a, b, flags);
        STEP_PASS: wait_pass(a);
        STEP_CMD: run_command(a);
        STEP_STOP: stop_traffic();
        STEP_CORE_RESET: core_reset_step(flags, a, b, c, d, e, f);
        STEP_FABRIC_RESET: fabric_reset_step(flags, a, b, c, d, e);
        STEP_AHB: ahb_records(a, b, 1'b0);
        STEP_SCAN: begin
          // let lookups in flight finish, since the SRAMs stop reading in scan mode
          for (int i = 0; i < 100 && (expect_q.size() > 0 || key_valid); i++) @(negedge core_clk);
          repeat (2) @(negedge core_clk);
          scan_mode = a[0];
        end
        default: fail($sformatf("unknown plan step %0d at %0d", kind, p));
      endcase
    end
  endtask

  // directed runs

  localparam logic [3:0] OP_INSERT = 4'h1;
  localparam logic [3:0] OP_TUPLE_DELETE = 4'h3;
  localparam logic [3:0] OP_LEAF_WRITE = 4'h4;
  localparam logic [3:0] OP_NODE_WRITE = 4'h5;
  localparam logic [3:0] OP_MASK_WRITE = 4'h6;
  localparam logic [3:0] OP_ROOT_WRITE = 4'h7;
  localparam logic [3:0] OP_ACTION_WRITE = 4'h8;
  localparam logic [3:0] OP_DEFAULT_WRITE = 4'h9;

  localparam logic [11:0] ADDR_KEY0 = 12'h020;
  localparam logic [11:0] ADDR_RULE = 12'h030;
  localparam logic [11:0] ADDR_MASK = 12'h034;
  localparam logic [11:0] ADDR_DATA0 = 12'h040;

  localparam logic [15:0] MASK_DPORT = 16'h4000;

  int tuple_tables = 3;
  logic [15:0] table_mask [0:3][0:3];
  bit occupied [0:3][0:3][0:255];
  logic [63:0] default_action = '0;

  real core_rise_ns = 0.0;
  real reset_phase_ns = 0.0;
  int unsigned reset_core_edge = 0;
  always @(posedge core_clk) core_rise_ns = $realtime;
  always @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      reset_phase_ns = $realtime - core_rise_ns;
      reset_core_edge = core_edge;
    end
  end

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic data);
    return (crc[15] ^ data) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
  endfunction

  function automatic logic [15:0] key_hash(input logic [127:0] masked);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 127; i >= 0; i--) crc = crc_step(crc, masked[i]);
    return crc;
  endfunction

  function automatic logic [15:0] text_hash(input logic [71:0] text);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 71; i >= 0; i--) crc = crc_step(crc, text[i]);
    return crc;
  endfunction

  function automatic logic [31:0] prefix_keep(input logic [5:0] length);
    return length >= 6'd32 ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF >> length);
  endfunction

  function automatic logic [127:0] mask_keep(input logic [15:0] mask);
    return {{24{mask[12]}}, prefix_keep(mask[5:0]), prefix_keep(mask[11:6]), {16{mask[13]}}, {16{mask[14]}},
            {8{mask[15]}}};
  endfunction

  function automatic logic [127:0] make_key(input logic [23:0] vni, input logic [31:0] source,
                                            input logic [31:0] destination, input logic [15:0] source_port,
                                            input logic [15:0] destination_port, input logic [7:0] protocol);
    return {vni, source, destination, source_port, destination_port, protocol};
  endfunction

  function automatic logic [127:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [31:0] cut_settings(input int base, input int field0, input int offset0, input int width0,
                                               input int field1, input int offset1, input int width1);
    return {4'(width1), 5'(offset1), 3'(field1), 4'(width0), 5'(offset0), 3'(field0), 8'(base)};
  endfunction

  function automatic logic [31:0] cut_field(input logic [127:0] key, input logic [2:0] code);
    case (code)
      3'd0: return {8'd0, key[127:104]};
      3'd1: return key[103:72];
      3'd2: return key[71:40];
      3'd3: return {16'd0, key[39:24]};
      3'd4: return {16'd0, key[23:8]};
      3'd5: return {24'd0, key[7:0]};
      default: return '0;
    endcase
  endfunction

  function automatic logic [7:0] cut_index(input logic [31:0] cut, input logic [127:0] key);
    int width0;
    int width1;
    logic [31:0] cut0;
    logic [31:0] cut1;
    width0 = cut[19:16] > 4'd8 ? 8 : int'(cut[19:16]);
    width1 = cut[31:28] > 4'd8 ? 8 : int'(cut[31:28]);
    cut0 = (cut_field(key, cut[10:8]) >> cut[15:11]) & ((32'd1 << width0) - 32'd1);
    cut1 = (cut_field(key, cut[22:20]) >> cut[27:23]) & ((32'd1 << width1) - 32'd1);
    return 8'(32'(cut[7:0]) + (cut0 << width1) + cut1);
  endfunction

  function automatic logic [191:0] range_rule(input logic [15:0] rule_priority, input logic [11:0] rule_id,
                                              input logic [31:0] source, input logic [5:0] source_length,
                                              input logic [31:0] destination, input logic [5:0] destination_length,
                                              input logic [15:0] source_low, input logic [15:0] source_high,
                                              input logic [15:0] destination_low,
                                              input logic [15:0] destination_high, input logic [7:0] protocol,
                                              input logic any_protocol);
    return {1'b1, rule_priority, rule_id, source, source_length, destination, destination_length, source_low,
            source_high, destination_low, destination_high, protocol, any_protocol, 14'd0};
  endfunction

  function automatic logic [31:0] cmd_word(input logic [3:0] opcode, input int slice_index, input int subtable,
                                           input int row);
    return {14'd0, 10'(row), 2'(subtable), 2'(slice_index), opcode};
  endfunction

  function automatic logic [63:0] action_of(input logic [11:0] rule_id);
    return {8'hAC, 12'(rule_id), 32'h5EED_0000 ^ {20'd0, rule_id}, 12'(rule_id)};
  endfunction

  function automatic logic [79:0] outcome(input logic hit, input logic [11:0] rule_id, input logic [63:0] action);
    return {3'd0, hit, rule_id, action};
  endfunction

  function automatic logic [79:0] miss();
    return outcome(1'b0, 12'd0, default_action);
  endfunction

  function automatic logic [79:0] hit(input logic [11:0] rule_id);
    return outcome(1'b1, rule_id, action_of(rule_id));
  endfunction

  task automatic put_key(input int index, input logic [127:0] key, input logic [79:0] earlier,
                         input logic [79:0] later);
    key_mem[index] = {8'd0, 16'(index), key, 8'd0, earlier, later};
  endtask

  task automatic add_data(input logic [383:0] data, input int words);
    for (int j = 0; j < words; j++) add_write(ADDR_DATA0 + 12'(4 * j), data[32 * j +: 32], 1'b0);
  endtask

  task automatic add_rule(input logic [127:0] key, input logic [15:0] rule_priority, input logic [11:0] rule_id,
                          input logic [15:0] mask);
    for (int j = 0; j < 4; j++) add_write(ADDR_KEY0 + 12'(4 * j), key[32 * j +: 32], 1'b0);
    add_write(ADDR_RULE, {4'd0, rule_id, rule_priority}, 1'b0);
    add_write(ADDR_MASK, {16'd0, mask}, 1'b0);
  endtask

  task automatic stage_data(input logic [383:0] data, input int words);
    xfer_count = 0;
    add_data(data, words);
    ahb_exec(1'b0);
  endtask

  // poll STATUS until busy clears
  task automatic busy_wait(input logic [31:0] word);
    logic [31:0] status;
    for (int tries = 0; tries <= 400; tries++) begin
      xfer_count = 0;
      add_read(ADDR_STATUS, 1'b0, '0, '0);
      ahb_exec(1'b0);
      status = xfers[0].rdata;
      if (status[31:3] != 0 || status[1]) fail($sformatf("STATUS reads %h during CMD %h", status, word));
      if (!status[0]) return;
    end
    fail($sformatf("CMD %h never cleared STATUS.busy", word));
  endtask

  // write CMD, wait for busy to clear, and check RESULT and, after a read-and-clear, HITS
  task automatic command(input logic [31:0] word, input logic [31:0] result);
    slot_allow += command_slots(word);
    if (word[3:0] == OP_HIT_READ_CLEAR) begin
      hrc_row = int'(word[13:8]);
      hrc_taken = 1'b0;
    end
    xfer_count = 0;
    add_write(ADDR_CMD, word, 1'b0);
    add_read(ADDR_STATUS, 1'b1, 32'h1, 32'hFFFF_FFFB);
    ahb_exec(1'b0);
    busy_wait(word);
    if (slot_allow != 0) begin
      fail($sformatf("CMD %h finished with %0d of its update slots unused", word, slot_allow));
      slot_allow = 0;
    end
    xfer_count = 0;
    add_read(ADDR_RESULT, 1'b1, result, 32'hFFFF_FFFF);
    if (word[3:0] == OP_HIT_READ_CLEAR) begin
      if (!hrc_taken) fail($sformatf("read-and-clear of row %0d finished before its slot", hrc_row));
      add_read(ADDR_HITS_LO, 1'b1, hrc_snapshot[31:0], 32'hFFFF_FFFF);
      add_read(ADDR_HITS_HI, 1'b1, hrc_snapshot[63:32], 32'hFFFF_FFFF);
    end
    ahb_exec(1'b0);
    hrc_row = -1;
  endtask

  task automatic mask_write(input int slice_index, input int subtable, input logic [15:0] mask);
    xfer_count = 0;
    add_write(ADDR_MASK, {16'd0, mask}, 1'b0);
    ahb_exec(1'b0);
    command(cmd_word(OP_MASK_WRITE, slice_index, subtable, 0), 32'd0);
    table_mask[slice_index][subtable] = mask;
  endtask

  task automatic action_write(input int row, input logic [255:0] actions);
    stage_data({128'd0, actions}, 8);
    command(cmd_word(OP_ACTION_WRITE, 0, 0, row), 32'd0);
  endtask

  task automatic default_write(input logic [63:0] action);
    stage_data({320'd0, action}, 2);
    command(cmd_word(OP_DEFAULT_WRITE, 0, 0, 0), 32'd0);
    default_action = action;
  endtask

  // write the actions of rules first_id to last_id, four to a row
  task automatic rule_actions(input logic [11:0] first_id, input logic [11:0] last_id);
    for (int row = int'(first_id) / 4; row <= int'(last_id) / 4; row++) begin
      action_write(row, {action_of(12'(4 * row + 3)), action_of(12'(4 * row + 2)), action_of(12'(4 * row + 1)),
                         action_of(12'(4 * row))});
    end
  endtask

  // lowest subtable of the slice whose mask matches and whose row at the hash is free, or -1
  function automatic int insert_place(input int slice_index, input logic [127:0] key, input logic [15:0] mask);
    int row;
    row = int'(key_hash(key & mask_keep(mask)) & 16'h00FF);
    for (int t = 0; t < tuple_tables; t++) begin
      if (table_mask[slice_index][t] == mask && !occupied[slice_index][t][row]) return t;
    end
    return -1;
  endfunction

  // INSERT a rule that has a free row, and check the subtable, row and hash in RESULT
  task automatic insert_rule(input int slice_index, input logic [127:0] key, input logic [15:0] rule_priority,
                             input logic [11:0] rule_id, input logic [15:0] mask, output int subtable,
                             output int row);
    logic [15:0] hash;
    hash = key_hash(key & mask_keep(mask));
    row = int'(hash[7:0]);
    subtable = insert_place(slice_index, key, mask);
    if (subtable < 0) begin
      fail($sformatf("no free row for rule %0d in slice %0d", rule_id, slice_index));
      return;
    end
    xfer_count = 0;
    add_rule(key, rule_priority, rule_id, mask);
    ahb_exec(1'b0);
    command(cmd_word(OP_INSERT, slice_index, 0, 0), {hash, hash[7:0], 3'd0, 2'(subtable), 1'b1, 2'd0});
    occupied[slice_index][subtable][row] = 1'b1;
  endtask

  task automatic tuple_delete(input int slice_index, input int subtable, input int row);
    command(cmd_word(OP_TUPLE_DELETE, slice_index, subtable, row), 32'd0);
    occupied[slice_index][subtable][row] = 1'b0;
  endtask

  function automatic logic [63:0] node_word(input logic valid, input logic vni_enable, input logic [23:0] vni,
                                            input logic [31:0] cut);
    return {valid, 6'd0, vni_enable, vni, cut};
  endfunction

  task automatic root_write(input int slice_index, input logic [31:0] cut);
    stage_data({352'd0, cut}, 1);
    command(cmd_word(OP_ROOT_WRITE, slice_index, 0, 0), 32'd0);
  endtask

  task automatic node_write(input int slice_index, input int row, input logic [63:0] node);
    stage_data({320'd0, node}, 2);
    command(cmd_word(OP_NODE_WRITE, slice_index, 0, row), 32'd0);
  endtask

  task automatic leaf_write(input int slice_index, input int row, input logic [383:0] bucket);
    stage_data(bucket, 12);
    command(cmd_word(OP_LEAF_WRITE, slice_index, 0, row), 32'd0);
  endtask

  // send keys 0 to count-1 once and wait for their results
  task automatic key_pass(input int count);
    set_traffic(0, count, 8'd0);
    wait_pass(0);
    stop_traffic();
  endtask

  // keys first to first+count-1 cycle around one command: old results before its slot, new ones after
  task automatic window(input int first, input int count, input logic [31:0] word, input logic [31:0] result);
    set_traffic(first, count, KEYS_CYCLE | KEYS_SWITCH_SLOT);
    wait_pass(0);
    command(word, result);
    wait_pass(0);
  endtask

  task automatic start_case(input string name);
    case_name = name;
    $display("CASE %s at %0.1f ns", case_name, $realtime);
  endtask

  task automatic directed_start();
    logic [31:0] id;
    xfer_count = 0;
    add_read(ADDR_ID, 1'b0, '0, '0);
    ahb_exec(1'b0);
    id = xfers[0].rdata;
    if (id[31:8] != 24'h5043_4C || id[7:0] < 2 || id[7:0] > 4) fail($sformatf("ID reads %h", id));
    else tuple_tables = int'(id[7:0]);
    if (text_hash("123456789") != 16'h29B1) fail("the testbench's CRC-16 misses the check value");
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        table_mask[s][t] = '0;
        for (int r = 0; r < 256; r++) occupied[s][t][r] = 1'b0;
      end
    end

    // clear the sticky core reset bit of power-up, and give DATA a defined value
    xfer_count = 0;
    add_write(ADDR_STATUS, 32'h4, 1'b0);
    add_read(ADDR_STATUS, 1'b1, 32'h0, 32'hFFFF_FFFF);
    add_data('0, 12);
    ahb_exec(1'b0);
  endtask

  // hit-bitmap read and clear under back-to-back keys
  task automatic hit_clear_run();
    localparam int RULES = 72;
    localparam int KEYS = 480;
    localparam logic [11:0] FIRST_ID = 12'd576;
    logic [127:0] rule_key [0:RULES-1];
    logic [127:0] free_bits;
    int order [0:13] = '{9, 9, 10, 9, 0, 9, 9, 10, 63, 9, 9, 10, 9, 9};
    int subtable;
    int row;
    int reported = 0;

    // rules 576 to 647: every bit of bitmap row 9 and eight bits of row 10
    start_case("rules");
    default_write(64'hDEF0_0000_0000_0A0A);
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < tuple_tables; t++) mask_write(s, t, MASK_DPORT);
    end
    for (int i = 0; i < RULES; i++) begin
      int slice_index;
      rule_key[i] = random_key();
      rule_key[i][23:8] = 16'(1000 + 7 * i);
      slice_index = i % 4;
      while (insert_place(slice_index, rule_key[i], MASK_DPORT) < 0) slice_index = (slice_index + 1) % 4;
      insert_rule(slice_index, rule_key[i], 16'(100 + i), FIRST_ID + 12'(i), MASK_DPORT, subtable, row);
    end
    rule_actions(FIRST_ID, FIRST_ID + 12'(RULES - 1));
    $display("%0d rules inserted, actions written", RULES);

    // back-to-back keys, nine in ten of them hits, the rest misses on ports between the rules'
    free_bits = ~mask_keep(MASK_DPORT);
    for (int k = 0; k < KEYS; k++) begin
      int pick;
      logic [127:0] key;
      pick = $urandom_range(0, 79);
      if (pick < RULES) begin
        key = rule_key[pick] ^ (random_key() & free_bits);
        put_key(k, key, hit(FIRST_ID + 12'(pick)), hit(FIRST_ID + 12'(pick)));
      end else begin
        key = random_key();
        key[23:8] = 16'(1000 + 7 * $urandom_range(0, RULES - 1) + $urandom_range(1, 6));
        put_key(k, key, miss(), miss());
      end
    end

    // read and clear while the keys keep coming, at varied distances from each other
    start_case("under traffic");
    set_traffic(0, KEYS, KEYS_CYCLE);
    repeat (40) @(negedge core_clk);
    foreach (order[i]) begin
      repeat ($urandom_range(0, 6)) @(negedge fabric_clk);
      command(cmd_word(OP_HIT_READ_CLEAR, 0, 0, order[i]), 32'd0);
      $display("read-and-clear of row %0d, slot at edge %0d: %0d bits", order[i], hrc_edge, $countones(hrc_snapshot));
      reported += $countones(hrc_snapshot);
    end

    // collect what is left once the keys stop, then read the rows empty
    start_case("remainder");
    stop_traffic();
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 9; r <= 10; r++) begin
        command(cmd_word(OP_HIT_READ_CLEAR, 0, 0, r), 32'd0);
        $display("read-and-clear of row %0d after the traffic: %0d bits", r, $countones(hrc_snapshot));
        reported += $countones(hrc_snapshot);
      end
    end
    for (int r = 0; r < 64; r++) begin
      if (shadow[r] != 0) fail($sformatf("hits of row %0d were never read", r));
    end
    $display("%0d bits reported by read-and-clears over %0d accepted keys", reported, accepted);
  endtask

  // port-range rule in a leaf beside a subtable of the same prefixes
  task automatic port_range_run();
    localparam int SLICE = 2;
    localparam logic [11:0] RANGE_ID = 12'h2A5;
    localparam logic [11:0] PORT_ID = 12'h2A6;
    localparam int KEYS = 12;
    logic [127:0] base;
    logic [127:0] keys [0:KEYS-1];
    bit in_range [0:KEYS-1];
    bit port80 [0:KEYS-1];
    logic [31:0] root_cut;
    logic [31:0] node_cut;
    logic [191:0] range_entry;
    logic [191:0] port_entry;
    int node;
    int leaf;

    // subtable 0 with /24 prefixes, VNI and protocol, ports disabled
    start_case("setup");
    default_write(64'hDEF0_0000_0000_2222);
    mask_write(SLICE, 0, {1'b1, 1'b0, 1'b0, 1'b1, 6'd24, 6'd24});
    base = make_key(24'h5A_3CD1, 32'hC0A8_0107, 32'h0A14_1E28, 16'd5555, 16'd80, 8'd17);
    root_cut = cut_settings(8, 0, 0, 2, 6, 0, 0);
    node_cut = cut_settings(40, 2, 24, 3, 6, 0, 0);
    node = int'(cut_index(root_cut, base));
    leaf = int'(cut_index(node_cut, base));
    stage_data({352'd0, root_cut}, 1);
    command(cmd_word(OP_ROOT_WRITE, SLICE, 0, 0), 32'd0);
    stage_data({320'd0, 1'b1, 6'd0, 1'b1, base[127:104], node_cut}, 2);
    command(cmd_word(OP_NODE_WRITE, SLICE, 0, node), 32'd0);
    rule_actions(RANGE_ID, PORT_ID);
    $display("keys reach node %0d and leaf %0d of slice %0d", node, leaf, SLICE);

    // the same fields as the subtable, destination ports 1000 to 2000, and a rule for port 80 alone
    range_entry = range_rule(16'd500, RANGE_ID, {base[103:80], 8'd0}, 6'd24, {base[71:48], 8'd0}, 6'd24,
                             16'd0, 16'hFFFF, 16'd1000, 16'd2000, 8'd17, 1'b0);
    port_entry = range_rule(16'd400, PORT_ID, {base[103:80], 8'd0}, 6'd24, {base[71:48], 8'd0}, 6'd24,
                            16'd0, 16'hFFFF, 16'd80, 16'd80, 8'd17, 1'b0);

    // keys at and around the range's ends, and keys that miss on one field each
    for (int k = 0; k < KEYS; k++) begin
      keys[k] = base;
      in_range[k] = 1'b1;
      port80[k] = 1'b0;
    end
    keys[0][23:8] = 16'd80;
    in_range[0] = 1'b0;
    port80[0] = 1'b1;
    keys[1][23:8] = 16'd1500;
    keys[2][23:8] = 16'd999;
    in_range[2] = 1'b0;
    keys[3][23:8] = 16'd1000;
    keys[4][23:8] = 16'd2000;
    keys[5][23:8] = 16'd2001;
    in_range[5] = 1'b0;
    keys[6][79:72] = 8'hEE;
    keys[6][23:8] = 16'd1234;
    keys[7][87:80] = keys[7][87:80] ^ 8'h01;
    keys[7][23:8] = 16'd1500;
    in_range[7] = 1'b0;
    keys[8][7:0] = 8'd6;
    keys[8][23:8] = 16'd1500;
    in_range[8] = 1'b0;
    keys[9][127:104] = keys[9][127:104] ^ 24'h000100;
    keys[9][23:8] = 16'd1500;
    in_range[9] = 1'b0;
    keys[10][47:40] = 8'h99;
    keys[10][23:8] = 16'd1999;
    keys[11][39:24] = 16'd0;
    keys[11][23:8] = 16'd1500;
    for (int k = 0; k < KEYS; k++) begin
      if (cut_index(root_cut, keys[k]) != node || cut_index(node_cut, keys[k]) != leaf) begin
        fail($sformatf("key %0d does not reach leaf %0d", k, leaf));
      end
    end

    // write the range rule with LEAF_WRITE
    start_case("range write");
    for (int k = 0; k < KEYS; k++) put_key(k, keys[k], miss(), in_range[k] ? hit(RANGE_ID) : miss());
    stage_data({192'd0, range_entry}, 12);
    window(0, KEYS, cmd_word(OP_LEAF_WRITE, SLICE, 0, leaf), 32'd0);

    // rewrite the bucket with the range rule deleted and the port-80 rule beside it
    start_case("range delete");
    for (int k = 0; k < KEYS; k++) begin
      put_key(KEYS + k, keys[k], in_range[k] ? hit(RANGE_ID) : miss(), port80[k] ? hit(PORT_ID) : miss());
    end
    stage_data({port_entry, 192'd0}, 12);
    window(KEYS, KEYS, cmd_word(OP_LEAF_WRITE, SLICE, 0, leaf), 32'd0);

    // an empty bucket
    start_case("bucket clear");
    for (int k = 0; k < KEYS; k++) put_key(2 * KEYS + k, keys[k], port80[k] ? hit(PORT_ID) : miss(), miss());
    stage_data('0, 12);
    window(2 * KEYS, KEYS, cmd_word(OP_LEAF_WRITE, SLICE, 0, leaf), 32'd0);
    stop_traffic();

    ranked_rules();
  endtask

  // a subtable 1 rule between the two range rules of a bucket, in slice 0
  task automatic ranked_rules();
    localparam int KEYS = 10;
    localparam int NODE = 51;
    localparam int LEAF = 119;
    localparam logic [11:0] TUPLE_ID = 12'h2B0;
    localparam logic [11:0] LOW_ID = 12'h2B4;
    localparam logic [11:0] HIGH_ID = 12'h5C3;
    localparam logic [15:0] EXACT_NO_DPORT = {1'b1, 1'b0, 1'b1, 1'b1, 6'd32, 6'd32};
    logic [127:0] base;
    logic [127:0] keys [0:KEYS-1];
    logic [11:0] earlier_id [0:KEYS-1];
    logic [11:0] later_id [0:KEYS-1];
    logic [191:0] low_rule;
    logic [191:0] high_rule;
    int subtable;
    int row;

    // Priorities 0x10, 0x25 and 0x30 are ordered only while bit 5 of the subtable rule counts, and
    // the winning second rule carries bit 10 of its rule ID.
    start_case("slice 0, ranked rules");
    base = make_key(24'h0C_4A11, 32'hAC10_2233, 32'h0A00_5A01, 16'd40000, 16'd443, 8'd17);
    mask_write(0, 0, MASK_DPORT);
    mask_write(0, 1, EXACT_NO_DPORT);
    insert_rule(0, base, 16'h0025, TUPLE_ID, EXACT_NO_DPORT, subtable, row);
    if (subtable != 1) fail($sformatf("subtable rule placed in subtable %0d, expected 1", subtable));
    rule_actions(TUPLE_ID, TUPLE_ID);
    rule_actions(LOW_ID, LOW_ID);
    rule_actions(HIGH_ID, HIGH_ID);
    root_write(0, cut_settings(NODE, 6, 0, 0, 6, 0, 0));
    node_write(0, NODE, node_word(1'b1, 1'b0, 24'd0, cut_settings(LEAF, 6, 0, 0, 6, 0, 0)));
    low_rule = range_rule(16'h0010, LOW_ID, {base[103:80], 8'd0}, 6'd24, {base[71:48], 8'd0}, 6'd24, 16'd0,
                          16'hFFFF, 16'd0, 16'hFFFF, 8'd17, 1'b0);
    high_rule = range_rule(16'h0030, HIGH_ID, {base[103:88], 16'd0}, 6'd16, {base[71:64], 24'd0}, 6'd8, 16'd0,
                           16'hFFFF, 16'd400, 16'd500, 8'd0, 1'b1);

    // keys over six mixes of the three rules, one of them empty
    for (int k = 0; k < KEYS; k++) keys[k] = base;
    earlier_id[0] = TUPLE_ID;
    later_id[0] = HIGH_ID;
    keys[1][23:8] = 16'd80;
    earlier_id[1] = TUPLE_ID;
    later_id[1] = TUPLE_ID;
    keys[2][39:24] = 16'd40001;
    earlier_id[2] = '0;
    later_id[2] = HIGH_ID;
    keys[3][39:24] = 16'd40001;
    keys[3][7:0] = 8'd6;
    earlier_id[3] = '0;
    later_id[3] = HIGH_ID;
    keys[4][39:24] = 16'd40001;
    keys[4][23:8] = 16'd80;
    earlier_id[4] = '0;
    later_id[4] = LOW_ID;
    keys[5][39:24] = 16'd40001;
    keys[5][23:8] = 16'd80;
    keys[5][7:0] = 8'd6;
    earlier_id[5] = '0;
    later_id[5] = '0;
    keys[6][23:8] = 16'd500;
    earlier_id[6] = TUPLE_ID;
    later_id[6] = HIGH_ID;
    keys[7][23:8] = 16'd501;
    earlier_id[7] = TUPLE_ID;
    later_id[7] = TUPLE_ID;
    keys[8][23:8] = 16'd400;
    keys[8][7:0] = 8'd6;
    earlier_id[8] = '0;
    later_id[8] = HIGH_ID;
    keys[9][79:72] = 8'h00;
    keys[9][23:8] = 16'd450;
    earlier_id[9] = '0;
    later_id[9] = HIGH_ID;

    // write the bucket while the keys keep coming
    for (int k = 0; k < KEYS; k++) begin
      put_key(k, keys[k], earlier_id[k] == 0 ? miss() : hit(earlier_id[k]), later_id[k] == 0 ? miss() : hit(later_id[k]));
    end
    stage_data({high_rule, low_rule}, 12);
    window(0, KEYS, cmd_word(OP_LEAF_WRITE, 0, 0, LEAF), 32'd0);
    stop_traffic();
    $display("slice 0: %0d keys over a subtable 1 rule and both rules of leaf %0d", KEYS, LEAF);
  endtask

  // a one-edge fabric reset while ACTION_WRITE A is in the core, then INSERT B at once
  task automatic fabric_command_run();
    localparam int SLICE = 1;
    localparam logic [11:0] A_ID = 12'h300;
    localparam int A_ROW = int'(A_ID) / 4;
    localparam logic [11:0] B_ID = 12'h350;
    logic [127:0] a_key [0:3];
    logic [63:0] a_old [0:3];
    logic [63:0] a_new [0:3];
    logic [383:0] b_data;
    logic [127:0] b_key;
    logic [15:0] b_hash;
    logic [31:0] b_result;
    logic [31:0] a_word;
    logic [31:0] b_word;
    int subtable;
    int row;
    int iteration;
    int carried;

    // four rules for the words of action row A, their old actions, and B's action
    start_case("setup");
    default_write(64'hDEF0_0000_0000_3333);
    for (int t = 0; t < tuple_tables; t++) mask_write(SLICE, t, MASK_DPORT);
    for (int w = 0; w < 4; w++) begin
      a_key[w] = random_key();
      a_key[w][23:8] = 16'(3000 + w);
      insert_rule(SLICE, a_key[w], 16'(10 + w), A_ID + 12'(w), MASK_DPORT, subtable, row);
      a_old[w] = action_of(A_ID + 12'(w));
    end
    rule_actions(A_ID, A_ID + 12'd3);
    rule_actions(B_ID, B_ID);
    a_word = cmd_word(OP_ACTION_WRITE, 0, 0, A_ROW);

    // sweep the reset from the edge that ends A's CMD write to 13 edges later, at three phases of
    // core_clk, with B quick or fully staged
    start_case("reset sweep");
    carried = 0;
    for (iteration = 0; iteration < 84; iteration++) begin
      int after;
      int phase;
      bit quick;
      int unsigned clear_edge;
      int slots_before;
      int a_last_old;
      int a_first_new;
      int b_last_miss;
      int b_first_hit;
      bit a_done;

      after = iteration / 6;
      phase = iteration % 3;
      quick = (iteration / 3) % 2 == 0;
      case_name = $sformatf("reset %0d after%s", after, quick ? ", quick B" : "");
      for (int w = 0; w < 4; w++) a_new[w] = {16'hA5A5, 8'(iteration), 8'(w), 32'($urandom)};
      for (int j = 0; j < 12; j++) b_data[32 * j +: 32] = $urandom;
      b_data[191] = 1'b0;
      b_data[383] = 1'b0;
      b_key = random_key();
      b_key[23:8] = 16'(4000 + iteration);
      b_hash = key_hash(b_key & mask_keep(MASK_DPORT));
      subtable = insert_place(SLICE, b_key, MASK_DPORT);
      b_result = {b_hash, b_hash[7:0], 3'd0, 2'(subtable), 1'b1, 2'd0};
      b_word = cmd_word(OP_INSERT, SLICE, 0, 0);

      // keys of the four A words and of B, back to back
      for (int w = 0; w < 4; w++) put_key(w, a_key[w], hit(A_ID + 12'(w)), hit(A_ID + 12'(w)));
      put_key(4, b_key, miss(), miss());
      loose = 1'b1;
      seen_q.delete();
      set_traffic(0, 5, KEYS_CYCLE);
      repeat (phase) @(negedge fabric_clk);

      // A quick B has KEY, RULE and MASK staged before A, which does not use them, and after the reset
      // writes DATA0 alone before its CMD, to meet A while it is still in the core.
      xfer_count = 0;
      if (quick) add_rule(b_key, 16'd900, B_ID, MASK_DPORT);
      add_data({128'd0, a_new[3], a_new[2], a_new[1], a_new[0]}, 8);
      ahb_exec(1'b0);

      // command A, then the reset on the edge that ends its CMD write's data phase or later
      slots_before = slots;
      slot_optional++;
      xfer_count = 0;
      add_write(ADDR_CMD, a_word, 1'b0);
      xfers[0].fabric_reset_at_data = after == 0;
      ahb_exec(1'b0);
      if (after > 0) begin
        repeat (after - 1) @(negedge fabric_clk);
        ahb_hresetn = 1'b0;
      end

      // stage and write B from the first edge that samples the reset high
      slot_allow++;
      xfer_count = 0;
      if (quick) begin
        add_data(b_data, 1);
      end else begin
        add_rule(b_key, 16'd900, B_ID, MASK_DPORT);
        add_data(b_data, 12);
      end
      add_write(ADDR_CMD, b_word, 1'b0);
      add_read(ADDR_STATUS, 1'b1, 32'h1, 32'h1);
      ahb_exec(1'b1);
      busy_wait(b_word);
      clear_edge = core_edge;
      xfer_count = 0;
      add_read(ADDR_RESULT, 1'b1, b_result, 32'hFFFF_FFFF);
      add_read(ADDR_CMD, 1'b1, b_word, 32'hFFFF_FFFF);
      ahb_exec(1'b0);
      repeat (30) @(negedge core_clk);
      stop_traffic();
      loose = 1'b0;
      if (slot_allow != 0) fail("B finished without its update slot");
      slot_allow = 0;

      // A's words all old or all new, and changing together; B once and before busy cleared
      a_last_old = -1;
      a_first_new = -1;
      b_last_miss = -1;
      b_first_hit = -1;
      foreach (seen_q[i]) begin
        seen_t seen;
        seen = seen_q[i];
        if (seen.index < 4) begin
          if (seen.hit !== 1'b1 || seen.rule_id !== A_ID + 12'(seen.index)) begin
            fail($sformatf("key of A word %0d at edge %0d: hit %b rule %0d", seen.index, seen.edge_n, seen.hit,
                           seen.rule_id));
          end else if (seen.action === a_old[seen.index]) begin
            a_last_old = int'(seen.edge_n);
          end else if (seen.action === a_new[seen.index]) begin
            if (a_first_new < 0) a_first_new = int'(seen.edge_n);
          end else begin
            fail($sformatf("A word %0d at edge %0d is %h, neither old %h nor new %h", seen.index, seen.edge_n,
                           seen.action, a_old[seen.index], a_new[seen.index]));
          end
        end else if (seen.hit === 1'b1 && seen.rule_id === B_ID && seen.action === action_of(B_ID)) begin
          if (b_first_hit < 0) b_first_hit = int'(seen.edge_n);
        end else if (seen.hit === 1'b0 && seen.rule_id === 12'd0 && seen.action === default_action) begin
          b_last_miss = int'(seen.edge_n);
        end else begin
          fail($sformatf("key of B at edge %0d: hit %b rule %0d action %h", seen.edge_n, seen.hit, seen.rule_id,
                         seen.action));
        end
      end
      a_done = a_first_new >= 0;
      if (a_done && a_last_old > a_first_new) begin
        fail($sformatf("A's words changed apart: old seen at edge %0d, new at edge %0d", a_last_old, a_first_new));
      end
      if (b_first_hit < 0) begin
        fail("B never took effect");
      end else begin
        if (b_last_miss > b_first_hit) fail($sformatf("B missed at edge %0d after it hit at %0d", b_last_miss,
                                                       b_first_hit));
        if (a_done && a_last_old > b_first_hit) fail($sformatf("A took effect after B, at edge %0d after %0d", a_last_old,
                                                      b_first_hit));
      end
      if (b_last_miss >= int'(clear_edge)) begin
        fail($sformatf("busy cleared by edge %0d, before B took effect (miss at edge %0d)", clear_edge, b_last_miss));
      end
      if (slots - slots_before != (a_done ? 2 : 1)) begin
        fail($sformatf("%0d update slots with A %s", slots - slots_before, a_done ? "carried out" : "dropped"));
      end
      slot_optional = 0;
      if (a_done) begin
        $display("%s: reset at core edge %0d + %0.3f ns, A seen from edge %0d, B from %0d, busy clear by %0d",
                 case_name, reset_core_edge, reset_phase_ns, a_first_new, b_first_hit, clear_edge);
      end else begin
        $display("%s: reset at core edge %0d + %0.3f ns, A dropped, B seen from edge %0d, busy clear by %0d",
                 case_name, reset_core_edge, reset_phase_ns, b_first_hit, clear_edge);
      end

      // keep A's final words, and delete B
      if (a_done) begin
        for (int w = 0; w < 4; w++) a_old[w] = a_new[w];
        carried++;
      end
      if (subtable >= 0) tuple_delete(SLICE, subtable, int'(b_hash[7:0]));
    end
    $display("%0d fabric resets, A carried out %0d times and dropped %0d times", iteration, carried,
             iteration - carried);
  endtask

  // key bit at a position of a cut field, or -1 above the field
  function automatic int field_bit(input int code, input int position);
    case (code)
      0: return position < 24 ? 104 + position : -1;
      1: return position < 32 ? 72 + position : -1;
      2: return position < 32 ? 40 + position : -1;
      3: return position < 16 ? 24 + position : -1;
      4: return position < 16 ? 8 + position : -1;
      5: return position < 8 ? position : -1;
      default: return -1;
    endcase
  endfunction

  function automatic string field_name(input int code);
    case (code)
      0: return "VNI";
      1: return "source";
      2: return "destination";
      3: return "source port";
      4: return "destination port";
      5: return "protocol";
      default: return "zero";
    endcase
  endfunction

  // cut 0 of width 8 to 15 beside a cut 1 of width 0, at the root and at the node of every slice
  task automatic tree_cuts_run();
    localparam int SWEEP = 25;
    localparam int SETTINGS = SWEEP + 4;
    int top_root_field [0:3] = '{0, 5, 3, 4};
    int top_root_offset [0:3] = '{16, 0, 8, 8};
    int top_node_field [0:3] = '{5, 0, 4, 3};
    int top_node_offset [0:3] = '{0, 16, 8, 8};
    bit leaf_written [0:3][0:255];
    int leaves_written;
    int keys_sent;

    // every leaf that a key reaches holds one rule that matches any key, with the leaf in its ID
    start_case("setup");
    default_write(64'hDEF0_0000_0000_5555);
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 256; l++) leaf_written[s][l] = 1'b0;
    end
    leaves_written = 0;
    keys_sent = 0;
    node_checks();
    node_cut_bit3();

    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < SETTINGS; i++) begin
        int root_field;
        int root_offset;
        int node_field;
        int node_offset;
        int root_bit;
        int node_bit;
        logic [31:0] root_cut;
        logic [31:0] node_cut [0:1];
        logic [127:0] template;
        logic [127:0] keys [0:3];
        int nodes [0:1];
        int leaves [0:3];
        bit distinct;
        int tries;

        // sweep one address over every offset that keeps bit 7 inside it, then the top of each field
        if (i < SWEEP) begin
          root_field = s % 2 == 0 ? 1 : 2;
          node_field = 3 - root_field;
          root_offset = i;
          node_offset = (7 * i + 3) % SWEEP;
        end else begin
          root_field = top_root_field[i - SWEEP];
          root_offset = top_root_offset[i - SWEEP];
          node_field = top_node_field[i - SWEEP];
          node_offset = top_node_offset[i - SWEEP];
        end
        root_bit = field_bit(root_field, root_offset + 7);
        node_bit = field_bit(node_field, node_offset + 7);
        case_name = $sformatf("slice %0d, root %s at %0d, node %s at %0d", s, field_name(root_field), root_offset,
                              field_name(node_field), node_offset);

        // four keys that differ only in bit 7 of each cut 0
        root_cut = cut_settings($urandom_range(0, 255), root_field, root_offset, 8 + i % 8, $urandom_range(0, 7),
                                $urandom_range(0, 31), 0);
        template = random_key();
        for (int j = 0; j < 4; j++) begin
          keys[j] = template;
          keys[j][root_bit] = j[1];
          keys[j][node_bit] = j[0];
        end
        for (int a = 0; a < 2; a++) begin
          nodes[a] = int'(cut_index(root_cut, keys[2 * a]));
          if (cut_index(root_cut, keys[2 * a + 1]) != 8'(nodes[a])) fail("node cut bit moves the root index");
        end
        if (nodes[1] != (nodes[0] ^ 128)) fail($sformatf("nodes %0d and %0d are not 128 apart", nodes[0], nodes[1]));

        // give the two nodes bases that send the four keys to four leaves
        tries = 0;
        do begin
          for (int a = 0; a < 2; a++) begin
            node_cut[a] = cut_settings($urandom_range(0, 255), node_field, node_offset, 8 + (i + 3) % 8,
                                       $urandom_range(0, 7), $urandom_range(0, 31), 0);
          end
          for (int j = 0; j < 4; j++) leaves[j] = int'(cut_index(node_cut[j / 2], keys[j]));
          distinct = 1'b1;
          for (int j = 0; j < 4; j++) begin
            for (int k = j + 1; k < 4; k++) distinct &= leaves[j] != leaves[k];
          end
          tries++;
        end while (!distinct && tries < 100);
        if (!distinct) fail("no node bases found that separate the leaves");

        // write the root cut, both nodes and the leaves not yet written
        stage_data({352'd0, root_cut}, 1);
        command(cmd_word(OP_ROOT_WRITE, s, 0, 0), 32'd0);
        for (int a = 0; a < 2; a++) begin
          stage_data({320'd0, 1'b1, 7'd0, 24'd0, node_cut[a]}, 2);
          command(cmd_word(OP_NODE_WRITE, s, 0, nodes[a]), 32'd0);
        end
        for (int j = 0; j < 4; j++) begin
          if (!leaf_written[s][leaves[j]]) begin
            stage_data({192'd0, range_rule(16'(100 + s), 12'(256 * s + leaves[j]), 32'd0, 6'd0, 32'd0, 6'd0, 16'd0,
                                           16'hFFFF, 16'd0, 16'hFFFF, 8'd0, 1'b1)}, 12);
            command(cmd_word(OP_LEAF_WRITE, s, 0, leaves[j]), 32'd0);
            leaf_written[s][leaves[j]] = 1'b1;
            leaves_written++;
          end
        end

        // Expect the rule of the leaf, because earlier slices hold only lower priorities and later
        // slices have no valid node yet. Actions stay zero from initialisation.
        for (int j = 0; j < 4; j++) begin
          logic [79:0] expected;
          expected = outcome(1'b1, 12'(256 * s + leaves[j]), 64'd0);
          put_key(j, keys[j], expected, expected);
        end
        set_traffic(0, 4, 8'd0);
        wait_pass(0);
        stop_traffic();
        keys_sent += 4;
      end
      $display("slice %0d: %0d cut settings, %0d keys, %0d leaves written so far", s, SETTINGS, 4 * SETTINGS,
               leaves_written);
    end
    $display("%0d keys checked against the leaves of their cuts", keys_sent);

    reset_clears_tables();
  endtask

  // valid bit and VNI of four nodes in slice 0, reached by the two low VNI bits
  task automatic node_checks();
    localparam int NODE_BASE = 64;
    localparam int LEAF_BASE = 200;
    localparam logic [11:0] FIRST_ID = 12'h0F0;
    logic [23:0] vni [0:3];
    logic node_valid [0:3] = '{1'b1, 1'b0, 1'b1, 1'b1};
    logic vni_enable [0:3] = '{1'b1, 1'b1, 1'b0, 1'b1};
    int count;

    // nodes valid with the VNI checked, invalid with a matching VNI, valid with a VNI ignored
    start_case("slice 0, node valid and VNI");
    root_write(0, cut_settings(NODE_BASE, 0, 0, 2, 6, 0, 0));
    for (int n = 0; n < 4; n++) begin
      logic [23:0] node_vni;
      vni[n] = {22'($urandom), 2'(n)};
      node_vni = vni_enable[n] ? vni[n] : vni[n] ^ 24'hA5_5A00;
      node_write(0, NODE_BASE + n, node_word(node_valid[n], vni_enable[n], node_vni,
                                             cut_settings(LEAF_BASE + n, $urandom_range(0, 7), $urandom_range(0, 31),
                                                          0, $urandom_range(0, 7), $urandom_range(0, 31), 0)));
      leaf_write(0, LEAF_BASE + n, {192'd0, range_rule(16'd50, FIRST_ID + 12'(n), 32'd0, 6'd0, 32'd0, 6'd0, 16'd0,
                                                       16'hFFFF, 16'd0, 16'hFFFF, 8'd0, 1'b1)});
    end

    // each node's VNI with one bit above the node select flipped, then the VNI itself
    count = 0;
    for (int n = 0; n < 4; n++) begin
      for (int flip = 2; flip <= 24; flip++) begin
        logic [127:0] key;
        logic [79:0] expected;
        key = random_key();
        key[127:104] = flip < 24 ? vni[n] ^ (24'd1 << flip) : vni[n];
        expected = node_valid[n] && (!vni_enable[n] || flip == 24) ? outcome(1'b1, FIRST_ID + 12'(n), 64'd0) : miss();
        put_key(count, key, expected, expected);
        count++;
      end
    end
    key_pass(count);
    $display("slice 0: %0d keys over nodes %0d to %0d", count, NODE_BASE, NODE_BASE + 3);
  endtask

  // node cut 0 of width 4 to 8 at every offset that keeps bit 3 inside an address, in slice 0
  task automatic node_cut_bit3();
    localparam int NODE = 150;
    localparam int LEAF = 170;
    localparam logic [11:0] FIRST_ID = 12'h0E0;
    int settings;

    // every key reaches the node, whose cut sends it to the leaf or eight above it
    start_case("slice 0, node cut bit 3");
    root_write(0, cut_settings(NODE, 6, 0, 0, 6, 0, 0));
    for (int j = 0; j < 2; j++) begin
      leaf_write(0, LEAF + 8 * j, {192'd0, range_rule(16'd50, FIRST_ID + 12'(8 * j), 32'd0, 6'd0, 32'd0, 6'd0,
                                                      16'd0, 16'hFFFF, 16'd0, 16'hFFFF, 8'd0, 1'b1)});
    end

    // two keys with the cut bits clear except bit 3 in the second
    settings = 0;
    for (int field = 1; field <= 2; field++) begin
      for (int offset = 0; offset <= 28; offset++) begin
        int width;
        logic [31:0] cut;
        logic [127:0] keys [0:1];
        width = 4 + offset % 5;
        case_name = $sformatf("slice 0, node %s cut bit 3 at %0d, width %0d", field_name(field), offset, width);
        cut = cut_settings(LEAF, field, offset, width, $urandom_range(0, 7), $urandom_range(0, 31), 0);
        node_write(0, NODE, node_word(1'b1, 1'b0, 24'd0, cut));
        keys[0] = random_key();
        for (int b = offset; b < offset + width && b < 32; b++) keys[0][field_bit(field, b)] = 1'b0;
        keys[1] = keys[0];
        keys[1][field_bit(field, offset + 3)] = 1'b1;
        for (int j = 0; j < 2; j++) begin
          logic [79:0] expected;
          if (cut_index(cut, keys[j]) != 8'(LEAF + 8 * j)) fail($sformatf("key %0d misses leaf %0d", j, LEAF + 8 * j));
          expected = outcome(1'b1, FIRST_ID + 12'(8 * j), 64'd0);
          put_key(j, keys[j], expected, expected);
        end
        key_pass(2);
        settings++;
      end
    end
    $display("slice 0: %0d node cuts with bit 3 set and clear", settings);
  endtask

  // a core reset must clear the subtables, nodes and leaves that slice 0 held before it
  task automatic reset_clears_tables();
    localparam int LEAF = 90;
    localparam logic [11:0] LEAF_ID = 12'h0D0;
    localparam logic [11:0] TUPLE_ID = 12'h0D1;
    logic [127:0] keys [0:3];
    int subtable;
    int row;

    // reach node 0 under a zero root cut, as after a reset, and hit a rule under a zero mask
    start_case("slice 0, tables across a core reset");
    root_write(0, 32'd0);
    node_write(0, 0, node_word(1'b1, 1'b0, 24'd0, cut_settings(LEAF, 6, 0, 0, 6, 0, 0)));
    leaf_write(0, LEAF, {192'd0, range_rule(16'hFFFF, LEAF_ID, 32'd0, 6'd0, 32'd0, 6'd0, 16'd0, 16'hFFFF, 16'd0,
                                            16'hFFFF, 8'd6, 1'b0)});
    insert_rule(0, random_key(), 16'hFFFE, TUPLE_ID, 16'h0000, subtable, row);
    for (int k = 0; k < 4; k++) begin
      logic [79:0] expected;
      keys[k] = random_key();
      keys[k][7:0] = k < 2 ? 8'd6 : 8'd17;
      expected = outcome(1'b1, k < 2 ? LEAF_ID : TUPLE_ID, 64'd0);
      put_key(k, keys[k], expected, expected);
    end
    key_pass(4);

    // reset the core and expect misses with the default action cleared
    core_rst_hold = 10;
    core_rst_request = 1'b1;
    for (int i = 0; i < 100 && core_state == CORE_RUN; i++) @(negedge core_clk);
    core_ready_wait();
    default_action = '0;
    for (int t = 0; t < 4; t++) begin
      table_mask[0][t] = '0;
      for (int r = 0; r < 256; r++) occupied[0][t][r] = 1'b0;
    end
    for (int k = 0; k < 4; k++) put_key(k, keys[k], miss(), miss());
    key_pass(4);
    $display("slice 0: subtable row %0d, node 0 and leaf %0d cleared by the core reset", row, LEAF);
  endtask

  // run the plan

  initial begin
    string base;
    bit directed;
    for (int i = 0; i < 2048; i++) plan_mem[i] = '0;
    for (int i = 0; i < 64; i++) shadow[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_fails=%d", max_fails));
    directed = test_name == "hit_clear" || test_name == "port_range" || test_name == "fabric_command" ||
               test_name == "tree_cuts";
    base = {"tests/cases/", test_name};
    $display("test %s, core_clk %0d ps, fabric_clk 2500 ps", test_name, core_low_ps + core_high_ps);
    if (!directed) begin
      $readmemh({base, "_plan.hex"}, plan_mem);
      $readmemh({base, "_cmd.hex"}, cmd_mem);
      $readmemh({base, "_stage.hex"}, stage_mem);
      $readmemh({base, "_key.hex"}, key_mem);
      $readmemh({base, "_ahb.hex"}, ahb_mem);
      if (plan_mem[0][255:248] == 8'h00) begin
        $display("BENCH FAIL no plan for test %s", test_name);
        $finish;
      end
    end

    // bring both domains out of reset
    repeat (8) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    core_ready_wait();

    if (directed) directed_start();
    case (test_name)
      "hit_clear": hit_clear_run();
      "port_range": port_range_run();
      "fabric_command": fabric_command_run();
      "tree_cuts": tree_cuts_run();
      default: run_plan();
    endcase
    stop_traffic();
    repeat (20) @(negedge core_clk);
    if (slot_allow != 0 || slot_optional != 0) fail("update slots left unused at the end");

    if (measure_count > 0) begin
      real rate;
      rate = real'(measure_count) / (real'(measure_last - measure_first + 1) * period_ns) * 1000.0;
      $display("FIGURE mlookups_per_s %0.1f", rate);
      $display("FIGURE traffic_start_ns %0.1f", measure_start_ns);
      $display("FIGURE traffic_end_ns %0.1f", measure_end_ns);
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE init_cycles %0d", init_cycles);
    $display("FIGURE cycles %0d", core_edge);
    $display("%0d core resets, %0d update slots, %0d keys lost to resets", reset_acts, slots, lost_keys);
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", fails);
    $finish;
  end

  // end a run that hangs
  initial begin
    #300us;
    $display("BENCH FAIL watchdog at %0.1f ns in case %s", $realtime, case_name);
    $finish;
  end

endmodule
