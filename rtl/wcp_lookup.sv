module wcp_lookup #(
  parameter int CAM_DEPTH = 64
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 l1_valid,
  input  logic [1:0]           l1_port,
  input  logic [1:0]           l1_opcode,
  input  logic [39:0]          l1_line,
  input  logic [511:0]         l1_data,
  input  logic [63:0]          l1_mask,
  input  logic [11:0]          l1_tag,
  input  logic [3:0]           l1_meta,
  output logic                 l1_hold,
  output logic [3:0]           pipe_port_busy,
  output logic [3:0]           fence_done,

  input  logic                 cfg_combine_en,
  input  logic [5:0]           cfg_age_limit,
  input  logic [2:0]           cfg_age_scale,
  input  logic                 cfg_flush,
  output logic [6:0]           stat_free_entries,
  output logic [3:0]           stat_reads_waiting,
  output logic [3:0]           stat_fence_pending,

  output logic                 buffer_write_en,
  output logic [5:0]           buffer_write_entry,
  output logic [511:0]         buffer_write_data,
  output logic [63:0]          buffer_write_mask,
  output logic [63:0]          valid_write_data,
  output logic [63:0]          valid_write_mask,
  output logic                 valid_read_en,
  output logic [5:0]           valid_read_entry,
  input  logic [63:0]          valid_read_data,

  output logic [CAM_DEPTH-1:0] drain_entry_ready,
  output logic [CAM_DEPTH-1:0] drain_entry_full,
  output logic                 drain_read_valid,
  output logic                 drain_read_ready,
  output logic                 drain_bypass_valid,
  output logic [5:0]           drain_bypass_entry,
  input  logic                 drain_write_select,
  input  logic [5:0]           drain_select_entry,
  input  logic [CAM_DEPTH-1:0] drain_select_onehot,
  input  logic                 drain_read_select,
  input  logic                 drain_free,
  input  logic [5:0]           drain_free_entry,
  input  logic                 drain_read_release,
  input  logic                 drain_valid_busy,
  input  logic [3:0]           drain_held_read_port,
  input  logic [CAM_DEPTH-1:0] drain_header_onehot,
  output logic [39:0]          drain_entry_line,
  output logic [3:0]           drain_entry_meta,
  output logic [11:0]          drain_entry_tag,
  output logic [1:0]           drain_entry_port,
  output logic [39:0]          drain_read_line,
  output logic [3:0]           drain_read_meta,
  output logic [11:0]          drain_read_tag,
  output logic [1:0]           drain_read_port
);

  function automatic logic [5:0] encode(input logic [CAM_DEPTH-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      if (onehot[entry]) begin
        index = index | entry[5:0];
      end
    end
    return index;
  endfunction

  function automatic logic [CAM_DEPTH-1:0] decode(input logic enable, input logic [5:0] index);
    logic [CAM_DEPTH-1:0] onehot;
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      onehot[entry] = enable && (index == entry[5:0]);
    end
    return onehot;
  endfunction

  localparam logic [1:0] OPCODE_WRITE = 2'd0;
  localparam logic [1:0] OPCODE_READ = 2'd1;
  localparam logic [1:0] OPCODE_FENCE = 2'd2;

  // pipeline registers
  logic                 l2_valid;
  logic [1:0]           l2_port;
  logic                 l2_write;
  logic                 l2_read;
  logic                 l2_fence;
  logic [39:0]          l2_line;
  logic [3:0]           l2_meta;
  logic [11:0]          l2_tag;
  logic [511:0]         l2_data;
  logic [63:0]          l2_mask;
  logic                 l2_mask_full;
  logic [CAM_DEPTH-1:0] l2_line_vector;
  logic [CAM_DEPTH-1:0] l2_meta_vector;
  logic [7:0]           l2_queue_vector;
  logic                 l2_match_line;
  logic                 l2_match_meta;
  // entry indices are kept out of fsm extraction, which does not finish on them
  (* fsm_encoding = "none" *) logic [5:0]           l2_target;

  logic                 l3_valid;
  logic [1:0]           l3_port;
  logic                 l3_write;
  logic                 l3_read;
  logic                 l3_fence;
  logic [39:0]          l3_line;
  logic [3:0]           l3_meta;
  logic [11:0]          l3_tag;
  logic [511:0]         l3_data;
  logic [63:0]          l3_mask;
  logic                 l3_mask_full;
  logic                 l3_alloc;
  (* fsm_encoding = "none" *) logic [5:0]           l3_entry;
  logic [CAM_DEPTH-1:0] l3_candidate;
  logic                 l3_close;
  logic                 l3_same_previous;
  logic                 l3_pred_valid;
  (* fsm_encoding = "none" *) logic [5:0]           l3_pred_entry;
  logic [7:0]           l3_read_wait;
  logic [63:0]          l3_valid_data;
  logic [63:0]          l3_valid_mask;

  logic                 previous_alloc;
  logic [63:0]          previous_mask;

  // unit outputs
  logic [CAM_DEPTH-1:0] cam_line_equal;
  logic [CAM_DEPTH-1:0] cam_meta_equal;
  logic [CAM_DEPTH-1:0] entry_valid;
  logic [CAM_DEPTH-1:0] entry_open;
  logic [CAM_DEPTH-1:0] entry_tail;
  logic [CAM_DEPTH-1:0] close_early;
  logic [CAM_DEPTH-1:0] next_free_onehot;
  logic                 no_free_entry;
  logic                 leave_valid;
  logic [5:0]           leave_entry;
  logic [7:0]           queue_line_equal;
  logic [7:0]           queue_waiting;
  logic [7:0]           queue_slot_valid;
  logic [3:0]           queue_count;
  logic [3:0]           queue_port_busy;
  logic [2:0]           queue_push_slot;
  logic                 read_leave_valid;
  logic [2:0]           read_leave_slot;

  // L3 requests seen by the stages behind
  logic [CAM_DEPTH-1:0] l3_write_onehot;
  logic [CAM_DEPTH-1:0] l3_alloc_onehot;
  logic [7:0]           l3_push_onehot;
  logic [CAM_DEPTH-1:0] free_onehot;

  assign l3_push_onehot = (l3_valid && l3_read) ? (8'd1 << queue_push_slot) : 8'd0;
  assign free_onehot = decode(drain_free, drain_free_entry);

  // L1: compares
  logic                 l1_write;
  logic                 l1_match_l2_line;
  logic                 l1_match_l2_meta;
  logic                 l1_match_l3_line;
  logic                 l1_match_l3_meta;
  logic [CAM_DEPTH-1:0] l1_line_vector;
  logic [CAM_DEPTH-1:0] l1_meta_vector;
  logic [7:0]           l1_queue_vector;
  logic [5:0]           l1_target;

  assign l1_write = (l1_opcode == OPCODE_WRITE);
  assign l1_match_l2_line = l2_valid && (l1_line == l2_line);
  assign l1_match_l2_meta = (l1_meta == l2_meta);
  assign l1_match_l3_line = l3_valid && (l1_line == l3_line);
  assign l1_match_l3_meta = (l1_meta == l3_meta);

  assign l1_line_vector = (cam_line_equal & entry_valid & ~free_onehot) | (l3_alloc_onehot & {CAM_DEPTH{l1_match_l3_line}});
  assign l1_meta_vector = (cam_meta_equal & entry_valid) | (l3_alloc_onehot & {CAM_DEPTH{l1_match_l3_line && l1_match_l3_meta}});
  assign l1_queue_vector = (queue_line_equal & queue_waiting) | (l3_push_onehot & {8{l1_match_l3_line}});

  // byte-valid read address for a merge
  always_comb begin
    if (l1_match_l3_line && l1_match_l3_meta && l3_write && l3_alloc) begin
      l1_target = l3_entry;
    end else begin
      l1_target = encode(cam_line_equal & cam_meta_equal & entry_open);
    end
  end

  // L2: decision
  logic                 forward_alloc;
  logic [CAM_DEPTH-1:0] line_now;
  logic [CAM_DEPTH-1:0] meta_now;
  logic [CAM_DEPTH-1:0] candidate;
  logic                 candidate_any;
  logic [5:0]           candidate_entry;
  logic                 candidate_same_meta;
  logic                 candidate_in_l3;
  logic [CAM_DEPTH-1:0] tail_vector;
  logic                 tail_any;
  logic [5:0]           tail_entry;
  logic [7:0]           queue_now;
  logic                 full_late;
  logic                 hit;
  logic                 allocate;
  logic                 queue_full;
  logic                 advance;

  assign forward_alloc = l2_match_line && l3_valid && l3_write && l3_alloc;
  assign line_now = l2_line_vector | (l3_alloc_onehot & {CAM_DEPTH{forward_alloc}});
  assign meta_now = l2_meta_vector | (l3_alloc_onehot & {CAM_DEPTH{forward_alloc && l2_match_meta}});
  assign candidate = line_now & (entry_open | l3_alloc_onehot) & ~close_early;
  assign candidate_any = (candidate != '0);
  assign candidate_entry = encode(candidate);
  assign candidate_same_meta = ((candidate & meta_now) != '0);
  assign candidate_in_l3 = ((candidate & l3_write_onehot) != '0);

  assign tail_vector = forward_alloc ? l3_alloc_onehot : (line_now & entry_tail);
  assign tail_any = (tail_vector != '0);
  assign tail_entry = encode(tail_vector);
  assign queue_now = (l2_queue_vector & queue_waiting) | (l3_push_onehot & {8{l2_match_line}});

  // a merge into an entry that the request in L3 fills must open a new entry instead
  assign hit = l2_write && candidate_any && candidate_same_meta && !(candidate_in_l3 && full_late);
  assign allocate = l2_write && !hit;

  assign queue_full = (queue_count == 4'd8) || ((queue_count == 4'd7) && l3_valid && l3_read);
  assign l1_hold = l2_valid && ((l2_write && (no_free_entry || drain_valid_busy)) || (l2_read && queue_full));
  assign advance = !l1_hold;

  // L2 register
  logic l2_load;
  logic l2_payload_clk;

  assign l2_load = advance && l1_valid;

  wcp_clock_gate u_l2_gate (
    .clk     (clk),
    .en      (l2_load),
    .test_en (test_en),
    .gclk    (l2_payload_clk)
  );

  always_ff @(posedge l2_payload_clk) begin
    l2_port <= l1_port;
    l2_line <= l1_line;
    l2_meta <= l1_meta;
    l2_tag <= l1_tag;
    l2_data <= l1_data;
    l2_mask <= l1_mask;
    l2_mask_full <= (l1_mask == '1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
      l2_write <= 1'b0;
      l2_read <= 1'b0;
      l2_fence <= 1'b0;
      l2_line_vector <= '0;
      l2_meta_vector <= '0;
      l2_queue_vector <= '0;
      l2_match_line <= 1'b0;
      l2_match_meta <= 1'b0;
      l2_target <= '0;
    end else if (advance) begin
      l2_valid <= l1_valid;
      l2_write <= l1_valid && l1_write;
      l2_read <= l1_valid && (l1_opcode == OPCODE_READ);
      l2_fence <= l1_valid && (l1_opcode == OPCODE_FENCE);
      l2_line_vector <= l1_line_vector;
      l2_meta_vector <= l1_meta_vector;
      l2_queue_vector <= l1_queue_vector;
      l2_match_line <= l1_match_l2_line;
      l2_match_meta <= l1_match_l2_meta;
      l2_target <= l1_target;
    end else begin
      // stalled in L2: absorb the changes of the request now leaving L3
      l2_line_vector <= line_now & ~free_onehot;
      l2_meta_vector <= meta_now;
      l2_queue_vector <= queue_now;
      l2_match_line <= 1'b0;
      l2_match_meta <= 1'b0;
      l2_target <= candidate_entry;
    end
  end

  // L3 register
  logic l3_load;
  logic l3_payload_clk;

  assign l3_load = advance && l2_valid;

  wcp_clock_gate u_l3_gate (
    .clk     (clk),
    .en      (l3_load),
    .test_en (test_en),
    .gclk    (l3_payload_clk)
  );

  always_ff @(posedge l3_payload_clk) begin
    l3_port <= l2_port;
    l3_line <= l2_line;
    l3_meta <= l2_meta;
    l3_tag <= l2_tag;
    l3_data <= l2_data;
    l3_mask <= l2_mask;
    l3_mask_full <= l2_mask_full;
    l3_alloc <= allocate;
    l3_entry <= hit ? candidate_entry : encode(next_free_onehot);
    l3_candidate <= candidate;
    l3_close <= l2_read || allocate;
    l3_same_previous <= hit && candidate_in_l3;
    l3_pred_valid <= (l2_read || allocate) && tail_any;
    l3_pred_entry <= tail_entry;
    l3_read_wait <= allocate ? queue_now : 8'd0;
    l3_valid_data <= allocate ? l2_mask : '1;
    l3_valid_mask <= allocate ? '1 : l2_mask;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l3_valid <= 1'b0;
      l3_write <= 1'b0;
      l3_read <= 1'b0;
      l3_fence <= 1'b0;
      l3_write_onehot <= '0;
      l3_alloc_onehot <= '0;
    end else begin
      l3_valid <= l3_load;
      l3_write <= l3_load && l2_write;
      l3_read <= l3_load && l2_read;
      l3_fence <= l3_load && l2_fence;
      // one-hot copies of the target keep decoders out of the L2 decision
      l3_write_onehot <= (l3_load && l2_write) ? (hit ? candidate : next_free_onehot) : '0;
      l3_alloc_onehot <= (l3_load && allocate) ? next_free_onehot : '0;
    end
  end

  // request that wrote at the edge of this request's byte-valid read
  always_ff @(posedge clk) begin
    if (l3_write) begin
      previous_alloc <= l3_alloc;
      previous_mask <= l3_mask;
    end
  end

  // L3: full test and state changes
  logic        ignore_read;
  logic [63:0] merged_mask;
  logic        pred_valid_now;
  logic [7:0]  read_wait_now;
  logic [7:0]  read_leave_onehot;

  assign ignore_read = l3_alloc || (l3_same_previous && previous_alloc);
  assign merged_mask = (ignore_read ? 64'd0 : valid_read_data) | (l3_same_previous ? previous_mask : 64'd0) | l3_mask;
  assign full_late = l3_write && (merged_mask == '1);

  assign read_leave_onehot = read_leave_valid ? (8'd1 << read_leave_slot) : 8'd0;
  assign pred_valid_now = l3_pred_valid && !(leave_valid && (leave_entry == l3_pred_entry));
  assign read_wait_now = l3_read_wait & ~read_leave_onehot;

  assign drain_bypass_valid = l3_write && l3_alloc && l3_mask_full && !pred_valid_now && (read_wait_now == 8'd0);
  assign drain_bypass_entry = l3_entry;

  // line buffer ports
  assign buffer_write_en = l3_write;
  assign buffer_write_entry = l3_entry;
  assign buffer_write_data = l3_data;
  assign buffer_write_mask = l3_mask;
  assign valid_write_data = l3_valid_data;
  assign valid_write_mask = l3_valid_mask;
  assign valid_read_en = l2_write && !drain_valid_busy;
  assign valid_read_entry = l2_target;

  // units
  wcp_cam #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_cam (
    .clk          (clk),
    .rst          (rst),
    .test_en      (test_en),
    .write_onehot (l3_alloc_onehot),
    .write_line   (l3_line),
    .write_meta   (l3_meta),
    .write_tag    (l3_tag),
    .write_port   (l3_port),
    .compare_line (l1_line),
    .compare_meta (l1_meta),
    .line_equal   (cam_line_equal),
    .meta_equal   (cam_meta_equal),
    .read_onehot  (drain_header_onehot),
    .read_line    (drain_entry_line),
    .read_meta    (drain_entry_meta),
    .read_tag     (drain_entry_tag),
    .read_port    (drain_entry_port),
    .entry_open   (entry_open)
  );

  logic [3:0] pipe_busy_all;

  assign pipe_busy_all = pipe_port_busy | (l1_valid ? (4'd1 << l1_port) : 4'd0);

  wcp_tracker #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_tracker (
    .clk              (clk),
    .rst              (rst),
    .cfg_combine_en   (cfg_combine_en),
    .cfg_age_limit    (cfg_age_limit),
    .cfg_age_scale    (cfg_age_scale),
    .cfg_flush        (cfg_flush),
    .alloc_en         (l3_write && l3_alloc),
    .target_onehot    (l3_write_onehot),
    .target_port      (l3_port),
    .target_close     (l3_write && l3_mask_full),
    .target_full      (full_late),
    .close_onehot     (l3_candidate & {CAM_DEPTH{l3_valid && l3_close}}),
    .fence_en         (l3_fence),
    .fence_port       (l3_port),
    .pred_valid_in    (pred_valid_now),
    .pred_entry_in    (l3_pred_entry),
    .read_wait_in     (read_wait_now),
    .old_tail_valid   (l3_write && l3_alloc && l3_pred_valid),
    .old_tail_entry   (l3_pred_entry),
    .select_valid     (drain_write_select),
    .select_entry     (drain_select_entry),
    .select_onehot    (drain_select_onehot),
    .free_en          (drain_free),
    .free_entry       (drain_free_entry),
    .read_leave_valid (read_leave_valid),
    .read_leave_slot  (read_leave_slot),
    .queue_port_busy  (queue_port_busy | drain_held_read_port),
    .pipe_port_busy   (pipe_busy_all),
    .queue_slot_valid (queue_slot_valid),
    .pipe_empty       (!l1_valid && !l2_valid && !l3_valid),
    .pass_valid       (l3_valid),
    .entry_valid      (entry_valid),
    .entry_open       (entry_open),
    .entry_tail       (entry_tail),
    .entry_full       (drain_entry_full),
    .entry_ready      (drain_entry_ready),
    .close_early      (close_early),
    .next_free_onehot (next_free_onehot),
    .no_free_entry    (no_free_entry),
    .free_count       (stat_free_entries),
    .leave_valid      (leave_valid),
    .leave_entry      (leave_entry),
    .fence_done       (fence_done),
    .fence_pending    (stat_fence_pending)
  );

  wcp_read_queue #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_read_queue (
    .clk               (clk),
    .rst               (rst),
    .test_en           (test_en),
    .push_en           (l3_read),
    .push_line         (l3_line),
    .push_tag          (l3_tag),
    .push_port         (l3_port),
    .push_meta         (l3_meta),
    .push_wait_valid   (pred_valid_now),
    .push_wait_entry   (l3_pred_entry),
    .push_slot         (queue_push_slot),
    .compare_line      (l1_line),
    .line_equal        (queue_line_equal),
    .slot_waiting      (queue_waiting),
    .slot_valid        (queue_slot_valid),
    .count             (queue_count),
    .port_busy         (queue_port_busy),
    .head_valid        (drain_read_valid),
    .head_ready        (drain_read_ready),
    .select            (drain_read_select),
    .leave_valid       (read_leave_valid),
    .leave_slot        (read_leave_slot),
    .release_oldest    (drain_read_release),
    .oldest_line       (drain_read_line),
    .oldest_tag        (drain_read_tag),
    .oldest_port       (drain_read_port),
    .oldest_meta       (drain_read_meta),
    .entry_leave_valid (leave_valid),
    .entry_leave       (leave_entry),
    .entry_valid       (entry_valid)
  );

  // status
  assign pipe_port_busy = (l2_valid ? (4'd1 << l2_port) : 4'd0) | (l3_valid ? (4'd1 << l3_port) : 4'd0);
  assign stat_reads_waiting = queue_count;

  // checks
  logic [CAM_DEPTH-1:0] l3_entry_valid;

  assign l3_entry_valid = entry_valid & decode(1'b1, l3_pred_entry);

  merge_into_open_entry: assert property (@(posedge clk) disable iff (rst) !(l3_write && !l3_alloc) || ((entry_open & l3_write_onehot) != '0));
  alloc_into_free_entry: assert property (@(posedge clk) disable iff (rst) !(l3_write && l3_alloc) || ((entry_valid & l3_write_onehot) == '0));
  dependency_on_live_entry: assert property (@(posedge clk) disable iff (rst) !((l3_write || l3_read) && pred_valid_now) || (l3_entry_valid != '0));
  dependency_on_live_read: assert property (@(posedge clk) disable iff (rst) !(l3_write) || ((read_wait_now & ~queue_slot_valid & ~l3_push_onehot) == 8'd0));
  line_vector_live: assert property (@(posedge clk) disable iff (rst) !(l2_valid) || ((l2_line_vector & ~entry_valid) == '0));

endmodule
