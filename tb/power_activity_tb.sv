`timescale 1ns/1ps
// Switching activity for power: the top-level testbench run as it is, dumped over one window of its run
module power_activity_tb;

  quince_dlenc_tb bench ();

  // channel links and root gate enables, read at the partition ports, which
  // the RTL and the netlists share
  logic [3:0] link_valid;
  logic [3:0] gate_enable;
  logic [3:0] channel_idle;

  assign link_valid = {bench.dut.u_ch3.grid_valid, bench.dut.u_ch2.grid_valid,
                       bench.dut.u_ch1.grid_valid, bench.dut.u_ch0.grid_valid};
  assign gate_enable = {bench.dut.u_ch3.clk_enable, bench.dut.u_ch2.clk_enable,
                        bench.dut.u_ch1.clk_enable, bench.dut.u_ch0.clk_enable};
  assign channel_idle = {bench.dut.u_ch3.chan_idle, bench.dut.u_ch2.chan_idle,
                         bench.dut.u_ch1.chan_idle, bench.dut.u_ch0.chan_idle};

  string test_name;
  string dump_file;
  real window_ns;
  real settle_ns;
  real begin_ns;
  real end_ns;
  logic measuring = 0;
  logic [3:0] lanes_seen = '0;
  logic [3:0] links_seen = '0;
  longint core_cycles = 0;
  longint link_cycles [4] = '{0, 0, 0, 0};
  longint gate_open_cycles = 0;
  longint busy_cycles = 0;

  // A link counts as started once its lane has delivered a beat, so that
  // register states before and during reset are never taken for traffic.
  always @(posedge bench.clk_fh)
    lanes_seen <= lanes_seen | (bench.ing_valid & bench.ing_ready);

  always @(posedge bench.clk_core) begin
    links_seen <= links_seen | (link_valid & lanes_seen);
    if (measuring) begin
      core_cycles <= core_cycles + 1;
      for (int p = 0; p < 4; p++)
        link_cycles[p] <= link_cycles[p] + longint'(link_valid[p]);
      gate_open_cycles <= gate_open_cycles + longint'(|gate_enable);
      busy_cycles <= busy_cycles + longint'(channel_idle != 4'hF);
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("dump=%s", dump_file))
      $fatal(1, "power_activity_tb: no +dump=FILE given");
    if (!$value$plusargs("window_ns=%f", window_ns))
      $fatal(1, "power_activity_tb: no +window_ns=N given");
    if (!$value$plusargs("settle_ns=%f", settle_ns))
      settle_ns = 100.0;

    // Full load starts once every channel drives its grid link. The idle
    // window opens once the top has lowered every root gate enable after the
    // first sections, before the testbench sends more.
    case (test_name)
      "workload": wait (links_seen == 4'hF);
      "idle_wake": begin
        wait (links_seen == 4'hF);
        wait (gate_enable == 4'h0);
      end
      default: $fatal(1, "power_activity_tb: no window is defined for test %s", test_name);
    endcase
    #(settle_ns);

    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    begin_ns = $realtime;
    measuring = 1;
    #(window_ns);
    measuring = 0;
    end_ns = $realtime;

    // time in ps, as the dump counts it
    $display("POWER WINDOW %s %0d %0d", test_name, longint'(begin_ns * 1000.0), longint'(end_ns * 1000.0));
    $display("POWER CYCLES %0d", core_cycles);
    for (int p = 0; p < 4; p++)
      $display("POWER LINK %0d %0d", p, link_cycles[p]);
    $display("POWER GATE_OPEN %0d", gate_open_cycles);
    $display("POWER BUSY %0d", busy_cycles);
  end

endmodule
