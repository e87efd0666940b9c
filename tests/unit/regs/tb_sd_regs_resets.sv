// Unit testbench of sd_regs: register updates and reads that meet a core or a fabric reset
`timescale 1ps / 1ps

module tb_sd_regs_resets;

  parameter int CORE_PERIOD = 870;

  localparam int FABRIC_PERIOD = 2500;
  localparam int CORE_START = 138;
  localparam int PHASE_STEP = 25;
  localparam int READ_LIMIT = 64;
  localparam int POLL_LIMIT = 200;
  localparam int ARRIVAL_LIMIT = 40;
  localparam int RESET_LIMIT = 200;

  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_CAP = 8'h08;
  localparam logic [7:0] ADDR_SCALE = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_FRAMING = 8'h24;

  localparam logic [9:0] RESET_WORD = {1'b0, 5'd24, 4'd0};
  localparam logic [15:0] VALID_WORD = 16'h8421;
  localparam int FRAMING_COUNT = 7;

  logic        fab_clk;
  logic        fab_rst_n;
  logic        fab_rst;
  logic        fab_ports_open;
  logic        core_clk;
  logic        core_rst_n;
  logic        core_rst;
  logic        core_ports_open;

  logic        hsel;
  logic [7:0]  haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        enable;
  logic [4:0]  cap;
  logic [3:0]  scale;
  logic [9:0]  core_word;

  logic        framing_error;

  assign core_word = {enable, cap, scale};

  sd_reset u_fab_reset (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .rst       (fab_rst),
    .ports_open(fab_ports_open)
  );

  sd_reset u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst       (core_rst),
    .ports_open(core_ports_open)
  );

  sd_regs #(
    .NUM_ENGINES(4)
  ) dut (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .fab_rst        (fab_rst),
    .fab_ports_open (fab_ports_open),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_rst       (core_rst),
    .core_ports_open(core_ports_open),
    .test_mode      (1'b0),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .enable         (enable),
    .cap            (cap),
    .scale          (scale),
    .vector_accepted(1'b0),
    .decision_sent  (1'b0),
    .decision_capped(1'b0),
    .drop           (4'b0000),
    .framing_error  (framing_error),
    .idle           (1'b1),
    .bundle_valid   (VALID_WORD)
  );

  // clocks
  // Fabric edges, the reset pins and the bus lie on a 5 ps grid, and the
  // core edges are kept 3 ps off it. A zero-delay simulation would
  // otherwise order two events of the same picosecond at random.
  int     core_period;
  longint core_next_rise;

  initial begin
    fab_clk = 1'b0;
    forever begin
      #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;
    end
  end

  initial begin
    core_clk = 1'b0;
    wait (core_period > 0);
    #(CORE_START);
    forever begin
      #(core_period / 2);
      if (core_next_rise > $time) begin
        #(core_next_rise - $time);
      end
      core_clk = 1'b1;
      #(core_period - core_period / 2) core_clk = 1'b0;
    end
  end

  // Moves the core's rising edges to phase ps after anchor (a fabric edge,
  // in the past or the future) by stretching one low phase of core_clk.
  task automatic set_core_phase(input longint anchor, input int phase);
    longint rise;
    rise = anchor + phase;
    while (rise < $time + core_period) begin
      rise += core_period;
    end
    while (rise - core_period >= $time + core_period) begin
      rise -= core_period;
    end
    core_next_rise = rise;
  endtask

  function automatic longint next_fabric_edge(input longint after);
    return ((after - FABRIC_PERIOD / 2) / FABRIC_PERIOD + 1) * FABRIC_PERIOD + FABRIC_PERIOD / 2;
  endfunction

  // A reset pin that changes on a fabric edge is moved 5 ps later, so the
  // order of the two is not left to the simulator.
  function automatic longint clear_of_fabric_edge(input longint pin_time);
    return (pin_time - FABRIC_PERIOD / 2) % FABRIC_PERIOD == 0 ? pin_time + 5 : pin_time;
  endfunction

  function automatic string word_text(input logic [9:0] word);
    return $sformatf("ENABLE %0d CAP %0d SCALE %0d", word[9], word[8:4], word[3:0]);
  endfunction

  function automatic string histogram_text(input int counts [16]);
    string text;
    text = "";
    for (int index = 0; index < 16; index++) begin
      if (counts[index] != 0) begin
        text = {text, $sformatf(" %0d:%0d", index, counts[index])};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // results
  localparam int SETUP = 0;
  localparam int STALE_WORD = 1;
  localparam int LATE_WORD = 2;
  localparam int CHANGED_BEFORE_ACK = 3;
  localparam int UNSTABLE_TAKE = 4;
  localparam int ILLEGAL_WORD = 5;
  localparam int READ_ERROR = 6;
  localparam int CORE_RESET_SHOWN = 7;
  localparam int WRONG_DATA = 8;
  localparam int HUNG = 9;
  localparam int RECOVERY = 10;
  localparam int KINDS = 11;

  string kind_names [KINDS] = '{"setup", "older word with ENABLE 1", "word late", "word changed before the acknowledge",
                                "word taken unstable", "word outside the legal ones", "ERROR response",
                                "CORE_RESET shown", "wrong read data", "hung read", "recovery"};

  int    trials;
  int    failures;
  int    print_limit;
  bit    trial_failed;
  string trial_label;
  int    failed_by_kind [KINDS];

  task automatic fail(input int kind, input string message);
    trial_failed = 1;
    failed_by_kind[kind]++;
    if (failed_by_kind[kind] <= print_limit) begin
      $display("ERROR: %s: %s", trial_label, message);
    end
  endtask

  function automatic string kind_text();
    string text;
    text = "";
    for (int kind = 0; kind < KINDS; kind++) begin
      if (failed_by_kind[kind] != 0) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%0d %s", failed_by_kind[kind], kind_names[kind])};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  // bus transfers, each started just after a fabric edge
  task automatic bus_write(input logic [7:0] address, input logic [31:0] data);
    #100;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    @(posedge fab_clk);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge fab_clk);
  endtask

  task automatic bus_write_pair(input logic [7:0] first_address, input logic [31:0] first_data,
                                input logic [7:0] second_address, input logic [31:0] second_data);
    #100;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = first_address;
    hwrite = 1'b1;
    @(posedge fab_clk);
    #100;
    haddr = second_address;
    hwdata = first_data;
    @(posedge fab_clk);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = second_data;
    @(posedge fab_clk);
  endtask

  // Returns on the edge that ends the data phase. The trace has a letter
  // for each edge (w wait, e first ERROR cycle, E last ERROR cycle, o OKAY).
  task automatic bus_read(input logic [7:0] address, output bit done, output bit error_seen,
                          output logic [31:0] data, output string trace);
    #100;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    @(posedge fab_clk);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    done = 0;
    error_seen = 0;
    data = '0;
    trace = "";
    for (int cycle = 0; cycle < READ_LIMIT && !done; cycle++) begin
      @(posedge fab_clk);
      error_seen |= hresp;
      if (hreadyout) begin
        done = 1;
        data = hrdata;
        trace = {trace, hresp ? "E" : "o"};
      end else begin
        trace = {trace, hresp ? "e" : "w"};
      end
    end
  endtask

  // STATUS polls until both resets have ended and the last update is in
  // the core. IDLE is tied high, so a read that the closed port answers
  // with 0 never counts as settled.
  task automatic wait_until_settled(input int kind);
    bit          done;
    bit          error_seen;
    logic [31:0] status;
    string       trace;
    bit          settled;
    settled = 0;
    for (int poll = 0; poll < POLL_LIMIT && !settled; poll++) begin
      @(posedge fab_clk);
      bus_read(ADDR_STATUS, done, error_seen, status, trace);
      if (!done) begin
        fail(HUNG, $sformatf("STATUS poll did not complete (%s)", trace));
        recover_port();
      end else begin
        settled = !error_seen && status[0] && !status[1] && !status[2];
      end
    end
    if (!settled) begin
      fail(kind, "STATUS never read IDLE 1 with CORE_RESET and UPDATE_PENDING clear");
    end
  endtask

  task automatic recover_port();
    @(posedge fab_clk);
    #100;
    fab_rst_n = 1'b0;
    repeat (2) @(posedge fab_clk);
    #100;
    fab_rst_n = 1'b1;
    wait (fab_rst);
    wait (!fab_rst && fab_ports_open);
    @(posedge fab_clk);
  endtask

  task automatic check_register(input logic [7:0] address, input int expected, input int kind);
    bit          done;
    bit          error_seen;
    logic [31:0] data;
    string       trace;
    bus_read(address, done, error_seen, data, trace);
    if (!done || error_seen || data !== 32'(expected)) begin
      fail(kind, $sformatf("read of 0x%02h gave %s 0x%08h (%s), expected OKAY 0x%08h", address,
                           error_seen ? "ERROR" : "OKAY", data, trace, expected));
      if (!done) begin
        recover_port();
      end
    end
  endtask

  task automatic load_registers(input logic [9:0] word);
    @(posedge fab_clk);
    bus_write(ADDR_CTRL, 32'(word[9]));
    bus_write(ADDR_CAP, 32'(word[8:4]));
    bus_write(ADDR_SCALE, 32'(word[3:0]));
    wait_until_settled(SETUP);
    if (core_word !== word) begin
      fail(SETUP, $sformatf("core holds %s after the setup, expected %s", word_text(core_word), word_text(word)));
    end
  endtask

  // reset ends, counted so that a trial cannot miss a short one
  int fabric_reset_ends;
  int core_reset_ends;

  always @(negedge fab_rst) begin
    fabric_reset_ends++;
  end

  always @(negedge core_rst) begin
    core_reset_ends++;
  end

  task automatic wait_reset_end(input bit core, input int ends_before, output bit reached);
    reached = 0;
    for (int cycle = 0; cycle < RESET_LIMIT && !reached; cycle++) begin
      @(posedge fab_clk);
      reached = (core ? core_reset_ends : fabric_reset_ends) > ends_before;
    end
  endtask

  function automatic int phase_count();
    return (core_period + PHASE_STEP - 1) / PHASE_STEP;
  endfunction

  // core reset against a register update
  // From the first core edge out of reset, the core must not hold ENABLE 1
  // with any word but the one that the fabric side holds after the writes.
  bit         watch_update;
  bit         core_reset_entered;
  logic [9:0] final_word;
  longint     core_release_time;
  longint     stale_first;
  longint     stale_last;
  logic [9:0] stale_word;
  int         stale_by_word [logic [9:0]];
  longint     stale_longest;
  int         stale_trials [2];
  int         update_trials [2];

  always @(posedge core_rst) begin
    core_reset_entered = 1;
  end

  always @(negedge core_rst) begin
    core_release_time = $time;
  end

  always @(posedge core_clk) begin
    if (watch_update && core_reset_entered && !core_rst && enable && core_word !== final_word) begin
      if (stale_first < 0) begin
        stale_first = $time;
        stale_word = core_word;
      end
      stale_last = $time;
    end
  end

  task automatic update_reset_trial(input int group, input bit ctrl_write, input int fall_offset,
                                    input int pulse_length, input int write_edge, input int phase);
    localparam logic [9:0] HELD_WORD = {1'b1, 5'd12, 4'd3};
    longint fall_at;
    longint write_from;
    int     ends_before;
    bit     reached;
    string  write_text;
    string  fall_text;

    write_text = ctrl_write ? "CTRL write" : "no CTRL write";
    fall_text = ctrl_write ? "the CTRL data phase" : "a fabric edge";
    trial_failed = 0;
    trial_label = $sformatf("update-reset trial %0d (%s, fall %0d ps after %s, pulse %0d ps, CAP address phase on fabric edge %0d after the fall, core phase %0d ps)",
                            trials, write_text, fall_offset, fall_text, pulse_length, write_edge, phase);

    load_registers(HELD_WORD);

    @(posedge fab_clk);
    set_core_phase($time, phase);
    repeat (2) @(posedge fab_clk);

    // CTRL write and the fall
    if (ctrl_write) begin
      bus_write(ADDR_CTRL, 32'd1);
    end
    fall_at = clear_of_fabric_edge($time + fall_offset);
    final_word = {1'b1, 5'd20, 4'd0};
    core_reset_entered = 0;
    ends_before = core_reset_ends;
    stale_first = -1;
    watch_update = 1;
    fork
      begin
        #(fall_at - $time);
        core_rst_n = 1'b0;
        #(pulse_length);
        core_rst_n = 1'b1;
      end
    join_none

    // CAP and SCALE back to back during the reset, the CAP address phase
    // one to three fabric cycles after the fall
    write_from = next_fabric_edge(fall_at) + longint'(write_edge - 2) * FABRIC_PERIOD;
    while ($time < write_from) begin
      @(posedge fab_clk);
    end
    bus_write_pair(ADDR_CAP, 32'd20, ADDR_SCALE, 32'd0);

    // out of reset and the resend
    wait_reset_end(1, ends_before, reached);
    if (!reached || !core_reset_entered) begin
      fail(SETUP, "the core did not go through its reset");
    end
    for (int cycle = 0; cycle < ARRIVAL_LIMIT && core_word !== final_word; cycle++) begin
      @(posedge fab_clk);
    end
    if (core_word !== final_word) begin
      fail(LATE_WORD, $sformatf("core holds %s %0d fabric cycles after leaving reset, expected %s", word_text(core_word),
                                ARRIVAL_LIMIT, word_text(final_word)));
    end
    wait_until_settled(SETUP);
    watch_update = 0;
    if (stale_first >= 0) begin
      fail(STALE_WORD, $sformatf("core held %s from %0d to %0d ps after leaving reset, while the fabric side held %s",
                                 word_text(stale_word), stale_first - core_period - core_release_time,
                                 stale_last - core_release_time, word_text(final_word)));
      stale_trials[group]++;
      stale_by_word[stale_word]++;
      if (stale_last - core_release_time > stale_longest) begin
        stale_longest = stale_last - core_release_time;
      end
    end
    if (core_word !== final_word) begin
      fail(LATE_WORD, $sformatf("core holds %s with UPDATE_PENDING clear, expected %s", word_text(core_word),
                                word_text(final_word)));
    end
    check_register(ADDR_CTRL, 1, SETUP);
    check_register(ADDR_CAP, 20, SETUP);
    check_register(ADDR_SCALE, 0, SETUP);

    trials++;
    update_trials[group]++;
    if (trial_failed) begin
      failures++;
    end
  endtask

  task automatic update_reset_test();
    int pulses [9];
    int trial_phase;
    trial_phase = 0;

    // CTRL write, then a fall 0 to 3 ns after its data phase
    for (int cycles = 5; cycles <= 45; cycles += 5) begin
      for (int offset = 0; offset <= 3000; offset += PHASE_STEP) begin
        for (int write_edge = 2; write_edge <= 4; write_edge++) begin
          update_reset_trial(0, 1, offset, cycles * core_period, write_edge, 3 + PHASE_STEP * (trial_phase % phase_count()));
          trial_phase += 13;
        end
      end
    end

    // short pulses without a CTRL write
    pulses = '{50, 100, 200, 300, core_period / 2, core_period, 3 * core_period / 2, 2 * core_period - 50, 2 * core_period};
    foreach (pulses[index]) begin
      for (int offset = 0; offset < FABRIC_PERIOD; offset += 100) begin
        for (int write_edge = 2; write_edge <= 4; write_edge++) begin
          update_reset_trial(1, 0, offset, pulses[index], write_edge, 3 + PHASE_STEP * (trial_phase % phase_count()));
          trial_phase += 13;
        end
      end
    end

    $display("regs resets: update-reset: CTRL write and pulses of 5 to 45 core cycles: %0d trials, %0d with an older word",
             update_trials[0], stale_trials[0]);
    $display("regs resets: update-reset: pulses of 50 to %0d ps without a CTRL write: %0d trials, %0d with an older word",
             2 * core_period, update_trials[1], stale_trials[1]);
    foreach (stale_by_word[word]) begin
      $display("regs resets: update-reset: %s held after the core reset in %0d trials", word_text(word),
               stale_by_word[word]);
    end
    if (stale_trials[0] + stale_trials[1] != 0) begin
      $display("regs resets: update-reset: older word held up to %0d ps after the core left reset", stale_longest);
    end
  endtask

  // fabric reset against the update word
  // Three checks on the handshake: config_word stays as it was at the
  // request's rise until the acknowledge reaches the fabric side; at every
  // core edge that takes the word it still equals that value; and the core
  // outputs stay within the words that the trial allows.
  bit         watch_word;
  bit         handshake_open;
  bit         last_request;
  logic [9:0] request_word;
  longint     request_time;
  int         word_changes;
  int         unstable_takes;
  int         takes;
  longint     take_earliest;
  longint     take_latest;
  bit         legal_window;
  bit         reset_word_allowed;
  logic [9:0] held_word;
  logic [9:0] sent_word;
  int         illegal_by_word [logic [9:0]];
  bit         illegal_in_trial;
  longint     fabric_fall_time;
  int         request_edges [16];

  function automatic int fabric_edges_since(input longint from_time, input longint to_time);
    return int'((to_time - FABRIC_PERIOD / 2) / FABRIC_PERIOD - (from_time - FABRIC_PERIOD / 2) / FABRIC_PERIOD);
  endfunction

  always @(posedge fab_clk) begin
    #1;
    if (watch_word) begin
      if (handshake_open && dut.config_word !== request_word) begin
        word_changes++;
        fail(CHANGED_BEFORE_ACK, $sformatf("config_word changed from %s to %s at %0d ps, %0d ps after its request and before the acknowledge",
                                           word_text(request_word), word_text(dut.config_word), $time - 1,
                                           $time - 1 - request_time));
        handshake_open = 0;
      end
      if (handshake_open && dut.config_ack_fabric) begin
        handshake_open = 0;
      end
      if (dut.config_request && !last_request) begin
        request_word = dut.config_word;
        request_time = $time - 1;
        handshake_open = 1;
        if (legal_window && !reset_word_allowed) begin
          request_edges[fabric_edges_since(fabric_fall_time, request_time) > 15 ? 15 :
                        fabric_edges_since(fabric_fall_time, request_time)]++;
        end
      end
    end
    last_request = dut.config_request;
  end

  always @(negedge core_rst_n) begin
    handshake_open = 0;
  end

  always @(posedge core_clk) begin
    if (watch_word && dut.config_request_core && !dut.config_ack) begin
      takes++;
      if ($time - request_time < take_earliest) begin
        take_earliest = $time - request_time;
      end
      if ($time - request_time > take_latest) begin
        take_latest = $time - request_time;
      end
      if (dut.config_word !== request_word) begin
        unstable_takes++;
        fail(UNSTABLE_TAKE, $sformatf("core took %s at %0d ps, %0d ps after the request for %s", word_text(dut.config_word),
                                      $time, $time - request_time, word_text(request_word)));
      end
    end
    if (watch_word && legal_window && core_word !== held_word && core_word !== sent_word &&
        !(reset_word_allowed && core_word === RESET_WORD)) begin
      if (illegal_by_word.exists(core_word)) begin
        illegal_by_word[core_word]++;
      end else begin
        illegal_by_word[core_word] = 1;
      end
      if (!illegal_in_trial) begin
        illegal_in_trial = 1;
        fail(ILLEGAL_WORD, $sformatf("core holds %s at %0d ps; it may hold only %s, %s%s", word_text(core_word), $time,
                                     word_text(held_word), word_text(sent_word),
                                     reset_word_allowed ? {" or ", word_text(RESET_WORD)} : " until the fabric reset ends"));
      end
    end
  end

  always @(negedge fab_rst) begin
    if (legal_window) begin
      reset_word_allowed = 1;
    end
  end

  int word_trials [2];
  int word_failures [2];

  // Scenario 0 writes SCALE with its data phase on the third fabric edge
  // after the fall, scenario 1 drops fab_rst_n fall_offset ps after the rise
  // of a core reset. The core phase is taken from the fourth fabric edge
  // after the fall in scenario 0, and from the fabric edge 500 ps before
  // the fall of core_rst_n in scenario 1.
  task automatic fabric_word_trial(input int scenario, input int fall_offset, input int fabric_pulse, input int phase);
    localparam logic [9:0] START_WORD = {1'b1, 5'd20, 4'd0};
    longint start;
    longint fall_at;
    longint core_fall_at;
    int     ends_before;
    bit     reached;

    trial_failed = 0;
    trial_label = scenario == 0 ?
        $sformatf("fabric-reset-word trial %0d (SCALE write, fall %0d ps after a fabric edge, fab_rst_n low %0d ps, core edge %0d ps after the fourth fabric edge)",
                  trials, fall_offset, fabric_pulse, phase) :
        $sformatf("fabric-reset-word trial %0d (no transfer, fall %0d ps after core_rst_n rises, fab_rst_n low %0d ps, core phase %0d ps)",
                  trials, fall_offset, fabric_pulse, phase);

    load_registers(START_WORD);
    unstable_takes = 0;
    word_changes = 0;
    handshake_open = 0;
    last_request = dut.config_request;
    legal_window = 0;
    reset_word_allowed = 0;
    sent_word = scenario == 0 ? {1'b1, 5'd20, 4'd5} : START_WORD;
    illegal_in_trial = 0;
    ends_before = fabric_reset_ends;
    watch_word = 1;

    @(posedge fab_clk);
    start = $time;
    if (scenario == 0) begin
      fall_at = start + 2 * FABRIC_PERIOD + fall_offset;
      set_core_phase(start + 6 * FABRIC_PERIOD, phase);
    end else begin
      core_fall_at = start + 2 * FABRIC_PERIOD + 500;
      fall_at = clear_of_fabric_edge(core_fall_at + 10 * core_period + fall_offset);
      set_core_phase(start + 2 * FABRIC_PERIOD, phase);
      fork
        begin
          #(core_fall_at - $time);
          core_rst_n = 1'b0;
          #(clear_of_fabric_edge(core_fall_at + 10 * core_period) - $time);
          core_rst_n = 1'b1;
        end
      join_none
    end
    fork
      begin
        #(fall_at - $time);
        fab_rst_n = 1'b0;
        fabric_fall_time = $time;
        held_word = core_word;
        legal_window = 1;
        #(fabric_pulse);
        fab_rst_n = 1'b1;
      end
    join_none

    // SCALE write in the last open cycles of the port
    if (scenario == 0) begin
      repeat (3) @(posedge fab_clk);
      bus_write(ADDR_SCALE, 32'd5);
    end

    // end of the fabric reset and the reset values
    wait_reset_end(0, ends_before, reached);
    if (!reached) begin
      fail(SETUP, "the fabric side did not go through its reset");
    end
    for (int cycle = 0; cycle < ARRIVAL_LIMIT && core_word !== RESET_WORD; cycle++) begin
      @(posedge fab_clk);
    end
    if (core_word !== RESET_WORD) begin
      fail(LATE_WORD, $sformatf("core holds %s %0d fabric cycles after the fabric reset ended, expected the reset values",
                                word_text(core_word), ARRIVAL_LIMIT));
    end
    wait_until_settled(SETUP);
    legal_window = 0;
    watch_word = 0;
    check_register(ADDR_CTRL, 0, SETUP);
    check_register(ADDR_CAP, 24, SETUP);
    check_register(ADDR_SCALE, 0, SETUP);

    trials++;
    word_trials[scenario]++;
    if (trial_failed) begin
      failures++;
      word_failures[scenario]++;
    end
  endtask

  task automatic fabric_word_test();
    int fabric_pulses [3];
    int changed_total;
    int unstable_total;
    fabric_pulses = '{FABRIC_PERIOD, 2 * FABRIC_PERIOD, 8 * FABRIC_PERIOD};
    take_earliest = 64'h7fffffffffffffff;
    take_latest = 0;

    // SCALE write on the third edge
    changed_total = 0;
    unstable_total = 0;
    foreach (fabric_pulses[index]) begin
      for (int offset = 400; offset < FABRIC_PERIOD; offset += 800) begin
        for (int phase = 3; phase < core_period; phase += PHASE_STEP) begin
          fabric_word_trial(0, offset, fabric_pulses[index], phase);
          changed_total += word_changes;
          unstable_total += unstable_takes;
        end
      end
    end
    $display("regs resets: fabric-reset-word: SCALE write on the third fabric edge: %0d trials, %0d failed (%0d words changed before the acknowledge, %0d taken unstable)",
             word_trials[0], word_failures[0], changed_total, unstable_total);

    // No transfer. The resend after the core reset starts on the fourth
    // fabric edge after the fall for falls 18 to 20.5 ns after core_rst_n
    // rises at 870 ps, and about 2.5 ns earlier at 800 ps, where the core
    // reset ends sooner and CORE_RESET clears an edge earlier.
    changed_total = 0;
    unstable_total = 0;
    for (int offset = 15000; offset <= 20500; offset += 100) begin
      for (int phase = 3; phase < core_period; phase += PHASE_STEP) begin
        fabric_word_trial(1, offset, 2 * FABRIC_PERIOD, phase);
        changed_total += word_changes;
        unstable_total += unstable_takes;
      end
    end
    $display("regs resets: fabric-reset-word: fall 15 to 20.5 ns after a core reset: %0d trials, %0d failed (%0d words changed before the acknowledge, %0d taken unstable)",
             word_trials[1], word_failures[1], changed_total, unstable_total);

    $display("regs resets: fabric-reset-word: %0d takes, %0d to %0d ps after the request", takes, take_earliest, take_latest);
    $display("regs resets: fabric-reset-word: updates started during the fabric reset, by fabric edge after the fall (edge:updates):%s",
             histogram_text(request_edges));
    foreach (illegal_by_word[word]) begin
      $display("regs resets: fabric-reset-word: core held %s for %0d core edges in all", word_text(word),
               illegal_by_word[word]);
    end
  endtask

  // reads in the first edges of a fabric reset
  int read_trials [2];
  int read_failures [2];
  int served_normal [2];
  int served_zero [2];
  int failed_by_edge [2][8];

  task automatic fabric_read_trial(input logic [7:0] address, input int address_edge, input int fall_offset,
                                   input int fabric_pulse, input int phase);
    int          group;
    string       name;
    longint      start;
    longint      fall_at;
    bit          done;
    bit          error_seen;
    logic [31:0] data;
    string       trace;
    int          ends_before;
    bit          reached;

    group = address == ADDR_STATUS ? 1 : 0;
    name = group == 1 ? "STATUS" : "FRAMING";
    trial_failed = 0;
    trial_label = $sformatf("fabric-reset-read trial %0d (%s, address phase on fabric edge %0d from the fall, fall %0d ps after a fabric edge, fab_rst_n low %0d ps, core phase %0d ps)",
                            trials, name, address_edge, fall_offset, fabric_pulse, phase);

    wait_until_settled(SETUP);
    @(posedge fab_clk);
    start = $time;
    set_core_phase(start, phase);

    // Edge 1 is the first fabric edge after the fall.
    fall_at = start + 5 * FABRIC_PERIOD + fall_offset;
    ends_before = fabric_reset_ends;
    fork
      begin
        #(fall_at - $time);
        fab_rst_n = 1'b0;
        #(fabric_pulse);
        fab_rst_n = 1'b1;
      end
    join_none
    repeat (address_edge + 4) @(posedge fab_clk);
    bus_read(address, done, error_seen, data, trace);

    if (!done) begin
      fail(HUNG, $sformatf("%s read still waiting after %0d fabric cycles (%s)", name, READ_LIMIT, trace));
    end else if (error_seen) begin
      fail(READ_ERROR, $sformatf("%s read ended with ERROR, data 0x%08h (%s)", name, data, trace));
    end else if (data === 32'd0) begin
      served_zero[group]++;
    end else if (group == 1 && data[2]) begin
      fail(CORE_RESET_SHOWN, $sformatf("STATUS read OKAY 0x%08h with CORE_RESET set (%s)", data, trace));
    end else if (group == 1 && ({data[31:2], data[0]} !== {VALID_WORD, 14'd0, 1'b1})) begin
      fail(WRONG_DATA, $sformatf("STATUS read OKAY 0x%08h (%s), expected 0 or IDLE 1 and BUNDLE_VALID 0x%04h",
                                 data, trace, VALID_WORD));
    end else if (group == 0 && data !== 32'(FRAMING_COUNT)) begin
      fail(WRONG_DATA, $sformatf("FRAMING read OKAY 0x%08h (%s), expected 0 or 0x%08h", data, trace, FRAMING_COUNT));
    end else begin
      served_normal[group]++;
    end

    // recovery after the reset
    wait_reset_end(0, ends_before, reached);
    if (!reached) begin
      fail(SETUP, "the fabric side did not go through its reset");
    end
    wait_until_settled(RECOVERY);
    @(posedge fab_clk);
    check_register(ADDR_FRAMING, FRAMING_COUNT, RECOVERY);

    trials++;
    read_trials[group]++;
    if (trial_failed) begin
      failures++;
      read_failures[group]++;
      failed_by_edge[group][address_edge + 4]++;
    end
  endtask

  task automatic fabric_read_test();
    int trial_phase;
    trial_phase = 0;
    for (int group = 0; group < 2; group++) begin
      for (int address_edge = -4; address_edge <= 3; address_edge++) begin
        for (int fabric_pulse = FABRIC_PERIOD; fabric_pulse <= 3 * FABRIC_PERIOD; fabric_pulse += FABRIC_PERIOD / 2) begin
          for (int offset = 100; offset < FABRIC_PERIOD; offset += 100) begin
            fabric_read_trial(group == 1 ? ADDR_STATUS : ADDR_FRAMING, address_edge, offset, fabric_pulse,
                              3 + PHASE_STEP * (trial_phase % phase_count()));
            trial_phase += 11;
          end
        end
      end
    end
    $display("regs resets: fabric-reset-read: FRAMING reads: %0d trials, %0d served, %0d OKAY with 0, %0d failed",
             read_trials[0], served_normal[0], served_zero[0], read_failures[0]);
    $display("regs resets: fabric-reset-read: STATUS reads: %0d trials, %0d served, %0d OKAY with 0, %0d failed",
             read_trials[1], served_normal[1], served_zero[1], read_failures[1]);
    for (int group = 0; group < 2; group++) begin
      string text;
      string name;
      name = group == 1 ? "STATUS" : "FRAMING";
      text = "";
      for (int address_edge = -4; address_edge <= 3; address_edge++) begin
        text = {text, $sformatf(" %0d:%0d", address_edge, failed_by_edge[group][address_edge + 4])};
      end
      $display("regs resets: fabric-reset-read: %s failures by address edge from the fall (edge:trials):%s", name, text);
    end
  endtask

  // a run that stops advancing fails
  longint time_limit;

  initial begin
    wait (time_limit > 0);
    #(time_limit);
    $display("ERROR: regs resets: still running after %0d ps", time_limit);
    $fatal(1, "regs resets: time limit");
  end

  initial begin
    string test;

    // settings
    if (!$value$plusargs("core_period=%d", core_period)) begin
      core_period = CORE_PERIOD;
    end
    if (!$value$plusargs("print=%d", print_limit)) begin
      print_limit = 5;
    end
    if (!$value$plusargs("test=%s", test)) begin
      $fatal(1, "regs resets: give the test with +test=update-reset, fabric-reset-word or fabric-reset-read");
    end
    if (core_period % 10 != 0 || core_period < 2 * PHASE_STEP || core_period > FABRIC_PERIOD) begin
      $fatal(1, "regs resets: core period %0d ps must be a multiple of 10 ps up to the fabric period", core_period);
    end

    // start up
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = '0;
    framing_error = 1'b0;
    fab_rst_n = 1'b0;
    core_rst_n = 1'b0;
    trial_label = "start-up";
    time_limit = 64'd5_000_000_000;
    #10000;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (fab_ports_open && core_ports_open);
    wait_until_settled(SETUP);
    repeat (FRAMING_COUNT) begin
      @(posedge core_clk);
      #100;
      framing_error = 1'b1;
    end
    @(posedge core_clk);
    #100;
    framing_error = 1'b0;
    repeat (4) @(posedge core_clk);
    @(posedge fab_clk);
    check_register(ADDR_FRAMING, FRAMING_COUNT, SETUP);
    if (trial_failed) begin
      $fatal(1, "regs resets: the block did not come out of reset");
    end

    case (test)
      "update-reset": update_reset_test();
      "fabric-reset-word": fabric_word_test();
      "fabric-reset-read": fabric_read_test();
      default: $fatal(1, "regs resets: no test named %s", test);
    endcase

    // summary
    if (trials == 0) begin
      $fatal(1, "regs resets: %s ran no trials", test);
    end
    $display("regs resets: %s: failures by kind: %s", test, kind_text());
    if (failures != 0) begin
      $display("regs resets: %s: core_clk %0d ps: %0d trials, %0d failed: FAIL", test, core_period, trials, failures);
      $fatal(1, "regs resets: %s: %0d of %0d trials failed", test, failures, trials);
    end
    $display("regs resets: %s: core_clk %0d ps: %0d trials, 0 failed: PASS", test, core_period, trials);
    $finish;
  end

endmodule
