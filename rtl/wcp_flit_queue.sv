module wcp_flit_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         quarter_due,
  input  logic [511:0] quarter_data,
  input  logic [3:0]   quarter_headers,
  output logic         quarter_written,
  output logic         write_free,
  output logic         flit_freed,

  output logic         tx_valid,
  output logic [511:0] tx_data,
  input  logic         tx_taken
);

  // the link output holds three quarters, counting the output register
  localparam logic [1:0] TX_SLOTS = 2'd3;

  // positions are wrap bit, flit (bank in bit 0) and quarter
  logic [7:0]  write_position;
  logic [7:0]  read_position;
  logic [1:0]  tx_used;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [5:0]  bank_address [2];
  logic [3:0]  flit_headers [32];
  logic        read_issued;
  logic        read_first;
  logic [4:0]  read_flit;
  logic        land_valid;
  logic [1:0]  land_bank;
  logic        land_first;
  logic [4:0]  land_flit;
  logic [10:0] sequence_number;

  // read and write scheduling
  logic [7:0] write_next;
  logic       read_ready;
  logic       tx_room;
  logic       issue;
  logic       read_bank;
  logic       write_bank;
  logic       write_go;
  logic [5:0] read_address;
  logic [5:0] write_address;

  // A flit becomes readable at the edge that writes its quarter 3, so its first read follows
  // one edge later. The read has the bank, and a write due there waits.
  always_comb begin
    write_next = write_position + 8'(quarter_written);
    read_ready = read_position[7:2] != write_next[7:2];
    tx_room = tx_used != TX_SLOTS || tx_taken;
    issue = read_ready && tx_room;
    read_bank = read_position[2];
    write_bank = write_next[2];
    write_free = !(issue && read_bank == write_bank);
    write_go = quarter_due && write_free;
    read_address = {read_position[6:3], read_position[1:0]};
    write_address = {write_next[6:3], write_next[1:0]};
  end

  assign quarter_written = bank_write[0] | bank_write[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= 8'd0;
      read_position <= 8'd0;
      tx_used <= 2'd0;
      flit_freed <= 1'b0;
    end else begin
      write_position <= write_next;
      read_position <= read_position + 8'(issue);
      tx_used <= tx_used + 2'(issue) - 2'(tx_taken);
      flit_freed <= issue && read_position[1:0] == 2'd3;
    end
  end

  // bank ports
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_reads;
    logic bank_writes;

    assign bank_reads = issue && read_bank == 1'(bank);
    assign bank_writes = write_go && write_bank == 1'(bank);

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[bank] <= 1'b0;
        bank_read[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_address[bank] <= 6'd0;
      end else begin
        bank_enable[bank] <= bank_reads || bank_writes;
        bank_read[bank] <= bank_reads;
        bank_write[bank] <= bank_writes;
        if (bank_reads) begin
          bank_address[bank] <= read_address;
        end else begin
          bank_address[bank] <= write_address;
        end
      end
    end
  end

  // macros
  logic [255:0] bank0_half0_data;
  logic [255:0] bank0_half1_data;
  logic [255:0] bank1_half0_data;
  logic [255:0] bank1_half1_data;

  wcp_ram_64x256 u_bank0_half0 (
    .clk     (clk),
    .test_en (test_en),
    .en      (bank_enable[0]),
    .wr      (bank_write[0]),
    .addr    (bank_address[0]),
    .wr_data (quarter_data[255:0]),
    .rd_data (bank0_half0_data)
  );

  wcp_ram_64x256 u_bank0_half1 (
    .clk     (clk),
    .test_en (test_en),
    .en      (bank_enable[0]),
    .wr      (bank_write[0]),
    .addr    (bank_address[0]),
    .wr_data (quarter_data[511:256]),
    .rd_data (bank0_half1_data)
  );

  wcp_ram_64x256 u_bank1_half0 (
    .clk     (clk),
    .test_en (test_en),
    .en      (bank_enable[1]),
    .wr      (bank_write[1]),
    .addr    (bank_address[1]),
    .wr_data (quarter_data[255:0]),
    .rd_data (bank1_half0_data)
  );

  wcp_ram_64x256 u_bank1_half1 (
    .clk     (clk),
    .test_en (test_en),
    .en      (bank_enable[1]),
    .wr      (bank_write[1]),
    .addr    (bank_address[1]),
    .wr_data (quarter_data[511:256]),
    .rd_data (bank1_half1_data)
  );

  // header count of each flit, written with quarter 3
  always_ff @(posedge clk) begin
    if (quarter_written && write_position[1:0] == 2'd3) begin
      flit_headers[write_position[6:2]] <= quarter_headers;
    end
  end

  // read data pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_first <= 1'b0;
      read_flit <= 5'd0;
      land_valid <= 1'b0;
      land_bank <= 2'd0;
      land_first <= 1'b0;
      land_flit <= 5'd0;
      sequence_number <= 11'd0;
    end else begin
      read_issued <= issue;
      read_first <= read_position[1:0] == 2'd0;
      read_flit <= read_position[6:2];
      land_valid <= read_issued;
      land_bank[0] <= read_issued && !read_flit[0];
      land_bank[1] <= read_issued && read_flit[0];
      land_first <= read_issued && read_first;
      land_flit <= read_flit;
      sequence_number <= sequence_number + 11'(land_first);
    end
  end

  // the flit header goes into quarter 0 on the way out, once the header count is known
  always_comb begin
    tx_valid = land_valid;
    tx_data = ({512{land_bank[0]}} & {bank0_half1_data, bank0_half0_data}) | ({512{land_bank[1]}} & {bank1_half1_data, bank1_half0_data});
    if (land_first) begin
      tx_data[15:0] = {sequence_number, flit_headers[land_flit], 1'b1};
    end
  end

  // checks
  bank0_single_access: assert property (@(posedge clk) disable iff (rst) !(bank_read[0] && bank_write[0]));
  bank1_single_access: assert property (@(posedge clk) disable iff (rst) !(bank_read[1] && bank_write[1]));
  write_to_released_flit: assert property (@(posedge clk) disable iff (rst) !quarter_written || 6'(write_position[7:2] - read_position[7:2]) < 6'd32);

endmodule
