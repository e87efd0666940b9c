// Factor rows of sixteen bundles, written by the broadcast and read by the loop.
// The broadcast passes BROADCAST_STAGES register slices, each clocked through a
// gate that its input valid opens, so rows keep arriving while the loop is
// stopped. With bc_valid high in cycle T the row is on the write port in cycle
// T + BROADCAST_STAGES and is returned by any read issued from cycle
// T + BROADCAST_STAGES + 1 on.
module sd_factor_store #(
  parameter int BROADCAST_STAGES = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         bc_valid,
  input  logic [3:0]   bc_bundle,
  input  logic [2:0]   bc_row,
  input  logic [127:0] bc_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic         slice_valid [BROADCAST_STAGES+1];
  logic [6:0]   slice_addr [BROADCAST_STAGES+1];
  logic [127:0] slice_data [BROADCAST_STAGES+1];

  assign slice_valid[0] = bc_valid;
  assign slice_addr[0] = {bc_bundle, bc_row};
  assign slice_data[0] = bc_data;

  for (genvar stage = 1; stage <= BROADCAST_STAGES; stage++) begin : g_slice
    logic gclk;

    sd_clock_gate u_gate (
      .clk(clk),
      .enable(slice_valid[stage-1] | rst),
      .test_mode(test_mode),
      .gclk(gclk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        slice_valid[stage] <= 1'b0;
      end else begin
        slice_valid[stage] <= slice_valid[stage-1];
      end
    end

    always_ff @(posedge gclk) begin
      slice_addr[stage] <= slice_addr[stage-1];
      slice_data[stage] <= slice_data[stage-1];
    end
  end

  // columns 0 to 3 low, 4 to 7 high
  sd_sram_128x64 u_sram_lo (
    .clk(clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data[63:0]),
    .wr_en(slice_valid[BROADCAST_STAGES]),
    .wr_addr(slice_addr[BROADCAST_STAGES]),
    .wr_data(slice_data[BROADCAST_STAGES][63:0]),
    .wr_mask({64{1'b1}})
  );

  sd_sram_128x64 u_sram_hi (
    .clk(clk),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data[127:64]),
    .wr_en(slice_valid[BROADCAST_STAGES]),
    .wr_addr(slice_addr[BROADCAST_STAGES]),
    .wr_data(slice_data[BROADCAST_STAGES][127:64]),
    .wr_mask({64{1'b1}})
  );

endmodule
