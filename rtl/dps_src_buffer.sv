// Source buffer holding one step of injection words for the assembly.
module dps_src_buffer
  import dps_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  src_valid,
  output logic                  src_ready,
  input  logic [127:0]          src_data,
  input  logic                  read,
  input  logic [2:0]            read_node,
  output logic                  full,
  output logic [383:0]          source
);

  localparam int WORDS = 3 * NODES;
  localparam logic [4:0] FULL_COUNT = 5'(WORDS);

  logic [4:0] count;          // words held
  logic       accept;
  logic       release_step;
  logic [4:0] count_next;

  // FILL AND RELEASE
  assign accept = src_valid & src_ready;
  assign release_step = read & (read_node == 3'(NODES - 1));
  assign full = count == FULL_COUNT;

  always_comb begin
    count_next = count;
    if (release_step) begin
      count_next = 5'd0;
    end else if (accept) begin
      count_next = count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 5'd0;
    end else begin
      count <= count_next;
    end
  end

  // src_ready falls in the cycle after rst_n is first sampled low, so no word
  // is taken in the first cycle in which the logic behind the port is in
  // reset. A local copy of the reset register masks it, because the rst_n
  // port's budget leaves too little time to cross the die.
  logic ready_pending;
  logic port_reset;

  (* keep *) always_ff @(posedge clk) begin
    port_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_pending <= 1'b0;
    end else begin
      ready_pending <= count_next != FULL_COUNT;
    end
  end

  assign src_ready = ready_pending & !port_reset;

  // STORAGE
  logic [WORDS-1:0][127:0] word;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic         word_clock;
    logic [127:0] value;

    dps_clock_gate #(
      .DRIVE(5)
    ) u_gate (
      .clk(clk),
      .enable(accept & (count == 5'(w))),
      .test_enable(scan_en),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= src_data;
    end

    assign word[w] = value;
  end

  // NODE READ
  logic [NODES-1:0][383:0] node;

  for (genvar i = 0; i < NODES; i++) begin : g_node
    assign node[i] = {word[3 * i + 2], word[3 * i + 1], word[3 * i]};
  end

  // Outside the assembly the node index runs past the last node, so it is
  // folded back to node 0 to keep the output known.
  logic [2:0] read_index;

  assign read_index = ({1'b0, read_node} < 4'(NODES)) ? read_node : 3'd0;

  always_ff @(posedge clk) begin
    source <= node[read_index];
  end

endmodule
