`timescale 1ns / 1ps

module xcheck_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [3:0]   req_valid = 4'b0000;
  wire  [3:0]   req_ready;
  logic [1:0]   req_opcode = 2'd0;
  logic [45:0]  req_addr = 46'h0000_0000_1040;
  logic [511:0] req_data = {16{32'hA5C3_0F96}};
  logic [63:0]  req_mask = 64'hFFFF_FFFF_FFFF_FFFF;
  logic [11:0]  req_tag = 12'h123;
  logic [3:0]   req_meta = 4'd0;
  wire          lnk_valid;
  logic         lnk_ready = 1'b1;
  wire  [511:0] lnk_data;
  wire  [1:0]   lnk_quarter;
  logic         lnk_wr_credit = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'h000;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = 32'd0;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [15:0]  scan_out;
  int           failures = 0;
  int           checks = 0;
  bit           checking = 0;
  int           credits_left = 8;

  wcp dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_opcode(req_opcode),
    .req0_addr(req_addr),
    .req0_data(req_data),
    .req0_mask(req_mask),
    .req0_tag(req_tag),
    .req0_meta(req_meta),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_opcode(req_opcode),
    .req1_addr(req_addr),
    .req1_data(req_data),
    .req1_mask(req_mask),
    .req1_tag(req_tag),
    .req1_meta(req_meta),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_opcode(req_opcode),
    .req2_addr(req_addr),
    .req2_data(req_data),
    .req2_mask(req_mask),
    .req2_tag(req_tag),
    .req2_meta(req_meta),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_opcode(req_opcode),
    .req3_addr(req_addr),
    .req3_data(req_data),
    .req3_mask(req_mask),
    .req3_tag(req_tag),
    .req3_meta(req_meta),
    .lnk_valid(lnk_valid),
    .lnk_ready(lnk_ready),
    .lnk_data(lnk_data),
    .lnk_quarter(lnk_quarter),
    .lnk_wr_credit(lnk_wr_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #0.625 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 hclk = ~hclk;
  end

  // control outputs, once each reset has had its edges
  always @(negedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(req_ready) || $isunknown(lnk_valid) || $isunknown(lnk_quarter) ||
          $isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        failures++;
        if (failures < 10) begin
          $display("XCHECK FAIL at %0t: ready %b lnk_valid %b lnk_quarter %b hreadyout %b hresp %b", $realtime,
                   req_ready, lnk_valid, lnk_quarter, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // credits from the eighth edge after rst_n rises
  always @(negedge clk) begin
    lnk_wr_credit <= 1'b0;
    if (rst_n && credits_left > 0 && $realtime > 60.0) begin
      lnk_wr_credit <= 1'b1;
      credits_left--;
    end
  end

  task automatic request(int port, logic [1:0] opcode, logic [63:0] mask);
    @(negedge clk);
    req_opcode = opcode;
    req_mask = mask;
    req_valid[port] = 1'b1;
    @(negedge clk);
    while (req_ready[port] !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    req_valid[port] = 1'b0;
    req_addr = req_addr + 46'h40;
    req_tag = req_tag + 12'd1;
  endtask

  task automatic ahb_read(logic [11:0] address);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    $display("xcheck: register %h reads %h", address, ahb_hrdata);
  endtask

  initial begin
    #20.0;
    checking = 1;
    #30.0;
    hresetn = 1'b1;
    #2.2;
    rst_n = 1'b1;
    #30.0;
    request(0, 2'd0, 64'hFFFF_FFFF_FFFF_FFFF);
    request(1, 2'd0, 64'h0000_0000_0000_FF00);
    request(2, 2'd1, 64'h0);
    request(3, 2'd3, 64'h0);
    ahb_read(12'h01C);
    ahb_read(12'h008);
    #200.0;
    $display("xcheck: %0d cycles checked", checks);
    if (failures == 0 && checks > 100) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", failures);
    end
    $finish;
  end

  initial begin
    #5000.0;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
