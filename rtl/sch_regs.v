// AHB slave, registers and start-up

module sch_regs #(
  parameter G = 3,
  parameter FINAL = 0
) (
  input clk,
  input reset,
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
  output sweep_active,
  output [4:0] sweep_addr,
  output link_open,
  output credit_init,
  output sched_enable,
  output walk_enable,
  output [3:0] seed_we,
  output [15:0] seed_wdata,
  input [63:0] lfsr_state,
  output [31:0] limit_we,
  output [15:0] limit_wdata,
  input [511:0] limit_value,
  input ev_decision,
  input ev_change,
  input ev_walk_win,
  input [5:0] ev_grants,
  input [31:0] err,
  output [31:0] qs_req,
  output [4:0] qs_entry,
  output qs_urgent,
  input [31:0] qs_valid,
  input [46*32-1:0] qs_data
);

  localparam [7:0] GROUPS = G[7:0];

  genvar k;
  integer index;

  reg [5:0] startup_count;
  reg sweep_running;
  reg credit_window;

  reg request_valid;
  reg request_write;
  reg request_word;
  reg [15:2] request_address;

  wire data_phase;
  wire first_cycle;
  wire qstate_read;
  wire refused;
  wire error_first;
  wire register_access;
  wire write_commit;
  wire read_now;
  wire qstate_phase;
  wire waiting;
  wire answer;
  wire [4:0] qstate_input;
  reg phase_busy;
  reg error_second;
  reg read_second;
  reg read_complete;
  reg [3:0] wait_count;
  reg [45:0] answer_entry;
  reg [31:0] read_word;

  reg [1:0] control;
  reg [31:0] decisions;
  reg [31:0] changes;
  reg [31:0] walk_wins;
  reg [31:0] grants;
  reg [31:0] errors;
  wire [31:0] pair_sums;
  wire [23:0] quad_sums;
  wire [15:0] octet_sums;
  wire [9:0] half_sums;
  wire [5:0] error_total;

  wire [63:0] seed_read;
  wire [511:0] limit_read;
  reg [31:0] register_data;

  wire [31:0] identity;

  // count the start-up cycles
  always @(posedge clk)
    if (reset)
      startup_count <= 6'd0;
    else if (startup_count != 6'd35)
      startup_count <= startup_count + 6'd1;

  always @(posedge clk)
    if (reset)
      sweep_running <= 1'b1;
    else if (startup_count == 6'd31)
      sweep_running <= 1'b0;

  // The intake registers credit_init, so the window is set one cycle ahead
  // of the credits in cycles 32 to 35.
  always @(posedge clk)
    if (reset)
      credit_window <= 1'b0;
    else
      credit_window <= (startup_count >= 6'd30) & (startup_count <= 6'd33);

  assign sweep_active = sweep_running;
  assign sweep_addr = startup_count[4:0];
  assign link_open = ~sweep_running;
  assign credit_init = credit_window;

  // Sample the address phase at every edge with hready high, in reset too.
  // These flops have no reset, so that a transfer sampled in reset is kept
  // and performed in cycle 0.
  always @(posedge clk)
    if (ahb_hready) begin
      request_valid <= ahb_hsel & ahb_htrans[1];
      request_write <= ahb_hwrite;
      request_word <= (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
      request_address <= ahb_haddr[15:2];
    end

  // decode the data phase
  assign data_phase = request_valid & ~reset;
  assign first_cycle = data_phase & ~phase_busy;
  assign qstate_read = (request_address[15:14] == 2'b00) & (request_address[13] ^ request_address[12]) & ~request_write;
  assign refused = ~request_word | (qstate_read & sweep_running);
  assign error_first = first_cycle & refused;
  assign register_access = first_cycle & ~refused & ~qstate_read;
  assign write_commit = register_access & request_write;
  assign read_now = register_access & ~request_write;
  assign qstate_phase = data_phase & qstate_read & ~refused & ~error_second;

  // Hold the request on input i's read port until the answer comes. It is
  // urgent in its ninth cycle. Input i sits at 0x1000 + 256i, so its top
  // bit is the inverse of address bit 12.
  assign qstate_input = {~request_address[12], request_address[11:8]};
  assign qs_entry = request_address[7:3];
  assign waiting = qstate_phase & ~read_complete;
  assign qs_req = {31'd0, waiting} << qstate_input;
  assign qs_urgent = waiting & (wait_count == 4'd8);
  assign answer = |(qs_valid & qs_req);

  // pick the answering input's entry and word
  always @(*) begin
    answer_entry = 46'd0;
    for (index = 0; index < 32; index = index + 1)
      answer_entry = answer_entry | (qs_data[index*46 +: 46] & {46{qs_req[index]}});
  end

  // Take a register read in its first data-phase cycle and drive it in the
  // second, which keeps the register map off the output path. The word is
  // 0 in every other cycle, so the flop drives the port alone.
  always @(posedge clk)
    if (reset)
      read_word <= 32'd0;
    else if (read_now)
      read_word <= register_data;
    else if (waiting & answer) begin
      if (request_address[2])
        read_word <= {1'b0, answer_entry[29:15], 1'b0, answer_entry[14:0]};
      else
        read_word <= {16'd0, answer_entry[45:30]};
    end
    else
      read_word <= 32'd0;

  // track the wait states
  always @(posedge clk)
    if (reset) begin
      phase_busy <= 1'b0;
      error_second <= 1'b0;
      read_second <= 1'b0;
      read_complete <= 1'b0;
      wait_count <= 4'd0;
    end
    else begin
      phase_busy <= error_first | read_now | waiting;
      error_second <= error_first;
      read_second <= read_now;
      read_complete <= waiting & answer;
      wait_count <= waiting ? wait_count + 4'd1 : 4'd0;
    end

  // drive the response
  assign ahb_hreadyout = reset ? ~request_valid : (~request_valid | write_commit | error_second | read_second | (qstate_phase & read_complete));
  assign ahb_hresp = error_first | error_second;
  assign ahb_hrdata = read_word;

  // hold the scheduler and walk enables
  always @(posedge clk)
    if (reset)
      control <= 2'b11;
    else if (write_commit & (request_address[15:2] == 14'h0001))
      control <= ahb_hwdata[1:0];

  assign sched_enable = control[0];
  assign walk_enable = control[1];

  // pass seed writes to the groups that exist
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_seed
      if (k < G) begin : g_used
        assign seed_we[k] = write_commit & (request_address[15:2] == 14'h0004 + k);
        assign seed_read[k*16 +: 16] = lfsr_state[k*16 +: 16];
      end
      else begin : g_unused
        assign seed_we[k] = 1'b0;
        assign seed_read[k*16 +: 16] = 16'd0;
      end
    end
  endgenerate

  assign seed_wdata = ahb_hwdata[15:0];

  // pass limit writes in the final revision only
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_limit
      if (FINAL != 0) begin : g_used
        assign limit_we[k] = write_commit & (request_address[15:2] == 14'h0020 + k);
        assign limit_read[k*16 +: 16] = limit_value[k*16 +: 16];
      end
      else begin : g_unused
        assign limit_we[k] = 1'b0;
        assign limit_read[k*16 +: 16] = 16'd0;
      end
    end
  endgenerate

  assign limit_wdata = ahb_hwdata[15:0];

  // Count events. A clearing write at the same edge wins.
  always @(posedge clk)
    if (reset)
      decisions <= 32'd0;
    else if (write_commit & (request_address[15:2] == 14'h0008))
      decisions <= 32'd0;
    else if (ev_decision)
      decisions <= decisions + 32'd1;

  always @(posedge clk)
    if (reset)
      changes <= 32'd0;
    else if (write_commit & (request_address[15:2] == 14'h0009))
      changes <= 32'd0;
    else if (ev_change)
      changes <= changes + 32'd1;

  always @(posedge clk)
    if (reset)
      walk_wins <= 32'd0;
    else if (write_commit & (request_address[15:2] == 14'h000a))
      walk_wins <= 32'd0;
    else if (ev_walk_win)
      walk_wins <= walk_wins + 32'd1;

  always @(posedge clk)
    if (reset)
      grants <= 32'd0;
    else if (write_commit & (request_address[15:2] == 14'h000b))
      grants <= 32'd0;
    else if (ev_grants != 6'd0)
      grants <= grants + {26'd0, ev_grants};

  // add up the dropped notices of this edge
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_pair
      assign pair_sums[k*2 +: 2] = err[k*2] + err[k*2+1];
    end
    for (k = 0; k < 8; k = k + 1) begin : g_quad
      assign quad_sums[k*3 +: 3] = pair_sums[k*4 +: 2] + pair_sums[k*4+2 +: 2];
    end
    for (k = 0; k < 4; k = k + 1) begin : g_octet
      assign octet_sums[k*4 +: 4] = quad_sums[k*6 +: 3] + quad_sums[k*6+3 +: 3];
    end
    for (k = 0; k < 2; k = k + 1) begin : g_half
      assign half_sums[k*5 +: 5] = octet_sums[k*8 +: 4] + octet_sums[k*8+4 +: 4];
    end
  endgenerate

  assign error_total = half_sums[4:0] + half_sums[9:5];

  // register the sum, so that the counter adds it one cycle later
  reg [5:0] error_count;

  always @(posedge clk)
    if (reset)
      error_count <= 6'd0;
    else
      error_count <= error_total;

  always @(posedge clk)
    if (reset)
      errors <= 32'd0;
    else if (write_commit & (request_address[15:2] == 14'h000c))
      errors <= 32'd0;
    else if (error_count != 6'd0)
      errors <= errors + {26'd0, error_count};

  // Note each input's dropped notice one cycle after err, at the edge that
  // ERRORS counts it. A set wins over a clearing write at the same edge.
  reg [31:0] error_seen;
  reg [31:0] error_inputs;

  always @(posedge clk)
    if (reset)
      error_seen <= 32'd0;
    else
      error_seen <= err;

  always @(posedge clk)
    if (reset)
      error_inputs <= 32'd0;
    else if (write_commit & (request_address[15:2] == 14'h000d))
      error_inputs <= (error_inputs & ~ahb_hwdata) | error_seen;
    else
      error_inputs <= error_inputs | error_seen;

  // read the register map
  assign identity = {16'h5343, GROUPS, (FINAL != 0) ? 8'd1 : 8'd0};

  always @(*)
    case (request_address[15:7])
      9'h000:
        case (request_address[6:2])
          5'h00:
            register_data = identity;
          5'h01:
            register_data = {30'd0, control};
          5'h02:
            register_data = {31'd0, sweep_running};
          5'h04:
            register_data = {16'd0, seed_read[15:0]};
          5'h05:
            register_data = {16'd0, seed_read[31:16]};
          5'h06:
            register_data = {16'd0, seed_read[47:32]};
          5'h07:
            register_data = {16'd0, seed_read[63:48]};
          5'h08:
            register_data = decisions;
          5'h09:
            register_data = changes;
          5'h0a:
            register_data = walk_wins;
          5'h0b:
            register_data = grants;
          5'h0c:
            register_data = errors;
          5'h0d:
            register_data = error_inputs;
          default:
            register_data = 32'd0;
        endcase
      9'h001:
        register_data = {16'd0, limit_read[request_address[6:2]*16 +: 16]};
      default:
        register_data = 32'd0;
    endcase

endmodule
