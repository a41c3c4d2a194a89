module wcp_regfile_64x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic wr_clk;
  logic rd_clk;

  wcp_clock_gate u_wr_clock_gate (
    .clk     (clk),
    .en      (wr_en),
    .test_en (test_en),
    .gclk    (wr_clk)
  );

  wcp_clock_gate u_rd_clock_gate (
    .clk     (clk),
    .en      (rd_en),
    .test_en (test_en),
    .gclk    (rd_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
