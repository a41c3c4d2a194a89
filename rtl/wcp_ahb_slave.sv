module wcp_ahb_slave (
  input  logic        hclk,
  input  logic        rst,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [2:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic   start;
  logic   illegal;

  // address phase
  assign start = hsel & hready & ((htrans == 2'b10) | (htrans == 2'b11));
  assign illegal = (hsize != 3'd2) | (haddr[1:0] != 2'd0) | (haddr[11:5] != 7'd0);

  always_ff @(posedge hclk) begin
    if (rst) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (start && illegal) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (start) begin
            state <= ACCESS;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
        ACCESS: begin
          if (access_done && access_error) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (access_done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (start && (state == IDLE || state == ERROR_SECOND)) begin
      access_write <= hwrite;
      access_index <= haddr[4:2];
    end
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      hrdata <= '0;
    end else if (access_done) begin
      hrdata <= access_rdata;
    end
  end

  // the master holds hwdata for the whole waited data phase
  assign access_valid = (state == ACCESS);
  assign access_wdata = hwdata;

endmodule
