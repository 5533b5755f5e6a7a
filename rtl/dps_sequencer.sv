// Step sequencer that issues one decoded tile operation a cycle.
module dps_sequencer
  import dps_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   rst_n,
  input  logic                   step_start,
  output logic                   step_done,
  input  logic                   source_full,
  input  logic                   voltage_empty,
  input  logic                   config_idle,
  input  logic                   hold,
  input  logic [2:0]             converter,
  input  logic [NODES-1:0][7:0]  branch,
  output logic                   busy,
  output logic                   merged,
  output logic                   source_read,
  output logic [2:0]             source_node,
  output logic                   voltage_write,
  output logic [2:0]             voltage_node,
  output logic                   op_mac_valid,
  output logic                   op_mac_first,
  output logic                   op_mac_last,
  output logic                   op_mac_matrix,
  output logic                   op_mac_nbr,
  output logic [REG_ADDR_W-1:0]  op_mac_raddr,
  output logic [COEF_ADDR_W-1:0] op_mac_caddr,
  output logic [REG_ADDR_W-1:0]  op_mac_waddr,
  output logic                   op_add_valid,
  output logic                   op_add_sub,
  output logic                   op_add_src,
  output logic                   op_add_azero,
  output logic                   op_add_bzero,
  output logic [REG_ADDR_W-1:0]  op_add_raddr_a,
  output logic [REG_ADDR_W-1:0]  op_add_raddr_b,
  output logic [REG_ADDR_W-1:0]  op_add_waddr,
  output logic                   op_rd_valid,
  output logic [REG_ADDR_W-1:0]  op_rd_addr,
  output logic                   op_nbr_load,
  output logic                   op_nbr_shift
);

  // PROGRAM CYCLES
  // The count holds cycle t of the program while the operation for t is formed,
  // three cycles ahead of the tile read cycle.
  localparam logic [6:0] SOLVE_FIRST = 7'd2;
  localparam logic [6:0] COUPLE_FIRST = 7'(P_CYCLE);
  localparam logic [6:0] COUPLE_LAST = 7'(P_CYCLE + 11);
  localparam logic [6:0] SHIFT_LAST = 7'(P_CYCLE + 10);
  localparam logic [6:0] VOLTAGE_FIRST = 7'(P_CYCLE + 4);
  localparam logic [6:0] VOLTAGE_LAST = 7'(P_CYCLE + 3 + NODES);
  localparam logic [6:0] HISTORY_FIRST = 7'(Q_CYCLE);
  localparam logic [6:0] HISTORY_LAST = 7'(Q_CYCLE + 2 * NODES - 1);
  localparam logic [6:0] INJECT_FIRST = 7'(Q_CYCLE + 6);
  localparam logic [6:0] INJECT_LAST = 7'(Q_CYCLE + 2 * NODES + 5);
  localparam logic [6:0] CLEAR_FIRST = 7'(NODES);
  localparam logic [6:0] CLEAR_LAST = 7'(2 * NODES - 2);
  localparam logic [6:0] READOUT_FIRST = 7'(NODES + 6);
  localparam logic [6:0] DONE_COUNT = 7'(STEP_CYCLES - 3);
  localparam logic [6:0] FINAL_COUNT = 7'(STEP_CYCLES - 2);
  localparam logic [2:0] LAST_NODE = 3'(NODES - 1);
  localparam logic [3:0] GROUND = 4'(NODES);

  // Rows run converter first, then the other nodes in ascending order.
  function automatic logic [2:0] row_node(input logic [2:0] row, input logic [2:0] node);
    logic [2:0] previous;
    previous = row - 3'd1;
    if (row == 3'd0) begin
      return node;
    end
    if (previous < node) begin
      return previous;
    end
    return row;
  endfunction

  function automatic logic [2:0] other_node(input logic [2:0] index, input logic [2:0] node);
    if (index < node) begin
      return index;
    end
    return index + 3'd1;
  endfunction

  logic       start_port;       // step_start port register
  logic       pending;
  logic       running;
  logic [6:0] count;
  logic [2:0] row;
  logic [2:0] column;
  logic [6:0] readout_time;
  logic [3:0] readout_row;
  logic       request;
  logic       start;
  logic [2:0] conv;

  assign conv = converter;

  // START AND REQUEST
  // The request register is cleared by the rst_n port itself so that a
  // step_start in the first cycle with rst_n high is recorded.
  always_ff @(posedge clk) begin
    start_port <= step_start & rst_n;
  end

  assign request = pending | start_port;
  assign start = request & !running & source_full & voltage_empty & config_idle & !hold;
  assign merged = start_port & pending;
  assign busy = running;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      running <= 1'b0;
      count <= 7'd0;
    end else begin
      pending <= request & !start;
      if (start) begin
        running <= 1'b1;
      end else if (count == FINAL_COUNT) begin
        running <= 1'b0;
      end
      if (start) begin
        count <= 7'd0;
      end else if (running) begin
        count <= count + 7'd1;
      end
    end
  end

  // step_done falls in the cycle after rst_n is first sampled low. The rst_n
  // port reaches the output through a local copy of the reset register, not
  // through the output register's input, because the port's budget leaves too
  // little time to cross the die.
  logic done_pending;
  logic port_reset;

  (* keep *) always_ff @(posedge clk) begin
    port_reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= running & (count == DONE_COUNT);
    end
  end

  assign step_done = done_pending & !port_reset;

  // LOOP COUNTERS
  logic solving;
  logic readout;

  assign solving = running & (count >= SOLVE_FIRST) & (count < COUPLE_FIRST);
  assign readout = running & (count == readout_time) & (readout_row < 4'(NODES));

  always_ff @(posedge clk) begin
    if (reset) begin
      row <= 3'd0;
      column <= 3'd0;
      readout_time <= READOUT_FIRST;
      readout_row <= 4'd0;
    end else if (start) begin
      row <= 3'd0;
      column <= 3'd0;
      readout_time <= READOUT_FIRST;
      readout_row <= 4'd0;
    end else begin
      if (solving) begin
        if (column == LAST_NODE) begin
          column <= 3'd0;
          row <= row + 3'd1;
        end else begin
          column <= column + 3'd1;
        end
      end
      if (readout) begin
        readout_time <= readout_time + 7'(NODES);
        readout_row <= readout_row + 4'd1;
      end
    end
  end

  // SOURCE READ
  assign source_read = running & (count < 7'(NODES));
  assign source_node = count[2:0];

  // PHASE DECODE
  logic       assembling;
  logic       clearing;
  logic       coupling;
  logic       shifting;
  logic       differencing;
  logic       history;
  logic       injecting;
  logic [2:0] clear_offset;
  logic [3:0] couple_offset;
  logic [2:0] voltage_offset;
  logic [3:0] history_offset;
  logic [3:0] inject_offset;

  assign assembling = running & (count < 7'(NODES));
  assign clearing = running & (count >= CLEAR_FIRST) & (count <= CLEAR_LAST);
  assign coupling = running & (count >= COUPLE_FIRST) & (count <= COUPLE_LAST);
  assign shifting = running & (count >= COUPLE_FIRST) & (count <= SHIFT_LAST);
  assign differencing = running & (count >= VOLTAGE_FIRST) & (count <= VOLTAGE_LAST);
  assign history = running & (count >= HISTORY_FIRST) & (count <= HISTORY_LAST);
  assign injecting = running & (count >= INJECT_FIRST) & (count <= INJECT_LAST);

  assign clear_offset = 3'(count - CLEAR_FIRST);
  assign couple_offset = 4'(count - COUPLE_FIRST);
  assign voltage_offset = 3'(count - VOLTAGE_FIRST);
  assign history_offset = 4'(count - HISTORY_FIRST);
  assign inject_offset = 4'(count - INJECT_FIRST);

  // Branch ends for the difference or injection in this cycle
  logic [2:0] end_branch;
  logic [2:0] history_branch;
  logic [7:0] branch_ends;
  logic [3:0] near_end;
  logic [3:0] far_end;
  logic       near_ground;
  logic       far_ground;

  assign end_branch = differencing ? voltage_offset : inject_offset[3:1];
  assign history_branch = history_offset[3:1];
  assign branch_ends = branch[end_branch];
  assign near_end = branch_ends[3:0];
  assign far_end = branch_ends[7:4];
  assign near_ground = near_end >= GROUND;
  assign far_ground = far_end >= GROUND;

  // MAC OPERATION
  logic                   mac_valid;
  logic                   mac_first;
  logic                   mac_last;
  logic                   mac_matrix;
  logic                   mac_neighbor;
  logic [REG_ADDR_W-1:0]  mac_read;
  logic [COEF_ADDR_W-1:0] mac_coef;
  logic [REG_ADDR_W-1:0]  mac_write;
  logic [2:0]             solve_node;
  logic [2:0]             upper;
  logic [2:0]             lower;

  // Row r of the solve is node row_node(r, conv), kept as a registered table.
  // conv changes only between steps, because a configuration write waits for
  // step_done and no step starts while one is applied, and the first row is
  // solved more than NODES cycles after a start, so the table is always current.
  logic [NODES-1:0][2:0] row_table;

  always_ff @(posedge clk) begin
    for (int r = 0; r < NODES; r++) begin
      row_table[r] <= row_node(3'(r), conv);
    end
  end

  assign solve_node = row_table[row];
  assign upper = (solve_node > column) ? solve_node : column;
  assign lower = (solve_node > column) ? column : solve_node;

  always_comb begin
    mac_valid = 1'b0;
    mac_first = 1'b0;
    mac_last = 1'b0;
    mac_matrix = 1'b0;
    mac_neighbor = 1'b0;
    mac_read = '0;
    mac_coef = '0;
    mac_write = '0;
    if (solving) begin
      mac_valid = 1'b1;
      mac_first = column == 3'd0;
      mac_last = column == LAST_NODE;
      mac_read = i_addr(int'(column));
      mac_coef = z_word(int'(upper), int'(lower));
      mac_write = v_addr(int'(solve_node));
    end else if (coupling) begin
      mac_valid = 1'b1;
      mac_matrix = 1'b1;
      mac_first = count == COUPLE_FIRST;
      mac_last = count == COUPLE_LAST;
      mac_neighbor = count != COUPLE_FIRST;
      mac_read = v_addr(int'(conv));
      mac_coef = k_word(int'(couple_offset));
      mac_write = c_addr(int'(conv));
    end else if (history) begin
      mac_valid = 1'b1;
      mac_first = !history_offset[0];
      mac_last = history_offset[0];
      mac_write = h_addr(int'(history_branch));
      if (history_offset[0]) begin
        mac_read = h_addr(int'(history_branch));
        mac_coef = b_word(int'(history_branch));
      end else begin
        mac_read = i_addr(int'(history_branch));
        mac_coef = a_word(int'(history_branch));
      end
    end
  end

  // ADD OPERATION
  logic                  add_valid;
  logic                  add_sub;
  logic                  add_source;
  logic                  add_zero_a;
  logic                  add_zero_b;
  logic [REG_ADDR_W-1:0] add_read_a;
  logic [REG_ADDR_W-1:0] add_read_b;
  logic [REG_ADDR_W-1:0] add_write;
  logic [2:0]            clear_node;
  logic [3:0]            inject_node;

  assign clear_node = other_node(clear_offset, conv);
  assign inject_node = inject_offset[0] ? far_end : near_end;

  always_comb begin
    add_valid = 1'b0;
    add_sub = 1'b0;
    add_source = 1'b0;
    add_zero_a = 1'b0;
    add_zero_b = 1'b0;
    add_read_a = '0;
    add_read_b = '0;
    add_write = '0;
    if (assembling) begin
      add_valid = 1'b1;
      add_source = 1'b1;
      add_read_b = c_addr(int'(count[2:0]));
      add_write = i_addr(int'(count[2:0]));
    end else if (clearing) begin
      add_valid = 1'b1;
      add_zero_a = 1'b1;
      add_zero_b = 1'b1;
      add_write = c_addr(int'(clear_node));
    end else if (differencing) begin
      add_valid = 1'b1;
      add_sub = 1'b1;
      add_zero_a = near_ground;
      add_zero_b = far_ground;
      add_read_a = near_ground ? '0 : v_addr(int'(near_end[2:0]));
      add_read_b = far_ground ? '0 : v_addr(int'(far_end[2:0]));
      add_write = i_addr(int'(end_branch));
    end else if (injecting) begin
      // Near end subtracts, far end adds, and a ground end issues nothing.
      add_valid = inject_node < GROUND;
      add_sub = !inject_offset[0];
      add_read_a = c_addr(int'(inject_node[2:0]));
      add_read_b = h_addr(int'(end_branch));
      add_write = c_addr(int'(inject_node[2:0]));
    end
  end

  // READ PORT 3 AND NEIGHBOR
  logic [2:0] readout_node;

  assign readout_node = row_table[readout_row[2:0]];

  // OPERATION REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      op_mac_valid <= 1'b0;
      op_add_valid <= 1'b0;
      op_rd_valid <= 1'b0;
      op_nbr_load <= 1'b0;
      op_nbr_shift <= 1'b0;
    end else begin
      op_mac_valid <= mac_valid;
      op_add_valid <= add_valid;
      op_rd_valid <= readout;
      op_nbr_load <= readout & (readout_row == 4'd0);
      op_nbr_shift <= shifting;
    end
  end

  always_ff @(posedge clk) begin
    op_mac_first <= mac_first;
    op_mac_last <= mac_last;
    op_mac_matrix <= mac_matrix;
    op_mac_nbr <= mac_neighbor;
    op_mac_raddr <= mac_read;
    op_mac_caddr <= mac_coef;
    op_mac_waddr <= mac_write;
    op_add_sub <= add_sub;
    op_add_src <= add_source;
    op_add_azero <= add_zero_a;
    op_add_bzero <= add_zero_b;
    op_add_raddr_a <= add_read_a;
    op_add_raddr_b <= add_read_b;
    op_add_waddr <= add_write;
    op_rd_addr <= readout ? v_addr(int'(readout_node)) : '0;
  end

  // VOLTAGE BUFFER WRITE
  // A readout formed in cycle g reaches the buffer at the end of g + 7: the
  // operation register, two broadcast stages, the tile edge, the tile read
  // register and two return stages.
  logic [6:0]      write_delay;
  logic [6:0][2:0] node_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_delay <= '0;
    end else begin
      write_delay <= {write_delay[5:0], readout};
    end
  end

  always_ff @(posedge clk) begin
    node_delay <= {node_delay[5:0], readout_node};
  end

  assign voltage_write = write_delay[6];
  assign voltage_node = node_delay[6];

endmodule
