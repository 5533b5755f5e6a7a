--- a/tb/saola_dps_tb.sv
+++ b/tb/saola_dps_tb.sv
@@ -18,12 +18,14 @@
   localparam logic [15:0] ADDR_STATUS = 16'h0001;
   localparam logic [15:0] ADDR_CONVERTER = 16'h0002;
   localparam logic [15:0] ADDR_NODES = 16'h0003;
+  localparam logic [15:0] ADDR_SAT_HARMONIC = 16'h0004;
   localparam logic [15:0] ADDR_BRANCH = 16'h0010;
   localparam logic [15:0] ADDR_COEF = 16'h1000;
 
   localparam logic [15:0] HEADER_TAKEN = 16'h8000;
   localparam logic [15:0] HEADER_ACCEPTED = 16'h4000;
 
+  localparam logic [15:0] STATUS_SAT = 16'h0001;
   localparam logic [15:0] STATUS_OVERFLOW = 16'h0002;
   localparam logic [15:0] STATUS_START_MERGED = 16'h0004;
 
@@ -34,6 +36,7 @@
   localparam int OP_RST_RING = 32'h05;
   localparam int OP_READ = 32'h06;
   localparam int OP_STATUS = 32'h07;
+  localparam int OP_SATURATION = 32'h08;
   localparam int OP_END = 32'hFF;
 
   localparam int MODE_EXACT = 0;  // expected words of one step
@@ -299,6 +302,10 @@
   logic [15:0] coef_target [0:HARMONICS-1][0:255];  // a record's result, for a repeated case
   bit          target_known [0:HARMONICS-1][0:255];
 
+  // saturation bits set by steps and not yet cleared, and STATUS.SAT
+  logic [11:0] harmonic_shadow = '0;
+  bit          sat_shadow = 1'b0;
+
   // writes not yet known to be applied, one per address, oldest first
   logic [15:0] log_address [$];
   logic [15:0] log_data [$];
@@ -352,6 +359,7 @@
   int     start_count = 0;
   int     done_count = 0;
   longint last_done_cycle = -1000000;
+  real    last_done_time = -1.0e9;  // middle of the cycle of the last step_done
   int     step_cycles_max = 0;
   bit     measure_exact = 1'b0;
   bit     merged_expected = 1'b0;
@@ -614,6 +622,7 @@
       if (sequencer_busy && cycle == step_end && !output_reset) begin
         done_count++;
         last_done_cycle = cycle;
+        last_done_time = $realtime;
         sequencer_busy = 1'b0;
 
         // one write popped a cycle from the next one on, each applied a cycle after its pop
@@ -791,6 +800,8 @@
   int          host_served = 0;
   logic [15:0] host_values [0:255];  // read results by ticket
   bit          host_accepted [0:255];
+  real         host_times [0:255];  // when the data word of the ticket's last packet reached the node
+  bit          host_taken [0:255];  // a single packet's header came back taken
 
   // Each word leaves the node in the cycle after it was driven and is sampled in the middle of that cycle.
   // A write needs only the header back.
@@ -852,6 +863,11 @@
       end
     end else if (address >= ADDR_BRANCH && address < ADDR_BRANCH + 16'(nodes)) begin
       branch_shadow[address - ADDR_BRANCH] = data[7:0];
+    end else if (address == ADDR_SAT_HARMONIC) begin
+      harmonic_shadow &= ~data[11:0];
+    end else if (address == ADDR_STATUS && data[0]) begin
+      harmonic_shadow = '0;
+      sat_shadow = 1'b0;
     end else if (coefficient_address(address, first, last, half)) begin
       for (int tile = first; tile <= last; tile++) begin
         coef_shadow[tile][half] = data;
@@ -1032,6 +1048,7 @@
                     data_out);
         ring_busy = 1'b0;
         host_accepted[host_served % 256] = header_back && header_out[15] && header_out[14];
+        host_taken[host_served % 256] = header_back && header_out[15];
         host_values[host_served % 256] = data_out;
       end
 
@@ -1087,6 +1104,7 @@
         ring_busy = 1'b0;
       end
 
+      host_times[host_served % 256] = last_data_edge_time;
       host_served++;
     end
   end
@@ -1137,6 +1155,8 @@
       wait (core_reset_request);
       resets_active++;
       rst_n <= 1'b0;
+      harmonic_shadow = '0;
+      sat_shadow = 1'b0;
       repeat (3) @(posedge clk);
       source_flush = 1'b1;
       expect_a.delete();
@@ -1582,7 +1602,7 @@
       OP_READ: return 1 + count;
       OP_STEP: return 1 + 24 * nodes;
       OP_STEP2: return 1 + 36 * nodes;
-      OP_STATUS: return 2;
+      OP_STATUS, OP_SATURATION: return 2;
       default: return 1;
     endcase
   endfunction
@@ -1594,7 +1614,7 @@
       if (opcode == OP_STEP) begin
         return pointer;
       end
-      if (opcode != OP_CFG && opcode != OP_READ && opcode != OP_STATUS) begin
+      if (opcode != OP_CFG && opcode != OP_READ && opcode != OP_STATUS && opcode != OP_SATURATION) begin
         return -1;
       end
       pointer += record_size(pointer);
