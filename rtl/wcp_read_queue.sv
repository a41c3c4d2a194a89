module wcp_read_queue #(
  parameter int CAM_DEPTH = 64
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic                 push_en,
  input  logic [39:0]          push_line,
  input  logic [11:0]          push_tag,
  input  logic [1:0]           push_port,
  input  logic [3:0]           push_meta,
  input  logic                 push_wait_valid,
  input  logic [5:0]           push_wait_entry,
  output logic [2:0]           push_slot,

  input  logic [39:0]          compare_line,
  output logic [7:0]           line_equal,
  output logic [7:0]           slot_waiting,
  output logic [7:0]           slot_valid,
  output logic [3:0]           count,
  output logic [3:0]           port_busy,

  output logic                 head_valid,
  output logic                 head_ready,
  input  logic                 select,
  output logic                 leave_valid,
  output logic [2:0]           leave_slot,

  input  logic                 release_oldest,
  output logic [39:0]          oldest_line,
  output logic [11:0]          oldest_tag,
  output logic [1:0]           oldest_port,
  output logic [3:0]           oldest_meta,

  input  logic                 entry_leave_valid,
  input  logic [5:0]           entry_leave,
  input  logic [CAM_DEPTH-1:0] entry_valid
);

  logic [39:0] line_store [8];
  logic [11:0] tag_store  [8];
  logic [1:0]  port_store [8];
  logic [3:0]  meta_store [8];
  logic [5:0]  wait_entry [8];
  logic [7:0]  wait_valid;
  logic [7:0]  selected;

  (* fsm_encoding = "none" *) logic [2:0]  tail_pointer;
  (* fsm_encoding = "none" *) logic [2:0]  select_pointer;
  (* fsm_encoding = "none" *) logic [2:0]  oldest_pointer;

  assign push_slot = tail_pointer;

  // payload rows
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic row_write;
    logic row_clk;

    assign row_write = push_en && (tail_pointer == slot[2:0]);

    wcp_clock_gate u_gate (
      .clk     (clk),
      .en      (row_write),
      .test_en (test_en),
      .gclk    (row_clk)
    );

    logic [39:0] row_line;
    logic [11:0] row_tag;
    logic [1:0]  row_port;
    logic [3:0]  row_meta;
    logic [5:0]  row_wait_entry;

    always_ff @(posedge row_clk) begin
      row_line <= push_line;
      row_tag <= push_tag;
      row_port <= push_port;
      row_meta <= push_meta;
      row_wait_entry <= push_wait_entry;
    end

    assign line_store[slot] = row_line;
    assign tag_store[slot] = row_tag;
    assign port_store[slot] = row_port;
    assign meta_store[slot] = row_meta;
    assign wait_entry[slot] = row_wait_entry;

    assign line_equal[slot] = (line_store[slot] == compare_line);
    assign slot_waiting[slot] = slot_valid[slot] && !selected[slot];
  end

  // slot state
  logic head_leaving;

  assign head_leaving = select && head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      selected <= '0;
      wait_valid <= '0;
      tail_pointer <= '0;
      select_pointer <= '0;
      oldest_pointer <= '0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (entry_leave_valid && (wait_entry[slot] == entry_leave)) begin
          wait_valid[slot] <= 1'b0;
        end
      end

      if (push_en) begin
        slot_valid[tail_pointer] <= 1'b1;
        selected[tail_pointer] <= 1'b0;
        wait_valid[tail_pointer] <= push_wait_valid;
        tail_pointer <= tail_pointer + 3'd1;
      end

      if (head_leaving) begin
        selected[select_pointer] <= 1'b1;
        select_pointer <= select_pointer + 3'd1;
      end

      if (release_oldest) begin
        slot_valid[oldest_pointer] <= 1'b0;
        oldest_pointer <= oldest_pointer + 3'd1;
      end
    end
  end

  // leaving read, seen by the tracker one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      leave_valid <= 1'b0;
      leave_slot <= '0;
    end else begin
      leave_valid <= head_leaving;
      leave_slot <= select_pointer;
    end
  end

  assign head_valid = slot_valid[select_pointer] && !selected[select_pointer];
  assign head_ready = !wait_valid[select_pointer];

  assign oldest_line = line_store[oldest_pointer];
  assign oldest_tag = tag_store[oldest_pointer];
  assign oldest_port = port_store[oldest_pointer];
  assign oldest_meta = meta_store[oldest_pointer];

  // occupancy
  always_comb begin
    count = '0;
    port_busy = '0;
    for (int slot = 0; slot < 8; slot++) begin
      count = count + {3'd0, slot_valid[slot]};
      if (slot_valid[slot]) begin
        port_busy[port_store[slot]] = 1'b1;
      end
    end
  end

  logic [7:0] dangling;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      dangling[slot] = wait_valid[slot] && (!slot_valid[slot] || !entry_valid[wait_entry[slot]]);
    end
  end

  no_wait_on_free_entry: assert property (@(posedge clk) disable iff (rst) dangling == 8'd0);
  push_into_free_slot: assert property (@(posedge clk) disable iff (rst) !(push_en) || !slot_valid[tail_pointer]);
  release_only_selected: assert property (@(posedge clk) disable iff (rst) !(release_oldest) || (slot_valid[oldest_pointer] && selected[oldest_pointer]));
  select_only_ready: assert property (@(posedge clk) disable iff (rst) !(select) || (head_valid && head_ready));

endmodule
