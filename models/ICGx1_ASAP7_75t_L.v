// Clock gate cell model

module ICGx1_ASAP7_75t_L (
  input ENA,
  input SE,
  input CLK,
  output GCLK
);

  reg enable_latch;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
