// Queue-state pipeline of one input

module sch_qstate (
  input clk,
  input reset,
  input scan_en,
  input sweep_active,
  input [4:0] sweep_addr,
  input head_valid,
  input head_kind,
  input [4:0] head_output,
  input [14:0] head_pointer,
  input head_eop,
  output head_pop,
  input qs_req,
  input [4:0] qs_entry,
  input qs_urgent,
  output qs_valid,
  output [45:0] qs_data,
  output wt_we,
  output [4:0] wt_col,
  output [3:0] wt_val,
  output ret_valid,
  output [4:0] ret_output,
  output ret_eop,
  output err
);

  wire take_read;
  wire read_enable;
  reg [4:0] read_addr;
  wire [45:0] read_data;
  wire write_enable;
  wire [4:0] write_addr;
  wire [45:0] write_data;
  reg read_done;

  wire modify_clk;
  reg modify_valid;
  reg modify_kind;
  reg [4:0] modify_output;
  reg [14:0] modify_pointer;
  reg modify_eop;

  wire forward;
  wire [45:0] entry;
  wire [15:0] count;
  wire [14:0] head;
  wire [14:0] tail;
  wire empty;
  wire full;
  wire drop;
  wire [15:0] new_count;
  wire [14:0] new_head;
  wire [14:0] new_tail;
  wire [15:0] written_count;
  reg [3:0] written_weight;

  wire update_clk;
  reg update_write;
  reg update_retire;
  reg update_error;
  reg [4:0] update_output;
  reg update_eop;
  reg [45:0] update_entry;

  // Give the read port to a waiting AHB read when no notice is ready, or
  // when the read has waited its longest. The notice then stays at the head.
  assign take_read = qs_req & ~read_done & (~head_valid | qs_urgent);
  assign head_pop = head_valid & ~take_read;

  // Read during the sweep too. Each read meets the clearing write to its
  // entry, which leaves the bypass register of the wrapper defined.
  assign read_enable = sweep_active | head_pop | take_read;

  always @(*)
    if (sweep_active)
      read_addr = sweep_addr;
    else if (take_read)
      read_addr = qs_entry;
    else
      read_addr = head_output;

  sch_qram u_qram (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  // answer the AHB read in the cycle after its SRAM read
  always @(posedge clk)
    if (reset)
      read_done <= 1'b0;
    else
      read_done <= take_read;

  assign qs_valid = read_done;
  assign qs_data = read_data;

  // register the notice for the modify cycle
  always @(posedge clk)
    if (reset)
      modify_valid <= 1'b0;
    else
      modify_valid <= head_pop;

  sch_icg u_modify_gate (
    .clk(clk),
    .enable(head_valid),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(modify_clk)
  );

  always @(posedge modify_clk) begin
    modify_kind <= head_kind;
    modify_output <= head_output;
    modify_pointer <= head_pointer;
    modify_eop <= head_eop;
  end

  // Take the entry from the write-back register when the notice ahead went
  // to the same queue. One further back was written at the read edge and
  // comes through the wrapper's bypass. The match is found in the read
  // cycle, so that only a flop drives the select.
  reg forward_hold;

  always @(posedge clk)
    if (reset)
      forward_hold <= 1'b0;
    else
      forward_hold <= head_pop & modify_valid & (head_output == modify_output);

  assign forward = forward_hold;
  assign entry = forward ? update_entry : read_data;

  // split the entry into count, head and tail
  assign count = entry[45:30];
  assign head = entry[29:15];
  assign tail = entry[14:0];

  // find the bits that flip on an increment or a decrement
  wire [16:0] ones_below;
  wire [16:0] zeros_below;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index <= 16; bit_index = bit_index + 1) begin : g_prefix
      if (bit_index == 0) begin : g_first
        assign ones_below[bit_index] = 1'b1;
        assign zeros_below[bit_index] = 1'b1;
      end
      else begin : g_next
        assign ones_below[bit_index] = &count[bit_index-1:0];
        assign zeros_below[bit_index] = ~|count[bit_index-1:0];
      end
    end
  endgenerate

  // apply the arrival or departure
  assign empty = zeros_below[16];
  assign full = ones_below[16];
  assign drop = modify_kind ? empty : full;
  assign new_count = count ^ (modify_kind ? zeros_below[15:0] : ones_below[15:0]);
  assign new_head = (modify_kind | empty) ? modify_pointer : head;
  assign new_tail = modify_kind ? tail : modify_pointer;

  // register the result for the write-back cycle
  always @(posedge clk)
    if (reset) begin
      update_write <= 1'b0;
      update_retire <= 1'b0;
      update_error <= 1'b0;
    end
    else begin
      update_write <= modify_valid & ~drop;
      update_retire <= modify_valid & ~drop & modify_kind;
      update_error <= modify_valid & drop;
    end

  sch_icg u_update_gate (
    .clk(clk),
    .enable(modify_valid),
    .reset(reset),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always @(posedge update_clk)
    if (reset) begin
      update_output <= 5'd0;
      update_eop <= 1'b0;
    end
    else begin
      update_output <= modify_output;
      update_eop <= modify_eop;
    end

  // A dropped notice keeps the entry it saw, so that a notice behind it
  // still forwards the right value.
  always @(posedge update_clk)
    if (drop)
      update_entry <= entry;
    else
      update_entry <= {new_count, new_head, new_tail};

  assign written_count = update_entry[45:30];

  // quantize the written count in the write-back cycle
  always @(*)
    if (written_count[15:13] != 3'd0)
      written_weight = 4'd15;
    else if (written_count[12])
      written_weight = 4'd14;
    else if (written_count[11])
      written_weight = 4'd13;
    else if (written_count[10])
      written_weight = 4'd12;
    else if (written_count[9])
      written_weight = 4'd11;
    else if (written_count[8])
      written_weight = 4'd10;
    else if (written_count[7])
      written_weight = 4'd9;
    else if (written_count[6])
      written_weight = 4'd8;
    else if (written_count[5])
      written_weight = 4'd7;
    else if (written_count[4])
      written_weight = 4'd6;
    else if (written_count[3])
      written_weight = 4'd5;
    else if (written_count[2])
      written_weight = 4'd4;
    else
      written_weight = {2'b00, written_count[1:0]};

  // write back, or clear one entry a cycle during the sweep
  assign write_enable = sweep_active | update_write;
  assign write_addr = sweep_active ? sweep_addr : update_output;
  assign write_data = sweep_active ? 46'd0 : update_entry;

  assign wt_we = update_write;
  assign wt_col = update_output;
  assign wt_val = written_weight;
  assign ret_valid = update_retire;
  assign ret_output = update_output;
  assign ret_eop = update_eop;
  assign err = update_error;

endmodule
