// quince-dlenc top: four channel partitions between the ingress lanes and the egress ports.
module quince_dlenc (
  input  logic         clk_core,
  input  logic         clk_fh,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         fh_rst_n,
  input  logic         hresetn,

  input  logic [3:0]   ing_valid,
  input  logic [3:0]   ing_last,
  output logic [3:0]   ing_ready,
  input  logic [511:0] ing_data,

  output logic         egr0_valid,
  output logic         egr1_valid,
  output logic         egr2_valid,
  output logic         egr3_valid,
  output logic [511:0] egr0_data,
  output logic [511:0] egr1_data,
  output logic [511:0] egr2_data,
  output logic [511:0] egr3_data,
  output logic         egr0_last,
  output logic         egr1_last,
  output logic         egr2_last,
  output logic         egr3_last,
  input  logic         egr0_ready,
  input  logic         egr1_ready,
  input  logic         egr2_ready,
  input  logic         egr3_ready,

  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  // resets
  logic core_arst_n;
  logic fh_arst_core_n;
  logic lane_fh_rst_n;
  logic fifo_fh_rst_n;
  logic port_rst_raw_n;
  logic hrst_n;

  // clocks
  logic control_div_clear;
  logic control_core_rst_n;
  logic control_clk_enable;
  logic div_clear_reg;
  logic core_rst_n_reg;
  logic clk_enable_reg;
  logic clk_core_gated;
  logic clk_div2;
  logic clk_div4;
  logic core_rst_n_div_reg;
  logic div2_rst_n_reg;
  logic div4_rst_n_reg;

  // configuration and idle
  logic        gate_enable;
  logic [11:0] egress_offset;
  logic        offset_phase_reg;
  logic [11:0] offset_div2_reg;
  logic [3:0]  chan_idle;
  logic [3:0]  ingress_pending;
  logic        ingress_pending_any;
  logic        wake;
  logic        top_idle;
  logic        all_idle;

  // per port
  logic [3:0]   fifo_valid;
  logic [511:0] fifo_data;
  logic [3:0]   fifo_last;
  logic [3:0]   fifo_ready;
  logic [3:0]   dist_valid;
  logic [511:0] dist_data;
  logic [3:0]   dist_last;
  logic [3:0]   dist_ready;
  logic [3:0]   start_ready;
  logic [3:0]   section_toggle;
  logic [3:0]   lane_idle;
  logic [3:0]   grid_valid;
  logic [255:0] grid_data [4];
  logic [3:0]   grid_last;
  logic [3:0]   grid_ready;
  logic [8:0]   write_index [4];
  logic [3:0]   symbol_valid;
  logic [8:0]   symbol_last_index [4];
  logic [3:0]   symbol_pop;
  logic [3:0]   read_request;
  logic [3:0]   read_double;
  logic [8:0]   read_index [4];
  logic [8:0]   read_index_next [4];
  logic [3:0]   read_grant;
  logic [3:0]   read_double_grant;
  logic [255:0] read_data [4];
  logic [255:0] read_data_next [4];
  logic [3:0]   push_valid;
  logic [511:0] push_data [4];
  logic [3:0]   push_last;
  logic [3:0]   push_ready;
  logic [2:0]   push_level [4];
  logic [3:0]   ring_empty;
  logic [3:0]   reader_idle;
  logic [3:0]   egress_empty;
  logic [3:0]   underrun_pause;
  logic [3:0]   egress_valid;
  logic [511:0] egress_data [4];
  logic [3:0]   egress_last;
  logic [3:0]   egress_ready;

  reset_control u_reset_control (
    .clk_core       (clk_core),
    .clk_fh       (clk_fh),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .fh_rst_n     (fh_rst_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .core_arst_n    (core_arst_n),
    .fh_arst_core_n (fh_arst_core_n),
    .lane_fh_rst_n  (lane_fh_rst_n),
    .fifo_fh_rst_n  (fifo_fh_rst_n),
    .port_rst_raw_n (port_rst_raw_n),
    .hrst_n         (hrst_n)
  );

  // wake from clk_fh
  always_ff @(posedge clk_fh) begin
    ingress_pending_any <= |ingress_pending;
  end

  sync_2ff u_wake_sync (
    .clk   (clk_core),
    .rst_n (core_arst_n),
    .d     (ingress_pending_any),
    .q     (wake)
  );

  assign all_idle = &chan_idle && top_idle;

  clock_control u_clock_control (
    .clk_core        (clk_core),
    .core_arst_n     (core_arst_n),
    .fh_arst_core_n  (fh_arst_core_n),
    .wake            (wake),
    .all_idle        (all_idle),
    .gate_enable_cfg (gate_enable),
    .test_mode       (test_mode),
    .div_clear       (control_div_clear),
    .core_rst_n      (control_core_rst_n),
    .clk_enable      (control_clk_enable)
  );

  // The same single stage as each partition's input registers, so all five roots switch together.
  always_ff @(posedge clk_core) begin
    div_clear_reg <= control_div_clear;
    core_rst_n_reg <= control_core_rst_n;
    clk_enable_reg <= control_clk_enable;
  end

  clock_root u_clock_root (
    .clk_core       (clk_core),
    .clk_enable     (clk_enable_reg),
    .div_clear      (div_clear_reg),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_core_gated (clk_core_gated),
    .clk_div2       (clk_div2),
    .clk_div4     (clk_div4)
  );

  // divided-domain resets
  // The divided registers take the logic reset from a register of their own clock, and these two
  // take it from core_rst_n_div_reg, which changes only where offset_phase_reg is 1 or the
  // dividers are held. It loads from control_core_rst_n, one stage ahead of core_rst_n_reg, so the
  // rst_n release keeps its edges.
  always_ff @(posedge clk_core_gated) begin
    if (offset_phase_reg || div_clear_reg) begin
      core_rst_n_div_reg <= control_core_rst_n;
    end
  end

  always_ff @(posedge clk_div2) begin
    div2_rst_n_reg <= core_rst_n_div_reg;
  end

  always_ff @(posedge clk_div4) begin
    div4_rst_n_reg <= core_rst_n_div_reg;
  end

  // egress offset on the div2 phase
  // offset_phase_reg equals div2_reg, so offset_div2_reg changes only on core edges where clk_div2
  // falls and is steady at every clk_div2 and clk_div4 rise that samples it.
  always_ff @(posedge clk_core_gated) begin
    if (div_clear_reg) begin
      offset_phase_reg <= 1'b0;
    end else begin
      offset_phase_reg <= !offset_phase_reg;
    end
  end

  always_ff @(posedge clk_core_gated) begin
    if (offset_phase_reg) begin
      offset_div2_reg <= egress_offset;
    end
  end

  ahb_regs u_regs (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .clk_core       (clk_core),
    .core_arst_n    (core_arst_n),
    .core_rst_n     (core_rst_n_reg),
    .gate_enable    (gate_enable),
    .egress_offset  (egress_offset),
    .chan_idle      (chan_idle),
    .clk_enable     (clk_enable_reg),
    .underrun_pause (underrun_pause)
  );

  distributor u_distributor (
    .clk_div4     (clk_div4),
    .rst_n          (div4_rst_n_reg),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_last      (fifo_last),
    .fifo_ready     (fifo_ready),
    .dist_valid     (dist_valid),
    .dist_data      (dist_data),
    .dist_last      (dist_last),
    .dist_ready     (dist_ready),
    .start_ready    (start_ready),
    .section_toggle (section_toggle),
    .lane_idle      (lane_idle)
  );

  // ingress lanes
  ingress_fifo u_ingress0 (
    .test_mode    (test_mode),
    .clk_fh       (clk_fh),
    .fh_rst_n     (lane_fh_rst_n),
    .wr_rst_n     (fifo_fh_rst_n),
    .port_rst_n   (port_rst_raw_n),
    .ing_valid    (ing_valid[0]),
    .ing_data     (ing_data[127:0]),
    .ing_last     (ing_last[0]),
    .ing_ready    (ing_ready[0]),
    .pending      (ingress_pending[0]),
    .clk_div4     (clk_div4),
    .rd_rst_n     (div4_rst_n_reg),
    .rd_rst_raw_n (core_rst_n_reg),
    .rd_valid     (fifo_valid[0]),
    .rd_data      (fifo_data[127:0]),
    .rd_last      (fifo_last[0]),
    .rd_ready     (fifo_ready[0])
  );

  ingress_fifo u_ingress1 (
    .test_mode    (test_mode),
    .clk_fh       (clk_fh),
    .fh_rst_n     (lane_fh_rst_n),
    .wr_rst_n     (fifo_fh_rst_n),
    .port_rst_n   (port_rst_raw_n),
    .ing_valid    (ing_valid[1]),
    .ing_data     (ing_data[255:128]),
    .ing_last     (ing_last[1]),
    .ing_ready    (ing_ready[1]),
    .pending      (ingress_pending[1]),
    .clk_div4     (clk_div4),
    .rd_rst_n     (div4_rst_n_reg),
    .rd_rst_raw_n (core_rst_n_reg),
    .rd_valid     (fifo_valid[1]),
    .rd_data      (fifo_data[255:128]),
    .rd_last      (fifo_last[1]),
    .rd_ready     (fifo_ready[1])
  );

  ingress_fifo u_ingress2 (
    .test_mode    (test_mode),
    .clk_fh       (clk_fh),
    .fh_rst_n     (lane_fh_rst_n),
    .wr_rst_n     (fifo_fh_rst_n),
    .port_rst_n   (port_rst_raw_n),
    .ing_valid    (ing_valid[2]),
    .ing_data     (ing_data[383:256]),
    .ing_last     (ing_last[2]),
    .ing_ready    (ing_ready[2]),
    .pending      (ingress_pending[2]),
    .clk_div4     (clk_div4),
    .rd_rst_n     (div4_rst_n_reg),
    .rd_rst_raw_n (core_rst_n_reg),
    .rd_valid     (fifo_valid[2]),
    .rd_data      (fifo_data[383:256]),
    .rd_last      (fifo_last[2]),
    .rd_ready     (fifo_ready[2])
  );

  ingress_fifo u_ingress3 (
    .test_mode    (test_mode),
    .clk_fh       (clk_fh),
    .fh_rst_n     (lane_fh_rst_n),
    .wr_rst_n     (fifo_fh_rst_n),
    .port_rst_n   (port_rst_raw_n),
    .ing_valid    (ing_valid[3]),
    .ing_data     (ing_data[511:384]),
    .ing_last     (ing_last[3]),
    .ing_ready    (ing_ready[3]),
    .pending      (ingress_pending[3]),
    .clk_div4     (clk_div4),
    .rd_rst_n     (div4_rst_n_reg),
    .rd_rst_raw_n (core_rst_n_reg),
    .rd_valid     (fifo_valid[3]),
    .rd_data      (fifo_data[511:384]),
    .rd_last      (fifo_last[3]),
    .rd_ready     (fifo_ready[3])
  );

  // channel partitions
  // The ring places symbols back to back, so the first-word flag is not needed at the top.
  /* verilator lint_off PINCONNECTEMPTY */
  dlenc_channel u_ch0 (
    .clk_core   (clk_core),
    .clk_enable (control_clk_enable),
    .div_clear  (control_div_clear),
    .core_rst_n (control_core_rst_n),
    .dist_valid (dist_valid[0]),
    .dist_data  (dist_data[127:0]),
    .dist_last  (dist_last[0]),
    .dist_ready (dist_ready[0]),
    .grid_valid (grid_valid[0]),
    .grid_data  (grid_data[0]),
    .grid_first (),
    .grid_last  (grid_last[0]),
    .grid_ready (grid_ready[0]),
    .chan_idle  (chan_idle[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  dlenc_channel u_ch1 (
    .clk_core   (clk_core),
    .clk_enable (control_clk_enable),
    .div_clear  (control_div_clear),
    .core_rst_n (control_core_rst_n),
    .dist_valid (dist_valid[1]),
    .dist_data  (dist_data[255:128]),
    .dist_last  (dist_last[1]),
    .dist_ready (dist_ready[1]),
    .grid_valid (grid_valid[1]),
    .grid_data  (grid_data[1]),
    .grid_first (),
    .grid_last  (grid_last[1]),
    .grid_ready (grid_ready[1]),
    .chan_idle  (chan_idle[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  dlenc_channel u_ch2 (
    .clk_core   (clk_core),
    .clk_enable (control_clk_enable),
    .div_clear  (control_div_clear),
    .core_rst_n (control_core_rst_n),
    .dist_valid (dist_valid[2]),
    .dist_data  (dist_data[383:256]),
    .dist_last  (dist_last[2]),
    .dist_ready (dist_ready[2]),
    .grid_valid (grid_valid[2]),
    .grid_data  (grid_data[2]),
    .grid_first (),
    .grid_last  (grid_last[2]),
    .grid_ready (grid_ready[2]),
    .chan_idle  (chan_idle[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  dlenc_channel u_ch3 (
    .clk_core   (clk_core),
    .clk_enable (control_clk_enable),
    .div_clear  (control_div_clear),
    .core_rst_n (control_core_rst_n),
    .dist_valid (dist_valid[3]),
    .dist_data  (dist_data[511:384]),
    .dist_last  (dist_last[3]),
    .dist_ready (dist_ready[3]),
    .grid_valid (grid_valid[3]),
    .grid_data  (grid_data[3]),
    .grid_first (),
    .grid_last  (grid_last[3]),
    .grid_ready (grid_ready[3]),
    .chan_idle  (chan_idle[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // grid rings
  grid_ring u_ring0 (
    .clk_core          (clk_core_gated),
    .clk_div2          (clk_div2),
    .rst_n             (div2_rst_n_reg),
    .test_mode         (test_mode),
    .grid_valid        (grid_valid[0]),
    .grid_data         (grid_data[0]),
    .grid_last         (grid_last[0]),
    .grid_ready        (grid_ready[0]),
    .write_index       (write_index[0]),
    .symbol_valid      (symbol_valid[0]),
    .symbol_last_index (symbol_last_index[0]),
    .symbol_pop        (symbol_pop[0]),
    .read_request      (read_request[0]),
    .read_double       (read_double[0]),
    .read_index        (read_index[0]),
    .read_next_address (read_index_next[0][8:1]),
    .read_grant        (read_grant[0]),
    .read_double_grant (read_double_grant[0]),
    .read_data         (read_data[0]),
    .read_data_next    (read_data_next[0]),
    .empty             (ring_empty[0])
  );

  grid_ring u_ring1 (
    .clk_core          (clk_core_gated),
    .clk_div2          (clk_div2),
    .rst_n             (div2_rst_n_reg),
    .test_mode         (test_mode),
    .grid_valid        (grid_valid[1]),
    .grid_data         (grid_data[1]),
    .grid_last         (grid_last[1]),
    .grid_ready        (grid_ready[1]),
    .write_index       (write_index[1]),
    .symbol_valid      (symbol_valid[1]),
    .symbol_last_index (symbol_last_index[1]),
    .symbol_pop        (symbol_pop[1]),
    .read_request      (read_request[1]),
    .read_double       (read_double[1]),
    .read_index        (read_index[1]),
    .read_next_address (read_index_next[1][8:1]),
    .read_grant        (read_grant[1]),
    .read_double_grant (read_double_grant[1]),
    .read_data         (read_data[1]),
    .read_data_next    (read_data_next[1]),
    .empty             (ring_empty[1])
  );

  grid_ring u_ring2 (
    .clk_core          (clk_core_gated),
    .clk_div2          (clk_div2),
    .rst_n             (div2_rst_n_reg),
    .test_mode         (test_mode),
    .grid_valid        (grid_valid[2]),
    .grid_data         (grid_data[2]),
    .grid_last         (grid_last[2]),
    .grid_ready        (grid_ready[2]),
    .write_index       (write_index[2]),
    .symbol_valid      (symbol_valid[2]),
    .symbol_last_index (symbol_last_index[2]),
    .symbol_pop        (symbol_pop[2]),
    .read_request      (read_request[2]),
    .read_double       (read_double[2]),
    .read_index        (read_index[2]),
    .read_next_address (read_index_next[2][8:1]),
    .read_grant        (read_grant[2]),
    .read_double_grant (read_double_grant[2]),
    .read_data         (read_data[2]),
    .read_data_next    (read_data_next[2]),
    .empty             (ring_empty[2])
  );

  grid_ring u_ring3 (
    .clk_core          (clk_core_gated),
    .clk_div2          (clk_div2),
    .rst_n             (div2_rst_n_reg),
    .test_mode         (test_mode),
    .grid_valid        (grid_valid[3]),
    .grid_data         (grid_data[3]),
    .grid_last         (grid_last[3]),
    .grid_ready        (grid_ready[3]),
    .write_index       (write_index[3]),
    .symbol_valid      (symbol_valid[3]),
    .symbol_last_index (symbol_last_index[3]),
    .symbol_pop        (symbol_pop[3]),
    .read_request      (read_request[3]),
    .read_double       (read_double[3]),
    .read_index        (read_index[3]),
    .read_next_address (read_index_next[3][8:1]),
    .read_grant        (read_grant[3]),
    .read_double_grant (read_double_grant[3]),
    .read_data         (read_data[3]),
    .read_data_next    (read_data_next[3]),
    .empty             (ring_empty[3])
  );

  // egress readers
  egress_reader u_reader0 (
    .clk_div2          (clk_div2),
    .rst_n             (div2_rst_n_reg),
    .section_toggle    (section_toggle[0]),
    .start_ready       (start_ready[0]),
    .egress_offset     (offset_div2_reg),
    .link_valid        (grid_valid[0]),
    .write_index       (write_index[0]),
    .symbol_valid      (symbol_valid[0]),
    .symbol_last_index (symbol_last_index[0]),
    .symbol_pop        (symbol_pop[0]),
    .read_request      (read_request[0]),
    .read_double       (read_double[0]),
    .read_index        (read_index[0]),
    .read_index_next   (read_index_next[0]),
    .read_grant        (read_grant[0]),
    .read_double_grant (read_double_grant[0]),
    .read_data         (read_data[0]),
    .read_data_next    (read_data_next[0]),
    .fifo_ready        (push_ready[0]),
    .fifo_level        (push_level[0]),
    .fifo_valid        (push_valid[0]),
    .fifo_data         (push_data[0]),
    .fifo_last         (push_last[0]),
    .idle              (reader_idle[0]),
    .underrun_pause    (underrun_pause[0])
  );

  egress_reader u_reader1 (
    .clk_div2          (clk_div2),
    .rst_n             (div2_rst_n_reg),
    .section_toggle    (section_toggle[1]),
    .start_ready       (start_ready[1]),
    .egress_offset     (offset_div2_reg),
    .link_valid        (grid_valid[1]),
    .write_index       (write_index[1]),
    .symbol_valid      (symbol_valid[1]),
    .symbol_last_index (symbol_last_index[1]),
    .symbol_pop        (symbol_pop[1]),
    .read_request      (read_request[1]),
    .read_double       (read_double[1]),
    .read_index        (read_index[1]),
    .read_index_next   (read_index_next[1]),
    .read_grant        (read_grant[1]),
    .read_double_grant (read_double_grant[1]),
    .read_data         (read_data[1]),
    .read_data_next    (read_data_next[1]),
    .fifo_ready        (push_ready[1]),
    .fifo_level        (push_level[1]),
    .fifo_valid        (push_valid[1]),
    .fifo_data         (push_data[1]),
    .fifo_last         (push_last[1]),
    .idle              (reader_idle[1]),
    .underrun_pause    (underrun_pause[1])
  );

  egress_reader u_reader2 (
    .clk_div2          (clk_div2),
    .rst_n             (div2_rst_n_reg),
    .section_toggle    (section_toggle[2]),
    .start_ready       (start_ready[2]),
    .egress_offset     (offset_div2_reg),
    .link_valid        (grid_valid[2]),
    .write_index       (write_index[2]),
    .symbol_valid      (symbol_valid[2]),
    .symbol_last_index (symbol_last_index[2]),
    .symbol_pop        (symbol_pop[2]),
    .read_request      (read_request[2]),
    .read_double       (read_double[2]),
    .read_index        (read_index[2]),
    .read_index_next   (read_index_next[2]),
    .read_grant        (read_grant[2]),
    .read_double_grant (read_double_grant[2]),
    .read_data         (read_data[2]),
    .read_data_next    (read_data_next[2]),
    .fifo_ready        (push_ready[2]),
    .fifo_level        (push_level[2]),
    .fifo_valid        (push_valid[2]),
    .fifo_data         (push_data[2]),
    .fifo_last         (push_last[2]),
    .idle              (reader_idle[2]),
    .underrun_pause    (underrun_pause[2])
  );

  egress_reader u_reader3 (
    .clk_div2          (clk_div2),
    .rst_n             (div2_rst_n_reg),
    .section_toggle    (section_toggle[3]),
    .start_ready       (start_ready[3]),
    .egress_offset     (offset_div2_reg),
    .link_valid        (grid_valid[3]),
    .write_index       (write_index[3]),
    .symbol_valid      (symbol_valid[3]),
    .symbol_last_index (symbol_last_index[3]),
    .symbol_pop        (symbol_pop[3]),
    .read_request      (read_request[3]),
    .read_double       (read_double[3]),
    .read_index        (read_index[3]),
    .read_index_next   (read_index_next[3]),
    .read_grant        (read_grant[3]),
    .read_double_grant (read_double_grant[3]),
    .read_data         (read_data[3]),
    .read_data_next    (read_data_next[3]),
    .fifo_ready        (push_ready[3]),
    .fifo_level        (push_level[3]),
    .fifo_valid        (push_valid[3]),
    .fifo_data         (push_data[3]),
    .fifo_last         (push_last[3]),
    .idle              (reader_idle[3]),
    .underrun_pause    (underrun_pause[3])
  );

  // egress FIFOs
  egress_fifo u_egress0 (
    .test_mode    (test_mode),
    .clk_div2     (clk_div2),
    .wr_rst_n     (div2_rst_n_reg),
    .wr_rst_raw_n (core_rst_n_reg),
    .wr_valid     (push_valid[0]),
    .wr_data      (push_data[0]),
    .wr_last      (push_last[0]),
    .wr_ready     (push_ready[0]),
    .wr_level     (push_level[0]),
    .wr_empty     (egress_empty[0]),
    .clk_fh       (clk_fh),
    .rd_rst_n     (fifo_fh_rst_n),
    .port_rst_n   (port_rst_raw_n),
    .egr_valid    (egress_valid[0]),
    .egr_data     (egress_data[0]),
    .egr_last     (egress_last[0]),
    .egr_ready    (egress_ready[0])
  );

  egress_fifo u_egress1 (
    .test_mode    (test_mode),
    .clk_div2     (clk_div2),
    .wr_rst_n     (div2_rst_n_reg),
    .wr_rst_raw_n (core_rst_n_reg),
    .wr_valid     (push_valid[1]),
    .wr_data      (push_data[1]),
    .wr_last      (push_last[1]),
    .wr_ready     (push_ready[1]),
    .wr_level     (push_level[1]),
    .wr_empty     (egress_empty[1]),
    .clk_fh       (clk_fh),
    .rd_rst_n     (fifo_fh_rst_n),
    .port_rst_n   (port_rst_raw_n),
    .egr_valid    (egress_valid[1]),
    .egr_data     (egress_data[1]),
    .egr_last     (egress_last[1]),
    .egr_ready    (egress_ready[1])
  );

  egress_fifo u_egress2 (
    .test_mode    (test_mode),
    .clk_div2     (clk_div2),
    .wr_rst_n     (div2_rst_n_reg),
    .wr_rst_raw_n (core_rst_n_reg),
    .wr_valid     (push_valid[2]),
    .wr_data      (push_data[2]),
    .wr_last      (push_last[2]),
    .wr_ready     (push_ready[2]),
    .wr_level     (push_level[2]),
    .wr_empty     (egress_empty[2]),
    .clk_fh       (clk_fh),
    .rd_rst_n     (fifo_fh_rst_n),
    .port_rst_n   (port_rst_raw_n),
    .egr_valid    (egress_valid[2]),
    .egr_data     (egress_data[2]),
    .egr_last     (egress_last[2]),
    .egr_ready    (egress_ready[2])
  );

  egress_fifo u_egress3 (
    .test_mode    (test_mode),
    .clk_div2     (clk_div2),
    .wr_rst_n     (div2_rst_n_reg),
    .wr_rst_raw_n (core_rst_n_reg),
    .wr_valid     (push_valid[3]),
    .wr_data      (push_data[3]),
    .wr_last      (push_last[3]),
    .wr_ready     (push_ready[3]),
    .wr_level     (push_level[3]),
    .wr_empty     (egress_empty[3]),
    .clk_fh       (clk_fh),
    .rd_rst_n     (fifo_fh_rst_n),
    .port_rst_n   (port_rst_raw_n),
    .egr_valid    (egress_valid[3]),
    .egr_data     (egress_data[3]),
    .egr_last     (egress_last[3]),
    .egr_ready    (egress_ready[3])
  );

  // egress ports
  assign egress_ready = {egr3_ready, egr2_ready, egr1_ready, egr0_ready};
  assign egr0_valid = egress_valid[0];
  assign egr1_valid = egress_valid[1];
  assign egr2_valid = egress_valid[2];
  assign egr3_valid = egress_valid[3];
  assign egr0_data = egress_data[0];
  assign egr1_data = egress_data[1];
  assign egr2_data = egress_data[2];
  assign egr3_data = egress_data[3];
  assign egr0_last = egress_last[0];
  assign egr1_last = egress_last[1];
  assign egr2_last = egress_last[2];
  assign egr3_last = egress_last[3];

  // top idle for the root gates
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n_reg) begin
      top_idle <= 1'b0;
    end else begin
      top_idle <= !(|fifo_valid) && (&lane_idle) && (&ring_empty) && (&reader_idle) && (&egress_empty);
    end
  end

  // The top's own chains are stitched in layout.
  assign scan_out[55:32] = 24'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in[55:32];

endmodule
