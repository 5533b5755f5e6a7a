// Voltage buffer collecting one step of node rows for the output stream.
module dps_volt_buffer
  import dps_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic [2:0]   write_node,
  input  logic [383:0] voltage,
  output logic         empty,
  output logic         volt_valid,
  input  logic         volt_ready,
  output logic [127:0] volt_data
);

  localparam int WORDS = 3 * NODES;
  localparam logic [4:0] LAST_WORD = 5'(WORDS - 1);
  localparam logic [3:0] LAST_ROW = 4'(NODES - 1);

  logic [3:0] rows;           // rows written this step
  logic [4:0] word_index;     // word in volt_data
  logic       transfer;
  logic       last_transfer;
  logic       first_load;

  // ROW COUNT AND STREAM STATE
  logic [4:0] index_next;
  logic       valid_next;

  assign transfer = volt_valid & volt_ready;
  assign last_transfer = transfer & (word_index == LAST_WORD);
  assign first_load = write & (rows == LAST_ROW);
  assign empty = rows == 4'd0;
  assign index_next = last_transfer ? 5'd0 : transfer ? word_index + 5'd1 : word_index;
  assign valid_next = first_load | (volt_valid & !last_transfer);

  always_ff @(posedge clk) begin
    if (reset) begin
      rows <= 4'd0;
      word_index <= 5'd0;
    end else begin
      if (last_transfer) begin
        rows <= 4'd0;
      end else if (write) begin
        rows <= rows + 4'd1;
      end
      word_index <= index_next;
    end
  end

  // volt_valid falls in the cycle after rst_n is first sampled low, as
  // src_ready does. A local copy of the reset register masks it, because the
  // rst_n port's budget leaves too little time to cross the die.
  logic valid_pending;
  logic port_reset;

  (* keep *) always_ff @(posedge clk) begin
    port_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pending <= 1'b0;
    end else begin
      valid_pending <= valid_next;
    end
  end

  assign volt_valid = valid_pending & !port_reset;

  // STORAGE
  // Words shift toward the output, so that each word's only wires run to its
  // neighbours. A word loads its row when its node is written and its
  // neighbour's value on a shift. Writes and shifts never meet, because a
  // step's rows are written only into an empty buffer.
  logic [WORDS-1:0][127:0] word;
  logic                    shift;
  logic                    shift_next;
  logic [NODES-1:0]        node_shift;   // shift, one register for each node's words

  // The three words of a node take their shift from a register of their own,
  // which is loaded with shift's next value. One enable for all 24 word gates
  // missed setup along the east arm of the horizontal band.
  assign shift_next = valid_next & !(valid_pending & !transfer);

  for (genvar n = 0; n < NODES; n++) begin : g_node_shift
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        node_shift[n] <= 1'b0;
      end else begin
        node_shift[n] <= shift_next;
      end
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic         word_clock;
    logic         load;
    logic         enable;
    logic [127:0] value;
    logic [127:0] next_value;

    assign load = write & (write_node == 3'(w / 3));

    // The last word has no neighbour behind it and loads only its row.
    if (w == WORDS - 1) begin : g_last
      assign next_value = voltage[128 * (w % 3) +: 128];
      assign enable = load;
    end else begin : g_shift
      assign next_value = load ? voltage[128 * (w % 3) +: 128] : word[w + 1];
      assign enable = load | node_shift[w / 3];
    end

    dps_clock_gate #(
      .DRIVE(5)
    ) u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= next_value;
    end

    assign word[w] = value;
  end

  // OUTPUT WORD
  // volt_data and a spare word form a two-word queue behind the shifting
  // words. The first word is loaded with the last row. Node 0 is row 0 or
  // row 1, so word 0 is never written in that cycle. From then on word 1
  // enters the queue on each shift. The words shift only while the spare
  // word is empty, so that volt_ready reaches only the two output registers
  // and never the 24 word gates. The spare word is full after a cycle in
  // which the stream was valid and no word was taken.
  logic         spare_full;
  logic [127:0] spare;
  logic [127:0] load_word;
  logic         data_clock;
  logic         spare_clock;

  assign shift = valid_pending & !spare_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_full <= 1'b0;
    end else begin
      spare_full <= valid_pending & !transfer;
    end
  end

  assign load_word = !valid_pending ? word[0] : spare_full ? spare : word[1];

  dps_clock_gate #(
    .DRIVE(5)
  ) u_spare_gate (
    .clk(clk),
    .enable(shift & !transfer),
    .test_enable(scan_en),
    .gated_clk(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare <= word[1];
  end

  dps_clock_gate #(
    .DRIVE(5)
  ) u_data_gate (
    .clk(clk),
    .enable(first_load | (transfer & !last_transfer)),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    volt_data <= load_word;
  end

endmodule
