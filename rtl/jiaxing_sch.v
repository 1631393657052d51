// Jiaxing crossbar scheduler

module jiaxing_sch #(
  parameter G = 1
) (
  input clk,
  input rst_n,
  input [31:0] in_valid,
  input [31:0] in_kind,
  input [159:0] in_output,
  input [479:0] in_pointer,
  input [31:0] in_eop,
  output [31:0] in_credit,
  output [31:0] gnt_valid,
  output [159:0] gnt_output,
  output [31:0] xbar_valid,
  output [159:0] xbar_input,
  input [31:0] eg_stop,
  input ahb_hsel,
  input [15:0] ahb_haddr,
  input [1:0] ahb_htrans,
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  input [31:0] ahb_hwdata,
  input ahb_hready,
  output [31:0] ahb_hrdata,
  output ahb_hreadyout,
  output ahb_hresp,
  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out
);

`ifdef JIAXING_FINAL
  localparam FINAL = 1;
`else
  localparam FINAL = 0;
`endif

  genvar i;
  genvar g;

  // Scan insertion drives the chain outputs.
  assign scan_out = 16'd0;

  // synchronize the reset
  wire reset;

  sch_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset)
  );

  // registers and start-up
  wire sweep_active;
  wire [4:0] sweep_addr;
  wire link_open;
  wire credit_init;
  wire sched_enable;
  wire walk_enable;
  wire [3:0] seed_we;
  wire [15:0] seed_wdata;
  wire [63:0] lfsr_state;
  wire [31:0] limit_we;
  wire [15:0] limit_wdata;
  wire [511:0] limit_value;
  wire ev_decision;
  wire ev_change;
  wire ev_walk_win;
  wire [5:0] ev_grants;
  wire [31:0] err;
  wire [31:0] qs_req;
  wire [4:0] qs_entry;
  wire qs_urgent;
  wire [31:0] qs_valid;
  wire [46*32-1:0] qs_data;

  sch_regs #(
    .G(G),
    .FINAL(FINAL)
  ) u_regs (
    .clk(clk),
    .reset(reset),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .link_open(link_open),
    .credit_init(credit_init),
    .sched_enable(sched_enable),
    .walk_enable(walk_enable),
    .seed_we(seed_we),
    .seed_wdata(seed_wdata),
    .lfsr_state(lfsr_state),
    .limit_we(limit_we),
    .limit_wdata(limit_wdata),
    .limit_value(limit_value),
    .ev_decision(ev_decision),
    .ev_change(ev_change),
    .ev_walk_win(ev_walk_win),
    .ev_grants(ev_grants),
    .err(err),
    .qs_req(qs_req),
    .qs_entry(qs_entry),
    .qs_urgent(qs_urgent),
    .qs_valid(qs_valid),
    .qs_data(qs_data)
  );

  // intake and queue state of every input
  wire [31:0] wt_we;
  wire [159:0] wt_col;
  wire [127:0] wt_val;
  wire [31:0] ret_valid;
  wire [159:0] ret_output;
  wire [31:0] ret_eop;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_in
      wire head_valid;
      wire head_kind;
      wire [4:0] head_output;
      wire [14:0] head_pointer;
      wire head_eop;
      wire head_pop;

      sch_intake u_intake (
        .clk(clk),
        .reset(reset),
        .link_open(link_open),
        .credit_init(credit_init),
        .in_valid(in_valid[i]),
        .in_kind(in_kind[i]),
        .in_output(in_output[i*5 +: 5]),
        .in_pointer(in_pointer[i*15 +: 15]),
        .in_eop(in_eop[i]),
        .in_credit(in_credit[i]),
        .head_valid(head_valid),
        .head_kind(head_kind),
        .head_output(head_output),
        .head_pointer(head_pointer),
        .head_eop(head_eop),
        .head_pop(head_pop)
      );

      sch_qstate u_qstate (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .sweep_active(sweep_active),
        .sweep_addr(sweep_addr),
        .head_valid(head_valid),
        .head_kind(head_kind),
        .head_output(head_output),
        .head_pointer(head_pointer),
        .head_eop(head_eop),
        .head_pop(head_pop),
        .qs_req(qs_req[i]),
        .qs_entry(qs_entry),
        .qs_urgent(qs_urgent),
        .qs_valid(qs_valid[i]),
        .qs_data(qs_data[i*46 +: 46]),
        .wt_we(wt_we[i]),
        .wt_col(wt_col[i*5 +: 5]),
        .wt_val(wt_val[i*4 +: 4]),
        .ret_valid(ret_valid[i]),
        .ret_output(ret_output[i*5 +: 5]),
        .ret_eop(ret_eop[i]),
        .err(err[i])
      );
    end
  endgenerate

  // slot pipeline
  wire [3:0] phase;
  wire [159:0] match;
  wire [160*G-1:0] match_plus;
  wire [160*G-1:0] match_minus;
  wire [5*G-1:0] rotation;
  wire [159:0] walk;
  wire [159:0] walk_inverse;
  wire [31:0] mask;
  wire [127:0] current_weight;
  wire [127:0] current_port;
  wire [127:0] walk_current_port;
  wire [127:0] walk_port;
  wire [128*G-1:0] plus_port;
  wire [128*G-1:0] minus_port;
  wire [192*G-1:0] gain;
  wire [6:0] walk_gain;

  sch_weights #(
    .G(G),
    .FINAL(FINAL)
  ) u_weights (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_enable(wt_we),
    .write_column(wt_col),
    .write_value(wt_val),
    .load(phase[0]),
    .match(match),
    .match_plus(match_plus),
    .match_minus(match_minus),
    .walk(walk),
    .mask(mask),
    .current_weight(current_weight),
    .current_port(current_port),
    .walk_current_port(walk_current_port),
    .walk_port(walk_port),
    .plus_port(plus_port),
    .minus_port(minus_port)
  );

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_grp
      if (g < G) begin : g_used
        sch_group #(
          .INDEX(g)
        ) u_group (
          .clk(clk),
          .reset(reset),
          .scan_en(scan_en),
          .slot_end(phase[3]),
          .gain_load(phase[1]),
          .seed_write(seed_we[g]),
          .seed_data(seed_wdata),
          .lfsr_state(lfsr_state[g*16 +: 16]),
          .rotation(rotation[g*5 +: 5]),
          .match(match),
          .match_plus(match_plus[g*160 +: 160]),
          .match_minus(match_minus[g*160 +: 160]),
          .current_port(current_port),
          .plus_port(plus_port[g*128 +: 128]),
          .minus_port(minus_port[g*128 +: 128]),
          .gain(gain[g*192 +: 192])
        );
      end
      else begin : g_unused
        assign lfsr_state[g*16 +: 16] = 16'd0;
      end
    end
  endgenerate

  sch_walk u_walk (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .phase(phase),
    .walk(walk),
    .walk_inverse(walk_inverse),
    .current_port(walk_current_port),
    .walk_port(walk_port),
    .walk_gain(walk_gain)
  );

  wire select_walk;
  wire change;
  wire [31:0] select_first;
  wire [31:0] select_second;
  wire [31:0] output_first;
  wire [31:0] output_second;
  wire [4:0] first;
  wire [4:0] second;
  wire [4:0] first_output;
  wire [4:0] second_output;

  sch_compare #(
    .G(G)
  ) u_compare (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .tree_load(phase[2]),
    .walk_enable(walk_enable),
    .gain(gain),
    .rotation(rotation),
    .match(match),
    .match_plus(match_plus),
    .walk_gain(walk_gain),
    .select_walk(select_walk),
    .change(change),
    .select_first(select_first),
    .select_second(select_second),
    .output_first(output_first),
    .output_second(output_second),
    .first(first),
    .second(second),
    .first_output(first_output),
    .second_output(second_output)
  );

  // match, grants and selects
  wire [31:0] mark;
  wire [31:0] retire_marked;
  wire [31:0] grant;
  wire [31:0] pair_change;

  sch_match #(
    .FINAL(FINAL)
  ) u_match (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sched_enable(sched_enable),
    .phase(phase),
    .match(match),
    .walk(walk),
    .walk_inverse(walk_inverse),
    .select_walk(select_walk),
    .change(change),
    .select_first(select_first),
    .select_second(select_second),
    .output_first(output_first),
    .output_second(output_second),
    .first(first),
    .second(second),
    .first_output(first_output),
    .second_output(second_output),
    .current_weight(current_weight),
    .eg_stop(eg_stop),
    .ret_valid(ret_valid),
    .ret_output(ret_output),
    .mark(mark),
    .retire_marked(retire_marked),
    .grant(grant),
    .pair_change(pair_change),
    .gnt_valid(gnt_valid),
    .gnt_output(gnt_output),
    .xbar_valid(xbar_valid),
    .xbar_input(xbar_input),
    .ev_decision(ev_decision),
    .ev_change(ev_change),
    .ev_walk_win(ev_walk_win),
    .ev_grants(ev_grants)
  );

  // limit rule of the final revision
  generate
    if (FINAL) begin : g_limit
      sch_limit u_limit (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .limit_we(limit_we),
        .limit_wdata(limit_wdata),
        .limit_value(limit_value),
        .match(match),
        .grant(grant),
        .pair_change(pair_change),
        .retire_marked(retire_marked),
        .ret_eop(ret_eop),
        .ret_output(ret_output),
        .mark(mark),
        .mask(mask)
      );
    end
    else begin : g_no_limit
      assign limit_value = 512'd0;
      assign mark = 32'd0;
      assign mask = 32'd0;
    end
  endgenerate

endmodule
