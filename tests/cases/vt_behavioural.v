// Behavioural code that a gate-level count cannot read
module jiaxing_sch(clk, d, q);
  input clk;
  input d;
  output reg q;
  always @(posedge clk)
    q <= d;
endmodule
