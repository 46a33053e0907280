`timescale 1ns/1ps

module scan_shift_tb;

  // PORTS
  // In test mode the functional clocks stay low and both resets stay
  // released, so the reset-bypassed flip-flops shift freely.
  logic           clk_scan = 0;
  logic           test_mode = 1;
  logic           scan_en = 1;
  logic [15:0]    scan_in = '0;
  wire  [15:0]    scan_out;
  wire  [191:0]   frame_data;
  wire            frame_strobe;
  wire  [7:0]     ring_out_data;
  wire            ring_out_strobe;

  cordelia_tcc dut (
    .clk_core        (1'b0),
    .rst_core_n      (1'b1),
    .link_word       (768'd0),
    .link_valid      (24'd0),
    .frame_data      (frame_data),
    .frame_strobe    (frame_strobe),
    .clk_ring        (1'b0),
    .rst_ring_n      (1'b1),
    .ring_in_data    (8'd0),
    .ring_in_strobe  (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHAINS
  // One line a chain from the netlist: index, flip-flops, inversion.
  localparam int CHAINS = 16;
  localparam int EXTRA = 64;
  localparam real HALF_NS = 20.0;

  int length[CHAINS];
  bit inverted[CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int handle, index, flops, inversion, fields;
    bit seen[CHAINS];
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d\n", index, flops, inversion);
      if (fields <= 0)
        break;
      if (fields != 3 || index < 0 || index >= CHAINS || flops < 1)
        $fatal(1, "unreadable line in %s", path);
      length[index] = flops;
      inverted[index] = inversion[0];
      seen[index] = 1;
      if (flops > longest)
        longest = flops;
    end
    $fclose(handle);
    foreach (seen[index])
      if (!seen[index])
        $fatal(1, "chain %0d missing from %s", index, path);
  endtask

  // PATTERN
  // A 16-bit LFSR a chain, so that a chain one flip-flop longer or shorter
  // than the netlist says can never match.
  bit pattern[CHAINS][$];
  logic captured[CHAINS][$];

  function automatic void make_pattern(int cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state = 16'hACE1 ^ (16'h1D3 * (chain + 1));
      pattern[chain].delete();
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain].push_back(state[0]);
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  // SHIFT
  // scan_out is sampled late in the low phase, where a lock-up latch at the
  // end of a chain has passed its value too. Sample k follows k rising edges.
  initial begin
    int cycles, failures;
    read_chains();
    cycles = longest + EXTRA;
    make_pattern(cycles);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      clk_scan = 0;
      #(HALF_NS - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        captured[chain].push_back(scan_out[chain]);
      if (cycle < cycles)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][cycle];
      #1.0 clk_scan = 1;
      #(HALF_NS);
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int first_known = -1;
      automatic int arrival = -1;
      for (int sample = 0; sample <= cycles; sample++)
        if (first_known < 0 && !$isunknown(captured[chain][sample]))
          first_known = sample;
      for (int sample = length[chain]; sample <= cycles; sample++)
        if (captured[chain][sample] !== (pattern[chain][sample - length[chain]] ^ inverted[chain]))
          mismatches++;
      // where the pattern did arrive, for the report
      for (int delay = 1; delay <= cycles - 16 && arrival < 0; delay++) begin
        automatic bit same = 1;
        for (int sample = delay; sample <= cycles && same; sample++)
          same = captured[chain][sample] === (pattern[chain][sample - delay] ^ inverted[chain]);
        if (same)
          arrival = delay;
      end
      if (mismatches == 0 && first_known == length[chain]) begin
        $display("PASS chain %0d: %0d flip-flops, pattern at scan_out after %0d edges", chain, length[chain], length[chain]);
      end else begin
        automatic string found = arrival < 0 ? "nowhere" : $sformatf("after %0d edges", arrival);
        failures++;
        $error("chain %0d: %0d flip-flops, %0d of %0d samples wrong, first known sample after %0d edges, pattern found %s",
               chain, length[chain], mismatches, cycles - length[chain] + 1, first_known, found);
      end
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, longest %0d", CHAINS, longest);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
