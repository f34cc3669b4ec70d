--- a/tb/peridot_mlse_tb.sv
+++ b/tb/peridot_mlse_tb.sv
@@ -140,3 +140,3 @@
   logic [31:0] case_dropped;
-  logic [1:0]  case_status;
+  logic [2:0]  case_status;
   int          case_last_start [4];
@@ -153,2 +153,3 @@
   int          stream_gap;
+  int          stream_start;
   int          source_mode;
@@ -165,2 +166,3 @@
   int          sink_stall;
+  int          last_beat_cycle;
 
@@ -375,2 +377,3 @@
     tag_beat_next[tag] = tag_beat_next[tag] + 1;
+    last_beat_cycle = cycle;
     idle_cycles = 0;
@@ -402,3 +405,3 @@
       note_acceptance(inject_data);
-    end else if (stream_next < stream_end) begin
+    end else if (stream_next < stream_end && cycle >= stream_start) begin
       if (stream_gap > 0) begin
@@ -665,2 +668,5 @@
 
+    // the respin decides some base cases differently and has its own expectations for them
+    if (file_exists({case_root, "/", name, "_respin/expect.hex"}))
+      name = {name, "_respin"};
     case_name = name;
@@ -689,3 +695,3 @@
     case_dropped = expect_mem[4];
-    case_status = expect_mem[5][1:0];
+    case_status = expect_mem[5][2:0];
     if (expect_mem[5] === '1 || expect_mem[6] !== '1)
@@ -751,5 +757,5 @@
         apb_write(ADDR_PREAMBLE0 + 12'(4 * tag), 32'd0);
