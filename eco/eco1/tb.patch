--- a/tb/facc_tb.sv
+++ b/tb/facc_tb.sv
@@ -786,6 +786,7 @@
     reg_expect(ADDR_DRAIN_COUNT, 32'hffff_ffff, model.drain_count, {what, " DRAIN_COUNT"});
     reg_expect(ADDR_RANGE_FLAGS, 32'hffff_ffff, model.range_flags, {what, " RANGE_FLAGS"});
     reg_expect(ADDR_DROP_FLAGS, 32'h1f, model.drop_flags, {what, " DROP_FLAGS"});
+    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), {what, " STATUS fault bits"});
   endtask
 
   task automatic clear_flags();
@@ -981,6 +982,7 @@
     check_counters($sformatf("scales %0d %0d", force_scale, energy_scale));
     clear_flags();
     reg_expect(ADDR_RANGE_FLAGS, 32'hffff_ffff, 32'h0, "RANGE_FLAGS after W1C");
+    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "RANGE_ANY after W1C");
     full_drain();
   endtask
 
@@ -1247,13 +1249,13 @@
                                         ADDR_PAIR_COUNT, ADDR_DRAIN_COUNT};
 
     // reset values
-    reg_expect(ADDR_ID, 32'hffff_ffff, 32'hfacc_0100 | 32'(num_banks), "ID");
+    reg_expect(ADDR_ID, 32'hffff_ffff, model.id_value(), "ID");
     reg_expect(ADDR_CTRL, 32'h1, 32'h0, "CTRL reset");
     reg_expect(ADDR_FORCE_SCALE, 32'hff, 32'h0, "FORCE_SCALE reset");
     reg_expect(ADDR_ENERGY_SCALE, 32'hff, 32'h0, "ENERGY_SCALE reset");
     reg_expect(ADDR_STATUS_F, 32'h3, 32'h0, "STATUS_F after the clear");
     reg_expect(ADDR_COMMAND, 32'hffff_ffff, 32'h0, "COMMAND reads 0");
-    reg_expect(ADDR_STATUS, 32'h3f, 32'h08, "STATUS after reset");
+    reg_expect(ADDR_STATUS, 32'hffff_ff3f, 32'h08 | model.status_faults(), "STATUS after reset");
     for (int index = 0; index < 6; index++)
       if (core_addresses[index] != ADDR_STATUS)
         reg_expect(core_addresses[index], 32'hffff_ffff, 32'h0, "core register reset");
@@ -1274,12 +1276,13 @@
 
     // read-only and unmapped
     reg_write(ADDR_ID, 32'h1234_5678);
-    reg_expect(ADDR_ID, 32'hffff_ffff, 32'hfacc_0100 | 32'(num_banks), "ID after a write");
+    reg_expect(ADDR_ID, 32'hffff_ffff, model.id_value(), "ID after a write");
     reg_write(ADDR_STATUS_F, 32'hffff_ffff);
     reg_write(ADDR_BIST_FAIL_MAP, 32'hffff_ffff);
     reg_expect(ADDR_BIST_FAIL_MAP, 32'hffff_ffff, 32'h0, "BIST_FAIL_MAP after a write");
     reg_write(ADDR_STATUS, 32'hffff_ffcf);
-    reg_expect(ADDR_STATUS, 32'hff, 32'h08 | (32'(test_bist_done) << 6) | (32'(test_bist_fail) << 7),
+    reg_expect(ADDR_STATUS, 32'hffff_ffff,
+               32'h08 | (32'(test_bist_done) << 6) | (32'(test_bist_fail) << 7) | model.status_faults(),
                "STATUS after a write to read-only bits");
     for (int index = 0; index < 8; index++) begin
       ahb_transfer(1'b1, unmapped[index], 32'hffff_ffff, 3'b010, data, response, waits);
@@ -1335,7 +1338,7 @@
       fail("CONFIG_PENDING not set right after a scale write");
     if (ahb_results[2].data[7:0] !== 8'h11 || ahb_results[9].data[7:0] !== 8'h22)
       fail("back-to-back scale writes not read back");
-    if (ahb_results[5].data !== (32'hfacc_0100 | 32'(num_banks)) || ahb_results[10].data !== ahb_results[5].data)
+    if (ahb_results[5].data !== model.id_value() || ahb_results[10].data !== ahb_results[5].data)
       fail("back-to-back ID reads wrong");
     if (ahb_results[7].data[3] !== 1'b1)
       fail("STATUS read back to back not QUIET");
@@ -1379,6 +1382,16 @@
     reg_write(ADDR_RANGE_FLAGS, 32'h0000_0010);
     model.range_flags[4] = 1'b0;
     check_counters("after a partial W1C");
+
+    // fault bits ignore writes and fall with the last set flag
+    reg_write(ADDR_STATUS, 32'h300);
+    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "fault bits after a write to STATUS");
+    reg_write(ADDR_DROP_FLAGS, model.drop_flags);
+    model.drop_flags = '0;
+    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "DROP_ANY after a W1C of every set drop flag");
+    reg_write(ADDR_RANGE_FLAGS, model.range_flags);
+    model.range_flags = '0;
+    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "RANGE_ANY after a W1C of every set range flag");
     reg_write(ADDR_IMPORT_COUNT, 32'hffff_ffff);
     model.import_count = 0;
     reg_write(ADDR_DROP_COUNT, 32'h1);
@@ -1413,8 +1426,18 @@
     int waits;
     int okay_count;
     int scale;
+    int first_okay;
+    logic [31:0] expected;
 
     configure(5, 7, 1'b1);
+
+    // both fault bits set before the reset, read after the 12 cycles that a
+    // pair may take to reach its bank
+    pair_queue[2].push_back(make_pair(stimulus.random_slot(), stimulus.dropped_slot(), 32'h7f80_0000, 32'h0, 32'h0, 32'h0));
+    wait_sources_empty(100);
+    core_cycles(12);
+    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "fault bits before the core reset");
+
     drain_ready_mode = READY_RANDOM;
     pair_mode = MODE_FULL;
     import_mode = MODE_FULL;
@@ -1441,7 +1464,7 @@
     okay_count = 0;
     for (int attempt = 0; attempt < 200 && okay_count == 0; attempt++) begin
       reg_read(ADDR_STATUS_F, status_first);
-      ahb_transfer(1'b0, ADDR_PAIR_COUNT, 32'h0, 3'b010, data, response, waits);
+      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'b010, data, response, waits);
       reg_read(ADDR_STATUS_F, status_last);
       if (!status_first[0] && response != OKAY)
         fail("core read after CORE_BUSY fell did not end with OKAY");
@@ -1452,6 +1475,13 @@
     end
     if (okay_count == 0)
       fail("core registers never answer after the reset");
+
+    // The copy after the clear races this read, so PORTS_OPEN and QUIET are
+    // left out.
+    expected = (32'(test_bist_done) << 6) | (32'(test_bist_fail) << 7) | model.status_faults();
+    if ((data & 32'hffff_fff6) !== expected)
+      fail($sformatf("first access after the core reset: 0x%03h reads %h, expected %h under mask %h", ADDR_STATUS,
+                     data, expected, 32'hffff_fff6));
     reg_expect(ADDR_FORCE_SCALE, 32'hff, 32'd5, "FORCE_SCALE kept");
     reg_expect(ADDR_ENERGY_SCALE, 32'hff, 32'd7, "ENERGY_SCALE kept");
     wait_config();
@@ -1466,6 +1496,38 @@
     full_drain();
     check_balance("after the core reset");
 
+    // Reads of STATUS back to back from the release of a core reset. Each one
+    // ends with ERROR until the clear is over, so the first OKAY one is taken
+    // within two fabric cycles of the earliest access.
+    write_ctrl(1'b1);
+    wait_config();
+    pair_queue[1].push_back(make_pair(stimulus.dropped_slot(), stimulus.random_slot(), 32'h0, 32'h0, 32'h0, 32'hff80_0000));
+    wait_sources_empty(100);
+    core_cycles(12);
+    reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), "fault bits before the reset under reads");
+    pulse_core_reset();
+    ahb_lock();
+    ahb_requests.delete();
+    for (int index = 0; index < 64; index++)
+      ahb_requests.push_back('{1'b0, ADDR_STATUS, 32'h0, 3'b010});
+    ahb_run();
+    ahb_locked = 1'b0;
+    first_okay = -1;
+    for (int index = 0; index < 64; index++) begin
+      if (first_okay < 0 && ahb_results[index].response == OKAY)
+        first_okay = index;
+      if (first_okay >= 0)
+        check_okay(ADDR_STATUS, ahb_results[index].response, ahb_results[index].waits,
+                   $sformatf("STATUS read %0d after the clear", index));
+    end
+    if (first_okay <= 0)
+      fail($sformatf("STATUS reads from the release of a core reset: first OKAY at read %0d", first_okay));
+    expected = (32'(test_bist_done) << 6) | (32'(test_bist_fail) << 7) | model.status_faults();
+    if ((ahb_results[first_okay].data & 32'hffff_fff6) !== expected)
+      fail($sformatf("first STATUS read after the clear: 0x%03h reads %h, expected %h under mask %h", ADDR_STATUS,
+                     ahb_results[first_okay].data, expected, 32'hffff_fff6));
+    $display("INFO first STATUS read answered after the clear is read %0d of 64", first_okay);
+
     // A core reset in the data phase of a scale write cuts off its copy. The
     // word stays pending through the reset and the clear, and the copy after
     // the clear must carry the newest scales.
@@ -1577,7 +1639,7 @@
                  "read after the fabric reset");
     if (ahb_results[0].data[0] !== 1'b0 || ahb_results[1].data[7:0] !== 8'h0 ||
         ahb_results[2].data[7:0] !== 8'h0 || ahb_results[3].data[1:0] !== 2'b00 ||
-        ahb_results[4].data !== (32'hfacc_0100 | 32'(num_banks)))
+        ahb_results[4].data !== model.id_value())
       fail("fabric registers not at their reset values after the fabric reset");
 
     // the core keeps its scales and finishes the drain, the ports stay closed
@@ -1637,6 +1699,7 @@
         fail($sformatf("fabric reset in cycle %0d of a W1C left RANGE_FLAGS %h, from %h with pattern %h", cycle,
                        data, all_flags, pattern));
       model.range_flags = data;
+      reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), $sformatf("fault bits after the W1C in cycle %0d", cycle));
       model.drop_flags = 5'h0;
       reg_write(ADDR_DROP_FLAGS, 32'h1f);
       reg_write(ADDR_RANGE_FLAGS, 32'hffff_ffff);
@@ -1673,14 +1736,14 @@
   task automatic check_from_scratch(input string what, input int pairs);
     wait_fabric_release();
     wait_core_ready();
+    reg_expect(ADDR_STATUS, 32'hffff_ff3f, 32'h08 | model.status_faults(), {what, " STATUS"});
     reg_expect(ADDR_CTRL, 32'h1, 32'h0, {what, " CTRL"});
     reg_expect(ADDR_FORCE_SCALE, 32'hff, 32'h0, {what, " FORCE_SCALE"});
-    reg_expect(ADDR_STATUS, 32'h3f, 32'h08, {what, " STATUS"});
     check_counters(what);
     configure(int'($urandom_range(0, 40)), int'($urandom_range(0, 40)), 1'b1);
     for (int index = 0; index < pairs; index++)
       pair_queue[index % 4].push_back(stimulus.random_pair(stimulus.random_slot(), stimulus.random_slot()));
-    pair_queue[0].push_back(make_pair(stimulus.random_slot(), stimulus.random_slot(), 32'h7f80_0000, 32'h0, 32'h0, 32'h0));
+    pair_queue[0].push_back(make_pair(stimulus.random_slot(), stimulus.dropped_slot(), 32'h7f80_0000, 32'h0, 32'h0, 32'h0));
     wait_sources_empty(500);
     close_ports();
     check_counters(what);
@@ -1991,7 +2054,7 @@
 
     initial_reset();
     reg_read(ADDR_ID, id);
-    if (id[31:8] !== 24'hfacc01 || id[7:0] < 8'd4 || id[7:0] > 8'd7)
+    if (id[31:8] !== {16'hfacc, ID_VERSION} || id[7:0] < 8'd4 || id[7:0] > 8'd7)
       fail($sformatf("ID reads %h", id));
     num_banks = int'(id[7:0]);
     model = new(num_banks);
