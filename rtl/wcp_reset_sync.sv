module wcp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_port,
  output logic rst
);

  logic meta;
  logic rst_late;

  // assertion passes through the same two stages as release, so the raw
  // reset reaches no output without a clock edge
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst_port <= meta;
    rst_late <= rst_port;
  end

  // rises one edge after rst_port and falls with it
  assign rst = rst_port & rst_late;

endmodule
