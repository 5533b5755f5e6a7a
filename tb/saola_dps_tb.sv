`timescale 1ns/1ps

module saola_dps_tb;

  // CONSTANTS
  localparam int HARMONICS = 12;
  localparam int CROSSING_DEPTH = 16;
  localparam int RESET_CORE_CYCLES = 32;
  localparam int RESET_RING_CYCLES = 8;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real SLOW_CLK_PERIOD_NS = 10.0;
  localparam int  LOAD_WRITES = 64;
  localparam int MAX_ERRORS = 20;
  localparam int CASE_WORDS = 65536;
  localparam int MAX_WRITE_ATTEMPTS = 4000;

  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_CONVERTER = 16'h0002;
  localparam logic [15:0] ADDR_NODES = 16'h0003;
  localparam logic [15:0] ADDR_SAT_HARMONIC = 16'h0004;
  localparam logic [15:0] ADDR_BRANCH = 16'h0010;
  localparam logic [15:0] ADDR_COEF = 16'h1000;

  localparam logic [15:0] HEADER_TAKEN = 16'h8000;
  localparam logic [15:0] HEADER_ACCEPTED = 16'h4000;

  localparam logic [15:0] STATUS_SAT = 16'h0001;
  localparam logic [15:0] STATUS_OVERFLOW = 16'h0002;
  localparam logic [15:0] STATUS_START_MERGED = 16'h0004;

  localparam int OP_CFG = 32'h01;
  localparam int OP_STEP = 32'h02;
  localparam int OP_STEP2 = 32'h03;
  localparam int OP_RST_CORE = 32'h04;
  localparam int OP_RST_RING = 32'h05;
  localparam int OP_READ = 32'h06;
  localparam int OP_STATUS = 32'h07;
  localparam int OP_SATURATION = 32'h08;
  localparam int OP_END = 32'hFF;

  localparam int MODE_EXACT = 0;  // expected words of one step
  localparam int MODE_EITHER = 1;  // all of set a or all of set b
  localparam int MODE_DISCARD = 2;  // step abandoned or not checked

  localparam int START_MUST_NOT = 0;
  localparam int START_MAY = 1;
  localparam int START_MUST = 2;

  localparam int HOOK_NONE = 0;
  localparam int HOOK_BUSY_READ = 1;
  localparam int HOOK_RING_RESET = 2;
  localparam int HOOK_OVERFLOW = 3;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [127:0] src_data = '0;
  logic         volt_valid;
  logic         volt_ready = 1'b0;
  logic [127:0] volt_data;
  logic         step_start = 1'b0;
  logic         step_done;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_strobe = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_strobe;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Inputs reach the block at the falling edge of their clock, because an input that changes on the
  // rising edge races the design's flops in Verilator. The monitors read the bench's own copies.
  logic         port_rst_n = 1'b0;
  logic         port_src_valid = 1'b0;
  logic [127:0] port_src_data = '0;
  logic         port_volt_ready = 1'b0;
  logic         port_step_start = 1'b0;
  logic         port_ring_rst_n = 1'b0;
  logic [15:0]  port_ring_in_data = '0;
  logic         port_ring_in_strobe = 1'b0;

  saola_dps dut (
    .clk             (clk),
    .rst_n           (port_rst_n),
    .src_valid       (port_src_valid),
    .src_ready       (src_ready),
    .src_data        (port_src_data),
    .volt_valid      (volt_valid),
    .volt_ready      (port_volt_ready),
    .volt_data       (volt_data),
    .step_start      (port_step_start),
    .step_done       (step_done),
    .ring_clk        (ring_clk),
    .ring_rst_n      (port_ring_rst_n),
    .ring_in_data    (port_ring_in_data),
    .ring_in_strobe  (port_ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.943;
  real         clk_period_ns = 0.943;  // stretched for bulk loads and the overflow run
  real         load_end_ns = 0.0;      // end of the last full coefficient load
  real         load_period_ns = 4.5;   // clk during a full coefficient load
  real         watchdog_us = 1000.0;
  bit          setup_done = 1'b0;
  int          error_count = 0;

  // NODES read over the ring, and the derived step figures
  int nodes = 0;
  int step_words = 0;  // 3N stream words a step
  int step_length = 0;  // N^2 + 2N + 28
  int coef_halves = 0;  // 2W

  // PSEUDO-RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // REPORTING
  bit finished = 1'b0;

  // The verdict is printed once; Verilator ends the time step after $finish, so the caller then waits.
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      end
      $finish;
    end
    forever begin
      #1000;
    end
  endtask

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    error_count++;
    $display("ERROR %0t ps: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      finished = 1'b1;
      $display("BENCH FAIL too many errors in test %s", test_name);
      $finish;
    end
  endfunction

  // SETUP
  real clk_phase_ns = 0.0;
  real ring_phase_ns = 0.0;

  initial begin : setup
    void'($value$plusargs("test=%s", test_name));

    // without +seed each test draws from a seed of its own name
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int index = 0; index < test_name.len(); index++) begin
        seed = seed * 31 + int'(test_name[index]);
      end
    end
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("load_period_ns=%f", load_period_ns));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 0.943;
      end
    end
    clk_period_ns = period_ns;
    random_state = random_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    repeat (4) void'(random32());
    clk_phase_ns = real'(random_range(0, 999)) / 1000.0 * period_ns;
    ring_phase_ns = real'(random_range(0, 4999)) / 1000.0;
    $display("saola_dps_tb: test %s seed %0d clk %0.4f ns ring_clk %0.1f ns", test_name, seed, period_ns,
             RING_PERIOD_NS);
    setup_done = 1'b1;
  end

  // CLOCKS
  initial begin : core_clock
    int total_ps;
    int high_ps;
    wait (setup_done);
    #(clk_phase_ns);
    forever begin
      total_ps = int'(clk_period_ns * 1000.0);
      high_ps = total_ps / 2;
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(total_ps - high_ps) / 1000.0);
    end
  end

  initial begin : ring_clock
    wait (setup_done);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // INPUT TIMING
  always @(negedge clk) begin : core_inputs
    port_rst_n = rst_n;
    port_src_valid = src_valid;
    port_src_data = src_data;
    port_volt_ready = volt_ready;
    port_step_start = step_start;
  end

  always @(negedge ring_clk) begin : ring_inputs
    port_ring_rst_n = ring_rst_n;
    port_ring_in_data = ring_in_data;
    port_ring_in_strobe = ring_in_strobe;
  end

  // OUTPUT TIMING
  // Every output comes from a register, so it may change only at a rising edge of its clock, never at the
  // falling edge, where the inputs change. The monitors sample at that edge too, so this is the check that
  // would see a path from an input.
  real core_edge_time = 0.0;
  real ring_edge_time = 0.0;

  always @(posedge clk) begin : core_edge
    core_edge_time = $realtime;
  end

  always @(posedge ring_clk) begin : ring_edge
    ring_edge_time = $realtime;
  end

  always @(src_ready or volt_valid or step_done or volt_data) begin : core_output_timing
    if ($realtime > 0.0 && $realtime != core_edge_time) begin
      fail($sformatf("a clk output changed away from a rising edge: src_ready %b volt_valid %b step_done %b",
                     src_ready, volt_valid, step_done));
    end
  end

  always @(ring_out_strobe or ring_out_data) begin : ring_output_timing
    if ($realtime > 0.0 && $realtime != ring_edge_time) begin
      fail($sformatf("the ring output changed away from a rising edge of ring_clk: %b %04h", ring_out_strobe,
                     ring_out_data));
    end
  end

  // WATCHDOG
  initial begin : watchdog
    wait (setup_done);
    #(watchdog_us * 1000.0);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR %0t ps: watchdog expired", $realtime);
      $display("BENCH FAIL watchdog in test %s", test_name);
      $finish;
    end
  end

  // CASE FILE
  logic [31:0] case_memory [0:CASE_WORDS-1];
  int case_nodes = 0;
  int case_length = 0;

  // HOST SHADOWS
  // Intended register state as the host has written it, by the register rules of the interface.
  logic [15:0] control_shadow = '0;
  logic [15:0] converter_shadow = '0;
  logic [7:0]  branch_shadow [0:15];
  logic [15:0] coef_shadow [0:HARMONICS-1][0:255];
  bit          coef_known [0:HARMONICS-1][0:255];
  logic [15:0] coef_target [0:HARMONICS-1][0:255];  // a record's result, for a repeated case
  bit          target_known [0:HARMONICS-1][0:255];

  // saturation bits set by steps and not yet cleared, and STATUS.SAT
  logic [11:0] harmonic_shadow = '0;
  bit          sat_shadow = 1'b0;

  // writes not yet known to be applied, one per address, oldest first
  logic [15:0] log_address [$];
  logic [15:0] log_data [$];

  // CONFIGURATION ACTIVITY SEEN BY THE START MODEL
  int  cfg_outstanding = 0;  // write packets on the ring, or resets that clear the crossing
  real cfg_quiet_time = 0.0;  // no write can reach the clk side after this time
  real last_accept_time = -1.0e9;
  int  hold_pending = 0;  // CONTROL writes not yet settled
  bit  hold_value = 1'b0;
  int  resets_active = 0;
  int  reset_events = 0;

  // ring statistics
  int accepted_count = 0;
  int accepted_at_reset = 0;  // accepted_count when the last reset began, both pointers then 0
  int refused_count = 0;
  int refused_full_first = -1;  // accepted writes before the first refusal, overflow run
  int flood_accept_base = 0;
  bit flood_active = 1'b0;
  real last_data_edge_time = 0.0;

  // STREAM QUEUES
  logic [127:0] source_queue [$];
  bit           source_flush = 1'b0;
  int           source_stall_percent = 0;
  int           source_stall_burst = 1;
  int           volt_stall_percent = 0;
  int           volt_stall_burst = 1;

  logic [127:0] expect_a [$];
  logic [127:0] expect_b [$];
  int           expect_mode [$];

  // START MODEL
  longint cycle = 0;  // index of the current clk cycle
  bit     source_transfer = 1'b0;  // a source word is taken at the coming rising edge
  bit     core_checking = 1'b0;
  bit     rst_history1 = 1'b1;  // rst_n one cycle back
  bit     rst_history2 = 1'b1;  // rst_n two cycles back
  int     source_count = 0;
  longint source_free_cycle = -1;
  bit     sequencer_busy = 1'b0;
  longint step_end = 0;
  real    step_begin_time = 0.0;
  int     volt_left = 0;
  longint volt_from = 0;
  longint request_cycles [$];
  longint first_must = -1;
  longint last_may = -1000;
  int     start_status [0:255];
  int     start_count = 0;
  int     done_count = 0;
  longint last_done_cycle = -1000000;
  real    last_done_time = -1.0e9;  // middle of the cycle of the last step_done
  int     step_cycles_max = 0;
  bit     measure_exact = 1'b0;
  bit     merged_expected = 1'b0;

  // writes that surely wait in the crossing at step_done hold off the next start until all are applied
  bit     queue_armed = 1'b0;
  int     queue_writes = 0;
  longint queue_release = -1;  // first cycle in which the start condition can hold again

  // words of the step being streamed out
  bit     block_match_a = 1'b1;
  bit     block_match_b = 1'b1;
  int     block_word = 0;
  int     race_outcome = 0;  // 1 first set (write after the step), 2 second set (write before)

  // RING RESET SEEN BY THE CLK SIDE
  // The clk side's synchronizer shows the ring reset image at the second clk edge after the image
  // register rises, or the third if it resolves late. The crossing is therefore surely cleared from the
  // third clk edge after the image rises up to the last clk edge before the image falls, and no step may
  // start in between. An edge at the same instant as the image changes counts on the safe side.
  bit  ring_port_model = 1'b0;  // ring reset port register
  bit  ring_image_model = 1'b0;  // ring reset image register
  real ring_image_rise = 0.0;
  int  ring_image_edges = 0;  // clk edges since the image rose

  always @(posedge ring_clk) begin : ring_reset_mirror
    if (ring_port_model && !ring_image_model) begin
      ring_image_rise = $realtime;
    end
    ring_image_model = ring_port_model;
    ring_port_model = !port_ring_rst_n;
  end

  always @(posedge clk) begin : ring_reset_edges
    if (!ring_image_model) begin
      ring_image_edges = 0;
    end else if ($realtime > ring_image_rise) begin
      ring_image_edges++;
    end
  end

  function automatic bit ring_reset_clears();
    return ring_image_edges >= 3;
  endfunction

  function automatic bit sequencer_idle();
    return !sequencer_busy;
  endfunction

  function automatic bit configuration_quiet();
    return cfg_outstanding == 0 && resets_active == 0 && $realtime >= cfg_quiet_time;
  endfunction

  function automatic bit queue_applied();
    return queue_release >= 0 && cycle >= queue_release && cfg_outstanding == 0 && resets_active == 0;
  endfunction

  function automatic void commit_start(longint start, real start_time);
    longint requested;
    int consumed;
    requested = -1;
    consumed = 0;
    while (request_cycles.size() > 0 && request_cycles[0] <= start) begin
      if (requested < 0) begin
        requested = request_cycles[0] - 1;
      end
      void'(request_cycles.pop_front());
      consumed++;
    end
    if (consumed == 0) begin
      fail($sformatf("step started in cycle %0d without a recorded step_start", start));
    end
    if (expect_a.size() < step_words) begin
      fail($sformatf("step started in cycle %0d with no step queued by the bench", start));
    end
    sequencer_busy = 1'b1;
    queue_release = -1;
    step_end = start + step_length - 1;
    step_begin_time = start_time;
    source_free_cycle = start + nodes + 1;
    volt_from = start + nodes * nodes + 15;
    volt_left = step_words;
    block_match_a = 1'b1;
    block_match_b = 1'b1;
    block_word = 0;
    first_must = -1;
    start_count++;
    if (requested >= 0) begin
      longint measured;
      measured = step_end - (requested > last_done_cycle ? requested : last_done_cycle);
      if (measured > step_cycles_max) begin
        step_cycles_max = int'(measured);
      end
      if (measure_exact && measured != step_length) begin
        fail($sformatf("step from cycle %0d takes %0d cycles from an idle and ready block, not %0d",
                       start, measured, step_length));
      end
    end
  endfunction

  function automatic void drop_output_block();
    while (volt_left > 0 && expect_a.size() > 0) begin
      void'(expect_a.pop_front());
      void'(expect_b.pop_front());
      void'(expect_mode.pop_front());
      volt_left--;
    end
    volt_left = 0;
  endfunction

  function automatic void check_volt_word(logic [127:0] word);
    logic [127:0] a;
    logic [127:0] b;
    int mode;
    a = expect_a.pop_front();
    b = expect_b.pop_front();
    mode = expect_mode.pop_front();
    if (mode == MODE_EXACT && word !== a) begin
      fail($sformatf("step %0d voltage word %0d (node %0d, harmonics %0d to %0d) is %032h, expected %032h",
                     start_count, block_word, block_word / 3, 4 * (block_word % 3), 4 * (block_word % 3) + 3, word, a));
    end
    if (word !== a) begin
      block_match_a = 1'b0;
    end
    if (word !== b) begin
      block_match_b = 1'b0;
    end
    block_word++;
    volt_left--;
    if (volt_left == 0 && mode == MODE_EITHER) begin
      if (block_match_a) begin
        race_outcome = 1;
      end else if (block_match_b) begin
        race_outcome = 2;
      end else begin
        race_outcome = 3;
        fail("raced step gives neither the old nor the new coefficients throughout");
      end
    end
  endfunction

  // Drivers change inputs at the rising edge and the monitors sample at the falling edge, so no sample
  // races an update.
  always @(negedge clk) begin : core_monitor
    bit output_reset;
    bit logic_reset;
    bit entering_reset;
    bit expected_ready;
    bit expected_valid;
    bit expected_done;
    bit request_seen;
    bit certain_false;
    int status;
    int visible;

    // A port accepts nothing from the cycle after rst_n is sampled low to the cycle after it is sampled high;
    // in the first cycle of rst_n an output may already be low.
    output_reset = !rst_history1 || !rst_history2;
    logic_reset = !rst_history1;
    entering_reset = !output_reset && !rst_n;
    if (cycle >= 3 && nodes > 0) begin
      core_checking = 1'b1;
    end

    if (core_checking) begin
      // START SEEN AT THE SOURCE BUFFER
      // A step's start shows N + 1 cycles later, when src_ready rises from a full buffer.
      if (source_free_cycle == cycle) begin
        source_count = 0;
      end
      if (!output_reset && source_count == step_words && src_ready === 1'b1) begin
        longint observed;
        observed = cycle - nodes - 1;
        if (start_status[observed % 256] == START_MUST_NOT) begin
          fail($sformatf("src_ready rose in cycle %0d, so a step started in cycle %0d %s",
                         cycle, observed, "when the start condition did not hold"));
        end else if (first_must >= 0 && observed > first_must) begin
          fail($sformatf("step started in cycle %0d, later than cycle %0d when the start condition held",
                         observed, first_must));
        end
        commit_start(observed, $realtime - real'(nodes + 1) * clk_period_ns);
        source_count = 0;
      end

      // STEP START CONDITION
      status = START_MUST_NOT;
      if (!logic_reset) begin
        visible = 0;
        foreach (request_cycles[index]) begin
          if (request_cycles[index] <= cycle) begin
            visible++;
          end
        end
        if (visible > 1) begin
          merged_expected = 1'b1;
          while (request_cycles.size() > 1 && request_cycles[1] <= cycle) begin
            request_cycles.delete(1);
          end
        end
        request_seen = visible > 0;
        certain_false = !request_seen || !sequencer_idle() || source_count != step_words || volt_left != 0
                        || (hold_pending == 0 && hold_value) || ring_reset_clears()
                        || (queue_release >= 0 && cycle < queue_release);
        if (certain_false) begin
          status = START_MUST_NOT;
        end else if (hold_pending == 0 && (configuration_quiet() || queue_applied())) begin
          status = START_MUST;
        end else begin
          status = START_MAY;
        end
      end
      start_status[cycle % 256] = status;
      if (status == START_MUST && cycle - last_may > nodes + 1) begin
        commit_start(cycle, $realtime);
      end else if (status != START_MUST_NOT) begin
        if (status == START_MUST && first_must < 0) begin
          first_must = cycle;
        end
        last_may = cycle;
      end

      // OUTPUTS
      if (output_reset) begin
        if (src_ready !== 1'b0 || volt_valid !== 1'b0 || step_done !== 1'b0) begin
          fail($sformatf("cycle %0d in reset: src_ready %b volt_valid %b step_done %b, all expected low",
                         cycle, src_ready, volt_valid, step_done));
        end
      end else begin
        expected_ready = source_count < step_words;
        if (src_ready !== expected_ready && !(entering_reset && src_ready === 1'b0)) begin
          fail($sformatf("cycle %0d: src_ready %b, expected %b (buffer holds %0d words)",
                         cycle, src_ready, expected_ready, source_count));
        end
        expected_valid = volt_left > 0 && cycle >= volt_from;
        if (volt_valid !== expected_valid && !(entering_reset && volt_valid === 1'b0)) begin
          fail($sformatf("cycle %0d: volt_valid %b, expected %b (%0d words left, valid from cycle %0d)",
                         cycle, volt_valid, expected_valid, volt_left, volt_from));
        end
        expected_done = sequencer_busy && cycle == step_end;
        if (step_done !== expected_done && !(entering_reset && step_done === 1'b0)) begin
          fail($sformatf("cycle %0d: step_done %b, expected %b", cycle, step_done, expected_done));
        end
      end
      if (first_must >= 0 && cycle >= first_must + nodes + 1) begin
        fail($sformatf("no step started in cycle %0d although the start condition held", first_must));
        first_must = -1;
      end

      // TRANSFERS
      if (src_valid === 1'b1 && src_ready === 1'b1 && !logic_reset) begin
        source_count++;
      end
      if (volt_valid === 1'b1 && volt_ready === 1'b1) begin
        if (volt_left == 0 || expect_a.size() == 0) begin
          fail($sformatf("cycle %0d: voltage word with no step expected", cycle));
        end else begin
          check_volt_word(volt_data);
        end
      end
      if (sequencer_busy && cycle == step_end && !output_reset) begin
        done_count++;
        last_done_cycle = cycle;
        last_done_time = $realtime;
        sequencer_busy = 1'b0;

        // one write popped a cycle from the next one on, each applied a cycle after its pop
        if (queue_armed) begin
          queue_release = cycle + queue_writes + 2;
          queue_armed = 1'b0;
        end else if (last_accept_time >= step_begin_time - 20.0 * clk_period_ns) begin
          if (cfg_quiet_time < $realtime + 40.0 * clk_period_ns) begin
            cfg_quiet_time = $realtime + 40.0 * clk_period_ns;
          end
        end
      end

      // RESET
      if (logic_reset) begin
        sequencer_busy = 1'b0;
        source_count = 0;
        source_free_cycle = -1;
        drop_output_block();
        request_cycles.delete();
        first_must = -1;
        last_may = cycle;
        queue_armed = 1'b0;
        queue_release = -1;
        if (hold_pending == 0) begin
          hold_value = 1'b0;
        end
      end

      // REQUESTS
      if (step_start === 1'b1 && rst_n === 1'b1) begin
        request_cycles.push_back(cycle + 1);
      end

    end

    source_transfer = src_valid === 1'b1 && src_ready === 1'b1;
    rst_history2 = rst_history1;
    rst_history1 = rst_n;
    cycle = cycle + 1;
  end

  // SOURCE STREAM DRIVER
  int source_hold = 0;

  always @(posedge clk) begin : source_driver
    if (source_transfer && source_queue.size() > 0) begin
      void'(source_queue.pop_front());
    end
    source_transfer = 1'b0;
    if (source_flush) begin
      source_queue.delete();
      source_flush = 1'b0;
    end
    if (source_hold > 0) begin
      source_hold--;
    end else if (source_stall_percent > 0 && random_range(0, 99) < source_stall_percent) begin
      source_hold = random_range(0, source_stall_burst - 1);
    end
    if (source_queue.size() > 0 && source_hold == 0
        && !(source_stall_percent > 0 && random_range(0, 99) < source_stall_percent)) begin
      src_valid <= 1'b1;
      src_data <= source_queue[0];
    end else begin
      src_valid <= 1'b0;
      src_data <= random128();
    end
  end

  // VOLTAGE STREAM READY
  int volt_hold = 0;

  always @(posedge clk) begin : volt_driver
    if (volt_hold > 0) begin
      volt_hold--;
      volt_ready <= 1'b0;
    end else if (volt_stall_percent > 0 && random_range(0, 99) < volt_stall_percent) begin
      volt_hold = random_range(0, volt_stall_burst - 1);
      volt_ready <= 1'b0;
    end else begin
      volt_ready <= 1'b1;
    end
  end

  // RING MONITOR
  // Every word leaves the node one ring_clk cycle after it arrives. Words that arrive while ring_rst_n
  // is low or in the two cycles after it rises are dropped. The word of the first low cycle may go either way.
  bit          ring_checking = 1'b0;
  longint      ring_cycle = 0;
  bit          ring_history1 = 1'b1;
  bit          ring_history2 = 1'b1;
  bit          last_in_strobe = 1'b0;
  logic [15:0] last_in_data = '0;
  bit          last_in_dropped = 1'b0;
  bit          last_in_optional = 1'b0;
  int          frame_position = 0;
  bit          frame_target = 1'b0;
  bit          frame_read = 1'b0;
  bit          frame_accepted = 1'b0;
  bit          ring_busy = 1'b0;  // sender lock
  bit          ring_reserved = 1'b0;  // lock held back for a reset

  always @(negedge ring_clk) begin : ring_monitor
    logic [15:0] expected;
    bit taken;

    if (ring_cycle >= 4) begin
      ring_checking = 1'b1;
    end
    if (ring_checking) begin
      taken = last_in_strobe && !last_in_dropped && !(last_in_optional && ring_out_strobe !== 1'b1);
      if (taken) begin
        if (ring_out_strobe !== 1'b1) begin
          fail($sformatf("ring word %04h was not forwarded", last_in_data));
          frame_position = 0;
        end else begin
          expected = last_in_data;
          if (frame_position == 0) begin
            frame_target = !last_in_data[15] && last_in_data[3:0] == 4'd0;
            frame_read = last_in_data[13];
            if (!last_in_data[15] && last_in_data[3:0] != 4'd0) begin
              expected[3:0] = last_in_data[3:0] - 4'd1;
            end else if (frame_target) begin
              expected = last_in_data | HEADER_TAKEN | (ring_out_data & HEADER_ACCEPTED);
            end
            frame_accepted = frame_target && ring_out_data[14];
          end
          if (!(frame_position == 2 && frame_target && frame_read && frame_accepted)
              && ring_out_data !== expected) begin
            fail($sformatf("ring word %0d of a burst left as %04h, expected %04h", frame_position, ring_out_data,
                           expected));
          end
          frame_position++;
        end
      end else begin
        if (ring_out_strobe !== 1'b0) begin
          fail($sformatf("ring_out_strobe high with no word to forward (word %04h)", ring_out_data));
        end
        frame_position = 0;
      end
    end

    last_in_strobe = ring_in_strobe;
    last_in_data = ring_in_data;
    last_in_dropped = !ring_history1 || !ring_history2;
    last_in_optional = !ring_rst_n && ring_history1;
    ring_history2 = ring_history1;
    ring_history1 = ring_rst_n;
    ring_cycle = ring_cycle + 1;
  end

  // idle ring words carry random data with the strobe low
  always @(posedge ring_clk) begin : ring_idle
    if (!ring_busy) begin
      ring_in_strobe <= 1'b0;
      ring_in_data <= 16'(random32());
    end
  end

  // RING HOST
  // One process drives the ring and serves the rest of the bench in order. Verilator inlines every task
  // into its caller, so the packet code lives here once and callers only post requests.
  localparam int HOST_WRITE = 0;
  localparam int HOST_READ = 1;
  localparam int HOST_RECOVER_CORE = 2;
  localparam int HOST_RECOVER_RING = 3;
  localparam int HOST_PROTOCOL = 4;
  localparam int HOST_READ_ONCE = 5;  // one packet, no repeat
  localparam int HOST_WRITE_ONCE = 6;

  int          host_kind [$];
  logic [15:0] host_address [$];
  logic [15:0] host_data [$];
  int          host_posted = 0;
  int          host_served = 0;
  logic [15:0] host_values [0:255];  // read results by ticket
  bit          host_accepted [0:255];
  real         host_times [0:255];  // when the data word of the ticket's last packet reached the node
  bit          host_taken [0:255];  // a single packet's header came back taken

  // Each word leaves the node in the cycle after it was driven and is sampled in the middle of that cycle.
  // A write needs only the header back.
  task automatic ring_packet(input logic [15:0] header, input logic [15:0] address, input logic [15:0] data,
                             input bit want_data, output bit header_back, output logic [15:0] header_out,
                             output bit data_back, output logic [15:0] data_out);
    @(posedge ring_clk);
    ring_in_strobe <= 1'b1;
    ring_in_data <= header;
    @(posedge ring_clk);
    ring_in_data <= address;
    @(negedge ring_clk);
    header_back = ring_out_strobe === 1'b1;
    header_out = ring_out_data;
    @(posedge ring_clk);
    ring_in_data <= data;
    last_data_edge_time = $realtime + RING_PERIOD_NS;
    @(posedge ring_clk);
    ring_in_strobe <= 1'b0;
    ring_in_data <= 16'(random32());
    data_back = 1'b0;
    data_out = '0;
    if (want_data) begin
      @(negedge ring_clk);
      data_back = ring_out_strobe === 1'b1;
      data_out = ring_out_data;
    end
  endtask

  function automatic logic [15:0] random_header(bit read);
    logic [15:0] header;
    header = 16'(random32()) & 16'h1FF0;
    header[13] = read;
    return header;
  endfunction

  // Tile field 15 (COEF_ALL) writes the half in every tile.
  function automatic bit coefficient_address(logic [15:0] address, output int first, output int last, output int half);
    first = int'(address[11:8]);
    last = first;
    half = int'(address[7:0]);
    if (first == 15) begin
      first = 0;
      last = HARMONICS - 1;
    end
    return address[15:12] == 4'h1 && last < HARMONICS && half < coef_halves;
  endfunction

  function automatic void note_intent(logic [15:0] address, logic [15:0] data);
    int first;
    int last;
    int half;
    if (address == ADDR_CONTROL) begin
      control_shadow = data & 16'h0001;
      hold_pending++;
    end else if (address == ADDR_CONVERTER) begin
      if (int'(data[3:0]) < nodes) begin
        converter_shadow = {12'h000, data[3:0]};
      end
    end else if (address >= ADDR_BRANCH && address < ADDR_BRANCH + 16'(nodes)) begin
      branch_shadow[address - ADDR_BRANCH] = data[7:0];
    end else if (address == ADDR_SAT_HARMONIC) begin
      harmonic_shadow &= ~data[11:0];
    end else if (address == ADDR_STATUS && data[0]) begin
      harmonic_shadow = '0;
      sat_shadow = 1'b0;
    end else if (coefficient_address(address, first, last, half)) begin
      for (int tile = first; tile <= last; tile++) begin
        coef_shadow[tile][half] = data;
        coef_known[tile][half] = 1'b1;
      end
    end
  endfunction

  function automatic void log_add(logic [15:0] address, logic [15:0] data);
    for (int index = log_address.size() - 1; index >= 0; index--) begin
      if (log_address[index] == address) begin
        log_address.delete(index);
        log_data.delete(index);
      end
    end
    log_address.push_back(address);
    log_data.push_back(data);
  endfunction

  function automatic int host_post(int kind, logic [15:0] address, logic [15:0] data);
    host_kind.push_back(kind);
    host_address.push_back(address);
    host_data.push_back(data);
    host_posted++;
    return host_posted - 1;
  endfunction

  task automatic host_wait(int ticket);
    while (host_served <= ticket) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [15:0] data);
    int ticket;
    note_intent(address, data);
    ticket = host_post(HOST_WRITE, address, data);
    host_wait(ticket);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [15:0] value);
    int ticket;
    ticket = host_post(HOST_READ, address, '0);
    host_wait(ticket);
    value = host_values[ticket % 256];
  endtask

  initial begin : ring_host
    int          kind;
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] addresses [$];
    logic [15:0] values [$];
    logic [15:0] header;
    logic [15:0] header_out;
    logic [15:0] data_out;
    logic [15:0] filler;
    logic [15:0] other;
    bit          header_back;
    bit          data_back;
    bit          done;
    int          attempts;

    wait (setup_done);
    forever begin
      while (host_served == host_posted) begin
        @(host_posted);
      end
      kind = host_kind.pop_front();
      address = host_address.pop_front();
      data = host_data.pop_front();
      addresses.delete();
      values.delete();

      // After a reset the host reloads the topology and CONTROL (rst_n only) and repeats every write
      // that is not known to be applied.
      if (kind == HOST_RECOVER_CORE) begin
        if (control_shadow != 16'h0000) begin
          addresses.push_back(ADDR_CONTROL);
          values.push_back(control_shadow);
          hold_pending++;
        end
        if (converter_shadow != 16'h0000) begin
          addresses.push_back(ADDR_CONVERTER);
          values.push_back(converter_shadow);
        end
        for (int branch = 0; branch < nodes; branch++) begin
          if (branch_shadow[branch] != 8'hFF) begin
            addresses.push_back(ADDR_BRANCH + 16'(branch));
            values.push_back({8'h00, branch_shadow[branch]});
          end
        end
      end
      if (kind == HOST_RECOVER_CORE || kind == HOST_RECOVER_RING) begin
        foreach (log_address[index]) begin
          addresses.push_back(log_address[index]);
          values.push_back(log_data[index]);
          if (log_address[index] == ADDR_CONTROL) begin
            hold_pending++;
          end
        end
      end
      if (kind == HOST_WRITE) begin
        addresses.push_back(address);
        values.push_back(data);
      end

      // writes, each repeated until ACCEPTED comes back; a packet lost to a ring reset counts as refused
      foreach (addresses[index]) begin
        attempts = 0;
        done = 1'b0;
        while (!done) begin
          while (ring_reserved) begin
            @(posedge ring_clk);
          end
          ring_busy = 1'b1;
          cfg_outstanding++;
          ring_packet(random_header(1'b0), addresses[index], values[index], 1'b0, header_back, header_out, data_back,
                      data_out);
          cfg_outstanding--;
          ring_busy = 1'b0;
          if (header_back && header_out[15] && header_out[14]) begin
            accepted_count++;
            last_accept_time = $realtime;
            if (cfg_quiet_time < $realtime + RING_PERIOD_NS + 14.0 * clk_period_ns) begin
              cfg_quiet_time = $realtime + RING_PERIOD_NS + 14.0 * clk_period_ns;
            end
            log_add(addresses[index], values[index]);
            done = 1'b1;
          end else begin
            if (header_back && header_out[15]) begin
              refused_count++;
              if (flood_active && refused_full_first < 0) begin
                refused_full_first = accepted_count - flood_accept_base;
              end
            end
            attempts++;
            if (attempts >= MAX_WRITE_ATTEMPTS) begin
              fail($sformatf("write %04h to %04h refused %0d times", values[index], addresses[index], attempts));
              done = 1'b1;
            end
          end
        end
      end

      // reads, repeated until accepted
      if (kind == HOST_READ) begin
        attempts = 0;
        done = 1'b0;
        while (!done) begin
          while (ring_reserved) begin
            @(posedge ring_clk);
          end
          filler = 16'(random32());
          ring_busy = 1'b1;
          ring_packet(random_header(1'b1), address, filler, 1'b1, header_back, header_out, data_back, data_out);
          ring_busy = 1'b0;
          if (header_back && header_out[15] && header_out[14] && data_back) begin
            host_values[host_served % 256] = data_out;
            done = 1'b1;
          end else begin
            if (header_back && header_out[15] && !header_out[14] && data_back && data_out !== filler) begin
              fail($sformatf("refused read of %04h changed its data word to %04h", address, data_out));
            end
            attempts++;
            if (attempts >= MAX_WRITE_ATTEMPTS) begin
              fail($sformatf("read of %04h refused %0d times", address, attempts));
              host_values[host_served % 256] = '0;
              done = 1'b1;
            end
          end
        end
      end

      if (kind == HOST_READ_ONCE || kind == HOST_WRITE_ONCE) begin
        ring_busy = 1'b1;
        ring_packet(random_header(kind == HOST_READ_ONCE), address, data, 1'b1, header_back, header_out, data_back,
                    data_out);
        ring_busy = 1'b0;
        host_accepted[host_served % 256] = header_back && header_out[15] && header_out[14];
        host_taken[host_served % 256] = header_back && header_out[15];
        host_values[host_served % 256] = data_out;
      end

      // Packets for another node, taken packets and bursts that are not packets change nothing.
      if (kind == HOST_PROTOCOL) begin
        other = 16'((int'(converter_shadow) + 1) % nodes);
        ring_busy = 1'b1;
        header = random_header(1'b0) | 16'h0003;
        ring_packet(header, ADDR_CONVERTER, other, 1'b0, header_back, header_out, data_back, data_out);
        if (!header_back || header_out !== (header - 16'h0001)) begin
          fail($sformatf("header %04h with HOPS 3 came back as %04h", header, header_out));
        end
        ring_packet(header | HEADER_TAKEN, ADDR_CONVERTER, other, 1'b0, header_back, header_out, data_back, data_out);
        if (!header_back || header_out !== (header | HEADER_TAKEN)) begin
          fail($sformatf("taken header %04h came back as %04h", header | HEADER_TAKEN, header_out));
        end

        // a read answered here, then reads for another node and already taken, back to back
        filler = 16'(random32());
        ring_packet(random_header(1'b1), ADDR_CONVERTER, filler, 1'b1, header_back, header_out, data_back, data_out);
        if (!header_back || !header_out[14] || !data_back || data_out !== converter_shadow) begin
          fail($sformatf("read of CONVERTER came back with header %04h and data %04h, expected %04h", header_out,
                         data_out, converter_shadow));
        end
        header = random_header(1'b1) | 16'h0005;
        ring_packet(header, ADDR_CONVERTER, filler, 1'b1, header_back, header_out, data_back, data_out);
        if (!header_back || header_out !== (header - 16'h0001) || !data_back || data_out !== filler) begin
          fail($sformatf("read for another node came back as %04h %04h, expected %04h %04h", header_out, data_out,
                         header - 16'h0001, filler));
        end
        ring_packet(header | HEADER_TAKEN, ADDR_CONVERTER, filler, 1'b1, header_back, header_out, data_back, data_out);
        if (!header_back || header_out !== (header | HEADER_TAKEN) || !data_back || data_out !== filler) begin
          fail($sformatf("taken read came back as %04h %04h", header_out, data_out));
        end
        @(posedge ring_clk);
        ring_in_strobe <= 1'b1;
        ring_in_data <= random_header(1'b0);
        @(posedge ring_clk);
        ring_in_data <= ADDR_CONVERTER;
        @(posedge ring_clk);
        ring_in_strobe <= 1'b0;
        @(posedge ring_clk);
        ring_in_strobe <= 1'b1;
        ring_in_data <= random_header(1'b0);
        @(posedge ring_clk);
        ring_in_data <= ADDR_CONVERTER;
        @(posedge ring_clk);
        ring_in_data <= other;
        @(posedge ring_clk);
        ring_in_data <= other;
        @(posedge ring_clk);
        ring_in_strobe <= 1'b0;
        ring_busy = 1'b0;
      end

      host_times[host_served % 256] = last_data_edge_time;
      host_served++;
    end
  end

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Writes are known to be applied once the sequencer is idle, no write is on the ring and the crossing
  // has had time to drain, with no reset in between.
  task automatic settle();
    int events;
    bit again;
    do begin
      events = reset_events;
      while (!sequencer_idle() || host_served != host_posted || cfg_outstanding != 0 || resets_active != 0
             || $realtime < cfg_quiet_time) begin
        @(posedge clk);
      end
      wait_clk_cycles(4);
      again = events != reset_events || !sequencer_idle() || host_served != host_posted || cfg_outstanding != 0
              || resets_active != 0 || $realtime < cfg_quiet_time;
    end while (again);
    log_address.delete();
    log_data.delete();
    hold_pending = 0;
    hold_value = control_shadow[0];
  endtask

  // RESETS
  // Each reset is one process that callers start at an edge of its clock, so the pulse begins at that edge.
  bit core_reset_request = 1'b0;
  bit core_reset_access = 1'b0;
  int core_resets_done = 0;
  bit ring_reset_request = 1'b0;
  bit ring_reset_probe = 1'b0;
  int ring_resets_done = 0;

  // rst_n low for exactly the minimum length. With access set, step_start is high in the first cycle
  // after the reset ends and a source block waits on the stream from the reset on.
  initial begin : core_reset_service
    int ticket;
    forever begin
      wait (core_reset_request);
      resets_active++;
      rst_n <= 1'b0;
      accepted_at_reset = accepted_count;
      harmonic_shadow = '0;
      sat_shadow = 1'b0;
      repeat (3) @(posedge clk);
      source_flush = 1'b1;
      expect_a.delete();
      expect_b.delete();
      expect_mode.delete();
      @(posedge clk);
      if (core_reset_access) begin
        queue_random_step();
      end

      // step_start while rst_n is low is ignored, the one in the first cycle after it is recorded
      repeat (RESET_CORE_CYCLES - 7) @(posedge clk);
      step_start <= 1'b1;
      @(posedge clk);
      step_start <= 1'b0;
      @(posedge clk);
      step_start <= 1'b1;
      @(posedge clk);
      rst_n <= 1'b1;
      step_start <= core_reset_access;
      @(posedge clk);
      step_start <= 1'b0;
      wait_ring_cycles(4);
      resets_active--;
      reset_events++;
      ticket = host_post(HOST_RECOVER_CORE, '0, '0);
      host_wait(ticket);
      core_reset_request = 1'b0;
      core_resets_done++;
    end
  end

  // ring_rst_n low for exactly the minimum length. With probe set, a write starts in the first cycle after
  // the reset ends (its header and address are dropped, its data word goes through alone) and a proper
  // write follows at the earliest slot, which must be accepted.
  initial begin : ring_reset_service
    int          ticket;
    logic [15:0] probe_value;
    logic [15:0] header_out;
    logic [15:0] data_out;
    bit          header_back;
    bit          data_back;
    forever begin
      wait (ring_reset_request);
      resets_active++;
      ring_rst_n <= 1'b0;
      accepted_at_reset = accepted_count;
      if (ring_reset_probe) begin
        ring_reserved = 1'b1;
      end
      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
      ring_rst_n <= 1'b1;
      if (ring_reset_probe) begin
        if (ring_busy) begin
          fail("ring still busy at the end of a ring reset");
        end
        ring_busy = 1'b1;
        probe_value = 16'h8000 | 16'((int'(converter_shadow) + 1) % nodes);
        ring_in_strobe <= 1'b1;
        ring_in_data <= random_header(1'b0);
        @(posedge ring_clk);
        ring_in_data <= ADDR_CONVERTER;
        @(posedge ring_clk);
        ring_in_data <= probe_value;
        @(posedge ring_clk);
        ring_in_strobe <= 1'b0;
        ring_in_data <= 16'(random32());
        cfg_outstanding++;
        ring_packet(random_header(1'b0), ADDR_CONVERTER, converter_shadow, 1'b0, header_back, header_out, data_back,
                    data_out);
        cfg_outstanding--;
        if (!(header_back && header_out[15] && header_out[14])) begin
          fail($sformatf("write at the first slot after ring_rst_n was not accepted (header %04h back %b)",
                         header_out, header_back));
        end else begin
          accepted_count++;
          last_accept_time = $realtime;
          log_add(ADDR_CONVERTER, converter_shadow);
        end
        ring_busy = 1'b0;
        ring_reserved = 1'b0;
      end
      wait_ring_cycles(2);
      if (cfg_quiet_time < $realtime + 3.0 * RING_PERIOD_NS + 14.0 * clk_period_ns) begin
        cfg_quiet_time = $realtime + 3.0 * RING_PERIOD_NS + 14.0 * clk_period_ns;
      end
      resets_active--;
      reset_events++;
      ticket = host_post(HOST_RECOVER_RING, '0, '0);
      host_wait(ticket);
      ring_reset_request = 1'b0;
      ring_resets_done++;
    end
  end

  // called at a clk edge
  task automatic core_reset_pulse(bit access);
    int done;
    done = core_resets_done;
    core_reset_access = access;
    core_reset_request = 1'b1;
    while (core_resets_done == done) begin
      @(posedge clk);
    end
  endtask

  // called at a ring_clk edge
  task automatic ring_reset_pulse(bit probe);
    int done;
    done = ring_resets_done;
    ring_reset_probe = probe;
    ring_reset_request = 1'b1;
    while (ring_resets_done == done) begin
      @(posedge ring_clk);
    end
  endtask

  // both resets at their minimum lengths, the ring one starting ring_delay clk cycles later
  task automatic both_reset_pulse(bit access, int ring_delay);
    int core_done;
    int ring_done;
    core_done = core_resets_done;
    ring_done = ring_resets_done;
    @(posedge clk);
    core_reset_access = access;
    core_reset_request = 1'b1;
    repeat (ring_delay) @(posedge clk);
    @(posedge ring_clk);
    ring_reset_probe = 1'b0;
    ring_reset_request = 1'b1;
    while (core_resets_done == core_done || ring_resets_done == ring_done) begin
      @(posedge clk);
    end
  endtask

  // Both domains at their minimum lengths, then the host starts from reset values.
  task automatic full_reset(bit ring_too);
    barrier();
    settle();
    control_shadow = '0;
    converter_shadow = '0;
    for (int branch = 0; branch < 16; branch++) begin
      branch_shadow[branch] = 8'hFF;
    end
    if (ring_too) begin
      both_reset_pulse(1'b0, random_range(0, 8));
    end else begin
      @(posedge clk);
      core_reset_pulse(1'b0);
    end
    merged_expected = 1'b0;
    settle();
  endtask

  // STEPS
  function automatic logic [127:0] case_beat(int pointer, int beat);
    return {case_memory[pointer + 4 * beat + 3], case_memory[pointer + 4 * beat + 2],
            case_memory[pointer + 4 * beat + 1], case_memory[pointer + 4 * beat]};
  endfunction

  // sources at pointer, first expected set at pointer + 12N, second after that
  function automatic void queue_case_step(int pointer, int mode);
    for (int beat = 0; beat < step_words; beat++) begin
      source_queue.push_back(case_beat(pointer, beat));
    end
    for (int beat = 0; beat < step_words; beat++) begin
      expect_a.push_back(case_beat(pointer + 4 * step_words, beat));
      expect_b.push_back(case_beat(pointer + (mode == MODE_EITHER ? 8 : 4) * step_words, beat));
      expect_mode.push_back(mode);
    end
  endfunction

  function automatic void queue_random_step();
    logic [127:0] word;
    for (int beat = 0; beat < step_words; beat++) begin
      word = random128() & {8{16'h3FFF}};
      source_queue.push_back(word);
      expect_a.push_back('0);
      expect_b.push_back('0);
      expect_mode.push_back(MODE_DISCARD);
    end
  endfunction

  task automatic pulse_step_start();
    @(posedge clk);
    step_start <= 1'b1;
    @(posedge clk);
    step_start <= 1'b0;
    @(posedge clk);
  endtask

  // every issued step has run and its voltages are back
  task automatic barrier();
    while (request_cycles.size() != 0 || step_start || !sequencer_idle() || expect_a.size() != 0
           || source_queue.size() != 0 || volt_left != 0 || source_count != 0) begin
      @(posedge clk);
    end
  endtask

  int step_hook = HOOK_NONE;
  int pre_issued_pointer = -1;
  int pre_issued_starts = 0;
  bit stall_run = 1'b0;
  bit elide_coefficients = 1'b0;
  bit start_in_ring_reset = 1'b0;
  int case_steps = 0;

  task automatic issue_step(int pointer, int mode);
    int starts;
    int delay;

    // one request at a time, and no write of the host still unsettled
    while (request_cycles.size() != 0 || step_start) begin
      @(posedge clk);
    end
    if (log_address.size() != 0 || cfg_outstanding != 0 || host_served != host_posted) begin
      settle();
    end

    if (stall_run) begin
      source_stall_percent = random_range(0, 3) * 25;
      source_stall_burst = 1 << random_range(0, 5);
      volt_stall_percent = random_range(0, 3) * 25;
      volt_stall_burst = 1 << random_range(0, 5);
    end
    queue_case_step(pointer, mode);
    if (stall_run) begin
      delay = random_range(0, step_length + 40);
      wait_clk_cycles(delay);
    end else if (sequencer_idle()) begin
      while (source_queue.size() != 0 || source_count != step_words || volt_left != 0) begin
        @(posedge clk);
      end
    end
    starts = start_count;
    if (start_in_ring_reset) begin
      ring_reset_start();
      start_in_ring_reset = 1'b0;
    end else begin
      pulse_step_start();
    end
    case_steps++;

    if (step_hook != HOOK_NONE) begin
      while (start_count == starts) begin
        @(posedge clk);
      end
      case (step_hook)
        HOOK_BUSY_READ: busy_read_hook();
        HOOK_RING_RESET: ring_reset_hook();
        HOOK_OVERFLOW: overflow_hook();
        default: ;
      endcase
      step_hook = HOOK_NONE;
    end
  endtask

  // REGISTER CHECKS
  task automatic read_check(logic [15:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: read of %04h gives %04h, expected %04h", what, address, value, expected));
    end
  endtask

  task automatic read_status(output logic [15:0] value);
    ring_read(ADDR_STATUS, value);
    if (value[15:4] != 12'h000) begin
      fail($sformatf("STATUS unused bits read as %04h", value));
    end
  endtask

  // Reads come from a mirror up to 6 ring_clk cycles old.
  task automatic quiet_for_reads();
    settle();
    wait_ring_cycles(8);
  endtask

  // STEP HOOKS
  // STATUS.BUSY must read 1 when the mirror can only hold a copy taken inside the step.
  task automatic busy_read_hook();
    logic [15:0] value;
    if ($realtime > step_begin_time + 10.0) begin
      $display("note: BUSY read skipped, step start seen late");
      return;
    end
    while ($realtime < step_begin_time + 20.0) begin
      @(posedge ring_clk);
    end
    read_status(value);
    if (real'(step_length) * clk_period_ns > 50.0 && value[3] !== 1'b1) begin
      fail($sformatf("STATUS read during a step gives %04h, BUSY expected", value));
    end
  endtask

  // junk and then the intended value into random coefficient halves; a stale replay of the junk shows in the steps
  task automatic coefficient_pairs(int pairs);
    logic [15:0] kept;
    bit shared;
    int tile;
    int half;
    for (int pair = 0; pair < pairs; pair++) begin
      tile = random_range(0, HARMONICS - 1);
      half = random_range(0, coef_halves - 1);
      if (coef_known[tile][half]) begin
        kept = coef_shadow[tile][half];
        shared = 1'b1;
        for (int other = 0; other < HARMONICS; other++) begin
          shared = shared && coef_known[other][half] && coef_shadow[other][half] == kept;
        end
        if (shared && random_range(0, 2) == 0) begin
          tile = 15;
        end
        ring_write(ADDR_COEF + 16'(256 * tile + half), kept ^ 16'(random_range(1, 65535)));
        ring_write(ADDR_COEF + 16'(256 * tile + half), kept);
      end
    end
  endtask

  // ring reset at a random time of the step and its streaming, with writes waiting in the crossing
  task automatic ring_reset_hook();
    int delay;
    delay = random_range(0, step_length + step_words + 20);
    fork
      coefficient_pairs(2);
      begin
        wait_clk_cycles(delay);
        @(posedge ring_clk);
        ring_reset_pulse(1'b0);
      end
    join
    settle();
  endtask

  // step_start while a ring reset surely clears the crossing, with the source buffer full and the voltage
  // buffer empty. The step may start only after the clk side has left the reset.
  task automatic ring_reset_start();
    int delay;
    bit missed;
    delay = random_range(0, 16);
    missed = 1'b0;
    @(posedge ring_clk);
    fork
      ring_reset_pulse(1'b0);
      begin
        while (!ring_reset_clears()) begin
          @(posedge clk);
        end
        wait_clk_cycles(delay);
        pulse_step_start();
        missed = !ring_reset_clears();
      end
    join
    $display("ring reset start: step_start %0d cycles into the cleared crossing", delay);
    if (missed) begin
      fail("step_start of the ring reset probe did not fall while the crossing was cleared");
    end
  endtask

  // More writes than the crossing holds arrive while a step runs on a slowed clk.
  task automatic overflow_hook();
    logic [15:0] value;
    logic [15:0] saved_converter;
    logic [7:0]  saved_branch [0:15];
    logic [15:0] kept;
    int refusals;
    int register;
    int tile;
    int half;

    saved_converter = converter_shadow;
    for (int branch = 0; branch < 16; branch++) begin
      saved_branch[branch] = branch_shadow[branch];
    end
    clk_period_ns = SLOW_CLK_PERIOD_NS;
    refusals = refused_count;
    flood_accept_base = accepted_count;
    refused_full_first = -1;
    flood_active = 1'b1;
    for (int write = 0; write < 8; write++) begin
      tile = random_range(0, HARMONICS - 1);
      half = random_range(0, coef_halves - 1);
      kept = coef_shadow[tile][half];
      ring_write(ADDR_COEF + 16'(256 * tile + half), kept ^ 16'h5A5A);
      ring_write(ADDR_COEF + 16'(256 * tile + half), kept);
      register = write % (nodes + 1);
      if (register == nodes) begin
        ring_write(ADDR_CONVERTER, 16'((int'(converter_shadow) + 1 + write) % nodes));
      end else begin
        ring_write(ADDR_BRANCH + 16'(register), 16'(random_range(0, 255)));
      end
    end
    flood_active = 1'b0;
    refusals = refused_count - refusals;
    $display("overflow: %0d writes, %0d accepted before the first refusal, %0d refusals",
             accepted_count - flood_accept_base, refused_full_first, refusals);
    if (refusals == 0) begin
      fail("no write was refused while the crossing was full");
    end
    if (refused_full_first != CROSSING_DEPTH) begin
      fail($sformatf("%0d writes accepted into an empty crossing during a step before the first refusal, expected %0d",
                     refused_full_first, CROSSING_DEPTH));
    end
    settle();
    clk_period_ns = period_ns;
    wait_clk_cycles(4);

    // sticky bit, then its clear
    quiet_for_reads();
    read_status(value);
    if (value[1] !== 1'b1) begin
      fail($sformatf("STATUS %04h after refused writes, OVERFLOW expected", value));
    end
    ring_write(ADDR_STATUS, STATUS_OVERFLOW);
    quiet_for_reads();
    read_status(value);
    if (value[1] !== 1'b0) begin
      fail($sformatf("STATUS %04h after its W1C, OVERFLOW still set", value));
    end

    // no accepted write lost
    read_check(ADDR_CONVERTER, converter_shadow, "overflow");
    for (int branch = 0; branch < nodes; branch++) begin
      read_check(ADDR_BRANCH + 16'(branch), {8'h00, branch_shadow[branch]}, "overflow");
    end
    ring_write(ADDR_CONVERTER, saved_converter);
    for (int branch = 0; branch < nodes; branch++) begin
      ring_write(ADDR_BRANCH + 16'(branch), {8'h00, saved_branch[branch]});
    end
    settle();
  endtask

  // HOLD PROBE
  // After HOLD is applied the next step is requested with a full source buffer; it must wait, and a
  // second request merges with it.
  function automatic int record_size(int pointer);
    int opcode;
    int count;
    opcode = int'(case_memory[pointer][31:24]);
    count = int'(case_memory[pointer][23:0]);
    case (opcode)
      OP_CFG: return 1 + count;
      OP_READ: return 1 + count;
      OP_STEP: return 1 + 24 * nodes;
      OP_STEP2: return 1 + 36 * nodes;
      OP_STATUS, OP_SATURATION: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic int next_step_record(int pointer);
    int opcode;
    while (pointer < case_length) begin
      opcode = int'(case_memory[pointer][31:24]);
      if (opcode == OP_STEP) begin
        return pointer;
      end
      if (opcode != OP_CFG && opcode != OP_READ && opcode != OP_STATUS && opcode != OP_SATURATION) begin
        return -1;
      end
      pointer += record_size(pointer);
    end
    return -1;
  endfunction

  task automatic hold_probe(int next_pointer);
    int step_pointer;
    logic [15:0] value;
    step_pointer = next_step_record(next_pointer);
    if (step_pointer < 0 || pre_issued_pointer >= 0) begin
      return;
    end
    settle();
    while (request_cycles.size() != 0 || step_start) begin
      @(posedge clk);
    end
    queue_case_step(step_pointer + 1, MODE_EXACT);
    while (source_queue.size() != 0 || source_count != step_words) begin
      @(posedge clk);
    end
    pre_issued_pointer = step_pointer;
    pre_issued_starts = start_count;
    pulse_step_start();
    wait_clk_cycles(150);
    if (start_count != pre_issued_starts) begin
      fail("a step started while CONTROL.HOLD was set");
    end
    pulse_step_start();
    wait_ring_cycles(8);
    read_status(value);
    if (value[2] !== 1'b1 || value[3] !== 1'b0) begin
      fail($sformatf("STATUS %04h after a merged step_start under HOLD, START_MERGED and not BUSY expected", value));
    end
    ring_write(ADDR_STATUS, STATUS_START_MERGED);
    quiet_for_reads();
    read_status(value);
    if (value[2] !== 1'b0) begin
      fail($sformatf("STATUS %04h after W1C of START_MERGED", value));
    end
    merged_expected = 1'b0;
    if (start_count != pre_issued_starts) begin
      fail("a step started while CONTROL.HOLD was set");
    end
  endtask

  // RING PROTOCOL CHECKS
  task automatic ring_protocol_checks();
    int ticket;
    quiet_for_reads();
    ticket = host_post(HOST_PROTOCOL, '0, '0);
    host_wait(ticket);
    quiet_for_reads();
    read_check(ADDR_CONVERTER, converter_shadow, "packet for another node or a burst that is no packet");
  endtask

  // CORE RESET CAMPAIGN
  // Reset in mid-traffic, with an access in the first cycle after it, then once in each cycle of a
  // write's crossing, then the reset the case asks for from its own state. Each crossing reset starts
  // with a random number of coefficient writes, so the pointers stand at a different place each time.
  task automatic rewrite_target(int iteration, output logic [15:0] address, output logic [15:0] value);
    int branch;
    if (iteration % 2 == 0) begin
      address = ADDR_CONVERTER;
      value = 16'((int'(converter_shadow) + random_range(1, nodes - 1)) % nodes);
    end else begin
      branch = random_range(0, nodes - 1);
      address = ADDR_BRANCH + 16'(branch);
      value = {8'h00, branch_shadow[branch] ^ 8'(random_range(1, 255))};
    end
  endtask

  task automatic crossing_resets(bit core, bit ring, int first_offset, int last_offset);
    logic [15:0] address;
    logic [15:0] value;
    logic [15:0] expected;
    real data_time;
    int  ring_offset;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      coefficient_pairs(random_range(0, 5));
      settle();
      rewrite_target(offset - first_offset, address, value);
      @(posedge ring_clk);
      data_time = $realtime + 4.0 * RING_PERIOD_NS;
      ring_offset = core ? random_range(-3, 2) : offset;
      fork
        ring_write(address, value);
        if (core) begin
          while ($realtime < data_time + real'(offset) * clk_period_ns - 0.001) begin
            @(posedge clk);
          end
          core_reset_pulse(1'b0);
        end
        if (ring) begin
          while ($realtime < data_time + real'(ring_offset) * RING_PERIOD_NS - 0.001) begin
            @(posedge ring_clk);
          end
          ring_reset_pulse(1'b0);
        end
      join
      quiet_for_reads();
      if (address == ADDR_CONVERTER) begin
        expected = converter_shadow;
      end else begin
        expected = {8'h00, branch_shadow[address - ADDR_BRANCH]};
      end
      read_check(address, expected, $sformatf("%s reset %0d %s cycles after the write's data word", core ? "core" : "ring",
                                              offset, core ? "clk" : "ring_clk"));
    end
  endtask

  task automatic core_campaign(bit ring_too);
    logic [15:0] case_control;
    logic [15:0] value;
    int delay;

    barrier();
    settle();
    case_control = control_shadow;
    if (control_shadow != 16'h0000) begin
      ring_write(ADDR_CONTROL, 16'h0000);
      settle();
    end

    // mid-traffic, from a random state chosen by the seed
    volt_stall_percent = 30;
    volt_stall_burst = 8;
    queue_random_step();
    pulse_step_start();
    while (!sequencer_busy) begin
      @(posedge clk);
    end
    delay = random_range(0, step_length + 3 * step_words + 20);
    $display("reset campaign: reset %0d cycles after a step start", delay);
    fork
      coefficient_pairs(3);
      begin
        wait_clk_cycles(delay);
        if (ring_too) begin
          both_reset_pulse(1'b1, random_range(0, 24));
        end else begin
          @(posedge clk);
          core_reset_pulse(1'b1);
        end
      end
    join
    barrier();
    settle();
    volt_stall_percent = 0;

    // each cycle of one write's crossing
    crossing_resets(1'b1, ring_too, -4, 16);

    // the case's own reset, with its state restored
    for (int branch = 0; branch < 16; branch++) begin
      branch_shadow[branch] = 8'hFF;
    end
    converter_shadow = '0;
    if (case_control != 16'h0000) begin
      ring_write(ADDR_CONTROL, case_control);
    end
    settle();
    control_shadow = '0;
    wait_clk_cycles(random_range(0, 40));
    if (ring_too) begin
      both_reset_pulse(1'b0, random_range(0, 24));
    end else begin
      @(posedge clk);
      core_reset_pulse(1'b0);
    end
    settle();

    // a read and then a write whose header arrives while the ring side surely sees rst_n
    refused_during_reset(HOST_READ_ONCE);
    refused_during_reset(HOST_WRITE_ONCE);
    quiet_for_reads();
    read_check(ADDR_CONVERTER, converter_shadow, "write refused during rst_n");
    read_status(value);
    if (value[1] !== 1'b0) begin
      fail($sformatf("STATUS %04h after the reset campaign, OVERFLOW set by refusals for reset", value));
    end
  endtask

  // The ring side sees rst_n from at most 2 clk and 3 ring_clk cycles after it falls until at least
  // 2 clk and 2 ring_clk cycles after it rises, so a header that reaches the node 20 to 30 ns after
  // rst_n falls must be refused.
  task automatic refused_during_reset(int kind);
    int ticket;
    real fall_time;
    @(posedge clk);
    fall_time = $realtime;
    fork
      core_reset_pulse(1'b0);
      begin
        while ($realtime < fall_time + 15.0) begin
          @(posedge ring_clk);
        end
        ticket = host_post(kind, ADDR_CONVERTER, 16'((int'(converter_shadow) + 1) % nodes));
        host_wait(ticket);
        if (host_accepted[ticket % 256]) begin
          fail($sformatf("%s accepted while the ring side sees rst_n", kind == HOST_READ_ONCE ? "read" : "write"));
        end
      end
    join
    settle();
  endtask

  // RING RESET CAMPAIGN
  task automatic ring_campaign(bit full);
    logic [15:0] value;
    logic [15:0] saved_converter;
    logic [7:0]  saved_branch [0:15];
    barrier();
    settle();
    if (full) begin
      saved_converter = converter_shadow;
      for (int branch = 0; branch < 16; branch++) begin
        saved_branch[branch] = branch_shadow[branch];
      end
      crossing_resets(1'b0, 1'b1, -3, 4);

      // the case's topology back
      if (converter_shadow != saved_converter) begin
        ring_write(ADDR_CONVERTER, saved_converter);
      end
      for (int branch = 0; branch < nodes; branch++) begin
        if (branch_shadow[branch] != saved_branch[branch]) begin
          ring_write(ADDR_BRANCH + 16'(branch), {8'h00, saved_branch[branch]});
        end
      end
      settle();
    end
    @(posedge ring_clk);
    ring_reset_pulse(1'b1);
    quiet_for_reads();
    read_check(ADDR_CONVERTER, converter_shadow, "write whose header came in the first cycle after ring_rst_n");
    read_status(value);
    if (value[1] !== 1'b0) begin
      fail($sformatf("STATUS %04h after ring resets, OVERFLOW set by refusals for reset", value));
    end
    if (full) begin
      step_hook = HOOK_RING_RESET;
      start_in_ring_reset = 1'b1;
    end
  endtask

  // Ring resets with the crossing pointers at many positions, each after every write was applied.
  task automatic replay_campaign();
    logic [15:0] branch_value;
    barrier();
    settle();
    for (int round = 0; round < 16; round++) begin
      coefficient_pairs(round % 5);
      ring_write(ADDR_BRANCH + 16'd1, {8'h00, branch_shadow[1]});
      settle();
      wait_clk_cycles(random_range(0, 20));
      @(posedge ring_clk);
      ring_reset_pulse(round == 0);
      quiet_for_reads();
      read_check(ADDR_BRANCH + 16'd1, {8'h00, branch_shadow[1]}, "ring reset with applied writes in the crossing");
    end
  endtask

  // CASE INTERPRETER
  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    for (int index = 0; index < 4; index++) begin
      case_memory[index] = '0;
    end
    $readmemh(path, case_memory);
    if (case_memory[0][31:16] != 16'h5D50) begin
      fail($sformatf("%s: no case file, or a bad magic word %08h", path, case_memory[0]));
      finish_run();
    end
    case_nodes = int'(case_memory[0][15:0]);
    case_length = int'(case_memory[1]);
    if (case_nodes != nodes) begin
      fail($sformatf("%s holds N = %0d, the NODES register reads %0d", path, case_nodes, nodes));
      finish_run();
    end
    $display("case %s: %0d words", name, case_length);
  endtask

  task automatic do_cfg(int pointer, int count, int next_pointer);
    logic [15:0] address;
    logic [15:0] data;
    int first;
    int last;
    int half;
    if (pre_issued_pointer >= 0 && start_count == pre_issued_starts) begin
      while (!sequencer_idle()) begin
        @(posedge clk);
      end
    end else begin
      barrier();
    end

    // A full coefficient load runs with a slower clk, because the ring sets its pace and the idle clk
    // cycles only cost simulation time. Everything else runs at the requested period. The power run
    // keeps the signed-off period throughout (+load_period_ns).
    if (count > LOAD_WRITES) begin
      clk_period_ns = load_period_ns;
    end

    // A repeated case sends its register writes and then only the coefficient halves that its record
    // would leave different from what the stores hold.
    if (elide_coefficients) begin
      for (int tile = 0; tile < HARMONICS; tile++) begin
        for (int index = 0; index < coef_halves; index++) begin
          coef_target[tile][index] = coef_shadow[tile][index];
          target_known[tile][index] = coef_known[tile][index];
        end
      end
    end
    for (int index = 0; index < count; index++) begin
      address = case_memory[pointer + index][31:16];
      data = case_memory[pointer + index][15:0];
      if (elide_coefficients && coefficient_address(address, first, last, half)) begin
        for (int tile = first; tile <= last; tile++) begin
          coef_target[tile][half] = data;
          target_known[tile][half] = 1'b1;
        end
        continue;
      end
      ring_write(address, data);
      if (test_name == "config" && address == ADDR_CONTROL && data[0]) begin
        hold_probe(next_pointer);
      end
    end
    if (elide_coefficients) begin
      for (int tile = 0; tile < HARMONICS; tile++) begin
        for (int index = 0; index < coef_halves; index++) begin
          if (target_known[tile][index]
              && (!coef_known[tile][index] || coef_shadow[tile][index] != coef_target[tile][index])) begin
            ring_write(ADDR_COEF + 16'(256 * tile + index), coef_target[tile][index]);
          end
        end
      end
    end
    settle();
    clk_period_ns = period_ns;
    wait_clk_cycles(2);
    if (count > LOAD_WRITES) begin
      load_end_ns = $realtime;
    end
  endtask

  task automatic do_read(int pointer, int count);
    barrier_unless_held();
    quiet_for_reads();
    for (int index = 0; index < count; index++) begin
      read_check(case_memory[pointer + index][31:16], case_memory[pointer + index][15:0], "READ record");
    end
  endtask

  task automatic barrier_unless_held();
    if (pre_issued_pointer >= 0 && start_count == pre_issued_starts) begin
      while (!sequencer_idle()) begin
        @(posedge clk);
      end
    end else begin
      barrier();
    end
  endtask

  task automatic do_status(logic [31:0] expected);
    logic [15:0] value;
    barrier_unless_held();
    quiet_for_reads();
    read_status(value);
    if (value[2:0] !== expected[2:0]) begin
      fail($sformatf("STATUS reads %04h, expected bits [2:0] %0d", value, expected[2:0]));
    end
    if (value[3] !== 1'b0) begin
      fail($sformatf("STATUS reads %04h between steps, BUSY set", value));
    end
  endtask

  // The raced write's data word reaches the node at data_time, and step_start is high in the clk cycle
  // `offset` cycles after the one in which that happens. A step requested before then must use the old
  // coefficients. The write may enter the crossing up to one ring_clk cycle after its data word (the
  // node can tell a packet from a longer burst only when the strobe falls), and the clk side sees it
  // within three cycles, so a step requested 10 cycles after data_time must use the new ones.
  task automatic do_race(int cfg_pointer, int count, int step_pointer, int offset);
    logic [15:0] address;
    logic [15:0] data;
    real data_time;
    barrier();
    settle();
    if (count != 1) begin
      fail("the raced configuration record must hold exactly one write");
      return;
    end
    address = case_memory[cfg_pointer][31:16];
    data = case_memory[cfg_pointer][15:0];
    queue_case_step(step_pointer + 1, MODE_EITHER);
    while (source_queue.size() != 0 || source_count != step_words) begin
      @(posedge clk);
    end
    race_outcome = 0;
    @(posedge ring_clk);
    data_time = $realtime + 4.0 * RING_PERIOD_NS;
    fork
      ring_write(address, data);
      begin
        while ($realtime < data_time + real'(offset) * clk_period_ns - 0.001) begin
          @(posedge clk);
        end
        step_start <= 1'b1;
        @(posedge clk);
        step_start <= 1'b0;
        @(posedge clk);
      end
    join
    barrier();
    settle();
    if (last_data_edge_time > data_time + 0.001 || last_data_edge_time < data_time - 0.001) begin
      $display("race offset %0d: write was not accepted at the first try, offset not checked", offset);
    end else begin
      $display("race offset %0d: %s coefficients", offset, race_outcome == 1 ? "old" : race_outcome == 2 ? "new" : "mixed");
      if (offset <= -1 && race_outcome != 1) begin
        fail($sformatf("step requested %0d cycles before the raced write reached the node used the new coefficients",
                       -offset));
      end
      if (offset >= 10 && race_outcome != 2) begin
        fail($sformatf("step requested %0d cycles after the raced write reached the node used the old coefficients",
                       offset));
      end
    end
  endtask

  // QUEUED WRITES
  // A group of writes, with a W1C of START_MERGED put among them, is sent while a step runs, and the next
  // step is requested at once. The group waits in the crossing until step_done and is then popped one write a
  // cycle, each applied in the cycle after its pop, so the next step must start exactly in the cycle after the
  // last one is applied. Its voltages show the whole group. A second step_start is merged near the cycle in
  // which the W1C is applied, and where the two meet the set wins. Reads mixed into the writes see the old
  // values while the group waits.
  localparam real QUEUE_STEP_NS = 320.0;  // a step long enough for eight packets on the ring

  int          queue_transitions = 0;
  bit          queue_merged = 1'b0;  // START_MERGED expected after the last group
  logic [15:0] queue_register = '0;  // topology register of the last group, 0 for none
  int          queued_pointer = -1;  // step issued during the one before it

  function automatic logic [15:0] register_shadow(logic [15:0] address);
    if (address == ADDR_CONVERTER) begin
      return converter_shadow;
    end
    return {8'h00, branch_shadow[address - ADDR_BRANCH]};
  endfunction

  function automatic bit topology_register(logic [15:0] address);
    return address == ADDR_CONVERTER || (address >= ADDR_BRANCH && address < ADDR_BRANCH + 16'(nodes));
  endfunction

  // STATUS read during a step, once the mirror can only hold a copy taken inside it
  task automatic check_status_in_step(int ticket, bit merged, string what);
    logic [15:0] value;
    host_wait(ticket);
    value = host_values[ticket % 256];
    if (value[2:0] !== {merged, 2'b00} || (sequencer_busy && value[3] !== 1'b1)) begin
      fail($sformatf("%s: STATUS reads %04h during a step, expected START_MERGED %b and BUSY", what, value, merged));
    end
  endtask

  task automatic check_register_read(int ticket, logic [15:0] address, logic [15:0] expected, string what);
    host_wait(ticket);
    if (host_values[ticket % 256] !== expected) begin
      fail($sformatf("%s: read of %04h gives %04h, expected %04h", what, address, host_values[ticket % 256], expected));
    end
  endtask

  task automatic queue_transition(int cfg_pointer, int count, int step_pointer);
    int          offsets [6] = '{0, -1, 1, 0, -2, 0};
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] register;
    logic [15:0] old_value;
    logic [15:0] check_value;
    int          status_ticket;
    int          check_ticket;
    int          old_ticket;
    int          held_ticket;
    int          last_write;
    int          position;
    int          writes;
    int          starts;
    longint      done_cycle;
    longint      apply_cycle;
    longint      merge_cycle;
    longint      release_cycle;

    while (!sequencer_busy) begin
      @(posedge clk);
    end
    starts = start_count;
    if (queue_transitions == 0) begin
      clk_period_ns = QUEUE_STEP_NS / real'(step_length);
    end
    done_cycle = step_end;
    writes = count + 1;
    position = random_range(0, count);
    apply_cycle = done_cycle + 2 + position;
    release_cycle = done_cycle + writes + 2;
    merge_cycle = apply_cycle + offsets[queue_transitions % 6];
    if (merge_cycle > release_cycle) begin
      merge_cycle = release_cycle;
    end
    queue_case_step(step_pointer + 1, MODE_EXACT);
    $display("queued group %0d: %0d writes, W1C at %0d, start_merged %0d cycles from it", queue_transitions, writes,
             position, merge_cycle - apply_cycle);

    fork
      begin
        pulse_step_start();
        while (cycle < merge_cycle - 1) begin
          @(posedge clk);
        end
        if (cycle != merge_cycle - 1) begin
          fail($sformatf("queued group: the second step_start missed cycle %0d", merge_cycle - 1));
        end
        step_start <= 1'b1;
        @(posedge clk);
        step_start <= 1'b0;
      end

      begin
        while ($realtime < step_begin_time + 7.0 * RING_PERIOD_NS) begin
          @(posedge ring_clk);
        end
        status_ticket = host_post(HOST_READ, ADDR_STATUS, '0);
        check_ticket = -1;
        check_value = '0;
        if (queue_register != 16'h0000) begin
          check_value = register_shadow(queue_register);
          check_ticket = host_post(HOST_READ, queue_register, '0);
        end

        register = case_memory[cfg_pointer][31:16];
        if (!topology_register(register)) begin
          register = '0;
        end
        old_value = register != 16'h0000 ? register_shadow(register) : '0;
        last_write = -1;
        for (int index = 0; index < writes; index++) begin
          if (index == position) begin
            address = ADDR_STATUS;
            data = STATUS_START_MERGED;
          end else begin
            address = case_memory[cfg_pointer + index - int'(index > position)][31:16];
            data = case_memory[cfg_pointer + index - int'(index > position)][15:0];
          end
          note_intent(address, data);
          last_write = host_post(HOST_WRITE, address, data);
        end
        old_ticket = register != 16'h0000 ? host_post(HOST_READ, register, '0) : -1;
        held_ticket = queue_merged ? host_post(HOST_READ, ADDR_STATUS, '0) : -1;

        check_status_in_step(status_ticket, queue_merged, "queued group, START_MERGED of the group before");
        if (check_ticket >= 0) begin
          check_register_read(check_ticket, queue_register, check_value, "queued group, register of the group before");
        end

        // The last write's pointer moves a ring_clk cycle after the packet ends and takes at most three clk edges
        // to reach the clk side.
        host_wait(last_write);
        @(posedge ring_clk);
        wait_clk_cycles(4);
        if (!sequencer_busy || cycle + 2 > done_cycle) begin
          fail("queued group reached the clk side too late in the step to check its start");
        end
        queue_writes = writes;
        queue_armed = 1'b1;

        if (old_ticket >= 0) begin
          host_wait(old_ticket);
          if (cycle > done_cycle + 2) begin
            fail("queued group: the read behind the writes came too late in the step");
          end
          check_register_read(old_ticket, register, old_value, "read behind queued writes");
        end
        if (held_ticket >= 0) begin
          host_wait(held_ticket);
          if (cycle > done_cycle + 2) begin
            fail("queued group: the STATUS read behind the writes came too late in the step");
          end
          check_status_in_step(held_ticket, 1'b1, "read behind a queued W1C of START_MERGED");
        end
      end
    join

    while (start_count == starts) begin
      @(posedge clk);
    end
    merged_expected = 1'b0;
    queue_merged = merge_cycle >= apply_cycle;
    queue_register = register;
    queue_transitions++;
    queued_pointer = step_pointer;
    case_steps++;
  endtask

  // after the last queued group has started its step
  task automatic queue_finish();
    int status_ticket;
    while ($realtime < step_begin_time + 7.0 * RING_PERIOD_NS) begin
      @(posedge ring_clk);
    end
    status_ticket = host_post(HOST_READ, ADDR_STATUS, '0);
    check_status_in_step(status_ticket, queue_merged, "last queued group");
    if (queue_register != 16'h0000) begin
      read_check(queue_register, register_shadow(queue_register), "last queued group");
    end
    barrier();
    clk_period_ns = period_ns;
    ring_write(ADDR_STATUS, STATUS_START_MERGED);
    settle();
    queue_transitions = 0;
    queue_merged = 1'b0;
    queue_register = '0;
    mirror_freshness();
  endtask

  // MIRROR AGE
  // Writes and reads of one BRANCH register alternate back to back between steps. A write is applied about
  // 10 ns after its data word and a read returns the mirror at most 6 ring_clk cycles old, so each read
  // returns the write just before it or the one before that, whole, and never an older value than a
  // read before it.
  task automatic mirror_freshness();
    localparam int PAIRS = 8;
    logic [15:0] address;
    logic [7:0]  values [0:PAIRS];
    int          read_tickets [PAIRS];
    logic [15:0] value;
    int          newest;
    int          seen;

    address = ADDR_BRANCH + 16'(random_range(0, nodes - 1));
    values[0] = branch_shadow[address - ADDR_BRANCH];
    for (int index = 1; index < PAIRS; index++) begin
      bit fresh;
      do begin
        values[index] = 8'(random32());
        fresh = values[index][3:0] != values[index - 1][3:0] && values[index][7:4] != values[index - 1][7:4];
        if (index == PAIRS - 1) begin
          fresh = fresh && values[index][3:0] != values[0][3:0] && values[index][7:4] != values[0][7:4];
        end
        for (int other = 0; other < index; other++) begin
          fresh = fresh && values[index] != values[other];
        end
      end while (!fresh);
    end
    values[PAIRS] = values[0];

    for (int index = 0; index < PAIRS; index++) begin
      note_intent(address, {8'h00, values[index + 1]});
      void'(host_post(HOST_WRITE, address, {8'h00, values[index + 1]}));
      read_tickets[index] = host_post(HOST_READ, address, '0);
    end
    newest = 0;
    for (int index = 0; index < PAIRS; index++) begin
      host_wait(read_tickets[index]);
      value = host_values[read_tickets[index] % 256];
      if (value == {8'h00, values[index + 1]}) begin
        seen = index + 1;
      end else if (value == {8'h00, values[index]}) begin
        seen = index;
      end else begin
        seen = -1;
      end
      if (seen < 0) begin
        fail($sformatf("read %0d of %04h between writes gives %04h, expected %04h or %04h", index, address, value,
                       values[index], values[index + 1]));
      end else if (seen < newest) begin
        fail($sformatf("read %0d of %04h gives %04h, older than an earlier read", index, address, value));
      end else begin
        newest = seen;
      end
    end
    quiet_for_reads();
    read_check(address, {8'h00, values[PAIRS]}, "mirror after the last write");
  endtask

  // SATURATION PER HARMONIC
  // The saturation cases follow each step with a record: bits [11:0] give the harmonics that saturated in the
  // step and bits [27:16] those whose last saturation was the step's final write.
  localparam int FINAL_BIT_CYCLE = 1;  // the step's final write sets its bit at the end of step_done + 1
  localparam int FINAL_SAT_CYCLE = 2;  // and SAT a cycle later
  localparam int MIRROR_AGE_CYCLES = 6;

  bit          consume_clear = 1'b0;  // the step task applied the clear record after the saturation record
  int          sweep_count = 0;
  int          race_count = 0;
  int          hold_count = 0;
  int          age_count = 0;
  int          group_starts = 0;
  bit          hold_released = 1'b0;
  logic [11:0] group_masks [$];  // saturation of each step of the current HOLD group

  function automatic bit saturation_run();
    return test_name == "sat_clear" || test_name == "hold_sequence" || test_name == "mirror_age";
  endfunction

  task automatic saturation_check(string what);
    logic [15:0] value;
    logic [15:0] status;
    quiet_for_reads();
    ring_read(ADDR_SAT_HARMONIC, value);
    read_status(status);
    if (value !== {4'h0, harmonic_shadow} || status[0] !== sat_shadow) begin
      fail($sformatf("%s: SAT_HARMONIC %04h and STATUS %04h, expected %04h and SAT %b", what, value, status,
                     {4'h0, harmonic_shadow}, sat_shadow));
    end
  endtask

  task automatic saturation_record(logic [31:0] word);
    harmonic_shadow |= word[11:0];
    if (word[11:0] != 12'h000) begin
      sat_shadow = 1'b1;
    end
    if (test_name == "hold_sequence") begin
      group_masks.push_back(word[11:0]);
    end
    if (test_name == "sat_harmonic") begin
      barrier();
      saturation_check($sformatf("after step %0d, which saturates harmonics %03h", case_steps, word[11:0]));
    end
  endtask

  task automatic saturation_step(int step_pointer, logic [31:0] word, int next_record);
    logic [11:0] harmonics;
    logic [11:0] final_bits;
    harmonics = word[11:0];
    final_bits = word[27:16];
    if (test_name == "sat_clear" && final_bits != 12'h000 && final_bits != harmonics) begin
      clear_sweep_step(step_pointer, harmonics, final_bits);
    end else if (test_name == "sat_clear" && final_bits != 12'h000) begin
      status_race_step(step_pointer, harmonics);
    end else if (test_name == "hold_sequence" && final_bits != 12'h000) begin
      hold_sequence_step(step_pointer, harmonics);
    end else if (test_name == "mirror_age") begin
      age_step(step_pointer, harmonics, final_bits, next_record);
    end else begin
      if (group_masks.size() == 0) begin
        group_starts = start_count;
      end
      issue_step(step_pointer, MODE_EXACT);
      saturation_record(word);
    end
  endtask

  // A clear sent while the step runs goes behind `position` empty SAT_HARMONIC writes, so it is applied at the
  // end of cycle d + 2 + position, d being the cycle of step_done. The step's final write sets its bit at the
  // end of d + 1 and SAT at the end of d + 2. A bit clear in d + 1 would meet the bit's set, but no write is
  // applied before d + 2. A STATUS clear in d + 2 meets SAT's set, which wins, and then leaves every bit.
  task automatic clear_sweep_step(int step_pointer, logic [11:0] harmonics, logic [11:0] final_bits);
    bit          by_status;
    string       kind;
    int          position;
    int          ticket;
    longint      done_cycle;
    longint      apply_cycle;
    logic [11:0] expected;
    bit          expected_sat;
    logic [15:0] value;
    logic [15:0] status;

    by_status = sweep_count % 2 == 1;
    kind = "SAT_HARMONIC";
    if (by_status) begin
      kind = "STATUS";
    end
    position = sweep_count / 2;
    sweep_count++;
    clk_period_ns = QUEUE_STEP_NS / real'(step_length);
    issue_step(step_pointer, MODE_EXACT);
    while (!sequencer_busy) begin
      @(posedge clk);
    end
    done_cycle = step_end;
    for (int index = 0; index < position; index++) begin
      void'(host_post(HOST_WRITE, ADDR_SAT_HARMONIC, 16'h0000));
    end
    if (by_status) begin
      ticket = host_post(HOST_WRITE, ADDR_STATUS, STATUS_SAT);
    end else begin
      ticket = host_post(HOST_WRITE, ADDR_SAT_HARMONIC, {4'h0, harmonics});
    end
    host_wait(ticket);
    @(posedge ring_clk);
    wait_clk_cycles(4);
    if (!sequencer_busy || cycle + 2 > done_cycle) begin
      fail("sat_clear: the queued clear reached the clk side too late in the step");
    end
    barrier();
    settle();
    clk_period_ns = period_ns;

    apply_cycle = done_cycle + 2 + position;
    if (by_status && apply_cycle == done_cycle + FINAL_SAT_CYCLE) begin
      expected = harmonics;
      expected_sat = 1'b1;
    end else if (by_status) begin
      expected = apply_cycle <= done_cycle + FINAL_BIT_CYCLE ? final_bits : 12'h000;
      expected_sat = apply_cycle <= done_cycle + FINAL_SAT_CYCLE;
    end else begin
      expected = apply_cycle <= done_cycle + FINAL_BIT_CYCLE ? final_bits : 12'h000;
      expected_sat = 1'b1;
    end
    quiet_for_reads();
    ring_read(ADDR_SAT_HARMONIC, value);
    read_status(status);
    $display("sat_clear: %s clear applied in step_done + %0d: SAT_HARMONIC %04h, STATUS %04h", kind, 2 + position,
             value, status);
    if (value !== {4'h0, expected} || status[0] !== expected_sat) begin
      fail($sformatf("sat_clear: %s clear of %03h applied in step_done + %0d gives SAT_HARMONIC %04h and STATUS %04h, expected %04h and SAT %b",
                     kind, harmonics, 2 + position, value, status, {4'h0, expected}, expected_sat));
    end
    if (by_status && status[0] === 1'b1 && value[11:0] === 12'h000) begin
      fail($sformatf("sat_clear: STATUS clear in step_done + %0d leaves SAT set with no SAT_HARMONIC bit", 2 + position));
    end
    harmonic_shadow = expected;
    sat_shadow = expected_sat;
  endtask

  // One STATUS write clears SAT and SAT_HARMONIC, here racing the start of a step that saturates in its final
  // write, with another harmonic set before. Applied before the step, the step sets SAT and its bits again.
  // Held in the crossing, it is the only write and is applied at the end of cycle d + 2, where SAT's set wins
  // and every bit stays.
  task automatic status_race_step(int step_pointer, logic [11:0] harmonics);
    int          offsets [5] = '{-2, 2, 4, 6, 10};
    int          offset;
    int          ticket;
    real         data_time;
    logic [11:0] earlier;
    logic [15:0] value;
    logic [15:0] status;
    bit          before_step;
    bit          after_step;

    offset = offsets[race_count % 5];
    race_count++;
    barrier();
    settle();
    earlier = harmonic_shadow;
    queue_case_step(step_pointer, MODE_EXACT);
    while (source_queue.size() != 0 || source_count != step_words) begin
      @(posedge clk);
    end
    @(posedge ring_clk);
    data_time = $realtime + 4.0 * RING_PERIOD_NS;
    fork
      begin
        ticket = host_post(HOST_WRITE, ADDR_STATUS, STATUS_SAT);
        host_wait(ticket);
      end
      begin
        while ($realtime < data_time + real'(offset) * clk_period_ns - 0.001) begin
          @(posedge clk);
        end
        step_start <= 1'b1;
        @(posedge clk);
        step_start <= 1'b0;
        @(posedge clk);
      end
    join
    case_steps++;
    barrier();
    settle();

    quiet_for_reads();
    ring_read(ADDR_SAT_HARMONIC, value);
    read_status(status);
    before_step = value === {4'h0, harmonics} && status[0] === 1'b1;
    after_step = value === {4'h0, earlier | harmonics} && status[0] === 1'b1;
    $display("sat_clear: STATUS clear %0d cycles from step_start: SAT_HARMONIC %04h, STATUS %04h", offset, value, status);
    if (!before_step && !after_step) begin
      fail($sformatf("sat_clear: STATUS clear racing a step that saturates %03h gives SAT_HARMONIC %04h and STATUS %04h, expected %04h or %04h, and SAT",
                     harmonics, value, status, {4'h0, harmonics}, {4'h0, earlier | harmonics}));
    end else if (host_times[ticket % 256] > data_time - 0.001 && host_times[ticket % 256] < data_time + 0.001) begin
      if (offset <= -1 && !after_step) begin
        fail($sformatf("sat_clear: STATUS clear whose data word came %0d cycles after step_start was applied before the step",
                       -offset));
      end
      if (offset >= 10 && !before_step) begin
        fail($sformatf("sat_clear: STATUS clear whose data word came %0d cycles before step_start waited for the step",
                       offset));
      end
    end
    harmonic_shadow = value[11:0];
    sat_shadow = status[0];
  endtask

  // The host sets HOLD, reads CONTROL until HOLD reads 1, then reads SAT_HARMONIC and STATUS, clears what it
  // read, by SAT_HARMONIC or by STATUS in turn, and releases HOLD. After a release it reads HOLD as 0 before it
  // sets HOLD again, because the mirror can still show the HOLD of the last sequence. Waiting for a 0 after
  // setting HOLD instead can wait for ever, when the release and the next HOLD fall between two snapshots. The
  // second step of each group is requested while the first runs and saturates in its final write, and HOLD is
  // sent at a different time around its start in each group. A second sequence follows at once, while the
  // mirror can still show the first one's HOLD and the second step may run. Each read must hold every step
  // that started since the sequence before, and what is left at the end must hold every step after.
  task automatic hold_sequence_step(int step_pointer, logic [11:0] harmonics);
    int          offsets [6] = '{-24, -16, -12, -8, -4, 2};
    int          offset;
    int          ticket;
    int          polls;
    int          started;
    int          recorded;
    bit          by_status;
    bit          sat_expected;
    real         target;
    real         first_end;
    logic [15:0] value;
    logic [15:0] status;
    logic [11:0] record;
    logic [11:0] expected;

    offset = offsets[(hold_count / 2) % 6];
    group_masks.push_back(harmonics);
    issue_step(step_pointer, MODE_EXACT);
    first_end = step_begin_time + real'(step_length) * clk_period_ns;
    target = first_end + real'(offset) * clk_period_ns;
    while ($realtime + 4.0 * RING_PERIOD_NS < target - 0.001) begin
      @(posedge ring_clk);
    end
    recorded = 0;
    sat_expected = 1'b0;
    repeat (2) begin
      by_status = hold_count % 2 == 1;
      hold_count++;
      polls = 0;
      while (hold_released && polls < 200) begin
        ring_read(ADDR_CONTROL, value);
        polls++;
        hold_released = value[0] !== 1'b0;
      end
      note_intent(ADDR_CONTROL, 16'h0001);
      ticket = host_post(HOST_WRITE, ADDR_CONTROL, 16'h0001);
      do begin
        ring_read(ADDR_CONTROL, value);
        polls++;
      end while (value[0] !== 1'b1 && polls < 400);
      if (value[0] !== 1'b1) begin
        fail("hold_sequence: CONTROL never reads HOLD");
      end
      ring_read(ADDR_SAT_HARMONIC, value);
      read_status(status);
      record = value[11:0];
      started = start_count - group_starts;
      expected = '0;
      foreach (group_masks[index]) begin
        if (index >= recorded && index < started) begin
          expected |= group_masks[index];
        end
      end
      sat_expected = sat_expected || expected != 12'h000;
      $display("hold_sequence: HOLD data word %0.1f ns from the end of the first step, %0d of %0d steps before HOLD, %0d polls, SAT_HARMONIC %03h",
               host_times[ticket % 256] - first_end, started, group_masks.size(), polls, record);
      if (value !== {4'h0, expected} || status[0] !== sat_expected) begin
        fail($sformatf("hold_sequence: SAT_HARMONIC and STATUS read under HOLD give %04h and %04h, expected %04h and SAT %b from the %0d steps since the last sequence",
                       value, status, {4'h0, expected}, sat_expected, started - recorded));
      end

      if (by_status) begin
        ring_write(ADDR_STATUS, STATUS_SAT);
        sat_expected = 1'b0;
      end else begin
        ring_write(ADDR_SAT_HARMONIC, {4'h0, record});
      end
      ring_write(ADDR_CONTROL, 16'h0000);
      hold_released = 1'b1;
      recorded = started;
    end

    barrier();
    settle();
    harmonic_shadow = '0;
    foreach (group_masks[index]) begin
      if (index >= recorded) begin
        harmonic_shadow |= group_masks[index];
      end
    end
    sat_shadow = sat_expected || harmonic_shadow != 12'h000;
    saturation_check("hold_sequence, bits left for the steps after HOLD");
    group_masks.delete();
  endtask

  // READ AGE
  // A read returns a value that the register held at some time in the MIRROR_AGE_CYCLES ring_clk cycles before
  // its data word reached the node (one clk cycle is allowed for the snapshot edge). A write enters the crossing
  // in the ring_clk cycle after its data word and is applied two to eight clk cycles later.
  function automatic bit held_within_age(real answer, real change_earliest, real change_latest, bit new_value);
    if (new_value) begin
      return change_earliest <= answer;
    end
    return change_latest >= answer - real'(MIRROR_AGE_CYCLES) * RING_PERIOD_NS - clk_period_ns;
  endfunction

  task automatic timed_read(logic [15:0] address, real answer_time, output logic [15:0] value, output real answered);
    int ticket;
    while ($realtime + 4.0 * RING_PERIOD_NS < answer_time - 0.001) begin
      @(posedge ring_clk);
    end
    ticket = host_post(HOST_READ, address, '0);
    host_wait(ticket);
    value = host_values[ticket % 256];
    answered = host_times[ticket % 256];
  endtask

  // The mirror takes a change no earlier than the third ring_clk edge after the clk edge that makes it, so a data
  // word that passes the node in the cycle starting at the first or second ring_clk edge after that clk edge gets
  // the value from before. The bench drives a word at a rising edge and the port takes it at the falling edge, so
  // the word passes the node in the cycle in which it was driven, the one before the edge that host_times records.
  localparam int EARLY_EDGES = 2;

  int early_write_reads = 0;

  function automatic bit same_time(real first, real second);
    return first < second + 0.001 && first > second - 0.001;
  endfunction

  // An edge within half a picosecond of the moment does not count as after it.
  function automatic real ring_edge_after(real moment);
    return ring_edge_time + RING_PERIOD_NS * ($floor((moment - ring_edge_time + 0.0005) / RING_PERIOD_NS) + 1.0);
  endfunction

  // ring_clk edges after a clk edge, up to the one that starts the cycle of a data word taken at answered
  function automatic int edges_after(real change, real answered);
    real start;
    start = answered - RING_PERIOD_NS;
    if (start < change + 0.0005) begin
      return 0;
    end
    return int'($floor((start - change - 0.0005) / RING_PERIOD_NS)) + 1;
  endfunction

  // edge at which a timed_read called at start drives its header, with the host free
  function automatic real timed_header(real start, real answer_time);
    real post;
    post = start;
    if (post + 4.0 * RING_PERIOD_NS < answer_time - 0.001) begin
      post = ring_edge_after(answer_time - 4.0 * RING_PERIOD_NS - 0.002);
    end
    return ring_edge_after(post);
  endfunction

  // Bits of the step's final write must not show yet, and the bits set before it must.
  task automatic early_sat_check(logic [15:0] value, real answered, real change_time, logic [11:0] earlier,
                                 logic [11:0] harmonics, logic [11:0] final_bits, string what);
    int          edges;
    logic [11:0] prior;
    edges = edges_after(change_time, answered);
    prior = earlier | (harmonics & ~final_bits);
    if (edges < 1 || edges > EARLY_EDGES) begin
      return;
    end
    if ((value[11:0] & final_bits & ~earlier) != 12'h000) begin
      fail($sformatf("mirror_age: %s SAT_HARMONIC read in the ring_clk cycle from edge %0d after the final write's clk edge gives %04h, with the final write's bits %03h, expected the value from before",
                     what, edges, value, final_bits & ~earlier));
    end else if (value[15:12] != 4'h0 || (value[11:0] & earlier) != earlier || (value[11:0] & ~prior) != 12'h000) begin
      fail($sformatf("mirror_age: %s SAT_HARMONIC read in the ring_clk cycle from edge %0d after the final write's clk edge gives %04h, not a value from before that write (%03h to %03h)",
                     what, edges, value, earlier, prior));
    end
  endtask

  task automatic age_write_check(logic [15:0] address, logic [15:0] data, logic [15:0] read_address,
                                 logic [15:0] old_value, logic [15:0] new_value, int delay);
    int          ticket;
    int          early_ticket;
    real         data_time;
    real         earliest;
    real         latest;
    real         answered;
    real         sweep_header;
    logic [15:0] value;
    logic [15:0] early_value;
    @(posedge ring_clk);
    note_intent(address, data);
    ticket = host_post(HOST_WRITE, address, data);

    // A write enters the crossing at the end of the cycle after its data word and is applied at a later clk edge,
    // so a read right behind it has its data word at the second ring_clk edge after that clk edge or earlier, and
    // must give the old value. It is sent only where it leaves the swept read below at its time.
    early_ticket = -1;
    data_time = ring_edge_after($realtime) + 3.0 * RING_PERIOD_NS;  // as expected, measured below
    sweep_header = timed_header(data_time, data_time + 20.0 + real'(delay) * RING_PERIOD_NS);
    if (sweep_header >= data_time + 5.0 * RING_PERIOD_NS - 0.001) begin
      early_ticket = host_post(HOST_READ, read_address, '0);
    end
    host_wait(ticket);
    data_time = host_times[ticket % 256];
    earliest = data_time + RING_PERIOD_NS + 2.0 * clk_period_ns;
    latest = data_time + RING_PERIOD_NS + 8.0 * clk_period_ns;
    timed_read(read_address, data_time + 20.0 + real'(delay) * RING_PERIOD_NS, value, answered);
    if (!(value === old_value && held_within_age(answered, earliest, latest, 1'b0))
        && !(value === new_value && held_within_age(answered, earliest, latest, 1'b1))) begin
      fail($sformatf("mirror_age: read of %04h %0.1f ns after the data word of %04h to %04h gives %04h, old %04h, new %04h",
                     read_address, answered - data_time, data, address, value, old_value, new_value));
    end

    // lower bound
    if (early_ticket >= 0) begin
      early_value = host_values[early_ticket % 256];
      early_write_reads++;
      if (!same_time(host_times[early_ticket % 256], data_time + 4.0 * RING_PERIOD_NS)) begin
        fail($sformatf("mirror_age: read behind the write of %04h to %04h has its data word %0.1f ns after the write's, not 20 ns",
                       data, address, host_times[early_ticket % 256] - data_time));
      end else if (early_value !== old_value) begin
        fail($sformatf("mirror_age: read of %04h right behind the write of %04h to %04h gives %04h%s, expected the old value %04h",
                       read_address, data, address, early_value, early_value === new_value ? ", the new value" : "",
                       old_value));
      end
      if (!same_time(answered, sweep_header + 3.0 * RING_PERIOD_NS)) begin
        fail($sformatf("mirror_age: the read behind the write of %04h to %04h moved the swept read by %0.1f ns", data,
                       address, answered - sweep_header - 3.0 * RING_PERIOD_NS));
      end
    end
    if (answered < data_time + 4.0 * RING_PERIOD_NS + 0.001 && value !== old_value) begin
      fail($sformatf("mirror_age: read of %04h %0.1f ns after the data word of %04h to %04h gives %04h, expected the old value %04h",
                     read_address, answered - data_time, data, address, value, old_value));
    end
  endtask

  // SAT_HARMONIC read at a swept time after a step, then after the clear of the case, then CONVERTER and CONTROL
  // changed and restored with reads at swept times.
  task automatic age_step(int step_pointer, logic [11:0] harmonics, logic [11:0] final_bits, int next_record);
    int          delay;
    int          early_ticket;
    int          early_edge;
    int          write_reads;
    real         done_time;
    real         answered;
    real         oldest;
    real         change_time;
    real         sweep_header;
    real         early_answer;
    logic [11:0] earlier;
    logic [11:0] later;
    logic [15:0] value;
    logic [15:0] early_value;
    logic [15:0] converter;
    bit          good;

    delay = age_count % 8;
    age_count++;
    barrier();
    settle();
    earlier = harmonic_shadow;
    later = earlier | harmonics;
    issue_step(step_pointer, MODE_EXACT);
    while (!sequencer_busy) begin
      @(posedge clk);
    end

    // early read of the final write's bits
    // Its data word goes in the cycle from the second ring_clk edge after the clk edge that sets them, or else
    // from the first, where that leaves the swept read below at its time. The edge is counted from step_end,
    // 20 cycles ahead, because the header goes two ring_clk cycles before the data word.
    early_ticket = -1;
    early_edge = 0;
    change_time = -1.0;
    if ((final_bits & ~earlier) != 12'h000 && cycle <= step_end - 20) begin
      while (cycle < step_end - 20) begin
        @(posedge clk);
      end
      change_time = $realtime + real'(step_end + FINAL_BIT_CYCLE + 1 - cycle) * clk_period_ns;
      sweep_header = timed_header(change_time - clk_period_ns,
                                  change_time - clk_period_ns + 15.0 + real'(delay) * RING_PERIOD_NS);
      for (int edges = EARLY_EDGES; edges >= 1 && early_ticket < 0; edges--) begin
        early_answer = ring_edge_after(change_time) + real'(edges) * RING_PERIOD_NS;
        if (sweep_header >= early_answer + RING_PERIOD_NS - 0.001) begin
          while ($realtime < early_answer - 4.0 * RING_PERIOD_NS - 0.001) begin
            @(posedge ring_clk);
          end
          early_ticket = host_post(HOST_READ, ADDR_SAT_HARMONIC, '0);
          early_edge = edges;
        end
      end
    end

    while (sequencer_busy) begin
      @(posedge clk);
    end
    done_time = $realtime;
    timed_read(ADDR_SAT_HARMONIC, done_time + 15.0 + real'(delay) * RING_PERIOD_NS, value, answered);
    oldest = answered - real'(MIRROR_AGE_CYCLES) * RING_PERIOD_NS - clk_period_ns;
    if (oldest >= done_time + real'(FINAL_BIT_CYCLE + 1) * clk_period_ns) begin
      good = value === {4'h0, later};
    end else if (oldest >= done_time) begin
      good = value === {4'h0, later} || value === {4'h0, earlier | (harmonics & ~final_bits)};
    end else begin
      good = (value[11:0] & ~later) == 12'h000 && (value[11:0] & earlier) == earlier && value[15:12] == 4'h0;
    end
    if (!good) begin
      fail($sformatf("mirror_age: SAT_HARMONIC read %0.1f ns after step_done gives %04h, from %03h the step sets %03h, %03h in its final write",
                     answered - done_time, value, earlier, harmonics, final_bits));
    end

    // lower bound, on the early read and on the swept read where it comes as early
    if (early_ticket >= 0) begin
      early_value = host_values[early_ticket % 256];
      if (!same_time(host_times[early_ticket % 256], early_answer)) begin
        fail($sformatf("mirror_age: early SAT_HARMONIC read has its data word %0.1f ns after the final write's clk edge, not in the cycle from ring_clk edge %0d",
                       host_times[early_ticket % 256] - RING_PERIOD_NS - change_time, early_edge));
      end
      early_sat_check(early_value, host_times[early_ticket % 256], change_time, earlier, harmonics, final_bits,
                      "early");
      if (!same_time(answered, sweep_header + 3.0 * RING_PERIOD_NS)) begin
        fail($sformatf("mirror_age: the early SAT_HARMONIC read moved the swept read by %0.1f ns",
                       answered - sweep_header - 3.0 * RING_PERIOD_NS));
      end
    end
    if (change_time >= 0.0) begin
      early_sat_check(value, answered, change_time, earlier, harmonics, final_bits, "swept");
    end
    harmonic_shadow = later;
    sat_shadow = 1'b1;

    // the case's clear, one STATUS write
    write_reads = early_write_reads;
    if (int'(case_memory[next_record][31:24]) == OP_CFG && int'(case_memory[next_record][23:0]) == 1
        && case_memory[next_record + 1] == {ADDR_STATUS, STATUS_SAT}) begin
      age_write_check(ADDR_STATUS, STATUS_SAT, ADDR_SAT_HARMONIC, {4'h0, later}, 16'h0000, (delay + 3) % 8);
      consume_clear = 1'b1;
    end

    converter = converter_shadow;
    age_write_check(ADDR_CONVERTER, 16'((int'(converter) + 1) % nodes), ADDR_CONVERTER, converter,
                    16'((int'(converter) + 1) % nodes), (delay + 5) % 8);
    age_write_check(ADDR_CONVERTER, converter, ADDR_CONVERTER, 16'((int'(converter) + 1) % nodes), converter,
                    (delay + 2) % 8);
    age_write_check(ADDR_CONTROL, 16'h0001, ADDR_CONTROL, 16'h0000, 16'h0001, (delay + 7) % 8);
    age_write_check(ADDR_CONTROL, 16'h0000, ADDR_CONTROL, 16'h0001, 16'h0000, (delay + 4) % 8);
    settle();

    if (early_ticket >= 0) begin
      $display("mirror_age: step %0d, SAT_HARMONIC %04h in the ring_clk cycle from edge %0d after the final write, swept read %0d edges after, reads behind writes %0d",
               age_count, early_value, early_edge, edges_after(change_time, answered), early_write_reads - write_reads);
    end else begin
      $display("mirror_age: step %0d, no early SAT_HARMONIC read, swept read %0d edges after the final write, reads behind writes %0d",
               age_count, edges_after(change_time, answered), early_write_reads - write_reads);
    end
  endtask

  // READS AFTER A RESET
  // Each of the clk registers (CONTROL, STATUS, CONVERTER, SAT_HARMONIC, every BRANCH[b]) is read once after
  // each reset, back to back. In the first rounds the first read's header reaches the node in the first ring_clk
  // cycle after the reset ends in which the node takes words, a different register first in each round. Packets
  // are four cycles apart, so more rounds start later, each with a register whose value the reset would change:
  // three one to three cycles later after ring_rst_n, and six two or three cycles later after rst_n, about when
  // the ring side stops seeing it. A read may be refused, with its data word unchanged, or return a value that
  // the register held since the reset. Reads are accepted at the latest from ring_clk cycle 6 after ring_rst_n
  // and 20.9 ns after rst_n (one late synchronizer resolution).
  localparam int RING_LATE_ROUNDS = 3;
  localparam int CORE_LATE_ROUNDS = 6;
  int ring_late_first [RING_LATE_ROUNDS] = '{1, 2, 4};  // STATUS, CONVERTER, BRANCH[0]
  int core_late_first [CORE_LATE_ROUNDS] = '{2, 4, 5, 2, 6, 7};  // CONVERTER and BRANCH[0] to BRANCH[3]

  logic [15:0] read_must [0:19];  // bits that an accepted read must show
  logic [15:0] read_may [0:19];  // bits that it may show
  logic [15:0] read_before [0:19];
  int          train_tickets [0:19];
  logic [15:0] train_fillers [0:19];

  function automatic logic [15:0] clk_register(int index);
    case (index)
      0: return ADDR_CONTROL;
      1: return ADDR_STATUS;
      2: return ADDR_CONVERTER;
      3: return ADDR_SAT_HARMONIC;
      default: return ADDR_BRANCH + 16'(index - 4);
    endcase
  endfunction

  function automatic void queue_full_scale_step();
    for (int beat = 0; beat < step_words; beat++) begin
      source_queue.push_back(random128());
      expect_a.push_back('0);
      expect_b.push_back('0);
      expect_mode.push_back(MODE_DISCARD);
    end
  endfunction

  function automatic void post_read_train(int first);
    int index;
    for (int position = 0; position < 4 + nodes; position++) begin
      index = (first + position) % (4 + nodes);
      train_fillers[position] = 16'(random32());
      train_tickets[position] = host_post(HOST_READ_ONCE, clk_register(index), train_fillers[position]);
    end
  endfunction

  task automatic check_read_train(int first, real reset_end, real first_header, real accept_from, string what);
    int          index;
    int          ticket;
    int          accepted;
    real         header_time;
    logic [15:0] value;
    accepted = 0;
    for (int position = 0; position < 4 + nodes; position++) begin
      index = (first + position) % (4 + nodes);
      ticket = train_tickets[position];
      host_wait(ticket);
      value = host_values[ticket % 256];
      header_time = host_times[ticket % 256] - 2.0 * RING_PERIOD_NS;
      if (position == 0 && (header_time < first_header - 0.001 || header_time > first_header + 0.001)) begin
        fail($sformatf("%s: first read's header reached the node %0.1f ns after the reset ended, not %0.1f ns",
                       what, header_time - reset_end, first_header - reset_end));
      end
      if (!host_taken[ticket % 256]) begin
        fail($sformatf("%s: read of %04h whose header reached the node %0.1f ns after the reset ended was not taken",
                       what, clk_register(index), header_time - reset_end));
      end else if (!host_accepted[ticket % 256]) begin
        if (value !== train_fillers[position]) begin
          fail($sformatf("%s: refused read of %04h changed its data word from %04h to %04h", what, clk_register(index),
                         train_fillers[position], value));
        end
        if (header_time > accept_from - 0.001) begin
          fail($sformatf("%s: read of %04h still refused %0.1f ns after the reset ended", what, clk_register(index),
                         header_time - reset_end));
        end
      end else begin
        accepted++;
        if ((value & read_must[index]) !== read_must[index] || (value & ~read_may[index]) !== 16'h0000) begin
          fail($sformatf("%s: read of %04h whose header reached the node %0.1f ns after the reset ended gives %04h, expected refused or %04h%s",
                         what, clk_register(index), header_time - reset_end, value, read_must[index],
                         read_may[index] != read_must[index] ? $sformatf(" with bits %04h free", read_may[index] & ~read_must[index]) : ""));
        end
      end
    end
    $display("%s: reads from register %0d on, %0d of %0d accepted", what, first, accepted, 4 + nodes);
  endtask

  // rst_n alone at its minimum length, in a step or while HOLD keeps a merged request and sources stream in
  task automatic core_read_campaign();
    bit  hold;
    int  first;
    int  lateness;
    int  delay;
    real reset_time;
    real reset_end;
    real first_header;
    barrier();
    settle();
    for (int index = 0; index < 4 + nodes; index++) begin
      read_must[index] = index >= 4 ? 16'h00FF : 16'h0000;
      read_may[index] = read_must[index];
    end
    for (int round = 0; round < 4 + nodes + CORE_LATE_ROUNDS; round++) begin
      hold = round % 2 == 1;
      first = round % (4 + nodes);
      lateness = 0;
      if (round >= 4 + nodes) begin
        first = core_late_first[round - 4 - nodes];
        lateness = 2 + round % 2;
      end
      if (control_shadow[0]) begin
        ring_write(ADDR_CONTROL, 16'h0000);
        settle();
      end

      volt_stall_percent = 30;
      volt_stall_burst = 8;
      if (hold) begin
        ring_write(ADDR_CONTROL, 16'h0001);
        settle();
        queue_full_scale_step();
        pulse_step_start();
        pulse_step_start();
        delay = random_range(0, step_words);
      end else begin
        queue_full_scale_step();
        pulse_step_start();
        while (!sequencer_busy) begin
          @(posedge clk);
        end
        ring_write(ADDR_CONVERTER, converter_shadow);
        delay = random_range(0, step_length + 3 * step_words);
      end
      wait_clk_cycles(delay);
      while (host_served != host_posted) begin
        @(posedge clk);
      end

      reset_time = -1.0;
      fork
        begin
          @(posedge clk);
          reset_time = $realtime;
          core_reset_pulse(1'b0);
        end
        begin
          wait (reset_time >= 0.0);
          reset_end = reset_time + real'(RESET_CORE_CYCLES + 1) * clk_period_ns;
          while ($realtime + 2.0 * RING_PERIOD_NS <= reset_end) begin
            @(posedge ring_clk);
          end
          repeat (lateness) @(posedge ring_clk);
          first_header = $realtime + 2.0 * RING_PERIOD_NS;
          post_read_train(first);
          check_read_train(first, reset_end, first_header, reset_end + 20.9, "reset_core_read");
        end
      join
      volt_stall_percent = 0;
      merged_expected = 1'b0;
    end
    if (control_shadow[0]) begin
      ring_write(ADDR_CONTROL, 16'h0000);
    end
    barrier();
    settle();
  endtask

  // ring_rst_n alone at its minimum length, in a step with a write waiting in the crossing, or while HOLD keeps
  // a merged request
  task automatic ring_read_campaign();
    bit          hold;
    int          first;
    int          lateness;
    int          delay;
    real         reset_end;
    logic [15:0] harmonics_after;
    logic [15:0] status_after;
    barrier();
    settle();
    for (int round = 0; round < 4 + nodes + RING_LATE_ROUNDS; round++) begin
      hold = round % 2 == 1;
      first = round % (4 + nodes);
      lateness = 0;
      if (round >= 4 + nodes) begin
        first = ring_late_first[round - 4 - nodes];
        lateness = round - 3 - nodes;
      end
      if (control_shadow[0]) begin
        ring_write(ADDR_CONTROL, 16'h0000);
        settle();
        barrier();
      end
      if (hold) begin
        ring_write(ADDR_CONTROL, 16'h0001);
        settle();
        queue_full_scale_step();
        pulse_step_start();
        pulse_step_start();
      end
      quiet_for_reads();
      read_before[0] = control_shadow;
      read_status(read_before[1]);
      read_before[2] = converter_shadow;
      ring_read(ADDR_SAT_HARMONIC, read_before[3]);
      for (int branch = 0; branch < nodes; branch++) begin
        read_before[4 + branch] = {8'h00, branch_shadow[branch]};
      end

      volt_stall_percent = 30;
      volt_stall_burst = 8;
      if (hold) begin
        delay = random_range(0, 20);
      end else begin
        queue_full_scale_step();
        pulse_step_start();
        while (!sequencer_busy) begin
          @(posedge clk);
        end
        ring_write(ADDR_CONVERTER, converter_shadow);
        delay = random_range(0, 50);
        while (cycle < step_end - delay) begin
          @(posedge clk);
        end
        delay = 0;
      end
      wait_clk_cycles(delay);
      while (host_served != host_posted) begin
        @(posedge clk);
      end

      // ring_rst_n is sampled high at the ninth edge (cycle 0) and words are taken from the eleventh. The reset is
      // driven here, because the host's repeats after it must wait for the reads.
      @(posedge ring_clk);
      resets_active++;
      ring_rst_n <= 1'b0;
      reset_end = $realtime + real'(RESET_RING_CYCLES + 1) * RING_PERIOD_NS;
      repeat (RESET_RING_CYCLES) @(posedge ring_clk);
      ring_rst_n <= 1'b1;
      repeat (1 + lateness) @(posedge ring_clk);
      post_read_train(first);
      wait_ring_cycles(2);
      if (cfg_quiet_time < $realtime + 3.0 * RING_PERIOD_NS + 14.0 * clk_period_ns) begin
        cfg_quiet_time = $realtime + 3.0 * RING_PERIOD_NS + 14.0 * clk_period_ns;
      end
      resets_active--;
      reset_events++;
      host_wait(host_post(HOST_RECOVER_RING, '0, '0));

      if (!hold) begin
        barrier();
      end
      settle();
      quiet_for_reads();
      ring_read(ADDR_SAT_HARMONIC, harmonics_after);
      read_status(status_after);
      for (int index = 0; index < 4 + nodes; index++) begin
        read_must[index] = read_before[index];
        read_may[index] = read_before[index];
      end
      read_must[1] = read_before[1] & (STATUS_SAT | STATUS_START_MERGED);
      read_may[1] = read_must[1] | (status_after & STATUS_SAT) | (hold ? 16'h0000 : 16'h0008);
      read_may[3] = harmonics_after;

      // The first copy comes from a snapshot loaded after the reset, so a step whose step_done and final bits
      // came a clk cycle before ring_rst_n was sampled high shows as ended.
      if (!hold && last_done_time + 2.5 * clk_period_ns <= reset_end) begin
        $display("reset_ring_read: step_done %0.1f ns before ring_rst_n was sampled high", reset_end - last_done_time);
        read_must[1] = read_must[1] | (status_after & STATUS_SAT);
        read_may[1] = read_may[1] & ~16'h0008;
        read_must[3] = harmonics_after;
      end
      check_read_train(first, reset_end, reset_end + real'(2 + lateness) * RING_PERIOD_NS,
                       reset_end + 6.0 * RING_PERIOD_NS, "reset_ring_read");
      if (hold) begin
        ring_write(ADDR_STATUS, STATUS_START_MERGED);
        merged_expected = 1'b0;
      end
      volt_stall_percent = 0;
    end
    if (control_shadow[0]) begin
      ring_write(ADDR_CONTROL, 16'h0000);
      settle();
    end
    barrier();
    settle();
  endtask

  // RESET AGAINST THE READ POINTER
  // The crossing is left empty with both pointers at 16, then rst_n falls. In the project's own builds a bound
  // probe makes the ring side's synchronizer of the clk reset image resolve one ring_clk cycle late and the read
  // pointer's on time, and checks the pointers before the reset. Ring edges are counted from the first one
  // after the image rises (edge 1). Where the clk side clears the read pointer with the image, the ring side
  // sees the cleared pointer from edge 2 and the reset only from edge 3, so a write header that reaches the node
  // at edge 3 would be refused as full with the crossing empty. That edge comes first, and the edges around it
  // follow. The header must come back taken, and STATUS must read OVERFLOW 0 after the reset. Reads of
  // BRANCH[0] follow at the same edges, with 0x00 written before the reset. An accepted one must return 0x00 or
  // the reset value 0xFF, never a mix of the two.
  localparam int RACE_ROUNDS = 9;
  localparam int RACE_WRITES = 5;
  localparam logic [15:0] ADDR_UNUSED = 16'h0005;

  int race_edges [RACE_ROUNDS] = '{3, 2, 4, 5, 6, 2, 3, 4, 5};

  // Both pointers are 0 after a reset and move once for every accepted write, so the count since the last reset
  // brings them to 16 (modulo 32). BRANCH[0] is left alone for the read rounds.
  task automatic fill_pointers();
    int branch;
    int writes;
    writes = (CROSSING_DEPTH - (accepted_count - accepted_at_reset)) & (2 * CROSSING_DEPTH - 1);
    for (int index = 0; index < writes; index++) begin
      branch = random_range(1, nodes - 1);
      if (index % 3 == 0) begin
        ring_write(ADDR_CONVERTER, 16'(random_range(1, nodes - 1)));
      end else begin
        ring_write(ADDR_BRANCH + 16'(branch), {8'h00, 8'(random_range(0, 254))});
      end
      settle();
    end
    wait_ring_cycles(4);
  endtask

  task automatic pointer_race_campaign();
    int          ticket;
    int          race_edge;
    real         image_edge;
    real         header_time;
    logic [15:0] value;
    int          kind;
    logic [15:0] filler;
    for (int round = 0; round < RACE_ROUNDS; round++) begin
      race_edge = race_edges[round];
      kind = round < RACE_WRITES ? HOST_WRITE_ONCE : HOST_READ_ONCE;
      filler = 16'(random32());
      if (kind == HOST_READ_ONCE) begin
        ring_write(ADDR_BRANCH, 16'h0000);
        fill_pointers();
        quiet_for_reads();
      end else begin
        fill_pointers();
      end
      if (!sequencer_idle()) begin
        fail($sformatf("reset_pointer_race round %0d: sequencer busy before the reset", round));
        continue;
      end

      // rst_n from the first clk edge after a ring edge, so the image rises 2 clk cycles later, within the ring cycle
      @(posedge ring_clk);
      image_edge = $realtime + RING_PERIOD_NS;
      @(posedge clk);
      fork
        core_reset_pulse(1'b0);
        begin
          @(negedge ring_clk);
          if (race_edge == 2) begin
            ticket = host_post(kind, kind == HOST_READ_ONCE ? ADDR_BRANCH : ADDR_UNUSED, filler);
          end
          @(negedge ring_clk);
          if (race_edge == 3) begin
            ticket = host_post(kind, kind == HOST_READ_ONCE ? ADDR_BRANCH : ADDR_UNUSED, filler);
          end
          @(negedge ring_clk);
          if (race_edge == 4) begin
            ticket = host_post(kind, kind == HOST_READ_ONCE ? ADDR_BRANCH : ADDR_UNUSED, filler);
          end
          @(negedge ring_clk);
          if (race_edge > 5) begin
            repeat (race_edge - 5) @(negedge ring_clk);
          end
          if (race_edge >= 5) begin
            ticket = host_post(kind, kind == HOST_READ_ONCE ? ADDR_BRANCH : ADDR_UNUSED, filler);
          end
          host_wait(ticket);
        end
      join

      settle();
      quiet_for_reads();
      read_status(value);
      header_time = host_times[ticket % 256] - 2.0 * RING_PERIOD_NS;
      $display("reset_pointer_race: %0s header at ring edge %0.1f after the image rose, taken %b accepted %b, data %04h, STATUS %04h after the reset",
               kind == HOST_READ_ONCE ? "read" : "write", (header_time - image_edge) / RING_PERIOD_NS + 1.0,
               host_taken[ticket % 256], host_accepted[ticket % 256], host_values[ticket % 256], value);
      if (header_time < image_edge + real'(race_edge - 1) * RING_PERIOD_NS - 0.001
          || header_time > image_edge + real'(race_edge - 1) * RING_PERIOD_NS + 0.001) begin
        fail($sformatf("reset_pointer_race round %0d: header not at the intended ring edge", round));
      end
      if (!host_taken[ticket % 256]) begin
        fail($sformatf("reset_pointer_race: header at ring edge %0d of rst_n not taken", race_edge));
      end else if (kind == HOST_READ_ONCE) begin
        if (host_accepted[ticket % 256] ? host_values[ticket % 256] !== 16'h0000 && host_values[ticket % 256] !== 16'h00FF
            : host_values[ticket % 256] !== filler) begin
          fail($sformatf("reset_pointer_race: read of BRANCH[0] at ring edge %0d of rst_n %s gives %04h, expected %s",
                         race_edge, host_accepted[ticket % 256] ? "accepted" : "refused", host_values[ticket % 256],
                         host_accepted[ticket % 256] ? "0000 or 00ff" : $sformatf("%04h", filler)));
        end
      end else if (!host_accepted[ticket % 256] && value[1] !== 1'b0) begin
        fail($sformatf("reset_pointer_race: write header at ring edge %0d of rst_n refused as full with the crossing empty",
                       race_edge));
      end

      // OVERFLOW survives rst_n, so it is cleared for the next round
      if (value[1] !== 1'b0) begin
        fail($sformatf("reset_pointer_race: STATUS %04h after rst_n with the header at ring edge %0d, OVERFLOW set with the crossing empty",
                       value, race_edge));
        ring_write(ADDR_STATUS, STATUS_OVERFLOW);
        settle();
      end
    end
  endtask

  int race_offset = 0;

  task automatic run_case(string name);
    int pointer;
    int opcode;
    int count;
    int next_pointer;
    load_case(name);
    case_steps = 0;
    pointer = 2;
    forever begin
      opcode = int'(case_memory[pointer][31:24]);
      count = int'(case_memory[pointer][23:0]);
      next_pointer = pointer + record_size(pointer);
      if (pointer >= case_length) begin
        fail($sformatf("case %s runs past its end", name));
        break;
      end
      if (opcode == OP_END) begin
        break;
      end
      case (opcode)
        OP_CFG: begin
          if (test_name == "race" && int'(case_memory[next_pointer][31:24]) == OP_STEP2) begin
            do_race(pointer + 1, count, next_pointer, race_offset);
            next_pointer = next_pointer + record_size(next_pointer);
          end else begin
            do_cfg(pointer + 1, count, next_pointer);
          end
        end
        OP_STEP, OP_STEP2: begin
          if (pointer == pre_issued_pointer) begin
            pre_issued_pointer = -1;
          end else if (pointer == queued_pointer) begin
            queued_pointer = -1;
          end else if (saturation_run() && int'(case_memory[next_pointer][31:24]) == OP_SATURATION) begin
            saturation_step(pointer + 1, case_memory[next_pointer + 1], next_pointer + 2);
            next_pointer = next_pointer + 2;
            if (consume_clear) begin
              next_pointer = next_pointer + record_size(next_pointer);
              consume_clear = 1'b0;
            end
          end else begin
            if (test_name == "config" && case_steps == 0) begin
              step_hook = HOOK_BUSY_READ;
            end
            if (test_name == "overflow" && case_steps == 2) begin
              step_hook = HOOK_OVERFLOW;
            end
            issue_step(pointer + 1, opcode == OP_STEP2 ? MODE_EITHER : MODE_EXACT);
          end
          if (name == "queued") begin
            if (int'(case_memory[next_pointer][31:24]) == OP_CFG
                && int'(case_memory[next_pointer + record_size(next_pointer)][31:24]) == OP_STEP) begin
              queue_transition(next_pointer + 1, int'(case_memory[next_pointer][23:0]),
                               next_pointer + record_size(next_pointer));
              next_pointer = next_pointer + record_size(next_pointer);
            end else if (queue_transitions > 0) begin
              queue_finish();
            end
          end
        end
        OP_RST_CORE: begin
          if (test_name == "reset_core_read") begin
            core_read_campaign();
            full_reset(1'b0);
          end else if (test_name == "reset_core" || test_name == "reset_both") begin
            core_campaign(test_name == "reset_both");
          end else begin
            full_reset(1'b0);
          end
        end
        OP_RST_RING: begin
          if (test_name == "reset_ring_read") begin
            ring_read_campaign();
          end else if (test_name == "replay") begin
            replay_campaign();
          end else begin
            ring_campaign(test_name == "reset_ring");
          end
        end
        OP_READ: do_read(pointer + 1, count);
        OP_STATUS: do_status(case_memory[pointer + 1]);
        OP_SATURATION: saturation_record(case_memory[pointer + 1]);
        default: begin
          fail($sformatf("case %s: unknown record %08h at word %0d", name, case_memory[pointer], pointer));
          break;
        end
      endcase
      pointer = next_pointer;
    end
    barrier();
    settle();
    $display("case %s: %0d steps done", name, done_count);
  endtask

  // POWER-ON
  task automatic power_on();
    logic [15:0] value;
    for (int branch = 0; branch < 16; branch++) begin
      branch_shadow[branch] = 8'hFF;
    end
    for (int tile = 0; tile < HARMONICS; tile++) begin
      for (int half = 0; half < 256; half++) begin
        coef_shadow[tile][half] = '0;
        coef_known[tile][half] = 1'b0;
      end
    end
    for (int index = 0; index < 256; index++) begin
      start_status[index] = START_MUST_NOT;
    end
    fork
      begin
        repeat (RESET_CORE_CYCLES + random_range(0, 16)) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (RESET_RING_CYCLES + random_range(0, 4)) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join
    wait_ring_cycles(10);
    ring_read(ADDR_NODES, value);
    nodes = int'(value[3:0]);
    if (nodes < 1 || value[15:4] != 12'h000) begin
      fail($sformatf("NODES reads %04h", value));
      finish_run();
    end
    step_words = 3 * nodes;
    step_length = nodes * nodes + 2 * nodes + 28;
    coef_halves = 2 * (24 + nodes * (nodes + 1) / 2 + 2 * nodes);
    $display("NODES %0d: %0d stream words and %0d cycles a step", nodes, step_words, step_length);
  endtask

  // RUNS
  initial begin : main
    string cases [$];
    wait (setup_done);
    power_on();
    case (test_name)
      "workload": begin
        measure_exact = 1'b1;
        cases.push_back("workload");
      end
      "stalls": begin
        stall_run = 1'b1;
        cases.push_back("workload");
      end
      "config": begin
        cases.push_back("config");
        cases.push_back("hold");
      end
      "topology": begin
        cases.push_back("feeder");
        cases.push_back("star");
      end
      "race": begin
        for (int offset = -4; offset <= 10; offset++) begin
          cases.push_back("race");
        end
        cases.push_back("queued");
      end
      "overflow": cases.push_back("workload");
      "reset_core", "reset_ring", "reset_both", "saturation", "coupling", "replay": cases.push_back(test_name);
      "sat_harmonic", "reset_core_read", "reset_ring_read": cases.push_back("sat_harmonic");
      "sat_clear": cases.push_back("sat_clear");
      "hold_sequence": cases.push_back("sat_hold");
      "mirror_age": cases.push_back("sat_age");
      "reset_pointer_race": pointer_race_campaign();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Coefficients survive rst_n, so a repeated case sends only the halves that differ.
    foreach (cases[index]) begin
      if (index > 0) begin
        full_reset(cases[index] != "race");
        elide_coefficients = cases[index] == cases[index - 1];
      end
      race_offset = index - 4;
      run_case(cases[index]);
    end
    source_stall_percent = 0;
    volt_stall_percent = 0;
    if (test_name == "config") begin
      ring_protocol_checks();
    end
    barrier();
    if (merged_expected) begin
      fail("a step_start was merged where the bench did not intend it");
    end
    if (test_name == "workload") begin
      $display("FIGURE step_cycles %0d", step_cycles_max);
      $display("FIGURE nodes %0d", nodes);
      // Power is read from the steps after the last full load, which run at the requested period.
      $display("FIGURE steady_start_ns %0d", $rtoi(load_end_ns));
      $display("FIGURE steady_end_ns %0d", $rtoi($realtime));
    end
    $display("%0d steps started, %0d done, %0d writes accepted, %0d refused", start_count, done_count,
             accepted_count, refused_count);
    finish_run();
  end

endmodule
