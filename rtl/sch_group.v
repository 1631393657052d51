// Scoring group

module sch_group #(
  parameter INDEX = 0
) (
  input clk,
  input reset,
  input scan_en,
  input slot_end,
  input gain_load,
  input seed_write,
  input [15:0] seed_data,
  output [15:0] lfsr_state,
  output [4:0] rotation,
  input [159:0] match,
  output [159:0] match_plus,
  output [159:0] match_minus,
  input [127:0] current_port,
  input [127:0] plus_port,
  input [127:0] minus_port,
  output [191:0] gain
);

  localparam [15:0] RESET_SEED = (INDEX == 0) ? 16'hACE1 :
                                 (INDEX == 1) ? 16'h1D2B :
                                 (INDEX == 2) ? 16'h7F3C : 16'h5A96;
  localparam [4:0] RESET_ROTATION = (RESET_SEED[4:0] == 5'd0) ? 5'd16 : RESET_SEED[4:0];

  reg [15:0] state;
  reg [4:0] shift;
  wire [15:0] stepped;
  wire [15:0] next_state;
  wire [4:0] next_shift;

  // step the LFSR
  assign stepped = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  assign next_state = seed_write ? seed_data : stepped;
  assign next_shift = (next_state[4:0] == 5'd0) ? 5'd16 : next_state[4:0];

  always @(posedge clk) begin
    if (reset)
      state <= RESET_SEED;
    else if (slot_end | seed_write)
      state <= next_state;
  end

  // draw the rotation at the slot boundary
  always @(posedge clk) begin
    if (reset)
      shift <= RESET_ROTATION;
    else if (slot_end)
      shift <= next_shift;
  end

  assign lfsr_state = state;
  assign rotation = shift;

  // rotate the match both ways
  wire [159:0] plus_stage [0:5];
  wire [159:0] minus_stage [0:5];

  assign plus_stage[0] = match;
  assign minus_stage[0] = match;

  genvar b;
  generate
    for (b = 0; b < 5; b = b + 1) begin : g_match_rotate
      localparam WIDTH = 5 << b;
      assign plus_stage[b+1] = shift[b] ? {plus_stage[b][WIDTH-1:0], plus_stage[b][159:WIDTH]} : plus_stage[b];
      assign minus_stage[b+1] = shift[b] ? {minus_stage[b][159-WIDTH:0], minus_stage[b][159:160-WIDTH]} : minus_stage[b];
    end
  endgenerate

  assign match_plus = plus_stage[5];
  assign match_minus = minus_stage[5];

  // form both halves of each swap
  wire [159:0] own_change;
  wire [159:0] partner_change;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_half
      wire [4:0] current;
      wire [4:0] plus;
      wire [4:0] minus;

      assign current = {1'b0, current_port[i*4 +: 4]};
      assign plus = {1'b0, plus_port[i*4 +: 4]};
      assign minus = {1'b0, minus_port[i*4 +: 4]};
      assign own_change[i*5 +: 5] = plus - current;
      assign partner_change[i*5 +: 5] = minus - current;
    end
  endgenerate

  // bring each partner's half back to its pair
  wire [159:0] partner_stage [0:5];

  assign partner_stage[0] = partner_change;

  generate
    for (b = 0; b < 5; b = b + 1) begin : g_partner_rotate
      localparam WIDTH = 5 << b;
      assign partner_stage[b+1] = shift[b] ? {partner_stage[b][WIDTH-1:0], partner_stage[b][159:WIDTH]} : partner_stage[b];
    end
  endgenerate

  // register the swap gains
  wire gain_clock;
  reg [191:0] gain_hold;

  sch_icg u_gain_gate (
    .clk(clk),
    .enable(gain_load),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(gain_clock)
  );

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_gain
      wire [5:0] own;
      wire [5:0] partner;

      assign own = {own_change[i*5 + 4], own_change[i*5 +: 5]};
      assign partner = {partner_stage[5][i*5 + 4], partner_stage[5][i*5 +: 5]};

      always @(posedge gain_clock)
        gain_hold[i*6 +: 6] <= own + partner;
    end
  endgenerate

  assign gain = gain_hold;

endmodule
