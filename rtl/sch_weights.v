// Weight array and read ports

module sch_weights #(
  parameter G = 3,
  parameter FINAL = 0
) (
  input clk,
  input reset,
  input scan_en,
  input [31:0] write_enable,
  input [159:0] write_column,
  input [127:0] write_value,
  input load,
  input [159:0] match,
  input [160*G-1:0] match_plus,
  input [160*G-1:0] match_minus,
  input [159:0] walk,
  input [31:0] mask,
  output [127:0] current_weight,
  output [127:0] current_port,
  output [127:0] walk_current_port,
  output [127:0] walk_port,
  output [128*G-1:0] plus_port,
  output [128*G-1:0] minus_port
);

  genvar i;
  genvar j;
  genvar g;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_row
      wire row_clock;
      wire port_clock;
      reg [127:0] row;
      wire [4:0] column;
      wire [4:0] current_select;
      wire [4:0] walk_select;
      wire [3:0] current_read;
      wire [3:0] walk_read;
      reg [3:0] current_hold;
      reg [3:0] walk_hold;

      // gate the row on its write
      sch_icg u_write_gate (
        .clk(clk),
        .enable(write_enable[i]),
        .reset(reset),
        .test_enable(scan_en),
        .gated_clk(row_clock)
      );

      // write one column
      assign column = write_column[i*5 +: 5];

      for (j = 0; j < 32; j = j + 1) begin : g_column
        always @(posedge row_clock) begin
          if (reset)
            row[j*4 +: 4] <= 4'd0;
          else if (column == j)
            row[j*4 +: 4] <= write_value[i*4 +: 4];
        end
      end

      // read the current and walk ports
      assign current_select = match[i*5 +: 5];
      assign walk_select = walk[i*5 +: 5];
      assign current_read = row[current_select*4 +: 4];
      assign walk_read = row[walk_select*4 +: 4];
      assign current_weight[i*4 +: 4] = current_read;

      // hold the ports for the slot
      sch_icg u_port_gate (
        .clk(clk),
        .enable(load),
        .reset(reset),
        .test_enable(scan_en),
        .gated_clk(port_clock)
      );

      // mask the current pair for the swaps only
      always @(posedge port_clock) begin
        current_hold <= mask[i] ? 4'd0 : current_read;
        walk_hold <= walk_read;
      end

      assign current_port[i*4 +: 4] = current_hold;
      assign walk_port[i*4 +: 4] = walk_hold;

      // The walk reassigns every input at once, so it is scored from unmasked weights on
      // both sides. A masked current port there would let it move a lone masked flow.
      if (FINAL) begin : g_walk_current
        reg [3:0] walk_current_hold;

        always @(posedge port_clock)
          walk_current_hold <= current_read;

        assign walk_current_port[i*4 +: 4] = walk_current_hold;
      end
      else begin : g_walk_current_same
        assign walk_current_port[i*4 +: 4] = current_hold;
      end

      // read the rotated ports of every group
      for (g = 0; g < G; g = g + 1) begin : g_group
        wire [4:0] plus_select;
        wire [4:0] minus_select;
        reg [3:0] plus_hold;
        reg [3:0] minus_hold;

        assign plus_select = match_plus[g*160 + i*5 +: 5];
        assign minus_select = match_minus[g*160 + i*5 +: 5];

        always @(posedge port_clock) begin
          plus_hold <= row[plus_select*4 +: 4];
          minus_hold <= row[minus_select*4 +: 4];
        end

        assign plus_port[g*128 + i*4 +: 4] = plus_hold;
        assign minus_port[g*128 + i*4 +: 4] = minus_hold;
      end
    end
  endgenerate

endmodule
