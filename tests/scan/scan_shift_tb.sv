// Scan shift testbench for the final netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTH, PARITY, PATTERN and CYCLES, written with the stimulus
  `include "chains.svh"

  localparam real PERIOD = 10.0;

  logic                core_clk = 1'b0;
  logic                fab_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = 'x;
  wire  [CHAINS-1:0]   scan_out;
  logic [CYCLES-1:0]   stimulus [CHAINS];
  logic [CHAINS-1:0]   observed [CYCLES];

  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) fab_clk = ~fab_clk;

  // shift mode, resets inactive, functional inputs idle
  kohuhu_sd dut (
    .core_clk  (core_clk),
    .core_rst_n(1'b1),
    .fab_clk   (fab_clk),
    .fab_rst_n (1'b1),
    .fct_tvalid(1'b0),
    .fct_tready(),
    .fct_tdata ('0),
    .fct_tuser ('0),
    .fct_tlast (1'b0),
    .vec_tvalid(1'b0),
    .vec_tready(),
    .vec_tdata ('0),
    .vec_tuser ('0),
    .dec_tvalid(),
    .dec_tready(1'b0),
    .dec_tdata (),
    .dec_tuser (),
    .hsel      (1'b0),
    .haddr     ('0),
    .htrans    ('0),
    .hwrite    (1'b0),
    .hsize     ('0),
    .hburst    ('0),
    .hprot     ('0),
    .hwdata    ('0),
    .hready    (1'b1),
    .hreadyout (),
    .hrdata    (),
    .hresp     (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift
  // Each falling edge samples scan_out and then drives the next bit, so the
  // bit driven before rising edge k is due at scan_out on falling edge
  // k + LENGTH, inverted if the chain's parity is odd.
  initial begin
    string stimulus_file;
    string observed_file;
    int    fd;
    int    passed;
    int    failed;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file))
      $fatal(1, "scan shift: +stimulus= and +observed= are needed");
    for (int chain = 0; chain < CHAINS; chain++)
      stimulus[chain] = 'x;
    $readmemb(stimulus_file, stimulus);
    for (int chain = 0; chain < CHAINS; chain++)
      if ($isunknown(stimulus[chain]))
        $fatal(1, "scan shift: no stimulus for chain %0d in %s", chain, stimulus_file);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][cycle];
    end

    // compare
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int mismatches;
      int first_mismatch;
      first_known = -1;
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = 0; cycle < CYCLES && first_known < 0; cycle++)
        if (!$isunknown(observed[cycle][chain]))
          first_known = cycle;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        logic expected;
        logic actual;
        expected = stimulus[chain][bit_index] ^ PARITY[chain];
        actual = observed[bit_index + LENGTH[chain]][chain];
        if (actual !== expected) begin
          mismatches++;
          if (first_mismatch < 0)
            first_mismatch = bit_index;
        end
      end
      if (mismatches == 0 && first_known == LENGTH[chain]) begin
        passed++;
        $display("chain %0d: ok, %0d bits out after %0d cycles", chain, PATTERN, LENGTH[chain]);
      end else begin
        failed++;
        $display("chain %0d: FAIL, %0d of %0d bits wrong (first at bit %0d), first known output after %0d cycles, expected %0d",
                 chain, mismatches, PATTERN, first_mismatch, first_known, LENGTH[chain]);
      end
    end

    // observed bits for diagnosis, one line a cycle, chain 0 last
    fd = $fopen(observed_file, "w");
    if (fd == 0)
      $fatal(1, "scan shift: cannot write %s", observed_file);
    for (int cycle = 0; cycle < CYCLES; cycle++)
      $fdisplay(fd, "%b", observed[cycle]);
    $fclose(fd);

    $display("scan shift: %0d chains passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("scan shift: %0d chains failed", failed);
    $finish;
  end

endmodule
