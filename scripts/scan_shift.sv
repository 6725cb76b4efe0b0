// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 8;
`endif
  localparam int CHECKED_BITS = 200;
  localparam int MAX_CYCLES = 4096;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Tie every functional input to an idle value, resets released. While scan_en is high every flop
  // takes its scan input, so these values do not reach the chains.
`ifdef TOP_LEVEL
  sortie_pcl dut (
    .key_valid    (1'b0),
    .key_data     ('0),
    .key_tag      ('0),
    .key_ready    (),
    .res_valid    (),
    .res_tag      (),
    .res_hit      (),
    .res_rule_id  (),
    .res_action   (),
    .ahb_hsel     (1'b0),
    .ahb_haddr    ('0),
    .ahb_htrans   ('0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    ('0),
    .ahb_hwdata   ('0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata   (),
    .ahb_hresp    (),
    .ahb_hresetn  (1'b1),
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (1'b1),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  pcl_slice dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .req_valid   (1'b0),
    .req_op      ('0),
    .req_key     ('0),
    .upd_data    ('0),
    .rsp_valid   (),
    .rsp_hit     (),
    .rsp_priority(),
    .rsp_rule_id (),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  int length [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int cycles;
  int passed;
  int failed;

  // A chain of an odd number of QN-only flops inverts.
  function automatic bit inverted(int chain);
    return length[chain] % 2 == 1;
  endfunction

  // Read one length a chain from the file that +chains names.
  task automatic read_lengths();
    string file;
    int channel;
    int index;
    int value;
    int found;
    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "no +chains file given");
    end
    channel = $fopen(file, "r");
    if (channel == 0) begin
      $fatal(1, "cannot open %s", file);
    end
    foreach (length[chain]) begin
      length[chain] = -1;
    end
    found = 0;
    while ($fscanf(channel, "%d %d\n", index, value) == 2) begin
      if (index < 0 || index >= CHAINS || value <= 0) begin
        $fatal(1, "%s: bad line %0d %0d", file, index, value);
      end
      length[index] = value;
      found++;
    end
    $fclose(channel);
    foreach (length[chain]) begin
      if (length[chain] < 0) begin
        $fatal(1, "%s gives no length for chain %0d", file, chain);
      end
    end
    $display("read %0d chain lengths from %s", found, file);
  endtask

  initial begin
    int longest;
    read_lengths();

    // Shift long enough to check CHECKED_BITS bits at the end of the longest chain.
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
      end
    end
    $display("shifting %0d cycles through %0d chains, the longest %0d flops", cycles, CHAINS, longest);
    $fflush();

    // Sample the outputs and then drive the next bit, half a period before each rising edge. A bit
    // that enters at cycle k leaves at cycle k + length, inverted once for each QN-only flop.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted(chain))) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ inverted(chain));
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #2.5;
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      fabric_clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("cycle %0d of %0d", cycle + 1, cycles);
        $fflush();
      end
    end

    // report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= CHECKED_BITS) begin
        passed++;
        $display("chain %2d: %4d flops, %s, %0d bits out as shifted in: pass", chain, length[chain],
                 inverted(chain) ? "inverting" : "not inverting", checked[chain]);
      end else begin
        failed++;
        $display("chain %2d: %4d flops, %0d of %0d bits wrong: FAIL", chain, length[chain],
                 errors[chain], checked[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
