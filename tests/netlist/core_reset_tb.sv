// Core reset on the routed netlist, with register reads and no register write
`timescale 1ns/1ps

module core_reset_tb;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_VECTORS = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h4B534401;
  localparam int COUNTERS = 5;
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_UPDATE_PENDING = 1;
  localparam int STATUS_CORE_RESET = 2;

  localparam real CORE_PERIOD = 0.87;
  localparam real FAB_PERIOD = 2.5;
  localparam real FAB_PHASE = 0.314;
  localparam real DRIVE_DELAY = 0.1;

  // core reset pulses
  // The first fall comes with no read waiting, the second in the snapshot
  // wait of a counter read and the third in that of a STATUS read. Each
  // fall comes 1.1 ns after a fabric edge and each rise 0.2 ns after a core
  // edge, so no edge of either clock meets them in zero-delay time.
  localparam int PULSES = 3;
  localparam int PULSE_CYCLES = 40;
  localparam int LEAD_EDGES = 6;
  localparam real FALL_OFFSET = 1.1;
  localparam real RISE_OFFSET = 0.2;

  // limits, in edges of the clock named
  localparam int SET_EDGES = 4;        // fabric, from the last edge before the fall
  localparam int END_EDGES = 7;        // fabric, by which a read that the fall meets has ended
  localparam int RELEASE_EDGES = 20;   // core, from the rise to the end of the core reset
  localparam int CLEAR_EDGES = 8;      // fabric, from the end of the core reset
  localparam int WAIT_LIMIT = 64;      // fabric, data-phase waits of one transfer
  localparam int TAIL_EDGES = 16;      // fabric, reads after the clear limit

  typedef struct {
    int          address_edge;
    int          end_edge;
    logic [7:0]  address;
    bit          error;
    int          waits;
    logic [31:0] data;
    bit          protocol_ok;
  } read_t;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (32'h0),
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

  // clocks
  int fab_edge;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    fab_edge = 0;
    #(FAB_PHASE);
    forever begin
      fab_edge++;
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // failures
  int errors;

  function automatic void fail(input string message);
    errors++;
    $display("core-reset netlist: %s", message);
  endfunction

  // input streams
  // Every core cycle offers a factor row and a vector. CTRL.ENABLE stays
  // clear without a register write, so the block must refuse them all and
  // send no decision.
  bit offering;
  int rows_taken;
  int vectors_taken;
  int decisions_sent;
  int unknown_ready;

  initial begin
    offering = 1'b0;
    fct_tvalid = 1'b0;
    fct_tdata = '0;
    fct_tuser = 4'd0;
    fct_tlast = 1'b0;
    vec_tvalid = 1'b0;
    vec_tdata = '0;
    vec_tuser = '0;
    dec_tready = 1'b1;
  end

  always @(posedge core_clk) begin
    if (offering) begin
      if (fct_tready === 1'b1)
        rows_taken++;
      if (vec_tready === 1'b1)
        vectors_taken++;
      if (dec_tvalid === 1'b1)
        decisions_sent++;
      if ($isunknown({fct_tready, vec_tready, dec_tvalid}))
        unknown_ready++;
    end
    #(DRIVE_DELAY);
    fct_tvalid = offering;
    vec_tvalid = offering;
    fct_tdata = {$urandom, $urandom, $urandom, $urandom};
    vec_tdata = {$urandom, $urandom, $urandom, $urandom};
    vec_tuser = {4'd0, 8'(vec_tuser + 1)};
  end

  // register reads
  read_t      reads [$];
  logic [7:0] next_address;
  int         next_edge;

  // Called just after a fabric edge, so the address phase is at the next.
  task automatic read(input logic [7:0] address, output read_t result);
    result.address_edge = fab_edge + 1;
    result.address = address;
    next_address = address;
    next_edge = result.address_edge;
    u_ahb.transfer(1'b0, address, 32'h0, 1'b1, result.data, result.error, result.waits, result.protocol_ok);
    result.end_edge = fab_edge;
    reads.push_back(result);
    $display("edge %4d  read 0x%02h  %s  %2d waits  0x%08h", result.address_edge, address,
             result.error ? "ERROR" : "OKAY ", result.waits, result.data);

    // A bus that stays busy would hold every later read, so the run ends here.
    if (result.waits > WAIT_LIMIT) begin
      judge();
      $fatal(1, "core-reset netlist: read of 0x%02h at edge %0d never completed", address, result.address_edge);
    end
  endtask

  // core reset pulses
  int fall_edge [PULSES];
  int rise_edge [PULSES];
  int release_edge [PULSES];
  int pulses;

  task automatic pulse(input int index);
    if (index == 0) begin
      repeat (LEAD_EDGES) @(posedge fab_clk);
    end else begin
      do
        @(posedge fab_clk);
      while (fab_edge != next_edge || (next_address == ADDR_STATUS) != (index == 2));
      @(posedge fab_clk);
    end
    #(FALL_OFFSET);
    core_rst_n = 1'b0;
    fall_edge[index] = fab_edge;
    $display("edge %4d  core_rst_n falls", fab_edge);
    repeat (PULSE_CYCLES) @(posedge core_clk);
    #(RISE_OFFSET);
    core_rst_n = 1'b1;
    rise_edge[index] = fab_edge;
    $display("edge %4d  core_rst_n rises", fab_edge);
    repeat (RELEASE_EDGES) @(posedge core_clk);
    release_edge[index] = fab_edge;
    $display("edge %4d  core reset over (core edge %0d after the rise)", fab_edge, RELEASE_EDGES);
    pulses = index + 1;
    wait (fab_edge >= release_edge[index] + CLEAR_EDGES + TAIL_EDGES);
  endtask

  // checks
  function automatic bit is_counter(input logic [7:0] address);
    return address >= ADDR_VECTORS && address < ADDR_VECTORS + 4 * COUNTERS;
  endfunction

  function automatic string seen(input int edge_seen, input int reference);
    if (edge_seen < 0)
      return "never";
    return $sformatf("%0d (%s%0d)", edge_seen, edge_seen >= reference ? "+" : "", edge_seen - reference);
  endfunction

  // The pulse of a read is the last one that fell before the read ended.
  function automatic int pulse_of(input read_t entry);
    int index = -1;
    for (int candidate = 0; candidate < pulses; candidate++)
      if (fall_edge[candidate] < entry.end_edge)
        index = candidate;
    return index;
  endfunction

  function automatic void judge();
    int first_set [PULSES];
    int last_set [PULSES];
    int first_clear [PULSES];
    int status_in_window [PULSES];
    int status_after [PULSES];
    int counters_in_reset [PULSES];
    int errors_in_reset [PULSES];
    int required [PULSES];
    int longest = 0;

    for (int index = 0; index < PULSES; index++) begin
      first_set[index] = -1;
      last_set[index] = -1;
      first_clear[index] = -1;
      status_in_window[index] = 0;
      status_after[index] = 0;
      counters_in_reset[index] = 0;
      errors_in_reset[index] = 0;
      required[index] = 0;
    end

    // CORE_RESET as STATUS showed it
    foreach (reads[index]) begin
      read_t entry = reads[index];
      int    owner = pulse_of(entry);
      if (owner >= 0 && entry.address == ADDR_STATUS && entry.address_edge > fall_edge[owner]
          && entry.data[STATUS_CORE_RESET] === 1'b1) begin
        if (first_set[owner] < 0)
          first_set[owner] = entry.address_edge;
        last_set[owner] = entry.address_edge;
      end
    end
    foreach (reads[index]) begin
      read_t entry = reads[index];
      int    owner = pulse_of(entry);
      if (owner >= 0 && entry.address == ADDR_STATUS && entry.data[STATUS_CORE_RESET] === 1'b0
          && first_clear[owner] < 0 && entry.address_edge > rise_edge[owner]
          && entry.address_edge > last_set[owner])
        first_clear[owner] = entry.address_edge;
    end

    foreach (reads[index]) begin
      read_t entry = reads[index];
      int    owner = pulse_of(entry);
      string where = $sformatf("at edge %0d", entry.address_edge);
      bit    met = 1'b0;
      bit    in_window = 1'b0;
      bit    after = 1'b0;
      bit    set_seen = 1'b0;
      bit    quiet = owner < 0;

      if (owner >= 0) begin
        met = entry.address_edge <= fall_edge[owner] + SET_EDGES;
        in_window = entry.address_edge >= fall_edge[owner] + SET_EDGES && entry.address_edge <= release_edge[owner];
        after = entry.address_edge >= release_edge[owner] + CLEAR_EDGES;
        set_seen = first_set[owner] >= 0 && entry.address_edge >= first_set[owner]
                   && entry.address_edge <= last_set[owner];
        quiet = after;
      end

      // every read
      if (entry.waits > longest)
        longest = entry.waits;
      if (entry.waits > WAIT_LIMIT)
        fail($sformatf("read of 0x%02h %s waited %0d fabric cycles", entry.address, where, entry.waits));
      if (!entry.protocol_ok)
        fail($sformatf("read of 0x%02h %s: bad hreadyout/hresp sequence", entry.address, where));
      if (met && entry.end_edge > fall_edge[owner] + END_EDGES)
        fail($sformatf("read of 0x%02h %s ended at edge %0d, %0d edges after the fall", entry.address, where,
                       entry.end_edge, entry.end_edge - fall_edge[owner]));

      // STATUS
      // With CORE_RESET set, STATUS is answered on the fabric side without a wait.
      if (entry.address == ADDR_STATUS) begin
        if (entry.error)
          fail($sformatf("STATUS read %s ended with ERROR", where));
        if ($isunknown(entry.data))
          fail($sformatf("STATUS read %s returned 0x%08h", where, entry.data));
        if (entry.data[STATUS_CORE_RESET] === 1'b1 && (entry.data[STATUS_IDLE] !== 1'b0 || entry.data[31:16] !== '0))
          fail($sformatf("STATUS read %s returned 0x%08h, IDLE and BUNDLE_VALID must read 0 in a core reset",
                         where, entry.data));
        if (in_window) begin
          status_in_window[owner]++;
          if (entry.data[STATUS_CORE_RESET] !== 1'b1 || entry.waits != 0)
            fail($sformatf("STATUS read %s returned 0x%08h after %0d waits in the core reset, expected %s", where,
                           entry.data, entry.waits, "CORE_RESET set and no wait"));
        end
        if (after) begin
          status_after[owner]++;
          if (entry.data[STATUS_CORE_RESET] !== 1'b0)
            fail($sformatf("STATUS read %s returned 0x%08h, CORE_RESET must be clear %0d fabric edges after %s",
                           where, entry.data, CLEAR_EDGES, "the core reset"));
        end
      end

      // counters
      if (is_counter(entry.address)) begin
        if (owner >= 0 && entry.address_edge > fall_edge[owner]
            && (first_clear[owner] < 0 || entry.address_edge < first_clear[owner])) begin
          counters_in_reset[owner]++;
          errors_in_reset[owner] += entry.error;
        end
        if (in_window || set_seen) begin
          required[owner]++;
          if (!entry.error || entry.waits != 1)
            fail($sformatf("counter read of 0x%02h %s ended with %s after %0d waits in the core reset, expected %s",
                           entry.address, where, entry.error ? "ERROR" : "OKAY", entry.waits, "the two-cycle ERROR"));
        end
        if (quiet && (entry.error || entry.data !== 32'h0))
          fail($sformatf("counter read of 0x%02h %s: %s 0x%08h outside a core reset, expected OKAY and 0",
                         entry.address, where, entry.error ? "ERROR" : "OKAY", entry.data));
      end
    end

    // each pulse
    for (int index = 0; index < PULSES; index++) begin
      if (index >= pulses) begin
        fail($sformatf("pulse %0d never ended", index));
        continue;
      end
      if (status_in_window[index] == 0)
        fail($sformatf("pulse %0d: no STATUS read within the core reset", index));
      if (status_after[index] == 0)
        fail($sformatf("pulse %0d: no STATUS read after the clear limit", index));
      if (required[index] == 0)
        fail($sformatf("pulse %0d: no counter read while CORE_RESET was set", index));
      if (first_set[index] < 0)
        fail($sformatf("pulse %0d: CORE_RESET never read set after core_rst_n fell", index));
      if (first_clear[index] < 0)
        fail($sformatf("pulse %0d: CORE_RESET never read clear after the core reset", index));
      $display("core-reset netlist: pulse %0d, fall at edge %0d, rise %0d, core reset over %0d; %s; %s", index,
               fall_edge[index], rise_edge[index], release_edge[index],
               $sformatf("CORE_RESET read set from %s to %s, clear from %s", seen(first_set[index], fall_edge[index]),
                         seen(last_set[index], release_edge[index]), seen(first_clear[index], release_edge[index])),
               $sformatf("%0d of %0d counter reads in the reset with ERROR (%0d with the bit set)",
                         errors_in_reset[index], counters_in_reset[index], required[index]));
    end

    // streams
    if (rows_taken + vectors_taken + decisions_sent != 0)
      fail($sformatf("%0d rows and %0d vectors taken, %0d decisions sent, with CTRL.ENABLE clear", rows_taken,
                     vectors_taken, decisions_sent));
    if (unknown_ready != 0)
      fail($sformatf("tready or dec_tvalid unknown on %0d core edges", unknown_ready));

    $display("core-reset netlist: %s, %0d pulses, %0d reads, longest wait %0d, %0d rows and %0d vectors taken, %0d failures",
             errors == 0 ? "PASS" : "FAIL", pulses, reads.size(), longest, rows_taken, vectors_taken, errors);
  endfunction

  // run
  initial begin
    read_t result;
    int    counter;

    errors = 0;
    pulses = 0;

    // power-up with both resets
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(0.5);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(40.3);
    fab_rst_n = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;

    // fabric side out of reset
    @(posedge fab_clk);
    for (int poll = 0; poll < 40; poll++) begin
      read(ADDR_ID, result);
      if (!result.error && result.data === ID_VALUE)
        break;
    end
    if (result.data !== ID_VALUE)
      fail("ID never read back after the fabric reset");

    // core side out of reset and the reset values sent
    for (int poll = 0; poll < 40; poll++) begin
      read(ADDR_STATUS, result);
      if (result.data[STATUS_CORE_RESET] === 1'b0 && result.data[STATUS_UPDATE_PENDING] === 1'b0)
        break;
    end
    if (result.data[STATUS_CORE_RESET] !== 1'b0 || result.data[STATUS_UPDATE_PENDING] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after power-up, CORE_RESET and UPDATE_PENDING must clear", result.data));
    offering = 1'b1;

    // reads of STATUS and each counter in turn across the pulses
    counter = 0;
    fork
      for (int index = 0; index < PULSES; index++)
        pulse(index);
      while (pulses < PULSES || fab_edge < release_edge[PULSES - 1] + CLEAR_EDGES + TAIL_EDGES) begin
        read(ADDR_STATUS, result);
        read(ADDR_VECTORS + 8'(4 * counter), result);
        counter = (counter + 1) % COUNTERS;
      end
    join

    judge();
    if (errors != 0)
      $fatal(1, "core-reset netlist: %0d failures", errors);
    $finish;
  end

  initial begin
    #(2000);
    judge();
    $fatal(1, "core-reset netlist: still running after 2 us");
  end

endmodule
