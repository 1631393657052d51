// Service limit rule

module sch_limit (
  input clk,
  input reset,
  input scan_en,
  input [31:0] limit_we,
  input [15:0] limit_wdata,
  output [511:0] limit_value,
  input [159:0] match,
  input [31:0] grant,
  input [31:0] pair_change,
  input [31:0] retire_marked,
  input [31:0] ret_eop,
  input [159:0] ret_output,
  output [31:0] mark,
  output [31:0] mask
);

  genvar i;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_input
      wire limit_clock;
      reg [15:0] limit;
      reg [15:0] served;
      reg masked;
      wire [15:0] next_served;
      wire fire;

      // hold the limit register
      sch_icg u_limit_gate (
        .clk(clk),
        .enable(limit_we[i]),
        .reset(reset),
        .test_enable(scan_en),
        .gated_clk(limit_clock)
      );

      always @(posedge limit_clock) begin
        if (reset)
          limit <= 16'd0;
        else
          limit <= limit_wdata;
      end

      assign limit_value[i*16 +: 16] = limit;

      // count the slots served on the current pair
      assign next_served = (served == 16'hFFFF) ? served : served + 16'd1;

      always @(posedge clk) begin
        if (reset | pair_change[i])
          served <= 16'd0;
        else if (grant[i])
          served <= next_served;
      end

      // Decide the mark of the next grant one cycle ahead, from the count
      // that the grant will follow. Only phase 0 uses it.
      reg mark_ahead;

      always @(posedge clk) begin
        if (reset)
          mark_ahead <= 1'b0;
        else if (pair_change[i])
          mark_ahead <= (limit == 16'd1);
        else
          mark_ahead <= (limit != 16'd0) & (next_served >= limit);
      end

      assign mark[i] = mark_ahead;

      // mask the pair once a marked packet has left
      assign fire = retire_marked[i] & ret_eop[i] & (ret_output[i*5 +: 5] == match[i*5 +: 5]);

      always @(posedge clk) begin
        if (reset | pair_change[i])
          masked <= 1'b0;
        else if (fire)
          masked <= 1'b1;
      end

      assign mask[i] = masked;
    end
  endgenerate

endmodule
