diff --git a/tb/sdm_bench_pkg.sv b/tb/sdm_bench_pkg.sv
index 8152145..e7a56cc 100644
--- a/tb/sdm_bench_pkg.sv
+++ b/tb/sdm_bench_pkg.sv
@@ -48,6 +48,10 @@ package sdm_bench_pkg;
     longint kslow_cycles;
     longint host_cycles;
     longint ring_cycles;
+    realtime kfast_edge_time;
+    realtime ring_edge_time;
+    real kfast_edge_period;
+    real ring_edge_period;
 
     // Case data
     string case_name;
@@ -76,7 +80,11 @@ package sdm_bench_pkg;
 
     // Count cycles
     task count_kfast();
-      forever @(posedge bus.clk_kfast) kfast_cycles++;
+      forever begin
+        @(posedge bus.clk_kfast);
+        kfast_cycles++;
+        kfast_edge_time = $realtime;
+      end
     endtask
 
     task count_kslow();
@@ -88,7 +96,11 @@ package sdm_bench_pkg;
     endtask
 
     task count_ring();
-      forever @(posedge bus.ring_clock) ring_cycles++;
+      forever begin
+        @(posedge bus.ring_clock);
+        ring_cycles++;
+        ring_edge_time = $realtime;
+      end
     endtask
 
     task wait_kfast(input int cycles);
@@ -471,14 +483,12 @@ package sdm_bench_pkg;
       drive_ring(1'b0, 8'($urandom));
     endtask
 
-    // Send a frame, one byte a cycle, and wait for the frame that comes back
-    task ring_exchange(input logic [7:0] request [$], input int timeout_cycles, output bit answered);
-      int count_before;
-      int cycles;
+    // Send a frame, one byte a cycle, from the next falling edge or from this one
+    task ring_send(input logic [7:0] request [$], input bit from_here, output int count_before);
       count_before = received_count;
       ring_waiting = 1'b1;
       foreach (request[i]) begin
-        @(negedge bus.ring_clock);
+        if (i > 0 || !from_here) @(negedge bus.ring_clock);
         if (i == 0) begin
           sent_start = ring_cycles;
           sent_header_time = $realtime;
