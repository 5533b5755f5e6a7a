// Four-state testbench that applies both resets from an all-X start and watches the control outputs.
`timescale 1ps / 1ps

module xreset_tb;

  localparam int HARMONICS = 12;
  localparam int CLK_HALF_LOW = 472;      // 943 ps period
  localparam int CLK_HALF_HIGH = 471;
  localparam int RING_HALF = 2500;        // 5 ns period
  localparam int RING_PHASE = 1300;       // first ring_clk edge, off the clk grid
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_IDLE_CYCLES = 64;
  localparam int RING_IDLE_CYCLES = 16;
  localparam longint TIME_LIMIT = 1_000_000;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [127:0] src_data = 'x;
  logic         volt_valid;
  logic         volt_ready = 1'b1;
  logic [127:0] volt_data;
  logic         step_start = 1'b0;
  logic         step_done;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  ring_in_data = 16'h0000;
  logic         ring_in_strobe = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_strobe;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  saola_dps dut (
    .clk(clk),
    .rst_n(rst_n),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .volt_valid(volt_valid),
    .volt_ready(volt_ready),
    .volt_data(volt_data),
    .step_start(step_start),
    .step_done(step_done),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_strobe(ring_in_strobe),
    .ring_out_data(ring_out_data),
    .ring_out_strobe(ring_out_strobe),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  always begin
    #CLK_HALF_LOW clk = 1'b1;
    #CLK_HALF_HIGH clk = 1'b0;
  end

  initial begin
    #RING_PHASE;
    forever begin
      ring_clk = 1'b1;
      #RING_HALF ring_clk = 1'b0;
      #RING_HALF;
    end
  end

  // RESETS
  // Each reset is sampled low by exactly its minimum number of rising edges
  // and released at a falling edge.
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (core_reset_edges == CORE_RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges <= ring_reset_edges + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_edges == RING_RESET_CYCLES) begin
      ring_rst_n <= 1'b1;
    end
  end

  // WATCHED SIGNALS
  // Tile signals are read on the top's tile nets, which join the tile ports
  // directly.
  logic [2:0] core_outputs;
  logic [6:0] ring_header;
  logic [HARMONICS-1:0] tile_sat;
  logic [HARMONICS-1:0][6:0] tile_control;

  assign core_outputs = {step_done, volt_valid, src_ready};
  assign ring_header = {ring_out_data[15:13], ring_out_data[3:0]};  // TAKEN, ACCEPTED, READ, HOPS
  assign tile_sat = dut.tile_sat_flag;

  for (genvar k = 0; k < HARMONICS; k++) begin : g_tile
    assign tile_control[k] = {dut.tile_rst_n[k], dut.tile_mac_valid[k], dut.tile_add_valid[k],
      dut.tile_rd_valid[k], dut.tile_nbr_load[k], dut.tile_nbr_shift[k], dut.tile_cfg_we[k]};
  end

  // CLK DOMAIN AFTER RESET
  // Cycle 0 is the cycle after the first rising edge that samples rst_n high.
  // Outputs are sampled at the falling edge of each cycle.
  int core_cycle = -1;
  int core_bad [3];
  int core_first [3];
  int sat_bad [HARMONICS];
  int sat_first [HARMONICS];
  int control_bad [HARMONICS];
  int control_first [HARMONICS];
  bit core_done = 1'b0;

  initial begin
    for (int i = 0; i < 3; i++) begin
      core_bad[i] = 0;
      core_first[i] = -1;
    end
    for (int k = 0; k < HARMONICS; k++) begin
      sat_bad[k] = 0;
      sat_first[k] = -1;
      control_bad[k] = 0;
      control_first[k] = -1;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && core_cycle < CORE_IDLE_CYCLES) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (core_cycle >= 0 && core_cycle < CORE_IDLE_CYCLES) begin
      for (int i = 0; i < 3; i++) begin
        if ((^core_outputs[i]) === 1'bx) begin
          core_bad[i]++;
          if (core_first[i] < 0) begin
            core_first[i] = core_cycle;
          end
        end
      end
      for (int k = 0; k < HARMONICS; k++) begin
        if ((^tile_sat[k]) === 1'bx) begin
          sat_bad[k]++;
          if (sat_first[k] < 0) begin
            sat_first[k] = core_cycle;
          end
        end
        if ((^tile_control[k]) === 1'bx) begin
          control_bad[k]++;
          if (control_first[k] < 0) begin
            control_first[k] = core_cycle;
          end
        end
      end
      if (core_cycle == CORE_IDLE_CYCLES - 1) begin
        core_done = 1'b1;
      end
    end
  end

  // RING DOMAIN AFTER RESET
  int ring_cycle = -1;
  int strobe_bad = 0;
  int strobe_first = -1;
  int header_bad = 0;
  int header_first = -1;
  int header_strobe_low = 0;
  bit ring_done = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1 && ring_cycle < RING_IDLE_CYCLES) begin
      ring_cycle <= ring_cycle + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= 0 && ring_cycle < RING_IDLE_CYCLES) begin
      if ((^ring_out_strobe) === 1'bx) begin
        strobe_bad++;
        if (strobe_first < 0) begin
          strobe_first = ring_cycle;
        end
      end
      if (ring_out_strobe === 1'b0) begin
        header_strobe_low++;
      end
      if ((^ring_header) === 1'bx) begin
        header_bad++;
        if (header_first < 0) begin
          header_first = ring_cycle;
        end
      end
      if (ring_cycle == RING_IDLE_CYCLES - 1) begin
        ring_done = 1'b1;
      end
    end
  end

  // ALL-X START
  // Data outputs that no reset touches must be unknown before the first
  // clock edge, or something has initialised the registers.
  bit x_start = 1'b0;

  initial begin
    #1;
    x_start = (^volt_data) === 1'bx && (^ring_out_data) === 1'bx;
  end

  // VERDICTS
  function automatic void verdict(string item, int bad, int first, int cycles, string clock_name);
    if (bad == 0) begin
      $display("PASS %s: known in all %0d %s cycles after reset", item, cycles, clock_name);
    end else begin
      $display("FAIL %s: X or Z in %0d of %0d %s cycles after reset, first in cycle %0d",
        item, bad, cycles, clock_name, first);
    end
  endfunction

  string core_names [3];

  initial begin
    core_names[0] = "src_ready";
    core_names[1] = "volt_valid";
    core_names[2] = "step_done";
    wait (core_done && ring_done);
    if (x_start) begin
      $display("PASS x_start: volt_data and ring_out_data unknown before the first clock edge");
    end else begin
      $display("FAIL x_start: volt_data or ring_out_data known before the first clock edge");
    end
    if (core_reset_edges == CORE_RESET_CYCLES && ring_reset_edges == RING_RESET_CYCLES) begin
      $display("PASS reset_lengths: rst_n low for %0d clk edges, ring_rst_n for %0d ring_clk edges",
        core_reset_edges, ring_reset_edges);
    end else begin
      $display("FAIL reset_lengths: rst_n low for %0d clk edges, ring_rst_n for %0d ring_clk edges",
        core_reset_edges, ring_reset_edges);
    end
    for (int i = 0; i < 3; i++) begin
      verdict(core_names[i], core_bad[i], core_first[i], CORE_IDLE_CYCLES, "clk");
    end
    verdict("ring_out_strobe", strobe_bad, strobe_first, RING_IDLE_CYCLES, "ring_clk");
    if (header_strobe_low == RING_IDLE_CYCLES) begin
      verdict("ring_out_header", header_bad, header_first, RING_IDLE_CYCLES, "ring_clk");
    end else begin
      $display("FAIL ring_out_header: strobe low in only %0d of %0d ring_clk cycles", header_strobe_low,
        RING_IDLE_CYCLES);
    end
    for (int k = 0; k < HARMONICS; k++) begin
      verdict($sformatf("tile%0d_sat_flag", k), sat_bad[k], sat_first[k], CORE_IDLE_CYCLES, "clk");
      verdict($sformatf("tile%0d_control_in", k), control_bad[k], control_first[k], CORE_IDLE_CYCLES, "clk");
    end
    $display("DONE xreset_tb at %0d ps", $time);
    $finish(0);
  end

  // TIME LIMIT
  initial begin
    #TIME_LIMIT;
    $display("FAIL time_limit: windows not complete after %0d ps", TIME_LIMIT);
    $finish(0);
  end

endmodule
