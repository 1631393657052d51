// Reset synchronizer

module sch_sync (
  input clk,
  input rst_n,
  output reset
);

  reg first_stage;
  reg second_stage;

  // pass the pin through two flops
  always @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
