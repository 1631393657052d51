// Reset unknowns testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam PERIOD = 10.0;
  localparam RESET_EDGES = 4;
  localparam CYCLES = 100;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  wire [31:0] in_credit;
  wire [31:0] gnt_valid;
  wire [159:0] gnt_output;
  wire [31:0] xbar_valid;
  wire [159:0] xbar_input;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  // Inputs hold known values, with the bus idle and ready
  jiaxing_sch dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(32'd0),
    .in_kind(32'd0),
    .in_output(160'd0),
    .in_pointer(480'd0),
    .in_eop(32'd0),
    .in_credit(in_credit),
    .gnt_valid(gnt_valid),
    .gnt_output(gnt_output),
    .xbar_valid(xbar_valid),
    .xbar_input(xbar_input),
    .eg_stop(32'd0),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  integer cycle;
  integer edges;
  integer failures;
  integer first_unknown [0:7];
  integer index;
  integer first_credit;

  // Report an output the first time it holds an unknown bit
  task check(input integer which, input [1023:0] name, input [159:0] value, input integer width);
    integer bit_index;
    integer unknown;
    begin
      unknown = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown = unknown + 1;
      if (unknown != 0 && first_unknown[which] < 0) begin
        first_unknown[which] = cycle;
        failures = failures + 1;
        $display("reset_x: FAIL: %0s has %0d unknown bits of %0d in cycle %0d", name, unknown, width, cycle);
      end
    end
  endtask

  initial begin
    failures = 0;
    first_credit = -1;
    for (index = 0; index < 8; index = index + 1)
      first_unknown[index] = -1;

    // hold the reset low, then release it after a falling edge
    for (edges = 0; edges < RESET_EDGES; edges = edges + 1)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
`ifdef JIAXING_FINAL
    $display("reset_x: final revision, rst_n low for %0d rising edges", RESET_EDGES);
`else
    $display("reset_x: base revision, rst_n low for %0d rising edges", RESET_EDGES);
`endif

    // skip E0, the first edge that samples rst_n high, so that cycle 0 starts at E1
    @(posedge clk);
    @(posedge clk);

    // check every output in the middle of each cycle
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #(PERIOD / 2);
      check(0, "in_credit", in_credit, 32);
      check(1, "gnt_valid", gnt_valid, 32);
      check(2, "gnt_output", gnt_output, 160);
      check(3, "xbar_valid", xbar_valid, 32);
      check(4, "xbar_input", xbar_input, 160);
      check(5, "ahb_hreadyout", ahb_hreadyout, 1);
      check(6, "ahb_hresp", ahb_hresp, 1);
      check(7, "ahb_hrdata", ahb_hrdata, 32);
      if (first_credit < 0 && in_credit === 32'hffffffff) begin
        first_credit = cycle;
        $display("reset_x: in_credit first high on every input in cycle %0d", cycle);
      end
      if (cycle % 25 == 24)
        $display("reset_x: %0d of %0d cycles checked", cycle + 1, CYCLES);
      @(posedge clk);
    end

    if (failures != 0) begin
      $display("reset_x: FAIL: %0d of 8 outputs held unknown bits in cycles 0 to %0d", failures, CYCLES - 1);
      $fatal(1);
    end
    $display("reset_x: PASS: no unknown output bit in cycles 0 to %0d", CYCLES - 1);
    $finish;
  end

endmodule
