// Register block: the fabric-side AHB slave, the core-side copies and
// counters, and the synchronizers between them
module sd_regs #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   fab_clk,
  input  logic                   fab_rst_n,
  input  logic                   fab_rst,
  input  logic                   fab_ports_open,
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   core_rst,
  input  logic                   core_ports_open,
  input  logic                   test_mode,

  input  logic                   hsel,
  input  logic [7:0]             haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  output logic                   enable,
  output logic [4:0]             cap,
  output logic [3:0]             scale,

  input  logic                   vector_accepted,
  input  logic                   decision_sent,
  input  logic                   decision_capped,
  input  logic [NUM_ENGINES-1:0] drop,
  input  logic                   framing_error,
  input  logic                   idle,
  input  logic [15:0]            bundle_valid
);

  logic         config_request;
  logic         config_request_core;
  logic         config_ack;
  logic         config_ack_fabric;
  logic [9:0]   config_word;
  logic         snapshot_request;
  logic         snapshot_request_core;
  logic         snapshot_ack;
  logic         snapshot_ack_fabric;
  logic [176:0] snapshot;
  logic         core_open_fabric;

  sd_regs_fab u_fab (
    .clk             (fab_clk),
    .rst             (fab_rst),
    .ports_open      (fab_ports_open),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .core_reset      (!core_open_fabric),
    .config_request  (config_request),
    .config_ack      (config_ack_fabric),
    .config_word     (config_word),
    .snapshot_request(snapshot_request),
    .snapshot_ack    (snapshot_ack_fabric),
    .snapshot        (snapshot)
  );

  sd_regs_core #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_core (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_mode       (test_mode),
    .config_request  (config_request_core),
    .config_ack      (config_ack),
    .config_word     (config_word),
    .enable          (enable),
    .cap             (cap),
    .scale           (scale),
    .snapshot_request(snapshot_request_core),
    .snapshot_ack    (snapshot_ack),
    .snapshot        (snapshot),
    .vector_accepted (vector_accepted),
    .decision_sent   (decision_sent),
    .decision_capped (decision_capped),
    .drop            (drop),
    .framing_error   (framing_error),
    .idle            (idle),
    .bundle_valid    (bundle_valid)
  );

  // fabric to core
  sd_sync u_sync_config_request (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (config_request),
    .q    (config_request_core)
  );

  sd_sync u_sync_snapshot_request (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (snapshot_request),
    .q    (snapshot_request_core)
  );

  // core to fabric
  sd_sync u_sync_config_ack (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (config_ack),
    .q    (config_ack_fabric)
  );

  sd_sync u_sync_snapshot_ack (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (snapshot_ack),
    .q    (snapshot_ack_fabric)
  );

  // The core reset pin clears this synchronizer directly, so CORE_RESET is
  // set as soon as core_rst_n falls, also for a pulse shorter than a clock.
  // Its input is low by then, so the release cannot go metastable. The input
  // is the core's port gate, which opens on the edge that ends the core
  // reset, so the bit clears two fabric edges after the core leaves reset.
  sd_sync u_sync_core_reset (
    .clk  (fab_clk),
    .rst_n(core_rst_n),
    .d    (core_ports_open),
    .q    (core_open_fabric)
  );

endmodule
