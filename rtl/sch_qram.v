// Queue-state SRAM wrapper

module sch_qram (
  input clk,
  input read_enable,
  input [4:0] read_addr,
  output [45:0] read_data,
  input write_enable,
  input [4:0] write_addr,
  input [45:0] write_data
);

  wire [45:0] macro_data;
  wire same_address;
  reg bypass_hit;
  reg [45:0] bypass_data;

  fakeregfile_32x46 u_ram (
    .rdata_out(macro_data),
    .raddr_in(read_addr),
    .ren_in(read_enable),
    .wdata_in(write_data),
    .waddr_in(write_addr),
    .wen_in(write_enable),
    .wmask_in({46{1'b1}}),
    .rclk(clk),
    .wclk(clk)
  );

  // The macro returns the old word when a read and a write meet at one
  // address, so the write data is kept and returned instead. These registers
  // have no reset. The reset sweep reads each entry as it clears it, which
  // defines them before the first notice.
  assign same_address = write_enable & (write_addr == read_addr);

  // compare addresses on every read
  always @(posedge clk)
    if (read_enable)
      bypass_hit <= same_address;

  // keep the write data of a meeting
  always @(posedge clk)
    if (read_enable & same_address)
      bypass_data <= write_data;

  assign read_data = bypass_hit ? bypass_data : macro_data;

endmodule
