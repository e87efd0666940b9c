// Unit testbench for the top level with stand-in engines
`timescale 1ps / 1ps

module tb_top;

  import top_bench_pkg::*;

  parameter int NUM_ENGINES = 4;
  parameter int SEED = 1;

  localparam int CORE_HALF = 435;
  localparam int FAB_HALF = 1250;

  // clocks, with the fabric clock at an odd phase
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = !core_clk;
    end
  end

  initial begin
    #(317);
    forever begin
      #(FAB_HALF);
      fab_clk = !fab_clk;
    end
  end

  // ports
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         fct_tvalid = 1'b0;
  logic         fct_tready;
  logic [127:0] fct_tdata = '0;
  logic [3:0]   fct_tuser = '0;
  logic         fct_tlast = 1'b0;
  logic         vec_tvalid = 1'b0;
  logic         vec_tready;
  logic [127:0] vec_tdata = '0;
  logic [11:0]  vec_tuser = '0;
  logic         dec_tvalid;
  logic         dec_tready = 1'b0;
  logic [31:0]  dec_tdata;
  logic [28:0]  dec_tuser;
  logic         hsel = 1'b0;
  logic [7:0]   haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [31:0]  scan_out;

  kohuhu_sd #(
    .NUM_ENGINES(NUM_ENGINES)
  ) dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .fct_tvalid(fct_tvalid),
    .fct_tready(fct_tready),
    .fct_tdata (fct_tdata),
    .fct_tuser (fct_tuser),
    .fct_tlast (fct_tlast),
    .vec_tvalid(vec_tvalid),
    .vec_tready(vec_tready),
    .vec_tdata (vec_tdata),
    .vec_tuser (vec_tuser),
    .dec_tvalid(dec_tvalid),
    .dec_tready(dec_tready),
    .dec_tdata (dec_tdata),
    .dec_tuser (dec_tuser),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'd3),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (32'd0),
    .scan_out  (scan_out)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endfunction

  int core_cycle = 0;
  int fab_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
  end

  // Reference framing and bundle versions, from the accepted beats
  logic [127:0] model_rows [8];
  int           model_row = 0;
  logic [3:0]   model_bundle = '0;
  int           model_framing = 0;
  logic [63:0]  versions [16][$];
  int           fct_last_accept_cycle = 0;

  function automatic void model_beat(input logic [127:0] data, input logic [3:0] bundle, input logic last);
    logic [63:0] sum;
    if (model_row != 0 && bundle != model_bundle) begin
      model_framing++;
      model_row = 0;
    end
    if (model_row == 0) begin
      model_bundle = bundle;
    end
    if (last != (model_row == 7)) begin
      model_framing++;
      model_row = 0;
    end else begin
      model_rows[model_row] = data;
      if (model_row == 7) begin
        sum = bundle_sum(model_rows);
        versions[bundle].push_back(sum);
        model_row = 0;
      end else begin
        model_row++;
      end
    end
  endfunction

  // factor stream driver
  typedef struct {
    logic [127:0] data;
    logic [3:0]   bundle;
    logic         last;
  } factor_beat_t;

  factor_beat_t fct_queue [$];
  bit           fct_ready_seen = 1'b0;
  int           fct_gap = 0;

  always @(negedge core_clk) begin
    if (fct_tvalid && fct_ready_seen) begin
      model_beat(fct_queue[0].data, fct_queue[0].bundle, fct_queue[0].last);
      fct_last_accept_cycle = core_cycle + 1;
      fct_queue.pop_front();
      fct_tvalid = 1'b0;
    end
    fct_ready_seen = fct_tready;
    if (!fct_tvalid && fct_queue.size() != 0 && $urandom_range(99) >= fct_gap) begin
      fct_tvalid = 1'b1;
      fct_tdata = fct_queue[0].data;
      fct_tuser = fct_queue[0].bundle;
      fct_tlast = fct_queue[0].last;
    end
  end

  function automatic logic [127:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Queue a bundle; a row of -1 is left out, and the last flag can be moved.
  task automatic send_bundle(input logic [3:0] bundle, input int tlast_row = 7, input int skip_row = -1, input int switch_row = -1, input logic [3:0] switch_bundle = '0);
    factor_beat_t beat;
    for (int r = 0; r < 8; r++) begin
      if (r != skip_row) begin
        beat.data = random_row();
        beat.bundle = (switch_row >= 0 && r >= switch_row) ? switch_bundle : bundle;
        beat.last = r == tlast_row;
        fct_queue.push_back(beat);
      end
      if (r == tlast_row && tlast_row != 7) begin
        break;
      end
    end
  endtask

  task automatic wait_factors_done();
    while (fct_queue.size() != 0 || fct_tvalid) begin
      @(negedge core_clk);
    end
  endtask

  // vector stream driver and scoreboard
  typedef struct {
    logic [127:0] y;
    logic [3:0]   bundle;
    int           version;
    logic [4:0]   cap;
    logic [3:0]   scale;
    bit           dispatched;
    int           accept_cycle;
  } vector_record_t;

  typedef struct {
    logic [127:0] y;
    logic [11:0]  user;
  } vector_beat_t;

  vector_record_t records [256];
  bit             tag_busy [256];
  vector_beat_t   vec_queue [$];
  int             vec_pending_version [$];
  bit             vec_ready_seen = 1'b0;
  int             vec_gap = 0;
  int             next_tag = 0;
  int             count_vectors = 0;
  int             count_decisions = 0;
  int             count_capped = 0;
  int             count_drops = 0;
  int             outstanding = 0;
  int             last_vector_path = -1;

  always @(negedge core_clk) begin
    if (vec_tvalid && vec_ready_seen) begin
      vector_record_t record;
      record.y = vec_queue[0].y;
      record.bundle = vec_queue[0].user[11:8];
      record.version = vec_pending_version[0];
      record.dispatched = 1'b0;
      record.accept_cycle = core_cycle + 1;
      records[vec_queue[0].user[7:0]] = record;
      count_vectors++;
      outstanding++;
      vec_queue.pop_front();
      vec_pending_version.pop_front();
      vec_tvalid = 1'b0;
    end
    vec_ready_seen = vec_tready;
    if (!vec_tvalid && vec_queue.size() != 0 && $urandom_range(99) >= vec_gap) begin
      vec_tvalid = 1'b1;
      vec_tdata = vec_queue[0].y;
      vec_tuser = vec_queue[0].user;
    end
  end

  // A version of -1 accepts any complete version of the bundle; -2 asks for
  // the latest version at the time the vector is accepted on the port.
  task automatic send_vector(input logic [3:0] bundle, input int version = -1);
    vector_beat_t beat;
    int tries;
    tries = 0;
    while (tag_busy[next_tag]) begin
      next_tag = (next_tag + 1) % 256;
      tries++;
      if (tries % 256 == 0) begin
        @(negedge core_clk);
      end
    end
    tag_busy[next_tag] = 1'b1;
    beat.y = {$urandom, $urandom, $urandom, $urandom};
    beat.user = {bundle, 8'(next_tag)};
    vec_queue.push_back(beat);
    vec_pending_version.push_back(version);
    next_tag = (next_tag + 1) % 256;
  endtask

  // CAP and SCALE standing when the dispatcher takes a vector
  always @(negedge core_clk) begin
    if (dut.u_dispatch.vec_pop) begin
      logic [7:0] tag;
      tag = dut.u_dispatch.vec_head_user[7:0];
      records[tag].cap = dut.cap;
      records[tag].scale = dut.scale;
      records[tag].dispatched = 1'b1;
      if (records[tag].version == -2) begin
        records[tag].version = versions[records[tag].bundle].size() - 1;
      end
    end
  end

  // completion order, same-cycle completions in engine order
  logic [7:0] order_queue [$];

  always @(negedge core_clk) begin
    for (int i = 0; i < NUM_ENGINES; i++) begin
      if (dut.dr_load[i]) begin
        order_queue.push_back(dut.dr_tag[i]);
        if (decision_drop(dut.dr_tag[i])) begin
          count_drops++;
        end
      end
    end
  end

  // decision sink
  bit    dec_seen_valid = 1'b0;
  int    dec_ready_pct = 100;
  logic [31:0] dec_seen_data;
  logic [28:0] dec_seen_user;

  function automatic void check_decision(input logic [31:0] data, input logic [28:0] user);
    logic [7:0] tag;
    vector_record_t record;
    bit matched;
    tag = user[7:0];
    record = records[tag];
    check(tag_busy[tag], $sformatf("decision for tag %0d that is not outstanding", tag));
    check(order_queue.size() != 0 && order_queue[0] == tag, $sformatf("decision for tag %0d out of completion order", tag));
    if (order_queue.size() != 0) begin
      void'(order_queue.pop_front());
    end
    matched = 1'b0;
    for (int v = 0; v < versions[record.bundle].size(); v++) begin
      logic [63:0] sum;
      sum = versions[record.bundle][v];
      if ((record.version < 0 || record.version == v)
          && data == decision_symbols(record.y, sum)
          && user[27:8] == decision_metric(record.cap, record.scale, sum)
          && user[28] == decision_cap(record.y, sum)) begin
        matched = 1'b1;
      end
    end
    check(matched, $sformatf("decision for tag %0d (bundle %0d, version %0d) does not match its vector and factors", tag, record.bundle, record.version));
    tag_busy[tag] = 1'b0;
    outstanding--;
    count_decisions++;
    if (user[28]) begin
      count_capped++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (dec_seen_valid && dec_tready) begin
      check_decision(dec_seen_data, dec_seen_user);
    end
    dec_seen_valid = dec_tvalid;
    dec_seen_data = dec_tdata;
    dec_seen_user = dec_tuser;
    dec_tready = $urandom_range(99) < dec_ready_pct;
  end

  // AXI-Stream rule: a valid decision holds until taken
  logic        dec_hold_valid = 1'b0;
  logic [60:0] dec_hold_beat;

  always @(posedge core_clk) begin
    if (dec_hold_valid && dut.core_ports_open) begin
      check(dec_tvalid && {dec_tuser, dec_tdata} == dec_hold_beat, "decision beat changed before dec_tready");
    end
    dec_hold_valid <= dec_tvalid && !dec_tready;
    dec_hold_beat <= {dec_tuser, dec_tdata};
  end

  // Everything outstanding is lost once the core logic is reset.
  always @(posedge core_clk) begin
    if (dut.core_rst) begin
      for (int t = 0; t < 256; t++) begin
        tag_busy[t] = 1'b0;
      end
      for (int b = 0; b < 16; b++) begin
        versions[b].delete();
      end
      order_queue.delete();
      outstanding = 0;
      model_row = 0;
      model_framing = 0;
      count_vectors = 0;
      count_decisions = 0;
      count_capped = 0;
      count_drops = 0;
    end
  end

  task automatic wait_drained(input int limit = 20000);
    int start;
    start = core_cycle;
    while ((outstanding != 0 || vec_queue.size() != 0 || vec_tvalid) && core_cycle - start < limit) begin
      @(negedge core_clk);
    end
    check(outstanding == 0 && vec_queue.size() == 0, $sformatf("%0d decisions still outstanding after %0d cycles", outstanding, limit));
    if (outstanding != 0) begin
      for (int t = 0; t < 256; t++) begin
        if (tag_busy[t] && records[t].accept_cycle > 0) begin
          $display("  outstanding tag %0d bundle %0d dispatched %0d accepted at %0d", t, records[t].bundle, records[t].dispatched, records[t].accept_cycle);
        end
      end
      $display("  vec_count %0d fct_count %0d bundle_valid %04x wv_full %b dr_valid %b queue_count %0d out_valid %b order_queue %0d",
               dut.u_dispatch.vec_count, dut.u_dispatch.fct_count, dut.bundle_valid, dut.wv_full, dut.dr_valid,
               dut.u_egress.queue_count, dut.u_egress.out_valid, order_queue.size());
    end
    repeat (8) @(negedge core_clk);
  endtask

  // AHB-Lite master, driving and sampling at the falling edge
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] CAP = 8'h08;
  localparam logic [7:0] SCALE = 8'h0C;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] VECTORS = 8'h14;
  localparam logic [7:0] DECISIONS = 8'h18;
  localparam logic [7:0] CAPPED = 8'h1C;
  localparam logic [7:0] DROPS = 8'h20;
  localparam logic [7:0] FRAMING = 8'h24;

  logic [31:0] ahb_data;
  logic        ahb_error;
  int          ahb_waits;
  bit          ahb_error_form;
  bit          last_wait_resp;

  task automatic ahb(input bit write, input logic [7:0] addr, input logic [31:0] wdata = '0);
    @(negedge fab_clk);
    while (!hreadyout) begin
      @(negedge fab_clk);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    ahb_waits = 0;
    last_wait_resp = 1'b0;
    while (!hreadyout) begin
      last_wait_resp = hresp;
      ahb_waits++;
      @(negedge fab_clk);
    end
    ahb_data = hrdata;
    ahb_error = hresp;
    ahb_error_form = ahb_error && last_wait_resp;
  endtask

  task automatic ahb_read(input logic [7:0] addr);
    ahb(1'b0, addr);
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] wdata);
    ahb(1'b1, addr, wdata);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what);
    ahb_read(addr);
    check(!ahb_error && ahb_data == value, $sformatf("%s: read 0x%08x (error %0d), expected 0x%08x", what, ahb_data, ahb_error, value));
  endtask

  // Pipelined write then read of one address, so the read must see the write.
  task automatic ahb_write_read(input logic [7:0] addr, input logic [31:0] wdata);
    @(negedge fab_clk);
    while (!hreadyout) begin
      @(negedge fab_clk);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = 1'b1;
    @(negedge fab_clk);
    hwdata = wdata;
    hwrite = 1'b0;
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    ahb_data = hrdata;
    ahb_error = hresp;
  endtask

  task automatic wait_update();
    int start;
    start = fab_cycle;
    do begin
      ahb_read(STATUS);
    end while (ahb_data[1] && fab_cycle - start < 200);
    check(!ahb_data[1], "STATUS.UPDATE_PENDING did not clear");
  endtask

  task automatic check_counters(input string when);
    ahb_read(VECTORS);
    check(!ahb_error && ahb_data == 32'(count_vectors), $sformatf("%s: VECTORS %0d, expected %0d", when, ahb_data, count_vectors));
    ahb_read(DECISIONS);
    check(!ahb_error && ahb_data == 32'(count_decisions), $sformatf("%s: DECISIONS %0d, expected %0d", when, ahb_data, count_decisions));
    ahb_read(CAPPED);
    check(!ahb_error && ahb_data == 32'(count_capped), $sformatf("%s: CAPPED %0d, expected %0d", when, ahb_data, count_capped));
    ahb_read(DROPS);
    check(!ahb_error && ahb_data == 32'(count_drops), $sformatf("%s: DROPS %0d, expected %0d", when, ahb_data, count_drops));
    ahb_read(FRAMING);
    check(!ahb_error && ahb_data == 32'(model_framing), $sformatf("%s: FRAMING %0d, expected %0d", when, ahb_data, model_framing));
  endtask

  task automatic bring_up();
    ahb_write(CTRL, 32'd1);
    wait_update();
  endtask

  // measured cycle counts, printed at the end
  int measured_close = -1;
  int measured_reset_start = -1;
  int measured_reset_hold = -1;
  int measured_open = -1;
  int measured_status_clear = -1;
  int measured_valid_from_beat = -1;
  int measured_valid_from_write = -1;
  int measured_vector_path = -1;
  int measured_fab_hold = -1;

  // Core reset with its edges placed inside a cycle. With measure set, the
  // pulse is long and every step is counted in edges after the edge.
  task automatic core_reset_pulse(input int low_ps, input bit measure);
    int edges;
    @(posedge core_clk);
    #(200);
    core_rst_n = 1'b0;
    #(1);
    check(dut.u_regs.u_fab.core_reset, "CORE_RESET not set at once by core_rst_n");
    if (measure) begin
      edges = 0;
      while (!dut.core_rst) begin
        @(posedge core_clk);
        edges++;
        #(1);
        if (!dut.core_ports_open && measured_close < 0) begin
          measured_close = edges;
          check(!fct_tready && !vec_tready && !dec_tvalid, "ports still open after the core reset closed them");
        end
      end
      measured_reset_start = edges;
    end
    if (low_ps > 0) begin
      #(low_ps - 1);
    end else begin
      repeat (30) @(posedge core_clk);
      #(300);
    end
    core_rst_n = 1'b1;
    #(1);
    check(dut.u_regs.u_fab.core_reset, "CORE_RESET clear in the first fabric cycle after core_rst_n rises");
    edges = 0;
    while (!dut.core_rst && edges < 10) begin
      @(posedge core_clk);
      edges++;
      #(1);
    end
    check(dut.core_rst, "core reset pulse not caught");
    edges = 0;
    while (dut.core_rst) begin
      @(posedge core_clk);
      edges++;
      #(1);
      check(!dut.core_ports_open || !dut.core_rst, "core ports open before the core logic leaves reset");
    end
    if (measure) begin
      measured_reset_hold = edges;
      check(dut.u_regs.u_fab.core_reset, "CORE_RESET clear before the core logic leaves reset");
      edges = 0;
      while (dut.u_regs.u_fab.core_reset) begin
        @(posedge fab_clk);
        edges++;
        #(1);
      end
      measured_status_clear = edges;
    end
  endtask

  // no core port is open while the core logic is in reset
  always @(negedge core_clk) begin
    if (dut.core_rst) begin
      check(!fct_tready && !vec_tready && !dec_tvalid, "a core port open while the core logic is in reset");
    end
  end

  // bundle valid after the last row, and the east engines' last store write
  int          last_row_cycle = -1;
  int          last_write_cycle = -1;
  logic [15:0] valid_before = '0;

  if (NUM_ENGINES > 2) begin : g_east
    always @(negedge core_clk) begin
      if (dut.g_engine[2].u_engine.slice_valid[1] && dut.g_engine[2].u_engine.slice_addr[1][2:0] == 3'd7) begin
        last_write_cycle = core_cycle + 1;
      end
    end
  end

  always @(negedge core_clk) begin
    if (fct_tvalid && fct_tready && fct_tlast) begin
      last_row_cycle = core_cycle + 1;
    end
    if ((dut.bundle_valid & ~valid_before) != 16'd0 && measured_valid_from_beat < 0 && last_row_cycle > 0) begin
      measured_valid_from_beat = core_cycle - last_row_cycle;
      measured_valid_from_write = core_cycle - last_write_cycle;
    end
    valid_before = dut.bundle_valid;
  end

  // vector beat to the engine's waiting register
  int                     vec_beat_cycle = -1;
  logic [NUM_ENGINES-1:0] full_before = '0;

  always @(negedge core_clk) begin
    if (vec_tvalid && vec_tready && vec_beat_cycle < 0) begin
      vec_beat_cycle = core_cycle + 1;
    end
    if ((dut.wv_full & ~full_before) != '0 && vec_beat_cycle > 0 && measured_vector_path < 0) begin
      measured_vector_path = core_cycle - vec_beat_cycle;
    end
    full_before = dut.wv_full;
  end

  // tests
  int phase_start = 0;

  initial begin
    void'($urandom(SEED));

    // both resets at power-up
    repeat (4) @(posedge fab_clk);
    check(hreadyout && !hresp && hrdata == 32'd0, "AHB outputs during the fabric reset");
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    measured_fab_hold = 0;
    while (dut.fab_rst) begin
      @(posedge fab_clk);
      measured_fab_hold++;
      #(1);
    end
    check(dut.fab_ports_open, "fabric port closed after its reset ends");
    wait (!dut.core_rst);
    @(negedge fab_clk);

    // registers
    $display("phase: registers at %0t ps", $time);
    expect_read(ID, 32'h4B534401, "ID");
    expect_read(CTRL, 32'd0, "CTRL reset value");
    expect_read(CAP, 32'd24, "CAP reset value");
    expect_read(SCALE, 32'd0, "SCALE reset value");
    check(ahb_waits == 0, "fabric register read with a wait state");
    ahb_read(STATUS);
    check(!ahb_error && ahb_data[2] == 1'b0 && ahb_data[31:16] == 16'd0 && ahb_data[0] == 1'b1, $sformatf("STATUS after reset 0x%08x", ahb_data));
    check(ahb_waits > 0, "STATUS read without waiting for a snapshot");
    wait_update();
    check(!fct_tready && !vec_tready, "inputs open with CTRL.ENABLE clear");
    ahb_write(CAP, 32'd3);
    expect_read(CAP, 32'd8, "CAP write below 8");
    ahb_write(CAP, 32'd25);
    expect_read(CAP, 32'd24, "CAP write above 24");
    ahb_write(CAP, 32'h8000_000C);
    expect_read(CAP, 32'd24, "CAP write with high bits set");
    ahb_write(CAP, 32'd13);
    expect_read(CAP, 32'd13, "CAP write in range");
    ahb_write(SCALE, 32'hFFFF_FFF5);
    expect_read(SCALE, 32'd5, "SCALE keeps bits 3:0");
    ahb_write(CTRL, 32'hFFFF_FFFE);
    expect_read(CTRL, 32'd0, "CTRL keeps bit 0");
    ahb_write(ID, 32'd0);
    expect_read(ID, 32'h4B534401, "write to ID ignored");
    ahb_write(8'h40, 32'hFFFF_FFFF);
    expect_read(8'h40, 32'd0, "unmapped address");
    check(!ahb_error, "unmapped access answered OKAY");
    ahb_write_read(CAP, 32'd17);
    check(!ahb_error && ahb_data == 32'd17, $sformatf("read right after a write sees it: 0x%08x", ahb_data));
    ahb_write(CAP, 32'd9);
    check(dut.u_regs.u_fab.update_pending, "UPDATE_PENDING right after a write");
    wait_update();
    check(dut.cap == 5'd9 && dut.scale == 4'd5 && !dut.enable, "core copies after the update");
    ahb_write(SCALE, 32'd0);
    ahb_write(CAP, 32'd8);
    bring_up();
    repeat (3) @(negedge core_clk);
    check(fct_tready && vec_tready, "inputs closed after CTRL.ENABLE");

    // all bundles, then vectors with exact versions
    $display("phase: first traffic at %0t ps", $time);
    for (int b = 0; b < 16; b++) begin
      send_bundle(4'(b));
    end
    wait_factors_done();
    repeat (6) @(negedge core_clk);
    ahb_read(STATUS);
    check(ahb_data[31:16] == 16'hFFFF, $sformatf("BUNDLE_VALID after sixteen bundles 0x%04x", ahb_data[31:16]));
    dec_ready_pct = 70;
    for (int v = 0; v < 150; v++) begin
      send_vector(4'($urandom_range(15)), -2);
    end
    wait_drained();
    check_counters("first traffic");
    ahb_read(STATUS);
    check(ahb_data[0] == 1'b1, "STATUS.IDLE after draining");

    // CAP and SCALE travel with each vector
    $display("phase: cap and scale at %0t ps", $time);
    ahb_write(CAP, 32'd20);
    ahb_write(SCALE, 32'd7);
    wait_update();
    phase_start = core_cycle;
    for (int v = 0; v < 20; v++) begin
      send_vector(4'(v % 16), -2);
    end
    wait_drained();
    begin
      bit all_match;
      all_match = 1'b1;
      for (int t = 0; t < 256; t++) begin
        if (records[t].dispatched && records[t].accept_cycle >= phase_start && (records[t].cap != 5'd20 || records[t].scale != 4'd7)) begin
          all_match = 1'b0;
        end
      end
      check(all_match, "vectors after an update carry its CAP and SCALE");
    end

    // framing errors
    $display("phase: framing at %0t ps", $time);
    begin
      int framing_before;
      framing_before = model_framing;
      send_bundle(4'd5, 3);
      send_bundle(4'd6, 0);
      send_bundle(4'd7, 7, -1, 4, 4'd8);
      send_bundle(4'd8, 7, 7);
      send_bundle(4'd9, 7);
      wait_factors_done();
      repeat (6) @(negedge core_clk);
      check(model_framing - framing_before == 5, $sformatf("framing cases counted %0d in the model", model_framing - framing_before));
      ahb_read(FRAMING);
      check(ahb_data == 32'(model_framing), $sformatf("FRAMING %0d, expected %0d", ahb_data, model_framing));
      ahb_read(STATUS);
      check(ahb_data[16+5] == 1'b0 && ahb_data[16+6] == 1'b1 && ahb_data[16+7] == 1'b0 && ahb_data[16+9] == 1'b1,
            $sformatf("BUNDLE_VALID after framing errors 0x%04x", ahb_data[31:16]));
      send_bundle(4'd7);
      send_bundle(4'd8);
      wait_factors_done();

      // a broken rewrite close behind a good bundle leaves it invalid
      for (int gap = 0; gap < 4; gap++) begin
        send_bundle(4'd11);
        if (gap > 0) begin
          wait_factors_done();
          repeat (gap - 1) @(negedge core_clk);
        end
        send_bundle(4'd11, 3);
        wait_factors_done();
        repeat (6) @(negedge core_clk);
        check(dut.bundle_valid[11] == 1'b0, $sformatf("completion of a bundle marked its broken rewrite valid, gap %0d", gap));
      end
      send_bundle(4'd11);
      wait_factors_done();
      repeat (6) @(negedge core_clk);
      ahb_read(STATUS);
      check(ahb_data[31:16] == 16'hFFDF, $sformatf("BUNDLE_VALID after resending 0x%04x", ahb_data[31:16]));
    end

    // a vector for an invalid bundle waits at the head and holds the stream
    $display("phase: invalid bundle at %0t ps", $time);
    send_vector(4'd5, -2);
    send_vector(4'd1, -2);
    repeat (60) @(negedge core_clk);
    check(outstanding == 2 && dut.u_dispatch.vec_count == 2'd2, "vector for an invalid bundle did not wait at the head");
    send_bundle(4'd5);
    wait_drained();

    // rewrite of a bundle in use waits for its searches
    $display("phase: rewrite at %0t ps", $time);
    ahb_write(CAP, 32'd24);
    wait_update();
    for (int v = 0; v < 12; v++) begin
      send_vector(4'd3, versions[3].size() - 1);
    end
    wait (vec_queue.size() == 0 && !vec_tvalid);
    wait (!dut.u_dispatch.holds_vector);
    send_bundle(4'd3);
    begin
      int rewrite_version;
      bit row_waited;
      rewrite_version = versions[3].size();
      repeat (20) @(negedge core_clk);
      row_waited = dut.u_dispatch.fct_count != 2'd0 && dut.u_dispatch.busy[3];
      check(row_waited, "first row of a rewrite did not wait for the bundle's searches");
      for (int v = 0; v < 6; v++) begin
        send_vector(4'd3, rewrite_version);
      end
      for (int v = 0; v < 6; v++) begin
        send_vector(4'd4, -2);
      end
      wait_drained();
    end

    // first row and a vector for one bundle in the same cycle
    $display("phase: same cycle at %0t ps", $time);
    @(negedge core_clk);
    send_bundle(4'd10);
    send_vector(4'd10, versions[10].size());
    wait_drained();

    // long backpressure fills the decision registers and stops the inputs
    $display("phase: backpressure at %0t ps", $time);
    dec_ready_pct = 0;
    ahb_write(CAP, 32'd8);
    wait_update();
    for (int v = 0; v < 120; v++) begin
      send_vector(4'($urandom_range(15)), -1);
    end
    repeat (1500) @(negedge core_clk);
    check(!vec_tready && vec_queue.size() != 0, "vector stream kept flowing under long backpressure");
    dec_ready_pct = 50;
    wait_drained();
    check_counters("after backpressure");

    // random traffic with rewrites and framing errors mixed in
    $display("phase: random traffic at %0t ps", $time);
    dec_ready_pct = 80;
    vec_gap = 30;
    fct_gap = 20;
    for (int round = 0; round < 6; round++) begin
      for (int v = 0; v < 25; v++) begin
        send_vector(4'($urandom_range(15)), -1);
      end
      send_bundle(4'($urandom_range(15)));
      if (round % 2 == 1) begin
        logic [3:0] broken;
        broken = 4'($urandom_range(15));
        send_bundle(broken, $urandom_range(6));
        send_bundle(broken);
      end
      repeat (100) @(negedge core_clk);
    end
    wait_factors_done();
    wait_drained(40000);
    check_counters("after random traffic");
    vec_gap = 0;
    fct_gap = 0;

    // core reset in mid-traffic and mid-bundle
    $display("phase: core reset at %0t ps", $time);
    dec_ready_pct = 60;
    for (int v = 0; v < 40; v++) begin
      send_vector(4'($urandom_range(15)), -1);
    end
    ahb_write(CAP, 32'd11);
    wait_update();
    repeat (150) @(negedge core_clk);
    send_bundle(4'd2);
    wait (fct_queue.size() == 7);
    core_reset_pulse(0, 1'b1);
    check(outstanding == 0, "outstanding vectors kept over a core reset");
    @(negedge core_clk);
    vec_tvalid = 1'b0;
    vec_queue.delete();
    vec_pending_version.delete();
    ahb_read(STATUS);
    check(ahb_data[1] || !dut.enable, "inputs opened before the update after a core reset");
    wait_update();
    ahb_read(STATUS);
    check(ahb_data[31:16] == 16'd0, $sformatf("BUNDLE_VALID after a core reset 0x%04x", ahb_data[31:16]));
    check(dut.cap == 5'd11 && dut.enable, "registers sent again after a core reset");
    wait_factors_done();
    repeat (4) @(negedge core_clk);
    ahb_read(FRAMING);
    check(ahb_data == 32'd1 && model_framing == 1, $sformatf("cut bundle after a core reset: FRAMING %0d, model %0d", ahb_data, model_framing));
    for (int b = 0; b < 16; b++) begin
      send_bundle(4'(b));
    end
    wait_factors_done();
    repeat (6) @(negedge core_clk);
    for (int v = 0; v < 40; v++) begin
      send_vector(4'($urandom_range(15)), -2);
    end
    wait_drained();
    check_counters("after a core reset");

    // AHB during a core reset: counters answer ERROR, STATUS answers OKAY
    $display("phase: AHB in core reset at %0t ps", $time);
    fork
      begin
        core_reset_pulse(0, 1'b0);
      end
      begin
        wait (dut.u_regs.u_fab.core_reset);
        ahb_read(VECTORS);
        check(ahb_error && ahb_error_form, "counter read during a core reset is not a two-cycle ERROR");
        ahb_read(STATUS);
        check(!ahb_error && ahb_waits == 0 && ahb_data[2] && ahb_data[1] && ahb_data[0] == 1'b0 && ahb_data[31:16] == 16'd0, $sformatf("STATUS during a core reset 0x%08x", ahb_data));
        ahb_write(SCALE, 32'd3);
      end
    join
    wait_update();
    check(dut.scale == 4'd3, "write during a core reset reached the core after it");

    // snapshot interrupted by a core reset
    $display("phase: snapshot cut at %0t ps", $time);
    fork
      begin
        ahb_read(DECISIONS);
        check(ahb_error, "counter read cut by a core reset did not answer ERROR");
      end
      begin
        @(negedge fab_clk);
        @(posedge fab_clk);
        #(100);
        core_rst_n = 1'b0;
        #(1500);
        core_rst_n = 1'b1;
      end
    join
    wait (!dut.core_rst);

    // short core reset pulse
    $display("phase: short pulse at %0t ps", $time);
    core_reset_pulse(150, 1'b0);
    wait_update();
    check(dut.enable, "enable after a short core reset");

    // fabric reset while searches run
    $display("phase: fabric reset at %0t ps", $time);
    for (int b = 0; b < 16; b++) begin
      send_bundle(4'(b));
    end
    wait_factors_done();
    repeat (6) @(negedge core_clk);
    ahb_write(CAP, 32'd16);
    wait_update();
    dec_ready_pct = 100;
    phase_start = core_cycle;
    for (int v = 0; v < 30; v++) begin
      send_vector(4'($urandom_range(15)), -2);
    end
    repeat (40) @(negedge core_clk);
    @(posedge fab_clk);
    #(400);
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    @(negedge fab_clk);
    check(hreadyout && !hresp && hrdata == 32'd0, "AHB outputs during a fabric reset");
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = CAP;
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    check(hreadyout && hrdata == 32'd0, "read during a fabric reset");
    #(700);
    fab_rst_n = 1'b1;
    wait (!dut.fab_rst);
    expect_read(CAP, 32'd24, "CAP after a fabric reset");
    ahb_read(STATUS);
    wait_update();
    check(!dut.enable && dut.cap == 5'd24, "reset values sent to the core after a fabric reset");
    check(!vec_tready, "inputs open after a fabric reset");
    bring_up();
    wait_drained();
    begin
      bit kept;
      kept = 1'b1;
      for (int t = 0; t < 256; t++) begin
        if (records[t].dispatched && records[t].accept_cycle >= phase_start && records[t].cap != 5'd16 && records[t].cap != 5'd24) begin
          kept = 1'b0;
        end
      end
      check(kept, "searches kept their CAP over a fabric reset");
    end
    check_counters("after a fabric reset");

    $display("top: core ports close %0d core edges after core_rst_n falls, logic reset from edge %0d",
             measured_close, measured_reset_start);
    $display("top: core reset held until edge %0d after core_rst_n rises, fabric until edge %0d",
             measured_reset_hold, measured_fab_hold);
    $display("top: CORE_RESET set when core_rst_n falls, cleared %0d fabric edges after the core logic leaves reset",
             measured_status_clear);
    $display("top: bundle valid %0d edges after the last row's beat, %0d after the last store write",
             measured_valid_from_beat, measured_valid_from_write);
    $display("top: vector beat to waiting register %0d edges", measured_vector_path);
    check(measured_close == 3 && measured_reset_start == 4, "port close and reset start edges");
    check(measured_reset_hold >= 16, "core reset held at least 16 cycles");
    check(measured_fab_hold >= 16, "fabric reset held at least 16 cycles");
    check(measured_status_clear <= 3, "CORE_RESET timing");
    if (NUM_ENGINES > 2) begin
      check(measured_valid_from_write == 0, "bundle valid not on the last store write");
    end
    check(measured_vector_path == 2, "vector path not two cycles");

    $display("top: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top unit testbench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(400_000_000);
    $display("top: watchdog expired");
    $display("top: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "top unit testbench timed out");
  end

endmodule