-    apb_write(ADDR_STATUS, 32'h0000_0003);
+    apb_write(ADDR_STATUS, 32'h0000_0007);
     apb_read(ADDR_STATUS, status);
-    if (status[1:0] != 2'b00)
+    if (status[2:0] != 3'b000)
       fail($sformatf("STATUS %h after clearing its events", status));
@@ -784,2 +790,3 @@
     stream_gap = draw_gap(0);
+    stream_start = 0;
     stream_end = case_samples;
@@ -831,3 +838,3 @@
     apb_read(ADDR_STATUS, value);
-    if (value !== {19'd0, 1'b0, 4'(open_mask(open_model)), 6'd0, case_status})
+    if (value !== {19'd0, 1'b0, 4'(open_mask(open_model)), 5'd0, case_status})
       fail($sformatf("case %s: STATUS reads %h, expected events %b and open bursts %b",
@@ -1093,3 +1100,3 @@
       end
-      "noisy", "known": ;
+      "noisy", "known", "known_data": ;
       default: fail($sformatf("unknown run %s", test_name));
@@ -1474,3 +1481,3 @@
     apb_write(ADDR_PREAMBLE0, 32'h0000_0000);
-    expect_beat(make_beat(0, 1, 1'b1, 24'd0));
+    expect_beat(make_beat(0, 1, 1'b1, 24'd5));
     inject_soon(make_sample(0, 1'b1, 1'b1, 1'b1, 5, 16'h1234, 16'hF00D));
@@ -1636,2 +1643,131 @@
 
+  // The saturating case again, started on the slot phase of the last beat before it so that
+  // every replay runs in the same cycles, with a write that clears RECIP_SATURATED planned at a
+  // chosen clk cycle after the start. An offset below zero plans no write.
+  task automatic replay_saturation(input int slot, input int offset, output int beat_offset,
+                                   output logic [31:0] status);
+    int  start;
+    int  reference;
+    real edge_ns;
+    real setup_ns;
+
+    start = last_beat_cycle + slot;
+    while (start < cycle + 64)
+      start = start + slot;
+    setup_ns = 0.0;
+    if (offset >= 0) begin
+      forever begin
+        // an apb_pclk rising edge 0.3 to 1.5 ns after the clk edge before the reference
+        reference = start + offset;
+        edge_ns = (reference - 0.5) * clk_period + 0.3;
+        edge_ns = apb_offset + ($ceil((edge_ns - apb_offset) / apb_period - 0.5) + 0.5) * apb_period;
+        if (edge_ns < (reference - 0.5) * clk_period + 1.5 && clk_edge_after(edge_ns) == reference)
+          break;
+        start = start + slot;
+      end
+      setup_ns = edge_ns - 0.5 * apb_period;
+    end
+
+    clear_expectations();
+    for (int index = 0; index < case_beats; index++)
+      expect_beat(beat_mem[index]);
+    sink_mode = SINK_READY;
+    start_stream(SOURCE_STEADY, 0, 0);
+    stream_start = start;
+    if (offset >= 0) begin
+      #((setup_ns - 0.5 * apb_period - now_ns()) * 1ns);
+      apb_write(ADDR_STATUS, 32'h0000_0004);
+      if (apb_setup_ns < setup_ns - 0.01 || apb_setup_ns > setup_ns + 0.01)
+        fail($sformatf("clearing write set up at %0.3f ns, planned %0.3f ns", apb_setup_ns, setup_ns));
+    end
+    while (stream_next < stream_end || !beats_complete())
+      @(negedge clk);
+    wait_idle();
+    beat_offset = last_beat_cycle - start;
+    apb_read(ADDR_STATUS, status);
+    apb_write(ADDR_STATUS, 32'h0000_0007);
+  endtask
+
+  // reciprocal saturation against STATUS reads, clearing writes and the core reset
+  task automatic test_recip_status();
+    logic [31:0] id;
+    logic [31:0] status;
+    int          slot;
+    int          beat_offset;
+    int          replay_offset;
+    int          early;
+    int          late;
+    int          middle;
+    int          reset_cycle;
+
+    load_case("recip_saturation");
+    if (case_status != 3'b110)
+      fail($sformatf("case %s gives STATUS events %b, both saturations are needed", case_name, case_status));
+    prepare_case();
+    apply_case_registers();
+    sink_mode = SINK_READY;
+    start_stream(SOURCE_STEADY, 0, 0);
+    finish_case();
+
+    // writing 0 or other bits leaves the flag, writing 1 to bit 2 clears it alone
+    apb_write(ADDR_STATUS, 32'h0000_0000);
+    check_register(ADDR_STATUS, 32'h0000_0006, "STATUS after writing 0");
+    apb_write(ADDR_STATUS, 32'hFFFF_FFFB);
+    check_register(ADDR_STATUS, 32'h0000_0004, "STATUS after clearing the other events");
+    apb_write(ADDR_STATUS, 32'h0000_0006);
+    check_register(ADDR_STATUS, 32'h0000_0000, "STATUS after clearing RECIP_SATURATED");
+
+    apb_read(ADDR_ID, id);
+    slot = 1280 / int'(id[7:0]);
+    replay_saturation(slot, -1, beat_offset, status);
+    if (status !== 32'h0000_0006)
+      fail($sformatf("STATUS reads %h after a replay of the saturating case", status));
+
+    // The last symbol's reciprocal results can follow its last beat, so a write one slot after
+    // that beat clears after every event, and one two slots before it is followed by an event.
+    // The boundary between them is the write that meets the burst's last saturation event, which
+    // must leave the flag set.
+    late = beat_offset + slot;
+    early = beat_offset - 2 * slot;
+    replay_saturation(slot, late, replay_offset, status);
+    if (replay_offset != beat_offset)
+      fail($sformatf("replay ended %0d cycles after its start, the first one %0d", replay_offset, beat_offset));
+    if (status[2] !== 1'b0)
+      fail($sformatf("RECIP_SATURATED set after a clearing write a slot after the last beat, STATUS %h", status));
+    replay_saturation(slot, early, replay_offset, status);
+    if (status[2] !== 1'b1)
+      fail($sformatf("no saturation event after a clearing write %0d cycles before the last beat", beat_offset - early));
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      replay_saturation(slot, middle, replay_offset, status);
+      if (replay_offset != beat_offset)
+        fail($sformatf("replay ended %0d cycles after its start, the first one %0d", replay_offset, beat_offset));
+      if (status[2] === 1'b1)
+        early = middle;
+      else if (status[2] === 1'b0)
+        late = middle;
+      else
+        fail($sformatf("STATUS reads %h", status));
+    end
+    $display("clearing write sweep: a write at offset %0d meets the last saturation event and leaves the flag set, one at %0d clears it",
+             early, late);
+
+    // the core reset falls over the last saturation events, and the flag reads 0 after it
+    replay_saturation(slot, -1, replay_offset, status);
+    reset_cycle = last_beat_cycle;
+    clear_expectations();
+    for (int index = 0; index < case_beats; index++)
+      expect_beat(beat_mem[index]);
+    start_stream(SOURCE_STEADY, 0, 0);
+    stream_start = reset_cycle + slot * ((cycle + 64 - reset_cycle) / slot + 1);
+    reset_cycle = stream_start + early - 48;
+    while (cycle < reset_cycle)
+      @(negedge clk);
+    core_reset_assert();
+    repeat (96) @(negedge clk);
+    rst_n = 1'b1;
+    wait_core_ready();
+    check_registers(1'b1, "after a core reset over saturation events");
+  endtask
+
   // short run for the four-state check
@@ -1735,2 +1871,3 @@
       "xprop":      test_xprop();
+      "recip_status": test_recip_status();
       default:      test_cases();
