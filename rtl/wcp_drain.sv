module wcp_drain #(
  parameter int CAM_DEPTH = 64
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic [CAM_DEPTH-1:0] entry_ready,
  input  logic [CAM_DEPTH-1:0] entry_full,
  input  logic                 read_valid,
  input  logic                 read_ready,
  input  logic                 bypass_valid,
  input  logic [5:0]           bypass_entry,

  output logic                 write_select,
  output logic [5:0]           select_entry,
  output logic [CAM_DEPTH-1:0] select_onehot,
  output logic                 read_select,
  output logic                 free_en,
  output logic [5:0]           free_entry,
  output logic                 read_release,
  output logic                 valid_busy,
  output logic [3:0]           held_read_port,

  output logic                 buffer_read_en,
  output logic [5:0]           buffer_read_entry,
  output logic                 valid_read_en,
  input  logic [511:0]         buffer_read_data,
  input  logic [63:0]          valid_read_data,

  output logic [CAM_DEPTH-1:0] header_onehot,
  input  logic [39:0]          entry_line,
  input  logic [3:0]           entry_meta,
  input  logic [11:0]          entry_tag,
  input  logic [1:0]           entry_port,
  input  logic [39:0]          read_line,
  input  logic [3:0]           read_meta,
  input  logic [11:0]          read_tag,
  input  logic [1:0]           read_port,

  input  logic                 credit_return,
  output logic [7:0]           stat_credits,
  output logic                 ev_write_sent,
  output logic                 ev_read_sent,

  output logic                 msg_valid,
  input  logic                 msg_ready,
  output logic [111:0]         msg_header,
  output logic                 msg_partial,
  output logic                 msg_read,
  output logic [63:0]          msg_mask,
  output logic [511:0]         msg_data
);

  function automatic logic [CAM_DEPTH-1:0] prefix_or(input logic [CAM_DEPTH-1:0] vector);
    logic [CAM_DEPTH-1:0] prefix;
    prefix = vector;
    for (int step = 1; step < CAM_DEPTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return prefix;
  endfunction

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

  localparam logic [3:0] OPCODE_MEM_WR = 4'd1;
  localparam logic [3:0] OPCODE_MEM_WR_PTL = 4'd2;
  localparam logic [3:0] OPCODE_MEM_RD = 4'd3;

  // read address stage and macro output stage
  logic       address_valid;
  logic       address_read;
  logic       address_partial;
  (* fsm_encoding = "none" *) logic [5:0] address_entry;
  logic       return_valid;
  logic       return_read;
  logic       return_partial;
  (* fsm_encoding = "none" *) logic [5:0] return_entry;
  logic [CAM_DEPTH-1:0] address_onehot;
  logic [CAM_DEPTH-1:0] return_onehot;

  logic return_hold;
  logic address_issue;
  logic address_load;
  logic output_load;

  // the macros keep their read data while not read, so a blocked message waits at their outputs
  assign return_hold = return_valid && msg_valid && !msg_ready;
  assign address_issue = address_valid && !return_hold;
  assign address_load = !address_valid || address_issue;
  assign output_load = return_valid && !return_hold;

  // message choice
  logic [7:0]           credits;
  logic [CAM_DEPTH-1:0] round_robin_window;
  logic                 prefer_write;
  logic [CAM_DEPTH-1:0] ready_upper;
  logic [CAM_DEPTH-1:0] ready_below;
  logic [CAM_DEPTH-1:0] ready_pick;
  logic                 write_any;
  logic                 write_possible;
  logic                 read_possible;
  logic                 choose_write;
  logic                 choose_read;
  logic                 use_bypass;
  logic                 select_partial;

  assign ready_upper = entry_ready & round_robin_window;
  assign ready_below = (ready_upper != '0) ? (prefix_or(ready_upper) << 1) : (prefix_or(entry_ready) << 1);
  assign ready_pick = ((ready_upper != '0) ? ready_upper : entry_ready) & ~ready_below;

  assign write_any = (entry_ready != '0);
  assign write_possible = (credits != 8'd0) && (write_any || bypass_valid);
  assign read_possible = read_valid && read_ready;
  assign choose_write = address_load && write_possible && (!read_possible || prefer_write);
  assign choose_read = address_load && read_possible && !choose_write;
  assign use_bypass = choose_write && !write_any;

  always_comb begin
    if (!choose_write) begin
      select_onehot = '0;
    end else if (write_any) begin
      select_onehot = ready_pick;
    end else begin
      for (int entry = 0; entry < CAM_DEPTH; entry++) begin
        select_onehot[entry] = (bypass_entry == entry[5:0]);
      end
    end
  end

  assign write_select = choose_write;
  assign select_entry = use_bypass ? bypass_entry : encode(ready_pick);
  assign select_partial = !use_bypass && ((ready_pick & entry_full) == '0);
  assign read_select = choose_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_robin_window <= '1;
      prefer_write <= 1'b1;
    end else begin
      if (choose_write && !use_bypass) begin
        round_robin_window <= ready_below;
      end
      if (choose_write) begin
        prefer_write <= 1'b0;
      end else if (choose_read) begin
        prefer_write <= 1'b1;
      end
    end
  end

  // write credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end else if (credit_return && !choose_write && (credits != 8'd255)) begin
      credits <= credits + 8'd1;
    end else if (!credit_return && choose_write) begin
      credits <= credits - 8'd1;
    end
  end

  assign stat_credits = credits;

  // pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      if (address_load) begin
        address_valid <= choose_write || choose_read;
      end
      if (!return_hold) begin
        return_valid <= address_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      address_read <= choose_read;
      address_partial <= choose_write && select_partial;
      address_entry <= select_entry;
      address_onehot <= select_onehot;
    end
    if (!return_hold) begin
      return_read <= address_read;
      return_partial <= address_partial;
      return_entry <= address_entry;
      return_onehot <= address_onehot;
    end
  end

  assign buffer_read_en = address_issue && !address_read;
  assign buffer_read_entry = address_entry;
  assign valid_read_en = address_issue && address_partial;
  assign valid_busy = valid_read_en || (return_hold && return_partial);

  // output register beside the line buffer
  logic         output_clk;
  logic [63:0]  byte_enable;
  logic [511:0] bit_enable;

  assign header_onehot = return_onehot;

  always_comb begin
    if (return_read) begin
      byte_enable = '0;
    end else if (return_partial) begin
      byte_enable = valid_read_data;
    end else begin
      byte_enable = '1;
    end
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      bit_enable[8 * byte_index +: 8] = {8{byte_enable[byte_index]}};
    end
  end

  wcp_clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_load),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (return_read) begin
      msg_header <= {50'd0, read_line, read_meta, read_tag, read_port, OPCODE_MEM_RD};
    end else if (return_partial) begin
      msg_header <= {50'd0, entry_line, entry_meta, entry_tag, entry_port, OPCODE_MEM_WR_PTL};
    end else begin
      msg_header <= {50'd0, entry_line, entry_meta, entry_tag, entry_port, OPCODE_MEM_WR};
    end
    msg_partial <= return_partial;
    msg_read <= return_read;
    msg_mask <= byte_enable;
    msg_data <= buffer_read_data & bit_enable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_valid <= 1'b0;
    end else if (output_load) begin
      msg_valid <= 1'b1;
    end else if (msg_ready) begin
      msg_valid <= 1'b0;
    end
  end

  // release of the entry or read slot once its data is held in the output register
  assign free_en = output_load && !return_read;
  assign free_entry = return_entry;
  assign read_release = output_load && return_read;

  // a read counts as sent only once the packer has taken it
  assign held_read_port = (msg_valid && msg_read) ? (4'd1 << msg_header[5:4]) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_write_sent <= 1'b0;
      ev_read_sent <= 1'b0;
    end else begin
      ev_write_sent <= msg_valid && msg_ready && !msg_read;
      ev_read_sent <= msg_valid && msg_ready && msg_read;
    end
  end

  // checks
  logic select_multiple;

  assign select_multiple = ((select_onehot & (select_onehot - 1'b1)) != '0);

  one_write_selected: assert property (@(posedge clk) disable iff (rst) !select_multiple);
  write_needs_credit: assert property (@(posedge clk) disable iff (rst) !(choose_write) || (credits != 8'd0));
  read_needs_ready_head: assert property (@(posedge clk) disable iff (rst) !(choose_read) || (read_valid && read_ready));

endmodule