@@ -2281,6 +2301,856 @@
     read_check(address, {8'h00, values[PAIRS]}, "mirror after the last write");
   endtask
 
+  // SATURATION PER HARMONIC
+  // The saturation cases follow each step with a record: bits [11:0] give the harmonics that saturated in the
+  // step and bits [27:16] those whose last saturation was the step's final write.
+  localparam int FINAL_BIT_CYCLE = 1;  // the step's final write sets its bit at the end of step_done + 1
+  localparam int FINAL_SAT_CYCLE = 2;  // and SAT a cycle later
+  localparam int MIRROR_AGE_CYCLES = 6;
+
+  bit          consume_clear = 1'b0;  // the step task applied the clear record after the saturation record
+  int          sweep_count = 0;
+  int          race_count = 0;
+  int          hold_count = 0;
+  int          age_count = 0;
+  int          group_starts = 0;
+  bit          hold_released = 1'b0;
+  logic [11:0] group_masks [$];  // saturation of each step of the current HOLD group
+
+  function automatic bit saturation_run();
+    return test_name == "sat_clear" || test_name == "hold_sequence" || test_name == "mirror_age";
+  endfunction
+
+  task automatic saturation_check(string what);
+    logic [15:0] value;
+    logic [15:0] status;
+    quiet_for_reads();
+    ring_read(ADDR_SAT_HARMONIC, value);
+    read_status(status);
+    if (value !== {4'h0, harmonic_shadow} || status[0] !== sat_shadow) begin
+      fail($sformatf("%s: SAT_HARMONIC %04h and STATUS %04h, expected %04h and SAT %b", what, value, status,
+                     {4'h0, harmonic_shadow}, sat_shadow));
+    end
+  endtask
+
+  task automatic saturation_record(logic [31:0] word);
+    harmonic_shadow |= word[11:0];
+    if (word[11:0] != 12'h000) begin
+      sat_shadow = 1'b1;
+    end
+    if (test_name == "hold_sequence") begin
+      group_masks.push_back(word[11:0]);
+    end
+    if (test_name == "sat_harmonic") begin
+      barrier();
+      saturation_check($sformatf("after step %0d, which saturates harmonics %03h", case_steps, word[11:0]));
+    end
+  endtask
+
+  task automatic saturation_step(int step_pointer, logic [31:0] word, int next_record);
+    logic [11:0] harmonics;
+    logic [11:0] final_bits;
+    harmonics = word[11:0];
+    final_bits = word[27:16];
+    if (test_name == "sat_clear" && final_bits != 12'h000 && final_bits != harmonics) begin
+      clear_sweep_step(step_pointer, harmonics, final_bits);
+    end else if (test_name == "sat_clear" && final_bits != 12'h000) begin
+      status_race_step(step_pointer, harmonics);
+    end else if (test_name == "hold_sequence" && final_bits != 12'h000) begin
+      hold_sequence_step(step_pointer, harmonics);
+    end else if (test_name == "mirror_age") begin
+      age_step(step_pointer, harmonics, final_bits, next_record);
+    end else begin
+      if (group_masks.size() == 0) begin
+        group_starts = start_count;
+      end
+      issue_step(step_pointer, MODE_EXACT);
+      saturation_record(word);
+    end
+  endtask
+
+  // A clear sent while the step runs goes behind `position` empty SAT_HARMONIC writes, so it is applied at the
+  // end of cycle d + 2 + position, d being the cycle of step_done. The step's final write sets its bit at the
+  // end of d + 1 and SAT at the end of d + 2. A bit clear in d + 1 would meet the bit's set, but no write is
+  // applied before d + 2. A STATUS clear in d + 2 meets SAT's set, which wins, and then leaves every bit.
+  task automatic clear_sweep_step(int step_pointer, logic [11:0] harmonics, logic [11:0] final_bits);
+    bit          by_status;
+    string       kind;
+    int          position;
+    int          ticket;
+    longint      done_cycle;
+    longint      apply_cycle;
+    logic [11:0] expected;
+    bit          expected_sat;
+    logic [15:0] value;
+    logic [15:0] status;
+
+    by_status = sweep_count % 2 == 1;
+    kind = "SAT_HARMONIC";
+    if (by_status) begin
+      kind = "STATUS";
+    end
+    position = sweep_count / 2;
+    sweep_count++;
+    clk_period_ns = QUEUE_STEP_NS / real'(step_length);
+    issue_step(step_pointer, MODE_EXACT);
+    while (!sequencer_busy) begin
+      @(posedge clk);
+    end
+    done_cycle = step_end;
+    for (int index = 0; index < position; index++) begin
+      void'(host_post(HOST_WRITE, ADDR_SAT_HARMONIC, 16'h0000));
+    end
+    if (by_status) begin
+      ticket = host_post(HOST_WRITE, ADDR_STATUS, STATUS_SAT);
+    end else begin
+      ticket = host_post(HOST_WRITE, ADDR_SAT_HARMONIC, {4'h0, harmonics});
+    end
+    host_wait(ticket);
+    @(posedge ring_clk);
+    wait_clk_cycles(4);
+    if (!sequencer_busy || cycle + 2 > done_cycle) begin
+      fail("sat_clear: the queued clear reached the clk side too late in the step");
+    end
+    barrier();
+    settle();
+    clk_period_ns = period_ns;
+
+    apply_cycle = done_cycle + 2 + position;
+    if (by_status && apply_cycle == done_cycle + FINAL_SAT_CYCLE) begin
+      expected = harmonics;
+      expected_sat = 1'b1;
+    end else if (by_status) begin
+      expected = apply_cycle <= done_cycle + FINAL_BIT_CYCLE ? final_bits : 12'h000;
+      expected_sat = apply_cycle <= done_cycle + FINAL_SAT_CYCLE;
+    end else begin
+      expected = apply_cycle <= done_cycle + FINAL_BIT_CYCLE ? final_bits : 12'h000;
+      expected_sat = 1'b1;
+    end
+    quiet_for_reads();
+    ring_read(ADDR_SAT_HARMONIC, value);
+    read_status(status);
+    $display("sat_clear: %s clear applied in step_done + %0d: SAT_HARMONIC %04h, STATUS %04h", kind, 2 + position,
+             value, status);
+    if (value !== {4'h0, expected} || status[0] !== expected_sat) begin
+      fail($sformatf("sat_clear: %s clear of %03h applied in step_done + %0d gives SAT_HARMONIC %04h and STATUS %04h, expected %04h and SAT %b",
+                     kind, harmonics, 2 + position, value, status, {4'h0, expected}, expected_sat));
+    end
+    if (by_status && status[0] === 1'b1 && value[11:0] === 12'h000) begin
+      fail($sformatf("sat_clear: STATUS clear in step_done + %0d leaves SAT set with no SAT_HARMONIC bit", 2 + position));
+    end
+    harmonic_shadow = expected;
+    sat_shadow = expected_sat;
+  endtask
+
+  // One STATUS write clears SAT and SAT_HARMONIC, here racing the start of a step that saturates in its final
+  // write, with another harmonic set before. Applied before the step, the step sets SAT and its bits again.
+  // Held in the crossing, it is the only write and is applied at the end of cycle d + 2, where SAT's set wins
+  // and every bit stays.
+  task automatic status_race_step(int step_pointer, logic [11:0] harmonics);
+    int          offsets [5] = '{-2, 2, 4, 6, 10};
+    int          offset;
+    int          ticket;
+    real         data_time;
+    logic [11:0] earlier;
+    logic [15:0] value;
+    logic [15:0] status;
+    bit          before_step;
+    bit          after_step;
+
+    offset = offsets[race_count % 5];
+    race_count++;
+    barrier();
+    settle();
+    earlier = harmonic_shadow;
+    queue_case_step(step_pointer, MODE_EXACT);
+    while (source_queue.size() != 0 || source_count != step_words) begin
+      @(posedge clk);
+    end
+    @(posedge ring_clk);
+    data_time = $realtime + 4.0 * RING_PERIOD_NS;
+    fork
+      begin
+        ticket = host_post(HOST_WRITE, ADDR_STATUS, STATUS_SAT);
+        host_wait(ticket);
+      end
+      begin
+        while ($realtime < data_time + real'(offset) * clk_period_ns - 0.001) begin
+          @(posedge clk);
+        end
+        step_start <= 1'b1;
+        @(posedge clk);
+        step_start <= 1'b0;
+        @(posedge clk);
+      end
+    join
+    case_steps++;
+    barrier();
+    settle();
+
+    quiet_for_reads();
+    ring_read(ADDR_SAT_HARMONIC, value);
+    read_status(status);
+    before_step = value === {4'h0, harmonics} && status[0] === 1'b1;
+    after_step = value === {4'h0, earlier | harmonics} && status[0] === 1'b1;
+    $display("sat_clear: STATUS clear %0d cycles from step_start: SAT_HARMONIC %04h, STATUS %04h", offset, value, status);
+    if (!before_step && !after_step) begin
+      fail($sformatf("sat_clear: STATUS clear racing a step that saturates %03h gives SAT_HARMONIC %04h and STATUS %04h, expected %04h or %04h, and SAT",
+                     harmonics, value, status, {4'h0, harmonics}, {4'h0, earlier | harmonics}));
+    end else if (host_times[ticket % 256] > data_time - 0.001 && host_times[ticket % 256] < data_time + 0.001) begin
+      if (offset <= -1 && !after_step) begin
+        fail($sformatf("sat_clear: STATUS clear whose data word came %0d cycles after step_start was applied before the step",
+                       -offset));
+      end
+      if (offset >= 10 && !before_step) begin
+        fail($sformatf("sat_clear: STATUS clear whose data word came %0d cycles before step_start waited for the step",
+                       offset));
+      end
+    end
+    harmonic_shadow = value[11:0];
+    sat_shadow = status[0];
+  endtask
+
+  // The host sets HOLD, reads CONTROL until HOLD reads 1, then reads SAT_HARMONIC and STATUS, clears what it
+  // read, by SAT_HARMONIC or by STATUS in turn, and releases HOLD. After a release it reads HOLD as 0 before it
+  // sets HOLD again, because the mirror can still show the HOLD of the last sequence. Waiting for a 0 after
+  // setting HOLD instead can wait for ever, when the release and the next HOLD fall between two snapshots. The
+  // second step of each group is requested while the first runs and saturates in its final write, and HOLD is
+  // sent at a different time around its start in each group. A second sequence follows at once, while the
+  // mirror can still show the first one's HOLD and the second step may run. Each read must hold every step
+  // that started since the sequence before, and what is left at the end must hold every step after.
+  task automatic hold_sequence_step(int step_pointer, logic [11:0] harmonics);
+    int          offsets [6] = '{-24, -16, -12, -8, -4, 2};
+    int          offset;
+    int          ticket;
+    int          polls;
+    int          started;
+    int          recorded;
+    bit          by_status;
+    bit          sat_expected;
+    real         target;
+    real         first_end;
+    logic [15:0] value;
+    logic [15:0] status;
+    logic [11:0] record;
+    logic [11:0] expected;
+
+    offset = offsets[(hold_count / 2) % 6];
+    group_masks.push_back(harmonics);
+    issue_step(step_pointer, MODE_EXACT);
+    first_end = step_begin_time + real'(step_length) * clk_period_ns;
+    target = first_end + real'(offset) * clk_period_ns;
+    while ($realtime + 4.0 * RING_PERIOD_NS < target - 0.001) begin
+      @(posedge ring_clk);
+    end
+    recorded = 0;
+    sat_expected = 1'b0;
+    repeat (2) begin
+      by_status = hold_count % 2 == 1;
+      hold_count++;
+      polls = 0;
+      while (hold_released && polls < 200) begin
+        ring_read(ADDR_CONTROL, value);
+        polls++;
+        hold_released = value[0] !== 1'b0;
+      end
+      note_intent(ADDR_CONTROL, 16'h0001);
+      ticket = host_post(HOST_WRITE, ADDR_CONTROL, 16'h0001);
+      do begin
+        ring_read(ADDR_CONTROL, value);
+        polls++;
+      end while (value[0] !== 1'b1 && polls < 400);
+      if (value[0] !== 1'b1) begin
+        fail("hold_sequence: CONTROL never reads HOLD");
+      end
+      ring_read(ADDR_SAT_HARMONIC, value);
+      read_status(status);
+      record = value[11:0];
+      started = start_count - group_starts;
+      expected = '0;
+      foreach (group_masks[index]) begin
+        if (index >= recorded && index < started) begin
+          expected |= group_masks[index];
+        end
+      end
+      sat_expected = sat_expected || expected != 12'h000;
+      $display("hold_sequence: HOLD data word %0.1f ns from the end of the first step, %0d of %0d steps before HOLD, %0d polls, SAT_HARMONIC %03h",
+               host_times[ticket % 256] - first_end, started, group_masks.size(), polls, record);
+      if (value !== {4'h0, expected} || status[0] !== sat_expected) begin
+        fail($sformatf("hold_sequence: SAT_HARMONIC and STATUS read under HOLD give %04h and %04h, expected %04h and SAT %b from the %0d steps since the last sequence",
+                       value, status, {4'h0, expected}, sat_expected, started - recorded));
+      end
+
+      if (by_status) begin
+        ring_write(ADDR_STATUS, STATUS_SAT);
+        sat_expected = 1'b0;
+      end else begin
+        ring_write(ADDR_SAT_HARMONIC, {4'h0, record});
+      end
+      ring_write(ADDR_CONTROL, 16'h0000);
+      hold_released = 1'b1;
+      recorded = started;
+    end
+
+    barrier();
+    settle();
+    harmonic_shadow = '0;
+    foreach (group_masks[index]) begin
+      if (index >= recorded) begin
+        harmonic_shadow |= group_masks[index];
+      end
+    end
+    sat_shadow = sat_expected || harmonic_shadow != 12'h000;
+    saturation_check("hold_sequence, bits left for the steps after HOLD");
+    group_masks.delete();
+  endtask
+
+  // READ AGE
+  // A read returns a value that the register held at some time in the MIRROR_AGE_CYCLES ring_clk cycles before
+  // its data word reached the node (one clk cycle is allowed for the snapshot edge). A write enters the crossing
+  // in the ring_clk cycle after its data word and is applied two to eight clk cycles later.
+  function automatic bit held_within_age(real answer, real change_earliest, real change_latest, bit new_value);
+    if (new_value) begin
+      return change_earliest <= answer;
+    end
+    return change_latest >= answer - real'(MIRROR_AGE_CYCLES) * RING_PERIOD_NS - clk_period_ns;
+  endfunction
+
+  task automatic timed_read(logic [15:0] address, real answer_time, output logic [15:0] value, output real answered);
+    int ticket;
+    while ($realtime + 4.0 * RING_PERIOD_NS < answer_time - 0.001) begin
+      @(posedge ring_clk);
+    end
+    ticket = host_post(HOST_READ, address, '0);
+    host_wait(ticket);
+    value = host_values[ticket % 256];
+    answered = host_times[ticket % 256];
+  endtask
+
+  // The mirror takes a change no earlier than the third ring_clk edge after the clk edge that makes it, so a data
+  // word that passes the node in the cycle starting at the first or second ring_clk edge after that clk edge gets
+  // the value from before. The bench drives a word at a rising edge and the port takes it at the falling edge, so
+  // the word passes the node in the cycle in which it was driven, the one before the edge that host_times records.
+  localparam int EARLY_EDGES = 2;
+
+  int early_write_reads = 0;
+
+  function automatic bit same_time(real first, real second);
+    return first < second + 0.001 && first > second - 0.001;
+  endfunction
+
+  // An edge within half a picosecond of the moment does not count as after it.
+  function automatic real ring_edge_after(real moment);
+    return ring_edge_time + RING_PERIOD_NS * ($floor((moment - ring_edge_time + 0.0005) / RING_PERIOD_NS) + 1.0);
+  endfunction
+
+  // ring_clk edges after a clk edge, up to the one that starts the cycle of a data word taken at answered
+  function automatic int edges_after(real change, real answered);
+    real start;
+    start = answered - RING_PERIOD_NS;
+    if (start < change + 0.0005) begin
+      return 0;
+    end
+    return int'($floor((start - change - 0.0005) / RING_PERIOD_NS)) + 1;
+  endfunction
+
+  // edge at which a timed_read called at start drives its header, with the host free
+  function automatic real timed_header(real start, real answer_time);
+    real post;
+    post = start;
+    if (post + 4.0 * RING_PERIOD_NS < answer_time - 0.001) begin
+      post = ring_edge_after(answer_time - 4.0 * RING_PERIOD_NS - 0.002);
+    end
+    return ring_edge_after(post);
+  endfunction
+
+  // Bits of the step's final write must not show yet, and the bits set before it must.
+  task automatic early_sat_check(logic [15:0] value, real answered, real change_time, logic [11:0] earlier,
+                                 logic [11:0] harmonics, logic [11:0] final_bits, string what);
+    int          edges;
+    logic [11:0] prior;
+    edges = edges_after(change_time, answered);
+    prior = earlier | (harmonics & ~final_bits);
+    if (edges < 1 || edges > EARLY_EDGES) begin
+      return;
+    end
+    if ((value[11:0] & final_bits & ~earlier) != 12'h000) begin
+      fail($sformatf("mirror_age: %s SAT_HARMONIC read in the ring_clk cycle from edge %0d after the final write's clk edge gives %04h, with the final write's bits %03h, expected the value from before",
+                     what, edges, value, final_bits & ~earlier));
+    end else if (value[15:12] != 4'h0 || (value[11:0] & earlier) != earlier || (value[11:0] & ~prior) != 12'h000) begin
+      fail($sformatf("mirror_age: %s SAT_HARMONIC read in the ring_clk cycle from edge %0d after the final write's clk edge gives %04h, not a value from before that write (%03h to %03h)",
+                     what, edges, value, earlier, prior));
+    end
+  endtask
+
+  task automatic age_write_check(logic [15:0] address, logic [15:0] data, logic [15:0] read_address,
+                                 logic [15:0] old_value, logic [15:0] new_value, int delay);
+    int          ticket;
+    int          early_ticket;
+    real         data_time;
+    real         earliest;
+    real         latest;
+    real         answered;
+    real         sweep_header;
+    logic [15:0] value;
+    logic [15:0] early_value;
+    @(posedge ring_clk);
+    note_intent(address, data);
+    ticket = host_post(HOST_WRITE, address, data);
+
+    // A write enters the crossing at the end of the cycle after its data word and is applied at a later clk edge,
+    // so a read right behind it has its data word at the second ring_clk edge after that clk edge or earlier, and
+    // must give the old value. It is sent only where it leaves the swept read below at its time.
+    early_ticket = -1;
+    data_time = ring_edge_after($realtime) + 3.0 * RING_PERIOD_NS;  // as expected, measured below
+    sweep_header = timed_header(data_time, data_time + 20.0 + real'(delay) * RING_PERIOD_NS);
+    if (sweep_header >= data_time + 5.0 * RING_PERIOD_NS - 0.001) begin
+      early_ticket = host_post(HOST_READ, read_address, '0);
+    end
+    host_wait(ticket);
+    data_time = host_times[ticket % 256];
+    earliest = data_time + RING_PERIOD_NS + 2.0 * clk_period_ns;
+    latest = data_time + RING_PERIOD_NS + 8.0 * clk_period_ns;
+    timed_read(read_address, data_time + 20.0 + real'(delay) * RING_PERIOD_NS, value, answered);
+    if (!(value === old_value && held_within_age(answered, earliest, latest, 1'b0))
+        && !(value === new_value && held_within_age(answered, earliest, latest, 1'b1))) begin
+      fail($sformatf("mirror_age: read of %04h %0.1f ns after the data word of %04h to %04h gives %04h, old %04h, new %04h",
+                     read_address, answered - data_time, data, address, value, old_value, new_value));
+    end
+
+    // lower bound
+    if (early_ticket >= 0) begin
+      early_value = host_values[early_ticket % 256];
+      early_write_reads++;
+      if (!same_time(host_times[early_ticket % 256], data_time + 4.0 * RING_PERIOD_NS)) begin
+        fail($sformatf("mirror_age: read behind the write of %04h to %04h has its data word %0.1f ns after the write's, not 20 ns",
+                       data, address, host_times[early_ticket % 256] - data_time));
+      end else if (early_value !== old_value) begin
+        fail($sformatf("mirror_age: read of %04h right behind the write of %04h to %04h gives %04h%s, expected the old value %04h",
+                       read_address, data, address, early_value, early_value === new_value ? ", the new value" : "",
+                       old_value));
+      end
+      if (!same_time(answered, sweep_header + 3.0 * RING_PERIOD_NS)) begin
+        fail($sformatf("mirror_age: the read behind the write of %04h to %04h moved the swept read by %0.1f ns", data,
+                       address, answered - sweep_header - 3.0 * RING_PERIOD_NS));
+      end
+    end
+    if (answered < data_time + 4.0 * RING_PERIOD_NS + 0.001 && value !== old_value) begin
+      fail($sformatf("mirror_age: read of %04h %0.1f ns after the data word of %04h to %04h gives %04h, expected the old value %04h",
+                     read_address, answered - data_time, data, address, value, old_value));
+    end
+  endtask
+
+  // SAT_HARMONIC read at a swept time after a step, then after the clear of the case, then CONVERTER and CONTROL
+  // changed and restored with reads at swept times.
+  task automatic age_step(int step_pointer, logic [11:0] harmonics, logic [11:0] final_bits, int next_record);
+    int          delay;
+    int          early_ticket;
+    int          early_edge;
+    int          write_reads;
+    real         done_time;
+    real         answered;
+    real         oldest;
+    real         change_time;
+    real         sweep_header;
+    real         early_answer;
+    logic [11:0] earlier;
+    logic [11:0] later;
+    logic [15:0] value;
+    logic [15:0] early_value;
+    logic [15:0] converter;
+    bit          good;
+
+    delay = age_count % 8;
+    age_count++;
+    barrier();
+    settle();
+    earlier = harmonic_shadow;
+    later = earlier | harmonics;
+    issue_step(step_pointer, MODE_EXACT);
+    while (!sequencer_busy) begin
+      @(posedge clk);
+    end
+
+    // early read of the final write's bits
+    // Its data word goes in the cycle from the second ring_clk edge after the clk edge that sets them, or else
+    // from the first, where that leaves the swept read below at its time. The edge is counted from step_end,
+    // 20 cycles ahead, because the header goes two ring_clk cycles before the data word.
+    early_ticket = -1;
+    early_edge = 0;
+    change_time = -1.0;
+    if ((final_bits & ~earlier) != 12'h000 && cycle <= step_end - 20) begin
+      while (cycle < step_end - 20) begin
+        @(posedge clk);
+      end
+      change_time = $realtime + real'(step_end + FINAL_BIT_CYCLE + 1 - cycle) * clk_period_ns;
+      sweep_header = timed_header(change_time - clk_period_ns,
+                                  change_time - clk_period_ns + 15.0 + real'(delay) * RING_PERIOD_NS);
+      for (int edges = EARLY_EDGES; edges >= 1 && early_ticket < 0; edges--) begin
+        early_answer = ring_edge_after(change_time) + real'(edges) * RING_PERIOD_NS;
+        if (sweep_header >= early_answer + RING_PERIOD_NS - 0.001) begin
+          while ($realtime < early_answer - 4.0 * RING_PERIOD_NS - 0.001) begin
+            @(posedge ring_clk);
+          end
+          early_ticket = host_post(HOST_READ, ADDR_SAT_HARMONIC, '0);
+          early_edge = edges;
+        end
+      end
+    end
+
+    while (sequencer_busy) begin
+      @(posedge clk);
+    end
+    done_time = $realtime;
+    timed_read(ADDR_SAT_HARMONIC, done_time + 15.0 + real'(delay) * RING_PERIOD_NS, value, answered);
+    oldest = answered - real'(MIRROR_AGE_CYCLES) * RING_PERIOD_NS - clk_period_ns;
+    if (oldest >= done_time + real'(FINAL_BIT_CYCLE + 1) * clk_period_ns) begin
+      good = value === {4'h0, later};
+    end else if (oldest >= done_time) begin
+      good = value === {4'h0, later} || value === {4'h0, earlier | (harmonics & ~final_bits)};
+    end else begin
+      good = (value[11:0] & ~later) == 12'h000 && (value[11:0] & earlier) == earlier && value[15:12] == 4'h0;
+    end
+    if (!good) begin
+      fail($sformatf("mirror_age: SAT_HARMONIC read %0.1f ns after step_done gives %04h, from %03h the step sets %03h, %03h in its final write",
+                     answered - done_time, value, earlier, harmonics, final_bits));
+    end
+
+    // lower bound, on the early read and on the swept read where it comes as early
+    if (early_ticket >= 0) begin
+      early_value = host_values[early_ticket % 256];
+      if (!same_time(host_times[early_ticket % 256], early_answer)) begin
+        fail($sformatf("mirror_age: early SAT_HARMONIC read has its data word %0.1f ns after the final write's clk edge, not in the cycle from ring_clk edge %0d",
+                       host_times[early_ticket % 256] - RING_PERIOD_NS - change_time, early_edge));
+      end
+      early_sat_check(early_value, host_times[early_ticket % 256], change_time, earlier, harmonics, final_bits,
+                      "early");
+      if (!same_time(answered, sweep_header + 3.0 * RING_PERIOD_NS)) begin
+        fail($sformatf("mirror_age: the early SAT_HARMONIC read moved the swept read by %0.1f ns",
+                       answered - sweep_header - 3.0 * RING_PERIOD_NS));
+      end
+    end
+    if (change_time >= 0.0) begin
+      early_sat_check(value, answered, change_time, earlier, harmonics, final_bits, "swept");
+    end
+    harmonic_shadow = later;
+    sat_shadow = 1'b1;
+
+    // the case's clear, one STATUS write
+    write_reads = early_write_reads;
+    if (int'(case_memory[next_record][31:24]) == OP_CFG && int'(case_memory[next_record][23:0]) == 1
+        && case_memory[next_record + 1] == {ADDR_STATUS, STATUS_SAT}) begin
+      age_write_check(ADDR_STATUS, STATUS_SAT, ADDR_SAT_HARMONIC, {4'h0, later}, 16'h0000, (delay + 3) % 8);
+      consume_clear = 1'b1;
+    end
+
+    converter = converter_shadow;
+    age_write_check(ADDR_CONVERTER, 16'((int'(converter) + 1) % nodes), ADDR_CONVERTER, converter,
+                    16'((int'(converter) + 1) % nodes), (delay + 5) % 8);
+    age_write_check(ADDR_CONVERTER, converter, ADDR_CONVERTER, 16'((int'(converter) + 1) % nodes), converter,
+                    (delay + 2) % 8);
+    age_write_check(ADDR_CONTROL, 16'h0001, ADDR_CONTROL, 16'h0000, 16'h0001, (delay + 7) % 8);
+    age_write_check(ADDR_CONTROL, 16'h0000, ADDR_CONTROL, 16'h0001, 16'h0000, (delay + 4) % 8);
+    settle();
+
+    if (early_ticket >= 0) begin
+      $display("mirror_age: step %0d, SAT_HARMONIC %04h in the ring_clk cycle from edge %0d after the final write, swept read %0d edges after, reads behind writes %0d",
+               age_count, early_value, early_edge, edges_after(change_time, answered), early_write_reads - write_reads);
+    end else begin
+      $display("mirror_age: step %0d, no early SAT_HARMONIC read, swept read %0d edges after the final write, reads behind writes %0d",
+               age_count, edges_after(change_time, answered), early_write_reads - write_reads);
+    end
+  endtask
+
+  // READS AFTER A RESET
+  // Each of the clk registers (CONTROL, STATUS, CONVERTER, SAT_HARMONIC, every BRANCH[b]) is read once after
+  // each reset, back to back. In the first rounds the first read's header reaches the node in the first ring_clk
+  // cycle after the reset ends in which the node takes words, a different register first in each round. Packets
+  // are four cycles apart, so more rounds start later, each with a register whose value the reset would change:
+  // three one to three cycles later after ring_rst_n, and six two or three cycles later after rst_n, about when
+  // the ring side stops seeing it. A read may be refused, with its data word unchanged, or return a value that
+  // the register held since the reset. Reads are accepted at the latest from ring_clk cycle 6 after ring_rst_n
+  // and 20.9 ns after rst_n (one late synchronizer resolution).
+  localparam int RING_LATE_ROUNDS = 3;
+  localparam int CORE_LATE_ROUNDS = 6;
+  int ring_late_first [RING_LATE_ROUNDS] = '{1, 2, 4};  // STATUS, CONVERTER, BRANCH[0]
+  int core_late_first [CORE_LATE_ROUNDS] = '{2, 4, 5, 2, 6, 7};  // CONVERTER and BRANCH[0] to BRANCH[3]
+
+  logic [15:0] read_must [0:19];  // bits that an accepted read must show
+  logic [15:0] read_may [0:19];  // bits that it may show
+  logic [15:0] read_before [0:19];
+  int          train_tickets [0:19];
+  logic [15:0] train_fillers [0:19];
+
+  function automatic logic [15:0] clk_register(int index);
+    case (index)
+      0: return ADDR_CONTROL;
+      1: return ADDR_STATUS;
+      2: return ADDR_CONVERTER;
+      3: return ADDR_SAT_HARMONIC;
+      default: return ADDR_BRANCH + 16'(index - 4);
+    endcase
+  endfunction
+
+  function automatic void queue_full_scale_step();
+    for (int beat = 0; beat < step_words; beat++) begin
+      source_queue.push_back(random128());
+      expect_a.push_back('0);
+      expect_b.push_back('0);
+      expect_mode.push_back(MODE_DISCARD);
+    end
+  endfunction
+
+  function automatic void post_read_train(int first);
+    int index;
+    for (int position = 0; position < 4 + nodes; position++) begin
+      index = (first + position) % (4 + nodes);
+      train_fillers[position] = 16'(random32());
+      train_tickets[position] = host_post(HOST_READ_ONCE, clk_register(index), train_fillers[position]);
+    end
+  endfunction
+
+  task automatic check_read_train(int first, real reset_end, real first_header, real accept_from, string what);
+    int          index;
+    int          ticket;
+    int          accepted;
+    real         header_time;
+    logic [15:0] value;
+    accepted = 0;
+    for (int position = 0; position < 4 + nodes; position++) begin
+      index = (first + position) % (4 + nodes);
+      ticket = train_tickets[position];
+      host_wait(ticket);
+      value = host_values[ticket % 256];
+      header_time = host_times[ticket % 256] - 2.0 * RING_PERIOD_NS;
+      if (position == 0 && (header_time < first_header - 0.001 || header_time > first_header + 0.001)) begin
+        fail($sformatf("%s: first read's header reached the node %0.1f ns after the reset ended, not %0.1f ns",
+                       what, header_time - reset_end, first_header - reset_end));
+      end
+      if (!host_taken[ticket % 256]) begin
+        fail($sformatf("%s: read of %04h whose header reached the node %0.1f ns after the reset ended was not taken",
+                       what, clk_register(index), header_time - reset_end));
+      end else if (!host_accepted[ticket % 256]) begin
+        if (value !== train_fillers[position]) begin
+          fail($sformatf("%s: refused read of %04h changed its data word from %04h to %04h", what, clk_register(index),
+                         train_fillers[position], value));
+        end
+        if (header_time > accept_from - 0.001) begin
+          fail($sformatf("%s: read of %04h still refused %0.1f ns after the reset ended", what, clk_register(index),
+                         header_time - reset_end));
+        end
+      end else begin
+        accepted++;
+        if ((value & read_must[index]) !== read_must[index] || (value & ~read_may[index]) !== 16'h0000) begin
+          fail($sformatf("%s: read of %04h whose header reached the node %0.1f ns after the reset ended gives %04h, expected refused or %04h%s",
+                         what, clk_register(index), header_time - reset_end, value, read_must[index],
+                         read_may[index] != read_must[index] ? $sformatf(" with bits %04h free", read_may[index] & ~read_must[index]) : ""));
+        end
+      end
+    end
+    $display("%s: reads from register %0d on, %0d of %0d accepted", what, first, accepted, 4 + nodes);
+  endtask
+
+  // rst_n alone at its minimum length, in a step or while HOLD keeps a merged request and sources stream in
+  task automatic core_read_campaign();
+    bit  hold;
+    int  first;
+    int  lateness;
+    int  delay;
+    real reset_time;
+    real reset_end;
+    real first_header;
+    barrier();
+    settle();
+    for (int index = 0; index < 4 + nodes; index++) begin
+      read_must[index] = index >= 4 ? 16'h00FF : 16'h0000;
+      read_may[index] = read_must[index];
+    end
+    for (int round = 0; round < 4 + nodes + CORE_LATE_ROUNDS; round++) begin
+      hold = round % 2 == 1;
+      first = round % (4 + nodes);
+      lateness = 0;
+      if (round >= 4 + nodes) begin
+        first = core_late_first[round - 4 - nodes];
+        lateness = 2 + round % 2;
+      end
+      if (control_shadow[0]) begin
+        ring_write(ADDR_CONTROL, 16'h0000);
+        settle();
+      end
+
+      volt_stall_percent = 30;
+      volt_stall_burst = 8;
+      if (hold) begin
+        ring_write(ADDR_CONTROL, 16'h0001);
+        settle();
+        queue_full_scale_step();
+        pulse_step_start();
+        pulse_step_start();
+        delay = random_range(0, step_words);
+      end else begin
+        queue_full_scale_step();
+        pulse_step_start();
+        while (!sequencer_busy) begin
+          @(posedge clk);
+        end
+        ring_write(ADDR_CONVERTER, converter_shadow);
+        delay = random_range(0, step_length + 3 * step_words);
+      end
+      wait_clk_cycles(delay);
+      while (host_served != host_posted) begin
+        @(posedge clk);
+      end
+
+      reset_time = -1.0;
+      fork
+        begin
+          @(posedge clk);
+          reset_time = $realtime;
+          core_reset_pulse(1'b0);
+        end
+        begin
+          wait (reset_time >= 0.0);
+          reset_end = reset_time + real'(RESET_CORE_CYCLES + 1) * clk_period_ns;
+          while ($realtime + 2.0 * RING_PERIOD_NS <= reset_end) begin
+            @(posedge ring_clk);
+          end
+          repeat (lateness) @(posedge ring_clk);
+          first_header = $realtime + 2.0 * RING_PERIOD_NS;
+          post_read_train(first);
+          check_read_train(first, reset_end, first_header, reset_end + 20.9, "reset_core_read");
+        end
+      join
+      volt_stall_percent = 0;
+      merged_expected = 1'b0;
+    end
+    if (control_shadow[0]) begin
+      ring_write(ADDR_CONTROL, 16'h0000);
+    end
+    barrier();
+    settle();
+  endtask
+
+  // ring_rst_n alone at its minimum length, in a step with a write waiting in the crossing, or while HOLD keeps
+  // a merged request
+  task automatic ring_read_campaign();
+    bit          hold;
+    int          first;
+    int          lateness;
+    int          delay;
+    real         reset_end;
+    logic [15:0] harmonics_after;
+    logic [15:0] status_after;
+    barrier();
+    settle();
+    for (int round = 0; round < 4 + nodes + RING_LATE_ROUNDS; round++) begin
+      hold = round % 2 == 1;
+      first = round % (4 + nodes);
+      lateness = 0;
+      if (round >= 4 + nodes) begin
+        first = ring_late_first[round - 4 - nodes];
+        lateness = round - 3 - nodes;
+      end
+      if (control_shadow[0]) begin
+        ring_write(ADDR_CONTROL, 16'h0000);
+        settle();
+        barrier();
+      end
+      if (hold) begin
+        ring_write(ADDR_CONTROL, 16'h0001);
+        settle();
+        queue_full_scale_step();
+        pulse_step_start();
+        pulse_step_start();
+      end
+      quiet_for_reads();
+      read_before[0] = control_shadow;
+      read_status(read_before[1]);
+      read_before[2] = converter_shadow;
+      ring_read(ADDR_SAT_HARMONIC, read_before[3]);
+      for (int branch = 0; branch < nodes; branch++) begin
+        read_before[4 + branch] = {8'h00, branch_shadow[branch]};
+      end
+
+      volt_stall_percent = 30;
+      volt_stall_burst = 8;
+      if (hold) begin
+        delay = random_range(0, 20);
+      end else begin
+        queue_full_scale_step();
+        pulse_step_start();
+        while (!sequencer_busy) begin
+          @(posedge clk);
+        end
+        ring_write(ADDR_CONVERTER, converter_shadow);
+        delay = random_range(0, 50);
+        while (cycle < step_end - delay) begin
+          @(posedge clk);
+        end
+        delay = 0;
+      end
+      wait_clk_cycles(delay);
+      while (host_served != host_posted) begin
+        @(posedge clk);
+      end
+
+      // ring_rst_n is sampled high at the ninth edge (cycle 0) and words are taken from the eleventh. The reset is
+      // driven here, because the host's repeats after it must wait for the reads.
+      @(posedge ring_clk);
+      resets_active++;
+      ring_rst_n <= 1'b0;
+      reset_end = $realtime + real'(RESET_RING_CYCLES + 1) * RING_PERIOD_NS;
+      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
+      ring_rst_n <= 1'b1;
+      repeat (1 + lateness) @(posedge ring_clk);
+      post_read_train(first);
+      wait_ring_cycles(2);
+      if (cfg_quiet_time < $realtime + 3.0 * RING_PERIOD_NS + 14.0 * clk_period_ns) begin
+        cfg_quiet_time = $realtime + 3.0 * RING_PERIOD_NS + 14.0 * clk_period_ns;
+      end
+      resets_active--;
+      reset_events++;
+      host_wait(host_post(HOST_RECOVER_RING, '0, '0));
+
+      if (!hold) begin
+        barrier();
+      end
+      settle();
+      quiet_for_reads();
+      ring_read(ADDR_SAT_HARMONIC, harmonics_after);
+      read_status(status_after);
+      for (int index = 0; index < 4 + nodes; index++) begin
+        read_must[index] = read_before[index];
+        read_may[index] = read_before[index];
+      end
+      read_must[1] = read_before[1] & (STATUS_SAT | STATUS_START_MERGED);
+      read_may[1] = read_must[1] | (status_after & STATUS_SAT) | (hold ? 16'h0000 : 16'h0008);
+      read_may[3] = harmonics_after;
+
+      // The first copy comes from a snapshot loaded after the reset, so a step whose step_done and final bits
+      // came a clk cycle before ring_rst_n was sampled high shows as ended.
+      if (!hold && last_done_time + 2.5 * clk_period_ns <= reset_end) begin
+        $display("reset_ring_read: step_done %0.1f ns before ring_rst_n was sampled high", reset_end - last_done_time);
+        read_must[1] = read_must[1] | (status_after & STATUS_SAT);
+        read_may[1] = read_may[1] & ~16'h0008;
+        read_must[3] = harmonics_after;
+      end
+      check_read_train(first, reset_end, reset_end + real'(2 + lateness) * RING_PERIOD_NS,
+                       reset_end + 6.0 * RING_PERIOD_NS, "reset_ring_read");
+      if (hold) begin
+        ring_write(ADDR_STATUS, STATUS_START_MERGED);
+        merged_expected = 1'b0;
+      end
+      volt_stall_percent = 0;
+    end
+    if (control_shadow[0]) begin
+      ring_write(ADDR_CONTROL, 16'h0000);
+      settle();
+    end
+    barrier();
+    settle();
+  endtask
+
   int race_offset = 0;
 
   task automatic run_case(string name);
@@ -2316,6 +3186,13 @@
             pre_issued_pointer = -1;
           end else if (pointer == queued_pointer) begin
             queued_pointer = -1;
+          end else if (saturation_run() && int'(case_memory[next_pointer][31:24]) == OP_SATURATION) begin
+            saturation_step(pointer + 1, case_memory[next_pointer + 1], next_pointer + 2);
+            next_pointer = next_pointer + 2;
+            if (consume_clear) begin
+              next_pointer = next_pointer + record_size(next_pointer);
+              consume_clear = 1'b0;
+            end
           end else begin
             if (test_name == "config" && case_steps == 0) begin
               step_hook = HOOK_BUSY_READ;
@@ -2337,14 +3214,19 @@
           end
         end
         OP_RST_CORE: begin
-          if (test_name == "reset_core" || test_name == "reset_both") begin
+          if (test_name == "reset_core_read") begin
+            core_read_campaign();
+            full_reset(1'b0);
+          end else if (test_name == "reset_core" || test_name == "reset_both") begin
             core_campaign(test_name == "reset_both");
           end else begin
             full_reset(1'b0);
           end
         end
         OP_RST_RING: begin
-          if (test_name == "replay") begin
+          if (test_name == "reset_ring_read") begin
+            ring_read_campaign();
+          end else if (test_name == "replay") begin
             replay_campaign();
           end else begin
             ring_campaign(test_name == "reset_ring");
@@ -2352,6 +3234,7 @@
         end
         OP_READ: do_read(pointer + 1, count);
         OP_STATUS: do_status(case_memory[pointer + 1]);
+        OP_SATURATION: saturation_record(case_memory[pointer + 1]);
         default: begin
           fail($sformatf("case %s: unknown record %08h at word %0d", name, case_memory[pointer], pointer));
           break;
@@ -2432,6 +3315,10 @@
       end
       "overflow": cases.push_back("workload");
       "reset_core", "reset_ring", "reset_both", "saturation", "coupling", "replay": cases.push_back(test_name);
+      "sat_harmonic", "reset_core_read", "reset_ring_read": cases.push_back("sat_harmonic");
+      "sat_clear": cases.push_back("sat_clear");
+      "hold_sequence": cases.push_back("sat_hold");
+      "mirror_age": cases.push_back("sat_age");
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
