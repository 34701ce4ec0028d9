--- a/tb/facc_tb.sv
+++ b/tb/facc_tb.sv
@@ -248,12 +248,154 @@
     return core_cycle >= bank_update_cycle[bank] + 24;
   endfunction
 
+  // fault summary bits
+  // Each flag is clear, set by a transfer, or unsure after a W1C that may have met a
+  // raise in flight. Index 0 to 31 is RANGE_FLAGS, 32 to 36 DROP_FLAGS. A set flag must
+  // read set from its due cycle on, counted at the read's address phase. RANGE_DUE and
+  // ALONE_DUE also bound the quiet window before and after a lone transfer.
+  localparam int FLAG_COUNT = 37;
+  localparam int DROP_FIRST = 32;
+  localparam int DROP_DUE = 1;
+  localparam int RANGE_DUE = 64;
+  localparam int ALONE_DUE = 8;
+  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
+
+  localparam int FLAG_CLEAR = 0;
+  localparam int FLAG_SET = 1;
+  localparam int FLAG_UNSURE = 2;
+
+  int flag_state [FLAG_COUNT];
+  longint flag_due [FLAG_COUNT];
+  longint flag_due_alone [FLAG_COUNT];
+  longint flag_raised [FLAG_COUNT];
+  longint last_transfer_cycle;
+  longint alone_cycle;
+  longint flags_reset_cycle;
+  longint ahb_phase_cycle [$];
+
+  function automatic void flags_reset();
+    for (int index = 0; index < FLAG_COUNT; index++) begin
+      flag_state[index] = FLAG_CLEAR;
+      flag_due[index] = NEVER;
+      flag_due_alone[index] = NEVER;
+    end
+    last_transfer_cycle = -1000;
+    alone_cycle = -1;
+    flags_reset_cycle = core_cycle;
+  endfunction
+
+  // flags raised by the transfers taken at the coming edge
+  function automatic void flags_raise(input logic [31:0] range_bits, input logic [31:0] drop_bits,
+                                      input int transfers);
+    longint cycle;
+    bit alone;
+    bit raised;
+
+    if (transfers == 0)
+      return;
+    cycle = core_cycle + 1;
+
+    // another transfer soon after a lone one takes its short bound away
+    if (alone_cycle >= 0 && cycle - alone_cycle <= ALONE_DUE)
+      for (int index = 0; index < DROP_FIRST; index++)
+        if (flag_due_alone[index] == alone_cycle + ALONE_DUE)
+          flag_due_alone[index] = NEVER;
+    alone = transfers == 1 && cycle - last_transfer_cycle > RANGE_DUE;
+    alone_cycle = alone ? cycle : -1;
+    last_transfer_cycle = cycle;
+
+    for (int index = 0; index < FLAG_COUNT; index++) begin
+      raised = index < DROP_FIRST ? range_bits[index] : drop_bits[index - DROP_FIRST];
+      if (!raised)
+        continue;
+      flag_raised[index] = cycle;
+      if (flag_state[index] == FLAG_UNSURE)
+        continue;
+      flag_state[index] = FLAG_SET;
+      if (index >= DROP_FIRST && cycle + DROP_DUE < flag_due[index])
+        flag_due[index] = cycle + DROP_DUE;
+      if (index < DROP_FIRST && cycle + RANGE_DUE < flag_due[index])
+        flag_due[index] = cycle + RANGE_DUE;
+      if (index < DROP_FIRST && alone && cycle + ALONE_DUE < flag_due_alone[index])
+        flag_due_alone[index] = cycle + ALONE_DUE;
+    end
+  endfunction
+
+  // W1C writes of the flags and fault bits of STATUS reads, once a transfer ends
+  task automatic flags_observe(input int index);
+    ahb_request_t request;
+    ahb_result_t result;
+    longint phase;
+    longint due;
+    int first;
+    int count;
+    int due_index;
+    bit all_clear;
+
+    request = ahb_requests[index];
+    result = ahb_results[index];
+    phase = ahb_phase_cycle[index];
+    if (!checks_on || phase == NEVER || phase <= flags_reset_cycle)
+      return;
+
+    // A write that ends with ERROR never reached the core. One cut off by a fabric
+    // reset may have cleared its bits or not.
+    if (request.write && (request.address == ADDR_RANGE_FLAGS || request.address == ADDR_DROP_FLAGS) &&
+        result.response != ERROR) begin
+      first = request.address == ADDR_RANGE_FLAGS ? 0 : DROP_FIRST;
+      count = request.address == ADDR_RANGE_FLAGS ? DROP_FIRST : FLAG_COUNT - DROP_FIRST;
+      for (int offset = 0; offset < count; offset++) begin
+        if (!request.data[offset] || flag_state[first + offset] == FLAG_CLEAR)
+          continue;
+        if (result.response == OKAY && flag_raised[first + offset] + RANGE_DUE <= phase) begin
+          flag_state[first + offset] = FLAG_CLEAR;
+          flag_due[first + offset] = NEVER;
+          flag_due_alone[first + offset] = NEVER;
+        end else begin
+          flag_state[first + offset] = FLAG_UNSURE;
+        end
+      end
+    end
+
+    if (!request.write && request.address == ADDR_STATUS && result.response == OKAY) begin
+      for (int group = 0; group < 2; group++) begin
+        first = group == 0 ? 0 : DROP_FIRST;
+        count = group == 0 ? DROP_FIRST : FLAG_COUNT - DROP_FIRST;
+        all_clear = 1'b1;
+        due_index = -1;
+        due = NEVER;
+        for (int offset = 0; offset < count; offset++) begin
+          if (flag_state[first + offset] != FLAG_CLEAR)
+            all_clear = 1'b0;
+          if (flag_state[first + offset] == FLAG_SET && flag_due[first + offset] < due) begin
+            due = flag_due[first + offset];
+            due_index = offset;
+          end
+          if (flag_state[first + offset] == FLAG_SET && flag_due_alone[first + offset] < due) begin
+            due = flag_due_alone[first + offset];
+            due_index = offset;
+          end
+        end
+        if (due <= phase && result.data[8 + group] !== 1'b1)
+          fail($sformatf("STATUS read from core cycle %0d reads %h, %s low since cycle %0d (%s bit %0d)", phase,
+                         result.data, group == 0 ? "RANGE_ANY" : "DROP_ANY", due,
+                         group == 0 ? "RANGE_FLAGS" : "DROP_FLAGS", due_index));
+        if (all_clear && result.data[8 + group] !== 1'b0)
+          fail($sformatf("STATUS read from core cycle %0d reads %h, %s high with every %s bit clear", phase,
+                         result.data, group == 0 ? "RANGE_ANY" : "DROP_ANY", group == 0 ? "RANGE_FLAGS" : "DROP_FLAGS"));
+      end
+    end
+  endtask
+
   // core monitor
   task automatic core_monitor();
     logic [4:0] ready_now;
     logic [265:0] atom;
     int expected_slot;
     string message;
+    logic [31:0] range_before;
+    logic [31:0] drop_before;
+    longint transfers_before;
 
     ready_now = {import_ready, pair_ready};
     if (!checks_on)
@@ -273,6 +415,13 @@
     if (!core_reset_event && ready_now != ready_after_drive)
       fail($sformatf("ready changed within a cycle from %b to %b", ready_after_drive, ready_now));
 
+    // the model's flags hold only this cycle's raises until the transfers are taken
+    range_before = model.range_flags;
+    drop_before = model.drop_flags;
+    transfers_before = halves_accepted / 2 + imports_accepted;
+    model.range_flags = '0;
+    model.drop_flags = '0;
+
     // pair and import transfers
     for (int port = 0; port < 4; port++) begin
       if (pair_valid[port] && pair_ready[port] && rst_core_n === 1'b1) begin
@@ -290,6 +439,9 @@
       imports_accepted++;
       count_update(int'(import_data[9:0]));
     end
+    flags_raise(model.range_flags, model.drop_flags, int'(halves_accepted / 2 + imports_accepted - transfers_before));
+    model.range_flags |= range_before;
+    model.drop_flags |= drop_before;
 
     // drain output held until taken
     if (drain_hold && !core_reset_event) begin
@@ -487,11 +639,15 @@
     logic ready_now;
     logic response_now;
     logic [31:0] data_now;
+    longint edge_cycle;
 
     total = ahb_requests.size();
     ahb_results.delete();
     for (int index = 0; index < total; index++)
       ahb_results.push_back('{32'd0, ABORTED, 0});
+    ahb_phase_cycle.delete();
+    for (int index = 0; index < total; index++)
+      ahb_phase_cycle.push_back(NEVER);
     @(posedge clk_fabric);
     #(DRIVE_NS);
     if (rst_fabric_n !== 1'b1) begin
@@ -509,6 +665,8 @@
     while (finished_count < total) begin
       @(fabric_sample);
       if (rst_fabric_n !== 1'b1) begin
+        if (data_index >= 0)
+          flags_observe(data_index);
         ahb_idle();
         return;
       end
@@ -527,6 +685,7 @@
           ahb_results[data_index].response = response_now ? ERROR : OKAY;
           ahb_results[data_index].waits = waits;
           finished_count++;
+          flags_observe(data_index);
           data_index = -1;
         end else begin
           if (error_seen)
@@ -542,9 +701,11 @@
       taken = address_index >= 0 && ready_now;
 
       @(posedge clk_fabric);
+      edge_cycle = core_cycle;
       #(DRIVE_NS);
       if (taken) begin
         data_index = address_index;
+        ahb_phase_cycle[data_index] = edge_cycle;
         address_index = -1;
         waits = 0;
         error_seen = 1'b0;
@@ -827,6 +988,7 @@
     drain_index = 0;
     drain_hold = 1'b0;
     model.core_reset();
+    flags_reset();
     // ready and drain_valid fall through the synchronizer's clear and the reset tree,
     // which takes up to 0.5 ns, so the monitor judges them from then on
     core_reset_fall = $realtime;
@@ -994,9 +1156,75 @@
     convert_phase(63, -128, 48);
     convert_phase(-128, 127, 48);
     convert_phase(int'($urandom_range(0, 255)) - 128, int'($urandom_range(0, 255)) - 128, 48);
+    single_flags();
     check_balance("after the conversions");
   endtask
 
+  // Each flag alone, from a pair with both halves in one bank and one component out of
+  // range, or from a transfer with a dropped slot. STATUS is read a few cycles after the
+  // transfer, while the short bound may apply, and the flags once they have settled.
+  task automatic single_flags();
+    logic [31:0] fields [4];
+    logic [31:0] data;
+    logic [31:0] expected_range;
+    logic [31:0] expected_drop;
+    logic [31:0] flag;
+    logic [11:0] address;
+    int bank;
+    int lane;
+    int port;
+
+    configure(24, 20, 1'b1);
+    clear_flags();
+    for (int index = 0; index < 4 * num_banks + 5; index++) begin
+      core_cycles(RANGE_DUE);
+      expected_range = '0;
+      expected_drop = '0;
+      if (index < 4 * num_banks) begin
+        bank = index / 4;
+        lane = index % 4;
+        for (int field = 0; field < 4; field++)
+          fields[field] = stimulus.random_force();
+        case (index % 3)
+          0: fields[lane] = 32'h7f80_0000;
+          1: fields[lane] = 32'hffc0_0000;
+          default: fields[lane] = stimulus.edge_value(lane == 3 ? 19 : 24, 11);
+        endcase
+        pair_queue[index % 4].push_back(make_pair(stimulus.bank_slot(bank), stimulus.bank_slot(bank), fields[0],
+                                                  fields[1], fields[2], fields[3]));
+        expected_range[index] = 1'b1;
+      end else begin
+        port = index - 4 * num_banks;
+        if (port < 4)
+          pair_queue[port].push_back(stimulus.random_pair(stimulus.dropped_slot(), stimulus.random_slot()));
+        else
+          import_queue.push_back(stimulus.random_import(stimulus.dropped_slot()));
+        expected_drop[port] = 1'b1;
+      end
+      core_cycles(index % 8);
+      reg_read(ADDR_STATUS, data);
+      wait_sources_empty(100);
+      core_cycles(RANGE_DUE);
+      reg_expect(ADDR_RANGE_FLAGS, 32'hffff_ffff, expected_range, $sformatf("flag %0d alone", index));
+      reg_expect(ADDR_DROP_FLAGS, 32'h1f, expected_drop, $sformatf("flag %0d alone", index));
+      reg_expect(ADDR_STATUS, 32'h300, model.status_faults(), $sformatf("fault bits with flag %0d alone", index));
+
+      // a W1C of every other bit keeps the flag, its own clears it
+      address = expected_range != 0 ? ADDR_RANGE_FLAGS : ADDR_DROP_FLAGS;
+      flag = expected_range | expected_drop;
+      reg_write(address, ~flag);
+      reg_expect(address, 32'hffff_ffff, flag, $sformatf("flag %0d after a W1C of every other bit", index));
+      reg_write(address, flag);
+      model.range_flags = '0;
+      model.drop_flags = '0;
+      reg_expect(address, 32'hffff_ffff, 32'h0, $sformatf("flag %0d after its own W1C", index));
+      reg_expect(ADDR_STATUS, 32'h300, 32'h0, $sformatf("fault bits after the W1C of flag %0d", index));
+    end
+    close_ports();
+    check_counters("after each flag alone");
+    full_drain();
+  endtask
+
   // directed cases
   task automatic run_directed();
     int slot;
@@ -1133,6 +1361,48 @@
     close_ports();
     check_balance("after the directed cases");
     check_counters("after the directed cases");
+    fault_bits_under_traffic();
+  endtask
+
+  // Transfers that raise a flag among random traffic, with STATUS read back to back.
+  // A flag is cleared only once it is older than the range bound, so the W1C is sure
+  // to take it.
+  task automatic fault_bits_under_traffic();
+    logic [31:0] fields [4];
+    logic [31:0] data;
+    longint target;
+    int port;
+
+    configure(24, 20, 1'b1);
+    pair_mode = MODE_FULL;
+    import_mode = MODE_FULL;
+    for (int trial = 0; trial < 15; trial++) begin
+      reg_read(ADDR_STATUS, data);
+      port = trial % 5;
+      if (port == 4) begin
+        import_queue.push_back(stimulus.random_import(stimulus.dropped_slot()));
+        target = imports_accepted + import_queue.size();
+      end else begin
+        for (int field = 0; field < 4; field++)
+          fields[field] = stimulus.random_force();
+        if (trial % 2 == 0)
+          fields[trial % 4] = 32'h7f80_0000;
+        pair_queue[port].push_back(make_pair(stimulus.random_slot(),
+                                             trial % 2 == 0 ? stimulus.random_slot() : stimulus.dropped_slot(),
+                                             fields[0], fields[1], fields[2], fields[3]));
+        target = pairs_accepted[port] + pair_queue[port].size();
+      end
+      while ((port == 4 ? imports_accepted : pairs_accepted[port]) < target)
+        reg_read(ADDR_STATUS, data);
+      repeat (8)
+        reg_read(ADDR_STATUS, data);
+      clear_flags();
+    end
+    stop_traffic();
+    close_ports();
+    full_drain();
+    check_balance("after flags raised under traffic");
+    check_counters("after flags raised under traffic");
   endtask
 
   // A missing fence count shows only when its source is the last one still queued
@@ -2051,6 +2321,7 @@
     num_banks = 7;
     model = new(num_banks);
     stimulus = new(num_banks);
+    flags_reset();
 
     initial_reset();
     reg_read(ADDR_ID, id);
