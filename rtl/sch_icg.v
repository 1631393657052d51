// Clock gate wrapper

module sch_icg (
  input clk,
  input enable,
  input reset,
  input test_enable,
  output gated_clk
);

  wire open;

  // Open the gate during reset as well, so that every gated flop sees its
  // synchronous reset.
  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK(clk),
    .ENA(open),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
