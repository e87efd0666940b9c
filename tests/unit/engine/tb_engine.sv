// Unit testbench of one search engine against the reference model's cases
module tb_engine;

  parameter int BROADCAST_STAGES = 1;

  localparam int MAX_VECTORS = 256;
  localparam logic [63:0] NO_DECISION = '1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic         bc_valid = 1'b0;
  logic [3:0]   bc_bundle = '0;
  logic [2:0]   bc_row = '0;
  logic [127:0] bc_data = '0;
  logic         wv_load = 1'b0;
  logic [127:0] wv_y = '0;
  logic [7:0]   wv_tag = '0;
  logic [3:0]   wv_bundle = '0;
  logic [4:0]   wv_cap = '0;
  logic [3:0]   wv_scale = '0;
  logic         wv_full;
  logic         ctx_free;
  logic         dr_valid;
  logic [31:0]  dr_symbols;
  logic [19:0]  dr_metric;
  logic [7:0]   dr_tag;
  logic         dr_cap;
  logic         dr_load;
  logic         dr_take = 1'b0;
  logic         done_valid;
  logic [3:0]   done_bundle;
  logic         drop;
  logic         idle;

  sd_engine #(
    .SPILL_DEPTH(4),
    .BROADCAST_STAGES(BROADCAST_STAGES)
  ) u_engine (
    .clk(clk),
    .rst(rst),
    .test_mode(1'b0),
    .bc_valid(bc_valid),
    .bc_bundle(bc_bundle),
    .bc_row(bc_row),
    .bc_data(bc_data),
    .wv_load(wv_load),
    .wv_y(wv_y),
    .wv_tag(wv_tag),
    .wv_bundle(wv_bundle),
    .wv_cap(wv_cap),
    .wv_scale(wv_scale),
    .wv_full(wv_full),
    .ctx_free(ctx_free),
    .dr_valid(dr_valid),
    .dr_symbols(dr_symbols),
    .dr_metric(dr_metric),
    .dr_tag(dr_tag),
    .dr_cap(dr_cap),
    .dr_load(dr_load),
    .dr_take(dr_take),
    .done_valid(done_valid),
    .done_bundle(done_bundle),
    .drop(drop),
    .idle(idle)
  );

  // case data
  logic [127:0] factors [128];
  logic [127:0] loaded [128];
  logic [139:0] vectors [MAX_VECTORS];
  logic [63:0]  expected [MAX_VECTORS];
  logic [7:0]   expected_drops [MAX_VECTORS];
  logic         received [MAX_VECTORS];
  int           load_cycle [MAX_VECTORS];

  int  cycle = 0;
  int  passed = 0;
  int  failed = 0;
  int  decisions = 0;
  int  done_pulses = 0;
  int  drops = 0;
  int  drops_wanted;
  int  take_percent = 100;
  int  longest = 0;
  int  count;
  int  cap;
  int  scale;
  bit  checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failed++;
    $display("FAIL %s", message);
  endtask

  task automatic read_case(input string folder, input string expected_file, input string drops_file);
    for (int index = 0; index < MAX_VECTORS; index++) begin
      expected[index] = NO_DECISION;
      expected_drops[index] = '1;
      received[index] = 1'b0;
    end
    $readmemh({folder, "/factors.hex"}, factors);
    $readmemh({folder, "/vectors.hex"}, vectors);
    $readmemh({folder, "/", expected_file}, expected);
    $readmemh({folder, "/", drops_file}, expected_drops);
    count = 0;
    while (count < MAX_VECTORS && expected[count] != NO_DECISION) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no expected decisions in %s/%s", folder, expected_file);
    end

    // the model's drops for each vector, 255 standing for 255 or more
    drops_wanted = 0;
    for (int index = 0; index < count; index++) begin
      if ($isunknown(expected_drops[index]) || expected_drops[index] == 8'hFF) begin
        $fatal(1, "%s/%s has no line %0d", folder, drops_file, index);
      end
      drops_wanted += int'(expected_drops[index]);
    end
  endtask

  // rows that differ from what the engine holds, or every row
  task automatic broadcast(input bit changed_only);
    int rows = 0;
    for (int index = 0; index < 128; index++) begin
      if (!changed_only || loaded[index] != factors[index]) begin
        @(negedge clk);
        bc_valid = 1'b1;
        bc_bundle = 4'(index / 8);
        bc_row = 3'(index % 8);
        bc_data = factors[index];
        loaded[index] = factors[index];
        rows++;
      end
    end
    @(negedge clk);
    bc_valid = 1'b0;
    repeat (BROADCAST_STAGES + 2) @(negedge clk);
    $display("broadcast %0d rows", rows);
  endtask

  task automatic send_vectors();
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      while (wv_full) begin
        @(negedge clk);
      end
      wv_load = 1'b1;
      {wv_bundle, wv_tag, wv_y} = vectors[index];
      wv_cap = 5'(cap);
      wv_scale = 4'(scale);
      load_cycle[wv_tag] = cycle;
      @(negedge clk);
      wv_load = 1'b0;
    end
  endtask

  task automatic wait_decisions();
    int limit;
    limit = cycle + count * 8 * 26 + 2000;
    while (decisions < count && cycle < limit) begin
      @(negedge clk);
    end
    if (decisions < count) begin
      fail($sformatf("%0d of %0d decisions after the time limit", decisions, count));
    end
    repeat (4) @(negedge clk);
    if (!idle || !ctx_free || wv_full) begin
      fail("engine not idle after the last decision");
    end
  endtask

  // decision register, with random backpressure
  always @(negedge clk) begin
    dr_take = 1'b0;
    if (dr_valid && $urandom_range(99) < take_percent) begin
      dr_take = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && dr_valid && dr_take) begin
      int tag;
      logic [63:0] got;
      tag = int'(dr_tag);
      got = {3'b0, dr_cap, dr_metric, dr_symbols, dr_tag};
      decisions <= decisions + 1;
      if (!checking || tag >= count) begin
        fail($sformatf("unexpected decision tag %0d", tag));
      end else if (received[tag]) begin
        fail($sformatf("second decision for tag %0d", tag));
      end else if (got != expected[tag]) begin
        fail($sformatf("tag %0d cap %0d got %016x expected %016x", tag, cap, got, expected[tag]));
      end else begin
        passed++;
      end
      if (tag < MAX_VECTORS) begin
        received[tag] = 1'b1;
      end
    end
    if (!rst && dr_load) begin
      int tag;
      tag = int'(dr_tag);
      if (!done_valid || done_bundle != vectors[tag][139:136]) begin
        fail($sformatf("done pulse or bundle wrong for tag %0d", tag));
      end
      if (cycle - load_cycle[tag] > longest) begin
        longest = cycle - load_cycle[tag];
      end
    end
    if (!rst && done_valid) begin
      done_pulses <= done_pulses + 1;
    end
    if (!rst && drop) begin
      drops <= drops + 1;
    end
  end

  // pass trace for debugging
  bit trace = 1'b0;

  always @(posedge clk) begin
    if (trace && u_engine.stage_valid[0]) begin
      $display("%0d S0 ctx %0d kind %0d level %0d metric %0d rec %0d sym %0d left %0d best %08x", cycle,
               u_engine.context_s0, u_engine.s0_pass.kind, u_engine.s0_pass.level, u_engine.s0_pass.metric,
               u_engine.s0_pass.record, u_engine.s0_pass.symbol, u_engine.left[u_engine.context_s0], u_engine.s0_best);
    end
    if (trace && u_engine.stage_valid[4]) begin
      $display("%0d S4 b %0d k0 %0d up %0d path %08x", cycle, $signed(u_engine.b_child_s4), u_engine.k0_child_s4,
               u_engine.up_child_s4, u_engine.pass[4].path);
    end
    if (trace && u_engine.stage_valid[7]) begin
      $display("%0d S7 ctx %0d x %08x y %08x count %0d descend %0d", cycle, u_engine.stage_context[7],
               u_engine.s7_x, u_engine.s7_y, u_engine.s7_count, u_engine.s7_descend);
    end
  end

  task automatic run_phase(input string folder, input string expected_file, input string drops_file,
                           input bit changed_only);
    read_case(folder, expected_file, drops_file);
    broadcast(changed_only);
    decisions = 0;
    drops = 0;
    checking = 1'b1;
    fork
      send_vectors();
      wait_decisions();
    join
    checking = 1'b0;
    if (drops != drops_wanted) begin
      fail($sformatf("%s %s: %0d heap entries dropped, the model drops %0d", folder, expected_file, drops,
                     drops_wanted));
    end
    $display("%s %s: %0d vectors, %0d drops, longest load-to-decision %0d cycles", folder, expected_file, count,
             drops, longest);
  endtask

  initial begin
    string folder;
    string second;
    string expected_file;
    string drops_file;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "missing +case=FOLDER");
    end
    if (!$value$plusargs("cap=%d", cap)) begin
      cap = 24;
    end
    if (!$value$plusargs("scale=%d", scale)) begin
      scale = 0;
    end
    if (!$value$plusargs("take=%d", take_percent)) begin
      take_percent = 100;
    end
    trace = $test$plusargs("trace");
    expected_file = $sformatf("expected_cap%0d_scale%0d.hex", cap, scale);
    drops_file = $sformatf("drops_cap%0d_scale%0d.hex", cap, scale);

    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (!idle) begin
      fail("engine not idle after reset");
    end

    run_phase(folder, expected_file, drops_file, 1'b0);

    if ($value$plusargs("then=%s", second)) begin
      run_phase(second, expected_file, drops_file, 1'b1);
    end

    // a reset in the middle of a run empties every context
    if ($test$plusargs("reset")) begin
      read_case(folder, expected_file, drops_file);
      broadcast(1'b1);
      checking = 1'b1;
      fork
        send_vectors();
      join_none
      repeat (300) @(negedge clk);
      rst = 1'b1;
      checking = 1'b0;
      repeat (16) @(negedge clk);
      disable fork;
      wv_load = 1'b0;
      rst = 1'b0;
      @(negedge clk);
      if (!idle || dr_valid || wv_full) begin
        fail("reset left the engine busy");
      end
      run_phase(folder, expected_file, drops_file, 1'b1);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "engine unit bench failed");
    end
    $finish;
  end

endmodule
