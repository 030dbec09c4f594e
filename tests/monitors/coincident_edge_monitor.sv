`timescale 1ns/1ps
// Sources that change on a clk_core rise where their capturing divided clock also rises
//
// The sources are sampled when clk_core rises, before any register takes its new value, and again 1 ps later, once
// the zero-delay edge has settled and the divided clock has risen behind its divider. A difference on an edge where
// the divided clock rose is a breach. A divided clock rise away from every clk_core rise is counted apart, since the
// check then no longer describes the design.
module coincident_edge_monitor #(
  parameter string NAME = "capture_clock",
  parameter int SOURCES = 1,
  parameter int SHOWN = 5
) (
  input logic clk_core,
  input logic capture_clock,
  input logic [SOURCES-1:0] sources
);

  realtime core_rise = -1.0;
  realtime capture_rise = -2.0;
  longint edges = 0;
  longint off_core = 0;
  longint breaches = 0;
  int changes [SOURCES] = '{default: 0};
  logic [SOURCES-1:0] sampled;

  always @(posedge capture_clock) begin
    capture_rise = $realtime;
    if (capture_rise != core_rise)
      off_core++;
  end

  always @(posedge clk_core) begin
    core_rise = $realtime;
    sampled = sources;
    #0.001;
    if (capture_rise == core_rise) begin
      edges++;
      if (sources !== sampled)
        for (int i = 0; i < SOURCES; i++)
          if (sources[i] !== sampled[i]) begin
            breaches++;
            changes[i]++;
            if (changes[i] <= SHOWN)
              $display("COINCIDENT BREACH %s %0d %.3f %b %b", NAME, i, core_rise, sampled[i], sources[i]);
          end
    end
  end

  final begin
    foreach (changes[i])
      if (changes[i] > 0)
        $display("COINCIDENT SOURCE %s %0d %0d", NAME, i, changes[i]);
    $display("COINCIDENT EDGES %s %0d %0d %0d", NAME, edges, off_core, breaches);
  end

endmodule
