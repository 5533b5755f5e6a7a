// Scan shift testbench that drives a pseudo-random pattern into every chain and records scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 131072;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open. With scan_en high no flop takes its D
  // input and every clock gate is open, so their value cannot reach a chain.
`ifdef SCAN_TOP
  saola_dps dut (
    .clk(clk),
    .ring_clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  dps_tile dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // SHIFT CLOCK
  // Both clocks shift at 10 ns and in phase.
  always #5 clk = ~clk;

  // PATTERN AND RECORD
  // One xorshift generator a chain. A bit driven at falling edge n is taken
  // at the next rising edge, so a chain of L flops returns it at falling
  // edge n + L.
  logic [31:0]       state [CHAINS];
  logic [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int                cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("FAIL cycles: +cycles=N must be given, 1 to %0d", MAX_CYCLES);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e3779b9 * (k + 1);
    end

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      seen[n] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        state[k] = state[k] ^ (state[k] << 13);
        state[k] = state[k] ^ (state[k] >> 17);
        state[k] = state[k] ^ (state[k] << 5);
        scan_in[k] = state[k][0];
      end
      driven[n] = scan_in;
    end

    for (int k = 0; k < CHAINS; k++) begin
      $write("DRIVEN %0d ", k);
      for (int n = 0; n < cycles; n++) begin
        $write("%b", driven[n][k]);
      end
      $write("\nSEEN %0d ", k);
      for (int n = 0; n < cycles; n++) begin
        $write("%b", seen[n][k]);
      end
      $write("\n");
    end
    $display("DONE %0d cycles at %0t", cycles, $time);
    $finish;
  end

endmodule
