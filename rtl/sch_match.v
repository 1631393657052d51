// Match, grants and crossbar selects

module sch_match #(
  parameter FINAL = 0
) (
  input clk,
  input reset,
  input scan_en,
  input sched_enable,
  output [3:0] phase,
  output [159:0] match,
  input [159:0] walk,
  input [159:0] walk_inverse,
  input select_walk,
  input change,
  input [31:0] select_first,
  input [31:0] select_second,
  input [31:0] output_first,
  input [31:0] output_second,
  input [4:0] first,
  input [4:0] second,
  input [4:0] first_output,
  input [4:0] second_output,
  input [127:0] current_weight,
  input [31:0] eg_stop,
  input [31:0] ret_valid,
  input [159:0] ret_output,
  input [31:0] mark,
  output [31:0] retire_marked,
  output [31:0] grant,
  output [31:0] pair_change,
  output [31:0] gnt_valid,
  output [159:0] gnt_output,
  output [31:0] xbar_valid,
  output [159:0] xbar_input,
  output ev_decision,
  output ev_change,
  output ev_walk_win,
  output [5:0] ev_grants
);

  genvar i;
  genvar p;

  // build the identity match of the reset
  wire [159:0] identity;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_identity
      assign identity[i*5 +: 5] = i;
    end
  endgenerate

  // count the phases of the slot
  reg [3:0] phase_hold;

  always @(posedge clk) begin
    if (reset)
      phase_hold <= 4'b0001;
    else
      phase_hold <= {phase_hold[2:0], phase_hold[3]};
  end

  assign phase = phase_hold;

  // update the match at the end of the slot
  wire update;
  wire match_clock;
  reg [159:0] forward;
  reg [159:0] inverse;

  assign update = phase_hold[3] & sched_enable;

  sch_icg u_match_gate (
    .clk(clk),
    .enable(update),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(match_clock)
  );

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_update
      wire [4:0] own;

      assign own = forward[i*5 +: 5];

      always @(posedge match_clock) begin
        if (reset) begin
          forward[i*5 +: 5] <= identity[i*5 +: 5];
          inverse[i*5 +: 5] <= identity[i*5 +: 5];
        end
        else begin
          if (select_walk)
            forward[i*5 +: 5] <= walk[i*5 +: 5];
          else if (select_first[i])
            forward[i*5 +: 5] <= second_output;
          else if (select_second[i])
            forward[i*5 +: 5] <= first_output;

          if (select_walk)
            inverse[i*5 +: 5] <= walk_inverse[i*5 +: 5];
          else if (output_first[i])
            inverse[i*5 +: 5] <= second;
          else if (output_second[i])
            inverse[i*5 +: 5] <= first;
        end
      end

      // flag inputs whose output changes
      assign pair_change[i] = update & (select_first[i] | select_second[i] | (select_walk & (walk[i*5 +: 5] != own)));
    end
  endgenerate

  assign match = forward;

  // signal the decisions to the counters
  assign ev_decision = update;
  assign ev_change = update & change;
  assign ev_walk_win = update & select_walk;

  // sample the egress stops for the slot after next
  reg [31:0] stop_sample;
  reg [31:0] stop;

  always @(posedge clk) begin
    if (reset) begin
      stop_sample <= 32'd0;
      stop <= 32'd0;
    end
    else if (phase_hold[3]) begin
      stop_sample <= eg_stop;
      stop <= stop_sample;
    end
  end

  // test each input for a grant
  wire [31:0] ready;

  wire decide;

  assign decide = phase_hold[0] & sched_enable;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_grant
      // unacknowledged grants, oldest first
      reg [2:0] listed;
      reg [14:0] listed_output;
      wire [4:0] output_now;
      wire [3:0] weight;
      wire [2:0] same;
      wire [1:0] pending;
      wire enough;

      assign output_now = forward[i*5 +: 5];
      assign weight = current_weight[i*4 +: 4];

      for (p = 0; p < 3; p = p + 1) begin : g_same
        assign same[p] = listed[p] & (listed_output[p*5 +: 5] == output_now);
      end

      assign pending = {1'b0, same[0]} + {1'b0, same[1]} + {1'b0, same[2]};
      assign enough = weight > {2'b00, pending};
      assign ready[i] = decide & ~listed[2] & enough;
      assign grant[i] = ready[i] & ~stop[output_now];

      // retire the oldest entry with the departure's output
      wire [4:0] departed;
      wire [2:0] hit;
      wire [2:0] oldest;
      wire [2:0] kept;
      wire [14:0] kept_output;
      wire [2:0] appended;

      assign departed = ret_output[i*5 +: 5];

      for (p = 0; p < 3; p = p + 1) begin : g_hit
        assign hit[p] = ret_valid[i] & listed[p] & (listed_output[p*5 +: 5] == departed);
      end

      assign oldest[0] = hit[0];
      assign oldest[1] = hit[1] & ~hit[0];
      assign oldest[2] = hit[2] & ~hit[1] & ~hit[0];

      // close the gap behind a retired entry
      assign kept[0] = oldest[0] ? listed[1] : listed[0];
      assign kept[1] = (oldest[0] | oldest[1]) ? listed[2] : listed[1];
      assign kept[2] = (oldest[0] | oldest[1] | oldest[2]) ? 1'b0 : listed[2];
      assign kept_output[4:0] = oldest[0] ? listed_output[9:5] : listed_output[4:0];
      assign kept_output[9:5] = (oldest[0] | oldest[1]) ? listed_output[14:10] : listed_output[9:5];
      assign kept_output[14:10] = listed_output[14:10];

      // append a grant behind the kept entries
      assign appended[0] = grant[i] & ~kept[0];
      assign appended[1] = grant[i] & kept[0] & ~kept[1];
      assign appended[2] = grant[i] & kept[1] & ~kept[2];

      for (p = 0; p < 3; p = p + 1) begin : g_entry
        always @(posedge clk) begin
          if (reset) begin
            listed[p] <= 1'b0;
            listed_output[p*5 +: 5] <= 5'd0;
          end
          else if (appended[p]) begin
            listed[p] <= 1'b1;
            listed_output[p*5 +: 5] <= output_now;
          end
          else begin
            listed[p] <= kept[p];
            listed_output[p*5 +: 5] <= kept_output[p*5 +: 5];
          end
        end
      end

      // keep the marks of the limit rule beside the entries
      if (FINAL) begin : g_mark
        reg [2:0] marked;
        wire [2:0] kept_mark;

        assign kept_mark[0] = oldest[0] ? marked[1] : marked[0];
        assign kept_mark[1] = (oldest[0] | oldest[1]) ? marked[2] : marked[1];
        assign kept_mark[2] = marked[2];
        assign retire_marked[i] = |(oldest & marked);

        for (p = 0; p < 3; p = p + 1) begin : g_entry
          always @(posedge clk) begin
            if (reset | pair_change[i])
              marked[p] <= 1'b0;
            else if (appended[p])
              marked[p] <= mark[i];
            else
              marked[p] <= kept_mark[p];
          end
        end
      end
      else begin : g_no_mark
        assign retire_marked[i] = 1'b0;
      end
    end
  endgenerate

  // find the grant of each output's input
  wire [31:0] grant_by_output;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_by_output
      // Take the matched input's readiness and this output's stop, which
      // keeps the stop off the path through the inverse.
      assign grant_by_output[i] = ready[inverse[i*5 +: 5]] & ~stop[i];
    end
  endgenerate


  // drive the grants and selects for one slot
  wire hold_clock;
  reg [31:0] granted;
  reg [31:0] selected;
  reg [159:0] granted_output;
  reg [159:0] selected_input;

  always @(posedge clk) begin
    if (reset) begin
      granted <= 32'd0;
      selected <= 32'd0;
    end
    else begin
      granted <= grant;
      selected <= grant_by_output;
    end
  end

  sch_icg u_select_gate (
    .clk(clk),
    .enable(phase_hold[0]),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(hold_clock)
  );

  always @(posedge hold_clock) begin
    if (reset) begin
      granted_output <= identity;
      selected_input <= identity;
    end
    else begin
      granted_output <= forward;
      selected_input <= inverse;
    end
  end

  // count the grants of the slot from the registered pulses
  wire [5:0] count [0:62];

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_count_leaf
      assign count[i] = {5'd0, granted[i]};
    end
    for (i = 0; i < 31; i = i + 1) begin : g_count_node
      assign count[32 + i] = count[2*i] + count[2*i + 1];
    end
  endgenerate

  // register the count, so that the counter adds it in phase 2
  reg [5:0] granted_count;

  always @(posedge clk) begin
    if (reset)
      granted_count <= 6'd0;
    else
      granted_count <= count[62];
  end

  assign ev_grants = granted_count;

  assign gnt_valid = granted;
  assign gnt_output = granted_output;
  assign xbar_valid = selected;
  assign xbar_input = selected_input;

endmodule
