// Reset testbench: no unknown control output after power-up, core and fabric resets
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 0.87;
  localparam real FAB_PERIOD = 2.5;
  localparam real FAB_PHASE = 0.314;
  localparam real DRIVE_DELAY = 0.1;

  // edges from the interface's reset table
  localparam int CLOSE_EDGE = 3;
  localparam int RELEASE_EDGES = 20;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_VECTORS = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h4B534401;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n;
  logic         fab_rst_n;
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
  logic         dec_tready = 1'b1;
  logic [31:0]  dec_tdata;
  logic [28:0]  dec_tuser;
  logic         hsel = 1'b0;
  logic [7:0]   haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic [31:0]  scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(FAB_PHASE);
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // one slave on the bus
  assign hready = hreadyout;

  kohuhu_sd dut (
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
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (32'd0),
    .scan_out  (scan_out)
  );

  // results
  int checks = 0;
  int failures = 0;
  int decisions = 0;
  int core_window_checks = 0;
  int fab_window_checks = 0;

  function automatic void expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20)
        $display("FAIL at %0.3f ns: %s", $realtime, what);
    end
  endfunction

  // edge counts and reset windows
  // Each window runs from the third edge after the fall to the 20th edge
  // after the rise, in the domain's own edges. A monitor samples at a rising
  // edge, so it sees the outputs as the edge before left them.
  int core_edges = 0;
  int fab_edges = 0;
  int core_fall = -1;
  int core_rise = -1;
  int fab_fall = -1;
  int fab_rise = -1;
  bit core_armed = 1'b0;
  bit fab_armed = 1'b0;

  always @(negedge core_rst_n) begin
    core_fall = core_edges;
    core_rise = -1;
  end
  always @(posedge core_rst_n) core_rise = core_edges;
  always @(negedge fab_rst_n) begin
    fab_fall = fab_edges;
    fab_rise = -1;
  end
  always @(posedge fab_rst_n) fab_rise = fab_edges;

  function automatic bit in_window(input int edge_index, input int fall, input int rise);
    return fall >= 0 && edge_index >= fall + CLOSE_EDGE && (rise < 0 || edge_index < rise + RELEASE_EDGES);
  endfunction

  // core outputs
  always @(posedge core_clk) begin
    if (core_fall >= 0 && core_edges >= core_fall + CLOSE_EDGE)
      core_armed = 1'b1;
    if (core_armed) begin
      expect_true(!$isunknown({fct_tready, vec_tready, dec_tvalid}),
                  $sformatf("fct_tready %b vec_tready %b dec_tvalid %b after core edge %0d",
                            fct_tready, vec_tready, dec_tvalid, core_edges));
      if (in_window(core_edges, core_fall, core_rise)) begin
        core_window_checks++;
        expect_true({fct_tready, vec_tready, dec_tvalid} === 3'b000,
                    $sformatf("core ports open in reset: fct_tready %b vec_tready %b dec_tvalid %b, edge %0d after the fall",
                              fct_tready, vec_tready, dec_tvalid, core_edges - core_fall));
      end
      if (dec_tvalid === 1'b1) begin
        expect_true(!$isunknown({dec_tdata, dec_tuser}),
                    $sformatf("dec_tdata %h dec_tuser %h with dec_tvalid", dec_tdata, dec_tuser));
        if (dec_tready === 1'b1)
          decisions++;
      end
    end
    core_edges++;
  end

  // fabric outputs
  always @(posedge fab_clk) begin
    if (fab_fall >= 0 && fab_edges >= fab_fall + CLOSE_EDGE)
      fab_armed = 1'b1;
    if (fab_armed) begin
      expect_true(!$isunknown({hreadyout, hresp}),
                  $sformatf("hreadyout %b hresp %b after fabric edge %0d", hreadyout, hresp, fab_edges));
      if (in_window(fab_edges, fab_fall, fab_rise)) begin
        fab_window_checks++;
        expect_true(hreadyout === 1'b1 && hresp === 1'b0 && hrdata === 32'd0,
                    $sformatf("fabric reset: hreadyout %b hresp %b hrdata %h, edge %0d after the fall",
                              hreadyout, hresp, hrdata, fab_edges - fab_fall));
      end
    end
    fab_edges++;
  end

  // AHB
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    int waits;
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do
      @(posedge fab_clk);
    while (hready !== 1'b1);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : '0;
    waits = 0;
    forever begin
      @(posedge fab_clk);
      if (hreadyout === 1'b1)
        break;
      expect_true(hreadyout === 1'b0, $sformatf("hreadyout %b in a data phase at 0x%h", hreadyout, address));
      waits++;
      if (waits > 200) begin
        expect_true(1'b0, $sformatf("no end to the data phase at 0x%h", address));
        break;
      end
    end
    read_data = hrdata;
    response = hresp;
    if (!write)
      expect_true(!$isunknown(hrdata), $sformatf("hrdata %h at the end of a read of 0x%h", hrdata, address));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    logic response;
    transfer(1'b0, address, '0, data, response);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic response;
    transfer(1'b1, address, data, unused, response);
    expect_true(response === 1'b0, $sformatf("write of 0x%h answered %b", address, response));
  endtask

  // streams
  logic [127:0] factors [0:127];
  logic [139:0] vectors [0:255];

  task automatic send_bundle(input int bundle);
    for (int row = 0; row < 8; row++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      fct_tvalid = 1'b1;
      fct_tdata = factors[bundle * 8 + row];
      fct_tuser = bundle[3:0];
      fct_tlast = row == 7;
      do
        @(posedge core_clk);
      while (fct_tready !== 1'b1);
      #(DRIVE_DELAY);
      fct_tvalid = 1'b0;
    end
  endtask

  task automatic search(input int index);
    int previous;
    int bundle;
    bundle = vectors[index][139:136];
    for (int cycle = 0; cycle < 400 && fct_tready !== 1'b1; cycle++)
      @(posedge core_clk);
    expect_true(fct_tready === 1'b1, "fct_tready not high within 400 core cycles");
    send_bundle(bundle);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    vec_tvalid = 1'b1;
    vec_tdata = vectors[index][127:0];
    vec_tuser = vectors[index][139:128];
    do
      @(posedge core_clk);
    while (vec_tready !== 1'b1);
    #(DRIVE_DELAY);
    vec_tvalid = 1'b0;
    previous = decisions;
    for (int cycle = 0; cycle < 4000 && decisions == previous; cycle++)
      @(posedge core_clk);
    expect_true(decisions > previous, $sformatf("no decision for vector %0d", index));
  endtask

  initial begin
    string case_folder;
    logic [31:0] data;

    if (!$value$plusargs("cases=%s", case_folder))
      $fatal(1, "reset check: +cases= is needed");
    for (int line = 0; line < 128; line++)
      factors[line] = 'x;
    for (int line = 0; line < 256; line++)
      vectors[line] = 'x;
    $readmemh({case_folder, "/factors.hex"}, factors);
    $readmemh({case_folder, "/vectors.hex"}, vectors);
    if ($isunknown(vectors[0]) || $isunknown(vectors[1]))
      $fatal(1, "reset check: no vectors in %s", case_folder);

    // power-up: both resets fall from X
    #1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (10) @(posedge fab_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (RELEASE_EDGES + 4) @(posedge fab_clk);
    read(ADDR_ID, data);
    expect_true(data === ID_VALUE, $sformatf("ID reads %h", data));
    write(ADDR_CTRL, 32'd1);
    read(ADDR_STATUS, data);
    search(0);
    $display("power-up: %0d checks, %0d failures", checks, failures);

    // core reset alone, shorter than a core cycle
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    #(CORE_PERIOD / 2);
    core_rst_n = 1'b1;
    read(ADDR_STATUS, data);
    read(ADDR_VECTORS, data);
    repeat (RELEASE_EDGES + 4) @(posedge core_clk);
    search(1);
    $display("core reset: %0d checks, %0d failures", checks, failures);

    // fabric reset alone
    @(posedge fab_clk);
    #(DRIVE_DELAY);
    fab_rst_n = 1'b0;
    repeat (3) @(posedge fab_clk);
    #(DRIVE_DELAY);
    fab_rst_n = 1'b1;
    repeat (RELEASE_EDGES + 2) @(posedge fab_clk);
    read(ADDR_ID, data);
    write(ADDR_CTRL, 32'd1);
    read(ADDR_STATUS, data);
    search(2);
    $display("fabric reset: %0d checks, %0d failures", checks, failures);

    $display("reset check: %0d checks, %0d failures, %0d decisions, %0d core and %0d fabric edges in reset",
             checks, failures, decisions, core_window_checks, fab_window_checks);
    if (failures != 0)
      $error("reset check: %0d failures", failures);
    $finish;
  end

endmodule
