// Kohuhu-SD top-level testbench
`timescale 1ns/1ps

module kohuhu_sd_tb;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_CAP = 8'h08;
  localparam logic [7:0] ADDR_SCALE = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_VECTORS = 8'h14;
  localparam logic [7:0] ADDR_DECISIONS = 8'h18;
  localparam logic [7:0] ADDR_CAPPED = 8'h1C;
  localparam logic [7:0] ADDR_DROPS = 8'h20;
  localparam logic [7:0] ADDR_FRAMING = 8'h24;
  localparam logic [31:0] ID_VALUE = 32'h4B534401;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_UPDATE_PENDING = 1;
  localparam int STATUS_CORE_RESET = 2;

  // specification's latency limit and budget beyond the cap's passes
  localparam int LATENCY_LIMIT = 216;
  localparam int LATENCY_OVERHEAD = 12;

  localparam real FAB_PERIOD = 2.5;
  localparam real DRIVE_DELAY = 0.1;
  localparam real FAB_PHASE = 0.314;

  localparam int FACTOR_SETS = 2;
  localparam int VECTOR_SETS = 2;
  localparam int EXPECTED_SETS = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;

  typedef struct packed {
    logic [3:0]   bundle;
    logic         last;
    logic [127:0] data;
  } factor_beat_t;

  typedef struct packed {
    logic [63:0]  expected;
    logic [7:0]   drops;
    logic         check;
    logic [3:0]   bundle;
    logic [7:0]   tag;
    logic [127:0] y;
  } vector_beat_t;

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
  logic [28:0]  dec_tuser;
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

  kohuhu_sd dut (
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
  string   test_name;
  int      seed;
  int      errors;
  bit      run_over;
  longint  watchdog_cycles;
  logic [31:0] random_state;

  // clocks
  real     core_period;
  longint  cycle;
  longint  fab_cycle;
  realtime core_edge_time;
  realtime fab_edge_time;

  initial begin
    core_clk = 1'b0;
    cycle = 0;
    core_edge_time = 0.0;
    core_period = 0.87;
    if ($value$plusargs("period_ns=%f", core_period) && core_period <= 0.0)
      core_period = 0.87;
    forever begin
      #(core_period / 2.0);
      cycle++;
      core_edge_time = $realtime;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // The fabric clock starts out of phase so that no two edges ever meet.
  initial begin
    fab_clk = 1'b0;
    fab_cycle = 0;
    fab_edge_time = 0.0;
    #(FAB_PHASE);
    forever begin
      fab_cycle++;
      fab_edge_time = $realtime;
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

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // case files
  logic [127:0] factor_file [0:127];
  logic [139:0] vector_file [0:255];
  logic [63:0]  expected_file [0:255];
  logic [7:0]   drops_file [0:255];
  logic [127:0] factor_mem [0:FACTOR_SETS*128-1];
  logic [139:0] vector_mem [0:VECTOR_SETS*256-1];
  logic [63:0]  expected_mem [0:EXPECTED_SETS*256-1];
  logic [7:0]   drops_mem [0:EXPECTED_SETS*256-1];
  int           vector_count [0:VECTOR_SETS-1];

  // spill store use, against the same searches without the store
  logic [63:0]  nospill_file [0:255];
  logic [63:0]  nospill_word [0:255];
  bit           spill_marked [0:255];
  int           spill_marked_count;
  int           spill_used;
  bit           spill_watch;

  function automatic string case_path(input string case_name, input string file_name);
    return {"tests/cases/", case_name, "/", file_name};
  endfunction

  function automatic string expected_name(input int cap, input int scale);
    return $sformatf("expected_cap%0d_scale%0d.hex", cap, scale);
  endfunction

  function automatic string drops_name(input int cap, input int scale);
    return $sformatf("drops_cap%0d_scale%0d.hex", cap, scale);
  endfunction

  // The scale of a case is known only from its file names, so the bench
  // looks for each one it may need. Skip picks the second scale and so on.
  function automatic int find_scale(input string case_name, input int cap, input int skip);
    int fd;
    int left;
    left = skip;
    for (int scale = 0; scale < 16; scale++) begin
      fd = $fopen(case_path(case_name, expected_name(cap, scale)), "r");
      if (fd != 0) begin
        $fclose(fd);
        if (left == 0)
          return scale;
        left--;
      end
    end
    return -1;
  endfunction

  function automatic bit has_expected(input string case_name, input int cap, input int scale);
    int fd;
    fd = $fopen(case_path(case_name, expected_name(cap, scale)), "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic need_scale(input string case_name, input int cap, input int skip, output int scale);
    scale = find_scale(case_name, cap, skip);
    if (scale < 0) begin
      fail($sformatf("case %s has no expected file at cap %0d (number %0d)", case_name, cap, skip + 1));
      finish_run();
    end
  endtask

  task automatic load_factors(input string case_name, input int set);
    for (int i = 0; i < 128; i++)
      factor_file[i] = '1;
    $readmemh(case_path(case_name, "factors.hex"), factor_file);
    for (int i = 0; i < 128; i++) begin
      if (factor_file[i] === '1 || $isunknown(factor_file[i])) begin
        fail($sformatf("case %s: factors.hex has no valid line %0d", case_name, i));
        finish_run();
      end
      factor_mem[set*128 + i] = factor_file[i];
    end
  endtask

  // Unused lines keep the all-ones fill, which no real vector line has
  // since tags run from 0 to N-1.
  task automatic load_vectors(input string case_name, input int set);
    int count;
    bit [255:0] tags_seen;
    for (int i = 0; i < 256; i++)
      vector_file[i] = '1;
    $readmemh(case_path(case_name, "vectors.hex"), vector_file);
    count = 0;
    while (count < 256 && vector_file[count] !== '1)
      count++;
    tags_seen = '0;
    for (int i = 0; i < 256; i++) begin
      if (i >= count && vector_file[i] !== '1)
        fail($sformatf("case %s: vectors.hex has a gap before line %0d", case_name, i));
      if (i < count) begin
        if ($isunknown(vector_file[i]))
          fail($sformatf("case %s: vectors.hex line %0d is not hex", case_name, i));
        if (tags_seen[vector_file[i][135:128]])
          fail($sformatf("case %s: tag %0d appears twice", case_name, vector_file[i][135:128]));
        tags_seen[vector_file[i][135:128]] = 1'b1;
      end
      vector_mem[set*256 + i] = vector_file[i];
    end
    if (count == 0) begin
      fail($sformatf("case %s: no vectors", case_name));
      finish_run();
    end
    vector_count[set] = count;
  endtask

  task automatic load_expected(input string case_name, input int cap, input int scale,
                               input int vector_set, input int set);
    string name;
    name = expected_name(cap, scale);
    for (int i = 0; i < 256; i++)
      expected_file[i] = '1;
    $readmemh(case_path(case_name, name), expected_file);
    for (int i = 0; i < 256; i++) begin
      if (i < vector_count[vector_set]) begin
        if ($isunknown(expected_file[i]) || expected_file[i][63:61] != 3'b000)
          fail($sformatf("case %s: %s line %0d is not a decision", case_name, name, i));
        else if (expected_file[i][7:0] != vector_mem[vector_set*256 + i][135:128])
          fail($sformatf("case %s: %s line %0d has tag %0d, the vector has %0d", case_name, name, i,
                         expected_file[i][7:0], vector_mem[vector_set*256 + i][135:128]));
      end else if (expected_file[i] !== '1) begin
        fail($sformatf("case %s: %s has more lines than vectors.hex", case_name, name));
      end
      expected_mem[set*256 + i] = expected_file[i];
    end

    // heap entries that each search drops, for DROPS
    name = drops_name(cap, scale);
    for (int i = 0; i < 256; i++)
      drops_file[i] = '1;
    $readmemh(case_path(case_name, name), drops_file);
    for (int i = 0; i < vector_count[vector_set]; i++) begin
      if ($isunknown(drops_file[i]) || drops_file[i] == 8'hFF)
        fail($sformatf("case %s: %s line %0d is missing", case_name, name, i));
      drops_mem[set*256 + i] = drops_file[i];
    end
  endtask

  // A tag is marked where the case's decision differs from that of a search
  // with no spill store. Only an entry taken back from the store makes that
  // difference, so a matching decision on a marked tag shows that it was used.
  task automatic load_nospill(input string case_name, input int cap, input int scale,
                              input int vector_set, input int expected_set);
    string name;
    name = $sformatf("nospill_cap%0d_scale%0d.hex", cap, scale);
    for (int i = 0; i < 256; i++) begin
      nospill_file[i] = '1;
      spill_marked[i] = 1'b0;
    end
    $readmemh(case_path(case_name, name), nospill_file);
    spill_marked_count = 0;
    for (int i = 0; i < vector_count[vector_set]; i++) begin
      if ($isunknown(nospill_file[i]) || nospill_file[i][63:61] != 3'b000 ||
          nospill_file[i][7:0] != vector_mem[vector_set*256 + i][135:128]) begin
        fail($sformatf("case %s: %s line %0d is not a decision for tag %0d", case_name, name, i,
                       vector_mem[vector_set*256 + i][135:128]));
      end else if (nospill_file[i] != expected_mem[expected_set*256 + i]) begin
        nospill_word[nospill_file[i][7:0]] = nospill_file[i];
        spill_marked[nospill_file[i][7:0]] = 1'b1;
        spill_marked_count++;
      end
    end
  endtask

  // Scoreboard, one slot a tag
  bit          pending [0:255];
  logic [63:0] pending_expected [0:255];
  bit          pending_check [0:255];
  longint      pending_cycle [0:255];
  logic [3:0]  pending_bundle [0:255];
  logic [7:0]  pending_drops [0:255];
  int          pending_count;
  int          total_vectors;
  int          total_decisions;
  int          lost_vectors;
  int          seen_vectors;
  int          seen_decisions;
  int          seen_capped;
  int          seen_framing;
  int          seen_drops;
  int          latency_bound;
  int          latency_max;
  bit          expect_all_capped;
  longint      decision_cycle [0:1023];
  int          decision_index;

  // core edges of the counted events since the last core reset
  realtime     vector_times [$];
  realtime     decision_times [$];
  realtime     capped_times [$];

  // factor framing as the dispatcher must see it
  int          frame_rows;
  logic [3:0]  frame_bundle;
  logic [15:0] bundles_complete;
  longint      bundle_done_cycle [0:15];

  // drivers
  factor_beat_t factor_queue [$];
  vector_beat_t vector_queue [$];
  factor_beat_t factor_current;
  vector_beat_t vector_current;
  bit           factor_presenting;
  bit           vector_presenting;
  bit           factor_taken;
  bit           vector_taken;
  bit           decision_taken;
  int           factor_gap_percent;
  int           vector_gap_percent;
  int           ready_mode;
  int           ready_percent;
  bit           inputs_closed;
  longint       factor_first_offered;

  // monitors
  bit          monitor_on;
  bit          edge_check_on;
  bit          closing;
  bit          closing_done;
  longint      reset_assert_cycle;
  longint      reset_release_cycle;
  bit          reset_released;
  bit          waiting_decision;
  logic [31:0] waiting_tdata;
  logic [28:0] waiting_tuser;

  // reporting
  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    $display("summary: test %s, %0d core cycles, %0d vectors and %0d decisions seen, %0d lost to resets, %0d errors",
             test_name, cycle, total_vectors, total_decisions, lost_vectors, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    watchdog_cycles = 200000;
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles));
    $display("  %0d factor beats and %0d vectors queued, %0d vectors outstanding, fct_tready %b vec_tready %b dec_tvalid %b",
             factor_queue.size() + factor_presenting, vector_queue.size() + vector_presenting, pending_count,
             fct_tready, vec_tready, dec_tvalid);
    finish_run();
  end

  initial begin
    errors = 0;
    run_over = 1'b0;
    random_state = 32'h1234_5678;
    for (int i = 0; i < 256; i++) begin
      pending[i] = 1'b0;
      pending_expected[i] = '0;
      pending_check[i] = 1'b0;
      pending_cycle[i] = 0;
      pending_bundle[i] = '0;
      pending_drops[i] = '0;
      nospill_word[i] = '0;
      spill_marked[i] = 1'b0;
    end
    spill_marked_count = 0;
    spill_used = 0;
    spill_watch = 1'b0;
    for (int i = 0; i < VECTOR_SETS; i++)
      vector_count[i] = 0;
    pending_count = 0;
    total_vectors = 0;
    total_decisions = 0;
    lost_vectors = 0;
    seen_vectors = 0;
    seen_decisions = 0;
    seen_capped = 0;
    seen_framing = 0;
    seen_drops = 0;
    latency_bound = 0;
    latency_max = 0;
    expect_all_capped = 1'b0;
    decision_index = 0;
    frame_rows = 0;
    frame_bundle = '0;
    bundles_complete = '0;
    for (int i = 0; i < 16; i++)
      bundle_done_cycle[i] = 0;
    factor_presenting = 1'b0;
    vector_presenting = 1'b0;
    factor_current = '0;
    vector_current = '0;
    factor_taken = 1'b0;
    vector_taken = 1'b0;
    decision_taken = 1'b0;
    factor_gap_percent = 0;
    vector_gap_percent = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    inputs_closed = 1'b0;
    factor_first_offered = 0;
    monitor_on = 1'b0;
    edge_check_on = 1'b0;
    closing = 1'b0;
    closing_done = 1'b1;
    reset_assert_cycle = 0;
    reset_release_cycle = 0;
    reset_released = 1'b1;
    waiting_decision = 1'b0;
    waiting_tdata = '0;
    waiting_tuser = '0;
  end

  // Factor and vector sources. A beat is offered just after a clock edge
  // and held until the edge that takes it, as AXI4-Stream requires. Inputs
  // never change at an edge, so no simulator can let the design see them
  // early. A vector whose tag is still outstanding is held back so that
  // every tag is unique in flight.
  initial begin
    fct_tvalid = 1'b0;
    fct_tdata = '0;
    fct_tuser = '0;
    fct_tlast = 1'b0;
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (factor_presenting && factor_taken)
        factor_presenting = 1'b0;
      if (!factor_presenting && factor_queue.size() > 0
          && (factor_gap_percent == 0 || random_below(100) >= factor_gap_percent)) begin
        factor_current = factor_queue.pop_front();
        factor_presenting = 1'b1;
        factor_first_offered = cycle;
      end
      fct_tvalid = factor_presenting;
      fct_tdata = factor_current.data;
      fct_tuser = factor_current.bundle;
      fct_tlast = factor_current.last;
    end
  end

  initial begin
    vec_tvalid = 1'b0;
    vec_tdata = '0;
    vec_tuser = '0;
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (vector_presenting && vector_taken)
        vector_presenting = 1'b0;
      if (!vector_presenting && vector_queue.size() > 0 && !pending[vector_queue[0].tag]
          && (vector_gap_percent == 0 || random_below(100) >= vector_gap_percent)) begin
        vector_current = vector_queue.pop_front();
        vector_presenting = 1'b1;
      end
      vec_tvalid = vector_presenting;
      vec_tdata = vector_current.y;
      vec_tuser = {vector_current.bundle, vector_current.tag};
    end
  end

  initial begin
    dec_tready = 1'b0;
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      case (ready_mode)
        READY_ALWAYS: dec_tready = 1'b1;
        READY_NEVER:  dec_tready = 1'b0;
        default:      dec_tready = (random_below(100) < ready_percent);
      endcase
    end
  end

  // Reset watch. The ports must be closed from the fourth edge after the
  // assertion until the core logic has been out of reset for 16 cycles.
  always @(negedge core_rst_n) begin
    closing = 1'b1;
    closing_done = 1'b0;
    reset_released = 1'b0;
    reset_assert_cycle = cycle;
  end

  always @(posedge core_rst_n) begin
    reset_released = 1'b1;
    reset_release_cycle = cycle;
  end

  function automatic bit ports_must_be_closed();
    if (!closing || cycle < reset_assert_cycle + 4)
      return 1'b0;
    return !reset_released || cycle < reset_release_cycle + 16;
  endfunction

  // Everything is sampled half a cycle before the edge that it describes,
  // where no output can be changing. A handshake seen here happens at the
  // next edge (cycle + 1).
  always @(negedge core_clk) begin
    vector_taken = 1'b0;
    factor_taken = 1'b0;
    decision_taken = 1'b0;

    if (closing && !closing_done && cycle >= reset_assert_cycle + 4)
      reset_takes_effect();
    if (closing && reset_released && cycle >= reset_release_cycle + 16 && cycle >= reset_assert_cycle + 4)
      closing = 1'b0;

    if (monitor_on) begin
      if ($isunknown({fct_tready, vec_tready, dec_tvalid}))
        fail("fct_tready, vec_tready or dec_tvalid is unknown");
      if (dec_tvalid === 1'b1 && $isunknown({dec_tdata, dec_tuser}))
        fail("dec_tdata or dec_tuser is unknown while dec_tvalid is high");
      if (ports_must_be_closed() && (fct_tready !== 1'b0 || vec_tready !== 1'b0 || dec_tvalid !== 1'b0))
        fail($sformatf("core reset: fct_tready %b vec_tready %b dec_tvalid %b, %0d cycles after the assertion",
                       fct_tready, vec_tready, dec_tvalid, cycle - reset_assert_cycle));

      if (waiting_decision && !closing) begin
        if (dec_tvalid !== 1'b1)
          fail("dec_tvalid fell before dec_tready took the beat");
        else if (dec_tdata !== waiting_tdata || dec_tuser !== waiting_tuser)
          fail("dec_tdata or dec_tuser changed while waiting for dec_tready");
      end
      waiting_decision = (dec_tvalid === 1'b1 && dec_tready !== 1'b1);
      waiting_tdata = dec_tdata;
      waiting_tuser = dec_tuser;

      if (fct_tvalid === 1'b1 && fct_tready === 1'b1) begin
        factor_taken = 1'b1;
        if (inputs_closed)
          fail("factor beat taken while the inputs must be closed");
        frame_beat(factor_current.bundle, factor_current.last);
      end
      if (vec_tvalid === 1'b1 && vec_tready === 1'b1) begin
        vector_taken = 1'b1;
        book_vector(vector_current);
      end
      if (dec_tvalid === 1'b1 && dec_tready === 1'b1) begin
        decision_taken = 1'b1;
        check_decision(dec_tdata, dec_tuser);
      end
    end
  end

  // Reached at the edge where the closed ports are due. Vectors still
  // waiting for a decision beat are lost, and the core's counters and
  // framing start again.
  task automatic reset_takes_effect();
    closing_done = 1'b1;
    if (!monitor_on) begin
      monitor_on = 1'b1;
      edge_check_on = 1'b1;
    end
    for (int i = 0; i < 256; i++)
      if (pending[i]) begin
        pending[i] = 1'b0;
        lost_vectors++;
      end
    pending_count = 0;
    seen_vectors = 0;
    seen_decisions = 0;
    seen_capped = 0;
    seen_framing = 0;
    seen_drops = 0;
    vector_times.delete();
    decision_times.delete();
    capped_times.delete();
    frame_rows = 0;
    bundles_complete = '0;
    waiting_decision = 1'b0;
  endtask

  task automatic frame_beat(input logic [3:0] bundle, input logic last);
    if (frame_rows > 0 && bundle != frame_bundle) begin
      seen_framing++;
      frame_rows = 0;
    end
    if (frame_rows == 0) begin
      frame_bundle = bundle;
      bundles_complete[bundle] = 1'b0;
    end
    frame_rows++;
    if (last) begin
      if (frame_rows == 8) begin
        bundles_complete[bundle] = 1'b1;
        bundle_done_cycle[bundle] = cycle + 1;
      end
      else
        seen_framing++;
      frame_rows = 0;
    end else if (frame_rows == 8) begin
      seen_framing++;
      frame_rows = 0;
    end
  endtask

  task automatic book_vector(input vector_beat_t beat);
    if (inputs_closed)
      fail($sformatf("vector tag %0d taken while the inputs must be closed", beat.tag));
    if (pending[beat.tag]) begin
      fail($sformatf("bench error: tag %0d sent while outstanding", beat.tag));
      return;
    end
    pending[beat.tag] = 1'b1;
    pending_expected[beat.tag] = beat.expected;
    pending_check[beat.tag] = beat.check;
    pending_cycle[beat.tag] = cycle + 1;
    pending_bundle[beat.tag] = beat.bundle;
    pending_drops[beat.tag] = beat.drops;
    pending_count++;
    seen_vectors++;
    vector_times.push_back(core_edge_time + core_period);
    total_vectors++;
  endtask

  task automatic check_decision(input logic [31:0] tdata, input logic [28:0] tuser);
    logic [7:0]  tag;
    logic [63:0] got;
    logic [63:0] want;
    int          latency;
    tag = tuser[7:0];
    got = {3'b000, tuser[28:8], tdata, tuser[7:0]};
    if (!pending[tag]) begin
      fail($sformatf("decision for tag %0d, which has no vector outstanding (duplicate or invented)", tag));
      return;
    end
    want = pending_expected[tag];
    if (pending_check[tag] && got !== want)
      fail($sformatf("tag %0d bundle %0d: got symbols %h metric %0d cap %b, expected symbols %h metric %0d cap %b",
                     tag, pending_bundle[tag], got[39:8], got[59:40], got[60], want[39:8], want[59:40], want[60]));
    if (expect_all_capped && tuser[28] !== 1'b1)
      fail($sformatf("tag %0d: cap flag clear at CAP 8, where every search must slice from the root", tag));
    if (spill_watch && spill_marked[tag]) begin
      if (got === nospill_word[tag])
        fail($sformatf("tag %0d: decision of a search without the spill store (symbols %h metric %0d cap %b)",
                       tag, got[39:8], got[59:40], got[60]));
      else
        spill_used++;
    end
    latency = int'(cycle + 1 - pending_cycle[tag]);
    if (latency > latency_max)
      latency_max = latency;
    if (latency_bound > 0 && latency > latency_bound)
      fail($sformatf("tag %0d: latency %0d cycles over the bound of %0d", tag, latency, latency_bound));
    pending[tag] = 1'b0;
    pending_count--;
    seen_decisions++;
    decision_times.push_back(core_edge_time + core_period);
    total_decisions++;
    if (tuser[28]) begin
      seen_capped++;
      capped_times.push_back(core_edge_time + core_period);
    end
    seen_drops += pending_drops[tag];
    if (decision_index < 1024)
      decision_cycle[decision_index] = cycle + 1;
    decision_index++;
  endtask

  // Outputs may change only at their own clock's edges.
  always @(fct_tready or vec_tready or dec_tvalid or dec_tdata or dec_tuser)
    if (edge_check_on && $realtime != core_edge_time)
      fail("a core-side output changed between core_clk edges");

  always @(hreadyout or hresp)
    if (edge_check_on && $realtime != fab_edge_time)
      fail("hreadyout or hresp changed between fab_clk edges");

  // Register access
  function automatic bit fabric_register(input logic [7:0] address);
    return address[7:2] <= 6'd3;
  endfunction

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input bit at_once, output logic [31:0] read_data, output bit error,
                            output int waits);
    bit protocol_ok;
    u_ahb.transfer(write, address, data, at_once, read_data, error, waits, protocol_ok);
    if (!protocol_ok)
      fail($sformatf("AHB %s of 0x%02h: bad response (hreadyout/hresp sequence)", write ? "write" : "read", address));
    if (!write && !error && $isunknown(read_data))
      fail($sformatf("AHB read of 0x%02h returned unknown bits %h", address, read_data));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    int          waits;
    reg_access(1'b1, address, data, 1'b0, read_data, error, waits);
    if (error)
      fail($sformatf("AHB write of 0x%02h got ERROR", address));
    if (fabric_register(address) && waits != 0)
      fail($sformatf("AHB write of 0x%02h took %0d wait states", address, waits));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    int waits;
    reg_access(1'b0, address, 32'h0, 1'b0, data, error, waits);
    if (error)
      fail($sformatf("AHB read of 0x%02h got ERROR", address));
    if (fabric_register(address) && waits != 0)
      fail($sformatf("AHB read of 0x%02h took %0d wait states", address, waits));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, want));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[15:3] != '0)
      fail($sformatf("STATUS reads 0x%08h, bits 15:3 must be 0", status));
    if (status[STATUS_CORE_RESET] && (status[STATUS_IDLE] || status[31:16] != '0))
      fail($sformatf("STATUS reads 0x%08h during core reset, IDLE and BUNDLE_VALID must read 0", status));
  endtask

  // The fabric side ignores transfers and reads 0 until its own reset ends,
  // which the ID shows.
  task automatic wait_fabric();
    logic [31:0] data;
    bit          error;
    int          waits;
    for (int poll = 0; poll < 100; poll++) begin
      reg_access(1'b0, ADDR_ID, 32'h0, 1'b0, data, error, waits);
      if (!error && data === ID_VALUE)
        return;
      if (error || waits != 0 || data !== 32'h0)
        fail($sformatf("ID read during or after a fabric reset: %s, %0d waits, 0x%08h, expected OKAY and 0 or the ID",
                       error ? "ERROR" : "OKAY", waits, data));
    end
    fail("the fabric side never left reset");
    finish_run();
  endtask

  // Reads of ID in every fabric cycle from the first edge after fab_rst_n
  // rises. A pulse shorter than the synchronizer may still let up to three
  // reads through before the port closes; after that they read 0 while the
  // fabric side is in reset, which lasts at least 16 cycles after the rise,
  // and from the first one served on every read returns the ID.
  task automatic check_fabric_release(input bit at_once);
    logic [31:0] values [0:63];
    bit          protocol_ok;
    int          early;
    int          served;
    u_ahb.read_stream(ADDR_ID, 48, at_once, values, protocol_ok);
    if (!protocol_ok)
      fail("ID reads after a fabric reset: hreadyout low or ERROR");
    early = 0;
    while (early < 48 && values[early] === ID_VALUE)
      early++;
    if (early > 3)
      fail($sformatf("%0d ID reads served after a fabric reset pulse, the port must close within 3", early));
    served = -1;
    for (int i = early; i < 48; i++) begin
      if (values[i] === ID_VALUE && served < 0)
        served = i;
      if (served >= 0 && values[i] !== ID_VALUE)
        fail($sformatf("ID read %0d after a fabric reset returned 0x%08h after read %0d had been served", i,
                       values[i], served));
      if (served < 0 && values[i] !== 32'h0)
        fail($sformatf("ID read %0d during a fabric reset returned 0x%08h, expected 0", i, values[i]));
    end
    if (served < 0)
      fail("no ID read served within 48 fabric cycles after a fabric reset");
    else if (served < 15)
      fail($sformatf("ID read %0d served, but the fabric side must stay in reset 16 cycles after the rise", served));
    else
      $display("fabric reset: %0d reads served before the port closed, first served again %0d cycles after the rise",
               early, served);
  endtask

  // Polls until the core has its registers and is out of reset.
  task automatic wait_update();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (!status[STATUS_UPDATE_PENDING] && !status[STATUS_CORE_RESET])
        return;
    end
    fail($sformatf("STATUS still 0x%08h after 200 reads: the register update never arrived", status));
    finish_run();
  endtask

  task automatic configure(input int cap, input int scale, input bit enable);
    reg_write(ADDR_CAP, cap);
    reg_write(ADDR_SCALE, scale);
    reg_write(ADDR_CTRL, {31'b0, enable});
    wait_update();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // factor traffic
  task automatic push_row(input int set, input int bundle, input int row, input bit last);
    factor_beat_t beat;
    beat.bundle = bundle[3:0];
    beat.last = last;
    beat.data = factor_mem[set*128 + bundle*8 + row];
    factor_queue.push_back(beat);
  endtask

  task automatic push_raw_row(input int bundle, input logic [127:0] data, input bit last);
    factor_beat_t beat;
    beat.bundle = bundle[3:0];
    beat.last = last;
    beat.data = data;
    factor_queue.push_back(beat);
  endtask

  task automatic push_bundle(input int set, input int bundle);
    for (int row = 0; row < 8; row++)
      push_row(set, bundle, row, row == 7);
  endtask

  task automatic wait_factors_sent();
    int guard;
    guard = 0;
    while (factor_queue.size() > 0 || factor_presenting) begin
      @(posedge core_clk);
      guard++;
      if (guard > 20000) begin
        fail("factor stream stuck: beats not taken");
        finish_run();
      end
    end
  endtask

  task automatic wait_bundles_valid(input logic [15:0] mask);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_status(status);
      if ((status[31:16] & mask) == mask)
        return;
    end
    fail($sformatf("STATUS.BUNDLE_VALID is 0x%04h, bundles 0x%04h never became valid", status[31:16], mask));
    finish_run();
  endtask

  task automatic load_all_bundles(input int set);
    for (int bundle = 0; bundle < 16; bundle++)
      push_bundle(set, bundle);
    wait_factors_sent();
    wait_bundles_valid(16'hFFFF);
  endtask

  // vector traffic
  task automatic push_vector(input int vector_set, input int expected_set, input int index,
                             input int tag_offset);
    vector_beat_t beat;
    logic [139:0] line;
    line = vector_mem[vector_set*256 + index];
    beat.bundle = line[139:136];
    beat.tag = line[135:128] + tag_offset[7:0];
    beat.y = line[127:0];
    beat.check = (expected_set >= 0);
    beat.expected = (expected_set >= 0) ? expected_mem[expected_set*256 + index] : '0;
    beat.drops = (expected_set >= 0) ? drops_mem[expected_set*256 + index] : '0;
    beat.expected[7:0] = beat.tag;
    vector_queue.push_back(beat);
  endtask

  function automatic logic [3:0] vector_bundle(input int vector_set, input int index);
    return vector_mem[vector_set*256 + index][139:136];
  endfunction

  task automatic push_vectors(input int vector_set, input int expected_set, input int first,
                              input int count, input int tag_offset);
    for (int i = first; i < first + count; i++)
      push_vector(vector_set, expected_set, i % vector_count[vector_set], tag_offset);
  endtask

  task automatic wait_vectors_sent(input int limit);
    int guard;
    guard = 0;
    while (vector_queue.size() > 0 || vector_presenting) begin
      @(posedge core_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("vector stream stuck: %0d vectors not taken after %0d cycles",
                       vector_queue.size() + vector_presenting, limit));
        finish_run();
      end
    end
  endtask

  task automatic drain(input int limit);
    int guard;
    wait_vectors_sent(limit);
    guard = 0;
    while (pending_count > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("%0d accepted vectors got no decision within %0d cycles", pending_count, limit));
        for (int i = 0; i < 256; i++)
          if (pending[i])
            $display("  outstanding: tag %0d bundle %0d accepted at cycle %0d", i, pending_bundle[i], pending_cycle[i]);
        finish_run();
      end
    end
  endtask

  // One vector at a time, with a varying gap so that it meets every slot.
  task automatic send_one_by_one(input int vector_set, input int expected_set, input int first,
                                 input int count, input int tag_offset);
    for (int i = first; i < first + count; i++) begin
      push_vector(vector_set, expected_set, i % vector_count[vector_set], tag_offset);
      drain(2000);
      wait_cycles(1 + i % 8);
    end
  endtask

  // Counters against the beats that the bench saw since the last core
  // reset. Only meaningful with the streams at rest.
  task automatic check_counters(input string what);
    reg_expect(ADDR_VECTORS, seen_vectors, {what, ": VECTORS"});
    reg_expect(ADDR_DECISIONS, seen_decisions, {what, ": DECISIONS"});
    reg_expect(ADDR_CAPPED, seen_capped, {what, ": CAPPED"});
    reg_expect(ADDR_DROPS, seen_drops, {what, ": DROPS"});
    reg_expect(ADDR_FRAMING, seen_framing, {what, ": FRAMING"});
  endtask

  task automatic end_run();
    logic [31:0] status;
    drain(4000);
    wait_cycles(20);
    check_counters("end of run");
    read_status(status);
    if (status[2:0] != 3'b001)
      fail($sformatf("STATUS 0x%08h at the end, expected IDLE set, no update pending, no core reset", status));
    if (pending_count != 0)
      fail($sformatf("%0d vectors without a decision at the end", pending_count));
    finish_run();
  endtask

  // Runs

  task automatic start_up();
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
    wait_fabric();
    wait_update();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);

    start_up();
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "caps":         run_caps();
      "core_reset":   run_core_reset();
      "fab_reset":    run_fab_reset();
      "rewrite":      run_rewrite();
      "framing":      run_framing();
      "backpressure": run_backpressure();
      "heap":         run_heap();
      "regs":         run_regs();
      "random":       run_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    end_run();
  end

  task automatic wait_seen_vectors(input int count, input int limit);
    int guard;
    guard = 0;
    while (seen_vectors < count) begin
      @(posedge core_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("only %0d of %0d vectors taken within %0d cycles", seen_vectors, count, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_no_pending(input int limit);
    int guard;
    guard = 0;
    while (pending_count > 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("%0d accepted vectors got no decision within %0d cycles", pending_count, limit));
        finish_run();
      end
    end
  endtask

  // Loads a case's factors, vectors and the expected decisions at one cap.
  task automatic load_case(input string case_name, input int set, input int cap, input int expected_set,
                           output int scale);
    need_scale(case_name, cap, 0, scale);
    load_factors(case_name, set);
    load_vectors(case_name, set);
    load_expected(case_name, cap, scale, set, expected_set);
  endtask

  // Another case at the same cap and scale in a second set.
  task automatic also_case(input string case_name, input int set, input int cap, input int scale,
                           input int expected_set);
    load_factors(case_name, set);
    load_vectors(case_name, set);
    also_expected(case_name, set, cap, scale, expected_set);
  endtask

  task automatic also_expected(input string case_name, input int set, input int cap, input int scale,
                               input int expected_set);
    if (!has_expected(case_name, cap, scale)) begin
      fail($sformatf("case %s has no expected file at cap %0d and scale %0d", case_name, cap, scale));
      finish_run();
    end
    load_expected(case_name, cap, scale, set, expected_set);
  endtask

  // Sustained throughput. Vectors are offered back to back and the figure
  // is the mean spacing of decision beats 75 to 275 of 300, which lie
  // after the contexts have filled and before the input runs dry.
  task automatic run_workload();
    int  scale;
    real spacing;
    watchdog_cycles = 12000;
    load_case("workload", 0, 24, 0, scale);
    configure(24, scale, 1'b1);
    load_all_bundles(0);
    decision_index = 0;
    push_vectors(0, 0, 0, 300, 0);
    drain(4000);
    if (decision_index < 300) begin
      fail($sformatf("only %0d decisions in the workload", decision_index));
      return;
    end
    spacing = real'(decision_cycle[275] - decision_cycle[75]) / 200.0;
    $display("FIGURE cycles_per_vector %0.3f", spacing);
  endtask

  // Vectors one at a time. The capped ones bound the latency, so they come
  // first, then a few that end at a leaf.
  task automatic send_latency_set(input int vector_set, input int expected_set, input int capped_wanted,
                                  input int others_wanted, input int tag_offset);
    int capped_sent;
    int others_sent;
    capped_sent = 0;
    others_sent = 0;
    for (int i = 0; i < vector_count[vector_set]; i++) begin
      if (expected_mem[expected_set*256 + i][60] && capped_sent < capped_wanted) begin
        send_one_by_one(vector_set, expected_set, i, 1, tag_offset);
        capped_sent++;
      end else if (!expected_mem[expected_set*256 + i][60] && others_sent < others_wanted) begin
        send_one_by_one(vector_set, expected_set, i, 1, tag_offset);
        others_sent++;
      end
    end
  endtask

  task automatic run_latency();
    int scale;
    watchdog_cycles = 20000;
    load_case("mixed", 0, 24, 0, scale);
    also_expected("mixed", 0, 8, scale, 1);
    also_expected("mixed", 0, 11, scale, 2);
    configure(24, scale, 1'b1);
    load_all_bundles(0);

    latency_bound = 8*24 + LATENCY_OVERHEAD;
    send_latency_set(0, 0, 16, 4, 0);

    configure(8, scale, 1'b1);
    latency_bound = 8*8 + LATENCY_OVERHEAD;
    expect_all_capped = 1'b1;
    send_latency_set(0, 1, 8, 0, 0);
    expect_all_capped = 1'b0;

    configure(11, scale, 1'b1);
    latency_bound = 8*11 + LATENCY_OVERHEAD;
    send_latency_set(0, 2, 8, 4, 0);

    // Tags 0 to 19 of depth_jump end by the deepest-node rule at cap 11,
    // where a search that stepped over it would overrun the bound.
    load_case("depth_jump", 1, 11, 3, scale);
    load_all_bundles(1);
    send_one_by_one(1, 3, 0, 20, 0);
    latency_bound = 0;

    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles over the specification's %0d", latency_max, LATENCY_LIMIT));
  endtask

  // Depth jumps at caps 8, 11 and 24, back to back. The latency run bounds
  // their passes one at a time.
  task automatic run_caps();
    int scale;
    int caps [3];
    watchdog_cycles = 12000;
    caps = '{8, 11, 24};
    load_case("depth_jump", 0, 8, 0, scale);
    also_expected("depth_jump", 0, 11, scale, 1);
    also_expected("depth_jump", 0, 24, scale, 2);
    configure(8, scale, 1'b1);
    load_all_bundles(0);
    for (int c = 0; c < 3; c++) begin
      configure(caps[c], scale, 1'b1);
      expect_all_capped = (caps[c] == 8);
      push_vectors(0, c, 0, vector_count[0], 64 * c);
      snapshots_until_drained(1000);
      drain(4000);
    end
    expect_all_capped = 1'b0;
  endtask

  // Short core reset pulse in mid-traffic, then a long one that cuts a
  // bundle after row 3.
  task automatic run_core_reset();
    int          scale;
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    int          waits;
    watchdog_cycles = 30000;
    load_case("mixed", 0, 11, 0, scale);
    also_expected("mixed", 0, 24, scale, 1);
    configure(11, scale, 1'b1);
    load_all_bundles(0);

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    push_vectors(0, 0, 0, 80, 0);
    wait_seen_vectors(48, 4000);
    ready_mode = READY_NEVER;
    for (int guard = 0; guard < 400 && dec_tvalid !== 1'b1; guard++)
      @(posedge core_clk);
    if (dec_tvalid !== 1'b1)
      fail("no decision waiting on dec_tready before the core reset");
    wait_cycles(5 + random_below(8));

    // The counter read is taken at the first fabric edge after the rise.
    @(posedge fab_clk);
    fork
      begin
        #(0.2 + 0.001 * random_below(400));
        core_rst_n = 1'b0;
        #(0.35);
        core_rst_n = 1'b1;
      end
      begin
        reg_access(1'b0, ADDR_VECTORS, 32'h0, 1'b1, data, error, waits);
        if (!error)
          fail("VECTORS read in the first fabric cycle after core_rst_n rose got OKAY, expected ERROR");
      end
    join
    wait (closing_done);
    ready_mode = READY_ALWAYS;
    wait_update();
    wait_cycles(40);
    read_status(status);
    if (status[31:16] != 16'h0)
      fail($sformatf("BUNDLE_VALID 0x%04h after a core reset, expected 0", status[31:16]));
    check_counters("after the short core reset");

    // The fabric still holds CAP 11, so decisions after the resend use it.
    load_all_bundles(0);
    drain(4000);
    check_counters("after the bundles were resent");

    // Rows 0 to 3 of bundle 2, then a long reset with accesses during it.
    for (int row = 0; row < 4; row++)
      push_row(0, 2, row, 1'b0);
    wait_factors_sent();
    wait_cycles(8);

    // The reset falls just after the edge that takes a DECISIONS read, so
    // the read is waiting for its snapshot. It ends with ERROR once
    // CORE_RESET is set, or with the count if the snapshot won the race.
    @(posedge fab_clk);
    fork
      begin
        @(posedge fab_clk);
        #(0.1 + 0.001 * random_below(600));
        core_rst_n = 1'b0;
      end
      begin
        reg_access(1'b0, ADDR_DECISIONS, 32'h0, 1'b1, data, error, waits);
        if (!error && data !== seen_decisions)
          fail($sformatf("DECISIONS read across a core reset returned %0d with OKAY, the count was %0d",
                         data, seen_decisions));
        $display("DECISIONS read across a core reset: %s after %0d waits", error ? "ERROR" : "OKAY", waits);
      end
    join
    wait (closing_done);
    for (int row = 4; row < 8; row++)
      push_row(0, 2, row, row == 7);
    push_bundle(0, 2);

    repeat (8) @(posedge fab_clk);
    reg_access(1'b0, ADDR_DECISIONS, 32'h0, 1'b0, data, error, waits);
    if (!error)
      fail("DECISIONS read during a core reset got OKAY, expected ERROR");
    reg_access(1'b0, ADDR_FRAMING, 32'h0, 1'b0, data, error, waits);
    if (!error)
      fail("FRAMING read during a core reset got OKAY, expected ERROR");
    read_status(status);
    if (!status[STATUS_CORE_RESET])
      fail($sformatf("STATUS 0x%08h with core_rst_n low, CORE_RESET must be set", status));
    reg_write(ADDR_CAP, 24);
    reg_expect(ADDR_CAP, 24, "CAP written during a core reset");

    @(posedge fab_clk);
    fork
      begin
        #(0.4 + 0.001 * random_below(500));
        core_rst_n = 1'b1;
      end
      begin
        reg_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, data, error, waits);
        if (error || !data[STATUS_CORE_RESET])
          fail($sformatf("STATUS read in the first fabric cycle after core_rst_n rose: %s 0x%08h, CORE_RESET must be set",
                         error ? "ERROR" : "OKAY", data));
      end
    join
    wait_update();
    wait_factors_sent();
    wait_bundles_valid(16'h0004);
    read_status(status);
    if (status[31:16] != 16'h0004)
      fail($sformatf("BUNDLE_VALID 0x%04h after the cut bundle and one complete bundle 2, expected 0x0004",
                     status[31:16]));
    check_counters("after the cut bundle");

    for (int bundle = 0; bundle < 16; bundle++)
      if (bundle != 2)
        push_bundle(0, bundle);
    wait_factors_sent();
    wait_bundles_valid(16'hFFFF);
    push_vectors(0, 1, 80, 60, 0);
    drain(4000);
  endtask

  // Fabric reset while searches run at CAP 11, then a long one with
  // accesses during it at a nonzero SCALE.
  task automatic run_fab_reset();
    int          scale;
    int          scale_low;
    int          scale_high;
    logic [31:0] data;
    bit          error;
    int          waits;
    watchdog_cycles = 30000;
    load_case("mixed", 0, 11, 0, scale);
    configure(11, scale, 1'b1);
    load_all_bundles(0);

    // Thirty-four vectors fill the contexts and two waiting registers, and
    // the pause lets them all leave the input buffer before the reset.
    push_vectors(0, 0, 0, 34, 0);
    wait_vectors_sent(4000);
    wait_cycles(30);
    @(posedge fab_clk);
    fork
      begin
        #(0.5 + 0.001 * random_below(500));
        fab_rst_n = 1'b0;
        #(0.6);
        fab_rst_n = 1'b1;
      end
      check_fabric_release(1'b1);
    join
    reg_expect(ADDR_CAP, 32'd24, "CAP after a fabric reset");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a fabric reset");
    reg_expect(ADDR_SCALE, 32'h0, "SCALE after a fabric reset");
    wait_update();

    // The reset values reach the core with the enable clear.
    inputs_closed = 1'b1;
    push_vectors(0, 0, 34, 30, 0);
    wait_no_pending(3000);
    wait_cycles(60);
    reg_write(ADDR_CAP, 11);
    reg_write(ADDR_SCALE, scale);
    inputs_closed = 1'b0;
    reg_write(ADDR_CTRL, 1);
    wait_update();
    drain(4000);

    scale_low = find_scale("scale", 24, 0);
    scale_high = find_scale("scale", 24, 1);
    if (scale_low < 0 || scale_high < 0) begin
      fail("case scale needs two expected files at cap 24");
      return;
    end
    load_factors("scale", 1);
    load_vectors("scale", 1);
    load_expected("scale", 24, scale_high, 1, 1);
    configure(24, scale_high, 1'b1);
    load_all_bundles(1);
    push_vectors(1, 1, 0, 34, 64);
    wait_vectors_sent(4000);
    wait_cycles(30);
    #(0.37);
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    reg_access(1'b0, ADDR_ID, 32'h0, 1'b0, data, error, waits);
    if (error || waits != 0 || data !== 32'h0)
      fail($sformatf("ID read during a fabric reset: %s, %0d waits, 0x%08h, expected OKAY 0 without waits",
                     error ? "ERROR" : "OKAY", waits, data));
    reg_access(1'b1, ADDR_CAP, 32'd9, 1'b0, data, error, waits);
    if (error || waits != 0)
      fail("CAP write during a fabric reset was not completed with OKAY at once");
    repeat (4) @(posedge fab_clk);
    @(posedge fab_clk);
    fork
      begin
        #(0.9);
        fab_rst_n = 1'b1;
      end
      check_fabric_release(1'b1);
    join
    reg_write(ADDR_SCALE, scale_high);
    reg_expect(ADDR_SCALE, scale_high, "SCALE written after the fabric reset");
    reg_expect(ADDR_CAP, 32'd24, "CAP after a fabric reset with a write during it");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after a fabric reset");
    wait_update();
    inputs_closed = 1'b1;
    push_vectors(1, 1, 34, 30, 64);
    wait_no_pending(3000);
    wait_cycles(40);
    inputs_closed = 1'b0;
    reg_write(ADDR_CTRL, 1);
    wait_update();
    drain(4000);
  endtask

  // Rewrites of bundles 3 and 5, from rewrite_a's rows to rewrite_b's and
  // back. The row is offered right after a clock edge, so the bound runs
  // from that edge to the edge that takes the bundle's last row.
  task automatic rewrite_within_bound(input int set, input int bundle, input string what);
    longint start;
    int     guard;
    start = cycle;
    push_bundle(set, bundle);
    bundle_done_cycle[bundle] = 0;
    guard = 0;
    while (bundle_done_cycle[bundle] == 0) begin
      @(posedge core_clk);
      guard++;
      if (guard > 4000) begin
        fail($sformatf("%s: rewrite of bundle %0d never completed", what, bundle));
        finish_run();
      end
    end
    if (bundle_done_cycle[bundle] - start > LATENCY_LIMIT + 16)
      fail($sformatf("%s: rewrite of bundle %0d took %0d cycles, more than one search time", what, bundle,
                     bundle_done_cycle[bundle] - start));
    else
      $display("%s: rewrite of bundle %0d took %0d cycles", what, bundle, bundle_done_cycle[bundle] - start);
  endtask

  task automatic push_vectors_of_bundle(input int set, input int bundle, input bit matching, input int tag_offset,
                                        output int count);
    count = 0;
    for (int i = 0; i < vector_count[set]; i++)
      if ((vector_bundle(set, i) == bundle) == matching) begin
        push_vector(set, set, i, tag_offset);
        count++;
      end
  endtask

  task automatic first_vector_of_bundle(input int set, input int bundle, input int skip, output int index);
    int left;
    left = skip;
    index = -1;
    for (int i = 0; i < vector_count[set]; i++)
      if (vector_bundle(set, i) == bundle && index < 0) begin
        if (left == 0)
          index = i;
        left--;
      end
    if (index < 0) begin
      fail($sformatf("no vector on bundle %0d in the rewrite case", bundle));
      finish_run();
    end
  endtask

  task automatic run_rewrite();
    int scale;
    int scale_b;
    int on_3;
    int on_5;
    int others;
    int index;
    watchdog_cycles = 30000;
    load_case("rewrite_a", 0, 24, 0, scale);
    load_case("rewrite_b", 1, 24, 1, scale_b);
    if (scale_b != scale) begin
      fail($sformatf("rewrite_a and rewrite_b need scales %0d and %0d, one run needs one", scale, scale_b));
      return;
    end
    configure(24, scale, 1'b1);
    load_all_bundles(0);

    // set a: bundles 3 and 5 first, then the rest
    push_vectors_of_bundle(0, 3, 1'b1, 0, on_3);
    push_vectors_of_bundle(0, 5, 1'b1, 0, on_5);
    for (int i = 0; i < vector_count[0]; i++)
      if (vector_bundle(0, i) != 3 && vector_bundle(0, i) != 5)
        push_vector(0, 0, i, 0);

    // Eight later vectors taken means every bundle 3 and 5 vector has left
    // the two-entry input buffer and is counted in use.
    wait_seen_vectors(on_3 + on_5 + 8, 4000);
    @(negedge core_clk);
    push_vectors_of_bundle(1, 3, 1'b0, 64, others);
    push_vectors_of_bundle(1, 3, 1'b1, 64, index);
    rewrite_within_bound(1, 3, "rewrite under load");
    rewrite_within_bound(1, 5, "rewrite under load");
    drain(4000);

    // steady traffic on bundle 3 while it is rewritten with the same rows
    for (int round = 0; round < 3; round++)
      push_vectors_of_bundle(1, 3, 1'b1, (round % 2 == 0) ? 128 : 192, index);
    wait_seen_vectors(seen_vectors + 20, 4000);
    @(negedge core_clk);
    rewrite_within_bound(1, 3, "rewrite under steady traffic");
    drain(4000);

    // first row and a vector for the same bundle in one cycle, idle engines
    first_vector_of_bundle(0, 3, 0, index);
    @(negedge core_clk);
    push_vector(0, 0, index, 224 - index);
    rewrite_within_bound(0, 3, "rewrite with a vector in the same cycle");
    drain(2000);
    first_vector_of_bundle(1, 3, 0, index);
    @(negedge core_clk);
    push_vector(1, 1, index, 225 - index);
    rewrite_within_bound(1, 3, "rewrite with a vector in the same cycle");
    drain(2000);

    // the same while bundle 3 is in use
    for (int k = 0; k < 4; k++) begin
      first_vector_of_bundle(1, 3, k + 1, index);
      push_vector(1, 1, index, 230 + k - index);
    end
    wait_vectors_sent(200);
    wait_cycles(16);
    first_vector_of_bundle(0, 3, 1, index);
    @(negedge core_clk);
    push_vector(0, 0, index, 240 - index);
    rewrite_within_bound(0, 3, "rewrite in use with a vector in the same cycle");
    drain(2000);

    // every bundle from mixed to scale upward, then back downward
    load_case("mixed", 0, 24, 0, scale);
    also_case("scale", 1, 24, scale, 1);
    for (int bundle = 0; bundle < 16; bundle++)
      rewrite_step(1, bundle, bundle - 1, 64);

    // A vector taken at the port may still sit in the input buffer, where a
    // first row for its bundle would overtake it, so the round ends dry.
    drain(4000);
    for (int bundle = 15; bundle >= 0; bundle--)
      rewrite_step(0, bundle, (bundle < 15) ? bundle + 1 : -1, 0);
    drain(4000);
    wait_bundles_valid(16'hFFFF);
    push_vectors(0, 0, 0, 48, 0);
    drain(4000);
  endtask

  // Rows 0 to 3 of a rewrite go first, and rows 4 to 7 are held back while a
  // vector for the bundle waits with the new factors, so a vector let through
  // early reads old rows. A vector for the bundle rewritten just before then
  // checks that this rewrite left it valid.
  task automatic rewrite_step(input int set, input int bundle, input int previous, input int tag_offset);
    int index;
    for (int row = 0; row < 4; row++)
      push_row(set, bundle, row, 1'b0);
    wait_factors_sent();
    first_vector_of_bundle(set, bundle, 0, index);
    push_vector(set, set, index, tag_offset);
    wait_cycles(40);
    for (int row = 4; row < 8; row++)
      push_row(set, bundle, row, row == 7);
    if (previous >= 0) begin
      first_vector_of_bundle(set, previous, 0, index);
      push_vector(set, set, index, tag_offset + 100);
    end
    wait_factors_sent();
    wait_vectors_sent(2000);
  endtask

  // Framing errors with resynchronization, all while the engines are idle.
  task automatic run_framing();
    int          scale;
    logic [31:0] status;
    watchdog_cycles = 20000;
    load_case("mixed", 0, 24, 0, scale);
    configure(24, scale, 1'b1);
    load_all_bundles(0);
    push_vectors(0, 0, 0, 64, 0);
    drain(4000);

    // fct_tlast on row 2
    for (int row = 0; row < 3; row++)
      push_raw_row(4, {random_word(), random_word(), random_word(), random_word()}, row == 2);
    // index change on row 3, which starts a bundle of its own
    for (int row = 0; row < 3; row++)
      push_raw_row(6, {random_word(), random_word(), random_word(), random_word()}, 1'b0);
    push_bundle(0, 9);
    // no fct_tlast on row 7
    for (int row = 0; row < 8; row++)
      push_raw_row(7, {random_word(), random_word(), random_word(), random_word()}, 1'b0);
    push_bundle(0, 7);
    // fct_tlast on row 0
    push_raw_row(8, {random_word(), random_word(), random_word(), random_word()}, 1'b1);
    push_bundle(0, 8);
    wait_factors_sent();
    wait_bundles_valid(16'h0380);
    read_status(status);
    if (status[31:16] != 16'hFFAF)
      fail($sformatf("BUNDLE_VALID 0x%04h after the framing errors, expected 0xFFAF", status[31:16]));
    if (seen_framing != 4)
      fail($sformatf("bench framing model counts %0d errors, expected 4", seen_framing));
    check_counters("after the framing errors");

    push_bundle(0, 4);
    push_bundle(0, 6);
    wait_factors_sent();
    wait_bundles_valid(16'hFFFF);
    push_vectors(0, 0, 64, 136, 0);
    drain(4000);
  endtask

  // Long and random dec_tready stalls.
  task automatic run_backpressure();
    int scale;
    watchdog_cycles = 20000;
    load_case("mixed", 0, 24, 0, scale);
    configure(24, scale, 1'b1);
    load_all_bundles(0);
    push_vectors(0, 0, 0, 160, 0);
    ready_mode = READY_NEVER;
    wait_cycles(500);
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    wait_cycles(600);
    ready_mode = READY_NEVER;
    wait_cycles(300);
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    wait_cycles(400);
    ready_mode = READY_ALWAYS;
    drain(4000);
  endtask

  // heap fill, quick leaves and zero residuals at cap 24
  task automatic run_heap();
    int scale;
    int sent;
    watchdog_cycles = 20000;
    load_case("heap_fill", 0, 24, 0, scale);
    configure(24, scale, 1'b1);
    load_all_bundles(0);
    push_vectors(0, 0, 0, vector_count[0], 0);
    drain(4000);
    reg_expect(ADDR_DROPS, seen_drops, "DROPS after heap_fill");

    load_case("leaf_quick", 1, 24, 1, scale);
    configure(24, scale, 1'b1);
    load_all_bundles(1);
    push_vectors(1, 1, 0, vector_count[1], 0);
    drain(4000);

    // entries extracted and topped up from the spill store
    load_case("spill", 1, 24, 1, scale);
    load_nospill("spill", 24, scale, 1, 1);
    configure(24, scale, 1'b1);
    load_all_bundles(1);
    spill_used = 0;
    spill_watch = 1'b1;
    push_vectors(1, 1, 0, vector_count[1], 0);
    drain(4000);
    spill_watch = 1'b0;
    if (spill_marked_count == 0)
      fail("case spill: no decision differs from that of a search without the spill store");
    else if (spill_used != spill_marked_count)
      fail($sformatf("case spill: %0d of %0d decisions that need the spill store were seen", spill_used,
                     spill_marked_count));
    $display("spill store: %0d of %0d decisions differ from a search without it", spill_used,
             vector_count[1]);
    reg_expect(ADDR_DROPS, seen_drops, "DROPS after spill");

    // Zero residuals with every sibling at MAX. The scale case's long
    // searches go first and fill three engines, so that the last engine
    // takes grid vectors too.
    load_case("scale", 0, 24, 0, scale);
    if (scale != 0) begin
      fail($sformatf("case scale has no expected file at SCALE 0 (first is %0d)", scale));
      return;
    end
    configure(24, 0, 1'b1);
    load_all_bundles(0);
    push_diagonal_bundle(15, 512);
    sent = 0;
    for (int i = 0; i < vector_count[0] && sent < 28; i++)
      if (vector_bundle(0, i) != 15) begin
        push_vector(0, 0, i, 0);
        sent++;
      end
    for (int vector = 0; vector < 16; vector++)
      push_on_grid(15, 512, vector, 64);
    drain(4000);
  endtask

  // Bundle with R(l,l) = diagonal on every row and nothing else.
  task automatic push_diagonal_bundle(input int bundle, input int diagonal);
    logic [127:0] row_data;
    for (int row = 0; row < 8; row++) begin
      row_data = '0;
      row_data[16*row +: 16] = 16'(diagonal);
      push_raw_row(bundle, row_data, row == 7);
    end
    wait_factors_sent();
    wait_bundles_valid(16'(1) << bundle);
  endtask

  // A vector on the constellation points of a diagonal bundle has a zero
  // residual at every node, so the search goes straight down and extracts
  // its leaf at pass 9 with the sent symbols, metric 0 and no cap flag. With
  // a diagonal of 512 at SCALE 0, every sibling square is exactly 2^20 and
  // its metric saturates at MAX. At most eight entries are open, all in the
  // heap, so nothing is dropped.
  task automatic push_on_grid(input int bundle, input int diagonal, input int vector, input int tag_offset);
    vector_beat_t beat;
    logic [3:0]   symbol [8];
    for (int level = 0; level < 8; level++)
      symbol[level] = 4'((5 * vector + 7 * level + 3) % 16);
    beat.bundle = bundle[3:0];
    beat.tag = 8'(vector + tag_offset);
    for (int level = 0; level < 8; level++)
      beat.y[16*level +: 16] = 16'(diagonal * (2 * int'(symbol[level]) - 15));
    beat.check = 1'b1;
    beat.drops = '0;
    beat.expected = '0;
    for (int stream = 0; stream < 4; stream++)
      beat.expected[8 + 8*stream +: 8] = {symbol[stream + 4], symbol[stream]};
    beat.expected[7:0] = beat.tag;
    vector_queue.push_back(beat);
  endtask

  // Register map, clamping and masking, and snapshot reads.
  task automatic cap_write(input logic [31:0] value, input int stored);
    reg_write(ADDR_CAP, value);
    reg_expect(ADDR_CAP, stored, $sformatf("CAP after writing 0x%08h", value));
  endtask

  function automatic int events_before(input logic [7:0] address, input realtime limit);
    int count;
    count = 0;
    case (address)
      ADDR_VECTORS:   foreach (vector_times[i]) count += (vector_times[i] < limit);
      ADDR_DECISIONS: foreach (decision_times[i]) count += (decision_times[i] < limit);
      default:        foreach (capped_times[i]) count += (capped_times[i] < limit);
    endcase
    return count;
  endfunction

  // A counter read while beats flow. The core takes its snapshot on the
  // synchronized request and acknowledges in the same cycle, and the
  // acknowledge passes two fabric flops before the edge that loads the read
  // data, one fabric cycle before the transfer ends. The count therefore
  // holds no event from the last three fabric cycles of the transfer, and
  // every event from before the address phase.
  task automatic snapshot_during_traffic(input logic [7:0] address, input string name);
    int          count_before;
    int          count_latest;
    logic [31:0] value;
    bit          error;
    int          waits;
    @(posedge fab_clk);
    count_before = events_before(address, $realtime);
    reg_access(1'b0, address, 32'h0, 1'b1, value, error, waits);
    if (error) begin
      fail($sformatf("%s read during traffic got ERROR", name));
      return;
    end
    count_latest = events_before(address, $realtime - 3.0 * FAB_PERIOD);
    if (int'(value) < count_before || int'(value) > count_latest)
      fail($sformatf("%s reads %0d during traffic, the snapshot must count from %0d to %0d (events before the read, and before the acknowledge could have left the core)",
                     name, value, count_before, count_latest));
  endtask

  // Counter reads, one after the other, until the vectors sent so far have
  // their decisions.
  task automatic snapshots_until_drained(input int limit);
    int reads;
    reads = 0;
    while (vector_queue.size() > 0 || vector_presenting || pending_count > 0) begin
      case (reads % 3)
        0: snapshot_during_traffic(ADDR_VECTORS, "VECTORS");
        1: snapshot_during_traffic(ADDR_DECISIONS, "DECISIONS");
        default: snapshot_during_traffic(ADDR_CAPPED, "CAPPED");
      endcase
      reads++;
      if (reads > limit) begin
        fail($sformatf("traffic still running after %0d counter reads", limit));
        return;
      end
    end
  endtask

  task automatic run_regs();
    int          scale;
    int          scale_low;
    int          scale_high;
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    int          waits;
    logic [7:0]  unmapped [4];
    watchdog_cycles = 30000;

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(8'h03, ID_VALUE, "ID at byte address 3");
    reg_expect(8'h0B, 32'd24, "CAP at byte address 0x0B");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL reset value");
    reg_expect(ADDR_CAP, 32'd24, "CAP reset value");
    reg_expect(ADDR_SCALE, 32'h0, "SCALE reset value");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after reset");
    check_counters("after reset");

    // inputs closed while CTRL.ENABLE is clear
    load_factors("scale", 0);
    load_vectors("scale", 0);
    scale_low = find_scale("scale", 24, 0);
    scale_high = find_scale("scale", 24, 1);
    if (scale_low < 0 || scale_high < 0) begin
      fail("case scale needs two expected files at cap 24");
      return;
    end
    load_expected("scale", 24, scale_low, 0, 0);
    load_expected("scale", 24, scale_high, 0, 1);
    inputs_closed = 1'b1;
    push_bundle(0, vector_bundle(0, 0));
    push_vector(0, 0, 0, 0);
    wait_cycles(100);

    // clamping and masking
    cap_write(32'd0, 8);
    cap_write(32'd7, 8);
    cap_write(32'd8, 8);
    cap_write(32'd13, 13);
    cap_write(32'd24, 24);
    cap_write(32'd25, 24);
    cap_write(32'h20, 24);
    cap_write(32'h108, 24);
    cap_write(32'hFFFFFFFF, 24);
    reg_write(ADDR_SCALE, 32'hFFFFFFF5);
    reg_expect(ADDR_SCALE, 32'h5, "SCALE after writing 0xFFFFFFF5");
    reg_write(ADDR_SCALE, 32'h12);
    reg_expect(ADDR_SCALE, 32'h2, "SCALE after writing 0x12");
    reg_write(ADDR_CTRL, 32'hFFFFFFFE);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing 0xFFFFFFFE");
    wait_update();
    wait_cycles(40);

    // read-only and unmapped registers
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
    for (int a = 5; a <= 9; a++)
      reg_write(8'(4*a), 32'h5555_5555);
    check_counters("after writes to the counters");
    unmapped = '{8'h28, 8'h40, 8'h80, 8'hFC};
    foreach (unmapped[i]) begin
      reg_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 1'b0, data, error, waits);
      if (error)
        fail($sformatf("write to unmapped 0x%02h got ERROR", unmapped[i]));
      reg_access(1'b0, unmapped[i], 32'h0, 1'b0, data, error, waits);
      if (error || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%02h: %s 0x%08h, expected OKAY 0", unmapped[i],
                       error ? "ERROR" : "OKAY", data));
    end
    reg_expect(ADDR_CAP, 32'd24, "CAP after the unmapped writes");
    reg_expect(ADDR_SCALE, 32'h2, "SCALE after the unmapped writes");

    // The held beats go once enabled, with the masked SCALE and clamped CAP.
    reg_write(ADDR_SCALE, 32'hFFFFFFF0 | scale_low);
    reg_write(ADDR_CAP, 32'hFFFFFFFF);
    inputs_closed = 1'b0;
    reg_write(ADDR_CTRL, 32'hFFFFFFFF);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after writing 0xFFFFFFFF");
    wait_update();
    load_all_bundles(0);
    push_vectors(0, 0, 1, vector_count[0] - 1, 0);
    wait_seen_vectors(20, 4000);
    snapshot_during_traffic(ADDR_VECTORS, "VECTORS");
    snapshot_during_traffic(ADDR_DECISIONS, "DECISIONS");
    if (pending_count > 0) begin
      read_status(status);
      if (pending_count > 0 && status[STATUS_IDLE])
        fail("STATUS.IDLE set while searches run");
    end
    drain(4000);
    wait_cycles(20);
    check_counters("after scale set one");
    reg_expect(ADDR_STATUS, 32'h1 | (32'hFFFF << 16), "STATUS with all bundles valid");

    reg_write(ADDR_SCALE, 32'h10 | scale_high);
    reg_write(ADDR_CAP, 32'd25);
    wait_update();
    push_vectors(0, 1, 0, vector_count[0], 64);
    drain(4000);
    wait_cycles(20);
    check_counters("after scale set two");

    // CAP written below the range runs at 8, and 0x10B at 24, not 11.
    load_case("mixed", 1, 8, 2, scale);
    also_expected("mixed", 1, 24, scale, 3);
    reg_write(ADDR_SCALE, scale);
    reg_write(ADDR_CAP, 32'd7);
    wait_update();
    load_all_bundles(1);
    expect_all_capped = 1'b1;
    push_vectors(1, 2, 0, 40, 128);
    drain(4000);
    expect_all_capped = 1'b0;
    reg_write(ADDR_CAP, 32'h10B);
    wait_update();
    push_vectors(1, 3, 0, 40, 192);
    drain(4000);
  endtask

  // Random stalls on all streams and random core resets.
  task automatic run_random();
    int scale;
    int caps [3];
    int cap_choice;
    int first;
    watchdog_cycles = 40000;
    caps = '{8, 11, 24};
    load_case("mixed", 0, 8, 0, scale);
    also_expected("mixed", 0, 11, scale, 1);
    also_expected("mixed", 0, 24, scale, 2);
    configure(24, scale, 1'b1);
    load_all_bundles(0);
    for (int round = 0; round < 4; round++) begin
      cap_choice = random_below(3);
      configure(caps[cap_choice], scale, 1'b1);
      factor_gap_percent = random_below(50);
      vector_gap_percent = random_below(60);
      ready_mode = READY_RANDOM;
      ready_percent = 20 + random_below(81);
      first = random_below(vector_count[0]);
      push_vectors(0, cap_choice, first, 40, 0);
      wait_cycles(50 + random_below(200));
      if (random_below(2) == 1) begin
        // rewrite of one bundle with its own rows while vectors run
        push_bundle(0, random_below(16));
        wait_cycles(random_below(60));
      end
      if (random_below(2) == 1) begin
        #(0.001 * random_below(870));
        core_rst_n = 1'b0;
        #(0.1 + 0.01 * random_below(2000));
        core_rst_n = 1'b1;
        wait (closing_done);
        wait_update();
        wait_factors_sent();
        for (int bundle = 0; bundle < 16; bundle++)
          push_bundle(0, bundle);
      end
      wait_factors_sent();
      wait_bundles_valid(16'hFFFF);
      ready_mode = READY_ALWAYS;
      drain(6000);
      factor_gap_percent = 0;
      vector_gap_percent = 0;
    end
  endtask

endmodule
