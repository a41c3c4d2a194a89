module wcp_arbiter (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_en,

  input  logic [3:0][1:0]     slot_valid,
  input  logic [3:0][1:0]     slot_fresh,
  input  logic [3:0]          head_slot,
  input  logic [7:0][1:0]     slot_opcode,
  input  logic [7:0][39:0]    slot_line,
  input  logic [7:0][511:0]   slot_data,
  input  logic [7:0][63:0]    slot_mask,
  input  logic [7:0][11:0]    slot_tag,
  input  logic [7:0][3:0]     slot_meta,
  output logic [3:0]          pop,

  input  logic                l1_hold,
  input  logic [3:0]          pipe_port_busy,
  output logic                l1_valid,
  output logic [1:0]          l1_port,
  output logic [1:0]          l1_opcode,
  output logic [39:0]         l1_line,
  output logic [511:0]        l1_data,
  output logic [63:0]         l1_mask,
  output logic [11:0]         l1_tag,
  output logic [3:0]          l1_meta
);

  localparam logic [1:0] OP_FENCE = 2'd2;

  logic [7:0]          valid;
  logic [7:0]          fresh;
  logic [63:0]         older;
  logic [15:0]         head_older;
  logic [3:0][2:0]     head_index;
  logic [3:0]          head_valid;
  logic [3:0]          candidate;
  logic [3:0]          oldest;
  logic [1:0]          turn;
  logic [3:0]          grant;
  logic [1:0]          grant_port;
  logic [7:0]          select;
  logic [1:0]          next_opcode;
  logic [39:0]         next_line;
  logic [511:0]        next_data;
  logic [63:0]         next_mask;
  logic [11:0]         next_tag;
  logic [3:0]          next_meta;
  logic                load;
  logic                l1_clk;

  assign valid = slot_valid;
  assign fresh = slot_fresh;

  // age matrix over the skid slots. Bit (i, j) is set when slot i was
  // accepted before slot j, and is written one edge after the handshake of
  // j, so a fresh slot counts as younger than every slot that is not fresh.
  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      if (i / 2 == j / 2) begin : g_same_port
        assign older[8 * i + j] = 1'b0;
      end else begin : g_other_port
        logic earlier;

        always_ff @(posedge clk) begin
          if (rst) begin
            earlier <= 1'b0;
          end else if (fresh[j]) begin
            earlier <= valid[i] & ~fresh[i];
          end else if (fresh[i]) begin
            earlier <= 1'b0;
          end
        end

        assign older[8 * i + j] = ~fresh[i] & (fresh[j] | earlier);
      end
    end
  end

  // candidates
  for (genvar p = 0; p < 4; p++) begin : g_candidate
    logic fence_blocked;

    assign head_index[p] = {2'(p), head_slot[p]};
    assign head_valid[p] = valid[head_index[p]];
    assign fence_blocked = (slot_opcode[head_index[p]] == OP_FENCE) & ((l1_valid & (l1_port == 2'(p))) | pipe_port_busy[p]);
    assign candidate[p] = head_valid[p] & ~fence_blocked;
  end

  // oldest handshake first
  for (genvar q = 0; q < 4; q++) begin : g_head_row
    for (genvar p = 0; p < 4; p++) begin : g_head_column
      assign head_older[4 * q + p] = older[{head_index[q], head_index[p]}];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      oldest[p] = candidate[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p && candidate[q] && head_older[4 * q + p]) begin
          oldest[p] = 1'b0;
        end
      end
    end
  end

  // rotating priority between heads of the same cycle
  always_comb begin
    grant = '0;
    grant_port = '0;
    for (int k = 3; k >= 0; k--) begin
      if (oldest[2'(turn + 2'(k))]) begin
        grant = '0;
        grant[2'(turn + 2'(k))] = 1'b1;
        grant_port = 2'(turn + 2'(k));
      end
    end
  end

  assign load = (|grant) & ~l1_hold;
  assign pop = l1_hold ? 4'b0 : grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
      l1_valid <= 1'b0;
    end else if (!l1_hold) begin
      l1_valid <= |grant;
      if (|grant) begin
        turn <= grant_port + 2'd1;
      end
    end
  end

  // L1 register
  wcp_clock_gate u_l1_clock_gate (
    .clk     (clk),
    .en      (load),
    .test_en (test_en),
    .gclk    (l1_clk)
  );

  // one-hot selection of the granted head among the eight slots
  for (genvar k = 0; k < 8; k++) begin : g_select
    assign select[k] = grant[k / 2] & (head_slot[k / 2] == 1'(k % 2));
  end

  always_comb begin
    next_opcode = '0;
    next_line = '0;
    next_data = '0;
    next_mask = '0;
    next_tag = '0;
    next_meta = '0;
    for (int k = 0; k < 8; k++) begin
      next_opcode |= {2{select[k]}} & slot_opcode[k];
      next_line |= {40{select[k]}} & slot_line[k];
      next_data |= {512{select[k]}} & slot_data[k];
      next_mask |= {64{select[k]}} & slot_mask[k];
      next_tag |= {12{select[k]}} & slot_tag[k];
      next_meta |= {4{select[k]}} & slot_meta[k];
    end
  end

  always_ff @(posedge l1_clk) begin
    l1_port <= grant_port;
    l1_opcode <= next_opcode;
    l1_line <= next_line;
    l1_data <= next_data;
    l1_mask <= next_mask;
    l1_tag <= next_tag;
    l1_meta <= next_meta;
  end

endmodule
