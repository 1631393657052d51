// Candidate comparison

module sch_compare #(
  parameter G = 3
) (
  input clk,
  input reset,
  input scan_en,
  input tree_load,
  input walk_enable,
  input [192*G-1:0] gain,
  input [5*G-1:0] rotation,
  input [159:0] match,
  input [160*G-1:0] match_plus,
  input [6:0] walk_gain,
  output select_walk,
  output change,
  output [31:0] select_first,
  output [31:0] select_second,
  output [31:0] output_first,
  output [31:0] output_second,
  output [4:0] first,
  output [4:0] second,
  output [4:0] first_output,
  output [4:0] second_output
);

  // Levels of four-way nodes before the registers, and the finalists per group
  localparam LEVELS = 2;
  localparam FINALISTS = 32 >> (2 * LEVELS);
  localparam COUNT = G * FINALISTS;

  // A node holds gain, first input, second input, and their outputs.
  localparam WIDTH = 26;

  genvar g;
  genvar l;
  genvar n;
  genvar a;
  genvar b;
  genvar e;

  wire [COUNT*WIDTH-1:0] leader;

  generate
    for (g = 0; g < G; g = g + 1) begin : g_tree
      wire [32*WIDTH-1:0] level [0:LEVELS];
      wire [4:0] shift;

      assign shift = rotation[g*5 +: 5];

      // build the leaves of the group
      for (n = 0; n < 32; n = n + 1) begin : g_leaf
        wire [4:0] index;
        wire [4:0] partner;

        assign index = n;
        assign partner = index + shift;
        assign level[0][n*WIDTH +: WIDTH] = {gain[g*192 + n*6 +: 6], index, partner, match[n*5 +: 5], match_plus[g*160 + n*5 +: 5]};
      end

      // keep the highest gain of four, the lowest index on a tie
      for (l = 0; l < LEVELS; l = l + 1) begin : g_level
        localparam NODES = 8 >> (2 * l);
        for (n = 0; n < NODES; n = n + 1) begin : g_node
          wire [WIDTH-1:0] entrant [0:3];
          wire [5:0] key [0:3];
          wire [3:0] win;

          for (a = 0; a < 4; a = a + 1) begin : g_entrant
            assign entrant[a] = level[l][(4*n+a)*WIDTH +: WIDTH];
            assign key[a] = {~entrant[a][25], entrant[a][24:20]};
          end

          // compare every pair, a later entrant must be strictly higher
          wire above_10;
          wire above_20;
          wire above_30;
          wire above_21;
          wire above_31;
          wire above_32;

          assign above_10 = key[1] > key[0];
          assign above_20 = key[2] > key[0];
          assign above_30 = key[3] > key[0];
          assign above_21 = key[2] > key[1];
          assign above_31 = key[3] > key[1];
          assign above_32 = key[3] > key[2];
          assign win[0] = ~above_10 & ~above_20 & ~above_30;
          assign win[1] = above_10 & ~above_21 & ~above_31;
          assign win[2] = above_20 & above_21 & ~above_32;
          assign win[3] = above_30 & above_31 & above_32;

          assign level[l+1][n*WIDTH +: WIDTH] = ({WIDTH{win[0]}} & entrant[0]) | ({WIDTH{win[1]}} & entrant[1])
                                              | ({WIDTH{win[2]}} & entrant[2]) | ({WIDTH{win[3]}} & entrant[3]);
        end
        assign level[l+1][32*WIDTH-1:NODES*WIDTH] = {(32-NODES)*WIDTH{1'b0}};
      end

      assign leader[g*FINALISTS*WIDTH +: FINALISTS*WIDTH] = level[LEVELS][FINALISTS*WIDTH-1:0];
    end
  endgenerate

  // hold the finalists
  // The upper index bits of a finalist follow from its place, so they are not held.
  localparam PLACE = 5 - 2 * LEVELS;
  localparam HELD = WIDTH - PLACE;

  wire finalist_clock;
  wire [COUNT*WIDTH-1:0] finalist;

  sch_icg u_finalist_gate (
    .clk(clk),
    .enable(tree_load),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(finalist_clock)
  );

  generate
    for (a = 0; a < COUNT; a = a + 1) begin : g_finalist
      localparam integer ORDER = a % FINALISTS;
      localparam [PLACE-1:0] SPOT = ORDER[PLACE-1:0];
      reg [HELD-1:0] held;

      always @(posedge finalist_clock)
        held <= {leader[a*WIDTH + 20 +: 6], leader[a*WIDTH +: 20 - PLACE]};

      assign finalist[a*WIDTH +: WIDTH] = {held[HELD-1 -: 6], SPOT, held[20-PLACE-1:0]};
    end
  endgenerate

  // compare every pair of finalists
  wire [6:0] walk_key;
  wire [COUNT-1:0] win;
  wire [COUNT-1:0] walk_beats;

  assign walk_key = {~walk_gain[6], walk_gain[5:0]};

  generate
    for (a = 0; a < COUNT; a = a + 1) begin : g_candidate
      wire [5:0] own;
      wire [6:0] key;
      wire [COUNT-1:0] beats;
      wire positive;
      wire ahead_of_walk;

      assign own = finalist[a*WIDTH + 20 +: 6];
      assign key = {~own[5], own};
      assign positive = ~own[5] & (own[4:0] != 5'd0);
      assign ahead_of_walk = ~walk_enable | (key >= walk_key);
      assign walk_beats[a] = walk_key > key;

      for (b = 0; b < COUNT; b = b + 1) begin : g_against
        if (b < a) begin : g_lower
          wire [5:0] other;

          assign other = finalist[b*WIDTH + 20 +: 6];
          assign beats[b] = key > {~other[5], other};
        end
        else if (b > a) begin : g_higher
          wire [5:0] other;

          assign other = finalist[b*WIDTH + 20 +: 6];
          assign beats[b] = key >= {~other[5], other};
        end
        else begin : g_self
          assign beats[b] = 1'b1;
        end
      end

      assign win[a] = positive & ahead_of_walk & (&beats);
    end
  endgenerate

  assign select_walk = walk_enable & ~walk_gain[6] & (walk_gain[5:0] != 6'd0) & (&walk_beats);
  assign change = select_walk | (|win);

  // decode the winner into per-entry selects
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_entry
      wire [COUNT-1:0] first_hit;
      wire [COUNT-1:0] second_hit;
      wire [COUNT-1:0] first_output_hit;
      wire [COUNT-1:0] second_output_hit;

      for (a = 0; a < COUNT; a = a + 1) begin : g_candidate
        wire [19:0] own;

        assign own = finalist[a*WIDTH +: 20];
        assign first_hit[a] = win[a] & (own[19:15] == e);
        assign second_hit[a] = win[a] & (own[14:10] == e);
        assign first_output_hit[a] = win[a] & (own[9:5] == e);
        assign second_output_hit[a] = win[a] & (own[4:0] == e);
      end

      assign select_first[e] = |first_hit;
      assign select_second[e] = |second_hit;
      assign output_first[e] = |first_output_hit;
      assign output_second[e] = |second_output_hit;
    end
  endgenerate

  // pass the winner's inputs and outputs
  wire [19:0] chosen [0:COUNT];

  assign chosen[0] = 20'd0;

  generate
    for (a = 0; a < COUNT; a = a + 1) begin : g_chosen
      assign chosen[a+1] = chosen[a] | (win[a] ? finalist[a*WIDTH +: 20] : 20'd0);
    end
  endgenerate

  assign first = chosen[COUNT][19:15];
  assign second = chosen[COUNT][14:10];
  assign first_output = chosen[COUNT][9:5];
  assign second_output = chosen[COUNT][4:0];

endmodule
