// Port-level testbench of dispatch latency and decision order
`timescale 1ns/1ps

module ports_tb;

  parameter int NUM_ENGINES = 4;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_CAP = 8'h08;
  localparam logic [7:0] ADDR_SCALE = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4B534401;

  // specification's latency limit, and its budget beyond a search's passes
  localparam int LATENCY_LIMIT = 216;
  localparam int PASS_CYCLES = 8;
  localparam int LATENCY_OVERHEAD = 12;
  localparam int CONTEXTS = 8 * NUM_ENGINES;
  localparam int OUTPUT_BUFFER = 2;

  // Every vector that can be inside the block at once: contexts, waiting
  // registers, decision registers and the egress output buffer.
  localparam int BLOCK_HOLDS = CONTEXTS + 2 * NUM_ENGINES + OUTPUT_BUFFER;

  // A decision held in a context reaches the port at most one pass and the
  // three cycles of the decision register and egress after the one ahead of
  // it has left, so a consumer faster than that is paced by the block.
  localparam int HAND_OVER_CYCLES = PASS_CYCLES + 4;

  localparam int CAP = 24;
  localparam int SCALE = 6;
  localparam int CASE_LINES = 128;
  localparam int LINES_PER_BUNDLE = 64;
  localparam int MAX_SENT = 65536;
  localparam int MAX_ROWS = 256;

  localparam real FAB_PERIOD = 2.5;
  localparam real FAB_PHASE = 0.314;
  localparam real DRIVE_DELAY = 0.1;

  localparam int READY_ALWAYS = 0;
  localparam int READY_PERIODIC = 1;
  localparam int READY_RANDOM = 2;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic         fct_tvalid;
  logic         fct_tready;
  logic [127:0] fct_tdata;
  logic [3:0]   fct_tuser;
  logic         fct_tlast;
  logic         vec_tvalid;
  logic         vec_tready;
  logic [127:0] vec_tdata;
  logic [11:0]  vec_tuser;
  logic         dec_tvalid;
  logic         dec_tready;
  logic [31:0]  dec_tdata;
  logic [29:0]  dec_tuser;
  logic         hsel;
  logic [7:0]   haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  kohuhu_sd #(
    .NUM_ENGINES(NUM_ENGINES)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .fct_tvalid (fct_tvalid),
    .fct_tready (fct_tready),
    .fct_tdata  (fct_tdata),
    .fct_tuser  (fct_tuser),
    .fct_tlast  (fct_tlast),
    .vec_tvalid (vec_tvalid),
    .vec_tready (vec_tready),
    .vec_tdata  (vec_tdata),
    .vec_tuser  (vec_tuser),
    .dec_tvalid (dec_tvalid),
    .dec_tready (dec_tready),
    .dec_tdata  (dec_tdata),
    .dec_tuser  (dec_tuser),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  kohuhu_sd_tb_ahb u_ahb (
    .clk       (fab_clk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  // run state
  string       test_name;
  string       case_dir;
  int          seed;
  real         core_period;
  longint      cycle;
  longint      watchdog_cycles;
  bit          run_over;
  logic [31:0] random_state;

  // errors by kind
  int latency_errors;
  int rewrite_errors;
  int order_errors;
  int hold_errors;
  int wait_errors;
  int other_errors;
  int errors_shown;

  // clocks
  initial begin
    core_clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      core_period = 0.87;
    forever begin
      #(core_period / 2.0);
      cycle++;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #(FAB_PHASE);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // reporting
  task automatic report(input string kind, input string message);
    case (kind)
      "latency": latency_errors++;
      "rewrite": rewrite_errors++;
      "order":   order_errors++;
      "hold":    hold_errors++;
      "wait":    wait_errors++;
      default:   other_errors++;
    endcase
    if (errors_shown < 40)
      $display("ERROR %s cycle %0d: %s", kind, cycle, message);
    else if (errors_shown == 40)
      $display("ERROR further errors are counted but not shown");
    errors_shown++;
  endtask

  function automatic int error_total();
    return latency_errors + rewrite_errors + order_errors + hold_errors + wait_errors + other_errors;
  endfunction

  // case files
  logic [127:0] factor_rows [0:15];
  logic [139:0] case_vectors [0:CASE_LINES-1];
  logic [63:0]  case_expected [0:CASE_LINES-1];
  logic [7:0]   case_drops [0:CASE_LINES-1];
  logic [7:0]   case_passes [0:CASE_LINES-1];

  function automatic string case_file(input string name);
    return {case_dir, "/", name};
  endfunction

  task automatic load_case();
    string suffix;
    suffix = $sformatf("_cap%0d_scale%0d.hex", CAP, SCALE);
    for (int i = 0; i < 16; i++)
      factor_rows[i] = 'x;
    for (int i = 0; i < CASE_LINES; i++) begin
      case_vectors[i] = 'x;
      case_expected[i] = 'x;
      case_drops[i] = 'x;
      case_passes[i] = 'x;
    end
    $readmemh(case_file("factors.hex"), factor_rows);
    $readmemh(case_file("vectors.hex"), case_vectors);
    $readmemh(case_file({"expected", suffix}), case_expected);
    $readmemh(case_file({"drops", suffix}), case_drops);
    $readmemh(case_file({"passes", suffix}), case_passes);
    for (int i = 0; i < 16; i++)
      if ($isunknown(factor_rows[i]))
        fatal($sformatf("%s: factors.hex has no line %0d", case_dir, i));
    for (int i = 0; i < CASE_LINES; i++) begin
      if ($isunknown({case_vectors[i], case_expected[i], case_drops[i], case_passes[i]}))
        fatal($sformatf("%s: line %0d is missing from a case file", case_dir, i));
      if (case_vectors[i][139:136] != 4'(i / LINES_PER_BUNDLE))
        fatal($sformatf("%s: vector line %0d is on bundle %0d", case_dir, i, case_vectors[i][139:136]));
      if (case_expected[i][60] !== 1'b1 || case_passes[i] != 8'(CAP))
        fatal($sformatf("%s: line %0d does not run to the cap", case_dir, i));
    end
  endtask

  // sent vectors, by sequence number
  int          sent_count;
  int          taken_count;
  int          decided_count;
  int          sent_line [MAX_SENT];
  int          sent_group [MAX_SENT];
  logic [7:0]  sent_tag [MAX_SENT];
  longint      sent_offered [MAX_SENT];
  longint      sent_taken [MAX_SENT];
  longint      sent_decided [MAX_SENT];
  bit          tag_busy [256];
  int          tag_sequence [256];
  int          next_tag;

  // factor rows, by sequence number
  int          row_count;
  int          rows_taken;
  longint      row_offered [MAX_ROWS];
  longint      row_taken [MAX_ROWS];
  int          row_bundle [MAX_ROWS];

  // drivers
  int          vector_queue [$];
  int          vector_group_queue [$];
  int          vector_gap_queue [$];
  int          row_queue [$];
  int          current_vector;
  int          current_row;
  bit          vector_presenting;
  bit          row_presenting;
  bit          vector_taken_now;
  bit          row_taken_now;
  int          ready_mode;
  int          ready_period;
  int          ready_phase;

  function automatic int free_tag();
    int tag;
    for (int step = 0; step < 256; step++) begin
      tag = (next_tag + step) % 256;
      if (!tag_busy[tag]) begin
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  initial begin
    fct_tvalid = 1'b0;
    fct_tdata = '0;
    fct_tuser = '0;
    fct_tlast = 1'b0;
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (row_presenting && row_taken_now)
        row_presenting = 1'b0;
      if (!row_presenting && row_queue.size() > 0) begin
        current_row = row_queue.pop_front();
        row_presenting = 1'b1;
        row_offered[current_row] = cycle + 1;
      end
      fct_tvalid = row_presenting;
      if (row_presenting) begin
        fct_tdata = factor_rows[row_bundle[current_row] * 8 + current_row % 8];
        fct_tuser = 4'(row_bundle[current_row]);
        fct_tlast = (current_row % 8) == 7;
      end
    end
  end

  // A vector takes a free tag when it is first offered, so every tag is
  // unique among the vectors in flight however long a decision is held.
  initial begin
    int tag;
    vec_tvalid = 1'b0;
    vec_tdata = '0;
    vec_tuser = '0;
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (vector_presenting && vector_taken_now)
        vector_presenting = 1'b0;
      if (!vector_presenting && vector_queue.size() > 0 && vector_gap_queue[0] > 0) begin
        vector_gap_queue[0]--;
      end else if (!vector_presenting && vector_queue.size() > 0) begin
        tag = free_tag();
        if (tag >= 0) begin
          void'(vector_gap_queue.pop_front());
          current_vector = sent_count;
          sent_line[current_vector] = vector_queue.pop_front();
          sent_group[current_vector] = vector_group_queue.pop_front();
          sent_tag[current_vector] = 8'(tag);
          sent_offered[current_vector] = cycle + 1;
          sent_taken[current_vector] = -1;
          sent_decided[current_vector] = -1;
          tag_busy[tag] = 1'b1;
          tag_sequence[tag] = current_vector;
          sent_count++;
          vector_presenting = 1'b1;
        end
      end
      vec_tvalid = vector_presenting;
      if (vector_presenting) begin
        vec_tdata = case_vectors[sent_line[current_vector]][127:0];
        vec_tuser = {case_vectors[sent_line[current_vector]][139:136], sent_tag[current_vector]};
      end
    end
  end

  initial begin
    dec_tready = 1'b0;
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      case (ready_mode)
        READY_PERIODIC: dec_tready = ((cycle + 1) % ready_period) == ready_phase;
        READY_RANDOM:   dec_tready = (random_word() % ready_period) == 0;
        default:        dec_tready = 1'b1;
      endcase
    end
  end

  // Monitor. Ports are sampled half a cycle before the edge, and a handshake
  // seen here happens at the next edge (cycle + 1).
  bit          monitor_on;
  bit          decision_waiting;
  logic [31:0] waiting_tdata;
  logic [29:0] waiting_tuser;

  always @(negedge core_clk) begin
    vector_taken_now = 1'b0;
    row_taken_now = 1'b0;
    if (monitor_on) begin
      if ($isunknown({fct_tready, vec_tready, dec_tvalid}))
        report("protocol", "fct_tready, vec_tready or dec_tvalid is unknown");
      if (decision_waiting && (dec_tvalid !== 1'b1 || dec_tdata !== waiting_tdata || dec_tuser !== waiting_tuser))
        report("protocol", "decision beat changed or withdrawn before dec_tready");
      decision_waiting = dec_tvalid === 1'b1 && dec_tready !== 1'b1;
      waiting_tdata = dec_tdata;
      waiting_tuser = dec_tuser;

      if (fct_tvalid === 1'b1 && fct_tready === 1'b1) begin
        row_taken_now = 1'b1;
        row_taken[current_row] = cycle + 1;
        rows_taken++;
      end
      if (vec_tvalid === 1'b1 && vec_tready === 1'b1) begin
        vector_taken_now = 1'b1;
        sent_taken[current_vector] = cycle + 1;
        taken_count++;
      end
      if (dec_tvalid === 1'b1 && dec_tready === 1'b1)
        take_decision();
    end
  end

  task automatic take_decision();
    logic [7:0]  tag;
    logic [63:0] want;
    logic        want_drop;
    int          index;
    tag = dec_tuser[7:0];
    if (!tag_busy[tag] || sent_taken[tag_sequence[tag]] < 0) begin
      report("protocol", $sformatf("decision for tag %0d, which has no vector in flight", tag));
      return;
    end
    index = tag_sequence[tag];
    want = case_expected[sent_line[index]];
    want_drop = case_drops[sent_line[index]] != 8'd0;
    if (dec_tdata !== want[39:8] || dec_tuser[27:8] !== want[59:40] || dec_tuser[28] !== want[60]
        || dec_tuser[29] !== want_drop)
      report("decision", $sformatf("tag %0d (line %0d): symbols %h metric %0d cap %b drop %b, expected %h %0d %b %b",
                                   tag, sent_line[index], dec_tdata, dec_tuser[27:8], dec_tuser[28], dec_tuser[29],
                                   want[39:8], want[59:40], want[60], want_drop));
    sent_decided[index] = cycle + 1;
    decided_count++;
    tag_busy[tag] = 1'b0;
  endtask

  // The factor input buffer takes two rows whatever the dispatcher does, so
  // the first row of a bundle is seen to leave the buffer when the third row
  // is taken, two cycles after the first on an empty buffer.
  function automatic longint first_row_wait(input int first_row);
    return row_taken[first_row + 2] - row_offered[first_row] - 2;
  endfunction

  function automatic longint latency_of(input int index);
    return sent_decided[index] - sent_taken[index];
  endfunction

  // The search of a vector that had a free context at once has certainly
  // ended by the time its decision beat could have left without contention.
  function automatic longint search_end(input int index);
    return sent_taken[index] + PASS_CYCLES * case_passes[sent_line[index]] + LATENCY_OVERHEAD;
  endfunction

  // run control
  task automatic fatal(input string message);
    report("bench", message);
    finish_run();
  endtask

  initial begin
    watchdog_cycles = 2000000;
    wait (cycle >= watchdog_cycles);
    report("bench", $sformatf("watchdog: the run did not end within %0d core cycles (%0d of %0d vectors decided)",
                              watchdog_cycles, decided_count, sent_count));
    finish_run();
  end

  string figures;

  task automatic figure(input string name, input longint value);
    figures = {figures, $sformatf(" %s=%0d", name, value)};
  endtask

  task automatic finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    $display("ports: test=%s engines=%0d period_ps=%0d vectors=%0d decisions=%0d errors=%0d latency_errors=%0d rewrite_errors=%0d order_errors=%0d hold_errors=%0d wait_errors=%0d other_errors=%0d%s result=%s",
             test_name, NUM_ENGINES, int'(core_period * 1000.0), taken_count, decided_count, error_total(),
             latency_errors, rewrite_errors, order_errors, hold_errors, wait_errors, other_errors, figures,
             error_total() == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // register access
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    int          waits;
    bit          protocol_ok;
    u_ahb.transfer(1'b1, address, data, 1'b0, read_data, error, waits, protocol_ok);
    if (error || !protocol_ok)
      fatal($sformatf("AHB write of 0x%02h failed", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bit protocol_ok;
    u_ahb.transfer(1'b0, address, 32'h0, 1'b0, data, error, waits, protocol_ok);
    if (error || !protocol_ok)
      fatal($sformatf("AHB read of 0x%02h failed", address));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == want)
        return;
    end
    fatal($sformatf("STATUS reads 0x%08h, still not %s", status, what));
  endtask

  task automatic start_up();
    logic [31:0] data;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(0.5);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(40.3);
    fab_rst_n = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(ADDR_ID, data);
      if (data === ID_VALUE)
        break;
    end
    if (data !== ID_VALUE)
      fatal("the fabric side never left reset");
    wait_status(32'h6, 32'h0, "out of reset with its registers");
    reg_write(ADDR_CAP, CAP);
    reg_write(ADDR_SCALE, SCALE);
    reg_write(ADDR_CTRL, 32'h1);
    wait_status(32'h6, 32'h0, "updated");
    monitor_on = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // traffic
  task automatic push_vector(input int line, input int group, input int gap = 0);
    vector_queue.push_back(line);
    vector_group_queue.push_back(group);
    vector_gap_queue.push_back(gap);
  endtask

  task automatic push_bundle(input int bundle, output int first_row);
    first_row = row_count;
    for (int row = 0; row < 8; row++) begin
      row_bundle[row_count] = bundle;
      row_taken[row_count] = -1;
      row_queue.push_back(row_count);
      row_count++;
    end
  endtask

  task automatic wait_rows(input int limit);
    for (int guard = 0; rows_taken < row_count; guard++) begin
      if (guard > limit)
        fatal($sformatf("%0d factor rows not taken within %0d cycles", row_count - rows_taken, limit));
      @(posedge core_clk);
    end
  endtask

  task automatic wait_taken(input int count, input int limit);
    for (int guard = 0; taken_count < count; guard++) begin
      if (guard > limit)
        fatal($sformatf("only %0d of %0d vectors taken within %0d cycles", taken_count, count, limit));
      @(posedge core_clk);
    end
  endtask

  task automatic wait_decided(input int limit);
    for (int guard = 0; decided_count < sent_count || vector_queue.size() > 0; guard++) begin
      if (guard > limit)
        fatal($sformatf("%0d vectors without a decision after %0d cycles", sent_count - decided_count, limit));
      @(posedge core_clk);
    end
  endtask

  // every decision back and STATUS.IDLE set, all bundles valid
  task automatic wait_idle(input logic [15:0] bundles);
    wait_decided(20000);
    wait_cycles(8);
    wait_status({bundles, 16'h1}, {bundles, 16'h1}, "idle");
  endtask

  task automatic load_bundles(input logic [15:0] bundles);
    int first;
    for (int bundle = 0; bundle < 16; bundle++)
      if (bundles[bundle])
        push_bundle(bundle, first);
    wait_rows(2000);
    wait_status({bundles, 16'h0}, {bundles, 16'h0}, "showing the bundles valid");
  endtask

  function automatic int bundle_line(input int bundle, input int count);
    return bundle * LINES_PER_BUNDLE + count % LINES_PER_BUNDLE;
  endfunction

  // latency of every vector of a group, each of which had a free context
  // when it arrived
  task automatic check_latency(input int group, input string what, inout longint worst);
    for (int i = 0; i < sent_count; i++)
      if (sent_group[i] == group) begin
        if (latency_of(i) > worst)
          worst = latency_of(i);
        if (latency_of(i) > LATENCY_LIMIT)
          report("latency", $sformatf("%s: vector %0d (tag %0d) took %0d cycles from its beat to its decision",
                                      what, i, sent_tag[i], latency_of(i)));
      end
  endtask

  // Tests

  // Twenty-six vectors from idle on consecutive cycles, then a rewrite of
  // their bundle. The rewrite waits until the last vector has had time to
  // reach a waiting register, since a first row waiting ahead of it would
  // rightly hold it in the input buffer. At two engines only the first 16
  // vectors find a free context, and the rest and the rewrite wait for
  // searches to end, so only those 16 are checked.
  localparam int BURST = 26;
  localparam int REWRITE_DELAY = 16;

  task automatic run_burst();
    int     first_row;
    int     checked;
    longint worst;
    longint wait_first;
    string  note;
    checked = BURST < CONTEXTS ? BURST : CONTEXTS;
    load_bundles(16'h0001);
    wait_idle(16'h0001);
    for (int i = 0; i < BURST; i++)
      push_vector(bundle_line(0, i), i < checked ? 1 : 2);
    wait_taken(BURST, 4000);
    wait_cycles(REWRITE_DELAY);
    push_bundle(0, first_row);
    wait_rows(4000);
    wait_idle(16'h0001);

    worst = 0;
    check_latency(1, "burst", worst);
    wait_first = first_row_wait(first_row);
    if (checked == BURST && wait_first > LATENCY_LIMIT)
      report("rewrite", $sformatf("first row of the rewrite waited %0d cycles, more than one search time (%0d)",
                                  wait_first, LATENCY_LIMIT));
    for (int i = 0; i < BURST; i++) begin
      note = "";
      if (i >= checked)
        note = " (no free context)";
      $display("burst: vector %0d tag %0d offered %0d taken %0d decided %0d latency %0d%s", i, sent_tag[i],
               sent_offered[i], sent_taken[i], sent_decided[i], latency_of(i), note);
    end
    note = "";
    if (checked < BURST)
      note = ", not checked";
    $display("burst: rewrite offered %0d, rows taken %0d, %0d, %0d and last %0d, first row waited %0d (%0d after the last vector)%s",
             row_offered[first_row], row_taken[first_row], row_taken[first_row + 1], row_taken[first_row + 2],
             row_taken[first_row + 7], wait_first, wait_first + row_offered[first_row] - sent_taken[BURST - 1], note);
    figure("burst", BURST);
    figure("checked", checked);
    figure("latency_max", worst);
    figure("rewrite_wait", wait_first);
  endtask

  // Bursts of 1 to the free contexts after some long searches started
  // earlier. Each pair of counts is tried at eight gaps in a row, so the
  // burst meets every slot phase. The earlier searches come back to back,
  // or one every few cycles so that they fill the lowest engines first.
  localparam int TRICKLE_GAP = 3;
  localparam int SLOT_PHASES = 8;

  task automatic run_sweep();
    int     group;
    int     busy_counts [5];
    int     spacing;
    int     gap;
    int     gap_offset;
    longint worst;
    longint trial_worst;
    int     late_trials;
    int     worst_busy;
    int     worst_burst;
    int     worst_spacing;
    int     worst_gap;
    int     errors_before;
    string  what;
    busy_counts = '{0, 4, 8, 12, 16};
    if (!$value$plusargs("gap_offset=%d", gap_offset))
      gap_offset = 0;
    load_bundles(16'h0001);
    wait_idle(16'h0001);
    group = 0;
    worst = 0;
    late_trials = 0;
    worst_busy = 0;
    worst_burst = 0;
    worst_spacing = 0;
    worst_gap = 0;
    for (int trickle = 0; trickle < 2; trickle++) begin
      spacing = trickle ? TRICKLE_GAP : 0;
      foreach (busy_counts[b]) begin
        if (busy_counts[b] >= CONTEXTS || (trickle && busy_counts[b] == 0))
          continue;
        for (int burst = 1; burst <= CONTEXTS - busy_counts[b]; burst++) begin
          for (int phase = 0; phase < SLOT_PHASES; phase++) begin
            group += 2;
            gap = 1 + (burst * 29 + busy_counts[b] * 7 + gap_offset) % 112 + phase;
            for (int i = 0; i < busy_counts[b]; i++)
              push_vector(bundle_line(0, 7 * group + i), group, spacing);
            wait_taken(taken_count + busy_counts[b], 4000);
            wait_cycles(gap);
            for (int i = 0; i < burst; i++)
              push_vector(bundle_line(0, 7 * group + busy_counts[b] + i), group + 1);
            wait_idle(16'h0001);
            trial_worst = 0;
            errors_before = latency_errors;
            what = $sformatf("%0d busy (spaced %0d), burst of %0d after %0d cycles", busy_counts[b], spacing, burst,
                             gap);
            check_latency(group, {what, ", searches started earlier"}, trial_worst);
            check_latency(group + 1, what, trial_worst);
            if (latency_errors > errors_before) begin
              late_trials++;
              if ($test$plusargs("trace"))
                for (int i = 0; i < sent_count; i++)
                  if (sent_group[i] == group || sent_group[i] == group + 1)
                    $display("sweep trace: vector %0d group %0d offered %0d taken %0d decided %0d latency %0d", i,
                             sent_group[i], sent_offered[i], sent_taken[i], sent_decided[i], latency_of(i));
            end
            if (trial_worst > worst) begin
              worst = trial_worst;
              worst_busy = busy_counts[b];
              worst_burst = burst;
              worst_spacing = spacing;
              worst_gap = gap;
            end
          end
        end
      end
    end
    $display("sweep: %0d trials, %0d with a late vector, worst latency %0d cycles with %0d busy (spaced %0d) and a burst of %0d after %0d cycles",
             group / 2, late_trials, worst, worst_busy, worst_spacing, worst_burst, worst_gap);
    figure("trials", group / 2);
    figure("late_trials", late_trials);
    figure("latency_max", worst);
    figure("worst_busy", worst_busy);
    figure("worst_spacing", worst_spacing);
    figure("worst_burst", worst_burst);
    figure("worst_gap", worst_gap);
  endtask

  // Order and wait of the first searches under a slow consumer. The first
  // 4E vectors from idle have a context at once, so each search ends by
  // search_end. A vector taken after that starts its search later and must
  // leave later. Whatever leaves ahead of a decision after its search ended
  // was inside the block then.
  int     first_searches;
  longint case_wait_max;
  int     case_overtaken;
  int     case_reorderings;
  int     case_ahead_max;

  task automatic check_first_searches(input int first, input int mode, input int period, input string what);
    int     passed_by;
    int     ahead;
    longint wait_time;
    longint bound;
    case_wait_max = 0;
    case_overtaken = 0;
    case_reorderings = 0;
    case_ahead_max = 0;
    for (int i = first; i < first + first_searches; i++) begin
      passed_by = 0;
      ahead = 0;
      for (int j = 0; j < sent_count; j++) begin
        if (sent_taken[j] > search_end(i) && sent_decided[j] < sent_decided[i])
          passed_by++;
        if (sent_decided[j] > search_end(i) && sent_decided[j] < sent_decided[i])
          ahead++;
      end
      wait_time = sent_decided[i] - search_end(i);
      if (wait_time > case_wait_max)
        case_wait_max = wait_time;
      if (ahead > case_ahead_max)
        case_ahead_max = ahead;
      case_reorderings += passed_by;
      if (passed_by > 0) begin
        case_overtaken++;
        report("order", $sformatf("%s: vector %0d (tag %0d, taken %0d, search ended by %0d) left at %0d behind %0d vectors taken after that",
                                  what, i, sent_tag[i], sent_taken[i], search_end(i), sent_decided[i], passed_by));
      end
      if (ahead > BLOCK_HOLDS)
        report("hold", $sformatf("%s: vector %0d (tag %0d) left behind %0d decisions after its search ended, the block holds %0d",
                                 what, i, sent_tag[i], ahead, BLOCK_HOLDS));
      if (mode == READY_PERIODIC) begin
        bound = longint'(BLOCK_HOLDS + 1) * (period > HAND_OVER_CYCLES ? period : HAND_OVER_CYCLES);
        if (wait_time > bound)
          report("wait", $sformatf("%s: vector %0d (tag %0d) waited %0d cycles after its search ended, bound %0d",
                                   what, i, sent_tag[i], wait_time, bound));
      end
    end
  endtask

  function automatic string consumer_name(input int mode, input int period, input int phase);
    if (mode == READY_PERIODIC)
      return $sformatf("period %0d phase %0d", period, phase);
    return $sformatf("random 1 in %0d", period);
  endfunction

  localparam int SLOW_VECTORS = 300;
  localparam int RANDOM_CASES = 3;

  task automatic slow_case(input int mode, input int period, input int phase, inout int total_overtaken,
                           inout longint worst_wait);
    int     first;
    longint latency_max;
    string  what;
    first = sent_count;
    ready_mode = mode;
    ready_period = period;
    ready_phase = phase;
    what = consumer_name(mode, period, phase);
    for (int i = 0; i < SLOW_VECTORS; i++)
      push_vector(bundle_line(0, i), 1);
    wait_decided(SLOW_VECTORS * period * 4 + 20000);
    ready_mode = READY_ALWAYS;
    wait_idle(16'h0001);
    check_first_searches(first, mode, period, what);
    latency_max = 0;
    for (int i = first; i < first + first_searches; i++)
      if (latency_of(i) > latency_max)
        latency_max = latency_of(i);
    $display("slow: consumer %s: %0d of the first %0d left behind vectors taken after their searches ended (%0d such pairs), latency max %0d, wait max %0d after the search ended, at most %0d ahead",
             what, case_overtaken, first_searches, case_reorderings, latency_max, case_wait_max, case_ahead_max);
    total_overtaken += case_overtaken;
    if (case_wait_max > worst_wait)
      worst_wait = case_wait_max;
  endtask

  task automatic run_slow();
    int     total_overtaken;
    longint worst_wait;
    int     periods [6];
    int     period;
    int     phase;
    int     random_overtaken;
    periods = '{8, 12, 24, 32, 40, 48};
    load_bundles(16'h0001);
    wait_idle(16'h0001);
    total_overtaken = 0;
    worst_wait = 0;
    if ($value$plusargs("ready_period=%d", period)) begin
      if (!$value$plusargs("ready_phase=%d", phase))
        phase = 0;
      slow_case($test$plusargs("ready_random") ? READY_RANDOM : READY_PERIODIC, period, phase, total_overtaken,
                worst_wait);
      figure("overtaken", case_overtaken);
      figure("wait_max", case_wait_max);
      return;
    end
    slow_case(READY_PERIODIC, 16, 0, total_overtaken, worst_wait);
    figure("overtaken_p16", case_overtaken);
    figure("reorderings_p16", case_reorderings);
    figure("wait_max_p16", case_wait_max);
    slow_case(READY_PERIODIC, 16, 7, total_overtaken, worst_wait);
    foreach (periods[p])
      slow_case(READY_PERIODIC, periods[p], periods[p] / 3, total_overtaken, worst_wait);
    random_overtaken = 0;
    for (int draw = 0; draw < RANDOM_CASES; draw++) begin
      slow_case(READY_RANDOM, 16, 0, total_overtaken, worst_wait);
      random_overtaken += case_overtaken;
    end
    figure("overtaken_random", random_overtaken);
    figure("overtaken_total", total_overtaken);
    figure("wait_max", worst_wait);
  endtask

  // First searches on bundle 1, then vectors for bundle 0 at full rate, and
  // a rewrite of bundle 1 once 60 of them have been taken.
  localparam int REWRITE_AFTER = 60;
  localparam int REWRITE_TRAFFIC = 300;

  task automatic rewrite_case(input int period, input int phase, inout longint worst_rewrite,
                              inout int total_overtaken);
    int     first;
    int     first_row;
    longint wait_first;
    longint last_end;
    longint last_taken;
    string  what;
    first = sent_count;
    what = consumer_name(READY_PERIODIC, period, phase);
    ready_mode = READY_PERIODIC;
    ready_period = period;
    ready_phase = phase;
    for (int i = 0; i < first_searches; i++)
      push_vector(bundle_line(1, i), 1);
    for (int i = 0; i < REWRITE_TRAFFIC; i++)
      push_vector(bundle_line(0, i), 2);
    wait_taken(taken_count + first_searches + REWRITE_AFTER, 40000);
    push_bundle(1, first_row);
    wait_rows(REWRITE_TRAFFIC * period * 4 + 20000);
    wait_decided(REWRITE_TRAFFIC * period * 4 + 20000);
    ready_mode = READY_ALWAYS;
    wait_idle(16'h0003);

    check_first_searches(first, READY_PERIODIC, period, {what, ", bundle 1"});
    last_end = 0;
    for (int i = first; i < first + first_searches; i++)
      if (search_end(i) > last_end)
        last_end = search_end(i);
    last_taken = 0;
    for (int i = first + first_searches; i < sent_count; i++)
      if (sent_taken[i] > last_taken)
        last_taken = sent_taken[i];
    wait_first = first_row_wait(first_row);
    if (wait_first > LATENCY_LIMIT)
      report("rewrite", $sformatf("%s: first row of the rewrite of bundle 1 offered at %0d waited %0d cycles; its searches ended by %0d, the last bundle-0 vector was taken at %0d",
                                  what, row_offered[first_row], wait_first, last_end, last_taken));
    $display("slow_rewrite: consumer %s: bundle-1 searches ended by %0d, rewrite offered %0d, first row waited %0d, last bundle-0 vector taken %0d; %0d of the first %0d left behind later vectors, wait max %0d",
             what, last_end, row_offered[first_row], wait_first, last_taken, case_overtaken, first_searches,
             case_wait_max);
    if (wait_first > worst_rewrite)
      worst_rewrite = wait_first;
    total_overtaken += case_overtaken;
  endtask

  task automatic run_slow_rewrite();
    longint worst_rewrite;
    int     total_overtaken;
    int     period;
    int     phase;
    load_bundles(16'h0003);
    wait_idle(16'h0003);
    worst_rewrite = 0;
    total_overtaken = 0;
    if ($value$plusargs("ready_period=%d", period)) begin
      if (!$value$plusargs("ready_phase=%d", phase))
        phase = 0;
      rewrite_case(period, phase, worst_rewrite, total_overtaken);
    end else begin
      rewrite_case(16, 0, worst_rewrite, total_overtaken);
      figure("rewrite_wait_p16", worst_rewrite);
      rewrite_case(24, 5, worst_rewrite, total_overtaken);
      rewrite_case(48, 11, worst_rewrite, total_overtaken);
    end
    figure("rewrite_wait", worst_rewrite);
    figure("overtaken_total", total_overtaken);
  endtask

  initial begin
    latency_errors = 0;
    rewrite_errors = 0;
    order_errors = 0;
    hold_errors = 0;
    wait_errors = 0;
    other_errors = 0;
    errors_shown = 0;
    run_over = 1'b0;
    figures = "";
    sent_count = 0;
    taken_count = 0;
    decided_count = 0;
    row_count = 0;
    rows_taken = 0;
    next_tag = 0;
    vector_presenting = 1'b0;
    row_presenting = 1'b0;
    vector_taken_now = 1'b0;
    row_taken_now = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_period = 1;
    ready_phase = 0;
    monitor_on = 1'b0;
    decision_waiting = 1'b0;
    for (int i = 0; i < 256; i++) begin
      tag_busy[i] = 1'b0;
      tag_sequence[i] = 0;
    end
    first_searches = 4 * NUM_ENGINES;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "burst";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "cases/capped";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    $display("ports: test %s, %0d engines, core_clk %0.3f ns, case %s", test_name, NUM_ENGINES, core_period,
             case_dir);
    load_case();
    start_up();
    case (test_name)
      "burst":        run_burst();
      "sweep":        run_sweep();
      "slow":         run_slow();
      "slow_rewrite": run_slow_rewrite();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
