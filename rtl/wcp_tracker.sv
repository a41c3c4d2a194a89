module wcp_tracker #(
  parameter int CAM_DEPTH = 64
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 cfg_combine_en,
  input  logic [5:0]           cfg_age_limit,
  input  logic [2:0]           cfg_age_scale,
  input  logic                 cfg_flush,

  input  logic                 alloc_en,
  input  logic [CAM_DEPTH-1:0] target_onehot,
  input  logic [1:0]           target_port,
  input  logic                 target_close,
  input  logic                 target_full,
  input  logic [CAM_DEPTH-1:0] close_onehot,
  input  logic                 fence_en,
  input  logic [1:0]           fence_port,
  input  logic                 pred_valid_in,
  input  logic [5:0]           pred_entry_in,
  input  logic [7:0]           read_wait_in,
  input  logic                 old_tail_valid,
  input  logic [5:0]           old_tail_entry,

  input  logic                 select_valid,
  input  logic [5:0]           select_entry,
  input  logic [CAM_DEPTH-1:0] select_onehot,
  input  logic                 free_en,
  input  logic [5:0]           free_entry,
  input  logic                 read_leave_valid,
  input  logic [2:0]           read_leave_slot,

  input  logic [3:0]           queue_port_busy,
  input  logic [3:0]           pipe_port_busy,
  input  logic [7:0]           queue_slot_valid,
  input  logic                 pipe_empty,
  input  logic                 pass_valid,

  output logic [CAM_DEPTH-1:0] entry_valid,
  output logic [CAM_DEPTH-1:0] entry_open,
  output logic [CAM_DEPTH-1:0] entry_tail,
  output logic [CAM_DEPTH-1:0] entry_full,
  output logic [CAM_DEPTH-1:0] entry_ready,
  output logic [CAM_DEPTH-1:0] close_early,

  output logic [CAM_DEPTH-1:0] next_free_onehot,
  output logic                 no_free_entry,
  output logic [6:0]           free_count,

  output logic                 leave_valid,
  output logic [5:0]           leave_entry,

  output logic [3:0]           fence_done,
  output logic [3:0]           fence_pending
);

  function automatic logic [CAM_DEPTH-1:0] first_set(input logic [CAM_DEPTH-1:0] vector);
    logic [CAM_DEPTH-1:0] prefix;
    prefix = vector;
    for (int step = 1; step < CAM_DEPTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return vector & ~(prefix << 1);
  endfunction

  function automatic logic [2:0] count_to_four(input logic [CAM_DEPTH-1:0] vector);
    logic [2:0] part [CAM_DEPTH];
    logic [3:0] sum;
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      part[entry] = {2'd0, vector[entry]};
    end
    for (int step = 1; step < CAM_DEPTH; step = step * 2) begin
      for (int entry = 0; entry + step < CAM_DEPTH; entry = entry + 2 * step) begin
        sum = {1'b0, part[entry]} + {1'b0, part[entry + step]};
        part[entry] = (sum > 4'd4) ? 3'd4 : sum[2:0];
      end
    end
    return part[0];
  endfunction

  logic [CAM_DEPTH-1:0] entry_closed;
  logic [CAM_DEPTH-1:0] entry_draining;
  logic [3:0]           writer [CAM_DEPTH];
  logic [5:0]           age_count [CAM_DEPTH];
  logic [CAM_DEPTH-1:0] age_hit;
  logic [CAM_DEPTH-1:0] pred_valid;
  logic [5:0]           pred_entry [CAM_DEPTH];
  logic [7:0]           read_wait [CAM_DEPTH];

  assign entry_valid = entry_open | entry_closed | entry_draining;

  // registered controls
  logic       flush_pending;
  logic       combine_enabled;
  logic [6:0] tick_counter;
  logic       age_tick;
  logic [6:0] tick_mask;

  assign tick_mask = 7'((8'd1 << cfg_age_scale) - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      combine_enabled <= 1'b1;
      tick_counter <= '0;
      age_tick <= 1'b0;
    end else begin
      flush_pending <= cfg_flush;
      combine_enabled <= cfg_combine_en;
      tick_counter <= tick_counter + 7'd1;
      age_tick <= ((tick_counter & tick_mask) == 7'd0);
    end
  end

  // flush sweep
  // A flush closes every open entry a second time once each request accepted before
  // its AHB access completed has passed L3, because such a request can still sit in
  // a skid buffer or behind an L2 stall when the write arrives. The access completes
  // within 14 clk cycles of the write at 200 MHz, and at most 11 requests are held
  // from the ports to L3.
  localparam logic [4:0] SWEEP_WAIT = 5'd24;
  localparam logic [3:0] SWEEP_PASSES = 4'd11;

  logic       sweep_active;
  logic [4:0] sweep_wait;
  logic [3:0] sweep_passes;
  logic       sweep_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_wait <= '0;
      sweep_passes <= '0;
      sweep_close <= 1'b0;
    end else if (flush_pending) begin
      sweep_active <= 1'b1;
      sweep_wait <= SWEEP_WAIT;
      sweep_passes <= '0;
      sweep_close <= 1'b0;
    end else if (sweep_active && (sweep_wait != 5'd0)) begin
      sweep_wait <= sweep_wait - 5'd1;
    end else if (sweep_active) begin
      if (pass_valid && (sweep_passes != SWEEP_PASSES)) begin
        sweep_passes <= sweep_passes + 4'd1;
      end
      if (pipe_empty || (sweep_passes == SWEEP_PASSES)) begin
        sweep_active <= 1'b0;
        sweep_close <= 1'b1;
      end
    end else begin
      sweep_close <= 1'b0;
    end
  end

  // decoded commands
  logic [CAM_DEPTH-1:0] alloc_onehot;
  logic [CAM_DEPTH-1:0] old_tail_onehot;
  logic [CAM_DEPTH-1:0] free_onehot;
  logic [CAM_DEPTH-1:0] fence_writer;
  logic [7:0]           read_leave_onehot;

  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      alloc_onehot[entry] = alloc_en && target_onehot[entry];
      old_tail_onehot[entry] = old_tail_valid && (old_tail_entry == entry[5:0]);
      free_onehot[entry] = free_en && (free_entry == entry[5:0]);
      fence_writer[entry] = fence_en && writer[entry][fence_port];
    end
    for (int slot = 0; slot < 8; slot++) begin
      read_leave_onehot[slot] = read_leave_valid && (read_leave_slot == slot[2:0]);
    end
  end

  // close sources of this cycle
  logic [CAM_DEPTH-1:0] victim;
  logic                 close_all;

  assign close_all = flush_pending || sweep_close || !combine_enabled;

  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      close_early[entry] = close_onehot[entry]
                        || (target_close && target_onehot[entry])
                        || fence_writer[entry]
                        || victim[entry]
                        || age_hit[entry]
                        || close_all;
    end
  end

  // next state
  logic [CAM_DEPTH-1:0] close_now;
  logic [CAM_DEPTH-1:0] new_closed;

  assign close_now = entry_open & (close_early | (target_onehot & {CAM_DEPTH{target_full}}));
  assign new_closed = alloc_onehot & {CAM_DEPTH{target_close || target_full || close_all}};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_open <= '0;
      entry_closed <= '0;
      entry_draining <= '0;
      entry_tail <= '0;
      pred_valid <= '0;
    end else begin
      entry_open <= (entry_open & ~close_now) | (alloc_onehot & ~new_closed);
      entry_closed <= (entry_closed | close_now | new_closed) & ~select_onehot;
      entry_draining <= (entry_draining | select_onehot) & ~free_onehot;
      entry_tail <= (entry_tail & ~old_tail_onehot & ~select_onehot) | (alloc_onehot & ~select_onehot);
      for (int entry = 0; entry < CAM_DEPTH; entry++) begin
        if (alloc_onehot[entry]) begin
          pred_valid[entry] <= pred_valid_in;
        end else if (leave_valid && (pred_entry[entry] == leave_entry)) begin
          pred_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      if (alloc_onehot[entry]) begin
        pred_entry[entry] <= pred_entry_in;
        writer[entry] <= 4'd1 << target_port;
        entry_full[entry] <= target_full;
      end else if (target_onehot[entry]) begin
        writer[entry][target_port] <= 1'b1;
        entry_full[entry] <= target_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      if (rst) begin
        read_wait[entry] <= '0;
      end else if (alloc_onehot[entry]) begin
        read_wait[entry] <= read_wait_in;
      end else begin
        read_wait[entry] <= read_wait[entry] & ~read_leave_onehot;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      entry_ready[entry] = entry_closed[entry] && !pred_valid[entry] && (read_wait[entry] == 8'd0);
    end
  end

  // age
  always_ff @(posedge clk) begin
    if (rst) begin
      age_hit <= '0;
    end else begin
      for (int entry = 0; entry < CAM_DEPTH; entry++) begin
        logic [5:0] age_next;
        if (alloc_onehot[entry]) begin
          age_next = 6'd0;
        end else if (age_tick && entry_open[entry] && (age_count[entry] != 6'd63)) begin
          age_next = age_count[entry] + 6'd1;
        end else begin
          age_next = age_count[entry];
        end
        age_count[entry] <= age_next;
        age_hit[entry] <= entry_open[entry] && (cfg_age_limit != 6'd0) && (age_next >= cfg_age_limit);
      end
    end
  end

  // victim choice, a pointer that steps through the entries while few are free
  // Closed entries free themselves, so victims are closed only while fewer than
  // four entries are free or closed. More victims would only split open lines.
  (* fsm_encoding = "none" *) logic [5:0] victim_pointer;
  logic       victim_needed;

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_needed <= 1'b0;
    end else begin
      victim_needed <= (count_to_four(~entry_open) != 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= '0;
      victim_pointer <= '0;
    end else begin
      for (int entry = 0; entry < CAM_DEPTH; entry++) begin
        victim[entry] <= victim_needed && entry_open[entry] && (victim_pointer == entry[5:0]);
      end
      if (victim_needed) begin
        victim_pointer <= (victim_pointer == 6'(CAM_DEPTH - 1)) ? 6'd0 : victim_pointer + 6'd1;
      end
    end
  end

  // free entries
  assign next_free_onehot = first_set(~entry_valid & ~alloc_onehot);

  assign no_free_entry = (free_count == 7'd0) || ((free_count == 7'd1) && alloc_en);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 7'(CAM_DEPTH);
    end else begin
      free_count <= free_count - {6'd0, alloc_en} + {6'd0, free_en};
    end
  end

  // entries leaving for the drain, seen by the dependants one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      leave_valid <= 1'b0;
      leave_entry <= '0;
    end else begin
      leave_valid <= select_valid;
      leave_entry <= select_entry;
    end
  end

  // fences
  logic [3:0] writer_left;
  logic [3:0] fence_complete;

  always_comb begin
    writer_left = '0;
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      if (entry_valid[entry]) begin
        writer_left = writer_left | writer[entry];
      end
    end
  end

  assign fence_complete = fence_pending & ~writer_left & ~queue_port_busy & ~pipe_port_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_pending <= '0;
      fence_done <= '0;
    end else begin
      fence_pending <= (fence_pending & ~fence_complete) | (fence_en ? (4'd1 << fence_port) : 4'd0);
      fence_done <= fence_complete;
    end
  end

  // checks
  logic [CAM_DEPTH-1:0] state_overlap;
  logic [CAM_DEPTH-1:0] dangling;
  logic                 free_count_error;

  always_comb begin
    free_count_error = 1'b0;
    begin
      logic [6:0] counted;
      counted = '0;
      for (int entry = 0; entry < CAM_DEPTH; entry++) begin
        counted = counted + {6'd0, !entry_valid[entry]};
      end
      free_count_error = (counted != free_count);
    end
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      state_overlap[entry] = (entry_open[entry] && entry_closed[entry])
                          || (entry_open[entry] && entry_draining[entry])
                          || (entry_closed[entry] && entry_draining[entry]);
      dangling[entry] = (!entry_valid[entry] && (pred_valid[entry] || (read_wait[entry] != 8'd0)))
                     || (entry_valid[entry] && pred_valid[entry] && !entry_valid[pred_entry[entry]])
                     || (entry_valid[entry] && ((read_wait[entry] & ~queue_slot_valid) != 8'd0));
    end
  end

  one_state_per_entry: assert property (@(posedge clk) disable iff (rst) state_overlap == '0);
  no_bit_outlives_item: assert property (@(posedge clk) disable iff (rst) dangling == '0);
  drain_only_closed: assert property (@(posedge clk) disable iff (rst) (select_onehot & ~entry_closed & ~new_closed & ~close_now) == '0);
  alloc_only_free: assert property (@(posedge clk) disable iff (rst) (alloc_onehot & entry_valid) == '0);
  free_count_exact: assert property (@(posedge clk) disable iff (rst) !free_count_error);

endmodule
