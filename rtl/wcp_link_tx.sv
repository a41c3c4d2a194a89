module wcp_link_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         test_en,

  input  logic         tx_valid,
  input  logic [511:0] tx_data,
  output logic         tx_taken,

  output logic         lnk_valid,
  input  logic         lnk_ready,
  output logic [511:0] lnk_data,
  output logic [1:0]   lnk_quarter,
  input  logic         lnk_wr_credit,

  output logic         credit_return,
  output logic         flit_sent
);

  logic [511:0] buffer_data [2];
  logic [1:0]   buffer_count;
  logic         buffer_head;
  logic         buffer_tail;
  logic         output_free;
  logic         from_buffer;
  logic         from_tx;
  logic         buffer_push;
  logic [1:0]   buffer_load;
  logic [1:0]   buffer_count_next;
  logic         buffer_head_next;
  logic [1:0]   output_source;

  // A quarter read from the flit queue goes straight to the output register when that register
  // is free at this edge, and otherwise waits in the buffer behind it.
  always_comb begin
    tx_taken = lnk_valid && lnk_ready;
    output_free = !lnk_valid || lnk_ready;
    from_buffer = output_free && buffer_count != 2'd0;
    from_tx = output_free && buffer_count == 2'd0 && tx_valid;
    buffer_push = tx_valid && !from_tx;
    buffer_tail = buffer_head ^ (buffer_count == 2'd1);
    buffer_load[0] = buffer_push && !buffer_tail;
    buffer_load[1] = buffer_push && buffer_tail;
    buffer_count_next = buffer_count + 2'(buffer_push) - 2'(from_buffer);
    buffer_head_next = buffer_head ^ from_buffer;
  end

  // output register
  logic output_clk;

  wcp_clock_gate u_output_gate (
    .clk     (clk),
    .en      (from_buffer || from_tx),
    .test_en (test_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lnk_data <= ({512{output_source[0]}} & buffer_data[0]) | ({512{output_source[1]}} & buffer_data[1]) | ({512{output_source == 2'd0}} & tx_data);
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      lnk_valid <= 1'b0;
    end else if (output_free) begin
      lnk_valid <= buffer_count != 2'd0 || tx_valid;
    end
  end

  // buffer
  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic buffer_clk;

    wcp_clock_gate u_gate (
      .clk     (clk),
      .en      (buffer_load[entry]),
      .test_en (test_en),
      .gclk    (buffer_clk)
    );

    logic [511:0] data;

    always_ff @(posedge buffer_clk) begin
      data <= tx_data;
    end

    assign buffer_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      buffer_head <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_head <= buffer_head_next;
    end
  end

  // one-hot source of the next output load, kept in flops because it steers 512 bits
  always_ff @(posedge clk) begin
    if (rst) begin
      output_source <= 2'd0;
    end else begin
      output_source[0] <= buffer_count_next != 2'd0 && !buffer_head_next;
      output_source[1] <= buffer_count_next != 2'd0 && buffer_head_next;
    end
  end

  // quarter index, flit count and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      lnk_quarter <= 2'd0;
      flit_sent <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      lnk_quarter <= lnk_quarter + 2'(tx_taken);
      flit_sent <= tx_taken && lnk_quarter == 2'd3;
      credit_return <= lnk_wr_credit;
    end
  end

  // checks
  buffer_never_full_on_push: assert property (@(posedge clk) disable iff (rst) !buffer_push || buffer_count != 2'd2 || from_buffer);

endmodule
