// Four-state reset check of sortie_pcl

`timescale 1ns/1ps

module four_state_tb;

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
`ifdef LEAVE_HRESETN_UNKNOWN
  logic         ahb_hresetn = 1'bx;
`else
  logic         ahb_hresetn = 1'b0;
`endif
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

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
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  always #0.4715 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  int failures = 0;
  int checked = 0;
  int accepted = 0;
  int results = 0;
  bit checking = 1'b0;

  task automatic report(input string message);
    failures++;
    if (failures <= 10) $display("FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // check the control outputs on every core edge once the resets have acted
  always @(posedge core_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown(key_ready)) report($sformatf("key_ready is %b", key_ready));
      if ($isunknown(res_valid)) report($sformatf("res_valid is %b", res_valid));
      if ($isunknown(ahb_hreadyout)) report($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report($sformatf("ahb_hresp is %b", ahb_hresp));
      if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out));
      if ($isunknown(res_tag) || $isunknown(res_hit) || $isunknown(res_rule_id) || $isunknown(res_action)) begin
        report($sformatf("result fields are tag %h hit %b rule %h action %h", res_tag, res_hit, res_rule_id,
                         res_action));
      end
      if (key_valid === 1'b1 && key_ready === 1'b1) accepted++;
      if (res_valid === 1'b1) results++;
    end
  end

  // one AHB transfer with no wait state; the read data is returned
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                          output logic [31:0] read_data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = value;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      report($sformatf("transfer to %h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
    end
    read_data = ahb_hrdata;
  endtask

  initial begin
    logic [31:0] value;

    // hold both resets with the inputs quiet
    $display("four-state: resets held");
    repeat (4) @(posedge fabric_clk);
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    repeat (6) @(posedge core_clk);
    @(negedge fabric_clk);
`ifndef LEAVE_HRESETN_UNKNOWN
    ahb_hresetn = 1'b1;
`endif
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("four-state: resets released at %0.3f ns", $realtime);

    // offer keys while initialisation holds key_ready low, and read ID meanwhile
    @(negedge core_clk);
    key_valid = 1'b1;
    key_data = 128'h0000_0007_0A00_0001_0A00_0002_1F90_0050_0611;
    transfer(1'b0, 12'h000, 32'd0, value);
    $display("four-state: ID reads %h", value);
    if (value !== 32'h5043_4C03) report($sformatf("ID reads %h", value));

    // wait for initialisation, then send a few keys back to back
    for (int i = 0; i < 400 && key_ready !== 1'b1; i++) @(negedge core_clk);
    if (key_ready !== 1'b1) report("key_ready never rose");
    $display("four-state: key_ready high at %0.3f ns", $realtime);
    for (int i = 0; i < 24; i++) begin
      @(negedge core_clk);
      key_data[23:8] = 16'(i * 97);
      key_tag = 16'(i);
      key_valid = i % 5 != 4;
    end
    @(negedge core_clk);
    key_valid = 1'b0;
    repeat (40) @(negedge core_clk);

    // read and clear hit-bitmap row 0, which no key has hit, and read it back through HITS
    transfer(1'b1, 12'h008, 32'h0000_000A, value);
    for (int i = 0; i < 100; i++) begin
      transfer(1'b0, 12'h004, 32'd0, value);
      if (value[0] !== 1'b1) break;
    end
    for (int address = 12'h010; address <= 12'h014; address += 4) begin
      transfer(1'b0, 12'(address), 32'd0, value);
      $display("four-state: HITS word at %h reads %h", address, value);
      if (value !== 32'd0) report($sformatf("HITS word at %h reads %h", address, value));
    end

    $display("four-state: %0d core edges checked, %0d keys accepted, %0d results", checked, accepted, results);
    if (results != accepted || accepted == 0) report($sformatf("%0d results for %0d keys", results, accepted));
    if (failures == 0) $display("four-state: PASS");
    else $display("four-state: FAIL, %0d unknown or wrong values", failures);
    $finish;
  end

  // end a run that hangs
  initial begin
    #2000;
    $display("four-state: FAIL, watchdog");
    $finish;
  end

endmodule
