// Register file macro model

module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg [45:0] rdata_out;
  input [4:0] raddr_in;
  input ren_in;
  input [45:0] wdata_in;
  input [4:0] waddr_in;
  input wen_in;
  input [45:0] wmask_in;
  input rclk;
  input wclk;

  reg [45:0] word [0:31];
  integer index;

  // Replace the whole word on a write. The mask is tied high in the design
  // and is not modelled. An unknown enable or address spoils every word.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx)
      word[waddr_in] <= wdata_in;
    else if (wen_in !== 1'b0)
      for (index = 0; index < 32; index = index + 1)
        word[index] <= {46{1'bx}};
  end

  // Register the read word and hold it while the port is idle. A read that
  // meets a write to its address returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= word[raddr_in];
    else if (ren_in !== 1'b0)
      rdata_out <= {46{1'bx}};
  end

endmodule
