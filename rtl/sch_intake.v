// Notice intake of one input

module sch_intake (
  input clk,
  input reset,
  input link_open,
  input credit_init,
  input in_valid,
  input in_kind,
  input [4:0] in_output,
  input [14:0] in_pointer,
  input in_eop,
  output in_credit,
  output head_valid,
  output head_kind,
  output [4:0] head_output,
  output [14:0] head_pointer,
  output head_eop,
  input head_pop
);

  wire accept;
  wire queue_empty;
  wire push;
  wire pop;
  wire [21:0] head_notice;
  reg pin_valid;
  reg [21:0] pin_notice;
  reg [21:0] queue_notice [0:3];
  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [2:0] fill;
  reg credit;

  // sample the link once it is open
  assign accept = in_valid & link_open;

  always @(posedge clk)
    if (reset)
      pin_valid <= 1'b0;
    else
      pin_valid <= accept;

  always @(posedge clk)
    if (reset)
      pin_notice <= 22'd0;
    else if (accept)
      pin_notice <= {in_kind, in_output, in_pointer, in_eop};

  // The pin register bypasses the empty queue, so a notice can be popped in
  // the cycle after it was on the pins. Otherwise it joins the queue.
  assign queue_empty = (fill == 3'd0);
  assign push = pin_valid & ~(queue_empty & head_pop);
  assign pop = head_pop & ~queue_empty;

  always @(posedge clk)
    if (push)
      queue_notice[write_pointer] <= pin_notice;

  always @(posedge clk)
    if (reset)
      write_pointer <= 2'd0;
    else if (push)
      write_pointer <= write_pointer + 2'd1;

  always @(posedge clk)
    if (reset)
      read_pointer <= 2'd0;
    else if (pop)
      read_pointer <= read_pointer + 2'd1;

  always @(posedge clk)
    if (reset)
      fill <= 3'd0;
    else if (push & ~pop)
      fill <= fill + 3'd1;
    else if (pop & ~push)
      fill <= fill - 3'd1;

  // present the oldest notice
  assign head_valid = ~queue_empty | pin_valid;
  assign head_notice = queue_empty ? pin_notice : queue_notice[read_pointer];
  assign head_kind = head_notice[21];
  assign head_output = head_notice[20:16];
  assign head_pointer = head_notice[15:1];
  assign head_eop = head_notice[0];

  // return a credit for each notice that leaves, and the four initial ones
  always @(posedge clk)
    if (reset)
      credit <= 1'b0;
    else
      credit <= head_pop | credit_init;

  assign in_credit = credit;

endmodule
