module wcp_cam #(
  parameter int CAM_DEPTH = 64
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  input  logic [CAM_DEPTH-1:0] write_onehot,
  input  logic [39:0]          write_line,
  input  logic [3:0]           write_meta,
  input  logic [11:0]          write_tag,
  input  logic [1:0]           write_port,

  input  logic [39:0]          compare_line,
  input  logic [3:0]           compare_meta,
  output logic [CAM_DEPTH-1:0] line_equal,
  output logic [CAM_DEPTH-1:0] meta_equal,

  input  logic [CAM_DEPTH-1:0] read_onehot,
  output logic [39:0]          read_line,
  output logic [3:0]           read_meta,
  output logic [11:0]          read_tag,
  output logic [1:0]           read_port,

  input  logic [CAM_DEPTH-1:0] entry_open
);

  logic [39:0] line_store [CAM_DEPTH];
  logic [3:0]  meta_store [CAM_DEPTH];
  logic [11:0] tag_store  [CAM_DEPTH];
  logic [1:0]  port_store [CAM_DEPTH];

  // entry rows, one clock gate each
  for (genvar entry = 0; entry < CAM_DEPTH; entry++) begin : g_entry
    logic row_write;
    logic row_clk;

    assign row_write = write_onehot[entry];

    wcp_clock_gate u_gate (
      .clk     (clk),
      .en      (row_write),
      .test_en (test_en),
      .gclk    (row_clk)
    );

    logic [39:0] row_line;
    logic [3:0]  row_meta;
    logic [11:0] row_tag;
    logic [1:0]  row_port;

    always_ff @(posedge row_clk) begin
      row_line <= write_line;
      row_meta <= write_meta;
      row_tag <= write_tag;
      row_port <= write_port;
    end

    assign line_store[entry] = row_line;
    assign meta_store[entry] = row_meta;
    assign tag_store[entry] = row_tag;
    assign port_store[entry] = row_port;

    assign line_equal[entry] = (line_store[entry] == compare_line);
    assign meta_equal[entry] = (meta_store[entry] == compare_meta);
  end

  // header read for the drain
  always_comb begin
    read_line = '0;
    read_meta = '0;
    read_tag = '0;
    read_port = '0;
    for (int entry = 0; entry < CAM_DEPTH; entry++) begin
      if (read_onehot[entry]) begin
        read_line = read_line | line_store[entry];
        read_meta = read_meta | meta_store[entry];
        read_tag = read_tag | tag_store[entry];
        read_port = read_port | port_store[entry];
      end
    end
  end

  // at most one open entry a line
  logic [CAM_DEPTH-1:0] open_conflict;

  always_comb begin
    open_conflict = '0;
    for (int first = 0; first < CAM_DEPTH; first++) begin
      for (int second = first + 1; second < CAM_DEPTH; second++) begin
        if (entry_open[first] && entry_open[second] && (line_store[first] == line_store[second])) begin
          open_conflict[first] = 1'b1;
        end
      end
    end
  end

  one_open_per_line: assert property (@(posedge clk) disable iff (rst) open_conflict == '0);

endmodule
