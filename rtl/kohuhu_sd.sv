// Kohuhu-SD sphere detector, top level
module kohuhu_sd #(
  parameter int NUM_ENGINES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         fct_tvalid,
  output logic         fct_tready,
  input  logic [127:0] fct_tdata,
  input  logic [3:0]   fct_tuser,
  input  logic         fct_tlast,

  input  logic         vec_tvalid,
  output logic         vec_tready,
  input  logic [127:0] vec_tdata,
  input  logic [11:0]  vec_tuser,

  output logic         dec_tvalid,
  input  logic         dec_tready,
  output logic [31:0]  dec_tdata,
  output logic [28:0]  dec_tuser,

  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // The east engines get a second broadcast slice, and a bundle turns valid
  // once the slowest of them has written its last row.
  localparam int WRITE_LATENCY = 3;

  // Scan chains are stitched after placement.
  assign scan_out = 32'd0;

  // resets
  logic core_rst;
  logic core_ports_open;
  logic fab_rst;
  logic fab_ports_open;

  sd_reset u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst       (core_rst),
    .ports_open(core_ports_open)
  );

  sd_reset u_fab_reset (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .rst       (fab_rst),
    .ports_open(fab_ports_open)
  );

  // core copies of the registers
  logic       enable;
  logic [4:0] cap;
  logic [3:0] scale;

  // broadcast and waiting vectors
  logic         bc_valid;
  logic [3:0]   bc_bundle;
  logic [2:0]   bc_row;
  logic [127:0] bc_data;

  logic [NUM_ENGINES-1:0] wv_load;
  logic [127:0]           wv_y;
  logic [7:0]             wv_tag;
  logic [3:0]             wv_bundle;
  logic [4:0]             wv_cap;
  logic [3:0]             wv_scale;
  logic [NUM_ENGINES-1:0] wv_full;
  logic [NUM_ENGINES-1:0] ctx_free;

  // decisions
  logic [NUM_ENGINES-1:0]       dr_valid;
  logic [NUM_ENGINES-1:0][31:0] dr_symbols;
  logic [NUM_ENGINES-1:0][19:0] dr_metric;
  logic [NUM_ENGINES-1:0][7:0]  dr_tag;
  logic [NUM_ENGINES-1:0]       dr_cap;
  logic [NUM_ENGINES-1:0]       dr_load;
  logic [NUM_ENGINES-1:0]       dr_take;
  logic [NUM_ENGINES-1:0]       done_valid;
  logic [NUM_ENGINES-1:0][3:0]  done_bundle;
  logic [NUM_ENGINES-1:0]       drop;
  logic [NUM_ENGINES-1:0]       engine_idle;

  // status
  logic [15:0] bundle_valid;
  logic        vector_accepted;
  logic        framing_error;
  logic        holds_vector;
  logic        decision_sent;
  logic        decision_capped;
  logic        holds_decision;
  logic        idle;

  sd_dispatch #(
    .NUM_ENGINES  (NUM_ENGINES),
    .WRITE_LATENCY(WRITE_LATENCY)
  ) u_dispatch (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .ports_open     (core_ports_open),
    .enable         (enable),
    .cap            (cap),
    .scale          (scale),
    .fct_tvalid     (fct_tvalid),
    .fct_tready     (fct_tready),
    .fct_tdata      (fct_tdata),
    .fct_tuser      (fct_tuser),
    .fct_tlast      (fct_tlast),
    .vec_tvalid     (vec_tvalid),
    .vec_tready     (vec_tready),
    .vec_tdata      (vec_tdata),
    .vec_tuser      (vec_tuser),
    .bc_valid       (bc_valid),
    .bc_bundle      (bc_bundle),
    .bc_row         (bc_row),
    .bc_data        (bc_data),
    .wv_load        (wv_load),
    .wv_y           (wv_y),
    .wv_tag         (wv_tag),
    .wv_bundle      (wv_bundle),
    .wv_cap         (wv_cap),
    .wv_scale       (wv_scale),
    .wv_full        (wv_full),
    .ctx_free       (ctx_free),
    .done_valid     (done_valid),
    .done_bundle    (done_bundle),
    .bundle_valid   (bundle_valid),
    .vector_accepted(vector_accepted),
    .framing_error  (framing_error),
    .holds_vector   (holds_vector)
  );

  for (genvar i = 0; i < NUM_ENGINES; i++) begin : g_engine
    sd_engine #(
      .BROADCAST_STAGES(i >= 2 ? 2 : 1)
    ) u_engine (
      .clk        (core_clk),
      .rst        (core_rst),
      .test_mode  (test_mode),
      .bc_valid   (bc_valid),
      .bc_bundle  (bc_bundle),
      .bc_row     (bc_row),
      .bc_data    (bc_data),
      .wv_load    (wv_load[i]),
      .wv_y       (wv_y),
      .wv_tag     (wv_tag),
      .wv_bundle  (wv_bundle),
      .wv_cap     (wv_cap),
      .wv_scale   (wv_scale),
      .wv_full    (wv_full[i]),
      .ctx_free   (ctx_free[i]),
      .dr_valid   (dr_valid[i]),
      .dr_symbols (dr_symbols[i]),
      .dr_metric  (dr_metric[i]),
      .dr_tag     (dr_tag[i]),
      .dr_cap     (dr_cap[i]),
      .dr_load    (dr_load[i]),
      .dr_take    (dr_take[i]),
      .done_valid (done_valid[i]),
      .done_bundle(done_bundle[i]),
      .drop       (drop[i]),
      .idle       (engine_idle[i])
    );
  end

  sd_egress #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_egress (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .ports_open     (core_ports_open),
    .dr_valid       (dr_valid),
    .dr_symbols     (dr_symbols),
    .dr_metric      (dr_metric),
    .dr_tag         (dr_tag),
    .dr_cap         (dr_cap),
    .dr_load        (dr_load),
    .dr_take        (dr_take),
    .dec_tvalid     (dec_tvalid),
    .dec_tready     (dec_tready),
    .dec_tdata      (dec_tdata),
    .dec_tuser      (dec_tuser),
    .decision_sent  (decision_sent),
    .decision_capped(decision_capped),
    .holds_decision (holds_decision)
  );

  assign idle = &engine_idle && !holds_vector && !holds_decision;

  sd_regs #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_regs (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .fab_rst        (fab_rst),
    .fab_ports_open (fab_ports_open),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_rst       (core_rst),
    .core_ports_open(core_ports_open),
    .test_mode      (test_mode),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hwdata         (hwdata),
    .hready         (hready),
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

endmodule
