diff -ruN a/rtl/flc_counter_bank.sv b/rtl/flc_counter_bank.sv
--- a/rtl/flc_counter_bank.sv
+++ b/rtl/flc_counter_bank.sv
@@ -16,14 +16,15 @@
     logic [COUNTERS-1:0][31:0] count;
 
     // Counters
-    // A write in the cycle of an event wins, and that event is lost.
+    // A write in the cycle of an event wins, and that event is lost. A counter
+    // at all ones holds until it is written or reset.
     always_ff @(posedge clk) begin
         for (int i = 0; i < COUNTERS; i++) begin
             if (rst) begin
                 count[i] <= '0;
             end else if (write && (address == 6'(i))) begin
                 count[i] <= write_data;
-            end else if (events[i]) begin
+            end else if (events[i] && !(&count[i])) begin
                 count[i] <= count[i] + 32'd1;
             end
         end
diff -ruN a/tb/barasat_flc_tb.sv b/tb/barasat_flc_tb.sv
--- a/tb/barasat_flc_tb.sv
+++ b/tb/barasat_flc_tb.sv
@@ -344,6 +344,53 @@
         end
     end
 
+    // Counter event timing at the ports
+    // Each domain counts its own cycles and notes the cycle in which the
+    // block took the last beat of a downstream payload flit or of a data
+    // flit from the device. The raced counter accesses time the events of
+    // DS_FLITS and LK_RX_DATA_FLITS from these beats.
+    longint fabric_cycle = 0;
+    longint link_cycle = 0;
+    int fabric_rx_beat = 0;
+    bit fabric_rx_payload = 1'b0;
+    longint fabric_flit_end = -1;
+    int link_rx_bytes = 0;
+    int link_rx_kind = LINK_IDLE;
+    longint link_flit_end = -1;
+
+    always @(posedge clk_fl) begin
+        fabric_cycle++;
+        if (fl_rx_valid && fl_rx_ready) begin
+            if (fl_rx_first) begin
+                fabric_rx_beat = 0;
+                fabric_rx_payload = fl_rx_data[1:0] == 2'(FABRIC_PAYLOAD);
+            end
+            if (fabric_rx_beat == 7 && fabric_rx_payload) begin
+                fabric_flit_end = fabric_cycle;
+            end
+            fabric_rx_beat++;
+        end
+    end
+
+    // A 68-byte flit starts and ends on a 4-byte boundary of the beat, and
+    // the byte stream repeats its alignment every 544 bytes.
+    always @(posedge clk_lk) begin
+        link_cycle++;
+        if (!phy_link_up) begin
+            link_rx_bytes = 0;
+        end else if (phy_rx_valid) begin
+            for (int offset = 0; offset < 32; offset += 4) begin
+                if ((link_rx_bytes + offset) % 68 == 0) begin
+                    link_rx_kind = int'(phy_rx_data[8 * offset +: 2]);
+                end
+                if ((link_rx_bytes + offset + 4) % 68 == 0 && link_rx_kind == LINK_DATA) begin
+                    link_flit_end = link_cycle;
+                end
+            end
+            link_rx_bytes = (link_rx_bytes + 32) % 544;
+        end
+    end
+
     // Scan outputs are low unless scan_mode and scan_en are both high (shift).
     // In shift they show the last flop of each chain in a netlist, so they
     // are not compared. A check in the time step where scan_mode or scan_en
@@ -733,7 +780,7 @@
         end
         u_switch.inject_type = kind;
         start = $realtime;
-        while (!(u_switch.requests_seen > requests && u_switch.last_request_number == number % 1024)
+        while (!(u_switch.requests_seen > requests && u_switch.last_request_number == number)
                && $realtime - start < 600.0) begin
             @(posedge clk_fl);
         end
@@ -741,9 +788,9 @@
             bench_fail($sformatf("flit types: the flit of type %0d was never sent", kind));
         end else if (u_switch.requests_seen == requests) begin
             bench_fail($sformatf("flit types: no replay request followed a flit of type %0d", kind));
-        end else if (u_switch.last_request_number != number % 1024) begin
+        end else if (u_switch.last_request_number != number) begin
             bench_fail($sformatf("flit types: replay request for %0d after a flit of type %0d, %0d expected",
-                                 u_switch.last_request_number, kind, number % 1024));
+                                 u_switch.last_request_number, kind, number));
         end
     endtask
 
@@ -1655,15 +1702,195 @@
         register_expect(LK_STATUS, 32'h1, "LK_STATUS at the end");
     endtask
 
-    // Counter values after a wrap from the value written before the traffic
-    task automatic counter_expect(input logic [11:0] address, input string name, input int events);
-        register_expect(address, 32'hFFFF_FFF0 + events, name);
+    // Counter values after events from a written value, held at all ones
+    task automatic counter_expect(input logic [11:0] address, input string name, input int events,
+                                  input logic [31:0] written = 32'hFFFF_FFF0);
+        logic [32:0] sum;
+        sum = {1'b0, written} + 33'(events);
+        register_expect(address, sum[32] ? 32'hFFFF_FFFF : sum[31:0], name);
+    endtask
+
+    // One register access raced against one counter event, a one-slot
+    // message scripted lead cycles after the clk_reg edge where the access
+    // starts. offset is the cycle in which the block took the last beat of
+    // the message's flit, counted from that edge in the counter's domain.
+    task automatic raced_access(input bit link, input bit write, input logic [31:0] data, input int lead,
+                                output logic [31:0] read_data, output int offset);
+        logic [11:0] address;
+        longint flit_end;
+        longint start;
+        bit acknowledged;
+
+        address = link ? LK_RX_DATA_FLITS : DS_FLITS;
+        flit_end = link ? link_flit_end : fabric_flit_end;
+        @(posedge clk_reg);
+        start = link ? link_cycle : fabric_cycle;
+        fork
+            register_access(write, address, data, read_data, acknowledged, 1'b1);
+            if (link) begin
+                repeat (lead) @(posedge clk_lk);
+                void'(u_device.script_message(0));
+            end else begin
+                repeat (lead) @(posedge clk_fl);
+                void'(u_switch.script_message(0));
+            end
+        join
+        drain();
+        if ((link ? link_flit_end : fabric_flit_end) == flit_end) begin
+            bench_fail($sformatf("%s: the raced flit never arrived", link ? "LK_RX_DATA_FLITS" : "DS_FLITS"));
+        end
+        offset = int'((link ? link_flit_end : fabric_flit_end) - start);
+    endtask
+
+    // Reads and writes of one counter raced against one event. A read
+    // returns the count from the start of its access cycle, so the smallest
+    // offset whose read misses the event (event_offset) puts the event in
+    // the access's own cycle. Writes of the counter at all ones then race
+    // the event at that offset and one cycle either side. An event before
+    // the write is dropped at all ones and one in the write's cycle is lost,
+    // so both read the written value, and a later event counts from it.
+    task automatic event_cycle_case(input bit link);
+        logic [11:0] address;
+        string name;
+        logic [31:0] count;
+        logic [31:0] data;
+        logic [31:0] written;
+        logic [31:0] expected;
+        int offset;
+        int lead;
+        int target;
+        int tries;
+        int seen_last;
+        int unseen_first;
+        int event_offset;
+        int hits;
+        bit covered [int];
+
+        address = link ? LK_RX_DATA_FLITS : DS_FLITS;
+        name = link ? "LK_RX_DATA_FLITS" : "DS_FLITS";
+        traffic(1'b0, 1'b0);
+        drain();
+
+        // Reads, until a read that counts the event and one that does not
+        // lie one cycle apart
+        count = 32'h0000_1000;
+        register_write(address, count);
+        seen_last = -1000;
+        unseen_first = 1000;
+        lead = 0;
+        tries = 0;
+        while (unseen_first != seen_last + 1 && tries < 40) begin
+            raced_access(link, 1'b0, '0, lead, data, offset);
+            if (data === count + 32'd1) begin
+                seen_last = (offset > seen_last) ? offset : seen_last;
+            end else if (data === count) begin
+                unseen_first = (offset < unseen_first) ? offset : unseen_first;
+            end else begin
+                bench_fail($sformatf("event cycle: read of %s raced against one event returned %08h, %08h or %08h expected",
+                                     name, data, count, count + 32'd1));
+            end
+            if (seen_last >= unseen_first) begin
+                bench_fail($sformatf("event cycle: reads of %s count the event at offset %0d but not at %0d",
+                                     name, seen_last, unseen_first));
+                return;
+            end
+            count++;
+            lead = (offset > unseen_first) ? ((lead > 3) ? lead - 3 : 0) : lead + 1;
+            tries++;
+        end
+        register_expect(address, count, {name, " after the raced reads"});
+        if (unseen_first != seen_last + 1) begin
+            bench_fail($sformatf("event cycle: %0d raced reads of %s never came one cycle either side of the event",
+                                 tries, name));
+            return;
+        end
+        event_offset = unseen_first;
+        $display("event cycle: a flit ending %0d cycles after the access starts puts its %s event in the access's cycle (%0d raced reads)",
+                 event_offset, name, tries);
+
+        // Writes at all ones, until each of the three offsets has had one
+        hits = 0;
+        tries = 0;
+        target = event_offset;
+        lead = (lead > 2) ? lead - 2 : 0;
+        while (!(covered.exists(-1) && covered.exists(0) && covered.exists(1)) && tries < 40) begin
+            written = 32'h0000_2000 + 32'(tries << 4);
+            register_write(address, 32'hFFFF_FFFF);
+            raced_access(link, 1'b1, written, lead, data, offset);
+            register_read(address, data);
+            expected = (offset > event_offset) ? written + 32'd1 : written;
+            if (data !== expected) begin
+                bench_fail($sformatf("event cycle: %s at all ones, written %08h with the event %0d cycles from the write's own, reads %08h, %08h expected",
+                                     name, written, offset - event_offset, data, expected));
+            end
+            if (offset - event_offset >= -1 && offset - event_offset <= 1) begin
+                covered[offset - event_offset] = 1'b1;
+            end
+            if (offset == event_offset) begin
+                hits++;
+            end
+            for (int step = -1; step <= 1; step++) begin
+                if (!covered.exists(step)) begin
+                    target = event_offset + step;
+                    break;
+                end
+            end
+            lead = lead + target - offset;
+            lead = (lead > 0) ? lead : 0;
+            tries++;
+        end
+        if (hits == 0) begin
+            bench_fail($sformatf("event cycle: no write of %s fell in the cycle of its event in %0d tries", name, tries));
+        end else if (!(covered.exists(-1) && covered.exists(1))) begin
+            bench_fail($sformatf("event cycle: writes of %s did not come one cycle either side of the event in %0d tries",
+                                 name, tries));
+        end
+        $display("event cycle: %0d of %0d writes of %s at all ones fell in the cycle of the event and kept the written value",
+                 hits, tries, name);
     endtask
 
+    // One error of every counted kind, each recovered before the next
+    task automatic counted_errors();
+        int corrupted;
+        corrupted = u_switch.halves_corrupted;
+        u_switch.inject_half = 0;
+        wait_injected(corrupted + 1, 500.0);
+        wait_retry_done(1500.0);
+        run_ns(300.0);
+        u_device.corrupt_next[LINK_DATA] = 1;
+        run_ns(500.0);
+        wait_retry_done(1500.0);
+        u_device.fail_next[LINK_DATA] = 1;
+        run_ns(500.0);
+        wait_retry_done(1500.0);
+        u_switch.fake_fail_next = 1;
+        run_ns(500.0);
+        wait_retry_done(1500.0);
+    endtask
+
+    // Events of each counter as the models count them, in register order
+    function automatic int model_events(int index);
+        case (index)
+            0: return u_switch.next_sequence;
+            1: return u_switch.halves_corrupted;
+            2: return u_switch.halves_corrupted;
+            3: return u_switch.highest_new;
+            4: return u_switch.replays_requested;
+            5: return u_device.expected;
+            6: return u_device.requests_sent;
+            7: return u_device.next_sequence;
+            8: return u_device.flits_corrupted;
+            default: return u_device.flits_corrupted;
+        endcase
+    endfunction
+
     task automatic test_registers();
         logic [31:0] data;
         logic [11:0] unused [8];
         logic [11:0] counters [10];
+        string names [10];
+        int events [10];
+        logic [31:0] value;
         int downstream_corrupted;
         int upstream_corrupted;
         int device_failures;
@@ -1672,6 +1899,8 @@
         unused = '{12'h00C, 12'h0FC, 12'h114, 12'h1FC, 12'h218, 12'h300, 12'h800, 12'hFFC};
         counters = '{DS_FLITS, DS_HALF_ERRORS, DS_REPLAY_REQUESTS, US_FLITS, US_REPLAYS,
                      LK_TX_DATA_FLITS, LK_RETRIES_SERVED, LK_RX_DATA_FLITS, LK_RX_CRC_ERRORS, LK_RETRY_REQUESTS};
+        names = '{"DS_FLITS", "DS_HALF_ERRORS", "DS_REPLAY_REQUESTS", "US_FLITS", "US_REPLAYS",
+                  "LK_TX_DATA_FLITS", "LK_RETRIES_SERVED", "LK_RX_DATA_FLITS", "LK_RX_CRC_ERRORS", "LK_RETRY_REQUESTS"};
         power_on();
         repeat (20) @(posedge clk_reg);
 
@@ -1766,6 +1995,82 @@
         counter_expect(LK_RETRY_REQUESTS, "LK_RETRY_REQUESTS", u_device.flits_corrupted);
         register_expect(LK_STATUS, 32'h1, "LK_STATUS after traffic");
         register_expect(STATUS, 32'h7, "STATUS after traffic");
+
+        // From 32'hFFFF_FFFE every counter stops at all ones after two
+        // events or more, and holds through later ones
+        foreach (counters[i]) begin
+            register_write(counters[i], 32'hFFFF_FFFE);
+            events[i] = model_events(i);
+        end
+        traffic(1'b1, 1'b1);
+        run_ns(300.0);
+        repeat (2) begin
+            counted_errors();
+        end
+        drain();
+        foreach (counters[i]) begin
+            if (model_events(i) - events[i] < 2) begin
+                bench_fail($sformatf("saturation: %s had %0d events, at least 2 needed", names[i], model_events(i) - events[i]));
+            end
+            counter_expect(counters[i], {names[i], " from FFFF_FFFE"}, model_events(i) - events[i], 32'hFFFF_FFFE);
+            events[i] = model_events(i);
+        end
+        traffic(1'b1, 1'b1);
+        counted_errors();
+        drain();
+        foreach (counters[i]) begin
+            if (model_events(i) == events[i]) begin
+                bench_fail($sformatf("saturation: %s had no event at all ones", names[i]));
+            end
+            register_expect(counters[i], 32'hFFFF_FFFF, {names[i], " held at all ones"});
+        end
+
+        // A write at all ones sets the counter, which counts on from there.
+        // The traffic above leaves the flit counters at all ones, so they are
+        // counted exactly here, under the same stalls and errors.
+        foreach (counters[i]) begin
+            value = 32'h5A00_0000 + 32'(i << 16);
+            register_write(counters[i], value);
+            register_expect(counters[i], value, {names[i], " written at all ones"}, 1'b1);
+            events[i] = model_events(i);
+        end
+        u_switch.stall_permille = 250;
+        traffic(1'b1, 1'b1);
+        run_ns(600.0);
+        counted_errors();
+        type_case(3);
+        type_case(2);
+        traffic(1'b1, 1'b1);
+        run_ns(600.0);
+        drain();
+        u_switch.stall_permille = 0;
+        foreach (counters[i]) begin
+            counter_expect(counters[i], {names[i], " after a write at all ones"}, model_events(i) - events[i],
+                           32'h5A00_0000 + 32'(i << 16));
+        end
+
+        // A write in the cycle of an event at all ones, in each domain
+        event_cycle_case(1'b0);
+        event_cycle_case(1'b1);
+
+        // Either fast reset clears the counters of both domains at all ones
+        for (int k = 0; k < 2; k++) begin
+            foreach (counters[i]) begin
+                register_write(counters[i], 32'hFFFF_FFFE);
+            end
+            traffic(1'b1, 1'b1);
+            counted_errors();
+            drain();
+            foreach (counters[i]) begin
+                register_expect(counters[i], 32'hFFFF_FFFF, {names[i], " at all ones before a fast reset"});
+            end
+            fast_reset(k == 0, k == 1, 16.0 * slower_period + 2.0);
+            foreach (counters[i]) begin
+                register_expect(counters[i], 32'h0, {names[i], (k == 0) ? " after a fabric reset" : " after a link reset"});
+            end
+            wait_running();
+        end
+        register_expect(STATUS, 32'h7, "STATUS after the saturation cases");
     endtask
 
     task automatic test_clock_offset();
@@ -1810,7 +2115,7 @@
             "half_errors": watchdog_ns = 30000.0;
             "link_errors": watchdog_ns = 22000.0;
             "resets": watchdog_ns = 40000.0;
-            "registers": watchdog_ns = 20000.0;
+            "registers": watchdog_ns = 60000.0;
             "clock_offset": begin
                 watchdog_ns = 10000.0;
                 offset_ppm = (seed % 2 == 1) ? -5000.0 : 5000.0;