@@ -486,6 +496,11 @@ package sdm_bench_pkg;
         drive_ring(1'b1, request[i]);
       end
       ring_idle();
+    endtask
+
+    // Wait for the frame that comes back
+    task ring_receive(input int count_before, input int timeout_cycles, output bit answered);
+      int cycles;
       cycles = 0;
       while (received_count == count_before && (cycles < timeout_cycles || ring_out_busy)) begin
         @(negedge bus.ring_clock);
@@ -497,6 +512,12 @@ package sdm_bench_pkg;
       ring_waiting = 1'b0;
     endtask
 
+    task ring_exchange(input logic [7:0] request [$], input int timeout_cycles, output bit answered);
+      int count_before;
+      ring_send(request, 1'b0, count_before);
+      ring_receive(count_before, timeout_cycles, answered);
+    endtask
+
     // Check a response frame's form, and return its status and data
     task read_response(input bit write, input string what, output logic [7:0] status,
                                  output logic [31:0] data);
@@ -1566,7 +1587,7 @@ package sdm_bench_pkg;
       write_register(ADDRESS_SWEEPS_DONE, 32'h5, RING_BAD_ADDRESS, "write to SWEEPS_DONE");
       write_register(16'h000C, 32'h1, RING_BAD_ADDRESS, "write to 000C");
       write_register(16'h0400, 32'h1, RING_BAD_ADDRESS, "write to 0400");
-      expect_register(16'h0008, 32'h0, "unused address 0008");
+      expect_register(16'h0009, 32'h0, "unused address 0009");
       expect_register(16'h001C, 32'h0, "unused address 001C");
       expect_read_status(16'h0400, RING_BAD_ADDRESS, "read of 0400");
       expect_read_status(16'hFFFF, RING_BAD_ADDRESS, "read of FFFF");
@@ -1876,6 +1897,491 @@ package sdm_bench_pkg;
       expect_counters(done, 0, 0, 0);
     endtask
 
+    // LOSS register
+
+    // Place each timed write so that the first clk_kfast rising edge after the clk_ring edge that takes its
+    // last byte comes 0.05 to 0.43 of a kfast period after that edge. The request reaches clk_core from a later
+    // clk_ring edge, whose phase is the same or half a kfast period more, because 100 ns is within 8 ps of nine
+    // kfast periods. Away from both, the write executes a fixed number of core cycles after that first edge.
+    localparam real SAFE_PHASE_LOW = 0.05;
+    localparam real SAFE_PHASE_HIGH = 0.43;
+    localparam int LOSS_WRITE_BYTES = 7;
+    localparam int MEET_TRIALS = 14;
+    localparam int POLL_LIMIT = 60;
+
+    // Start reading HOST_DROPPED this long after a capture, because the range and inverse transforms alone
+    // take 7,168 cycles
+    localparam int HOST_POLL_DELAY = 7000;
+
+    // Wait this long after sweep 0's capture for its half, which the transforms and the correlator hold for
+    // at most 7,308 and 6,144 cycles
+    localparam int HALF_BUSY_CYCLES = 14000;
+
+    logic [31:0] loss_counts [3];
+    longint meet_offset [3];
+    real meet_phase_low;
+    real meet_phase_high;
+
+    function logic [31:0] loss_bit(input int which);
+      return 32'(1) << which;
+    endfunction
+
+    function logic [15:0] counter_address(input int which);
+      case (which)
+        LOSS_SAMPLE_DROP: return ADDRESS_SWEEPS_DROPPED;
+        LOSS_ABORT: return ADDRESS_SWEEPS_ABORTED;
+        default: return ADDRESS_HOST_DROPPED;
+      endcase
+    endfunction
+
+    function string event_name(input int which);
+      case (which)
+        LOSS_SAMPLE_DROP: return "sweep dropped at the sample bus";
+        LOSS_ABORT: return "sweep aborted";
+        default: return "sweep dropped by the output buffer";
+      endcase
+    endfunction
+
+    function string counter_name(input int which);
+      case (which)
+        LOSS_SAMPLE_DROP: return "SWEEPS_DROPPED";
+        LOSS_ABORT: return "SWEEPS_ABORTED";
+        default: return "HOST_DROPPED";
+      endcase
+    endfunction
+
+    // Predict edges from the last one seen and the generated periods
+    function realtime ring_edge_at(input longint count);
+      return ring_edge_time + real'(count - ring_cycles) * ring_edge_period;
+    endfunction
+
+    function realtime kfast_edge_at(input longint count);
+      return kfast_edge_time + real'(count - kfast_cycles) * kfast_edge_period;
+    endfunction
+
+    function longint kfast_edge_after(input realtime when);
+      return kfast_cycles + longint'($floor((when - kfast_edge_time) / kfast_edge_period)) + 1;
+    endfunction
+
+    function real kfast_phase_after(input realtime when);
+      return (kfast_edge_at(kfast_edge_after(when)) - when) / kfast_edge_period;
+    endfunction
+
+    // Find the first ring cycle from earliest whose write ends in the safe phase, and the kfast edge after it
+    function bit plan_timed_write(input longint earliest, output longint first_cycle, output longint first_edge);
+      realtime last_edge;
+      real phase;
+      for (longint cycle = earliest; cycle < earliest + 1000; cycle++) begin
+        last_edge = ring_edge_at(cycle + LOSS_WRITE_BYTES);
+        phase = kfast_phase_after(last_edge);
+        if (phase >= SAFE_PHASE_LOW && phase <= SAFE_PHASE_HIGH) begin
+          first_cycle = cycle;
+          first_edge = kfast_edge_after(last_edge);
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // Return SAMPLE_DELAY after kfast edge number edge_index
+    task wait_kfast_edge(input longint edge_index);
+      if (kfast_cycles >= edge_index) fail($sformatf("kfast edge %0d planned after it passed", edge_index));
+      do begin
+        @(posedge bus.clk_kfast);
+        #(SAMPLE_DELAY);
+      end while (kfast_cycles < edge_index);
+    endtask
+
+    // Drive smp_sweep with smp_valid for kfast edge number edge_index
+    task pulse_at(input longint edge_index);
+      wait_kfast_edge(edge_index - 1);
+      drive_sample(1'b1, 1'b1, random_sample());
+      @(posedge bus.clk_kfast);
+      #(SAMPLE_DELAY);
+      drive_sample(1'b0, 1'b0, '0);
+    endtask
+
+    // Drive a whole sweep without gaps, its last sample for kfast edge number last_edge
+    task sweep_at(input int index, input longint last_edge);
+      wait_kfast_edge(last_edge - SWEEP_SAMPLES);
+      for (int n = 0; n < SWEEP_SAMPLES; n++) begin
+        drive_sample(1'b1, n == 0, sample_of(index, n));
+        @(posedge bus.clk_kfast);
+        #(SAMPLE_DELAY);
+      end
+      drive_sample(1'b0, 1'b0, '0);
+    endtask
+
+    // Send a frame whose first byte is taken by ring edge first_cycle + 1
+    task ring_exchange_at(input logic [7:0] request [$], input longint first_cycle, output bit answered);
+      if (ring_cycles >= first_cycle - 1) fail($sformatf("ring cycle %0d planned after it passed", first_cycle));
+      do @(negedge bus.ring_clock); while (ring_cycles < first_cycle - 1);
+      ring_exchange(request, RESPONSE_TIMEOUT, answered);
+      if (sent_start != first_cycle) fail($sformatf("timed frame sent in ring cycle %0d, planned %0d", sent_start, first_cycle));
+    endtask
+
+    // Read an event's counter and hold it to the count so far plus added
+    task expect_count(input int which, input int added, input string what);
+      logic [31:0] value;
+      read_register(counter_address(which), value);
+      if (value != loss_counts[which] + 32'(added)) begin
+        fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(which), value,
+                       loss_counts[which] + 32'(added)));
+      end
+      loss_counts[which] = value;
+    endtask
+
+    // Write LOSS in a planned ring cycle, with one event sampled offset kfast edges after the first kfast edge
+    // that follows the ring edge taking the write's last byte, then read the counter and LOSS
+    task loss_trial(input int which, input logic [31:0] value, input longint offset, output logic [31:0] loss,
+                    output bit valid, output real response_lead);
+      logic [7:0] request [$];
+      logic [31:0] words [$];
+      logic [7:0] status;
+      logic [31:0] data;
+      longint lead;
+      longint first_cycle;
+      longint first_edge;
+      longint event_edge;
+      longint seen_edge;
+      realtime last_edge;
+      real phase;
+      bit answered;
+      int errors;
+      string what;
+      errors = error_count;
+      valid = 1'b0;
+      response_lead = 0.0;
+      loss = '0;
+      words = {value};
+      write_request(ADDRESS_LOSS, words, request);
+      what = $sformatf("LOSS write of %0h with the %s at offset %0d", value, event_name(which), offset);
+
+      // Plan the write far enough ahead for the event, which for a host drop is the end of its capture
+      lead = 40 + (offset < 0 ? -offset : 0) + (which == LOSS_HOST_DROP ? SWEEP_SAMPLES : 0);
+      if (!plan_timed_write(ring_cycles + 3 + longint'($ceil(real'(lead) * kfast_edge_period / ring_edge_period)),
+                            first_cycle, first_edge)) begin
+        fail($sformatf("%s: no ring cycle with a safe kfast phase", what));
+        return;
+      end
+      event_edge = first_edge + offset;
+      last_edge = ring_edge_at(first_cycle + LOSS_WRITE_BYTES);
+      phase = kfast_phase_after(last_edge);
+      if (which == LOSS_HOST_DROP) expect_sweep(3, 1'b1);
+      fork
+        begin
+          if (which == LOSS_HOST_DROP) sweep_at(3, event_edge);
+          else pulse_at(event_edge);
+        end
+        ring_exchange_at(request, first_cycle, answered);
+        begin
+          wait (ring_cycles >= first_cycle + LOSS_WRITE_BYTES);
+          seen_edge = kfast_cycles + 1;
+        end
+      join
+
+      // Check that the write ended where it was planned
+      if (seen_edge != first_edge) begin
+        fail($sformatf("%s: first kfast edge after the last byte is %0d, planned %0d", what, seen_edge, first_edge));
+      end
+      if (!answered) begin
+        fail($sformatf("%s: no response", what));
+        return;
+      end
+      read_response(1'b1, what, status, data);
+      if (status != RING_OK) fail($sformatf("%s answered %s", what, status_name(status)));
+      response_lead = received_start_time - ring_edge_period / 2.0 - kfast_edge_at(event_edge);
+      expect_count(which, 1, what);
+      read_register(ADDRESS_LOSS, loss);
+      if (phase < meet_phase_low) meet_phase_low = phase;
+      if (phase > meet_phase_high) meet_phase_high = phase;
+      valid = error_count == errors;
+      note($sformatf("%s, kfast phase %0.2f: LOSS %08h", what, phase, loss));
+    endtask
+
+    // Clear the bit with its event at offset, and return whether the bit stayed set
+    task clear_trial(input int which, input longint offset, output bit kept, output bit valid,
+                     output real response_lead);
+      logic [31:0] loss;
+      loss_trial(which, loss_bit(which), offset, loss, valid, response_lead);
+      kept = loss[which];
+      if (valid && (loss & ~loss_bit(which)) != 0) begin
+        fail($sformatf("LOSS %08h after a trial of the %s", loss, event_name(which)));
+        valid = 1'b0;
+      end
+    endtask
+
+    // Bisect for the offset at which a count first survives the clearing write. The count one offset earlier
+    // is cleared, so the surviving count was made in the write's own cycle. A bound that was assumed and turns
+    // out wrong moves out by the starting span. The write executes before its response starts on ring_out, so
+    // the surviving event must be sampled before that too, or the clear came later than the write.
+    task loss_search(input int which, input longint low, input longint high, output bit found);
+      longint span;
+      longint middle;
+      bit low_seen;
+      bit high_seen;
+      bit kept;
+      bit valid;
+      int trials;
+      real lead;
+      real high_lead;
+      found = 1'b0;
+      high_lead = 0.0;
+      span = high - low;
+      low_seen = 1'b0;
+      high_seen = 1'b0;
+      meet_phase_low = 1.0;
+      meet_phase_high = 0.0;
+      note($sformatf("%s against a clearing write, offsets %0d to %0d", event_name(which), low, high));
+      for (trials = 0; trials < MEET_TRIALS; trials++) begin
+        if (high - low > 1) middle = low + (high - low) / 2;
+        else if (!low_seen) middle = low;
+        else if (!high_seen) middle = high;
+        else break;
+        clear_trial(which, middle, kept, valid, lead);
+        if (kept && valid) high_lead = lead;
+        if (!valid) begin
+          fail($sformatf("search for the %s stopped at offset %0d", event_name(which), middle));
+          return;
+        end
+        if (kept && middle == low) begin
+          high = low;
+          high_seen = 1'b1;
+          low = low - span;
+          low_seen = 1'b0;
+        end else if (kept) begin
+          high = middle;
+          high_seen = 1'b1;
+        end else if (middle == high) begin
+          low = high;
+          low_seen = 1'b1;
+          high = high + span;
+          high_seen = 1'b0;
+        end else begin
+          low = middle;
+          low_seen = 1'b1;
+        end
+      end
+      if (!(low_seen && high_seen && high == low + 1)) begin
+        fail($sformatf("%s: no offset found where a count survives the clearing write after %0d trials",
+                       event_name(which), trials));
+        return;
+      end
+      if (high_lead <= 0.0) begin
+        fail($sformatf("%s: the count that survives the clearing write was sampled %0.1f ns after its response started",
+                       event_name(which), -high_lead));
+        return;
+      end
+      meet_offset[which] = high;
+      found = 1'b1;
+      note($sformatf("%s: a count from offset %0d is cleared, from offset %0d it stays set, so offset %0d meets the write (%0d trials, kfast phase %0.2f to %0.2f, sampled %0.1f ns before the response)",
+                     event_name(which), low, high, high, trials, meet_phase_low, meet_phase_high, high_lead));
+    endtask
+
+    // Write 0 to the bit and 1 to the others in the cycle of its event and in the cycle after
+    task keep_trials(input int which, input int count);
+      logic [31:0] loss;
+      bit valid;
+      real lead;
+      for (int i = 0; i < count; i++) begin
+        write_register(ADDRESS_LOSS, loss_bit(which), RING_OK, "LOSS write before a keeping trial");
+        loss_trial(which, 32'h7 & ~loss_bit(which), meet_offset[which] - i, loss, valid, lead);
+        if (loss != loss_bit(which)) begin
+          fail($sformatf("LOSS %08h after a write of %0h with the %s at offset %0d", loss, 32'h7 & ~loss_bit(which),
+                         event_name(which), meet_offset[which] - i));
+        end
+      end
+    endtask
+
+    // Check one event's count and bit, then keep the bit with a write of 0 and with 1s to the other bits, and
+    // clear it with a write of 1
+    task event_checks(input int which, output bit passed);
+      int errors;
+      string what;
+      errors = error_count;
+      what = $sformatf("after a %s", event_name(which));
+      expect_count(which, 1, what);
+      expect_register(ADDRESS_LOSS, loss_bit(which), $sformatf("LOSS %s", what));
+      if (error_count == errors) begin
+        write_register(ADDRESS_LOSS, 32'h0, RING_OK, "LOSS write of 0");
+        expect_register(ADDRESS_LOSS, loss_bit(which), $sformatf("LOSS %s and a write of 0", what));
+      end
+      if (error_count == errors) begin
+        write_register(ADDRESS_LOSS, ~loss_bit(which), RING_OK, $sformatf("LOSS write of %08h", ~loss_bit(which)));
+        expect_register(ADDRESS_LOSS, loss_bit(which), $sformatf("LOSS %s and a write of %08h", what, ~loss_bit(which)));
+      end
+      if (error_count == errors) begin
+        write_register(ADDRESS_LOSS, loss_bit(which), RING_OK, $sformatf("LOSS write of %0h", loss_bit(which)));
+        expect_register(ADDRESS_LOSS, 32'h0, $sformatf("LOSS %s and a write of %0h", what, loss_bit(which)));
+      end
+      passed = error_count == errors;
+      if (passed) note($sformatf("LOSS bit %0d set by a %s, kept by writes of 0, cleared by a write of 1", which,
+                                 event_name(which)));
+      else note($sformatf("clearing trials of the %s left out", event_name(which)));
+    endtask
+
+    // Poll HOST_DROPPED after a capture that the full buffer drops, and bound the offset at which a host drop
+    // meets a write by the last read without the count and the first read with it
+    task host_poll(input longint capture_edge, output longint low, output longint high);
+      logic [31:0] value;
+      longint previous_edge;
+      longint read_edge;
+      int polls;
+      wait_kfast_edge(capture_edge + HOST_POLL_DELAY);
+      previous_edge = -1;
+      value = loss_counts[LOSS_HOST_DROP];
+      for (polls = 0; polls < POLL_LIMIT && value == loss_counts[LOSS_HOST_DROP]; polls++) begin
+        read_register(ADDRESS_HOST_DROPPED, value);
+        read_edge = kfast_edge_after(ring_edge_at(sent_start + 3));
+        if (value == loss_counts[LOSS_HOST_DROP]) previous_edge = read_edge;
+      end
+      if (value != loss_counts[LOSS_HOST_DROP] + 1 || previous_edge < 0) begin
+        fail($sformatf("HOST_DROPPED reads %0d after %0d polls from %0d cycles after the capture", value, polls,
+                       HOST_POLL_DELAY));
+        low = 0;
+        high = 0;
+        return;
+      end
+      low = capture_edge - read_edge - 5;
+      high = capture_edge - previous_edge + 4;
+      note($sformatf("host drop counted %0d to %0d kfast cycles after the end of its capture, reads %0d cycles apart",
+                     previous_edge - capture_edge, read_edge - capture_edge, read_edge - previous_edge));
+    endtask
+
+    // LOSS bits set by their events, cleared by a write of 1, kept by a write of 0 and by a count in the
+    // clearing write's cycle, and cleared by a core reset in mid-traffic
+    task test_loss();
+      logic [7:0] request [$];
+      logic [7:0] status;
+      logic [31:0] value;
+      longint first_capture;
+      longint capture_edge;
+      longint low;
+      longint high;
+      bit answered;
+      bit passed;
+      bit found;
+      int count_before;
+      int attempts;
+      ready_mode = READY_STALL;
+      noise_on_idle = 1'b0;
+      foreach (loss_counts[i]) loss_counts[i] = 0;
+
+      // Read the identifier and write LOSS with run 0 and 1
+      expect_register(ADDRESS_ID, ID_VALUE, "ID");
+      expect_register(ADDRESS_LOSS, 32'h0, "LOSS after power-up");
+      write_register(ADDRESS_LOSS, 32'h0, RING_OK, "LOSS write with run 0");
+      start_case("stream");
+      write_register(ADDRESS_LOSS, 32'h0, RING_OK, "LOSS write of 0 with run 1");
+      write_register(ADDRESS_LOSS, 32'hFFFF_FFFF, RING_OK, "LOSS write of FFFFFFFF with run 1");
+      expect_register(ADDRESS_LOSS, 32'h0, "LOSS after writes with run 1");
+      note("LOSS writes with run 0 and 1 done");
+
+      // Fill one half and 16 words of the output buffer with sweep 0
+      note("sweep 0 with TREADY low");
+      first_capture = kfast_cycles + 1 + SWEEP_SAMPLES;
+      offer_sweep(0, 0);
+
+      // Abort a capture in the other half with an early smp_sweep
+      note("capture started, then aborted by a second smp_sweep");
+      pulse_at(kfast_cycles + 4);
+      pulse_at(kfast_cycles + 4);
+      event_checks(LOSS_ABORT, passed);
+      found = 1'b0;
+      if (passed) begin
+        loss_search(LOSS_ABORT, -16, 64, found);
+        if (found) keep_trials(LOSS_ABORT, 2);
+      end
+
+      // Clear run to abort the capture that the trials left in progress, which frees its half
+      write_register(ADDRESS_LOSS, 32'h7, RING_OK, "LOSS write of 7");
+      set_run(1'b0);
+      event_checks(LOSS_ABORT, passed);
+      set_run(1'b1);
+
+      // Fill the other half with sweep 1 and drop an smp_sweep at the sample bus. Start the search around the
+      // abort's offset, because the trials must end before sweep 0 frees its half.
+      note("sweep 1, then an smp_sweep with both halves busy");
+      offer_sweep(1, 0);
+      pulse_at(kfast_cycles + 4);
+      event_checks(LOSS_SAMPLE_DROP, passed);
+      if (passed) begin
+        if (found) loss_search(LOSS_SAMPLE_DROP, meet_offset[LOSS_ABORT] - 8, meet_offset[LOSS_ABORT] + 8, found);
+        else loss_search(LOSS_SAMPLE_DROP, -16, 64, found);
+        if (found) keep_trials(LOSS_SAMPLE_DROP, 2);
+      end
+
+      // Offer a third sweep to the output buffer that sweeps 0 and 1 fill
+      write_register(ADDRESS_LOSS, 32'h7, RING_OK, "LOSS write of 7");
+      wait_kfast_edge(first_capture + HALF_BUSY_CYCLES);
+      note("a third sweep with the output buffer full");
+      expect_sweep(3, 1'b1);
+      capture_edge = kfast_cycles + 4 + SWEEP_SAMPLES;
+      sweep_at(3, capture_edge);
+      host_poll(capture_edge, low, high);
+      event_checks(LOSS_HOST_DROP, passed);
+      if (passed && high > low) begin
+        loss_search(LOSS_HOST_DROP, low, high, found);
+        if (found) keep_trials(LOSS_HOST_DROP, 1);
+      end
+      expect_count(LOSS_SAMPLE_DROP, 0, "after the host drops");
+      expect_count(LOSS_ABORT, 0, "after the host drops");
+
+      // Add an abort and a sample bus drop to the last host drop, which the keeping trial left set
+      note("abort and sample bus drop with the last host drop kept");
+      pulse_at(kfast_cycles + 4);
+      expect_sweep(4, 1'b1);
+      offer_samples(4, 0, SWEEP_SAMPLES - 1, 0);
+      idle_cycle();
+      pulse_at(kfast_cycles + 4);
+      expect_register(ADDRESS_LOSS, 32'h7, "LOSS before the core reset");
+
+      // Write 1s to the registers around LOSS, done, refused and with a bad address, and keep LOSS
+      write_register(ADDRESS_CORR_BUSY, 32'hFFFF_FFFF, RING_BAD_ADDRESS, "write of FFFFFFFF to CORR_BUSY");
+      write_register(16'h0009, 32'hFFFF_FFFF, RING_BAD_ADDRESS, "write of FFFFFFFF to 0009");
+      write_register(ADDRESS_MATRIX, 32'hFFFF_FFFF, RING_REFUSED, "MATRIX write of FFFFFFFF with run 1");
+      write_register(ADDRESS_CTRL, ctrl_value | 32'h6, RING_REFUSED, "CTRL write that changes clk_sel with run 1");
+      set_ctrl(ctrl_value);
+      expect_register(ADDRESS_LOSS, 32'h7, "LOSS after writes of 1s to other registers");
+
+      // Reset the core alone, and release it at the ring falling edge that drives a LOSS read's header
+      note("core reset of 400 ns in mid-traffic with TREADY low");
+      core_reset_begin();
+      expected_queue[0].optional = 1'b0;
+      expected_queue[1].optional = 1'b0;
+      #(CORE_RESET_NS);
+      @(negedge bus.ring_clock);
+      bus.rst_core_n = 1'b1;
+      read_request(ADDRESS_LOSS, request);
+      ring_send(request, 1'b1, count_before);
+      ring_receive(count_before, RESPONSE_TIMEOUT, answered);
+      if (!answered) begin
+        fail("no response to the LOSS read in the first ring cycle after the core reset");
+      end else begin
+        read_response(1'b0, "LOSS read in the first ring cycle after the core reset", status, value);
+        if (status == RING_OK && value != 0) fail($sformatf("LOSS reads %08h in the first ring cycle after the core reset", value));
+        else if (status != RING_OK && status != RING_NOT_READY) fail($sformatf("LOSS read in the first ring cycle after the core reset answered %s", status_name(status)));
+        else note($sformatf("LOSS read in the first ring cycle after the core reset answered %s", status_name(status)));
+      end
+      attempts = 0;
+      status = RING_NOT_READY;
+      while (status == RING_NOT_READY && attempts < READY_ATTEMPTS) begin
+        ring_read(ADDRESS_LOSS, status, value);
+        attempts++;
+      end
+      if (status != RING_OK) fail($sformatf("LOSS read after the core reset answered %s", status_name(status)));
+      else if (value != 0) fail($sformatf("LOSS reads %08h after the core reset", value));
+      wait_kfast(1000);
+      expect_register(ADDRESS_LOSS, 32'h0, "LOSS 1000 cycles after the core reset");
+      note("LOSS cleared by the core reset");
+
+      // Deliver the two committed sweeps
+      ready_mode = READY_ALWAYS;
+      wait_delivered(5000);
+      note($sformatf("meeting offsets: sample bus drop %0d, abort %0d, host drop %0d", meet_offset[LOSS_SAMPLE_DROP],
+                     meet_offset[LOSS_ABORT], meet_offset[LOSS_HOST_DROP]));
+    endtask
+
     // Main
 
     function new(virtual sdm_tb_if bench_bus);
@@ -1904,6 +2410,7 @@ package sdm_bench_pkg;
         "tables": return 1400.0;
         "core_reset": return 1400.0;
         "rect_edge": return 1400.0;
+        "loss": return 1800.0;
         default: return 1000.0;
       endcase
     endfunction
@@ -1923,6 +2430,7 @@ package sdm_bench_pkg;
         "abort": test_abort();
         "segment12": test_segment12();
         "rect_edge": test_rect_edge();
+        "loss": test_loss();
         default: fail($sformatf("unknown run %s", name));
       endcase
     endtask
@@ -1937,6 +2445,8 @@ package sdm_bench_pkg;
       host_period = 13.333;
       ring_period = 50.0;
       host_reset_ns = 16.0 * host_period;
+      kfast_edge_period = 2.0 * $ceil(kfast_period * 500.0) / 1000.0;
+      ring_edge_period = 2.0 * $ceil(ring_period * 500.0) / 1000.0;
       void'($urandom(seed));
 
       // Quiet inputs
@@ -1949,6 +2459,8 @@ package sdm_bench_pkg;
       kslow_cycles = 0;
       host_cycles = 0;
       ring_cycles = 0;
+      kfast_edge_time = 0.0;
+      ring_edge_time = 0.0;
       stream_checking = 1'b0;
       ring_checking = 1'b0;
       offer_busy = 1'b0;
diff --git a/tb/sdm_tb_pkg.sv b/tb/sdm_tb_pkg.sv
index 5fa3b6e..2c8228b 100644
--- a/tb/sdm_tb_pkg.sv
+++ b/tb/sdm_tb_pkg.sv
@@ -12,11 +12,12 @@ package sdm_tb_pkg;
   localparam logic [15:0] ADDRESS_SWEEPS_ABORTED = 16'h0005;
   localparam logic [15:0] ADDRESS_HOST_DROPPED = 16'h0006;
   localparam logic [15:0] ADDRESS_CORR_BUSY = 16'h0007;
+  localparam logic [15:0] ADDRESS_LOSS = 16'h0008;
   localparam logic [15:0] ADDRESS_MATRIX = 16'h0010;
   localparam logic [15:0] ADDRESS_TWIDDLE = 16'h0100;
   localparam logic [15:0] ADDRESS_REFERENCE = 16'h0200;
 
-  localparam logic [31:0] ID_VALUE = 32'hAB5D0100;
+  localparam logic [31:0] ID_VALUE = 32'hAB5D0101;
 
   // CTRL and STATUS bits
   localparam int CTRL_RUN = 0;
@@ -27,6 +28,11 @@ package sdm_tb_pkg;
   localparam int STATUS_SWITCHING = 2;
   localparam int STATUS_CAPTURING = 3;
 
+  // LOSS bits
+  localparam int LOSS_SAMPLE_DROP = 0;
+  localparam int LOSS_ABORT = 1;
+  localparam int LOSS_HOST_DROP = 2;
+
   // Ring status codes
   localparam logic [7:0] RING_OK = 8'h00;
   localparam logic [7:0] RING_NOT_READY = 8'h01;
