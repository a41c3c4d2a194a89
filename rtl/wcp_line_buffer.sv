module wcp_line_buffer (
  input  logic         clk,
  input  logic         test_en,

  input  logic         write_en,
  input  logic [5:0]   write_entry,
  input  logic [511:0] write_data,
  input  logic [63:0]  write_mask,
  input  logic [63:0]  valid_write_data,
  input  logic [63:0]  valid_write_mask,

  input  logic         read_en,
  input  logic [5:0]   read_entry,
  output logic [511:0] read_data,

  input  logic         valid_drain_read_en,
  input  logic         valid_lookup_read_en,
  input  logic [5:0]   valid_lookup_read_entry,
  output logic [63:0]  valid_read_data
);

  // data macros, macro k holds bytes 8k to 8k+7
  logic [511:0] write_bit_mask;

  for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_mask
    assign write_bit_mask[8 * byte_index +: 8] = {8{write_mask[byte_index]}};
  end

  wcp_regfile_64x64 u_data_0 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (write_en),
    .wr_addr (write_entry),
    .wr_data (write_data[63:0]),
    .wr_mask (write_bit_mask[63:0]),
    .rd_en   (read_en),
    .rd_addr (read_entry),
    .rd_data (read_data[63:0])
  );

  wcp_regfile_64x64 u_data_1 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (write_en),
    .wr_addr (write_entry),
    .wr_data (write_data[127:64]),
    .wr_mask (write_bit_mask[127:64]),
    .rd_en   (read_en),
    .rd_addr (read_entry),
    .rd_data (read_data[127:64])
  );

  wcp_regfile_64x64 u_data_2 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (write_en),
    .wr_addr (write_entry),
    .wr_data (write_data[191:128]),
    .wr_mask (write_bit_mask[191:128]),
    .rd_en   (read_en),
    .rd_addr (read_entry),
    .rd_data (read_data[191:128])
  );

  wcp_regfile_64x64 u_data_3 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (write_en),
    .wr_addr (write_entry),
    .wr_data (write_data[255:192]),
    .wr_mask (write_bit_mask[255:192]),
    .rd_en   (read_en),
    .rd_addr (read_entry),
    .rd_data (read_data[255:192])
  );

  wcp_regfile_64x64 u_data_4 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (write_en),
    .wr_addr (write_entry),
    .wr_data (write_data[319:256]),
    .wr_mask (write_bit_mask[319:256]),
    .rd_en   (read_en),
    .rd_addr (read_entry),
    .rd_data (read_data[319:256])
  );

  wcp_regfile_64x64 u_data_5 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (write_en),
    .wr_addr (write_entry),
    .wr_data (write_data[383:320]),
    .wr_mask (write_bit_mask[383:320]),
    .rd_en   (read_en),
    .rd_addr (read_entry),
    .rd_data (read_data[383:320])
  );

  wcp_regfile_64x64 u_data_6 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (write_en),
    .wr_addr (write_entry),
    .wr_data (write_data[447:384]),
    .wr_mask (write_bit_mask[447:384]),
    .rd_en   (read_en),
    .rd_addr (read_entry),
    .rd_data (read_data[447:384])
  );

  wcp_regfile_64x64 u_data_7 (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (write_en),
    .wr_addr (write_entry),
    .wr_data (write_data[511:448]),
    .wr_mask (write_bit_mask[511:448]),
    .rd_en   (read_en),
    .rd_addr (read_entry),
    .rd_data (read_data[511:448])
  );

  // byte-valid masks, the drain wins the read port
  logic       valid_rd_en;
  logic [5:0] valid_rd_addr;

  assign valid_rd_en = valid_drain_read_en || valid_lookup_read_en;
  assign valid_rd_addr = valid_drain_read_en ? read_entry : valid_lookup_read_entry;

  wcp_regfile_64x64 u_valid (
    .clk     (clk),
    .test_en (test_en),
    .wr_en   (write_en),
    .wr_addr (write_entry),
    .wr_data (valid_write_data),
    .wr_mask (valid_write_mask),
    .rd_en   (valid_rd_en),
    .rd_addr (valid_rd_addr),
    .rd_data (valid_read_data)
  );

  read_port_shared: assert property (@(posedge clk) !(valid_drain_read_en && valid_lookup_read_en));

endmodule
