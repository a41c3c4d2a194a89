module wcp_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic [111:0] msg_header,
  input  logic         msg_partial,
  input  logic         msg_read,
  input  logic [63:0]  msg_mask,
  input  logic [511:0] msg_data,

  output logic         quarter_due,
  output logic [511:0] quarter_data,
  output logic [3:0]   quarter_headers,
  input  logic         quarter_written,
  input  logic         write_free,
  input  logic         flit_freed
);

  // lane sources, six kinds for each skid entry and then the H-slot form of each header
  localparam int KIND_HEADER = 0;
  localparam int KIND_BYTE_ENABLE = 1;
  localparam int KIND_DATA = 2;
  localparam int SOURCE_H_HEADER = 12;
  localparam int SOURCES = 14;

  function automatic logic [2:0] message_length(input logic read, input logic partial);
    if (read) begin
      return 3'd1;
    end
    if (partial) begin
      return 3'd6;
    end
    return 3'd5;
  endfunction

  function automatic logic [SOURCES-1:0] slot_source(
    input logic       entry,
    input logic [2:0] slot,
    input logic       partial,
    input logic       header_slot
  );
    int kind;
    logic [SOURCES-1:0] onehot;
    if (slot == 3'd0) begin
      kind = KIND_HEADER;
    end else if (partial && slot == 3'd1) begin
      kind = KIND_BYTE_ENABLE;
    end else if (partial) begin
      kind = KIND_DATA + int'(slot) - 2;
    end else begin
      kind = KIND_DATA + int'(slot) - 1;
    end
    onehot = '0;
    if (header_slot) begin
      onehot[SOURCE_H_HEADER + int'(entry)] = 1'b1;
    end else begin
      onehot[int'(entry) * 6 + kind] = 1'b1;
    end
    return onehot;
  endfunction

  // input skid buffer
  logic [1:0]   skid_count;
  logic         skid_head;
  logic [111:0] entry_header [2];
  logic [1:0]   entry_partial;
  logic [1:0]   entry_read;
  logic [63:0]  entry_mask [2];
  logic [511:0] entry_data [2];

  // slot choice state
  logic [1:0] flit_quarter;
  logic [2:0] slot_index;
  logic [3:0] header_count;
  logic [5:0] flits_held;
  logic       queue_full;

  // select and quarter registers
  logic                         select_valid;
  logic [4*SOURCES-1:0]         select;
  logic [3:0]                   select_headers;
  logic                         quarter_valid;
  logic                         allowed;

  assign queue_full = flits_held[5];
  assign quarter_due = select_valid | (quarter_valid & ~quarter_written);
  assign allowed = ~quarter_due | write_free;

  // slot choice for the next quarter
  typedef struct packed {
    logic [4*SOURCES-1:0]    lane_select;
    logic                    start;
    logic [1:0]              pops;
    logic [2:0]              slot_index;
    logic [3:0]              header_count;
  } choice_t;

  function automatic choice_t slot_choice(
    input logic arriving,
    input logic arriving_read,
    input logic arriving_partial
  );
    choice_t    choice;
    logic       current_valid;
    logic       current_read;
    logic       current_partial;
    logic       next_valid;
    logic       next_read;
    logic       next_partial;
    logic [3:0] current_length;
    logic [3:0] next_length;
    logic [3:0] first_lane;
    logic [3:0] last_lane;
    logic [3:0] current_end;
    logic [3:0] next_lane;
    logic [3:0] next_end;
    logic       place_current;
    logic       place_next;
    logic       current_ends;
    logic       next_ends;
    logic [4*SOURCES-1:0] lane_select;

    // current and next message, from the skid buffer or arriving at this edge
    current_valid = skid_count != 2'd0 || arriving;
    next_valid = skid_count == 2'd2 || (skid_count == 2'd1 && arriving);
    if (skid_count == 2'd0) begin
      current_read = arriving_read;
      current_partial = arriving_partial;
    end else begin
      current_read = entry_read[skid_head];
      current_partial = entry_partial[skid_head];
    end
    if (skid_count == 2'd2) begin
      next_read = entry_read[~skid_head];
      next_partial = entry_partial[~skid_head];
    end else begin
      next_read = arriving_read;
      next_partial = arriving_partial;
    end
    current_length = 4'(message_length(current_read, current_partial));
    next_length = 4'(message_length(next_read, next_partial));

    // a message carried over into a new flit leaves the H slot empty
    if (flit_quarter == 2'd0 && slot_index != 3'd0) begin
      first_lane = 4'd1;
    end else begin
      first_lane = 4'd0;
    end
    if (flit_quarter == 2'd3) begin
      last_lane = 4'd2;
    end else begin
      last_lane = 4'd3;
    end

    // A write whose header would fall in quarter 3 runs into the next flit. It is started only
    // with another message in hand, because that message then gives the next flit its header.
    place_current = current_valid;
    if (slot_index == 3'd0 && flit_quarter == 2'd3 && !current_read && !next_valid) begin
      place_current = 1'b0;
    end
    current_end = first_lane + current_length - 4'(slot_index) - 4'd1;
    current_ends = place_current && current_end <= last_lane;

    // the next message is never carried over into a new flit
    next_lane = current_end + 4'd1;
    next_end = next_lane + next_length - 4'd1;
    place_next = current_ends && next_valid && next_lane <= last_lane;
    if (!next_read && flit_quarter == 2'd3) begin
      place_next = 1'b0;
    end
    if (!next_read && flit_quarter == 2'd2 && next_end > 4'd6) begin
      place_next = 1'b0;
    end
    next_ends = place_next && next_end <= last_lane;

    // lane selects
    for (int lane = 0; lane < 4; lane++) begin
      lane_select[lane * SOURCES +: SOURCES] = '0;
      if (place_current && 4'(lane) >= first_lane && 4'(lane) <= current_end && 4'(lane) <= last_lane) begin
        lane_select[lane * SOURCES +: SOURCES] = slot_source(skid_head, slot_index + 3'(lane) - 3'(first_lane), current_partial, flit_quarter == 2'd0 && lane == 0);
      end
      if (place_next && 4'(lane) >= next_lane && 4'(lane) <= next_end && 4'(lane) <= last_lane) begin
        lane_select[lane * SOURCES +: SOURCES] = slot_source(~skid_head, 3'(lane) - 3'(next_lane), next_partial, 1'b0);
      end
    end
    choice.lane_select = lane_select;

    // A quarter of an open flit is written even when nothing is placed, which closes the flit.
    // A new flit is started only for a message and only with a free flit slot in the queue.
    choice.start = flit_quarter != 2'd0 || (current_valid && !queue_full);
    choice.pops = 2'(current_ends) + 2'(next_ends);

    if (current_ends && place_next && !next_ends) begin
      choice.slot_index = 3'(last_lane - next_lane + 4'd1);
    end else if (current_ends) begin
      choice.slot_index = 3'd0;
    end else if (place_current) begin
      choice.slot_index = slot_index + 3'(last_lane - first_lane + 4'd1);
    end else begin
      choice.slot_index = slot_index;
    end

    if (flit_quarter == 2'd0) begin
      choice.header_count = 4'd0;
    end else begin
      choice.header_count = header_count;
    end
    choice.header_count = choice.header_count + 4'(place_current && slot_index == 3'd0) + 4'(place_next);
    return choice;
  endfunction

  // The choice is made for each kind of arriving message, and the message's own flags pick the
  // result last, because they come from the drain across the block.
  logic    incoming;
  logic    emit;
  choice_t choice_none;
  choice_t choice_full;
  choice_t choice_partial;
  choice_t choice_read;
  choice_t choice;

  always_comb begin
    incoming = msg_valid & msg_ready;
    choice_none = slot_choice(1'b0, 1'b0, 1'b0);
    choice_full = slot_choice(1'b1, 1'b0, 1'b0);
    choice_partial = slot_choice(1'b1, 1'b0, 1'b1);
    choice_read = slot_choice(1'b1, 1'b1, 1'b0);
    if (!incoming) begin
      choice = choice_none;
    end else if (msg_read) begin
      choice = choice_read;
    end else if (msg_partial) begin
      choice = choice_partial;
    end else begin
      choice = choice_full;
    end
    emit = allowed && choice.start;
  end

  // skid buffer control
  logic [1:0] skid_pops;
  logic [1:0] skid_count_next;
  logic       skid_tail;
  logic [1:0] entry_load;

  always_comb begin
    if (emit) begin
      skid_pops = choice.pops;
    end else begin
      skid_pops = 2'd0;
    end
    skid_count_next = skid_count + 2'(incoming) - skid_pops;
    skid_tail = skid_head ^ (skid_count == 2'd1);
    entry_load[0] = incoming & ~skid_tail;
    entry_load[1] = incoming & skid_tail;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_head <= 1'b0;
      msg_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_head <= skid_head ^ skid_pops[0];
      msg_ready <= skid_count_next != 2'd2;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [111:0] header;
    logic         partial;
    logic         read;
    logic [63:0]  mask;
    logic [511:0] data;

    wcp_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load[entry]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header <= msg_header;
      partial <= msg_partial;
      read <= msg_read;
      mask <= msg_mask;
      data <= msg_data;
    end

    assign entry_header[entry] = header;
    assign entry_partial[entry] = partial;
    assign entry_read[entry] = read;
    assign entry_mask[entry] = mask;
    assign entry_data[entry] = data;
  end

  // slot choice state
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_quarter <= 2'd0;
      slot_index <= 3'd0;
      header_count <= 4'd0;
    end else if (emit) begin
      flit_quarter <= flit_quarter + 2'd1;
      slot_index <= choice.slot_index;
      header_count <= choice.header_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flits_held <= 6'd0;
    end else begin
      flits_held <= flits_held + 6'(emit && flit_quarter == 2'd0) - 6'(flit_freed);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select <= '0;
      select_headers <= 4'd0;
    end else begin
      select_valid <= emit;
      select <= choice.lane_select;
      select_headers <= choice.header_count;
    end
  end

  // placement
  logic [128*SOURCES-1:0] source;
  logic [511:0]           placed;

  always_comb begin
    source = '0;
    for (int entry = 0; entry < 2; entry++) begin
      source[128 * (entry * 6 + KIND_HEADER) +: 112] = entry_header[entry];
      source[128 * (entry * 6 + KIND_BYTE_ENABLE) +: 64] = entry_mask[entry];
      source[128 * (entry * 6 + KIND_DATA) +: 512] = entry_data[entry];
      source[128 * (SOURCE_H_HEADER + entry) + 16 +: 112] = entry_header[entry];
    end

    placed = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < SOURCES; index++) begin
        placed[128 * lane +: 128] = placed[128 * lane +: 128] | ({128{select[lane * SOURCES + index]}} & source[128 * index +: 128]);
      end
    end
  end

  // quarter register, the flit-queue write data
  logic quarter_clk;

  wcp_clock_gate u_quarter_gate (
    .clk     (clk),
    .en      (select_valid),
    .test_en (test_en),
    .gclk    (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    quarter_data <= placed;
    quarter_headers <= select_headers;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= quarter_due;
    end
  end

endmodule
