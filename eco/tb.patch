--- a/tb/jiaxing_sch_tb.sv
+++ b/tb/jiaxing_sch_tb.sv
@@ -354,6 +354,7 @@
   localparam bit [15:0] A_WALK_WINS = 16'h0028;
   localparam bit [15:0] A_GRANTS = 16'h002C;
   localparam bit [15:0] A_ERRORS = 16'h0030;
+  localparam bit [15:0] A_ERROR_INPUTS = 16'h0034;
   localparam bit [15:0] A_LIMIT = 16'h0080;
 
   // one cell per 1.5 slots is the line rate, 0.1667 cells per cycle in 1/65536
@@ -474,6 +475,7 @@
   int grants_total;
   int grants_by_input [32];
   int slots_seen;
+  int error_meetings;
 
   // --------------------------------------------------------------------------
   // Checking
@@ -580,6 +582,10 @@
     model.clock_edge(rst_n, in_valid, in_kind, in_output, in_pointer, in_eop, eg_stop,
                      ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready);
 
+    // count ERROR_INPUTS sets that meet their clear
+    if ((model.last_error_set & model.last_error_clear) != 0)
+      error_meetings++;
+
     if (verbose && (c & 3) == 0 && model.rstate == RUNNING)
       $display("slot %0d: swap gain %0d (inputs %0d, %0d), walk gain %0d, rotations %0d %0d %0d %0d, enables %0d%0d",
                c >> 2, model.swap_gain, model.swap_i, model.swap_k, model.walk_gain, model.rot[0], model.rot[1],
@@ -874,8 +880,10 @@
     bus_read(A_WALK_WINS, d);
     bus_read(A_GRANTS, d);
     bus_read(A_ERRORS, d);
-    $display("cycle %0d: decisions %0d, changes %0d, walk wins %0d, grants %0d, errors %0d", model.cyc,
-             model.decisions, model.changes, model.walk_wins, model.grant_total, model.errors);
+    bus_read(A_ERROR_INPUTS, d);
+    $display("cycle %0d: decisions %0d, changes %0d, walk wins %0d, grants %0d, errors %0d, error inputs 0x%08h",
+             model.cyc, model.decisions, model.changes, model.walk_wins, model.grant_total, model.errors,
+             model.error_inputs);
   endtask
 
   function automatic bit [15:0] qaddr(int i, int j, bit pointer);
@@ -920,6 +928,33 @@
       bus_write(A_LIMIT + 16'(4 * i), rng.range(1, 30));
   endtask
 
+  // Queue a departure of input i on an empty queue, which the block drops. The port sends
+  // directed notices first, so no arrival of its own can reach that queue before it.
+  function automatic bit drop_departure(int i);
+    int j;
+    for (int k = 2; k < 34; k++) begin
+      j = (i + k) % 32;
+      if (ports[i].cells[j].size() == 0 && model.count[i][j] == 0) begin
+        ports[i].add_direct(1, j, 0, 0);
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Wait until every notice is written back and its drop counted
+  task automatic wait_counted();
+    wait_quiet(200);
+    cycles(2);
+  endtask
+
+  task automatic expect_error_inputs(bit [31:0] expected, string after);
+    bit [31:0] d;
+    bus_read(A_ERROR_INPUTS, d);
+    if (d != expected)
+      fail($sformatf("ERROR_INPUTS reads 0x%08h after %s, not 0x%08h", d, after, expected));
+  endtask
+
   // --------------------------------------------------------------------------
   // Tests
 
@@ -1152,6 +1187,8 @@
       bus_write(A_SEED + 16'(4 * g), 32'hFFFF_0000 | 32'(16'h1357 * (g + 1)));
       bus_read(A_SEED + 16'(4 * g), d);
     end
+    bus_write(A_ERROR_INPUTS, 32'hFFFF_FFFF);
+    bus_read(A_ERROR_INPUTS, d);
     bus_write(qaddr(1, 2, 0), 32'hFFFF_FFFF);
 
     // unmapped addresses
@@ -1159,7 +1196,7 @@
       bit [15:0] a;
       case (k)
         0: a = 16'h000C;
-        1: a = 16'h0034;
+        1: a = 16'h0038;
         2: a = 16'h0040;
         3: a = 16'h007C;
         4: a = 16'h0100;
@@ -1212,9 +1249,12 @@
       case (v[2:0])
         0, 1: random_qstate_reads(4);
         2: bus_write(A_SEED + 16'(4 * v[4:3]), rng.next());
-        3: bus_write(A_DECISIONS + 16'(4 * rng.range(0, 4)), 0);
+        3: begin
+          void'(drop_departure(rng.range(0, 31)));
+          bus_write(A_DECISIONS + 16'(4 * rng.range(0, 5)), rng.next());
+        end
         4: begin
-          for (int r = 0; r < 5; r++)
+          for (int r = 0; r < 6; r++)
             bus_read(A_DECISIONS + 16'(4 * r), d);
         end
         5: bus_read(A_SEED + 16'(4 * v[4:3]), d);
@@ -1223,8 +1263,8 @@
       endcase
     end
     for (int phase = 0; phase < 4; phase++) begin
-      for (int r = 0; r < 5; r++)
-        bus_write_phase(A_DECISIONS + 16'(4 * r), 0, phase);
+      for (int r = 0; r < 6; r++)
+        bus_write_phase(A_DECISIONS + 16'(4 * r), 32'hFFFF_FFFF, phase);
       bus_write_phase(A_CTRL, {30'h0, phase[0], phase[1]}, phase);
       cycles(rng.range(4, 12));
       bus_write_phase(A_CTRL, 32'h3, (phase + 2) % 4);
@@ -1353,6 +1393,208 @@
     read_counters();
   endtask
 
+  // Write ERROR_INPUTS and read it in the next address phase, so that the read's data phase
+  // follows the write's at once
+  task automatic clear_then_read(bit [31:0] pattern, output bit [31:0] data);
+    int write_id;
+    int read_id;
+    write_id = master.push(1, 2'b10, 1, A_ERROR_INPUTS, 3'd2, pattern);
+    read_id = master.push(1, 2'b10, 0, A_ERROR_INPUTS, 3'd2, 0);
+    bus_wait(read_id);
+    data = master.rdata[read_id];
+    if (master.done_cycle[read_id] != master.done_cycle[write_id] + 2)
+      fail("the read of ERROR_INPUTS did not follow the clearing write at once");
+  endtask
+
+  // Read ERROR_INPUTS in the transfer sampled at E0 or E1 of a reset and expect 0
+  task automatic read_after_reset(bit at_e1, int low_cycles);
+    int id;
+    garbage_notices = 1;
+    assert_reset(low_cycles);
+    if (at_e1)
+      id = master.push(1, 2'b00, 0, A_ERROR_INPUTS, 3'd2, 0);
+    id = master.push(1, 2'b10, 0, A_ERROR_INPUTS, 3'd2, 0);
+    release_reset();
+    bus_wait(id);
+    garbage_notices = 0;
+    if (master.done_cycle[id] != 1)
+      fail($sformatf("the read of ERROR_INPUTS sampled at E%0d ended in cycle %0d, not 1", at_e1,
+                     master.done_cycle[id]));
+    if (master.error[id] || master.rdata[id] != 0)
+      fail($sformatf("ERROR_INPUTS read at E%0d gives 0x%08h", at_e1, master.rdata[id]));
+  endtask
+
+  // ERROR_INPUTS: a bit per input, clears of the bits written as 1, a set meeting a clear, resets
+  task automatic test_error_inputs();
+    bit [31:0] d;
+    bit [31:0] expected;
+    int id;
+    int write_id;
+    int sent;
+    int meetings;
+    start_run();
+    until_cycle(40);
+
+    // drop a departure of each input in turn
+    $display("cycle %0d: a dropped departure on every input in turn", model.cyc);
+    for (int i = 0; i < 32; i++) begin
+      void'(drop_departure(i));
+      wait_counted();
+      expect_error_inputs(32'(1) << i, $sformatf("a dropped departure of input %0d", i));
+      bus_write(A_ERROR_INPUTS, 32'(1) << i);
+    end
+    expect_error_inputs(0, "clearing each bit");
+
+    // clear patterns over six bits, then over all 32
+    $display("cycle %0d: clearing writes with patterns", model.cyc);
+    expected = 0;
+    for (int i = 1; i < 32; i += 6) begin
+      void'(drop_departure(i));
+      expected[i] = 1;
+    end
+    wait_counted();
+    expect_error_inputs(expected, "dropped departures of six inputs");
+    bus_write(A_ERROR_INPUTS, 32'h0018_2003);
+    expected &= ~32'h0018_2003;
+    expect_error_inputs(expected, "a write of 0x00182003");
+    bus_write(A_ERROR_INPUTS, 32'h0);
+    expect_error_inputs(expected, "a write of 0");
+    for (int i = 0; i < 32; i++)
+      void'(drop_departure(i));
+    wait_counted();
+    expect_error_inputs(32'hFFFF_FFFF, "a dropped departure on every input");
+    bus_write(A_ERROR_INPUTS, 32'h0F0F_A5A5);
+    expect_error_inputs(32'hF0F0_5A5A, "a write of 0x0F0FA5A5");
+    clear_then_read(32'hFFFF_0000, d);
+    if (d != 32'h0000_5A5A)
+      fail($sformatf("ERROR_INPUTS reads 0x%08h at once after a write of 0xFFFF0000", d));
+    bus_write(A_ERROR_INPUTS, 32'hFFFF_FFFF);
+
+    // Clear bits 9 and 22 in the data phase c+4 of a departure of input 9 sent in cycle c, and
+    // read at once: the departure is read in c+1, written back in c+3 and counted at the end of c+4.
+    $display("cycle %0d: a clear of bit 9 meeting its set", model.cyc);
+    void'(drop_departure(3));
+    void'(drop_departure(22));
+    wait_counted();
+    expect_error_inputs(32'h0040_0008, "dropped departures of inputs 3 and 22");
+    cycles(1);
+    sent = model.cyc;
+    meetings = error_meetings;
+    void'(drop_departure(9));
+    until_cycle(sent + 3);
+    write_id = master.push(1, 2'b10, 1, A_ERROR_INPUTS, 3'd2, 32'h0040_0200);
+    id = master.push(1, 2'b10, 0, A_ERROR_INPUTS, 3'd2, 0);
+    bus_wait(id);
+    if (master.done_cycle[write_id] != sent + 4)
+      fail($sformatf("the clearing write ended in cycle %0d, not %0d", master.done_cycle[write_id], sent + 4));
+    if (error_meetings != meetings + 1)
+      fail("the clear of bit 9 and its set did not meet at one edge");
+    if (master.rdata[id] != 32'h0000_0208)
+      fail($sformatf("ERROR_INPUTS reads 0x%08h after the clear met the set of bit 9, not 0x00000208",
+                     master.rdata[id]));
+    bus_write(A_ERROR_INPUTS, 32'hFFFF_FFFF);
+
+    // read as bit 14 is set at the end of the first data-phase cycle, then once more
+    cycles(1);
+    sent = model.cyc;
+    void'(drop_departure(14));
+    bus_read_at(A_ERROR_INPUTS, d, sent + 5);
+    if (d != 0)
+      fail($sformatf("ERROR_INPUTS reads 0x%08h in the cycle before bit 14 is set", d));
+    expect_error_inputs(32'h0000_4000, "the set of bit 14 at the end of a read");
+
+    // read at E0 and at E1 of a reset
+    $display("cycle %0d: reads of ERROR_INPUTS at E0 and E1 of a reset", model.cyc);
+    void'(drop_departure(0));
+    void'(drop_departure(31));
+    wait_counted();
+    expect_error_inputs(32'h8000_4001, "dropped departures of inputs 0, 14 and 31");
+    read_after_reset(0, 2);
+    until_cycle(40);
+    void'(drop_departure(17));
+    wait_counted();
+    expect_error_inputs(32'h0002_0000, "a dropped departure of input 17");
+    read_after_reset(1, 1);
+    until_cycle(40);
+
+    // set bits, run traffic, then reset with drops in flight
+    expected = 0;
+    for (int i = 0; i < 32; i += 3) begin
+      void'(drop_departure(i));
+      expected[i] = 1;
+    end
+    wait_counted();
+    set_latency(1, 7);
+    set_traffic(T_UNIFORM, LINE_RATE * 8 / 10, 1, 4);
+    $display("cycle %0d: uniform traffic, then a reset with drops in flight", model.cyc);
+    cycles(400);
+    expect_error_inputs(expected, "dropped departures of every third input and traffic");
+    sent = 0;
+    for (int i = 1; i < 32; i += 4)
+      sent += drop_departure(i);
+    cycles(rng.range(1, 4));
+    $display("cycle %0d: reset with %0d dropped departures sent", model.cyc, sent);
+    garbage_notices = 1;
+    assert_reset(rng.range(1, 3));
+    release_reset();
+    garbage_notices = 0;
+    expect_error_inputs(0, "a reset in mid-traffic");
+    cycles(300);
+    expect_error_inputs(0, "traffic after the reset");
+    set_traffic(T_OFF, 0, 1, 1);
+    wait_quiet(1000);
+    read_counters();
+  endtask
+
+  // ERROR_INPUTS for dropped arrivals, on a queue of every input filled to 65535
+  task automatic test_error_inputs_full();
+    bit [31:0] d;
+    start_run();
+    until_cycle(40);
+
+    // Stop the scheduler first, since the flood does not announce its cells to the port.
+    set_ctrl(0, 1);
+    $display("cycle %0d: filling queue (i, i+1) of every input to 65535", model.cyc);
+    for (int i = 0; i < 32; i++) begin
+      ports[i].flood_out = 5'((i + 1) % 32);
+      ports[i].flood_left = 65535;
+    end
+    for (int k = 0; k < 4; k++) begin
+      cycles(16384);
+      $display("cycle %0d: %0d arrivals left on every input", model.cyc, ports[0].flood_left);
+    end
+    wait_counted();
+    for (int i = 0; i < 32; i += 31) begin
+      bus_read(qaddr(i, (i + 1) % 32, 0), d);
+      if (d != 65535)
+        fail($sformatf("QCOUNT(%0d, %0d) reads %0d", i, (i + 1) % 32, d));
+    end
+    expect_error_inputs(0, "filling the queues");
+
+    // drop an arrival of each input in turn
+    $display("cycle %0d: a dropped arrival on every input in turn", model.cyc);
+    for (int i = 0; i < 32; i++) begin
+      ports[i].add_direct(0, (i + 1) % 32, 1, 0);
+      wait_counted();
+      expect_error_inputs(32'(1) << i, $sformatf("a dropped arrival of input %0d", i));
+      bus_write(A_ERROR_INPUTS, 32'(1) << i);
+    end
+    expect_error_inputs(0, "clearing each bit");
+
+    // drop an arrival of every input at one edge
+    for (int i = 0; i < 32; i++)
+      ports[i].add_direct(0, (i + 1) % 32, 0, 0);
+    wait_counted();
+    bus_read(A_ERRORS, d);
+    if (d != 64)
+      fail($sformatf("ERRORS reads %0d after 64 dropped arrivals", d));
+    expect_error_inputs(32'hFFFF_FFFF, "a dropped arrival on every input at once");
+    bus_write(A_ERROR_INPUTS, 32'h5555_5555);
+    expect_error_inputs(32'hAAAA_AAAA, "a write of 0x55555555");
+    bus_write(A_ERROR_INPUTS, 32'hFFFF_FFFF);
+    read_counters();
+  endtask
+
   // resets in mid-traffic and mid-transfer, and transfers in the first cycles after reset
   task automatic test_reset();
     bit [31:0] d;
@@ -1725,8 +1967,12 @@
         0: set_ctrl(v[5], v[6]);
         1: bus_write(A_SEED + 16'(4 * rng.range(0, 3)), rng.next());
         2: bus_write(A_LIMIT + 16'(4 * rng.range(0, 31)), rng.range(0, 40));
-        3: bus_write(A_DECISIONS + 16'(4 * rng.range(0, 4)), 0);
+        3: bus_write(A_DECISIONS + 16'(4 * rng.range(0, 5)), rng.next());
         4: random_qstate_reads(3);
+        5: begin
+          void'(drop_departure(rng.range(0, 31)));
+          bus_read(A_ERROR_INPUTS, d);
+        end
         default: bus_read(A_GRANTS, d);
       endcase
       if (k == 12) begin
@@ -1752,7 +1998,17 @@
       "logdiagonal": test_skewed(T_LOGDIAGONAL);
       "backpressure": test_backpressure();
       "registers": test_registers();
-      "errors": test_errors();
+      // The ERROR_INPUTS tests follow the dropped-notice test in its run, each behind a
+      // reset, since sign-off takes at most 12 runs of the bench
+      "errors": begin
+        test_errors();
+        assert_reset(3);
+        test_error_inputs();
+        assert_reset(3);
+        test_error_inputs_full();
+      end
+      "error_inputs": test_error_inputs();
+      "error_inputs_full": test_error_inputs_full();
       "reset": test_reset();
       "limit_rate": test_limit_rate();
       "limit_order": test_limit_order();
@@ -1779,7 +2035,7 @@
     period_ps = $rtoi(period_ns * 1000.0 + 0.5);
     high_ps = period_ps / 2;
     low_ps = period_ps - high_ps;
-    watchdog_cycles = (test_name == "errors") ? 90000 : 40000;
+    watchdog_cycles = (test_name == "errors") ? 200000 : (test_name == "error_inputs_full") ? 90000 : 40000;
     $display("test %s, seed %0d, clock period %0d ps, revision %0d", test_name, seed, period_ps, FINAL);
 
     rng = new(32'(seed));
@@ -1813,6 +2069,7 @@
     slots_seen = 0;
     for (int i = 0; i < 32; i++)
       grants_by_input[i] = 0;
+    error_meetings = 0;
 
     clk = 0;
     rst_n = 0;
--- a/tb/sch_model.sv
+++ b/tb/sch_model.sv
@@ -115,6 +115,8 @@
     bit [31:0] grant_total;
     bit [31:0] errors;
     int        errors_pending;
+    bit [31:0] error_inputs;
+    bit [31:0] error_inputs_pending;
 
     // slot decision, scored in phase 0
     int  swap_gain;
@@ -153,6 +155,8 @@
     bit        last_walk_win;
     int        last_errors;
     bit [31:0] last_mask_set;
+    bit [31:0] last_error_set;
+    bit [31:0] last_error_clear;
 
     function new(bit final_revision);
       final_rev = final_revision;
@@ -211,6 +215,8 @@
       grant_total = 0;
       errors = 0;
       errors_pending = 0;
+      error_inputs = 0;
+      error_inputs_pending = 0;
       swap_gain = 0;
       swap_i = 0;
       swap_k = 0;
@@ -221,6 +227,8 @@
       last_walk_win = 0;
       last_errors = 0;
       last_mask_set = 0;
+      last_error_set = 0;
+      last_error_clear = 0;
     endfunction
 
     function void reset_bus();
@@ -308,13 +316,15 @@
     endfunction
 
     // Apply one notice at the end of its write-back cycle
-    function void apply_notice(int i, notice_t n, ref int dropped, ref bit [31:0] mask_set);
+    function void apply_notice(int i, notice_t n, ref int dropped, ref bit [31:0] dropped_inputs,
+                               ref bit [31:0] mask_set);
       int j;
       int hit;
       j = n.out;
       if (!n.departure) begin
         if (count[i][j] == 16'hFFFF) begin
           dropped++;
+          dropped_inputs[i] = 1;
           return;
         end
         if (count[i][j] == 0)
@@ -324,6 +334,7 @@
       end else begin
         if (count[i][j] == 0) begin
           dropped++;
+          dropped_inputs[i] = 1;
           return;
         end
         count[i][j] = count[i][j] - 1;
@@ -376,6 +387,8 @@
         return grant_total;
       if (addr == 16'h0030)
         return errors;
+      if (addr == 16'h0034)
+        return error_inputs;
       if (addr >= 16'h0080 && addr <= 16'h00FC && addr[1:0] == 0) begin
         i = int'((addr - 16'h0080) >> 2);
         return final_rev ? {16'h0, limit[i]} : 32'h0;
@@ -408,6 +421,10 @@
         grant_total = 0;
       if (addr == 16'h0030)
         errors = 0;
+      if (addr == 16'h0034) begin
+        error_inputs = error_inputs & ~data;
+        last_error_clear = data;
+      end
       if (final_rev && addr >= 16'h0080 && addr <= 16'h00FC && addr[1:0] == 0) begin
         i = int'((addr - 16'h0080) >> 2);
         limit[i] = data[15:0];
@@ -448,6 +465,8 @@
       bit changed;
       bit walk_won;
       int dropped;
+      bit [31:0] dropped_inputs;
+      bit [31:0] error_set;
       int unacked;
       bit bus_transfer;
       notice_t n;
@@ -457,6 +476,8 @@
       last_walk_win = 0;
       last_errors = 0;
       last_mask_set = 0;
+      last_error_set = 0;
+      last_error_clear = 0;
       bus_transfer = hready && hsel && htrans[1];
 
       // register reads return the value held in their first data-phase cycle
@@ -507,6 +528,7 @@
       credit_next = 0;
       mask_set = 0;
       dropped = 0;
+      dropped_inputs = 0;
 
       // decide grants and score the slot from the phase 0 state
       if (phase == 0) begin
@@ -524,7 +546,7 @@
       // write back
       for (int i = 0; i < N; i++)
         if (writeback_valid[i])
-          apply_notice(i, writeback_notice[i], dropped, mask_set);
+          apply_notice(i, writeback_notice[i], dropped, dropped_inputs, mask_set);
 
       // read port: notices first, the AHB read when none is ready or at its deadline
       for (int i = 0; i < N; i++) begin
@@ -595,6 +617,8 @@
       errors = errors + 32'(errors_pending);
       errors_pending = dropped;
       last_errors = dropped;
+      error_set = error_inputs_pending;
+      error_inputs_pending = dropped_inputs;
 
       // end of slot: egress stops, match, counters, walk and rotations
       if (slot_edge) begin
@@ -661,6 +685,11 @@
       if (bus == BUS_NONE && bus_transfer)
         bus_decode(haddr, hwrite, hsize, c + 1);
 
+      // Set the ERROR_INPUTS bits after the AHB write of this edge, so that a set meets a
+      // clear and wins.
+      error_inputs = error_inputs | error_set;
+      last_error_set = error_set;
+
       credit_now = credit_next;
       cyc = c + 1;
       update_outputs();
