// Sortie-PCL top-level testbench

`timescale 1ns/1ps

module sortie_pcl_tb;

  // contract figures
  localparam int LATENCY = 11;
  localparam int RESET_ACTS = 3;
  localparam int INIT_FIRST = 259;
  localparam int INIT_LAST = 262;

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

  logic [63:0] shadow [0:63];
  int slot_allow = 0;
  int slot_optional = 0;
  int slots = 0;
  int hrc_row = -1;
  bit hrc_taken = 1'b0;
  logic [63:0] hrc_snapshot;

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
    if (drop_core) slot_optional++;
    else if (flags & CMD_SLOT) slot_allow++;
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

  // run the plan

  initial begin
    string base;
    for (int i = 0; i < 2048; i++) plan_mem[i] = '0;
    for (int i = 0; i < 64; i++) shadow[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_fails=%d", max_fails));
    base = {"tests/cases/", test_name};
    $display("test %s, core_clk %0d ps, fabric_clk 2500 ps", test_name, core_low_ps + core_high_ps);
    $readmemh({base, "_plan.hex"}, plan_mem);
    $readmemh({base, "_cmd.hex"}, cmd_mem);
    $readmemh({base, "_stage.hex"}, stage_mem);
    $readmemh({base, "_key.hex"}, key_mem);
    $readmemh({base, "_ahb.hex"}, ahb_mem);
    if (plan_mem[0][255:248] == 8'h00) begin
      $display("BENCH FAIL no plan for test %s", test_name);
      $finish;
    end

    // bring both domains out of reset
    repeat (8) @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    core_ready_wait();

    run_plan();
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
