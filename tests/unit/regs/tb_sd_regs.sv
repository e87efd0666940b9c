// Unit testbench of sd_regs: reads raced by core resets, a stopped core clock and the CORE_RESET timing
`timescale 1ps / 1ps

module tb_sd_regs;

  parameter int CORE_PERIOD = 800;

  localparam int FABRIC_PERIOD = 2500;
  localparam int CORE_START = 137;
  localparam int LEAD = 5 * FABRIC_PERIOD;
  localparam int READ_LIMIT = 64;
  localparam int POLL_LIMIT = 200;

  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_VECTORS = 8'h14;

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

  logic        vector_accepted;
  logic        decision_sent;
  logic        decision_capped;
  logic [3:0]  drop;
  logic        framing_error;
  logic        idle;
  logic [15:0] bundle_valid;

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
    .vector_accepted(vector_accepted),
    .decision_sent  (decision_sent),
    .decision_capped(decision_capped),
    .drop           (drop),
    .framing_error  (framing_error),
    .idle           (idle),
    .bundle_valid   (bundle_valid)
  );

  // clocks
  // The core clock can be stopped low, and its next rising edge can be put
  // off to a given time, which sets its phase against fab_clk. Both only
  // lengthen a low phase, so the core never sees a short cycle.
  int     core_period;
  bit     core_clock_running = 1'b1;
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
      wait (core_clock_running);
      core_clk = 1'b1;
      #(core_period - core_period / 2) core_clk = 1'b0;
    end
  end

  // rising edges of fab_clk after from_time, up to and including to_time
  function automatic int fabric_edges(input longint from_time, input longint to_time);
    return int'((to_time - FABRIC_PERIOD / 2) / FABRIC_PERIOD - (from_time - FABRIC_PERIOD / 2) / FABRIC_PERIOD);
  endfunction

  longint last_core_edge;

  always @(posedge core_clk) begin
    last_core_edge = $time;
  end

  // two-cycle ERROR
  logic  last_ready = 1'b1;
  logic  last_resp = 1'b0;
  int    bus_faults;
  string bus_fault_text;

  always @(posedge fab_clk) begin
    if (hresp && hreadyout && !(last_resp && !last_ready)) begin
      bus_faults++;
      bus_fault_text = $sformatf("single-cycle ERROR response ending at %0t ps", $time);
    end
    if (last_resp && !last_ready && !(hresp && hreadyout)) begin
      bus_faults++;
      bus_fault_text = $sformatf("first ERROR cycle not followed by the second at %0t ps", $time);
    end
    last_ready = hreadyout;
    last_resp = hresp;
  end

  // bus read
  // Called just after a fab_clk edge, returns on the edge that ends the data
  // phase. The trace has a letter for each edge (w wait, e first ERROR cycle,
  // E last ERROR cycle, o OKAY).
  task automatic bus_read(input logic [7:0] address, output bit done, output logic error,
                          output logic [31:0] data, output longint address_edge, output string trace);
    #100;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    @(posedge fab_clk);
    address_edge = $time;
    if (!hreadyout) begin
      trace = "-";
    end else begin
      trace = "";
    end
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    done = 0;
    error = 1'b0;
    data = '0;
    for (int cycle = 0; cycle < READ_LIMIT && !done; cycle++) begin
      @(posedge fab_clk);
      if (hreadyout) begin
        done = 1;
        error = hresp;
        data = hrdata;
        trace = {trace, hresp ? "E" : "o"};
      end else begin
        trace = {trace, hresp ? "e" : "w"};
      end
    end
  endtask

  // counter inputs
  logic [31:0] expected [5];

  function automatic string response_name(input logic error);
    return error ? string'("ERROR") : string'("OKAY");
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      0: return "VECTORS";
      1: return "DECISIONS";
      2: return "CAPPED";
      3: return "DROPS";
      default: return "FRAMING";
    endcase
  endfunction

  // DROPS counts three a cycle, from three of the four engines
  task automatic count_events(input int vectors, input int decisions, input int capped,
                              input int drop_cycles, input int framing);
    int longest;
    longest = vectors;
    longest = decisions > longest ? decisions : longest;
    longest = capped > longest ? capped : longest;
    longest = drop_cycles > longest ? drop_cycles : longest;
    longest = framing > longest ? framing : longest;
    for (int cycle = 0; cycle <= longest; cycle++) begin
      @(posedge core_clk);
      #100;
      vector_accepted = cycle < vectors;
      decision_sent = cycle < decisions;
      decision_capped = cycle < capped;
      drop = cycle < drop_cycles ? 4'b1011 : 4'b0000;
      framing_error = cycle < framing;
    end
    repeat (4) @(posedge core_clk);
    expected[0] += 32'(vectors);
    expected[1] += 32'(decisions);
    expected[2] += 32'(capped);
    expected[3] += 32'(3 * drop_cycles);
    expected[4] += 32'(framing);
  endtask

  // core reset pulse
  int     fall_delay;
  int     pulse_length;
  bit     pulse_done;
  bit     fell;
  bit     core_reset_seen;
  longint fall_time;
  longint fall_phase;

  always @(posedge core_rst) begin
    core_reset_seen = 1;
  end

  // CORE_RESET as the fabric side sees it
  logic   fabric_core_reset;
  int     core_reset_sets;
  int     core_reset_clears;
  longint core_reset_set_time;
  longint core_reset_clear_time;
  longint gate_open_time;

  assign fabric_core_reset = !dut.core_open_fabric;

  always @(posedge fabric_core_reset) begin
    core_reset_sets++;
    core_reset_set_time = $time;
  end

  always @(negedge fabric_core_reset) begin
    core_reset_clears++;
    core_reset_clear_time = $time;
  end

  always @(posedge core_ports_open) begin
    gate_open_time = $time;
  end

  task automatic launch_pulse();
    pulse_done = 0;
    fell = 0;
    core_reset_seen = 0;
    fork
      begin
        #(fall_delay);
        core_rst_n = 1'b0;
        fell = 1;
        fall_time = $time;
        fall_phase = $time - last_core_edge;
        #(pulse_length);
        core_rst_n = 1'b1;
        pulse_done = 1;
      end
    join_none
  endtask

  // results
  localparam int WRONG_COUNT = 0;
  localparam int LATE_OKAY = 1;
  localparam int BAD_STATUS = 2;
  localparam int HUNG = 3;
  localparam int BUS_PROTOCOL = 4;
  localparam int SETUP = 5;
  localparam int STOPPED = 6;
  localparam int RECOVERY = 7;
  localparam int TIMING = 8;

  int    trials;
  int    failures;
  int    print_limit;
  bit    trial_failed;
  string trial_label;
  int    failed_by_kind [9];

  task automatic fail(input int kind, input string message);
    trial_failed = 1;
    failed_by_kind[kind]++;
    if (failed_by_kind[kind] <= print_limit) begin
      $display("ERROR: %s: %s", trial_label, message);
    end
  endtask

  // Recover the fabric side from a read that never ends, which only a
  // fabric reset clears.
  task automatic fabric_reset();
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

  task automatic wait_until_settled(input int kind);
    bit          done;
    logic        error;
    logic [31:0] status;
    longint      edge_time;
    string       trace;
    bit          settled;
    settled = 0;
    for (int poll = 0; poll < POLL_LIMIT && !settled; poll++) begin
      @(posedge fab_clk);
      bus_read(ADDR_STATUS, done, error, status, edge_time, trace);
      if (!done) begin
        fail(kind, $sformatf("STATUS poll did not complete (%s)", trace));
        fabric_reset();
      end else begin
        settled = !error && !status[2] && !status[1];
      end
    end
    if (!settled) begin
      fail(kind, "CORE_RESET or UPDATE_PENDING still set after the core reset");
    end
  endtask

  // statistics by pulse and outcome
  int counter_errors [3];
  int counter_okays [3];
  int status_reset [3];
  int status_clear [3];
  int first_failure [3];
  int last_failure [3];
  int failed_by_pulse [3];
  int failed_counter_reads;
  int failed_status_reads;

  // core clock stopped at the release
  // The clock stops at or just before core_rst_n rises and stays stopped
  // for STOP_LENGTH, so the core stays in reset with its port gate closed.
  // Reads run back to back until STOP_MARGIN before the restart.
  localparam int STOP_LENGTH = 100 * FABRIC_PERIOD;
  localparam int STOP_MARGIN = 8 * FABRIC_PERIOD;

  int     stop_cases;
  int     stop_failures;
  int     stopped_counter_reads;
  int     stopped_status_reads;
  bit     stop_reads;
  bit     clock_restarted;
  longint stop_time;

  task automatic stopped_clock_case(input int index, input int stop_lead, input int release_offset);
    bit          done;
    logic        error;
    logic [31:0] data;
    longint      address_edge;
    string       trace;
    int          register;
    logic [15:0] valid_word;

    trial_failed = 0;
    trial_label = $sformatf("stopped clock %0d (core_clk stopped %0d ps before core_rst_n rises)", index, stop_lead);
    bus_faults = 0;

    // counts before the reset
    wait (pulse_done && core_reset_seen && !core_rst && core_ports_open);
    wait_until_settled(SETUP);
    count_events(14 + index % 9, 8 + index % 5, 3 + index % 4, 4 + index % 3, 1 + index % 2);
    register = index % 5;
    @(posedge fab_clk);
    bus_read(ADDR_VECTORS + 8'(4 * register), done, error, data, address_edge, trace);
    if (!done || error || data !== expected[register]) begin
      fail(SETUP, $sformatf("read before the reset gave %s 0x%08h (%s), expected OKAY 0x%08h",
                            response_name(error), data, trace, expected[register]));
      if (!done) begin
        fabric_reset();
      end
    end

    // reset, stop, release and restart
    stop_reads = 0;
    clock_restarted = 0;
    pulse_done = 0;
    core_reset_seen = 0;
    @(posedge fab_clk);
    fork
      begin
        #(FABRIC_PERIOD / 3);
        core_rst_n = 1'b0;
        wait (core_rst && !core_ports_open);
        @(posedge fab_clk);
        #(FABRIC_PERIOD + release_offset - stop_lead);
        core_clock_running = 1'b0;
        stop_time = $time;
        #(stop_lead);
        core_rst_n = 1'b1;
        pulse_done = 1;
        #(STOP_LENGTH - STOP_MARGIN);
        stop_reads = 1;
        #(STOP_MARGIN);
        core_clock_running = 1'b1;
        clock_restarted = 1;
      end
    join_none

    // reads with the clock stopped
    wait (!core_clock_running);
    @(posedge fab_clk);
    for (int read = 0; !stop_reads; read++) begin
      register = read % 6;
      bus_read(ADDR_STATUS + 8'(4 * register), done, error, data, address_edge, trace);
      if (register == 0) begin
        stopped_status_reads++;
        if (!done) begin
          fail(HUNG, $sformatf("STATUS read with core_clk stopped still waiting after %0d fabric cycles (%s)",
                               READ_LIMIT, trace));
          fabric_reset();
        end else if (error || !data[2] || data[0] || data[31:16] != 16'd0 || data[15:3] != 13'd0) begin
          fail(STOPPED, $sformatf("STATUS read with core_clk stopped gave %s 0x%08h (%s), expected OKAY with CORE_RESET set and the core fields 0",
                                  response_name(error), data, trace));
        end
      end else begin
        stopped_counter_reads++;
        if (!done) begin
          fail(HUNG, $sformatf("%s read with core_clk stopped still waiting after %0d fabric cycles (%s)",
                               counter_name(register - 1), READ_LIMIT, trace));
          fabric_reset();
        end else if (!error) begin
          fail(STOPPED, $sformatf("%s read with core_clk stopped gave OKAY 0x%08h (%s), expected ERROR",
                                  counter_name(register - 1), data, trace));
        end
      end
    end
    if (!core_rst || core_ports_open || last_core_edge >= stop_time) begin
      fail(SETUP, "the core left reset or core_clk ran while it was stopped");
    end

    // recovery
    wait (clock_restarted);
    for (int counter = 0; counter < 5; counter++) begin
      expected[counter] = '0;
    end
    valid_word = 16'h8000 | 16'(index * 53 + 3);
    bundle_valid = valid_word;
    wait_until_settled(RECOVERY);
    count_events(6 + index % 4, 5, 2, 3, 1 + index % 3);
    @(posedge fab_clk);
    for (int counter = 0; counter < 5; counter++) begin
      bus_read(ADDR_VECTORS + 8'(4 * counter), done, error, data, address_edge, trace);
      if (!done || error || data !== expected[counter]) begin
        fail(RECOVERY, $sformatf("%s read after the restart gave %s 0x%08h (%s), expected OKAY 0x%08h",
                                 counter_name(counter), response_name(error), data, trace, expected[counter]));
        if (!done) begin
          fabric_reset();
        end
      end
    end
    bus_read(ADDR_STATUS, done, error, data, address_edge, trace);
    if (!done || error || data[2] || !data[0] || data[31:16] != valid_word) begin
      fail(RECOVERY, $sformatf("STATUS read after the restart gave %s 0x%08h (%s), expected OKAY with CORE_RESET clear, IDLE 1 and BUNDLE_VALID 0x%04h",
                               response_name(error), data, trace, valid_word));
      if (!done) begin
        fabric_reset();
      end
    end

    if (bus_faults != 0) begin
      fail(BUS_PROTOCOL, bus_fault_text);
    end
    stop_cases++;
    if (trial_failed) begin
      stop_failures++;
    end
  endtask

  // CORE_RESET timing in fabric edges
  // The fall of core_rst_n is swept against fab_clk directly. For the
  // release, the core clock's next rising edge is put at the sweep offset
  // after a fabric edge and core_rst_n rises a quarter core cycle later, so
  // the core edge that opens the port gate moves in the same steps.
  int timing_trials;
  int timing_failures;
  int set_fewest;
  int set_most;
  int clear_fewest;
  int clear_most;
  int set_histogram [16];
  int clear_histogram [16];
  int gate_phase_earliest = FABRIC_PERIOD;
  int gate_phase_latest = -1;

  task automatic timing_trial(input int offset);
    longint fall_at;
    longint anchor;
    int     edges;
    int     gate_phase;

    trial_failed = 0;
    trial_label = $sformatf("timing trial %0d (core_rst_n swept %0d ps after a fabric edge)", timing_trials, offset);
    wait (pulse_done && core_reset_seen && !core_rst && core_ports_open);
    wait_until_settled(SETUP);

    // set after the fall
    pulse_done = 0;
    core_reset_seen = 0;
    @(posedge fab_clk);
    core_reset_sets = 0;
    core_reset_clears = 0;
    #(offset);
    core_rst_n = 1'b0;
    fall_at = $time;
    repeat (8) @(posedge fab_clk);
    if (core_reset_sets != 1 || core_reset_clears != 0) begin
      fail(TIMING, $sformatf("CORE_RESET set %0d and cleared %0d times in the 8 fabric edges after core_rst_n fell",
                             core_reset_sets, core_reset_clears));
    end else begin
      edges = fabric_edges(fall_at, core_reset_set_time);
      set_histogram[edges > 15 ? 15 : edges]++;
      if (edges < set_fewest || edges > set_most) begin
        fail(TIMING, $sformatf("CORE_RESET set %0d fabric edges after core_rst_n fell, expected %s",
                               edges, edge_range(set_fewest, set_most)));
      end
    end

    // clear after the port gate opens
    wait (core_rst && !core_ports_open);
    @(posedge fab_clk);
    anchor = $time + 4 * FABRIC_PERIOD + offset;
    core_next_rise = anchor;
    #(anchor + core_period / 4 - $time);
    core_rst_n = 1'b1;
    pulse_done = 1;
    wait (core_ports_open);
    repeat (8) @(posedge fab_clk);
    gate_phase = int'((gate_open_time - FABRIC_PERIOD / 2) % FABRIC_PERIOD);
    gate_phase_earliest = gate_phase < gate_phase_earliest ? gate_phase : gate_phase_earliest;
    gate_phase_latest = gate_phase > gate_phase_latest ? gate_phase : gate_phase_latest;
    if (core_reset_sets != 1 || core_reset_clears != 1 || core_reset_clear_time < gate_open_time) begin
      fail(TIMING, $sformatf("CORE_RESET set %0d and cleared %0d times, last cleared at %0d ps, the port gate opened at %0d ps",
                             core_reset_sets, core_reset_clears, core_reset_clear_time, gate_open_time));
    end else begin
      edges = fabric_edges(gate_open_time, core_reset_clear_time);
      clear_histogram[edges > 15 ? 15 : edges]++;
      if (edges < clear_fewest || edges > clear_most) begin
        fail(TIMING, $sformatf("CORE_RESET cleared %0d fabric edges after the port gate opened (%0d ps after a fabric edge), expected %s",
                               edges, gate_phase, edge_range(clear_fewest, clear_most)));
      end
    end

    timing_trials++;
    if (trial_failed) begin
      timing_failures++;
    end
  endtask

  function automatic string edge_range(input int fewest, input int most);
    return fewest == most ? $sformatf("%0d", fewest) : $sformatf("%0d or %0d", fewest, most);
  endfunction

  function automatic string histogram_text(input int counts [16]);
    string text;
    text = "";
    for (int edges = 0; edges < 16; edges++) begin
      if (counts[edges] != 0) begin
        text = {text, $sformatf(" %0d:%0d", edges, counts[edges])};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  initial begin
    int          step;
    int          first_offset;
    int          last_offset;
    int          pulses [3];
    bit          done;
    logic        error;
    logic [31:0] data;
    longint      address_edge;
    longint      status_edge;
    string       trace;
    string       status_trace;
    int          register;
    logic [7:0]  address;
    logic [31:0] count;
    logic [31:0] status;
    logic [15:0] valid_word;
    string       release_name;
    int          total_trials;
    int          total_failures;

    // settings
    if (!$value$plusargs("core_period=%d", core_period)) begin
      core_period = CORE_PERIOD;
    end
    if (!$value$plusargs("print=%d", print_limit)) begin
      print_limit = 5;
    end
    if (!$value$plusargs("step=%d", step)) begin
      step = 25;
    end
    if (!$value$plusargs("first=%d", first_offset)) begin
      first_offset = -4 * FABRIC_PERIOD;
    end
    if (!$value$plusargs("last=%d", last_offset)) begin
      last_offset = 10 * FABRIC_PERIOD;
    end
    pulses[0] = 300 < core_period ? 300 : core_period / 2;
    pulses[1] = 5 * core_period;
    pulses[2] = 40 * core_period;
    if (first_offset <= -LEAD) begin
      $fatal(1, "first offset must be later than %0d ps", -LEAD);
    end

    // CORE_RESET timing by release
    // In 1.0 to 1.2 the pin clears the flops that the fabric logic reads, so
    // the bit is set at the fall. 1.3 reads them through two more flops, 2.0
    // reads one catch flop through two more. Each upper limit is the extra
    // edge that a metastable flop can take, which a zero-delay simulation
    // never shows.
    if (!$value$plusargs("release=%s", release_name)) begin
      $fatal(1, "regs bench: give the release with +release=1.2, 1.3 or 2.0");
    end
    if (release_name == "1.0" || release_name == "1.1" || release_name == "1.2") begin
      set_fewest = 0;
      set_most = 0;
      clear_fewest = 2;
      clear_most = 3;
    end else if (release_name == "1.3") begin
      set_fewest = 2;
      set_most = 3;
      clear_fewest = 4;
      clear_most = 5;
    end else if (release_name == "2.0") begin
      set_fewest = 2;
      set_most = 3;
      clear_fewest = 3;
      clear_most = 4;
    end else begin
      $fatal(1, "regs bench: no CORE_RESET timing known for release %s", release_name);
    end

    // start up
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = '0;
    vector_accepted = 1'b0;
    decision_sent = 1'b0;
    decision_capped = 1'b0;
    drop = '0;
    framing_error = 1'b0;
    idle = 1'b1;
    bundle_valid = 16'h8001;
    for (int index = 0; index < 5; index++) begin
      expected[index] = '0;
    end
    fab_rst_n = 1'b0;
    core_rst_n = 1'b0;
    pulse_done = 1;
    core_reset_seen = 1;
    trial_label = "start-up";
    #10000;
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (fab_ports_open && core_ports_open);
    wait_until_settled(SETUP);
    if (trial_failed) begin
      $fatal(1, "regs bench: the block did not come out of reset");
    end

    // trials
    for (int pulse = 0; pulse < 3; pulse++) begin
      for (int offset = first_offset; offset <= last_offset; offset += step) begin
        register = trials % 5;
        address = ADDR_VECTORS + 8'(4 * register);
        trial_failed = 0;
        trial_label = $sformatf("trial %0d (%s, pulse %0d ps, fall %0d ps from the address edge)",
                                trials, counter_name(register), pulses[pulse], offset);
        bus_faults = 0;

        // Recover from the last trial. A short pulse ends before the core
        // ports close, so wait for the core reset itself to come and go.
        wait (pulse_done && core_reset_seen && !core_rst && core_ports_open);
        for (int index = 0; index < 5; index++) begin
          expected[index] = '0;
        end
        wait_until_settled(SETUP);

        // Count in two steps with a read between, so that a read which loads
        // the snapshot left by the first read is seen as a wrong count.
        count_events(20 + trials % 13, 11 + trials % 7, 5 + trials % 5, 7 + trials % 3, 2 + trials % 4);
        @(posedge fab_clk);
        bus_read(address, done, error, data, address_edge, trace);
        if (!done || error || data !== expected[register]) begin
          fail(SETUP, $sformatf("read before the reset gave %s 0x%08h (%s), expected OKAY 0x%08h",
                                response_name(error), data, trace, expected[register]));
          if (!done) begin
            fabric_reset();
          end
        end
        valid_word = 16'h8000 | 16'(trials * 37 + 1);
        bundle_valid = valid_word;
        count_events(9, 6, 3, 2, 1);
        count = expected[register];
        repeat (3) @(posedge fab_clk);

        // read under the reset
        @(posedge fab_clk);
        fall_delay = LEAD + offset;
        pulse_length = pulses[pulse];
        launch_pulse();
        repeat (LEAD / FABRIC_PERIOD - 1) @(posedge fab_clk);
        bus_read(address, done, error, data, address_edge, trace);
        if (fell && fall_time - address_edge != longint'(offset)) begin
          $fatal(1, "regs bench: fall %0d ps from the address edge, %0d ps planned", fall_time - address_edge, offset);
        end
        if (!done) begin
          fail(HUNG, $sformatf("%s read still waiting after %0d fabric cycles (%s)", counter_name(register),
                               READ_LIMIT, trace));
          failed_counter_reads++;
          fabric_reset();
        end else if (error) begin
          counter_errors[pulse]++;
        end else begin
          counter_okays[pulse]++;
          if (data !== count) begin
            fail(WRONG_COUNT, $sformatf("%s read OKAY 0x%08h, expected 0x%08h or ERROR (%s, fall %0d ps after a core edge)",
                                        counter_name(register), data, count, trace, fall_phase));
            failed_counter_reads++;
          end else if (fell && fall_time + 3 * FABRIC_PERIOD < address_edge) begin
            fail(LATE_OKAY, $sformatf("%s read OKAY although the core reset fell %0d ps before its address edge (%s)",
                                      counter_name(register), address_edge - fall_time, trace));
            failed_counter_reads++;
          end
        end

        // STATUS after it
        bus_read(ADDR_STATUS, done, error, status, status_edge, status_trace);
        if (!done) begin
          fail(HUNG, $sformatf("STATUS read still waiting after %0d fabric cycles (%s)", READ_LIMIT, status_trace));
          failed_status_reads++;
          fabric_reset();
        end else if (error) begin
          fail(BAD_STATUS, $sformatf("STATUS read ended with ERROR (%s)", status_trace));
          failed_status_reads++;
        end else if (status[2]) begin
          status_reset[pulse]++;
          if (status[0] || status[31:16] != 16'd0 || status[15:3] != 13'd0) begin
            fail(BAD_STATUS, $sformatf("STATUS 0x%08h with CORE_RESET set, IDLE and BUNDLE_VALID must read 0 (%s)",
                                       status, status_trace));
            failed_status_reads++;
          end
        end else begin
          status_clear[pulse]++;
          if (!status[0] || status[31:16] != valid_word || status[15:3] != 13'd0) begin
            fail(BAD_STATUS, $sformatf("STATUS 0x%08h with CORE_RESET clear, expected IDLE 1 and BUNDLE_VALID 0x%04h (%s, fall %0d ps after a core edge)",
                                       status, valid_word, status_trace, fall_phase));
            failed_status_reads++;
          end
        end

        // bus protocol over the whole trial
        if (bus_faults != 0) begin
          fail(BUS_PROTOCOL, bus_fault_text);
        end

        trials++;
        if (trial_failed) begin
          failures++;
          failed_by_pulse[pulse]++;
          if (failed_by_pulse[pulse] == 1) begin
            first_failure[pulse] = offset;
          end
          last_failure[pulse] = offset;
        end
      end
    end

    // core clock stopped at the release
    for (int index = 0; index < 5; index++) begin
      expected[index] = '0;
    end
    for (int index = 0; index * step <= core_period + step; index++) begin
      stopped_clock_case(index, index * step, (index * 7 * step) % FABRIC_PERIOD);
    end

    // CORE_RESET timing
    for (int offset = 0; offset < FABRIC_PERIOD; offset += step) begin
      timing_trial(offset);
    end

    // summary
    wait (pulse_done);
    $display("regs bench: core_clk %0d ps, fall offsets %0d to %0d ps in steps of %0d ps", core_period,
             first_offset, last_offset, step);
    for (int pulse = 0; pulse < 3; pulse++) begin
      $display("regs bench: pulse %5d ps: counter reads %4d error, %4d okay; STATUS %4d with CORE_RESET, %4d without; %0d failed",
               pulses[pulse], counter_errors[pulse], counter_okays[pulse], status_reset[pulse], status_clear[pulse],
               failed_by_pulse[pulse]);
      if (failed_by_pulse[pulse] != 0) begin
        $display("regs bench: pulse %5d ps: failing falls from %0d to %0d ps", pulses[pulse], first_failure[pulse],
                 last_failure[pulse]);
      end
    end
    $display("regs bench: %0d trials, %0d passed, %0d failed", trials, trials - failures, failures);
    $display("regs bench: %0d of %0d reads under the reset failed (%0d counter reads, %0d STATUS reads)",
             failed_counter_reads + failed_status_reads, 2 * trials, failed_counter_reads, failed_status_reads);
    $display("regs bench: core_clk stopped at the release: %0d cases, %0d counter and %0d STATUS reads with the clock stopped, %0d failed",
             stop_cases, stopped_counter_reads, stopped_status_reads, stop_failures);
    $display("regs bench: release %s CORE_RESET set, fabric edges after the fall (edges:trials):%s, expected %s",
             release_name, histogram_text(set_histogram), edge_range(set_fewest, set_most));
    $display("regs bench: release %s CORE_RESET clear, fabric edges after the port gate opens (edges:trials):%s, expected %s",
             release_name, histogram_text(clear_histogram), edge_range(clear_fewest, clear_most));
    $display("regs bench: timing: %0d trials, port gate opening %0d to %0d ps after a fabric edge, %0d failed",
             timing_trials, gate_phase_earliest, gate_phase_latest, timing_failures);
    total_trials = trials + stop_cases + timing_trials;
    total_failures = failures + stop_failures + timing_failures;
    if (total_failures != 0) begin
      $display("regs bench: failures: %0d wrong counts, %0d late OKAY, %0d STATUS, %0d hung, %0d bus protocol, %0d setup, %0d stopped clock, %0d recovery, %0d timing",
               failed_by_kind[WRONG_COUNT], failed_by_kind[LATE_OKAY], failed_by_kind[BAD_STATUS],
               failed_by_kind[HUNG], failed_by_kind[BUS_PROTOCOL], failed_by_kind[SETUP], failed_by_kind[STOPPED],
               failed_by_kind[RECOVERY], failed_by_kind[TIMING]);
      $display("ERROR: regs bench: %0d of %0d trials failed", total_failures, total_trials);
      $fatal(1, "regs bench: %0d of %0d trials failed", total_failures, total_trials);
    end
    $display("regs bench: PASS");
    $finish;
  end

endmodule
