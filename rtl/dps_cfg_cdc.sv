// Configuration write crossing from ring_clk to clk.
module dps_cfg_cdc (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        push,
  input  logic [31:0] push_data,
  output logic        ring_open,
  output logic        ring_full,
  output logic        core_reset_seen,

  input  logic        pop_enable,
  output logic        pop,
  output logic [31:0] pop_data,
  output logic        clk_empty,
  output logic        clk_cleared,
  output logic        core_clear,
  output logic        ring_reset_seen
);

  localparam int DEPTH = 16;

  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] write_next;
  logic [4:0] read_gray_ring;
  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] read_next;
  logic [4:0] write_gray_clk;

  // RESET IMAGES
  // Each side sends only the image of its own reset, from a register of its
  // own clock, so neither side can hold the other in reset.
  logic ring_reset_image;
  logic core_reset_image;

  always_ff @(posedge ring_clk) begin
    ring_reset_image <= ring_reset;
  end

  always_ff @(posedge clk) begin
    core_reset_image <= core_reset;
  end

  dps_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .d(core_reset_image),
    .q(core_reset_seen)
  );

  dps_sync #(
    .WIDTH(1)
  ) u_ring_reset_sync (
    .clk(clk),
    .d(ring_reset_image),
    .q(ring_reset_seen)
  );

  // WRITE SIDE
  // The write pointer is cleared from the image register rather than the port
  // register, one ring_clk cycle after the image asserts, so the clk side sees
  // the ring reset before it sees the pointer move. Writes are refused from
  // the port register on.
  logic       write_clear;
  logic       write;

  assign write_clear = ring_reset_image | core_reset_seen;
  assign ring_open = !ring_reset & !ring_reset_image & !core_reset_seen;
  assign ring_full = write_gray == {~read_gray_ring[4:3], read_gray_ring[2:0]};
  assign write = push & ring_open & !ring_full;
  assign write_next = write_binary + 5'd1;

  always_ff @(posedge ring_clk) begin
    if (write_clear) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  dps_sync #(
    .WIDTH(5)
  ) u_read_pointer_sync (
    .clk(ring_clk),
    .d(read_gray),
    .q(read_gray_ring)
  );

  // STORAGE
  logic [DEPTH-1:0][31:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [31:0] value;

    dps_clock_gate #(
      .DRIVE(5)
    ) u_gate (
      .clk(ring_clk),
      .enable(write & (write_binary[3:0] == 4'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entry[e] = value;
  end

  // CLK-SIDE CLEAR
  // The ring side reads the read pointer here and the snapshot and acknowledge
  // of dps_cfg_regs. rst_n clears them only from the 20th clk edge after the
  // port register first holds it, when the ring side sees the reset image even
  // after one late synchronizer resolution and so takes nothing from them.
  // Pops stop from the port register on. A shift register, so that it is
  // defined after CLEAR_DELAY cycles of reset whatever it held before.
  localparam int CLEAR_DELAY = 19;

  logic [CLEAR_DELAY-1:0] clear_delay;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_delay <= {clear_delay[CLEAR_DELAY-2:0], 1'b1};
    end else begin
      clear_delay <= '0;
    end
  end

  assign core_clear = core_reset & clear_delay[CLEAR_DELAY-1];

  // READ SIDE

  assign clk_cleared = core_reset | ring_reset_seen;
  assign clk_empty = read_gray == write_gray_clk;
  assign pop = pop_enable & !clk_empty & !clk_cleared;
  assign read_next = read_binary + 5'd1;
  assign pop_data = entry[read_binary[3:0]];

  always_ff @(posedge clk) begin
    if (core_clear | ring_reset_seen) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  dps_sync #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clk(clk),
    .d(write_gray),
    .q(write_gray_clk)
  );

endmodule
