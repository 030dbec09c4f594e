`timescale 1ns/1ps
// What one netlist capture register took on a coincident edge, against its data input just before the clk_core rise
//
// In silicon the register takes the value that its D pin held before the clk_core edge, since its clock arrives behind
// the divider and hold is met. The value it took in zero-delay simulation is the inverse of QN once the edge has
// settled. Each edge where the two differ is reported with the sources that changed on that edge.
//
// Which of clock and data wins the zero-delay race depends on how many gates each passes, so an edge where the
// register held its value, one of its sources changed and its D changed only after its clock is reported apart
// (LATE). The RTL can resolve such a race the other way. A D that changes after the clock with no source changed
// follows registers of the capturing clock itself and is not reported.
module captured_value_monitor #(
  parameter int INDEX = 0,
  parameter int SOURCES = 1,
  parameter int SHOWN = 20
) (
  input logic clk_core,
  input logic capture_clock,
  input logic d,
  input logic qn,
  input logic [SOURCES-1:0] sources
);

  realtime core_rise = -1.0;
  realtime capture_rise = -2.0;
  longint edges = 0;
  longint off_core = 0;
  longint differ = 0;
  longint late = 0;
  logic d_early;
  logic qn_early;
  logic [SOURCES-1:0] sources_early;
  logic [SOURCES-1:0] moved;
  logic taken;

  // Values seen while clk_core is low are those before its next rise. What the rise sets off arrives with clk_core
  // already high, so it is never taken for the early value.
  always @(d or sources or clk_core) begin
    if (clk_core === 1'b0) begin
      d_early = d;
      qn_early = qn;
      sources_early = sources;
    end
  end

  always @(posedge capture_clock) begin
    capture_rise = $realtime;
    if (capture_rise != core_rise)
      off_core++;
  end

  always @(posedge clk_core) begin
    core_rise = $realtime;
    #0.001;
    if (capture_rise == core_rise) begin
      edges++;
      taken = !qn;
      for (int i = 0; i < SOURCES; i++)
        moved[i] = sources[i] !== sources_early[i];
      if (taken !== d_early) begin
        differ++;
        if (differ <= SHOWN)
          $display("CAPTURED DIFFER %0d %.3f %b %b %b", INDEX, core_rise, d_early, taken, moved);
      end else if (qn === qn_early && d !== d_early && moved != '0) begin
        late++;
        if (late <= SHOWN)
          $display("CAPTURED LATE %0d %.3f %b %b %b", INDEX, core_rise, d_early, d, moved);
      end
    end
  end

  final
    $display("CAPTURED EDGES %0d %0d %0d %0d %0d", INDEX, edges, off_core, differ, late);

endmodule
