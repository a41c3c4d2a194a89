module wcp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_port,
  output logic rst
);

  logic run_meta;
  logic run_port;
  logic run_late;

  // assertion passes through the same two stages as release, so the raw
  // reset reaches no output without a clock edge. The stages hold the
  // active-low level, so flip-flops that start at zero start in reset.
  always_ff @(posedge clk) begin
    run_meta <= rst_n;
    run_port <= run_meta;
    run_late <= run_port;
  end

  // rst_port rises one edge before rst and falls with it
  assign rst_port = ~run_port;
  assign rst = ~(run_port | run_late);

endmodule
