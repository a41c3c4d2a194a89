module wcp_ram_64x256 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         en,
  input  logic         wr,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  logic macro_clk;

  wcp_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (en),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (en),
    .we_in   (wr),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (rd_data)
  );

endmodule
