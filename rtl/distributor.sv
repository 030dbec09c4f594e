// Passes each ingress lane to its channel over the dist link and marks section starts for egress.
// Every lane has one output register stage and a beat counter that walks the code blocks by
// their headers (ceil(Ncb/128) data beats after each header). A section's first beat is only
// taken while the port's egress reader has room for another section, and the beat's hand-over
// to the channel flips the port's section toggle, which the reader samples on clk_div2.
module distributor (
  input  logic         clk_div4,
  input  logic         rst_n,

  input  logic [3:0]   fifo_valid,
  input  logic [511:0] fifo_data,
  input  logic [3:0]   fifo_last,
  output logic [3:0]   fifo_ready,

  output logic [3:0]   dist_valid,
  output logic [511:0] dist_data,
  output logic [3:0]   dist_last,
  input  logic [3:0]   dist_ready,

  input  logic [3:0]   start_ready,
  output logic [3:0]   section_toggle,
  output logic [3:0]   lane_idle
);

  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic         out_valid;
    logic [127:0] out_data;
    logic         out_last;
    logic         out_first;
    logic         in_section;
    logic         at_header;
    logic [7:0]   beats_left;
    logic         take;
    logic         room;
    logic [14:0]  ncb;
    logic [7:0]   data_beats;
    logic [127:0] beat;

    assign beat = fifo_data[128*p+127:128*p];
    assign ncb = beat[28:14];
    assign data_beats = 8'((ncb + 15'd127) >> 7);

    assign room = (!out_valid || dist_ready[p]) && (in_section || start_ready[p]);
    assign fifo_ready[p] = room;
    assign take = fifo_valid[p] && room;

    // output stage
    always_ff @(posedge clk_div4) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_last <= 1'b0;
        out_first <= 1'b0;
      end else if (take) begin
        out_valid <= 1'b1;
        out_last <= fifo_last[p];
        out_first <= !in_section && at_header;
      end else if (dist_ready[p]) begin
        out_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk_div4) begin
      if (take) begin
        out_data <= beat;
      end
    end

    assign dist_valid[p] = out_valid;
    assign dist_data[128*p+127:128*p] = out_data;
    assign dist_last[p] = out_last;

    // section and block tracking
    always_ff @(posedge clk_div4) begin
      if (!rst_n) begin
        in_section <= 1'b0;
        at_header <= 1'b1;
        beats_left <= 8'd0;
      end else if (take) begin
        in_section <= !fifo_last[p];
        if (fifo_last[p]) begin
          at_header <= 1'b1;
        end else if (at_header) begin
          at_header <= (data_beats == 8'd0);
          beats_left <= data_beats;
        end else begin
          at_header <= (beats_left == 8'd1);
          beats_left <= beats_left - 8'd1;
        end
      end
    end

    // section start toggle
    always_ff @(posedge clk_div4) begin
      if (!rst_n) begin
        section_toggle[p] <= 1'b0;
      end else if (out_valid && dist_ready[p] && out_first) begin
        section_toggle[p] <= !section_toggle[p];
      end
    end

    assign lane_idle[p] = !out_valid && !in_section;
  end

endmodule
