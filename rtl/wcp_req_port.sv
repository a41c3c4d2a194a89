module wcp_req_port (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_port,
  input  logic              test_en,

  input  logic              valid,
  output logic              ready,
  input  logic [1:0]        opcode,
  input  logic [39:0]       line,
  input  logic [511:0]      data,
  input  logic [63:0]       mask,
  input  logic [11:0]       tag,
  input  logic [3:0]        meta,

  output logic [1:0]        slot_valid,
  output logic [1:0]        slot_fresh,
  output logic              head_slot,
  output logic [1:0][1:0]   slot_opcode,
  output logic [1:0][39:0]  slot_line,
  output logic [1:0][511:0] slot_data,
  output logic [1:0][63:0]  slot_mask,
  output logic [1:0][11:0]  slot_tag,
  output logic [1:0][3:0]   slot_meta,
  input  logic              pop,

  input  logic              fence_done,
  output logic              fence_pending,
  output logic              ev_reserved
);

  localparam logic [1:0] OP_FENCE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  logic                   write_slot;
  logic                   handshake;
  logic                   accept;
  logic [1:0]             load;
  logic [1:0]             take;
  logic [1:0]             slot_valid_next;
  logic                   fence_pending_next;

  // handshake
  assign handshake = valid & ready;
  assign accept = handshake & (opcode != OP_RESERVED);
  assign load[0] = accept & ~write_slot;
  assign load[1] = accept & write_slot;
  assign take[0] = pop & ~head_slot;
  assign take[1] = pop & head_slot;

  assign slot_valid_next = (slot_valid & ~take) | load;
  assign fence_pending_next = (fence_pending & ~fence_done) | (handshake & (opcode == OP_FENCE));

  // skid entries, written straight from the pins and selected in the arbiter
  for (genvar s = 0; s < 2; s++) begin : g_entry
    logic         write_en;
    logic         entry_clk;
    logic [1:0]   entry_opcode;
    logic [39:0]  entry_line;
    logic [511:0] entry_data;
    logic [63:0]  entry_mask;
    logic [11:0]  entry_tag;
    logic [3:0]   entry_meta;

    assign write_en = handshake & (write_slot == 1'(s));

    wcp_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (write_en),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_opcode <= opcode;
      entry_line <= line;
      entry_data <= data;
      entry_mask <= mask;
      entry_tag <= tag;
      entry_meta <= meta;
    end

    assign slot_opcode[s] = entry_opcode;
    assign slot_line[s] = entry_line;
    assign slot_data[s] = entry_data;
    assign slot_mask[s] = entry_mask;
    assign slot_tag[s] = entry_tag;
    assign slot_meta[s] = entry_meta;
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_fresh <= '0;
      write_slot <= 1'b0;
      head_slot <= 1'b0;
      fence_pending <= 1'b0;
      ev_reserved <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_fresh <= load;
      write_slot <= write_slot ^ accept;
      head_slot <= head_slot ^ pop;
      fence_pending <= fence_pending_next;
      ev_reserved <= handshake & (opcode == OP_RESERVED);
    end
  end

  // ready is cleared by rst_port one edge before the logic behind it is reset
  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready <= 1'b0;
    end else begin
      ready <= ~fence_pending_next & ~(&slot_valid_next);
    end
  end

endmodule
