// Fabric side of the registers. The AHB-Lite slave answers CTRL, CAP and
// SCALE with no wait state and sends every change, and the values after a
// reset of either domain, to the core as one word by a four-phase handshake.
// Reads of STATUS and the counters wait for a snapshot of the core state,
// taken by a second handshake.
module sd_regs_fab (
  input  logic         clk,
  input  logic         rst,
  input  logic         ports_open,

  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         core_reset,

  output logic         config_request,
  input  logic         config_ack,
  output logic [9:0]   config_word,

  output logic         snapshot_request,
  input  logic         snapshot_ack,
  input  logic [176:0] snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h4B534401;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_CAP = 6'h02;
  localparam logic [5:0] ADDR_SCALE = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h04;
  localparam logic [5:0] ADDR_VECTORS = 6'h05;
  localparam logic [5:0] ADDR_DECISIONS = 6'h06;
  localparam logic [5:0] ADDR_CAPPED = 6'h07;
  localparam logic [5:0] ADDR_DROPS = 6'h08;
  localparam logic [5:0] ADDR_FRAMING = 6'h09;

  // registers
  logic       enable;
  logic [4:0] cap;
  logic [3:0] scale;
  logic       enable_next;
  logic [4:0] cap_next;
  logic [3:0] scale_next;

  // transfer in data phase
  logic       write_phase;
  logic [5:0] write_addr;
  logic       snapshot_wait;
  logic [5:0] read_addr;
  logic       error_second;

  // address phase
  logic       transfer;
  logic [5:0] addr;
  logic       core_read;
  logic       write_data;
  logic       write_config;

  assign transfer = hsel && htrans[1] && hready && ports_open;
  assign addr = haddr[7:2];
  assign core_read = addr >= ADDR_STATUS && addr <= ADDR_FRAMING;
  assign write_data = write_phase && ports_open;
  assign write_config = write_data && (write_addr == ADDR_CTRL || write_addr == ADDR_CAP || write_addr == ADDR_SCALE);

  // register writes, with the CAP clamp on the whole word
  always_comb begin
    enable_next = enable;
    cap_next = cap;
    scale_next = scale;
    if (write_data && write_addr == ADDR_CTRL) begin
      enable_next = hwdata[0];
    end
    if (write_data && write_addr == ADDR_CAP) begin
      if (hwdata < 32'd8) begin
        cap_next = 5'd8;
      end else if (hwdata > 32'd24) begin
        cap_next = 5'd24;
      end else begin
        cap_next = hwdata[4:0];
      end
    end
    if (write_data && write_addr == ADDR_SCALE) begin
      scale_next = hwdata[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      cap <= 5'd24;
      scale <= 4'd0;
    end else begin
      enable <= enable_next;
      cap <= cap_next;
      scale <= scale_next;
    end
  end

  // configuration handshake
  logic config_pending;
  logic config_start;

  assign config_start = config_pending && !config_request && !config_ack && !core_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
      config_word <= '0;
    end else begin
      if (config_start) begin
        config_pending <= 1'b0;
      end else if (write_config || core_reset) begin
        config_pending <= 1'b1;
      end
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack) begin
        config_request <= 1'b0;
      end
      if (config_start) begin
        config_word <= {enable_next, cap_next, scale_next};
      end
    end
  end

  // status and read data
  logic [31:0] status_fabric;
  logic [31:0] fabric_data;
  logic [31:0] snapshot_data;
  logic        update_pending;

  assign update_pending = config_pending || config_request;
  assign status_fabric = {29'd0, core_reset, update_pending, 1'b0};

  always_comb begin
    case (addr)
      ADDR_ID: fabric_data = ID_VALUE;
      ADDR_CTRL: fabric_data = {31'd0, enable_next};
      ADDR_CAP: fabric_data = {27'd0, cap_next};
      ADDR_SCALE: fabric_data = {28'd0, scale_next};
      ADDR_STATUS: fabric_data = status_fabric;
      default: fabric_data = 32'd0;
    endcase
  end

  // Snapshot layout: idle, bundle valid, then the five counters from
  // VECTORS to FRAMING.
  always_comb begin
    case (read_addr)
      ADDR_STATUS: snapshot_data = {snapshot[175:160], 15'd0, snapshot[176]} | status_fabric;
      ADDR_VECTORS: snapshot_data = snapshot[31:0];
      ADDR_DECISIONS: snapshot_data = snapshot[63:32];
      ADDR_CAPPED: snapshot_data = snapshot[95:64];
      ADDR_DROPS: snapshot_data = snapshot[127:96];
      default: snapshot_data = snapshot[159:128];
    endcase
  end

  // transfer control
  logic        ready;
  logic        response;
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= 1'b0;
      write_addr <= '0;
      snapshot_wait <= 1'b0;
      snapshot_request <= 1'b0;
      read_addr <= '0;
      error_second <= 1'b0;
      ready <= 1'b1;
      response <= 1'b0;
      read_data <= '0;
    end else begin
      write_phase <= transfer && hwrite;
      if (transfer) begin
        write_addr <= addr;
      end
      error_second <= 1'b0;
      response <= 1'b0;

      if (error_second) begin
        ready <= 1'b1;
        response <= 1'b1;
      end else if (snapshot_wait) begin
        if (core_reset) begin
          snapshot_wait <= 1'b0;
          snapshot_request <= 1'b0;
          if (read_addr == ADDR_STATUS) begin
            read_data <= status_fabric;
            ready <= 1'b1;
          end else begin
            response <= 1'b1;
            error_second <= 1'b1;
          end
        end else if (snapshot_request && snapshot_ack) begin
          snapshot_wait <= 1'b0;
          snapshot_request <= 1'b0;
          read_data <= snapshot_data;
          ready <= 1'b1;
        end else if (!snapshot_request && !snapshot_ack) begin
          snapshot_request <= 1'b1;
        end
      end else if (transfer && !hwrite && core_read && !(core_reset && addr == ADDR_STATUS)) begin
        read_data <= '0;
        ready <= 1'b0;
        if (core_reset) begin
          response <= 1'b1;
          error_second <= 1'b1;
        end else begin
          snapshot_wait <= 1'b1;
          read_addr <= addr;
          snapshot_request <= !snapshot_ack;
        end
      end else if (transfer && !hwrite) begin
        read_data <= fabric_data;
      end else begin
        read_data <= '0;
      end
    end
  end

  // While the domain's reset closes the port, every transfer completes at
  // once with OKAY and reads 0.
  assign hreadyout = ready || !ports_open;
  assign hresp = response && ports_open;
  assign hrdata = ports_open ? read_data : 32'd0;

endmodule
