module wcp_regs #(
  parameter int CAM_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [2:0]  reg_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic        cfg_combine_en,
  output logic [5:0]  cfg_age_limit,
  output logic [2:0]  cfg_age_scale,
  output logic        cfg_flush,

  input  logic        ev_write_sent,
  input  logic        ev_read_sent,
  input  logic        flit_sent,
  input  logic [3:0]  ev_reserved,

  input  logic [6:0]  stat_free_entries,
  input  logic [3:0]  stat_reads_waiting,
  input  logic [7:0]  stat_credits,
  input  logic [3:0]  stat_fence_pending
);

  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] AGE = 3'd1;
  localparam logic [2:0] STATUS = 3'd2;
  localparam logic [2:0] ERRORS = 3'd3;
  localparam logic [2:0] WRITES_SENT = 3'd4;
  localparam logic [2:0] READS_SENT = 3'd5;
  localparam logic [2:0] FLITS_SENT = 3'd6;
  localparam logic [2:0] ID = 3'd7;

  logic [15:0] reserved_count;
  logic [31:0] writes_sent;
  logic [31:0] reads_sent;
  logic [31:0] flits_sent;
  logic [2:0]  reserved_events;
  logic [16:0] reserved_sum;
  logic        write_ctrl;
  logic        write_age;
  logic        write_errors;

  assign write_ctrl = reg_valid & reg_write & (reg_index == CTRL);
  assign write_age = reg_valid & reg_write & (reg_index == AGE);
  assign write_errors = reg_valid & reg_write & (reg_index == ERRORS);

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_combine_en <= 1'b1;
      cfg_flush <= 1'b0;
      cfg_age_limit <= 6'd16;
      cfg_age_scale <= 3'd4;
    end else begin
      cfg_flush <= write_ctrl & reg_wdata[1];
      if (write_ctrl) begin
        cfg_combine_en <= reg_wdata[0];
      end
      if (write_age) begin
        cfg_age_limit <= reg_wdata[5:0];
        cfg_age_scale <= reg_wdata[10:8];
      end
    end
  end

  // reserved opcodes, up to one from each port in a cycle. Events in the
  // cycle of a clearing write are counted after the clear.
  assign reserved_events = 3'(ev_reserved[0]) + 3'(ev_reserved[1]) + 3'(ev_reserved[2]) + 3'(ev_reserved[3]);
  assign reserved_sum = (write_errors ? 17'd0 : {1'b0, reserved_count}) + 17'(reserved_events);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_count <= '0;
    end else if (reserved_sum[16]) begin
      reserved_count <= 16'hFFFF;
    end else begin
      reserved_count <= reserved_sum[15:0];
    end
  end

  // traffic counters
  always_ff @(posedge clk) begin
    if (rst) begin
      writes_sent <= '0;
      reads_sent <= '0;
      flits_sent <= '0;
    end else begin
      writes_sent <= writes_sent + 32'(ev_write_sent);
      reads_sent <= reads_sent + 32'(ev_read_sent);
      flits_sent <= flits_sent + 32'(flit_sent);
    end
  end

  // read data
  always_comb begin
    reg_rdata = '0;
    case (reg_index)
      CTRL: reg_rdata[0] = cfg_combine_en;
      AGE: begin
        reg_rdata[5:0] = cfg_age_limit;
        reg_rdata[10:8] = cfg_age_scale;
      end
      STATUS: begin
        reg_rdata[6:0] = stat_free_entries;
        reg_rdata[11:8] = stat_reads_waiting;
        reg_rdata[23:16] = stat_credits;
        reg_rdata[27:24] = stat_fence_pending;
      end
      ERRORS: reg_rdata[15:0] = reserved_count;
      WRITES_SENT: reg_rdata = writes_sent;
      READS_SENT: reg_rdata = reads_sent;
      FLITS_SENT: reg_rdata = flits_sent;
      ID: begin
        reg_rdata[7:0] = 8'(CAM_DEPTH);
        reg_rdata[31:16] = 16'h5743;
      end
      default: ;
    endcase
  end

endmodule
