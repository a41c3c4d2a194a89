// addr[5:0], ahb_hburst, ahb_hprot and scan_in have no function in the RTL.
// The scan inputs are joined when the chains are stitched after synthesis.
/* verilator lint_off UNUSEDSIGNAL */
module wcp #(
  parameter int CAM_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [1:0]   req0_opcode,
  input  logic [45:0]  req0_addr,
  input  logic [511:0] req0_data,
  input  logic [63:0]  req0_mask,
  input  logic [11:0]  req0_tag,
  input  logic [3:0]   req0_meta,

  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [1:0]   req1_opcode,
  input  logic [45:0]  req1_addr,
  input  logic [511:0] req1_data,
  input  logic [63:0]  req1_mask,
  input  logic [11:0]  req1_tag,
  input  logic [3:0]   req1_meta,

  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [1:0]   req2_opcode,
  input  logic [45:0]  req2_addr,
  input  logic [511:0] req2_data,
  input  logic [63:0]  req2_mask,
  input  logic [11:0]  req2_tag,
  input  logic [3:0]   req2_meta,

  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [1:0]   req3_opcode,
  input  logic [45:0]  req3_addr,
  input  logic [511:0] req3_data,
  input  logic [63:0]  req3_mask,
  input  logic [11:0]  req3_tag,
  input  logic [3:0]   req3_meta,

  output logic         lnk_valid,
  input  logic         lnk_ready,
  output logic [511:0] lnk_data,
  output logic [1:0]   lnk_quarter,
  input  logic         lnk_wr_credit,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
  /* verilator lint_on UNUSEDSIGNAL */

  // resets
  logic rst_port;
  logic rst;
  logic fabric_rst;

  wcp_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_port (rst_port),
    .rst      (rst)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  wcp_reset_sync u_fabric_reset (
    .clk      (hclk),
    .rst_n    (hresetn),
    .rst_port (),
    .rst      (fabric_rst)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // requester ports
  logic [3:0][1:0]   slot_valid;
  logic [3:0][1:0]   slot_fresh;
  logic [3:0]        head_slot;
  logic [7:0][1:0]   slot_opcode;
  logic [7:0][39:0]  slot_line;
  logic [7:0][511:0] slot_data;
  logic [7:0][63:0]  slot_mask;
  logic [7:0][11:0]  slot_tag;
  logic [7:0][3:0]   slot_meta;
  logic [3:0]        pop;
  logic [3:0]        fence_done;
  logic [3:0]        fence_pending;
  logic [3:0]        ev_reserved;

  wcp_req_port u_req_port0 (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .test_en       (scan_en),
    .valid         (req0_valid),
    .ready         (req0_ready),
    .opcode        (req0_opcode),
    .line          (req0_addr[45:6]),
    .data          (req0_data),
    .mask          (req0_mask),
    .tag           (req0_tag),
    .meta          (req0_meta),
    .slot_valid    (slot_valid[0]),
    .slot_fresh    (slot_fresh[0]),
    .head_slot     (head_slot[0]),
    .slot_opcode   (slot_opcode[1:0]),
    .slot_line     (slot_line[1:0]),
    .slot_data     (slot_data[1:0]),
    .slot_mask     (slot_mask[1:0]),
    .slot_tag      (slot_tag[1:0]),
    .slot_meta     (slot_meta[1:0]),
    .pop           (pop[0]),
    .fence_done    (fence_done[0]),
    .fence_pending (fence_pending[0]),
    .ev_reserved   (ev_reserved[0])
  );

  wcp_req_port u_req_port1 (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .test_en       (scan_en),
    .valid         (req1_valid),
    .ready         (req1_ready),
    .opcode        (req1_opcode),
    .line          (req1_addr[45:6]),
    .data          (req1_data),
    .mask          (req1_mask),
    .tag           (req1_tag),
    .meta          (req1_meta),
    .slot_valid    (slot_valid[1]),
    .slot_fresh    (slot_fresh[1]),
    .head_slot     (head_slot[1]),
    .slot_opcode   (slot_opcode[3:2]),
    .slot_line     (slot_line[3:2]),
    .slot_data     (slot_data[3:2]),
    .slot_mask     (slot_mask[3:2]),
    .slot_tag      (slot_tag[3:2]),
    .slot_meta     (slot_meta[3:2]),
    .pop           (pop[1]),
    .fence_done    (fence_done[1]),
    .fence_pending (fence_pending[1]),
    .ev_reserved   (ev_reserved[1])
  );

  wcp_req_port u_req_port2 (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .test_en       (scan_en),
    .valid         (req2_valid),
    .ready         (req2_ready),
    .opcode        (req2_opcode),
    .line          (req2_addr[45:6]),
    .data          (req2_data),
    .mask          (req2_mask),
    .tag           (req2_tag),
    .meta          (req2_meta),
    .slot_valid    (slot_valid[2]),
    .slot_fresh    (slot_fresh[2]),
    .head_slot     (head_slot[2]),
    .slot_opcode   (slot_opcode[5:4]),
    .slot_line     (slot_line[5:4]),
    .slot_data     (slot_data[5:4]),
    .slot_mask     (slot_mask[5:4]),
    .slot_tag      (slot_tag[5:4]),
    .slot_meta     (slot_meta[5:4]),
    .pop           (pop[2]),
    .fence_done    (fence_done[2]),
    .fence_pending (fence_pending[2]),
    .ev_reserved   (ev_reserved[2])
  );

  wcp_req_port u_req_port3 (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .test_en       (scan_en),
    .valid         (req3_valid),
    .ready         (req3_ready),
    .opcode        (req3_opcode),
    .line          (req3_addr[45:6]),
    .data          (req3_data),
    .mask          (req3_mask),
    .tag           (req3_tag),
    .meta          (req3_meta),
    .slot_valid    (slot_valid[3]),
    .slot_fresh    (slot_fresh[3]),
    .head_slot     (head_slot[3]),
    .slot_opcode   (slot_opcode[7:6]),
    .slot_line     (slot_line[7:6]),
    .slot_data     (slot_data[7:6]),
    .slot_mask     (slot_mask[7:6]),
    .slot_tag      (slot_tag[7:6]),
    .slot_meta     (slot_meta[7:6]),
    .pop           (pop[3]),
    .fence_done    (fence_done[3]),
    .fence_pending (fence_pending[3]),
    .ev_reserved   (ev_reserved[3])
  );

  // arbiter and L1
  logic         l1_valid;
  logic [1:0]   l1_port;
  logic [1:0]   l1_opcode;
  logic [39:0]  l1_line;
  logic [511:0] l1_data;
  logic [63:0]  l1_mask;
  logic [11:0]  l1_tag;
  logic [3:0]   l1_meta;
  logic         l1_hold;
  logic [3:0]   pipe_port_busy;

  wcp_arbiter u_arbiter (
    .clk            (clk),
    .rst            (rst),
    .test_en        (scan_en),
    .slot_valid     (slot_valid),
    .slot_fresh     (slot_fresh),
    .head_slot      (head_slot),
    .slot_opcode    (slot_opcode),
    .slot_line      (slot_line),
    .slot_data      (slot_data),
    .slot_mask      (slot_mask),
    .slot_tag       (slot_tag),
    .slot_meta      (slot_meta),
    .pop            (pop),
    .l1_hold        (l1_hold),
    .pipe_port_busy (pipe_port_busy),
    .l1_valid       (l1_valid),
    .l1_port        (l1_port),
    .l1_opcode      (l1_opcode),
    .l1_line        (l1_line),
    .l1_data        (l1_data),
    .l1_mask        (l1_mask),
    .l1_tag         (l1_tag),
    .l1_meta        (l1_meta)
  );

  // configuration and events
  logic         cfg_combine_en;
  logic [5:0]   cfg_age_limit;
  logic [2:0]   cfg_age_scale;
  logic         cfg_flush;
  logic [6:0]   stat_free_entries;
  logic [3:0]   stat_reads_waiting;
  logic [7:0]   stat_credits;
  logic         ev_write_sent;
  logic         ev_read_sent;
  logic         flit_sent;
  logic         credit_return;

  // drain to packer
  logic         msg_valid;
  logic         msg_ready;
  logic [111:0] msg_header;
  logic         msg_partial;
  logic         msg_read;
  logic [63:0]  msg_mask;
  logic [511:0] msg_data;

  // lookup and line buffer
  logic                 buffer_write_en;
  logic [5:0]           buffer_write_entry;
  logic [511:0]         buffer_write_data;
  logic [63:0]          buffer_write_mask;
  logic [63:0]          valid_write_data;
  logic [63:0]          valid_write_mask;
  logic                 valid_lookup_read_en;
  logic [5:0]           valid_lookup_read_entry;
  logic [63:0]          valid_read_data;

  // lookup and drain
  logic [CAM_DEPTH-1:0] drain_entry_ready;
  logic [CAM_DEPTH-1:0] drain_entry_full;
  logic                 drain_read_valid;
  logic                 drain_read_ready;
  logic                 drain_bypass_valid;
  logic [5:0]           drain_bypass_entry;
  logic                 drain_write_select;
  logic [5:0]           drain_select_entry;
  logic [CAM_DEPTH-1:0] drain_select_onehot;
  logic                 drain_read_select;
  logic                 drain_free;
  logic [5:0]           drain_free_entry;
  logic                 drain_read_release;
  logic                 drain_valid_busy;
  logic [3:0]           drain_held_read_port;
  logic [CAM_DEPTH-1:0] drain_header_onehot;
  logic [39:0]          drain_entry_line;
  logic [3:0]           drain_entry_meta;
  logic [11:0]          drain_entry_tag;
  logic [1:0]           drain_entry_port;
  logic [39:0]          drain_read_line;
  logic [3:0]           drain_read_meta;
  logic [11:0]          drain_read_tag;
  logic [1:0]           drain_read_port;

  // drain and line buffer
  logic                 buffer_read_en;
  logic [5:0]           buffer_read_entry;
  logic [511:0]         buffer_read_data;
  logic                 valid_drain_read_en;

  // packer, flit queue and link output
  logic                 quarter_due;
  logic [511:0]         quarter_data;
  logic [3:0]           quarter_headers;
  logic                 quarter_written;
  logic                 write_free;
  logic                 flit_freed;
  logic                 tx_valid;
  logic [511:0]         tx_data;
  logic                 tx_taken;

  // the STATUS fence bits come from the ports, which hold them from the
  // fence handshake, so the tracker's own copy is left open
  /* verilator lint_off PINCONNECTEMPTY */
  wcp_lookup #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_lookup (
    .clk                  (clk),
    .rst                  (rst),
    .test_en              (scan_en),
    .l1_valid             (l1_valid),
    .l1_port              (l1_port),
    .l1_opcode            (l1_opcode),
    .l1_line              (l1_line),
    .l1_data              (l1_data),
    .l1_mask              (l1_mask),
    .l1_tag               (l1_tag),
    .l1_meta              (l1_meta),
    .l1_hold              (l1_hold),
    .pipe_port_busy       (pipe_port_busy),
    .fence_done           (fence_done),
    .cfg_combine_en       (cfg_combine_en),
    .cfg_age_limit        (cfg_age_limit),
    .cfg_age_scale        (cfg_age_scale),
    .cfg_flush            (cfg_flush),
    .stat_free_entries    (stat_free_entries),
    .stat_reads_waiting   (stat_reads_waiting),
    .stat_fence_pending   (),
    .buffer_write_en      (buffer_write_en),
    .buffer_write_entry   (buffer_write_entry),
    .buffer_write_data    (buffer_write_data),
    .buffer_write_mask    (buffer_write_mask),
    .valid_write_data     (valid_write_data),
    .valid_write_mask     (valid_write_mask),
    .valid_read_en        (valid_lookup_read_en),
    .valid_read_entry     (valid_lookup_read_entry),
    .valid_read_data      (valid_read_data),
    .drain_entry_ready    (drain_entry_ready),
    .drain_entry_full     (drain_entry_full),
    .drain_read_valid     (drain_read_valid),
    .drain_read_ready     (drain_read_ready),
    .drain_bypass_valid   (drain_bypass_valid),
    .drain_bypass_entry   (drain_bypass_entry),
    .drain_write_select   (drain_write_select),
    .drain_select_entry   (drain_select_entry),
    .drain_select_onehot  (drain_select_onehot),
    .drain_read_select    (drain_read_select),
    .drain_free           (drain_free),
    .drain_free_entry     (drain_free_entry),
    .drain_read_release   (drain_read_release),
    .drain_valid_busy     (drain_valid_busy),
    .drain_held_read_port (drain_held_read_port),
    .drain_header_onehot  (drain_header_onehot),
    .drain_entry_line     (drain_entry_line),
    .drain_entry_meta     (drain_entry_meta),
    .drain_entry_tag      (drain_entry_tag),
    .drain_entry_port     (drain_entry_port),
    .drain_read_line      (drain_read_line),
    .drain_read_meta      (drain_read_meta),
    .drain_read_tag       (drain_read_tag),
    .drain_read_port      (drain_read_port)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  wcp_line_buffer u_line_buffer (
    .clk                     (clk),
    .test_en                 (scan_en),
    .write_en                (buffer_write_en),
    .write_entry             (buffer_write_entry),
    .write_data              (buffer_write_data),
    .write_mask              (buffer_write_mask),
    .valid_write_data        (valid_write_data),
    .valid_write_mask        (valid_write_mask),
    .read_en                 (buffer_read_en),
    .read_entry              (buffer_read_entry),
    .read_data               (buffer_read_data),
    .valid_drain_read_en     (valid_drain_read_en),
    .valid_lookup_read_en    (valid_lookup_read_en),
    .valid_lookup_read_entry (valid_lookup_read_entry),
    .valid_read_data         (valid_read_data)
  );

  wcp_drain #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_drain (
    .clk               (clk),
    .rst               (rst),
    .test_en           (scan_en),
    .entry_ready       (drain_entry_ready),
    .entry_full        (drain_entry_full),
    .read_valid        (drain_read_valid),
    .read_ready        (drain_read_ready),
    .bypass_valid      (drain_bypass_valid),
    .bypass_entry      (drain_bypass_entry),
    .write_select      (drain_write_select),
    .select_entry      (drain_select_entry),
    .select_onehot     (drain_select_onehot),
    .read_select       (drain_read_select),
    .free_en           (drain_free),
    .free_entry        (drain_free_entry),
    .read_release      (drain_read_release),
    .valid_busy        (drain_valid_busy),
    .held_read_port    (drain_held_read_port),
    .buffer_read_en    (buffer_read_en),
    .buffer_read_entry (buffer_read_entry),
    .valid_read_en     (valid_drain_read_en),
    .buffer_read_data  (buffer_read_data),
    .valid_read_data   (valid_read_data),
    .header_onehot     (drain_header_onehot),
    .entry_line        (drain_entry_line),
    .entry_meta        (drain_entry_meta),
    .entry_tag         (drain_entry_tag),
    .entry_port        (drain_entry_port),
    .read_line         (drain_read_line),
    .read_meta         (drain_read_meta),
    .read_tag          (drain_read_tag),
    .read_port         (drain_read_port),
    .credit_return     (credit_return),
    .stat_credits      (stat_credits),
    .ev_write_sent     (ev_write_sent),
    .ev_read_sent      (ev_read_sent),
    .msg_valid         (msg_valid),
    .msg_ready         (msg_ready),
    .msg_header        (msg_header),
    .msg_partial       (msg_partial),
    .msg_read          (msg_read),
    .msg_mask          (msg_mask),
    .msg_data          (msg_data)
  );

  wcp_packer u_packer (
    .clk             (clk),
    .rst             (rst),
    .test_en         (scan_en),
    .msg_valid       (msg_valid),
    .msg_ready       (msg_ready),
    .msg_header      (msg_header),
    .msg_partial     (msg_partial),
    .msg_read        (msg_read),
    .msg_mask        (msg_mask),
    .msg_data        (msg_data),
    .quarter_due     (quarter_due),
    .quarter_data    (quarter_data),
    .quarter_headers (quarter_headers),
    .quarter_written (quarter_written),
    .write_free      (write_free),
    .flit_freed      (flit_freed)
  );

  wcp_flit_queue u_flit_queue (
    .clk             (clk),
    .rst             (rst),
    .test_en         (scan_en),
    .quarter_due     (quarter_due),
    .quarter_data    (quarter_data),
    .quarter_headers (quarter_headers),
    .quarter_written (quarter_written),
    .write_free      (write_free),
    .flit_freed      (flit_freed),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .tx_taken        (tx_taken)
  );

  wcp_link_tx u_link_tx (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .test_en       (scan_en),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_taken      (tx_taken),
    .lnk_valid     (lnk_valid),
    .lnk_ready     (lnk_ready),
    .lnk_data      (lnk_data),
    .lnk_quarter   (lnk_quarter),
    .lnk_wr_credit (lnk_wr_credit),
    .credit_return (credit_return),
    .flit_sent     (flit_sent)
  );

  // control
  logic        access_valid;
  logic        access_write;
  logic [2:0]  access_index;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        reg_valid;
  logic        reg_write;
  logic [2:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  wcp_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .rst          (fabric_rst),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  wcp_cdc_bridge u_cdc_bridge (
    .hclk         (hclk),
    .fabric_rst   (fabric_rst),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata),
    .clk          (clk),
    .core_rst     (rst),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_index    (reg_index),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  wcp_regs #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_regs (
    .clk                (clk),
    .rst                (rst),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_index          (reg_index),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .cfg_combine_en     (cfg_combine_en),
    .cfg_age_limit      (cfg_age_limit),
    .cfg_age_scale      (cfg_age_scale),
    .cfg_flush          (cfg_flush),
    .ev_write_sent      (ev_write_sent),
    .ev_read_sent       (ev_read_sent),
    .flit_sent          (flit_sent),
    .ev_reserved        (ev_reserved),
    .stat_free_entries  (stat_free_entries),
    .stat_reads_waiting (stat_reads_waiting),
    .stat_credits       (stat_credits),
    .stat_fence_pending (fence_pending)
  );

endmodule
