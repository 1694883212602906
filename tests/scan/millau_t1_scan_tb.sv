// Shift check of the eight scan chains of a stitched netlist against the chain description.
`timescale 1ns/1ps

module millau_t1_scan_tb;

  localparam int CHAINS = 8;
  localparam real TESTER_HALF_NS = 20.0;
  localparam int PATTERN_EXTRA = 300;
  localparam int MAX_LENGTH = 100000;
  localparam int ERROR_LIMIT = 10;

  // CHAIN DESCRIPTION
  // One line a chain, "chain C flops F ring R lockup L", where F counts every flop of the chain. A lockup latch
  // adds half a cycle, so the shift latency of a chain is F cycles.
  int length [CHAINS];
  int lockups [CHAINS];
  int described_flops = 0;
  int described_lockups = 0;
  int longest = 0;
  int netlist_flops = -1;
  int netlist_lockups = -1;
  logic description_ok = 1'b1;

  initial begin
    string path;
    int handle;
    int chain;
    int flops;
    int ring;
    int lockup;
    int fields;
    logic [CHAINS-1:0] seen;

    seen = '0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: no chain description given (+chains=FILE)");
    void'($value$plusargs("scan_flops=%d", netlist_flops));
    void'($value$plusargs("lockups=%d", netlist_lockups));
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "SCAN FAIL: cannot open %s", path);
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "chain %d flops %d ring %d lockup %d\n", chain, flops, ring, lockup);
      if (fields == -1) break;
      if (fields != 4 || chain < 0 || chain >= CHAINS || seen[chain] || flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: unreadable or repeated line in %s", path);
      end
      seen[chain] = 1'b1;
      length[chain] = flops;
      lockups[chain] = lockup;
      described_flops += flops;
      described_lockups += lockup;
      if (flops > longest) longest = flops;
    end
    $fclose(handle);
    if (seen != '1) $fatal(1, "SCAN FAIL: %s describes %0d of %0d chains", path, $countones(seen), CHAINS);
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d lockup %0d", c, length[c], lockups[c]);
    end
    if (netlist_flops != described_flops) begin
      $error("SCAN FAIL: the netlist has %0d scan flops and the chains hold %0d", netlist_flops, described_flops);
      description_ok = 1'b0;
    end
    if (netlist_lockups != described_lockups) begin
      $error("SCAN FAIL: the netlist has %0d lockup latches and the description %0d", netlist_lockups,
             described_lockups);
      description_ok = 1'b0;
    end
  end

  // TESTER CLOCK
  // In shift mode both clock pins take the tester clock.
  logic tester_clk = 1'b0;

  initial begin
    #(TESTER_HALF_NS);
    forever #(TESTER_HALF_NS) tester_clk = ~tester_clk;
  end

  // TILE IN SHIFT MODE
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        in_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        out_valid;
  logic [31:0] out_data;
  logic [3:0]  out_keep;
  logic [7:0]  out_tag;
  logic        out_first;
  logic        out_last;
  logic        out_pass_valid;
  logic [15:0] out_pass_length;

  millau_t1 dut (
    .clk(tester_clk),
    .rst_n(1'b1),
    .ring_clk(tester_clk),
    .ring_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(64'd0),
    .in_first(1'b0),
    .in_last(1'b0),
    .in_band(2'd0),
    .ring_in_data(8'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_tag(out_tag),
    .out_first(out_first),
    .out_last(out_last),
    .out_pass_valid(out_pass_valid),
    .out_pass_length(out_pass_length)
  );

  // PATTERN
  // Each chain gets its own 16-bit LFSR sequence, with a run of ones and a run of zeros at the start.
  logic pattern [CHAINS][$];

  function automatic void build_patterns(input int cycles);
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(c * 16'h1357);
      pattern[c].delete();
      for (int k = 0; k < cycles; k++) begin
        if (k < 8) pattern[c].push_back(1'b1);
        else if (k < 16) pattern[c].push_back(1'b0);
        else begin
          pattern[c].push_back(lfsr[0]);
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endfunction

  // SHIFT AND COMPARE
  // The bit driven before edge e reaches scan_out after edge e + F - 1, and is sampled on the falling edge.
  int compared [CHAINS];
  int mismatched [CHAINS];
  int reported = 0;

  initial begin
    int cycles;
    int failed_chains;

    wait (longest > 0);
    cycles = longest + PATTERN_EXTRA;
    build_patterns(cycles);
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      mismatched[c] = 0;
    end

    @(negedge tester_clk);
    for (int e = 1; e <= cycles; e++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][e - 1];
      @(posedge tester_clk);
      @(negedge tester_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (e >= length[c]) begin
          logic expected;
          expected = pattern[c][e - length[c]];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatched[c]++;
            reported++;
            if (reported <= ERROR_LIMIT) begin
              $display("SCAN MISMATCH chain %0d shift %0d scan_out %b expected %b", c, e, scan_out[c], expected);
            end
          end
        end
      end
    end

    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d compared %0d mismatched %0d", c, compared[c], mismatched[c]);
      if (mismatched[c] != 0 || compared[c] < PATTERN_EXTRA) failed_chains++;
    end
    if (failed_chains != 0 || !description_ok) begin
      $error("SCAN FAIL: %0d of %0d chains do not shift as described", failed_chains, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
