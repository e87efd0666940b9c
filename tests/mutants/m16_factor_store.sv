// Mutant 16 against the east engines' factor store, at the store's ports and
// at the pins of its two register files
module m16_factor_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         bc_valid,
  input  logic [3:0]   bc_bundle,
  input  logic [2:0]   bc_row,
  input  logic [127:0] bc_data,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  input  logic [63:0]  lo_rdata,
  input  logic [63:0]  hi_rdata
);

  // pins of one copy
  typedef struct packed {
    logic        ren;
    logic [6:0]  raddr;
    logic        wen;
    logic [6:0]  waddr;
    logic [63:0] wdata;
    logic [63:0] wmask;
  } pins_t;

  pins_t        gold_lo, gold_hi, mutant_lo, mutant_hi;
  logic         gold_rclk_lo, gold_wclk_lo, gold_rclk_hi, gold_wclk_hi;
  logic         mutant_rclk_lo, mutant_wclk_lo, mutant_rclk_hi, mutant_wclk_hi;
  logic [127:0] gold_rd_data, mutant_rd_data;

  factor_store_gold u_gold (
    .clk(clk), .rst(rst), .test_mode(test_mode), .bc_valid(bc_valid), .bc_bundle(bc_bundle),
    .bc_row(bc_row), .bc_data(bc_data), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(gold_rd_data),
    .\u_sram_lo.u_macro:rclk (gold_rclk_lo), .\u_sram_lo.u_macro:ren_in (gold_lo.ren),
    .\u_sram_lo.u_macro:raddr_in (gold_lo.raddr), .\u_sram_lo.u_macro:rdata_out (lo_rdata),
    .\u_sram_lo.u_macro:wclk (gold_wclk_lo), .\u_sram_lo.u_macro:wen_in (gold_lo.wen),
    .\u_sram_lo.u_macro:waddr_in (gold_lo.waddr), .\u_sram_lo.u_macro:wdata_in (gold_lo.wdata),
    .\u_sram_lo.u_macro:wmask_in (gold_lo.wmask),
    .\u_sram_hi.u_macro:rclk (gold_rclk_hi), .\u_sram_hi.u_macro:ren_in (gold_hi.ren),
    .\u_sram_hi.u_macro:raddr_in (gold_hi.raddr), .\u_sram_hi.u_macro:rdata_out (hi_rdata),
    .\u_sram_hi.u_macro:wclk (gold_wclk_hi), .\u_sram_hi.u_macro:wen_in (gold_hi.wen),
    .\u_sram_hi.u_macro:waddr_in (gold_hi.waddr), .\u_sram_hi.u_macro:wdata_in (gold_hi.wdata),
    .\u_sram_hi.u_macro:wmask_in (gold_hi.wmask)
  );

  factor_store_mutant u_mutant (
    .clk(clk), .rst(rst), .test_mode(test_mode), .bc_valid(bc_valid), .bc_bundle(bc_bundle),
    .bc_row(bc_row), .bc_data(bc_data), .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(mutant_rd_data),
    .\u_sram_lo.u_macro:rclk (mutant_rclk_lo), .\u_sram_lo.u_macro:ren_in (mutant_lo.ren),
    .\u_sram_lo.u_macro:raddr_in (mutant_lo.raddr), .\u_sram_lo.u_macro:rdata_out (lo_rdata),
    .\u_sram_lo.u_macro:wclk (mutant_wclk_lo), .\u_sram_lo.u_macro:wen_in (mutant_lo.wen),
    .\u_sram_lo.u_macro:waddr_in (mutant_lo.waddr), .\u_sram_lo.u_macro:wdata_in (mutant_lo.wdata),
    .\u_sram_lo.u_macro:wmask_in (mutant_lo.wmask),
    .\u_sram_hi.u_macro:rclk (mutant_rclk_hi), .\u_sram_hi.u_macro:ren_in (mutant_hi.ren),
    .\u_sram_hi.u_macro:raddr_in (mutant_hi.raddr), .\u_sram_hi.u_macro:rdata_out (hi_rdata),
    .\u_sram_hi.u_macro:wclk (mutant_wclk_hi), .\u_sram_hi.u_macro:wen_in (mutant_hi.wen),
    .\u_sram_hi.u_macro:waddr_in (mutant_hi.waddr), .\u_sram_hi.u_macro:wdata_in (mutant_hi.wdata),
    .\u_sram_hi.u_macro:wmask_in (mutant_hi.wmask)
  );

  // Inputs change only with a rising clock edge, as they come from flops
  // on the same clock.
  always @($global_clock) begin
    if (!$rose(clk)) begin
      assume ($stable(rst));
      assume ($stable(test_mode));
      assume ($stable(bc_valid));
      assume ($stable(bc_bundle));
      assume ($stable(bc_row));
      assume ($stable(bc_data));
      assume ($stable(rd_en));
      assume ($stable(rd_addr));
      assume ($stable(lo_rdata));
      assume ($stable(hi_rdata));
    end
  end

  // start from reset: clock low, reset over the first two rising edges
  logic [1:0] edges = 2'd0;

  always @(posedge clk)
    if (edges != 2'd3)
      edges <= edges + 2'd1;

  initial assume (!clk);

  always @* begin
    if (edges < 2'd2)
      assume (rst);
  end

  // The read data is shared, since a register file whose pins agree on
  // every enabled access returns the same words. Write address, data and
  // mask count only while the write is enabled.
  always @* begin
    if (edges == 2'd3) begin
      assert (gold_rclk_lo == mutant_rclk_lo && gold_wclk_lo == mutant_wclk_lo);
      assert (gold_rclk_hi == mutant_rclk_hi && gold_wclk_hi == mutant_wclk_hi);
      assert (gold_lo.ren == mutant_lo.ren && gold_lo.raddr == mutant_lo.raddr);
      assert (gold_hi.ren == mutant_hi.ren && gold_hi.raddr == mutant_hi.raddr);
      assert (gold_lo.wen == mutant_lo.wen && gold_hi.wen == mutant_hi.wen);
      if (gold_lo.wen)
        assert (gold_lo.waddr == mutant_lo.waddr && gold_lo.wdata == mutant_lo.wdata && gold_lo.wmask == mutant_lo.wmask);
      if (gold_hi.wen)
        assert (gold_hi.waddr == mutant_hi.waddr && gold_hi.wdata == mutant_hi.wdata && gold_hi.wmask == mutant_hi.wmask);
      assert (gold_rd_data == mutant_rd_data);
    end
  end

endmodule
