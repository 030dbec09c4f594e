// AHB-Lite register slave with the configuration hand-over into clk_core.
// Transfers complete with zero wait states and an OKAY response once the slave is out of reset. A write to CTRL or EGRESS_OFFSET
// loads a shadow copy one hclk cycle before a four-phase request, and the core side copies the
// shadow when it sees the request, so the shadow is stable whenever it is sampled. The core side
// also copies the shadow throughout its own reset and holds its acknowledge high meanwhile, which
// blocks new loads, so after rst_n it leaves reset with the configuration last written.
module ahb_regs (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        clk_core,
  input  logic        core_arst_n,
  input  logic        core_rst_n,
  output logic        gate_enable,
  output logic [11:0] egress_offset,

  input  logic [3:0]  chan_idle,
  input  logic        clk_enable,
  input  logic [3:0]  underrun_pause
);

  localparam logic [31:0] ID_VALUE = 32'h7D1E_0001;
  localparam logic [11:0] OFFSET_RESET = 12'h1C0;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_OFFSET = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;

  logic        write_q;
  logic [9:0]  addr_q;
  logic        ctrl_gate;
  logic [11:0] offset;
  logic        config_write;

  logic        pending;
  logic        load;
  logic        load_q;
  logic        request;
  logic        ack_seen;
  logic        shadow_gate;
  logic [11:0] shadow_offset;

  logic        request_seen;
  logic        ack;
  logic        capture;

  logic        core_running;
  logic [3:0]  idle_seen;
  logic        gates_closed_seen;
  logic [3:0]  pause_seen;

  // Burst, size and protection are not decoded: every access is a full-word access.
  logic unused_ahb;
  assign unused_ahb = ^{hsize, hburst, hprot, haddr[1:0], htrans[0], hwdata[31:12]};

  // A transfer presented while the slave is still in reset, including the synchronizer's two cycles
  // after hresetn rises, waits here instead of being dropped.
  assign hreadyout = hrst_n;
  assign hresp = 1'b0;

  // address phase
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      write_q <= 1'b0;
      addr_q <= 10'd0;
    end else if (hready) begin
      write_q <= hsel && htrans[1] && hwrite;
      addr_q <= haddr[11:2];
    end
  end

  // data phase writes
  assign config_write = write_q && ((addr_q == ADDR_CTRL) || (addr_q == ADDR_OFFSET));

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl_gate <= 1'b1;
      offset <= OFFSET_RESET;
    end else if (write_q) begin
      if (addr_q == ADDR_CTRL) begin
        ctrl_gate <= hwdata[0];
      end
      if (addr_q == ADDR_OFFSET) begin
        offset <= hwdata[11:0];
      end
    end
  end

  // read data
  always_comb begin
    case (addr_q)
      ADDR_ID:     hrdata = ID_VALUE;
      ADDR_CTRL:   hrdata = {31'd0, ctrl_gate};
      ADDR_OFFSET: hrdata = {20'd0, offset};
      ADDR_STATUS: hrdata = core_running ? {20'd0, pause_seen, 3'd0, gates_closed_seen, idle_seen} : 32'd0;
      default:     hrdata = 32'd0;
    endcase
  end

  // shadow load and request
  // The acknowledge synchronizer is never cleared, so after hresetn alone the request side still
  // waits for a core acknowledge that is in flight.
  sync_2ff u_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  assign load = pending && !load_q && !request && !ack_seen;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      pending <= 1'b0;
      load_q <= 1'b0;
      request <= 1'b0;
      shadow_gate <= 1'b1;
      shadow_offset <= OFFSET_RESET;
    end else begin
      if (config_write) begin
        pending <= 1'b1;
      end else if (load) begin
        pending <= 1'b0;
      end
      load_q <= load;
      if (load) begin
        shadow_gate <= ctrl_gate;
        shadow_offset <= offset;
      end
      if (load_q) begin
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
    end
  end

  // core side copy
  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (core_arst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = !core_arst_n || (request_seen && !ack);

  always_ff @(posedge clk_core) begin
    if (!core_arst_n) begin
      ack <= 1'b1;
    end else if (request_seen != ack) begin
      ack <= request_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      gate_enable <= shadow_gate;
      egress_offset <= shadow_offset;
    end
  end

  // status
  // STATUS reads 0 while the core side is in reset. A divided register such as underrun_pause keeps
  // its value through rst_n, because the dividers stop, so the read is masked by the core logic reset
  // as hclk sees it rather than left to the flags' own resets.
  sync_2ff u_core_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  for (genvar p = 0; p < 4; p++) begin : g_status
    sync_2ff u_idle_sync (
      .clk   (hclk),
      .rst_n (hrst_n),
      .d     (chan_idle[p]),
      .q     (idle_seen[p])
    );

    sync_2ff u_pause_sync (
      .clk   (hclk),
      .rst_n (hrst_n),
      .d     (underrun_pause[p]),
      .q     (pause_seen[p])
    );
  end

  sync_2ff u_gates_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (!clk_enable),
    .q     (gates_closed_seen)
  );

endmodule
