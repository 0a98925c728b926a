`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int FAB_CHAIN = 8;
  localparam int WALK_SPAN = 64;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  mcs_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .fab_clk     (fab_clk),
    .fab_rst_n   (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .west_valid  (1'b0),
    .west_data   ('0),
    .west_ready  (),
    .east_valid  (),
    .east_data   (),
    .north_valid (1'b0),
    .north_data  ('0)
  );

  // tester clocks of 10 ns, fab_clk 3 ns behind core_clk
  always #5 core_clk = ~core_clk;
  initial begin
    #3;
    forever #5 fab_clk = ~fab_clk;
  end

  int length [CHAINS];
  int cycles [2];
  int errors [CHAINS];
  int checked [CHAINS];
  int edges [2];
  bit done [2];

  // 0011 repeated over the whole chain, then a one walking through zeros at a place of its own per chain
  function automatic bit pattern(int chain, int index);
    if (index < length[chain])
      return ((index + chain) % 4) >= 2;
    return index - length[chain] == 8 + 4 * chain;
  endfunction

  // sample each chain's output, then drive its next input, on the falling edge of its own clock
  task automatic shift_edge(int domain);
    int edge_count = edges[domain];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == FAB_CHAIN) != (domain == 1))
        continue;
      if (edge_count >= length[chain]) begin
        bit expected = pattern(chain, edge_count - length[chain]) ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5)
            $display("chain %0d: bit %0d read %b after %0d shifts, expected %b",
                     chain, edge_count - length[chain], scan_out[chain], edge_count, expected);
          errors[chain]++;
        end
      end
      scan_in[chain] = pattern(chain, edge_count);
    end
    edges[domain]++;
    if (edges[domain] > cycles[domain])
      done[domain] = 1'b1;
  endtask

  always @(negedge core_clk) shift_edge(0);
  always @(negedge fab_clk) shift_edge(1);

  initial begin
    string lengths_file;
    int handle;
    int offset_chain = -1;
    int offset = 0;
    int lane_flops = 0;
    int skip_lane_chain = -1;
    int failed = 0;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN SHIFT FAIL: no +lengths file");
      $finish;
    end
    // the reads stand alone, because Verilator skipped a $fscanf inside a condition
    handle = $fopen(lengths_file, "r");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int items = 0;
      if (handle != 0)
        items = $fscanf(handle, "%d", length[chain]);
      if (items != 1 || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: %s does not give %0d chain lengths", lengths_file, CHAINS);
        $finish;
      end
    end
    $fclose(handle);
    void'($value$plusargs("offset_chain=%d", offset_chain));
    void'($value$plusargs("offset=%d", offset));
    if (offset_chain >= 0)
      length[offset_chain] += offset;
    // a chain expected to bypass its lane, as the top's flops alone
    void'($value$plusargs("lane_flops=%d", lane_flops));
    void'($value$plusargs("skip_lane_chain=%d", skip_lane_chain));
    if (skip_lane_chain >= 0)
      length[skip_lane_chain] -= lane_flops;

    foreach (length[chain]) begin
      int domain = chain == FAB_CHAIN;
      if (2 * length[chain] + WALK_SPAN > cycles[domain])
        cycles[domain] = 2 * length[chain] + WALK_SPAN;
    end
    wait (done[0] && done[1]);

    foreach (length[chain]) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < length[chain] + WALK_SPAN)
        failed++;
    end
    if (failed)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end
endmodule
