module wcp_cdc_bridge (
  input  logic        hclk,
  input  logic        fabric_rst,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [2:0]  access_index,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  input  logic        clk,
  input  logic        core_rst,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [2:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_REQUEST,
    FABRIC_RELEASE
  } fabric_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  fabric_state_t fabric_state;
  logic          fabric_running;
  logic [1:0]    fabric_settle;
  logic          request;
  logic          held_write;
  logic [2:0]    held_index;
  logic [31:0]   held_wdata;
  logic          ack_fabric;
  logic          core_running_fabric;
  logic          fabric_ready;
  logic          fabric_start;

  core_state_t   core_state;
  logic          core_running;
  logic [1:0]    core_settle;
  logic          request_core;
  logic          fabric_running_core;
  logic          request_seen_low;
  logic          core_start;
  logic          ack;
  logic [31:0]   read_data;

  // hclk side
  wcp_sync u_ack_sync (
    .clk (hclk),
    .rst (fabric_rst),
    .d   (ack),
    .q   (ack_fabric)
  );

  wcp_sync u_core_state_sync (
    .clk (hclk),
    .rst (fabric_rst),
    .d   (core_running),
    .q   (core_running_fabric)
  );

  // the synchronizer outputs hold reset values for two edges after a reset,
  // so nothing is decided from them until both stages carry samples
  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      fabric_running <= 1'b0;
      fabric_settle <= '0;
    end else begin
      fabric_running <= 1'b1;
      fabric_settle <= {fabric_settle[0], 1'b1};
    end
  end

  assign fabric_ready = fabric_settle[1];
  assign fabric_start = (fabric_state == FABRIC_IDLE) & access_valid & fabric_ready & core_running_fabric & ~ack_fabric;

  always_ff @(posedge hclk) begin
    if (fabric_rst) begin
      fabric_state <= FABRIC_IDLE;
      request <= 1'b0;
    end else begin
      case (fabric_state)
        FABRIC_IDLE: begin
          if (fabric_start) begin
            fabric_state <= FABRIC_REQUEST;
            request <= 1'b1;
          end
        end
        FABRIC_REQUEST: begin
          if (!core_running_fabric || ack_fabric) begin
            fabric_state <= FABRIC_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!ack_fabric) begin
            fabric_state <= FABRIC_IDLE;
          end
        end
      endcase
    end
  end

  // words held stable while request is high
  always_ff @(posedge hclk) begin
    if (fabric_start) begin
      held_write <= access_write;
      held_index <= access_index;
      held_wdata <= access_wdata;
    end
  end

  // an access while the core is in reset, or still seen in reset, ends at once
  always_comb begin
    access_done = 1'b0;
    access_error = 1'b0;
    if (fabric_state == FABRIC_IDLE && access_valid && fabric_ready && !core_running_fabric) begin
      access_done = 1'b1;
      access_error = 1'b1;
    end else if (fabric_state == FABRIC_REQUEST && !core_running_fabric) begin
      access_done = 1'b1;
      access_error = 1'b1;
    end else if (fabric_state == FABRIC_REQUEST && ack_fabric) begin
      access_done = 1'b1;
    end
  end

  // read data is held by the clk side while ack is high
  assign access_rdata = read_data;

  // clk side
  wcp_sync u_request_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_core)
  );

  wcp_sync u_fabric_state_sync (
    .clk (clk),
    .rst (core_rst),
    .d   (fabric_running),
    .q   (fabric_running_core)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_running <= 1'b0;
      core_settle <= '0;
      request_seen_low <= 1'b0;
    end else begin
      core_running <= 1'b1;
      core_settle <= {core_settle[0], 1'b1};
      if (core_settle[1] && !request_core) begin
        request_seen_low <= 1'b1;
      end
    end
  end

  // a request already high when the core leaves reset is never acted on
  assign core_start = (core_state == CORE_IDLE) & request_core & request_seen_low & fabric_running_core;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_state <= CORE_IDLE;
      ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (core_start) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          core_state <= CORE_ACK;
          ack <= 1'b1;
        end
        default: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_start) begin
      reg_write <= held_write;
      reg_index <= held_index;
      reg_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS) begin
      read_data <= reg_rdata;
    end
  end

  assign reg_valid = (core_state == CORE_ACCESS);

endmodule
