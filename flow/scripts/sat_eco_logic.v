// Logic that the saturation ECO adds to the routed top, between existing registers.
module sat_eco_logic (
  input  logic        clk,
  input  logic        ring_clk,

  // CLK SIDE
  input  logic        core_reset,
  input  logic [11:0] sat_first_n,
  input  logic        saturation_n,
  input  logic        apply_valid_n,
  input  logic [15:0] apply_address_n,
  input  logic [11:0] apply_data_n,
  input  logic        request_core_n,
  input  logic        acknowledge_n,
  input  logic        ring_reset_seen_n,
  input  logic [70:0] snapshot_next,       // D of the snapshot flops
  output logic [70:0] snapshot_next_reset,

  // RING SIDE
  input  logic        ring_reset_n,
  input  logic        core_reset_seen_n,
  input  logic        acknowledge_ring_n,
  input  logic        request_n,
  input  logic        ring_in_strobe,
  input  logic        ring_rst_n,
  input  logic        ring_active_n,
  input  logic [15:0] ring_in_data,
  input  logic [1:0]  word_count_n,
  input  logic        answer_n,
  input  logic [15:0] address_n,
  input  logic        answer_next,
  output logic        answer_next_valid,
  input  logic [11:0] ring_out_next,
  output logic [11:0] ring_out_next_read,
  input  logic        accepted_next,       // D of ring_out_data[14]
  output logic        accepted_next_valid
);

  // RESET BUFFERS
  // The copy of core_reset that the ECO taps had 10 loads, and all 95 new
  // ones on it gave 561 ps of slew at SS and a setup miss of 122 ps. Each
  // group of new loads gets a buffer of its own, placed among its loads.
  logic [5:0] reset_copy;

  for (genvar b = 0; b < 6; b++) begin : g_reset_buffer
    (* keep *) BUFx4_ASAP7_75t_L u_buffer (
      .A(core_reset),
      .Y(reset_copy[b])
    );
  end

  // SNAPSHOT RESET
  // Bits 0 to 6 are HOLD, SAT, MERGED, BUSY and the converter, reset to 0.
  // Bits 7 to 70 are the branch slots, reset to 1.
  assign snapshot_next_reset[6:0] = snapshot_next[6:0] & {7{!reset_copy[4]}};
  for (genvar q = 0; q < 4; q++) begin : g_branch_reset
    assign snapshot_next_reset[7 + 16 * q +: 16] = snapshot_next[7 + 16 * q +: 16] | {16{reset_copy[q]}};
  end

  // SATURATION PER HARMONIC
  logic        status_write;
  logic        sat_harmonic_write;
  logic [11:0] sat_harmonic;

  assign status_write = !apply_valid_n & (~apply_address_n == 16'h0001);
  assign sat_harmonic_write = !apply_valid_n & (~apply_address_n == 16'h0004);

  always_ff @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      if (reset_copy[4]) begin
        sat_harmonic[t] <= 1'b0;
      end else if (!sat_first_n[t]) begin
        sat_harmonic[t] <= 1'b1;
      end else if ((sat_harmonic_write & !apply_data_n[t]) | (status_write & !apply_data_n[0] & saturation_n)) begin
        sat_harmonic[t] <= 1'b0;
      end
    end
  end

  // SNAPSHOT
  logic        refresh;
  logic [11:0] snapshot_sat_harmonic;

  assign refresh = (request_core_n != acknowledge_n) & !reset_copy[5] & ring_reset_seen_n;

  always_ff @(posedge clk) begin
    if (reset_copy[5]) begin
      snapshot_sat_harmonic <= '0;
    end else if (refresh) begin
      snapshot_sat_harmonic <= sat_harmonic;
    end
  end

  // MIRROR
  logic        copy;
  logic        mirror_valid;
  logic [11:0] mirror_sat_harmonic;

  assign copy = (acknowledge_ring_n == request_n) & core_reset_seen_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      mirror_sat_harmonic <= '0;
    end else if (copy) begin
      mirror_sat_harmonic <= snapshot_sat_harmonic;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n | !core_reset_seen_n) begin
      mirror_valid <= 1'b0;
    end else if (copy) begin
      mirror_valid <= 1'b1;
    end
  end

  // READS
  // Reads are refused at the header until the first copy. The read of
  // SAT_HARMONIC is ORed into the data word, which the old read mux leaves at
  // zero for that address.
  logic take;
  logic header;
  logic data_word;
  logic read_target;

  assign take = ring_in_strobe & !ring_active_n & ring_rst_n;
  assign header = take & (word_count_n == 2'b11);
  assign data_word = take & (word_count_n == 2'b01);
  assign read_target = header & !ring_in_data[15] & ring_in_data[13] & (ring_in_data[3:0] == 4'd0);

  assign answer_next_valid = answer_next & !(header & !mirror_valid);
  assign ring_out_next_read = ring_out_next | ({12{data_word & !answer_n & (~address_n == 16'h0004)}} & mirror_sat_harmonic);
  assign accepted_next_valid = accepted_next & !(read_target & !mirror_valid);

endmodule
