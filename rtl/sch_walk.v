// Plain-changes walk and its gain

module sch_walk (
  input clk,
  input reset,
  input scan_en,
  input [3:0] phase,
  output [159:0] walk,
  output [159:0] walk_inverse,
  input [127:0] current_port,
  input [127:0] walk_port,
  output [6:0] walk_gain
);

  genvar p;
  genvar n;
  genvar v;
  genvar b;

  // Walk state. Beside the list, each value v above 0 keeps its direction and
  // its offset (0 to v) among the values below it, so that the largest mobile
  // value is the largest one that has not reached the end of its sweep.
  reg [159:0] value;
  reg [159:0] position;
  wire [31:1] right;

  assign walk = value;
  assign walk_inverse = position;

  // hold the step found in the slot
  reg found;
  reg [4:0] mover;
  reg [4:0] from;
  reg toward_right;
  reg [31:1] flip;
  reg [4:0] step_target;
  reg [4:0] step_passed;

  // gate the state to the slot boundary
  wire walk_clock;

  sch_icg u_walk_gate (
    .clk(clk),
    .enable(phase[3]),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(walk_clock)
  );

  // keep the sweep of each value and find the values that can move
  wire [31:0] movable;

  assign movable[0] = 1'b0;

  generate
    for (v = 1; v < 32; v = v + 1) begin : g_sweep
      localparam SIZE = (v < 2) ? 1 : (v < 4) ? 2 : (v < 8) ? 3 : (v < 16) ? 4 : 5;
      localparam [SIZE-1:0] TOP = v;
      localparam [4:0] NUMBER = v;
      reg heading_right;
      reg [SIZE-1:0] offset;
      wire is_mover;

      assign is_mover = mover == NUMBER;

      always @(posedge walk_clock) begin
        if (reset | ~found) begin
          heading_right <= 1'b0;
          offset <= {SIZE{1'b0}};
        end
        else begin
          if (flip[v])
            heading_right <= ~heading_right;

          if (is_mover & toward_right)
            offset <= offset - 1'b1;
          else if (is_mover)
            offset <= offset + 1'b1;
        end
      end

      assign right[v] = heading_right;
      assign movable[v] = heading_right ? (offset != {SIZE{1'b0}}) : (offset != TOP);
    end
  endgenerate

  // take the largest one, and reverse every value above it
  wire [31:0] movable_above;

  assign movable_above[31] = 1'b0;

  generate
    for (v = 0; v < 31; v = v + 1) begin : g_above
      assign movable_above[v] = movable_above[v+1] | movable[v+1];
    end
  endgenerate

  wire [31:0] largest;
  wire [31:1] reverse;
  wire [4:0] mover_value;
  wire [4:0] mover_position;
  wire mover_right;

  assign largest = movable & ~movable_above;
  assign reverse = ~(movable[31:1] | movable_above[31:1]);

  generate
    for (b = 0; b < 5; b = b + 1) begin : g_mover
      wire [31:0] value_bit;
      wire [31:0] position_bit;

      for (v = 0; v < 32; v = v + 1) begin : g_value
        localparam [4:0] NUMBER = v;
        assign value_bit[v] = NUMBER[b];
        assign position_bit[v] = position[v*5 + b];
      end

      assign mover_value[b] = |(largest & value_bit);
      assign mover_position[b] = |(largest & position_bit);
    end
  endgenerate

  assign mover_right = |(largest[31:1] & right[31:1]);

  always @(posedge clk) begin
    if (reset) begin
      found <= 1'b0;
      mover <= 5'd0;
      from <= 5'd0;
      toward_right <= 1'b0;
      flip <= 31'd0;
    end
    else begin
      found <= |movable;
      mover <= mover_value;
      from <= mover_position;
      toward_right <= mover_right;
      flip <= reverse;
    end
  end

  // find the neighbour it passes
  wire [4:0] target;
  wire [4:0] passed;

  assign target = toward_right ? from + 5'd1 : from - 5'd1;
  assign passed = value[target*5 +: 5];

  always @(posedge clk) begin
    if (reset) begin
      step_target <= 5'd0;
      step_passed <= 5'd0;
    end
    else begin
      step_target <= target;
      step_passed <= passed;
    end
  end

  // swap the mover with its neighbour
  generate
    for (v = 0; v < 32; v = v + 1) begin : g_step
      localparam [4:0] NUMBER = v;
      wire at_from;
      wire at_target;
      wire is_mover;
      wire is_passed;

      assign at_from = from == NUMBER;
      assign at_target = step_target == NUMBER;
      assign is_mover = mover == NUMBER;
      assign is_passed = step_passed == NUMBER;

      always @(posedge walk_clock) begin
        if (reset | ~found) begin
          value[v*5 +: 5] <= NUMBER;
          position[v*5 +: 5] <= NUMBER;
        end
        else begin
          if (at_from)
            value[v*5 +: 5] <= step_passed;
          else if (at_target)
            value[v*5 +: 5] <= mover;

          if (is_mover)
            position[v*5 +: 5] <= step_target;
          else if (is_passed)
            position[v*5 +: 5] <= from;
        end
      end
    end
  endgenerate

  // sum the walk ports against the current ports, first levels
  wire partial_clock;
  reg [55:0] partial;

  sch_icg u_partial_gate (
    .clk(clk),
    .enable(phase[1]),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(partial_clock)
  );

  generate
    for (n = 0; n < 8; n = n + 1) begin : g_partial
      wire [6:0] term [0:3];

      for (p = 0; p < 4; p = p + 1) begin : g_term
        assign term[p] = {3'b000, walk_port[(4*n+p)*4 +: 4]} - {3'b000, current_port[(4*n+p)*4 +: 4]};
      end

      always @(posedge partial_clock)
        partial[n*7 +: 7] <= term[0] + term[1] + term[2] + term[3];
    end
  endgenerate

  // finish the sum and saturate it
  wire [9:0] extended [0:7];
  wire [9:0] pair [0:3];
  wire [9:0] half [0:1];
  wire [9:0] total;
  wire too_high;
  wire too_low;
  reg [6:0] total_hold;

  generate
    for (n = 0; n < 8; n = n + 1) begin : g_extend
      assign extended[n] = {{3{partial[n*7 + 6]}}, partial[n*7 +: 7]};
    end
    for (n = 0; n < 4; n = n + 1) begin : g_pair
      assign pair[n] = extended[2*n] + extended[2*n+1];
    end
  endgenerate

  assign half[0] = pair[0] + pair[1];
  assign half[1] = pair[2] + pair[3];
  assign total = half[0] + half[1];
  assign too_high = ~total[9] & (total[8:6] != 3'b000);
  assign too_low = total[9] & (total[8:6] != 3'b111);

  always @(posedge clk) begin
    if (reset)
      total_hold <= 7'd0;
    else if (phase[2]) begin
      if (too_high)
        total_hold <= 7'd63;
      else if (too_low)
        total_hold <= 7'h40;
      else
        total_hold <= total[6:0];
    end
  end

  assign walk_gain = total_hold;

endmodule
