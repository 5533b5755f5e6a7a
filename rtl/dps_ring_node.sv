// Configuration ring node with packet decode and the status mirror.
module dps_ring_node
  import dps_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_reset,
  input  logic                  ring_rst_n,
  input  logic [15:0]           ring_in_data,
  input  logic                  ring_in_strobe,
  output logic [15:0]           ring_out_data,
  output logic                  ring_out_strobe,

  output logic                  push,
  output logic [31:0]           push_data,
  input  logic                  ring_open,
  input  logic                  ring_full,
  input  logic                  core_reset_seen,

  output logic                  mirror_request,
  input  logic                  mirror_acknowledge,
  input  logic                  snapshot_hold,
  input  logic                  snapshot_saturation,
  input  logic                  snapshot_merged,
  input  logic                  snapshot_busy,
  input  logic [3:0]            snapshot_converter,
  input  logic [NODES-1:0][7:0] snapshot_branch,
  input  logic [HARMONICS-1:0]  snapshot_sat_harmonic
);

  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;

  // INTAKE
  // Words are taken from the second cycle after ring_rst_n rises, and none in
  // a cycle with ring_rst_n low, so the port acts on no word while the logic
  // behind it is in reset.
  logic ring_active;
  logic take;

  always_ff @(posedge ring_clk) begin
    ring_active <= ring_rst_n & !ring_reset;
  end

  assign take = ring_in_strobe & ring_active & ring_rst_n;

  // FRAMING
  logic [1:0] word_count;     // strobed words since the strobe was low, up to 3
  logic       header;
  logic       address_word;
  logic       data_word;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      word_count <= 2'd0;
    end else if (!take) begin
      word_count <= 2'd0;
    end else if (word_count != 2'd3) begin
      word_count <= word_count + 2'd1;
    end
  end

  assign header = take & (word_count == 2'd0);
  assign address_word = take & (word_count == 2'd1);
  assign data_word = take & (word_count == 2'd2);

  // HEADER DECODE
  // Reads of the clk registers are refused while the node sees rst_n and
  // until the mirror's first copy after either reset.
  logic       mirror_valid;
  logic       header_taken;
  logic       header_read;
  logic [3:0] header_hops;
  logic       target;
  logic       accept;
  logic       overflow_set;

  assign header_taken = ring_in_data[15];
  assign header_read = ring_in_data[13];
  assign header_hops = ring_in_data[3:0];
  assign target = header & !header_taken & (header_hops == 4'd0);

  always_comb begin
    if (header_read) begin
      accept = !core_reset_seen & mirror_valid;
    end else begin
      accept = ring_open & !ring_full;
    end
  end

  assign overflow_set = target & !header_read & ring_open & ring_full;

  // PACKET STATE
  logic        answer;         // accepted read for this node
  logic        collect;        // accepted write for this node
  logic [15:0] address;
  logic        pending;
  logic [15:0] pending_address;
  logic [15:0] pending_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      answer <= 1'b0;
      collect <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (header) begin
        answer <= target & accept & header_read;
        collect <= target & accept & !header_read;
      end
      pending <= data_word & collect;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (address_word) begin
      address <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (data_word) begin
      pending_address <= address;
      pending_data <= ring_in_data;
    end
  end

  // WRITE PUSH
  // A write enters the crossing in the cycle after its data word, once the
  // strobe has fallen, because a burst longer than three words applies nothing.
  logic overflow_clear;

  assign push = pending & !ring_in_strobe;
  assign push_data = {pending_address, pending_data};
  assign overflow_clear = push & ring_open & (pending_address == STATUS_ADDRESS) & pending_data[1];

  // OVERFLOW
  logic overflow;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      overflow <= 1'b0;
    end else if (overflow_set) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end

  // MIRROR
  // The snapshot is copied when the acknowledge matches the request. The clk
  // side changes the snapshot only while the two differ, so it is stable here.
  logic                  acknowledge_ring;
  logic                  copy;
  logic                  mirror_hold;
  logic                  mirror_saturation;
  logic                  mirror_merged;
  logic                  mirror_busy;
  logic [3:0]            mirror_converter;
  logic [NODES-1:0][7:0] mirror_branch;
  logic [HARMONICS-1:0]  mirror_sat_harmonic;

  dps_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .d(mirror_acknowledge),
    .q(acknowledge_ring)
  );

  assign copy = (acknowledge_ring == mirror_request) & !core_reset_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      mirror_request <= 1'b1;
      mirror_hold <= 1'b0;
      mirror_saturation <= 1'b0;
      mirror_merged <= 1'b0;
      mirror_busy <= 1'b0;
      mirror_converter <= 4'd0;
      mirror_branch <= {NODES{8'hff}};
      mirror_sat_harmonic <= '0;
    end else if (copy) begin
      mirror_request <= !mirror_request;
      mirror_hold <= snapshot_hold;
      mirror_saturation <= snapshot_saturation;
      mirror_merged <= snapshot_merged;
      mirror_busy <= snapshot_busy;
      mirror_converter <= snapshot_converter;
      mirror_branch <= snapshot_branch;
      mirror_sat_harmonic <= snapshot_sat_harmonic;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset | core_reset_seen) begin
      mirror_valid <= 1'b0;
    end else if (copy) begin
      mirror_valid <= 1'b1;
    end
  end

  // READ DATA
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'h0000;
    case (address)
      16'h0000: read_value = {15'h0000, mirror_hold};
      16'h0001: read_value = {12'h000, mirror_busy, mirror_merged, overflow, mirror_saturation};
      16'h0002: read_value = {12'h000, mirror_converter};
      16'h0003: read_value = 16'(NODES);
      16'h0004: read_value = {4'h0, mirror_sat_harmonic};
      default: begin
        if ((address[15:4] == 12'h001) & ({1'b0, address[3:0]} < 5'(NODES))) begin
          read_value = {8'h00, mirror_branch[address[2:0]]};
        end
      end
    endcase
  end

  // FORWARDING
  logic [15:0] forward;

  always_comb begin
    forward = ring_in_data;
    if (header & !header_taken) begin
      if (header_hops == 4'd0) begin
        forward = {1'b1, accept, ring_in_data[13:0]};
      end else begin
        forward = {ring_in_data[15:4], header_hops - 4'd1};
      end
    end else if (data_word & answer) begin
      forward = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_strobe <= 1'b0;
    end else begin
      ring_out_strobe <= take;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= forward;
  end

endmodule
