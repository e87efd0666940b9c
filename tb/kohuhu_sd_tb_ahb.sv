// AHB-Lite master for the register tests
`timescale 1ns/1ps

module kohuhu_sd_tb_ahb (
  input  logic        clk,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Inputs change a little after the edge, never at it, so that no
  // simulator can let the slave see them at the edge that they follow.
  localparam real DRIVE_DELAY = 0.1;

  // One slave on the bus, so the bus ready is its own.
  assign hready = hreadyout;

  logic        busy;
  logic        sampled_ready;
  logic        sampled_resp;
  logic [31:0] sampled_data;

  initial begin
    busy = 1'b0;
    hsel = 1'b0;
    haddr = 8'h00;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = 32'h0;
    sampled_ready = 1'b0;
    sampled_resp = 1'b0;
    sampled_data = 32'h0;
  end

  // Outputs are taken half a cycle before the edge that uses them, so the
  // sample never races the slave's own update at that edge.
  always @(negedge clk) begin
    sampled_ready <= hreadyout;
    sampled_resp <= hresp;
    sampled_data <= hrdata;
  end

  // One transfer. With at_once set, called at an edge, the address phase
  // is driven in this cycle, otherwise in the next one.
  // Waits counts the data-phase cycles with hreadyout low. A two-cycle
  // ERROR response is required whenever hresp is seen high.
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          input bit at_once, output logic [31:0] read_data, output bit error,
                          output int waits, output bit protocol_ok);
    bit resp_before;
    bit ready_before;

    if (busy) begin
      $display("BENCH FAIL AHB transfer started while another was in progress");
      $finish;
    end
    busy = 1'b1;
    protocol_ok = 1'b1;

    if (!at_once)
      @(posedge clk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;

    @(posedge clk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;

    waits = 0;
    resp_before = 1'b0;
    ready_before = 1'b1;
    forever begin
      @(posedge clk);
      if (sampled_ready === 1'b1)
        break;
      if (sampled_ready !== 1'b0 || sampled_resp === 1'bx)
        protocol_ok = 1'b0;
      resp_before = sampled_resp;
      ready_before = sampled_ready;
      waits++;
      if (waits > 200) begin
        protocol_ok = 1'b0;
        break;
      end
    end

    read_data = sampled_data;
    error = (sampled_resp === 1'b1);
    if (sampled_resp !== 1'b0 && sampled_resp !== 1'b1)
      protocol_ok = 1'b0;
    if (error && !(waits >= 1 && resp_before === 1'b1 && ready_before === 1'b0))
      protocol_ok = 1'b0;
    if (!error && waits >= 1 && resp_before === 1'b1)
      protocol_ok = 1'b0;

    busy = 1'b0;
  endtask

  // Back-to-back reads of one address, one address phase every cycle, as
  // fabric registers answer without wait states.
  task automatic read_stream(input logic [7:0] address, input int count, input bit at_once,
                             output logic [31:0] values [0:63], output bit protocol_ok);
    if (busy) begin
      $display("BENCH FAIL AHB transfer started while another was in progress");
      $finish;
    end
    busy = 1'b1;
    protocol_ok = 1'b1;
    if (!at_once)
      @(posedge clk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = 1'b0;
    for (int i = 0; i <= count; i++) begin
      @(posedge clk);
      if (sampled_ready !== 1'b1 || sampled_resp !== 1'b0)
        protocol_ok = 1'b0;
      if (i > 0)
        values[i-1] = sampled_data;
      if (i == count - 1) begin
        #(DRIVE_DELAY);
        hsel = 1'b0;
        htrans = IDLE;
      end
    end
    busy = 1'b0;
  endtask

endmodule
