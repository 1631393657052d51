// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_BITS = 16384;
  localparam PERIOD = 10.0;

  reg clk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  wire [31:0] in_credit;
  wire [31:0] gnt_valid;
  wire [159:0] gnt_output;
  wire [31:0] xbar_valid;
  wire [159:0] xbar_input;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  // Functional inputs stay quiet, since the scan enable selects every flop's SI
  jiaxing_sch dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Each word is {inverting, length[15:0]} of one chain
  reg [16:0] chain_info [0:CHAINS-1];
  integer length [0:CHAINS-1];
  reg inverting [0:CHAINS-1];

  reg [CHAINS-1:0] pattern [0:MAX_BITS-1];
  reg [CHAINS-1:0] observed [0:MAX_BITS-1];

  reg [1023:0] chains_file;
  integer chain;
  integer bit_count;
  integer cycles;
  integer cycle;
  integer shortest;
  integer longest;
  integer failures;
  integer mismatches;
  integer first_mismatch;
  integer delay;
  integer found;
  integer found_delay;
  reg found_inverting;
  reg [15:0] lfsr;
  reg expected;

  // Count the bits of one chain that differ from the pattern after a given delay
  function integer count_mismatches(input integer k, input integer shift, input reg invert, input integer limit);
    integer c;
    integer count;
    begin
      count = 0;
      for (c = shift - 1; c < shift - 1 + bit_count && c < cycles && count < limit; c = c + 1)
        if (observed[c][k] !== (pattern[c - shift + 1][k] ^ invert))
          count = count + 1;
      count_mismatches = count;
    end
  endfunction

  initial begin
    // read the chain lengths and polarities
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan_shift: FAIL: no +chains=FILE given");
      $fatal(1);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      chain_info[chain] = 17'bx;
    $readmemh(chains_file, chain_info);
    shortest = MAX_BITS;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^chain_info[chain] === 1'bx || chain_info[chain][15:0] == 0) begin
        $display("scan_shift: FAIL: chain %0d has no length in the chain file", chain);
        $fatal(1);
      end
      length[chain] = chain_info[chain][15:0];
      inverting[chain] = chain_info[chain][16];
      if (length[chain] < shortest) shortest = length[chain];
      if (length[chain] > longest) longest = length[chain];
    end

    // build the pattern: alternating, walking one, walking zero, then pseudo-random,
    // offset per chain so that a link between two chains shows
    bit_count = 2 * longest + 64;
    cycles = bit_count + longest + 8;
    if (cycles > MAX_BITS) begin
      $display("scan_shift: FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_BITS);
      $fatal(1);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 16'hace1 ^ chain;
      for (cycle = 0; cycle < MAX_BITS; cycle = cycle + 1) begin
        if (cycle < 64)
          expected = cycle[0];
        else if (cycle < 64 + 512)
          expected = ((cycle - 64) % 32) == (((cycle - 64) / 32 + chain) % 32);
        else if (cycle < 64 + 1024)
          expected = ((cycle - 576) % 32) != (((cycle - 576) / 32 + 3 * chain) % 32);
        else if (cycle < bit_count) begin
          expected = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else
          expected = 1'b0;
        pattern[cycle][chain] = expected;
      end
    end
    $display("scan_shift: shifting %0d bits through %0d chains of %0d to %0d flops",
             bit_count, CHAINS, shortest, longest);

    // shift: drive SI after the falling edge, read SO after the next rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      @(posedge clk);
      #(PERIOD / 4);
      observed[cycle] = scan_out;
      if (cycle % 1000 == 999)
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // compare each chain at its own length and polarity
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches = 0;
      first_mismatch = -1;
      for (cycle = length[chain] - 1; cycle < length[chain] - 1 + bit_count; cycle = cycle + 1)
        if (observed[cycle][chain] !== (pattern[cycle - length[chain] + 1][chain] ^ inverting[chain])) begin
          if (first_mismatch < 0) first_mismatch = cycle;
          mismatches = mismatches + 1;
        end
      if (mismatches == 0) begin
        $display("scan_shift: chain %0d: ok, %0d flops, %s", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting");
      end else begin
        failures = failures + 1;
        $display("scan_shift: FAIL: chain %0d: %0d of %0d bits differ after %0d flops (%s), first in cycle %0d",
                 chain, mismatches, bit_count, length[chain],
                 inverting[chain] ? "inverting" : "not inverting", first_mismatch);

        // find the length that the chain shows instead, if any
        found = 0;
        for (delay = 1; delay <= cycles - bit_count && !found; delay = delay + 1) begin
          if (count_mismatches(chain, delay, 1'b0, 1) == 0) begin
            found = 1; found_delay = delay; found_inverting = 1'b0;
          end else if (count_mismatches(chain, delay, 1'b1, 1) == 0) begin
            found = 1; found_delay = delay; found_inverting = 1'b1;
          end
        end
        if (found)
          $display("scan_shift:   scan_out[%0d] gives back scan_in[%0d] after %0d flops (%s)",
                   chain, chain, found_delay, found_inverting ? "inverting" : "not inverting");
        else
          $display("scan_shift:   scan_out[%0d] does not give back scan_in[%0d] at any length up to %0d",
                   chain, chain, cycles - bit_count);
      end
    end

    if (failures != 0) begin
      $display("scan_shift: FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
