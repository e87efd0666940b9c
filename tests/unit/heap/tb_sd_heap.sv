// Unit testbench of sd_heap against an exact descent model and a plain priority queue
`timescale 1ns / 1ps

module tb_sd_heap;

  parameter int SPILL_DEPTH = 4;

  localparam int CONTEXTS = 8;
  localparam int SLOTS = 31;
  localparam int RECORDS = 32;
  localparam logic [19:0] METRIC_MAX = 20'hfffff;

  localparam int IDLE = 0;
  localparam int ACTIVE = 1;
  localparam int ABANDONED = 2;

  logic        clk;
  logic        rst;
  logic [2:0]  slot;
  logic        s0_best_valid;
  logic [31:0] s0_best;
  logic        s0_pop;
  logic        s0_clear;
  logic        s7_descend;
  logic [1:0]  s7_count;
  logic [31:0] s7_x;
  logic [31:0] s7_y;
  logic        drop;

  sd_heap #(
    .SPILL_DEPTH(SPILL_DEPTH)
  ) dut (
    .clk(clk),
    .rst(rst),
    .test_mode(1'b0),
    .slot(slot),
    .s0_best_valid(s0_best_valid),
    .s0_best(s0_best),
    .s0_pop(s0_pop),
    .s0_clear(s0_clear),
    .s7_descend(s7_descend),
    .s7_count(s7_count),
    .s7_x(s7_x),
    .s7_y(s7_y),
    .drop(drop)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // random numbers, the same sequence in every simulator
  logic [63:0] rng_state;

  function automatic int unsigned random_below(input int unsigned limit);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return int'(rng_state[47:16] % 32'(limit));
  endfunction

  function automatic bit chance(input int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [24:0] key(input logic [31:0] entry);
    return {entry[31:12], entry[8:4]};
  endfunction

  // error reporting
  int errors;
  int cycle;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // exact model of one context: 31 slots, a sorted spill store, the pending hole
  logic [31:0] model_slot [CONTEXTS][1:SLOTS];
  bit          model_valid [CONTEXTS][1:SLOTS];
  logic [31:0] model_spill [CONTEXTS][SPILL_DEPTH + 2];
  int          model_spill_count [CONTEXTS];
  bit          model_hole [CONTEXTS];

  // plain priority queue of the live entries
  logic [31:0] plain_entry [CONTEXTS][64];
  int          plain_count [CONTEXTS];

  function automatic void model_clear(input int context_index);
    for (int index = 1; index <= SLOTS; index++) begin
      model_valid[context_index][index] = 1'b0;
    end
    model_spill_count[context_index] = 0;
    model_hole[context_index] = 1'b0;
    plain_count[context_index] = 0;
  endfunction

  function automatic int model_live(input int context_index);
    int live;
    live = model_spill_count[context_index];
    for (int index = 1; index <= SLOTS; index++) begin
      live += int'(model_valid[context_index][index]);
    end
    return live;
  endfunction

  function automatic bit model_smallest(input int context_index, output logic [31:0] entry, output bit from_spill);
    bit root_valid;
    bit spill_valid;
    root_valid = model_valid[context_index][1];
    spill_valid = model_spill_count[context_index] > 0;
    from_spill = spill_valid && (!root_valid || key(model_spill[context_index][0]) < key(model_slot[context_index][1]));
    entry = from_spill ? model_spill[context_index][0] : model_slot[context_index][1];
    return root_valid || spill_valid;
  endfunction

  function automatic void spill_remove_head(input int context_index);
    for (int index = 1; index < model_spill_count[context_index]; index++) begin
      model_spill[context_index][index - 1] = model_spill[context_index][index];
    end
    model_spill_count[context_index]--;
  endfunction

  function automatic void spill_insert(input int context_index, input logic [31:0] entry);
    int position;
    position = model_spill_count[context_index];
    while (position > 0 && key(entry) < key(model_spill[context_index][position - 1])) begin
      model_spill[context_index][position] = model_spill[context_index][position - 1];
      position--;
    end
    model_spill[context_index][position] = entry;
    model_spill_count[context_index]++;
  endfunction

  function automatic int free_below(input int context_index, input int top);
    int free;
    int first;
    int width;
    free = 0;
    first = top;
    width = 1;
    while (first <= SLOTS) begin
      for (int index = first; index < first + width; index++) begin
        free += int'(!model_valid[context_index][index]);
      end
      first = 2 * first;
      width = 2 * width;
    end
    return free;
  endfunction

  function automatic int emptier_child(input int context_index, input int parent);
    int left;
    left = 2 * parent;
    if (left > SLOTS) begin
      return left;
    end
    return free_below(context_index, left) >= free_below(context_index, left + 1) ? left : left + 1;
  endfunction

  function automatic void model_extract(input int context_index);
    logic [31:0] entry;
    bit from_spill;
    void'(model_smallest(context_index, entry, from_spill));
    if (from_spill) begin
      spill_remove_head(context_index);
    end else begin
      model_valid[context_index][1] = 1'b0;
      model_hole[context_index] = 1'b1;
    end
  endfunction

  // one descent, returning the entries dropped from the spill store
  function automatic int model_descend(input int context_index, input logic [31:0] x, input logic [31:0] y, input int count, output logic [31:0] dropped [2]);
    logic [31:0] carry [3];
    int carry_count;
    bit hole;
    int node;
    int drops;

    carry[0] = x;
    carry_count = 1;
    if (count == 2) begin
      carry[1] = y;
      carry_count = 2;
    end else if (model_spill_count[context_index] > 0) begin
      carry[1] = model_spill[context_index][0];
      carry_count = 2;
      spill_remove_head(context_index);
    end
    if (carry_count == 2 && key(carry[1]) < key(carry[0])) begin
      carry[2] = carry[0];
      carry[0] = carry[1];
      carry[1] = carry[2];
    end

    hole = model_hole[context_index];
    model_hole[context_index] = 1'b0;
    node = 1;
    while (node <= SLOTS) begin
      if (hole) begin
        int winner;
        winner = 0;
        for (int child = 2 * node; child <= 2 * node + 1 && child <= SLOTS; child++) begin
          if (model_valid[context_index][child] && (winner == 0 || key(model_slot[context_index][child]) < key(model_slot[context_index][winner]))) begin
            winner = child;
          end
        end
        if (carry_count > 0 && (winner == 0 || key(carry[0]) < key(model_slot[context_index][winner]))) begin
          model_slot[context_index][node] = carry[0];
          model_valid[context_index][node] = 1'b1;
          carry[0] = carry[1];
          carry_count--;
          hole = 1'b0;
          node = emptier_child(context_index, node);
        end else if (winner != 0) begin
          model_slot[context_index][node] = model_slot[context_index][winner];
          model_valid[context_index][node] = 1'b1;
          model_valid[context_index][winner] = 1'b0;
          node = winner;
        end else begin
          break;
        end
      end else begin
        if (!model_valid[context_index][node]) begin
          if (carry_count > 0) begin
            model_slot[context_index][node] = carry[0];
            model_valid[context_index][node] = 1'b1;
            carry[0] = carry[1];
            carry_count--;
          end
        end else if (carry_count > 0 && key(carry[0]) < key(model_slot[context_index][node])) begin
          logic [31:0] displaced;
          displaced = model_slot[context_index][node];
          model_slot[context_index][node] = carry[0];
          if (carry_count == 2 && key(carry[1]) < key(displaced)) begin
            carry[0] = carry[1];
            carry[1] = displaced;
          end else begin
            carry[0] = displaced;
          end
        end
        node = emptier_child(context_index, node);
      end
    end

    for (int index = 0; index < carry_count; index++) begin
      spill_insert(context_index, carry[index]);
    end
    drops = 0;
    while (model_spill_count[context_index] > SPILL_DEPTH) begin
      model_spill_count[context_index]--;
      dropped[drops] = model_spill[context_index][model_spill_count[context_index]];
      drops++;
    end
    return drops;
  endfunction

  function automatic void plain_insert(input int context_index, input logic [31:0] entry);
    plain_entry[context_index][plain_count[context_index]] = entry;
    plain_count[context_index]++;
  endfunction

  function automatic int plain_smallest(input int context_index);
    int best;
    best = -1;
    for (int index = 0; index < plain_count[context_index]; index++) begin
      if (best < 0 || key(plain_entry[context_index][index]) < key(plain_entry[context_index][best])) begin
        best = index;
      end
    end
    return best;
  endfunction

  function automatic bit plain_remove(input int context_index, input logic [31:0] entry);
    for (int index = 0; index < plain_count[context_index]; index++) begin
      if (plain_entry[context_index][index] == entry) begin
        plain_count[context_index]--;
        plain_entry[context_index][index] = plain_entry[context_index][plain_count[context_index]];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // heap state of one context as the design holds it
  function automatic logic [31:0] design_slot(input int context_index, input int node);
    logic [63:0] word;
    if (node < 8) begin
      return dut.context_node[context_index][node];
    end
    if (node < 16) begin
      word = dut.u_sram_l4.u_macro.mem[context_index * 4 + (node - 8) / 2];
    end else begin
      word = dut.u_sram_l5.u_macro.mem[context_index * 8 + (node - 16) / 2];
    end
    return node % 2 == 1 ? word[63:32] : word[31:0];
  endfunction

  // structure and heap order of the design against the exact model
  task automatic check_structure(input int context_index);
    logic [31:1] valid;
    logic [SPILL_DEPTH-1:0] spill_valid;
    logic [31:0] stored;
    logic [31:0] previous;
    bit stored_valid;
    int pops;
    valid = dut.context_valid[context_index];
    spill_valid = dut.context_spill_valid[context_index];
    for (int node = 1; node <= SLOTS; node++) begin
      if (valid[node] != model_valid[context_index][node]) begin
        fail($sformatf("context %0d slot %0d valid %0b, model %0b", context_index, node, valid[node], model_valid[context_index][node]));
      end else if (valid[node] && design_slot(context_index, node) != model_slot[context_index][node]) begin
        fail($sformatf("context %0d slot %0d holds %h, model %h", context_index, node, design_slot(context_index, node), model_slot[context_index][node]));
      end
      if (node > 1 && valid[node]) begin
        assert (valid[node / 2] || (node / 2 == 1 && model_hole[context_index]))
        else fail($sformatf("context %0d slot %0d valid below a free slot", context_index, node));
        assert (!valid[node / 2] || key(design_slot(context_index, node / 2)) < key(design_slot(context_index, node)))
        else fail($sformatf("context %0d slot %0d breaks the heap order", context_index, node));
      end
    end
    // the design counts pops of the spill head until its next merge
    pops = int'(dut.context_spill_pops[context_index]);
    for (int index = 0; index < SPILL_DEPTH; index++) begin
      stored_valid = index + pops < SPILL_DEPTH && spill_valid[index + pops];
      if (stored_valid) begin
        stored = dut.context_spill[context_index][index + pops];
      end
      if (stored_valid != (index < model_spill_count[context_index])) begin
        fail($sformatf("context %0d spill %0d valid %0b, model count %0d", context_index, index, stored_valid, model_spill_count[context_index]));
      end else if (stored_valid && stored != model_spill[context_index][index]) begin
        fail($sformatf("context %0d spill %0d holds %h, model %h", context_index, index, stored, model_spill[context_index][index]));
      end
      if (index > 0 && stored_valid) begin
        assert (key(previous) < key(stored))
        else fail($sformatf("context %0d spill store out of order at %0d", context_index, index));
      end
      previous = stored;
    end
  endtask

  // search state of each context
  int          state [CONTEXTS];
  int          style [CONTEXTS];
  int          spread [CONTEXTS];
  int          passes [CONTEXTS];
  logic [19:0] floor_metric [CONTEXTS];

  // plan of each context's pass, made at S0 and applied at S7
  bit          plan_descend [CONTEXTS];
  bit          plan_pop [CONTEXTS];
  int          plan_count [CONTEXTS];
  logic [31:0] plan_x [CONTEXTS];
  logic [31:0] plan_y [CONTEXTS];
  logic [31:0] plan_best [CONTEXTS];
  bit          plan_best_valid [CONTEXTS];

  int          drops_due [16];
  int          drops_owed;
  int          drops_owed_peak;
  int          drops_total;
  int          owed_rounds;
  int          overflow_passes [CONTEXTS];
  int          live_limit;
  int          forced_style;
  int          trace_file;

  // coverage
  int          extractions;
  int          root_pops;
  int          spill_pops;
  int          topups;
  int          merges;
  int          drops_seen;
  int          deep_holes;
  int          repeats;
  int          searches;
  int          max_live;
  int          double_drops;
  int          late_pops;
  int          two_leftovers;

  function automatic logic [19:0] saturate(input int metric);
    return metric > int'(METRIC_MAX) ? METRIC_MAX : 20'(metric);
  endfunction

  function automatic logic [19:0] live_max(input int context_index);
    logic [19:0] highest;
    highest = '0;
    for (int index = 0; index < plain_count[context_index]; index++) begin
      if (plain_entry[context_index][index][31:12] > highest) begin
        highest = plain_entry[context_index][index][31:12];
      end
    end
    return highest;
  endfunction

  // metric of a new entry under the context's style
  function automatic logic [19:0] new_metric(input int context_index, input logic [19:0] base);
    case (style[context_index])
      0: return saturate(int'(base) + int'(random_below(32'(spread[context_index]))));
      1: return 20'(random_below(32'(spread[context_index])));
      2: return saturate(int'(live_max(context_index)) + 1 + int'(random_below(4)));
      default: begin
        floor_metric[context_index] = floor_metric[context_index] - 20'(1 + random_below(3));
        return floor_metric[context_index];
      end
    endcase
  endfunction

  function automatic bit key_live(input int context_index, input logic [24:0] wanted);
    for (int index = 0; index < plain_count[context_index]; index++) begin
      if (key(plain_entry[context_index][index]) == wanted) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a new entry whose key differs from every live entry and from `other`
  function automatic logic [31:0] new_entry(input int context_index, input logic [19:0] wanted_metric, input logic [31:0] other);
    logic [19:0] metric;
    logic [4:0] record;
    metric = wanted_metric;
    record = 5'(random_below(RECORDS));
    for (int attempt = 0; key_live(context_index, {metric, record}) || {metric, record} == key(other); attempt++) begin
      record = record + 5'd1;
      if (attempt % RECORDS == RECORDS - 1) begin
        metric = metric == METRIC_MAX ? metric - 20'd1 : metric + 20'd1;
      end
    end
    return {metric, 3'(random_below(8)), record, 4'(random_below(16))};
  endfunction

  // Directed passes: fill the context to every slot and a full spill store,
  // then insert two entries a pass without an extraction for owed_rounds
  // passes, so that each merge drops two, then hold without descents while
  // the owed drops go out.
  task automatic plan_directed(input int context_index, input int live, input logic [31:0] best);
    if (live < SLOTS + SPILL_DEPTH) begin
      plan_count[context_index] = live + 2 <= SLOTS + SPILL_DEPTH ? 2 : 1;
    end else if (overflow_passes[context_index] < owed_rounds) begin
      plan_count[context_index] = 2;
      overflow_passes[context_index]++;
    end else begin
      return;
    end
    plan_descend[context_index] = 1'b1;
    plan_x[context_index] = new_entry(context_index, 20'(random_below(1000000)), best);
    if (plan_count[context_index] == 2) begin
      plan_y[context_index] = new_entry(context_index, 20'(random_below(1000000)), plan_x[context_index]);
    end
  endtask

  // S0 of context `slot`: check the best entry and plan the pass
  task automatic stage0(input int context_index);
    logic [31:0] expected;
    bit from_spill;
    bit expected_valid;
    int smallest;
    int live;

    s0_pop = 1'b0;
    s0_clear = 1'b0;
    plan_descend[context_index] = 1'b0;
    plan_pop[context_index] = 1'b0;
    plan_best_valid[context_index] = 1'b0;

    if (state[context_index] == ACTIVE) begin
      expected_valid = model_smallest(context_index, expected, from_spill);
      smallest = plain_smallest(context_index);
      if (s0_best_valid !== expected_valid || (expected_valid && s0_best !== expected)) begin
        fail($sformatf("context %0d best %0b %h, model %0b %h", context_index, s0_best_valid, s0_best, expected_valid, expected));
      end
      if ((smallest >= 0) != expected_valid || (smallest >= 0 && plain_entry[context_index][smallest] !== s0_best)) begin
        fail($sformatf("context %0d best %h is not the smallest live entry", context_index, s0_best));
      end
      plan_best[context_index] = s0_best;
      plan_best_valid[context_index] = s0_best_valid;
      live = model_live(context_index);

      if (owed_rounds > 0) begin
        plan_directed(context_index, live, s0_best);
      end else if (chance(3) || passes[context_index] >= 80 || !expected_valid) begin
        // a final or slicing pass: nothing more is written, the heap is left behind
        plan_pop[context_index] = chance(50) && expected_valid;
        state[context_index] = ABANDONED;
      end else if (chance(4)) begin
        repeats++;
      end else if (chance(live_limit > SLOTS ? 30 : 5) && live < live_limit) begin
        // insertions without an extraction fill the heap without a hole
        plan_descend[context_index] = 1'b1;
        plan_count[context_index] = (live + 1 < live_limit && chance(50)) ? 2 : 1;
        plan_x[context_index] = new_entry(context_index, new_metric(context_index, s0_best[31:12]), s0_best);
        if (plan_count[context_index] == 2) begin
          plan_y[context_index] = new_entry(context_index, new_metric(context_index, s0_best[31:12]), plan_x[context_index]);
        end
      end else begin
        plan_descend[context_index] = 1'b1;
        plan_pop[context_index] = 1'b1;
        plan_count[context_index] = (live < live_limit && chance(style[context_index] == 2 ? 90 : 70)) ? 2 : 1;
        plan_x[context_index] = new_entry(context_index, new_metric(context_index, s0_best[31:12]), s0_best);
        if (plan_count[context_index] == 2) begin
          plan_y[context_index] = new_entry(context_index, new_metric(context_index, s0_best[31:12]), plan_x[context_index]);
        end
      end

      if (plan_pop[context_index]) begin
        s0_pop = 1'b1;
        extractions++;
        if (from_spill) begin
          spill_pops++;
        end else begin
          root_pops++;
        end
        model_extract(context_index);
        void'(plain_remove(context_index, expected));
      end
      passes[context_index]++;
    end else if (state[context_index] == IDLE && owed_rounds > 0) begin
      s0_clear = 1'b1;
      searches++;
      model_clear(context_index);
      state[context_index] = ACTIVE;
      passes[context_index] = 1;
      overflow_passes[context_index] = 0;
      plan_descend[context_index] = 1'b1;
      plan_count[context_index] = 1;
      plan_x[context_index] = new_entry(context_index, 20'(random_below(1000000)), '1);
    end else if (chance(40)) begin
      // a new search: pass 1 places the tree root's child
      s0_clear = 1'b1;
      searches++;
      model_clear(context_index);
      state[context_index] = ACTIVE;
      passes[context_index] = 1;
      style[context_index] = forced_style >= 0 ? forced_style : int'(random_below(4));
      spread[context_index] = chance(50) ? 1 + int'(random_below(8)) : 1 + int'(random_below(100000));
      floor_metric[context_index] = METRIC_MAX - 20'(random_below(64));
      plan_descend[context_index] = 1'b1;
      plan_count[context_index] = 1;
      plan_x[context_index] = new_entry(context_index, new_metric(context_index, 20'(random_below(1000))), '1);
      if (trace_file != 0) begin
        $fwrite(trace_file, "clear %0d\n", context_index);
      end
    end
  endtask

  // S7 of context slot + 1: compare the whole heap, then run the model's descent
  task automatic stage7(input int context_index, input int slot_now);
    logic [31:0] dropped [2];
    int drops;

    s7_descend = plan_descend[context_index];
    s7_count = 2'(1 + random_below(2));
    s7_x = {16'(random_below(65536)), 16'(random_below(65536))};
    s7_y = {16'(random_below(65536)), 16'(random_below(65536))};

    if (state[context_index] == ACTIVE && !plan_descend[context_index]) begin
      check_structure(context_index);
      if (trace_file != 0) begin
        $fwrite(trace_file, "look %0d %h\n", context_index, plan_best[context_index]);
      end
    end

    if (plan_descend[context_index]) begin
      check_structure(context_index);
      s7_count = 2'(plan_count[context_index]);
      if (random_below(2) == 0 || plan_count[context_index] == 1) begin
        s7_x = plan_x[context_index];
        s7_y = plan_count[context_index] == 2 ? plan_y[context_index] : s7_y;
      end else begin
        s7_x = plan_y[context_index];
        s7_y = plan_x[context_index];
      end
      if (plan_count[context_index] == 1 && model_spill_count[context_index] > 0) begin
        topups++;
      end
      if (trace_file != 0) begin
        $fwrite(trace_file, "pass %0d %0d %0d %h %h %s\n", context_index, plan_pop[context_index], plan_count[context_index], plan_x[context_index], plan_y[context_index], plan_best_valid[context_index] ? $sformatf("%h", plan_best[context_index]) : "-");
      end
      plain_insert(context_index, plan_x[context_index]);
      if (plan_count[context_index] == 2) begin
        plain_insert(context_index, plan_y[context_index]);
      end
      drops = model_descend(context_index, plan_x[context_index], plan_y[context_index], plan_count[context_index], dropped);
      // two drops need a full heap, which only the full-heap run allows
      if (drops > 1 && live_limit <= SLOTS - 1) begin
        fail($sformatf("context %0d dropped %0d entries in one pass", context_index, drops));
      end
      double_drops += int'(drops > 1);
      for (int index = 0; index < drops; index++) begin
        if (!plain_remove(context_index, dropped[index])) begin
          fail($sformatf("context %0d dropped %h, which is not live", context_index, dropped[index]));
        end
      end
      drops_due[(slot_now + 5) % 16] += drops;
      drops_total += drops;
      if (trace_file != 0) begin
        $fwrite(trace_file, "drops %0d %0d\n", context_index, drops);
      end
      if (model_live(context_index) > max_live) begin
        max_live = model_live(context_index);
      end
    end
  endtask

  // design events for coverage
  always @(posedge clk) begin
    if (!rst) begin
      if (dut.merge) begin
        merges++;
      end
      if (dut.s11_descend && dut.s11_hole) begin
        deep_holes++;
      end
      if (dut.merge && dut.rest1_valid) begin
        two_leftovers++;
      end
      if (dut.merge && dut.stored_pops >= 2'd2) begin
        late_pops++;
      end
    end
  end

  int cycles;
  int unsigned seed;
  string trace_name;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("owed=%d", owed_rounds)) begin
      owed_rounds = 0;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = owed_rounds > 0 ? CONTEXTS * (40 + 2 * owed_rounds) : 200000;
    end
    if (!$value$plusargs("live=%d", live_limit)) begin
      live_limit = owed_rounds > 0 ? SLOTS + SPILL_DEPTH : SLOTS - 1;
    end
    if (!$value$plusargs("style=%d", forced_style)) begin
      forced_style = -1;
    end
    trace_file = 0;
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      $fwrite(trace_file, "depth %0d\n", SPILL_DEPTH);
    end
    rng_state = {32'h9e3779b9, seed} | 64'h1;
    errors = 0;
    cycle = 0;
    for (int index = 0; index < CONTEXTS; index++) begin
      state[index] = IDLE;
      model_clear(index);
      plan_descend[index] = 1'b0;
    end
    for (int index = 0; index < 16; index++) begin
      drops_due[index] = 0;
    end
    drops_owed = 0;
    drops_owed_peak = 0;
    drops_total = 0;

    rst = 1'b1;
    slot = '0;
    s0_pop = 1'b0;
    s0_clear = 1'b0;
    s7_descend = 1'b0;
    s7_count = 2'd1;
    s7_x = '0;
    s7_y = '0;
    repeat (20) begin
      @(posedge clk);
      #1;
      slot = slot + 3'd1;
    end
    rst = 1'b0;

    while (cycle < cycles) begin
      @(posedge clk);
      #1;
      cycle++;
      slot = 3'(cycle);
      #1;

      // one pulse a cycle while drops are owed
      drops_owed += drops_due[cycle % 16];
      drops_due[cycle % 16] = 0;
      if (drop !== (drops_owed > 0)) begin
        fail($sformatf("drop %b with %0d drops owed", drop, drops_owed));
      end
      drops_seen += int'(drop);
      drops_owed -= int'(drops_owed > 0);
      if (drops_owed > drops_owed_peak) begin
        drops_owed_peak = drops_owed;
      end

      // a reset in the middle of the run empties every context
      if (cycle == cycles / 2 && owed_rounds == 0) begin
        rst = 1'b1;
        s0_pop = 1'b0;
        s0_clear = 1'b0;
        s7_descend = 1'b0;
        repeat (3) begin
          @(posedge clk);
          #1;
          cycle++;
          slot = 3'(cycle);
        end
        rst = 1'b0;
        #1;
        for (int index = 0; index < CONTEXTS; index++) begin
          if (dut.context_valid[index] != '0 || dut.context_spill_valid[index] != '0 || dut.context_best_valid[index]) begin
            fail($sformatf("context %0d not empty after reset", index));
          end
          state[index] = IDLE;
          model_clear(index);
          plan_descend[index] = 1'b0;
          if (trace_file != 0) begin
            $fwrite(trace_file, "clear %0d\n", index);
          end
        end
        for (int index = 0; index < 16; index++) begin
          drops_due[index] = 0;
        end
        drops_owed = 0;
      end

      stage7((cycle + 1) % CONTEXTS, cycle % 16);
      stage0(cycle % CONTEXTS);
    end

    $display("heap bench: depth %0d, seed %0d, %0d cycles, %0d searches, %0d extractions (%0d root, %0d spill)", SPILL_DEPTH, seed, cycles, searches, extractions, root_pops, spill_pops);
    $display("heap bench: %0d top-ups, %0d spill merges, %0d drops, %0d holes at level 5, %0d repeated passes, %0d live at most", topups, merges, drops_seen, deep_holes, repeats, max_live);
    $display("heap bench: %0d merges of two leftovers, %0d passes with two drops, %0d merges after two or more pops", two_leftovers, double_drops, late_pops);
    if (trace_file != 0) begin
      $fclose(trace_file);
    end

    // every dropped entry is one cycle with drop asserted
    if (owed_rounds > 0) begin
      $display("heap bench: %0d entries dropped, %0d cycles with drop asserted, %0d drops owed at most, %0d at the end",
               drops_total, drops_seen, drops_owed_peak, drops_owed);
      if (drops_seen != drops_total) begin
        fail($sformatf("%0d entries dropped but drop asserted in %0d cycles", drops_total, drops_seen));
      end
      if (drops_owed != 0) begin
        fail($sformatf("the run ended with %0d drops still owed", drops_owed));
      end
      if (drops_owed_peak <= 7 || double_drops < CONTEXTS * owed_rounds) begin
        fail($sformatf("the directed run owed only %0d drops at most, with %0d passes that dropped two", drops_owed_peak, double_drops));
      end
    end else if (spill_pops == 0 || topups == 0 || merges == 0 || drops_seen == 0 || deep_holes == 0 || repeats == 0 || extractions < cycles / 16) begin
      fail("the run missed a case: spill pops, top-ups, merges, drops, level-5 holes or repeats");
    end
    if (forced_style == 2 && late_pops == 0) begin
      fail("the sinking run never merged after two pops");
    end
    if (live_limit > SLOTS && (two_leftovers == 0 || double_drops == 0)) begin
      fail("the full-heap run never merged two leftovers or dropped two entries in a pass");
    end
    if (errors != 0) begin
      $fatal(1, "heap bench: %0d errors", errors);
    end
    $display("heap bench: PASS");
    $finish;
  end

endmodule
