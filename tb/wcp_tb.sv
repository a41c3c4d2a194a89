`timescale 1ns / 1ps

module wcp_tb;
  import wcp_ref_pkg::*;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_AGE = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h00C;
  localparam logic [11:0] ADDRESS_WRITES_SENT = 12'h010;
  localparam logic [11:0] ADDRESS_READS_SENT = 12'h014;
  localparam logic [11:0] ADDRESS_FLITS_SENT = 12'h018;
  localparam logic [11:0] ADDRESS_ID = 12'h01C;

  localparam logic [31:0] AGE_RESET = 32'h0000_0410;
  localparam real RESET_MIN_NS = 40.0;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABORTED = 2;

  localparam int GENERATOR_OFF = 0;
  localparam int GENERATOR_RANDOM = 1;
  localparam int GENERATOR_WORKLOAD = 2;
  localparam int GENERATOR_RESERVED = 3;

  localparam int LINK_ALWAYS = 0;
  localparam int LINK_DUTY = 1;
  localparam int LINK_DROPS = 2;
  localparam int LINK_HELD = 3;

  // clocks and resets
  real  clk_period_ns;
  real  hclk_period_ns;
  real  hclk_phase_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // requester ports
  logic         req_valid [4];
  wire          req_ready [4];
  logic [1:0]   req_opcode [4];
  logic [45:0]  req_addr [4];
  logic [511:0] req_data [4];
  logic [63:0]  req_mask [4];
  logic [11:0]  req_tag [4];
  logic [3:0]   req_meta [4];

  // link layer
  wire          lnk_valid;
  logic         lnk_ready;
  wire  [511:0] lnk_data;
  wire  [1:0]   lnk_quarter;
  logic         lnk_wr_credit;

  // ahb
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // scan
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  wcp dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_opcode(req_opcode[0]),
    .req0_addr(req_addr[0]),
    .req0_data(req_data[0]),
    .req0_mask(req_mask[0]),
    .req0_tag(req_tag[0]),
    .req0_meta(req_meta[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_opcode(req_opcode[1]),
    .req1_addr(req_addr[1]),
    .req1_data(req_data[1]),
    .req1_mask(req_mask[1]),
    .req1_tag(req_tag[1]),
    .req1_meta(req_meta[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_opcode(req_opcode[2]),
    .req2_addr(req_addr[2]),
    .req2_data(req_data[2]),
    .req2_mask(req_mask[2]),
    .req2_tag(req_tag[2]),
    .req2_meta(req_meta[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_opcode(req_opcode[3]),
    .req3_addr(req_addr[3]),
    .req3_data(req_data[3]),
    .req3_mask(req_mask[3]),
    .req3_tag(req_tag[3]),
    .req3_meta(req_meta[3]),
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
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  wcp_ref         model;
  wcp_flit_parser parser;
  string          test_name;
  int             seed;
  longint         cycle_limit;
  int             fail_count;
  int             fail_limit;
  bit             running;
  int             cam_depth;
  longint unsigned random_state;
  event           tick;

  longint edge_count;
  longint hclk_edge_count;
  longint edges_since_fall;
  longint edges_since_rise;
  longint hclk_edges_since_rise;
  longint hclk_edges_since_fall;
  realtime last_clk_rise;
  bit      core_in_reset;
  bit      release_check_pending;
  bit      fall_seen;
  bit      ready_seen [4];
  longint  last_progress;
  bit      stall_expected;

  // stimulus
  typedef struct {
    int       delay;
    request_t request;
  } stimulus_t;

  stimulus_t   port_queue [4][$];
  bit          staged [4];
  stimulus_t   staged_stimulus [4];
  bit          offering [4];
  request_t    offer [4];
  bit          accepted_now [4];
  int          generator [4];
  longint      handshakes [4];
  int          key_counter;
  logic [11:0] tag_counter [4];
  logic [39:0] fresh_line;

  // random traffic profile
  int          profile_lines;
  logic [39:0] profile_base;
  int          profile_read_pct;
  int          profile_fence_pct;
  int          profile_reserved_pct;
  int          profile_full_pct;
  int          profile_meta_count;
  int          profile_idle_pct;
  int          profile_pair_pct;

  // link layer
  int      link_mode;
  int      link_drop_pct;
  int      credit_total;
  int      credit_owed;
  bit      credit_hold;
  longint  credits_granted;
  longint  write_headers_seen;
  bit      link_offer_pending;
  logic [511:0] link_offer_data;
  logic [1:0]   link_offer_quarter;
  longint  flits_received;
  longint  write_messages_received;
  longint  read_messages_received;
  longint  reserved_expected;

  // throughput window
  bit      window_armed;
  longint  window_start;
  longint  window_length;
  longint  window_flits;
  longint  window_bubbles;
  bit      window_done;

  // fences
  bit      fence_open [4];
  longint  fence_cycle [4];
  longint  fence_done_cycle [4];
  int      fence_bound;
  longint  fence_latency_max;
  int      port_outstanding [4][$];
  int      fence_keys [4][$];
  longint  fence_keys_cycle [4];

  // combining disabled between these cycles
  longint  single_from;
  longint  single_to;

  // ahb manager
  bit      ahb_busy;
  longint  ahb_address_cycle;
  int      ahb_idle_cycles;
  logic [31:0] ahb_last_rdata;
  int      ahb_last_response;
  int      ahb_last_wait;
  bit      combine_enabled;
  bit      background_done;

  // writes accepted while a flush is watched
  bit      watch_writes;
  int      watched_writes [$];

  // random numbers
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = random32();
    end
    return data;
  endfunction

  function automatic logic [63:0] byte_range(int first, int last);
    logic [63:0] mask;
    mask = '0;
    for (int i = first; i <= last; i++) begin
      mask[i] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [63:0] random_mask();
    int first;
    case (random_below(4))
      0: return {random32(), random32()};
      1: begin
        first = random_below(64);
        return byte_range(first, first + random_below(64 - first));
      end
      2: begin
        first = 8 * random_below(8);
        return byte_range(first, first + 7);
      end
      default: begin
        first = 16 * random_below(4);
        return byte_range(first, first + 15);
      end
    endcase
  endfunction

  // reporting
  function automatic void fail(string text);
    fail_count++;
    $display("BENCH FAIL cycle %0d: %s", edge_count, text);
    if (fail_count >= fail_limit) begin
      $display("BENCH FAIL %0d errors in run %s", fail_count, test_name);
      $finish;
    end
  endfunction

  // requests
  function automatic request_t new_request(int port, int opcode, logic [39:0] line,
                                           logic [63:0] mask, logic [3:0] meta);
    request_t r;
    r = '{default: '0};
    r.key = key_counter;
    key_counter++;
    r.port = port;
    r.opcode = opcode;
    r.line = line;
    r.mask = mask;
    r.meta = meta;
    r.tag = tag_counter[port];
    tag_counter[port] = tag_counter[port] + 12'd1;
    r.data = random_data();
    return r;
  endfunction

  function automatic int push(int port, request_t r, int delay);
    stimulus_t s;
    s.delay = delay;
    s.request = r;
    port_queue[port].push_back(s);
    return r.key;
  endfunction

  function automatic int write_to(int port, logic [39:0] line, logic [63:0] mask, int delay = 0,
                                  logic [3:0] meta = 4'd0);
    return push(port, new_request(port, OPCODE_WRITE, line, mask, meta), delay);
  endfunction

  function automatic int read_to(int port, logic [39:0] line, int delay = 0, logic [3:0] meta = 4'd0);
    return push(port, new_request(port, OPCODE_READ, line, '0, meta), delay);
  endfunction

  function automatic int fence_on(int port, int delay = 0);
    return push(port, new_request(port, OPCODE_FENCE, '0, '0, '0), delay);
  endfunction

  function automatic int reserved_on(int port, int delay = 0);
    return push(port, new_request(port, OPCODE_RESERVED, fresh_line, '1, '0), delay);
  endfunction

  function automatic logic [39:0] new_line();
    fresh_line = fresh_line + 40'd1;
    return fresh_line;
  endfunction

  function automatic stimulus_t generate_request(int port);
    stimulus_t s;
    int choice;
    logic [39:0] line;
    logic [3:0] meta;
    s.delay = 0;
    if (generator[port] == GENERATOR_RESERVED) begin
      s.request = new_request(port, OPCODE_RESERVED, fresh_line, '1, '0);
      return s;
    end
    if (generator[port] == GENERATOR_WORKLOAD) begin
      line = new_line();
      if (chance(15)) begin
        stimulus_t second;
        second.delay = 0;
        second.request = new_request(port, OPCODE_WRITE, line, byte_range(32, 63), 4'd0);
        port_queue[port].push_front(second);
        s.request = new_request(port, OPCODE_WRITE, line, byte_range(0, 31), 4'd0);
      end else begin
        s.request = new_request(port, OPCODE_WRITE, line, '1, 4'd0);
      end
      return s;
    end

    if (chance(profile_idle_pct)) begin
      s.delay = 1 + random_below(4);
    end
    line = profile_base + 40'(random_below(profile_lines));
    meta = 4'(random_below(profile_meta_count));
    choice = random_below(100);
    if (choice < profile_reserved_pct) begin
      s.request = new_request(port, OPCODE_RESERVED, line, random_mask(), meta);
    end else if (choice < profile_reserved_pct + profile_fence_pct) begin
      s.request = new_request(port, OPCODE_FENCE, '0, '0, '0);
    end else if (choice < profile_reserved_pct + profile_fence_pct + profile_read_pct) begin
      s.request = new_request(port, OPCODE_READ, line, '0, meta);
    end else if (chance(profile_full_pct)) begin
      s.request = new_request(port, OPCODE_WRITE, line, '1, meta);
    end else begin
      s.request = new_request(port, OPCODE_WRITE, line, random_mask(), meta);
      if (chance(profile_pair_pct)) begin
        stimulus_t second;
        second.delay = 0;
        second.request = new_request(port, OPCODE_WRITE, line, random_mask(), meta);
        port_queue[port].push_front(second);
      end
    end
    return s;
  endfunction

  function automatic void set_generators(int kind);
    for (int p = 0; p < 4; p++) begin
      generator[p] = kind;
    end
  endfunction

  function automatic void set_profile(int lines, int read_pct, int fence_pct, int full_pct,
                                      int meta_count, int idle_pct);
    profile_base = new_line() + 40'h1000;
    fresh_line = profile_base + 40'h1000;
    profile_lines = lines;
    profile_read_pct = read_pct;
    profile_fence_pct = fence_pct;
    profile_full_pct = full_pct;
    profile_meta_count = meta_count;
    profile_idle_pct = idle_pct;
  endfunction

  // clocks
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    last_clk_rise = $realtime;
    if (rst_n) begin
      edges_since_rise = edges_since_rise + 1;
      edges_since_fall = 0;
    end else begin
      edges_since_fall = edges_since_fall + 1;
      edges_since_rise = 0;
    end
    if (running && edge_count > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      $finish;
    end
  end

  always @(posedge hclk) begin
    hclk_edge_count = hclk_edge_count + 1;
    if (hresetn) begin
      hclk_edges_since_rise = hclk_edges_since_rise + 1;
      hclk_edges_since_fall = 0;
    end else begin
      hclk_edges_since_rise = 0;
      hclk_edges_since_fall = hclk_edges_since_fall + 1;
    end
  end

  // ready and valid leave flip-flops only at clk edges (second review case 6)
  always @(req_ready[0], req_ready[1], req_ready[2], req_ready[3], lnk_valid) begin
    if (running && $realtime != last_clk_rise) begin
      fail($sformatf("reqN_ready or lnk_valid changed at %0t, away from a clk edge", $realtime));
    end
  end

  // requester drivers
  function automatic void drive_requests();
    for (int p = 0; p < 4; p++) begin
      if (accepted_now[p]) begin
        offering[p] = 0;
        accepted_now[p] = 0;
      end
      if (!offering[p] && !staged[p]) begin
        if (port_queue[p].size() > 0) begin
          staged_stimulus[p] = port_queue[p].pop_front();
          staged[p] = 1;
        end else if (generator[p] != GENERATOR_OFF) begin
          staged_stimulus[p] = generate_request(p);
          staged[p] = 1;
        end
      end
      if (!offering[p] && staged[p]) begin
        if (staged_stimulus[p].delay > 0) begin
          staged_stimulus[p].delay--;
        end else begin
          offer[p] = staged_stimulus[p].request;
          offering[p] = 1;
          staged[p] = 0;
        end
      end
      req_valid[p] = offering[p];
      if (offering[p]) begin
        req_opcode[p] = offer[p].opcode[1:0];
        req_addr[p] = {offer[p].line, 6'(offer[p].key)};
        req_data[p] = offer[p].data;
        req_mask[p] = offer[p].mask;
        req_tag[p] = offer[p].tag;
        req_meta[p] = offer[p].meta;
      end
    end
  endfunction

  // link layer drivers
  function automatic void drive_link();
    logic [7:0] duty;
    duty = 8'b1011_0101;
    case (link_mode)
      LINK_ALWAYS: lnk_ready = 1'b1;
      LINK_DUTY: lnk_ready = duty[3'(edge_count + 1)];
      LINK_DROPS: lnk_ready = !chance(link_drop_pct);
      default: lnk_ready = 1'b0;
    endcase

    // the eighth edge after rst_n rises is the first that may take a credit (second review case 5)
    lnk_wr_credit = rst_n && edges_since_rise >= 7 && credit_owed > 0 && !credit_hold;
  endfunction

  function automatic void take_reset_edges();
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1;
      fall_seen = 1;
      model.clear();
      parser.reset();
      credit_owed = 0;
      credits_granted = 0;
      write_headers_seen = 0;
      flits_received = 0;
      write_messages_received = 0;
      read_messages_received = 0;
      reserved_expected = 0;
      link_offer_pending = 0;
      for (int p = 0; p < 4; p++) begin
        fence_open[p] = 0;
        ready_seen[p] = 0;
        port_outstanding[p].delete();
        fence_keys[p].delete();
      end
    end
    if (rst_n && core_in_reset) begin
      core_in_reset = 0;
      credit_owed = credit_total;
      release_check_pending = 1;
    end
  endfunction

  function automatic void handle_message(message_t m);
    if (!model.check_message(m)) begin
      fail(model.error);
      return;
    end
    if (m.opcode == MESSAGE_MEMRD) begin
      read_messages_received++;
    end else begin
      write_messages_received++;
    end
    check_fence_order(m);
    if (single_from >= 0 && model.last_message_size > 1) begin
      foreach (model.last_message_keys[i]) begin
        longint accepted;
        accepted = model.accept_cycle_of_key[model.last_message_keys[i]];
        if (accepted >= single_from && (single_to < 0 || accepted < single_to)) begin
          fail($sformatf("%s merged %0d writes while COMBINE_EN was 0", describe_message(m),
                         model.last_message_size));
          break;
        end
      end
    end
  endfunction

  // Messages leave the combiner in link order. Whatever a port sent before a fence has left
  // the combiner when the fence completes, so it is on the link before any message that
  // holds only requests accepted after the completion.
  function automatic void check_fence_order(message_t m);
    longint earliest;
    earliest = model.earliest_of_last_message();
    for (int p = 0; p < 4; p++) begin
      if (fence_keys[p].size() > 0 && earliest > fence_keys_cycle[p]) begin
        foreach (fence_keys[p][i]) begin
          if (model.surely_unsent(fence_keys[p][i])) begin
            fail($sformatf("%s, accepted after the fence of port %0d completed at edge %0d, sent ahead of %s",
                           describe_message(m), p, fence_keys_cycle[p],
                           describe_request(model.request_of_key[fence_keys[p][i]])));
            break;
          end
        end
        fence_keys[p].delete();
      end
    end
  endfunction

  function automatic void prune_outstanding(int port);
    int kept[$];
    foreach (port_outstanding[port][i]) begin
      if (model.surely_unsent(port_outstanding[port][i])) begin
        kept.push_back(port_outstanding[port][i]);
      end
    end
    port_outstanding[port] = kept;
  endfunction

  function automatic void observe_requests();
    // reset behaviour at the ports
    if (!rst_n && fall_seen && edges_since_fall >= 3) begin
      for (int p = 0; p < 4; p++) begin
        if (req_ready[p]) begin
          fail($sformatf("req%0d_ready high %0d edges after rst_n fell", p, edges_since_fall));
        end
      end
      if (lnk_valid) begin
        fail($sformatf("lnk_valid high %0d edges after rst_n fell", edges_since_fall));
      end
    end
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (req_ready[p]) begin
          ready_seen[p] = 1;
        end
      end
      if (release_check_pending && edges_since_rise >= 8) begin
        release_check_pending = 0;
        for (int p = 0; p < 4; p++) begin
          if (!ready_seen[p]) begin
            fail($sformatf("req%0d_ready not high within 8 cycles of rst_n rising", p));
          end
        end
      end
    end

    for (int p = 0; p < 4; p++) begin
      // fence completion
      if (fence_open[p] && req_ready[p]) begin
        longint latency;
        latency = edge_count - fence_cycle[p];
        fence_open[p] = 0;
        fence_done_cycle[p] = edge_count;
        if (latency > fence_latency_max) begin
          fence_latency_max = latency;
        end
        prune_outstanding(p);
        fence_keys[p] = port_outstanding[p];
        fence_keys_cycle[p] = edge_count;
        port_outstanding[p].delete();
        if (latency < 1) begin
          fail($sformatf("req%0d_ready high in the cycle after a fence handshake", p));
        end
        if (fence_bound > 0 && latency > longint'(fence_bound)) begin
          fail($sformatf("fence on port %0d took %0d cycles", p, latency));
        end
      end

      if (req_valid[p] && req_ready[p]) begin
        request_t r;
        accepted_now[p] = 1;
        handshakes[p]++;
        last_progress = edge_count;
        r = offer[p];
        r.cycle = edge_count + 1;
        if (rst_n) begin
          model.accept(r);
          if (r.opcode == OPCODE_WRITE && watch_writes) begin
            watched_writes.push_back(r.key);
          end
          if (r.opcode == OPCODE_WRITE || r.opcode == OPCODE_READ) begin
            port_outstanding[p].push_back(r.key);
            if (port_outstanding[p].size() > 512) begin
              prune_outstanding(p);
            end
          end
          if (r.opcode == OPCODE_FENCE) begin
            fence_open[p] = 1;
            fence_cycle[p] = r.cycle;
          end
          if (r.opcode == OPCODE_RESERVED) begin
            reserved_expected++;
          end
        end
      end
    end
  endfunction

  function automatic void observe_link();
    if (rst_n && link_offer_pending) begin
      if (!lnk_valid) begin
        fail("lnk_valid fell before the offered quarter was taken");
      end else if (lnk_data != link_offer_data || lnk_quarter != link_offer_quarter) begin
        fail("offered quarter changed before it was taken");
      end
    end
    link_offer_pending = 0;

    if (lnk_wr_credit) begin
      credit_owed--;
      credits_granted++;
    end

    if (window_armed && !window_done && window_start >= 0 && edge_count + 1 < window_start + window_length) begin
      if (!(lnk_valid && lnk_ready)) begin
        window_bubbles++;
      end
    end

    if (lnk_valid && lnk_ready) begin
      last_progress = edge_count;
      if (rst_n) begin
        if (window_armed && window_start < 0 && lnk_quarter == 2'd0) begin
          window_start = edge_count + 1;
        end
        if (window_armed && window_start >= 0 && lnk_quarter == 2'd3) begin
          if (edge_count + 1 < window_start + window_length) begin
            window_flits++;
          end else begin
            window_done = 1;
          end
        end
        parser.take(lnk_data, lnk_quarter, edge_count + 1);
        while (parser.errors.size() > 0) begin
          fail(parser.errors.pop_front());
        end
        while (parser.write_headers.size() > 0) begin
          void'(parser.write_headers.pop_front());
          write_headers_seen++;
          if (write_headers_seen > credits_granted) begin
            fail($sformatf("write message %0d sent with %0d credits granted", write_headers_seen,
                           credits_granted));
          end
          credit_owed++;
        end
        while (parser.completed.size() > 0) begin
          handle_message(parser.completed.pop_front());
        end
        if (lnk_quarter == 2'd3) begin
          flits_received++;
        end
      end
    end else if (lnk_valid && rst_n) begin
      link_offer_pending = 1;
      link_offer_data = lnk_data;
      link_offer_quarter = lnk_quarter;
    end
  endfunction

  function automatic void check_progress();
    bit busy;
    busy = model.pending > 0;
    for (int p = 0; p < 4; p++) begin
      busy |= offering[p];
    end
    if (!busy || stall_expected || !rst_n) begin
      last_progress = edge_count;
    end else if (edge_count - last_progress > 3000) begin
      fail($sformatf("no handshake and no quarter for 3000 cycles, pending:%s", model.describe_pending(8)));
      $finish;
    end
  endfunction

  always @(negedge clk) begin
    if (running) begin
      take_reset_edges();
      drive_requests();
      drive_link();
      observe_requests();
      observe_link();
      check_progress();
    end
    -> tick;
  end

  // ahb protocol outside transfers
  always @(negedge hclk) begin
    if (!ahb_busy) begin
      ahb_idle_cycles++;
    end else begin
      ahb_idle_cycles = 0;
    end
    if (running && hresetn && hclk_edges_since_rise > 4 && ahb_idle_cycles > 2) begin
      if (!ahb_hreadyout || ahb_hresp) begin
        fail("ahb_hreadyout low or ahb_hresp high with no transfer");
      end
    end
    if (running && ((!hresetn && hclk_edges_since_fall >= 4) || (hresetn && hclk_edges_since_rise < 3))) begin
      if (!ahb_hreadyout) begin
        fail("ahb_hreadyout low while the AHB slave is in reset");
      end
    end
  end

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++) begin
      if (port_queue[p].size() > 0 || staged[p] || offering[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_ports_idle(int limit);
    int waited;
    waited = 0;
    while (!ports_idle()) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests still offered after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (model.pending > 0 || !ports_idle()) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests not sent after %0d cycles:%s", model.pending, limit,
                       model.describe_pending(8)));
        return;
      end
    end
  endtask

  task automatic wait_fence_done(int port, int limit);
    int waited;
    waited = 0;
    @(tick);
    while (fence_open[port] || offering[port] || staged[port] || port_queue[port].size() > 0) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("fence on port %0d not complete after %0d cycles", port, limit));
        return;
      end
    end
  endtask

  function automatic void expect_sent(int key, string what);
    if (!model.is_sent(key)) begin
      fail($sformatf("%s: request not sent", what));
    end
  endfunction

  function automatic void expect_unsent(int key, string what);
    if (model.is_sent(key)) begin
      fail($sformatf("%s: request sent too early", what));
    end
  endfunction

  function automatic void expect_together(int first_key, int second_key, string what);
    if (!model.same_message(first_key, second_key)) begin
      fail($sformatf("%s: writes not merged into one message", what));
    end
  endfunction

  function automatic void expect_apart(int first_key, int second_key, string what);
    if (model.same_message(first_key, second_key)) begin
      fail($sformatf("%s: writes merged into one message", what));
    end
  endfunction

  function automatic void expect_spacing(int first_key, int second_key, int cycles, string what);
    longint first_cycle;
    longint second_cycle;
    first_cycle = model.accept_cycle_of_key[first_key];
    second_cycle = model.accept_cycle_of_key[second_key];
    if (second_cycle - first_cycle != longint'(cycles)) begin
      fail($sformatf("%s: handshakes %0d cycles apart, %0d intended", what, second_cycle - first_cycle,
                     cycles));
    end
  endfunction

  // ahb-lite manager, one transfer at a time
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output int response);
    bit error_first;
    int waited;
    rdata = '0;
    @(negedge hclk);
    while (ahb_busy) begin
      @(negedge hclk);
    end
    ahb_busy = 1;
    response = RESPONSE_ABORTED;
    if (!hresetn) begin
      ahb_busy = 0;
      return;
    end

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    waited = 0;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      waited++;
      if (!hresetn || waited > 400) begin
        ahb_idle();
        if (hresetn) begin
          fail("ahb_hreadyout low before an address phase for 400 cycles");
        end
        return;
      end
    end
    ahb_address_cycle = hclk_edge_count + 1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;

    // data phase
    error_first = 0;
    waited = 0;
    forever begin
      if (!hresetn) begin
        ahb_idle();
        return;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp && !error_first) begin
          fail("ERROR response without its first cycle");
        end
        rdata = ahb_hrdata;
        response = ahb_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
        break;
      end
      error_first = ahb_hresp;
      @(negedge hclk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("AHB transfer to %h not ended after 400 cycles", address));
        ahb_idle();
        return;
      end
    end
    ahb_last_wait = waited;
    ahb_last_rdata = rdata;
    ahb_last_response = response;
    ahb_busy = 0;
  endtask

  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_busy = 0;
  endfunction

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    int response;
    ahb_access(1'b1, address, value, 3'd2, rdata, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("write of %h to register %h ended with response %0d", value, address, response));
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] value);
    int response;
    ahb_access(1'b0, address, '0, 3'd2, value, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("read of register %h ended with response %0d", address, response));
    end
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, %h expected", what, address, value, expected));
    end
  endtask

  // retries while the ahb side has not yet seen the core leave reset
  task automatic register_read_retry(logic [11:0] address, output logic [31:0] value);
    int response;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb_access(1'b0, address, '0, 3'd2, value, response);
      if (response == RESPONSE_OKAY) begin
        return;
      end
    end
    fail($sformatf("read of register %h still ERROR after 20 attempts", address));
  endtask

  task automatic flush();
    register_write(ADDRESS_CTRL, {30'd0, 1'b1, combine_enabled});
  endtask

  task automatic set_age(int limit, int scale);
    register_write(ADDRESS_AGE, {21'd0, 3'(scale), 2'd0, 6'(limit)});
  endtask

  task automatic set_combine(bit enable);
    combine_enabled = enable;
    register_write(ADDRESS_CTRL, {31'd0, enable});
  endtask

  // resets at a time away from every clock edge
  function automatic real edge_distance(real time_ns, real period_ns, real phase_ns);
    real offset;
    real half;
    half = period_ns / 2.0;
    offset = time_ns - phase_ns;
    while (offset >= half) begin
      offset -= half;
    end
    while (offset < 0.0) begin
      offset += half;
    end
    return (offset < half - offset) ? offset : half - offset;
  endfunction

  task automatic wait_off_edge(real delay_ns);
    real target;
    target = $realtime + delay_ns;
    while (edge_distance(target, clk_period_ns, 0.0) < 0.02 ||
           edge_distance(target, hclk_period_ns, hclk_phase_ns) < 0.02) begin
      target += 0.037;
    end
    #(target - $realtime);
  endtask

  task automatic pulse_core_reset(real length_ns);
    wait_off_edge(0.05 + 0.5 * clk_period_ns * real'(random_below(1000)) / 1000.0);
    rst_n = 1'b0;
    wait_off_edge(length_ns);
    rst_n = 1'b1;
  endtask

  function automatic bit near_edge(real time_ns);
    return edge_distance(time_ns, clk_period_ns, 0.0) < 0.02 ||
           edge_distance(time_ns, hclk_period_ns, hclk_phase_ns) < 0.02;
  endfunction

  // hresetn low for exactly length_ns, released early in an hclk cycle. The task returns after the
  // second hclk edge, so that the next address phase is taken at the third edge, the first that the
  // slave may take after the reset. rst_n, if taken, follows skew_ns later.
  task automatic pulse_fabric_reset(real length_ns, bit with_core, real skew_ns);
    real rise_time;
    real fall_time;
    rise_time = $realtime + length_ns;
    rise_time = hclk_phase_ns + $ceil((rise_time - hclk_phase_ns) / hclk_period_ns) * hclk_period_ns;
    rise_time += hclk_period_ns * (0.1 + 0.3 * real'(random_below(1000)) / 1000.0);
    while (near_edge(rise_time) || near_edge(rise_time - length_ns) ||
           (with_core && (near_edge(rise_time + skew_ns) || near_edge(rise_time - length_ns + skew_ns)))) begin
      rise_time += 0.037;
    end
    fall_time = rise_time - length_ns;
    #(fall_time - $realtime);
    hresetn = 1'b0;
    if (with_core) begin
      if (skew_ns > 0.0) begin
        #(skew_ns);
      end
      rst_n = 1'b0;
    end
    #(length_ns - skew_ns);
    hresetn = 1'b1;
    fork
      begin
        if (with_core) begin
          if (skew_ns > 0.0) begin
            #(skew_ns);
          end
          rst_n = 1'b1;
        end
      end
      begin
        repeat (2) @(posedge hclk);
      end
    join
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_MIN_NS + 5.0 + real'(random_below(1000)) / 100.0);
    wait_off_edge(0.1);
    hresetn = 1'b1;
    wait_off_edge(real'(random_below(1000)) / 200.0);
    rst_n = 1'b1;
    wait_cycles(12);
  endtask

  task automatic read_id();
    logic [31:0] value;
    register_read(ADDRESS_ID, value);
    cam_depth = int'(value[7:0]);
    if (value[31:16] != 16'h5743 || value[15:8] != 8'd0 || cam_depth < 32 || cam_depth > 64) begin
      fail($sformatf("ID reads %h", value));
      cam_depth = 64;
    end
  endtask

  // end of every run: drain, then compare the registers with what the link saw
  task automatic check_idle_registers();
    logic [31:0] value;
    int waited;
    waited = 0;
    while (credit_owed > 0 && waited < 400) begin
      @(tick);
      waited++;
    end
    wait_cycles(8);
    register_read(ADDRESS_STATUS, value);
    if (value[6:0] != 7'(cam_depth) || value[11:8] != 4'd0 || value[23:16] != 8'(credit_total) ||
        value[27:24] != 4'd0) begin
      fail($sformatf("idle STATUS reads %h: %0d free, %0d reads, %0d credits (%0d granted), fences %b",
                     value, value[6:0], value[11:8], value[23:16], credit_total, value[27:24]));
    end
    register_expect(ADDRESS_WRITES_SENT, 32'(write_messages_received), "WRITES_SENT");
    register_expect(ADDRESS_READS_SENT, 32'(read_messages_received), "READS_SENT");
    register_expect(ADDRESS_FLITS_SENT, 32'(flits_received), "FLITS_SENT");
    register_expect(ADDRESS_ERRORS, (reserved_expected > 65535) ? 32'h0000_FFFF : 32'(reserved_expected),
                    "ERRORS");
  endtask

  task automatic finish_run();
    set_generators(GENERATOR_OFF);
    stall_expected = 0;
    credit_hold = 0;
    link_mode = LINK_ALWAYS;
    wait_ports_idle(5000);
    flush();
    wait_sent(5000);
    wait_cycles(60);
    check_idle_registers();
    $display("run %s: %0d requests accepted, %0d write and %0d read messages, %0d flits in %0d cycles",
             test_name, handshakes[0] + handshakes[1] + handshakes[2] + handshakes[3],
             write_messages_received, read_messages_received, flits_received, edge_count);
    $display("FIGURE cycles %0d", edge_count);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", fail_count, test_name);
    end
    $finish;
  endtask

  // run settings
  task automatic configure_run();
    case (test_name)
      "workload": credit_total = 128;
      "resources": credit_total = 0;
      "core_reset": credit_total = 24;
      default: credit_total = 32;
    endcase
  endtask

  task automatic run_selected();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "merges": run_merges();
      "closes": run_closes();
      "resources": run_resources();
      "link_stress": run_link_stress();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      "random": run_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
  endtask

  task automatic wait_credits_home(int limit);
    int waited;
    waited = 0;
    while (credit_owed > 0 && waited < limit) begin
      @(tick);
      waited++;
    end
  endtask

  function automatic void grant_credits(int count);
    credit_total += count;
    credit_owed += count;
  endfunction

  // the link layer keeps its returns and the block spends the credits it holds
  task automatic spend_credits();
    wait_credits_home(400);
    credit_hold = 1;
    for (int i = 0; i < credit_total; i++) begin
      void'(write_to(i % 4, new_line(), '1));
    end
    wait_sent(3000);
  endtask

  function automatic longint total_handshakes();
    return handshakes[0] + handshakes[1] + handshakes[2] + handshakes[3];
  endfunction

  // R4: sustained full-line writes on every port
  task automatic run_workload();
    longint figure;
    int waited;
    set_generators(GENERATOR_WORKLOAD);
    window_armed = 1;
    waited = 0;
    while (!window_done && longint'(waited) < window_length + 4000) begin
      @(tick);
      waited++;
    end
    figure = window_flits * 1000 / window_length;
    $display("workload: %0d flits in %0d cycles from cycle %0d, %0d cycles without a transfer",
             window_flits, window_length, window_start, window_bubbles);
    $display("FIGURE flits_per_kcycle %0d", figure);
    if (!window_done) begin
      fail("workload window not completed");
    end
    if (figure < 250) begin
      fail($sformatf("flits_per_kcycle %0d below 250", figure));
    end
    if (window_bubbles > 0) begin
      fail($sformatf("%0d cycles without a quarter-flit in the workload window", window_bubbles));
    end
  endtask

  // R9: handshake to the last data slot at the link, less the fixed output offset of 6
  task automatic run_latency();
    longint worst;
    worst = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int key;
      int message;
      longint link_edge;
      longint latency;
      wait_cycles(30 + random_below(8));
      key = write_to(trial % 4, new_line(), '1);
      wait_sent(300);
      if (!model.is_sent(key)) begin
        continue;
      end
      message = model.message_of_key[key];
      link_edge = model.message_last_cycle[message] - model.accept_cycle_of_key[key];
      latency = link_edge - 6;
      $display("latency port %0d: last data slot at the link %0d edges after the handshake, %0d cycles",
               trial % 4, link_edge, latency);
      if (!model.message_in_h[message] || model.message_last_quarter[message] != 1) begin
        fail("R9: the write did not open a new flit with its last data slot in quarter 1");
      end
      if (latency > 11) begin
        fail($sformatf("R9: latency %0d cycles above 11", latency));
      end
      if (latency > worst) begin
        worst = latency;
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  task automatic run_merges();
    int gaps [8][2];
    int pairs [$];
    logic [39:0] line;
    int first;
    int second;
    int third;
    int fourth;
    gaps = '{'{1, 1}, '{1, 2}, '{2, 1}, '{2, 2}, '{3, 3}, '{1, 3}, '{3, 1}, '{2, 3}};
    set_age(0, 4);

    // R8: merges spaced one, two and three cycles apart, on three ports and on one
    for (int i = 0; i < 16; i++) begin
      int port;
      int gap_first;
      int gap_second;
      port = i % 4;
      gap_first = gaps[i % 8][0];
      gap_second = gaps[i % 8][1];
      line = new_line();
      if (i < 8) begin
        first = write_to(port, line, byte_range(0, 23), 0);
        second = write_to((port + 1) % 4, line, byte_range(16, 47), gap_first);
        third = write_to((port + 2) % 4, line, byte_range(40, 63), gap_first + gap_second);
      end else begin
        first = write_to(port, line, byte_range(0, 23), 0);
        second = write_to(port, line, byte_range(16, 47), gap_first - 1);
        third = write_to(port, line, byte_range(40, 63), gap_second - 1);
      end
      wait_sent(300);
      expect_spacing(first, second, gap_first, "R8");
      expect_spacing(second, third, gap_second, "R8");
      expect_together(first, second, "R8");
      expect_together(second, third, "R8");
    end

    // second review case 1: a merge right behind the allocation of an entry that last held a full line.
    // Credits are held back until full lines occupy every entry at once.
    wait_credits_home(400);
    credit_hold = 1;
    stall_expected = 1;
    for (int i = 0; i < cam_depth + credit_total; i++) begin
      void'(write_to(i % 4, new_line(), '1));
    end
    wait_cycles(cam_depth + credit_total + 100);
    credit_hold = 0;
    stall_expected = 0;
    wait_sent(3000);
    pairs.delete();
    for (int i = 0; i < 24; i++) begin
      line = new_line();
      case (i % 3)
        0: begin
          first = write_to(0, line, byte_range(0, 7));
          second = write_to(0, line, byte_range(8, 15));
        end
        1: begin
          first = write_to(1, line, byte_range(0, 7));
          second = write_to(2, line, byte_range(8, 15));
        end
        default: begin
          first = write_to(3, line, byte_range(0, 7));
          second = write_to(2, line, byte_range(8, 15), 1);
        end
      endcase
      pairs.push_back(first);
      pairs.push_back(second);
      wait_cycles(4);
    end
    wait_cycles(150);
    foreach (pairs[i]) begin
      expect_unsent(pairs[i], "second review case 1: partial line closed as full");
    end
    flush();
    wait_sent(600);
    for (int i = 0; i < pairs.size(); i += 2) begin
      expect_together(pairs[i], pairs[i+1], "second review case 1");
    end

    // R11: metadata mismatch closes the open entry, which leaves first
    for (int i = 0; i < 4; i++) begin
      line = new_line();
      first = write_to(i, line, byte_range(0, 15), 0, 4'd1);
      second = write_to((i + 1) % 4, line, '1, 1, 4'd2);
      third = write_to((i + 2) % 4, line, byte_range(4, 9), 2, 4'd2);
      fourth = write_to((i + 3) % 4, line, byte_range(8, 19), 3, 4'd1);
      wait_cycles(20);
      flush();
      wait_sent(300);
      expect_apart(first, second, "R11");
      expect_apart(second, third, "R11");
      expect_apart(third, fourth, "R11");
    end
    line = new_line();
    first = write_to(0, line, byte_range(0, 31), 0, 4'd1);
    second = write_to(1, line, '1, 2, 4'd2);
    third = write_to(2, line, byte_range(32, 63), 2, 4'd1);
    wait_cycles(20);
    flush();
    wait_sent(300);
    expect_apart(first, third, "R11 with two writes in one cycle");

    // reads after writes and writes after reads to one line
    for (int i = 0; i < 4; i++) begin
      line = new_line();
      first = write_to(i, line, byte_range(0, 31), 0);
      void'(read_to((i + 1) % 4, line, 1));
      second = write_to((i + 2) % 4, line, byte_range(16, 47), 2);
      void'(read_to((i + 3) % 4, line, 3));
      third = write_to(i, line, byte_range(40, 63), 3);
      wait_cycles(30);
      flush();
      wait_sent(300);
      expect_apart(first, second, "write after read");
      expect_apart(second, third, "write after read");
    end
    line = new_line();
    void'(write_to(0, line, byte_range(0, 15)));
    wait_cycles(10);
    void'(read_to(1, line));
    void'(write_to(2, line, byte_range(8, 23)));
    line = new_line();
    void'(read_to(0, line));
    void'(write_to(1, line, '1, 1));
    wait_cycles(20);
    flush();
    wait_sent(300);

    // writes in one cycle at several ports to one line
    for (int i = 0; i < 6; i++) begin
      line = new_line();
      first = write_to(0, line, byte_range(0, 31));
      second = write_to(1, line, byte_range(16, 47));
      if (i >= 3) begin
        void'(write_to(2, line, byte_range(24, 40) | byte_range(48, 55)));
        void'(write_to(3, line, byte_range(20, 27) | byte_range(56, 63)));
      end
      wait_cycles(20);
      flush();
      wait_sent(300);
      expect_spacing(first, second, 0, "writes in one cycle");
      expect_together(first, second, "writes in one cycle");
    end

    // second review case 4: same-line order follows the handshakes, not the grants
    for (int i = 0; i < 4; i++) begin
      int x;
      int z;
      line = new_line();
      x = write_to(i, new_line(), '1, 0);
      first = write_to(i, line, byte_range(0, 15), 0);
      z = write_to((i + 1) % 4, new_line(), '1, 1);
      second = write_to((i + 2) % 4, line, byte_range(0, 15), 2);
      wait_cycles(20);
      flush();
      wait_sent(300);
      expect_spacing(x, first, 1, "second review case 4");
      expect_spacing(first, z, 0, "second review case 4");
      expect_spacing(first, second, 1, "second review case 4");
      expect_together(first, second, "second review case 4");
    end

    // writes with an empty mask
    line = new_line();
    first = write_to(0, line, byte_range(0, 7));
    second = write_to(1, line, '0, 1);
    third = write_to(2, new_line(), '0);
    wait_cycles(20);
    flush();
    wait_sent(300);
    wait_cycles(30);
    if (!model.messages_on_line.exists(line) || model.messages_on_line[line] != 1) begin
      fail("empty mask: a write with an empty mask did not merge into the open entry");
    end
    expect_sent(third, "empty mask");

    // metadata compare in every entry: each entry is opened in turn with all metadata bits
    // at one value, then takes a write of the same metadata and one that differs in one bit
    wait_sent(600);
    wait_cycles(40);
    for (int pass = 0; pass < 2; pass++) begin
      logic [39:0] entry_lines [$];
      int openers [$];
      int merges [$];
      int strangers [$];
      logic [3:0] meta;
      meta = (pass == 0) ? 4'hF : 4'h0;
      for (int i = 0; i < cam_depth - 5; i++) begin
        entry_lines.push_back(new_line());
        openers.push_back(write_to(i % 4, entry_lines[i], byte_range(0, 7), 0, meta));
      end
      wait_ports_idle(2000);
      wait_cycles(10);
      for (int i = 0; i < cam_depth - 5; i++) begin
        merges.push_back(write_to((i + 1) % 4, entry_lines[i], byte_range(8, 15), 0, meta));
      end
      wait_ports_idle(2000);
      wait_cycles(10);
      for (int i = 0; i < cam_depth - 5; i++) begin
        strangers.push_back(write_to((i + 2) % 4, entry_lines[i], byte_range(16, 23), 0, meta ^ (4'd1 << (i % 4))));
      end
      wait_ports_idle(2000);
      wait_cycles(10);
      flush();
      wait_sent(1000);
      foreach (openers[i]) begin
        expect_together(openers[i], merges[i], "metadata compare, equal values");
        expect_apart(merges[i], strangers[i], "metadata compare, one bit apart");
      end
    end

    // R10: random mixes on four lines while the drain is busy
    set_age(3, 2);
    set_profile(4, 25, 3, 10, 2, 30);
    link_mode = LINK_DROPS;
    link_drop_pct = 60;
    set_generators(GENERATOR_RANDOM);
    for (int phase = 0; phase < 6; phase++) begin
      credit_hold = (phase % 2 == 1);
      stall_expected = credit_hold;
      wait_cycles(400);
    end
    credit_hold = 0;
    stall_expected = 0;
  endtask

  task automatic run_closes();
    int keys [$];
    int first;
    int second;
    int third;
    logic [39:0] line;
    logic [31:0] value;
    set_age(0, 4);

    // flush closes every open entry, and later writes open new ones
    keys.delete();
    for (int i = 0; i < 12; i++) begin
      keys.push_back(write_to(i % 4, new_line(), byte_range(i, i + 20), i / 4));
    end
    wait_cycles(200);
    foreach (keys[i]) begin
      expect_unsent(keys[i], "partial line with no close cause");
    end
    flush();
    wait_sent(300);

    // R7: write then fence back to back on each port
    fence_bound = 200;
    for (int p = 0; p < 4; p++) begin
      line = new_line();
      first = write_to((p + 1) % 4, line, byte_range(32, 63));
      wait_cycles(4);
      second = write_to(p, line, byte_range(0, 15));
      void'(fence_on(p, 0));
      wait_fence_done(p, 400);
      wait_cycles(40);
      expect_sent(first, "R7");
      expect_sent(second, "R7");
    end

    // a fence closes its port's writes in every entry
    for (int p = 0; p < 4; p++) begin
      int port_writes [$];
      wait_sent(600);
      for (int i = 0; i < cam_depth - 5; i++) begin
        port_writes.push_back(write_to(p, new_line(), byte_range(i % 64, i % 64)));
      end
      wait_ports_idle(400);
      wait_cycles(10);
      void'(fence_on(p, 0));
      wait_fence_done(p, 400);
      wait_cycles(60);
      foreach (port_writes[i]) begin
        expect_sent(port_writes[i], "fence over every entry");
      end
    end

    // writes of another port behind a fence, and of the fencing port after it
    line = new_line();
    first = write_to(0, line, byte_range(0, 15));
    void'(fence_on(0, 0));
    void'(write_to(1, line, byte_range(8, 23), 2));
    second = write_to(0, line, byte_range(16, 31));
    wait_fence_done(0, 400);
    wait_cycles(20);
    flush();
    wait_sent(300);
    expect_apart(first, second, "fence");
    fence_bound = 0;

    // a fence waits for a write without a credit, other ports go on
    spend_credits();
    stall_expected = 1;
    first = write_to(3, new_line(), byte_range(0, 7));
    void'(fence_on(3, 0));
    wait_cycles(60);
    register_read(ADDRESS_STATUS, value);
    if (value[27:24] != 4'b1000 || value[23:16] != 8'd0) begin
      fail($sformatf("STATUS reads %h with a fence of port 3 held by a write without credit", value));
    end
    if (!fence_open[3]) begin
      fail("fence completed before its write could leave");
    end
    second = write_to(0, new_line(), byte_range(0, 7));
    wait_cycles(20);
    if (!model.accept_cycle_of_key.exists(second)) begin
      fail("port 0 stopped while port 3 waits on its fence");
    end
    credit_hold = 0;
    stall_expected = 0;
    wait_fence_done(3, 400);

    // R3: AGE_LIMIT 1 with merges and reads on aging lines
    for (int scale = 0; scale < 3; scale++) begin
      set_age(1, scale);
      set_profile(6, 20, 2, 10, 1, 10);
      profile_pair_pct = 50;
      set_generators(GENERATOR_RANDOM);
      wait_cycles(500);
      set_generators(GENERATOR_OFF);
      wait_sent(1500);
    end
    profile_pair_pct = 20;

    // age close time: AGE_LIMIT 4 and AGE_SCALE 2 close between 12 and 24 cycles after the handshake
    set_age(4, 2);
    for (int i = 0; i < 4; i++) begin
      longint distance;
      wait_cycles(random_below(5));
      first = write_to(i, new_line(), byte_range(0, 7));
      wait_sent(300);
      if (model.is_sent(first)) begin
        distance = model.message_header_cycle[model.message_of_key[first]] - model.accept_cycle_of_key[first];
        if (distance < 12 || distance > 24 + 17) begin
          fail($sformatf("age close sent %0d edges after the handshake", distance));
        end
      end
    end

    // combining disabled, with reserved opcodes in the traffic
    set_combine(0);
    single_from = edge_count + 1;
    single_to = -1;
    set_profile(4, 10, 0, 0, 1, 20);
    profile_reserved_pct = 5;
    set_generators(GENERATOR_RANDOM);
    wait_cycles(600);
    set_generators(GENERATOR_OFF);
    profile_reserved_pct = 0;
    wait_sent(3000);
    single_to = edge_count;
    set_combine(1);
    void'(reserved_on(1));
    void'(reserved_on(2, 3));
    wait_ports_idle(100);
    wait_cycles(10);
    $display("close: %0d reserved opcodes accepted", reserved_expected);
    register_expect(ADDRESS_ERRORS, 32'(reserved_expected), "ERRORS counts reserved opcodes");
    register_write(ADDRESS_ERRORS, 32'h0000_0001);
    reserved_expected = 0;
    register_expect(ADDRESS_ERRORS, 32'd0, "ERRORS cleared by a write");

    // flush, fence and age close of one entry in one cycle, swept across the flush's arrival
    for (int i = 0; i < 24; i++) begin
      if (i % 8 == 0) begin
        set_age(1, i / 8);
      end
      background_done = 0;
      fork
        begin
          flush();
          background_done = 1;
        end
      join_none
      wait_cycles(i % 8);
      first = write_to(i % 4, new_line(), byte_range(0, 23));
      void'(fence_on(i % 4, 0));
      wait_fence_done(i % 4, 400);
      while (!background_done) begin
        @(tick);
      end
    end
    wait_sent(600);

    // A flush under traffic closes every entry written before its AHB access completed.
    // Nothing else closes a partial line here, so each such write must be sent while new
    // writes keep the lines open.
    set_age(0, 4);
    set_profile(24, 0, 0, 0, 2, 20);
    profile_pair_pct = 40;
    set_generators(GENERATOR_RANDOM);
    for (int trial = 0; trial < 4; trial++) begin
      longint flush_edge;
      int earlier_writes [$];
      watched_writes.delete();
      watch_writes = 1;
      wait_cycles(80 + random_below(60));
      flush();
      flush_edge = edge_count;
      watch_writes = 0;
      foreach (watched_writes[i]) begin
        if (model.accept_cycle_of_key[watched_writes[i]] <= flush_edge) begin
          earlier_writes.push_back(watched_writes[i]);
        end
      end
      wait_cycles(300);
      foreach (earlier_writes[i]) begin
        if (model.surely_unsent(earlier_writes[i])) begin
          fail($sformatf("flush at edge %0d left %s unsent", flush_edge,
                         describe_request(model.request_of_key[earlier_writes[i]])));
          break;
        end
      end
    end
    set_generators(GENERATOR_OFF);
    profile_pair_pct = 20;
    wait_ports_idle(1000);
    flush();
    wait_sent(1000);
  endtask

  task automatic run_resources();
    int writes [$];
    int reads [$];
    logic [39:0] lines [$];
    logic [39:0] line_a;
    logic [39:0] line_b;
    logic [31:0] value;
    int first;
    int ninth;
    longint accepted;
    set_age(0, 4);
    stall_expected = 1;
    wait_cycles(20);
    register_read(ADDRESS_STATUS, value);
    if (value[23:16] != 8'd0) begin
      fail($sformatf("STATUS reads %h with no credit granted", value));
    end

    // credits at zero: write messages wait, reads continue
    for (int i = 0; i < 4; i++) begin
      writes.push_back(write_to(i, new_line(), '1));
      reads.push_back(read_to(i, new_line(), 2));
    end
    wait_cycles(80);
    foreach (reads[i]) begin
      expect_sent(reads[i], "reads with credits at zero");
    end
    foreach (writes[i]) begin
      expect_unsent(writes[i], "write without credit");
    end

    // reads to lines with nothing waiting take one lookup each cycle
    begin
      longint first_handshake;
      longint last_handshake;
      reads.delete();
      for (int i = 0; i < 32; i++) begin
        reads.push_back(read_to(i % 4, new_line()));
      end
      wait_ports_idle(200);
      first_handshake = model.accept_cycle_of_key[reads[0]];
      last_handshake = first_handshake;
      foreach (reads[i]) begin
        if (model.accept_cycle_of_key[reads[i]] > last_handshake) begin
          last_handshake = model.accept_cycle_of_key[reads[i]];
        end
      end
      $display("resources: 32 reads accepted in %0d cycles", last_handshake - first_handshake + 1);
      if (last_handshake - first_handshake + 1 > 32) begin
        fail($sformatf("32 reads took %0d cycles to be accepted", last_handshake - first_handshake + 1));
      end
      wait_cycles(40);
      foreach (reads[i]) begin
        expect_sent(reads[i], "read burst");
      end
    end

    // eight reads waiting fill the read queue
    lines.delete();
    for (int i = 0; i < 8; i++) begin
      lines.push_back(new_line());
      void'(write_to(i % 4, lines[i], byte_range(0, 7), i / 4));
    end
    wait_cycles(10);
    for (int i = 0; i < 8; i++) begin
      void'(read_to(i % 4, lines[i], i / 4));
    end
    wait_cycles(40);
    register_read(ADDRESS_STATUS, value);
    if (value[11:8] != 4'd8) begin
      fail($sformatf("STATUS reads %h with eight reads waiting", value));
    end
    for (int i = 0; i < 3; i++) begin
      first = write_to(i, new_line(), byte_range(0, 7));
      wait_cycles(20);
      if (!model.accept_cycle_of_key.exists(first)) begin
        fail("a write to another line waits behind a full read queue");
      end
    end
    ninth = read_to(3, lines[0]);
    wait_cycles(30);
    expect_unsent(ninth, "ninth read");
    grant_credits(16);
    wait_ports_idle(2000);
    flush();
    wait_sent(3000);

    // R2: every entry in use with credits at zero, then credits returned
    // the ports and lookup stages hold 11 requests, so 16 more than the
    // entries must leave some waiting at the ports
    spend_credits();
    for (int i = 0; i < cam_depth + 16; i++) begin
      void'(write_to(i % 4, new_line(), byte_range(8 * (i % 8), 8 * (i % 8) + 7)));
    end
    wait_cycles(300);
    if (ports_idle()) begin
      fail("R2: every entry in use but every request accepted");
    end
    register_read(ADDRESS_STATUS, value);
    if (value[6:0] != 7'd0) begin
      fail($sformatf("STATUS reads %h with every entry in use", value));
    end
    credit_hold = 0;
    wait_ports_idle(3000);

    // victims leave four entries free once the block is idle, also after a stream of new
    // lines that keeps the victim choice stepping through every entry
    for (int round = 0; round < 2; round++) begin
      wait_cycles(300);
      register_read(ADDRESS_STATUS, value);
      if (value[6:0] < 7'd4) begin
        fail($sformatf("STATUS reads %h, %0d entries free with the block idle", value, value[6:0]));
      end
      for (int i = 0; i < 2 * cam_depth && round == 0; i++) begin
        void'(write_to(i % 4, new_line(), byte_range(8 * (i % 8), 8 * (i % 8) + 3)));
      end
      wait_ports_idle(3000);
    end
    flush();
    wait_sent(4000);

    // second review cases 2 and 3: a flush after a long stall, then new full writes behind old data
    spend_credits();
    lines.delete();
    for (int i = 0; i < 31; i++) begin
      lines.push_back(new_line());
      void'(write_to(i % 4, lines[i], byte_range(0, 15), i / 4));
    end
    line_a = lines[30];
    wait_cycles(20);
    flush();
    wait_cycles(20);
    line_b = new_line();
    first = write_to(0, line_a, '1);
    void'(read_to(1, line_a, 1));
    void'(read_to(2, line_b, 2));
    void'(write_to(3, line_b, '1, 3));
    wait_cycles(100);
    expect_unsent(first, "second review case 2");
    credit_hold = 0;
    wait_sent(4000);

    // A full-line merge closes an entry that depends on a waiting entry of its line. The
    // credits come back at a swept distance before the merge reaches the combiner.
    for (int offset = 0; offset < 12; offset++) begin
      int opener;
      int blocked;
      int full;
      spend_credits();
      stall_expected = 1;
      line_a = new_line();
      void'(write_to(0, line_a, byte_range(0, 7), 0, 4'd0));
      void'(read_to(0, line_a, 0, 4'd0));
      blocked = write_to(0, line_a, byte_range(16, 23), 0, 4'd0);
      opener = write_to(0, line_a, byte_range(24, 31), 0, 4'd1);
      wait_cycles(30);
      credit_hold = 0;
      wait_cycles(offset);
      full = write_to(1, line_a, '1, 0, 4'd1);
      wait_sent(600);
      expect_apart(blocked, opener, "full merge behind a waiting entry");
      expect_together(opener, full, "full merge behind a waiting entry");
    end
    stall_expected = 0;

    // credits at 255
    grant_credits(255 - credit_total);
    wait_credits_home(600);
    wait_cycles(10);
    register_read(ADDRESS_STATUS, value);
    if (value[23:16] != 8'd255) begin
      fail($sformatf("STATUS reads %h with 255 credits granted", value));
    end
    set_generators(GENERATOR_WORKLOAD);
    wait_cycles(300);
    set_generators(GENERATOR_OFF);
    wait_sent(3000);

    // flit queue full with lnk_ready low
    link_mode = LINK_HELD;
    set_generators(GENERATOR_WORKLOAD);
    wait_cycles(600);
    accepted = total_handshakes();
    wait_cycles(100);
    if (total_handshakes() != accepted) begin
      fail("requests still accepted after 600 cycles with lnk_ready low");
    end
    set_generators(GENERATOR_OFF);
    link_mode = LINK_ALWAYS;
    wait_sent(4000);
    stall_expected = 0;
  endtask

  // R4: lnk_ready at 5 of 8 cycles, then with random drops
  task automatic run_link_stress();
    set_age(4, 3);
    set_profile(16, 15, 2, 40, 2, 20);
    set_generators(GENERATOR_RANDOM);
    link_mode = LINK_DUTY;
    wait_cycles(1000);
    flush();
    wait_cycles(1000);
    link_mode = LINK_DROPS;
    link_drop_pct = 35;
    wait_cycles(1000);
    flush();
    wait_cycles(800);
    link_drop_pct = 80;
    wait_cycles(400);
  endtask

  task automatic ahb_unselected(bit select, logic [1:0] transfer, logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    while (ahb_busy) begin
      @(negedge hclk);
    end
    ahb_busy = 1;
    ahb_hsel = select;
    ahb_htrans = transfer;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("response to a cycle that started no transfer");
    end
    @(negedge hclk);
    ahb_busy = 0;
  endtask

  task automatic ahb_back_to_back(bit first_write, logic [11:0] first_address, logic [31:0] first_data,
                                  bit second_write, logic [11:0] second_address,
                                  logic [31:0] second_data, output logic [31:0] second_rdata);
    int waited;
    @(negedge hclk);
    while (ahb_busy) begin
      @(negedge hclk);
    end
    ahb_busy = 1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = first_address;
    ahb_hwrite = first_write;
    ahb_hsize = 3'd2;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hwdata = first_data;
    ahb_haddr = second_address;
    ahb_hwrite = second_write;
    waited = 0;
    while (!ahb_hreadyout && waited < 400) begin
      @(negedge hclk);
      waited++;
    end
    if (ahb_hresp) begin
      fail("back-to-back: first transfer ended with ERROR");
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = second_data;
    waited = 0;
    while (!ahb_hreadyout && waited < 400) begin
      @(negedge hclk);
      waited++;
    end
    if (ahb_hresp || waited >= 400) begin
      fail("back-to-back: second transfer did not end with OKAY");
    end
    second_rdata = ahb_hrdata;
    ahb_busy = 0;
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] rdata;
    int response;
    ahb_access(write, address, 32'h0000_0000, size, rdata, response);
    if (response != RESPONSE_ERROR) begin
      fail($sformatf("%s: %s of %h with size %0d ended with response %0d", what, write ? "write" : "read",
                     address, size, response));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] bad_addresses [4];

    // reset values
    wait_credits_home(200);
    register_expect(ADDRESS_CTRL, 32'h0000_0001, "CTRL reset value");
    register_expect(ADDRESS_AGE, AGE_RESET, "AGE reset value");
    register_expect(ADDRESS_STATUS, {8'd0, 8'(credit_total), 8'd0, 1'b0, 7'(cam_depth)}, "STATUS reset value");
    register_expect(ADDRESS_ERRORS, 32'd0, "ERRORS reset value");
    register_expect(ADDRESS_WRITES_SENT, 32'd0, "WRITES_SENT reset value");
    register_expect(ADDRESS_READS_SENT, 32'd0, "READS_SENT reset value");
    register_expect(ADDRESS_FLITS_SENT, 32'd0, "FLITS_SENT reset value");

    // read and write
    register_write(ADDRESS_CTRL, 32'h0000_0000);
    register_expect(ADDRESS_CTRL, 32'h0000_0000, "CTRL");
    register_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    register_expect(ADDRESS_CTRL, 32'h0000_0001, "CTRL with FLUSH");
    register_write(ADDRESS_AGE, 32'hFFFF_FFFF);
    register_expect(ADDRESS_AGE, 32'h0000_073F, "AGE");
    register_write(ADDRESS_AGE, 32'h0000_0000);
    register_expect(ADDRESS_AGE, 32'h0000_0000, "AGE");
    register_write(ADDRESS_AGE, AGE_RESET);
    register_read(ADDRESS_STATUS, status);
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_expect(ADDRESS_STATUS, status, "STATUS is read-only");
    register_write(ADDRESS_WRITES_SENT, 32'hFFFF_FFFF);
    register_write(ADDRESS_READS_SENT, 32'hFFFF_FFFF);
    register_write(ADDRESS_FLITS_SENT, 32'hFFFF_FFFF);
    register_write(ADDRESS_ID, 32'hFFFF_FFFF);
    register_expect(ADDRESS_WRITES_SENT, 32'd0, "WRITES_SENT is read-only");
    register_expect(ADDRESS_READS_SENT, 32'd0, "READS_SENT is read-only");
    register_expect(ADDRESS_FLITS_SENT, 32'd0, "FLITS_SENT is read-only");
    register_expect(ADDRESS_ID, {16'h5743, 8'd0, 8'(cam_depth)}, "ID is read-only");

    // ERROR responses change nothing
    void'(reserved_on(0));
    void'(reserved_on(3, 2));
    wait_ports_idle(100);
    wait_cycles(10);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b1, ADDRESS_AGE, 3'(size), "size");
        expect_error(1'b0, ADDRESS_AGE, 3'(size), "size");
        expect_error(1'b1, ADDRESS_ERRORS, 3'(size), "size");
      end
    end
    expect_error(1'b1, ADDRESS_CTRL + 12'd1, 3'd2, "unaligned");
    expect_error(1'b1, ADDRESS_AGE + 12'd2, 3'd2, "unaligned");
    expect_error(1'b1, ADDRESS_ERRORS + 12'd3, 3'd2, "unaligned");
    expect_error(1'b0, ADDRESS_ID + 12'd2, 3'd2, "unaligned");
    bad_addresses = '{12'h020, 12'h024, 12'h800, 12'hFFC};
    foreach (bad_addresses[i]) begin
      expect_error(1'b1, bad_addresses[i], 3'd2, "address");
      expect_error(1'b0, bad_addresses[i], 3'd2, "address");
    end
    register_expect(ADDRESS_CTRL, 32'h0000_0001, "CTRL after ERROR responses");
    register_expect(ADDRESS_AGE, AGE_RESET, "AGE after ERROR responses");
    register_expect(ADDRESS_ERRORS, 32'd2, "ERRORS after ERROR responses");

    // cycles that start no transfer
    ahb_unselected(1'b0, 2'b10, ADDRESS_CTRL, 32'h0000_0000);
    ahb_unselected(1'b1, 2'b00, ADDRESS_CTRL, 32'h0000_0000);
    ahb_unselected(1'b1, 2'b00, ADDRESS_AGE, 32'h0000_0000);
    register_expect(ADDRESS_CTRL, 32'h0000_0001, "CTRL after cycles with no transfer");
    register_expect(ADDRESS_AGE, AGE_RESET, "AGE after cycles with no transfer");

    // back-to-back transfers
    ahb_back_to_back(1'b1, ADDRESS_AGE, 32'h0000_020A, 1'b0, ADDRESS_AGE, 32'h0, value);
    if (value != 32'h0000_020A) begin
      fail($sformatf("back-to-back: AGE reads %h after a write of 020A", value));
    end
    ahb_back_to_back(1'b0, ADDRESS_ID, 32'h0, 1'b1, ADDRESS_AGE, AGE_RESET, value);
    register_expect(ADDRESS_AGE, AGE_RESET, "back-to-back write");

    // ERRORS saturates at 0xFFFF, with four reserved opcodes in a cycle around the limit
    register_write(ADDRESS_ERRORS, 32'd0);
    reserved_expected = 0;
    set_generators(GENERATOR_RESERVED);
    while (reserved_expected < 65535 - 600) begin
      @(tick);
    end
    set_generators(GENERATOR_OFF);
    wait_ports_idle(100);
    wait_cycles(10);
    register_expect(ADDRESS_ERRORS, 32'(reserved_expected), "ERRORS below saturation");
    set_generators(GENERATOR_RESERVED);
    while (reserved_expected < 65535 + 40) begin
      @(tick);
    end
    set_generators(GENERATOR_OFF);
    wait_ports_idle(100);
    wait_cycles(10);
    $display("registers: %0d reserved opcodes accepted", reserved_expected);
    register_expect(ADDRESS_ERRORS, 32'h0000_FFFF, "ERRORS saturated");
    void'(reserved_on(0));
    void'(reserved_on(1));
    void'(reserved_on(2));
    void'(reserved_on(3));
    wait_ports_idle(100);
    wait_cycles(10);
    register_expect(ADDRESS_ERRORS, 32'h0000_FFFF, "ERRORS held at saturation");
    register_write(ADDRESS_ERRORS, 32'h0000_FFFF);
    reserved_expected = 0;
    register_expect(ADDRESS_ERRORS, 32'd0, "ERRORS cleared from saturation");

    // counters against the traffic sent
    set_profile(10, 20, 0, 30, 1, 30);
    profile_reserved_pct = 4;
    set_generators(GENERATOR_RANDOM);
    wait_cycles(400);
    set_generators(GENERATOR_OFF);
    profile_reserved_pct = 0;
  endtask

  // core reset in mid-traffic with every port offering, an access on the bus around it, and the
  // credits granted again from the eighth edge (R5, R6, second review cases 5 and 6)
  task automatic run_core_reset();
    logic [31:0] value;
    int response;
    for (int iteration = 0; iteration < 3; iteration++) begin
      real length;
      set_profile(12, 15, 3, 30, 2, 0);
      link_mode = LINK_DROPS;
      link_drop_pct = 20;
      set_age(5, 2);
      set_generators(GENERATOR_RANDOM);
      wait_cycles(300 + random_below(100));
      if (iteration == 0) begin
        set_combine(0);
      end
      // R5: the link layer holds part of a flit when the reset falls
      if (iteration == 1) begin
        link_drop_pct = 50;
        while (parser.quarter_index == 0 || parser.quarter_index == 3) begin
          @(tick);
        end
      end
      if (iteration == 2) begin
        credit_hold = 1;
        stall_expected = 1;
        void'(write_to(1, new_line(), byte_range(0, 7)));
        void'(fence_on(1, 0));
        wait_cycles(30);
      end

      // R1: an access pending at the fall, another inside the reset
      background_done = 0;
      fork
        begin
          logic [31:0] data;
          int result;
          ahb_access(1'b0, ADDRESS_ID, '0, 3'd2, data, result);
          background_done = 1;
        end
      join_none
      if (iteration != 1) begin
        #(real'(random_below(20)));
      end
      length = (iteration == 0) ? RESET_MIN_NS : RESET_MIN_NS + real'(random_below(30));
      fork
        pulse_core_reset(length);
      join_none
      #(30.0);
      while (!background_done) begin
        @(negedge hclk);
      end
      if (!rst_n) begin
        ahb_access(1'b0, ADDRESS_CTRL, '0, 3'd2, value, response);
        if (response != RESPONSE_ERROR && !rst_n) begin
          fail($sformatf("access during a core reset ended with response %0d", response));
        end
      end
      wait (rst_n === 1'b1);
      combine_enabled = 1;
      credit_hold = 0;
      stall_expected = 0;

      // first accesses after the reset
      register_read_retry(ADDRESS_AGE, value);
      if (value != AGE_RESET) begin
        fail($sformatf("AGE reads %h after a core reset", value));
      end
      register_expect(ADDRESS_CTRL, 32'h0000_0001, "CTRL after a core reset");
      wait_cycles(300);
      set_generators(GENERATOR_OFF);
      link_mode = LINK_ALWAYS;
      wait_ports_idle(2000);
      flush();
      wait_sent(3000);
      wait_cycles(40);
      check_idle_registers();
    end
  endtask

  task automatic measure_access(output int cycles);
    logic [31:0] value;
    longint start;
    start = hclk_edge_count;
    register_read(ADDRESS_ID, value);
    cycles = int'(hclk_edge_count - start);
    $display("an AHB read takes %0d hclk cycles", cycles);
  endtask

  // R1: fabric reset alone at each phase of an access, traffic running
  task automatic run_fabric_reset();
    logic [31:0] age_before;
    logic [31:0] age_inflight;
    logic [31:0] age_after;
    logic [31:0] value;
    int duration;
    set_profile(12, 15, 2, 30, 1, 30);
    link_mode = LINK_DROPS;
    link_drop_pct = 20;
    set_generators(GENERATOR_RANDOM);
    age_before = 32'h0000_030C;
    register_write(ADDRESS_AGE, age_before);
    measure_access(duration);
    for (int phase = 0; phase <= duration + 2; phase++) begin
      bit inflight_write;
      longint start;
      age_inflight = 32'h0000_0200 | 32'(phase + 1);
      age_after = 32'h0000_0300 | 32'(phase + 20);
      inflight_write = (phase % 2 == 0);
      background_done = 0;
      start = hclk_edge_count;
      if (phase <= duration) begin
        fork
          begin
            logic [31:0] data;
            int result;
            ahb_access(inflight_write, inflight_write ? ADDRESS_AGE : ADDRESS_ID, age_inflight, 3'd2,
                       data, result);
            background_done = 1;
          end
        join_none
        while (hclk_edge_count < start + longint'(phase)) begin
          @(posedge hclk);
        end
      end else begin
        background_done = 1;
      end
      pulse_fabric_reset(RESET_MIN_NS + ((phase % 3 == 0) ? 0.0 : real'(random_below(20))), 1'b0, 0.0);
      while (!background_done) begin
        @(negedge hclk);
      end

      // access at the first edge that the slave takes after the reset
      register_read(ADDRESS_AGE, value);
      if (value != age_before && !(inflight_write && value == age_inflight)) begin
        fail($sformatf("R1: AGE reads %h after a fabric reset in phase %0d, %h or %h expected", value, phase,
                       age_before, age_inflight));
      end
      register_write(ADDRESS_AGE, age_after);
      register_expect(ADDRESS_AGE, age_after, "R1 after a fabric reset");
      register_expect(ADDRESS_CTRL, 32'h0000_0001, "R1 no phantom access");
      wait_cycles(60);
      register_expect(ADDRESS_AGE, age_after, "R1 no repeated access");
      age_before = age_after;
    end
  endtask

  // every feature at once, with the settings drawn again for each phase
  task automatic run_random();
    for (int phase = 0; phase < 8; phase++) begin
      bit single;
      single = (phase == 3 || (phase > 4 && chance(20)));
      set_age(random_below(8), random_below(5));
      if (single) begin
        set_combine(0);
        single_from = edge_count + 1;
        single_to = -1;
      end
      set_profile(2 + random_below(20), random_below(30), random_below(5), random_below(60),
                  1 + random_below(3), random_below(50));
      profile_reserved_pct = random_below(3);
      profile_pair_pct = random_below(60);
      link_mode = random_below(3);
      link_drop_pct = random_below(70);
      set_generators(GENERATOR_RANDOM);
      for (int step = 0; step < 4; step++) begin
        credit_hold = chance(20);
        stall_expected = credit_hold;
        wait_cycles(100 + random_below(100));
        if (chance(40)) begin
          flush();
        end
      end
      credit_hold = 0;
      stall_expected = 0;
      // every write of the phase must have passed the combiner before it is enabled again
      if (single) begin
        set_generators(GENERATOR_OFF);
        wait_sent(4000);
        single_to = edge_count;
        set_combine(1);
      end
    end
    profile_reserved_pct = 0;
  endtask

  // R1: both resets together at each phase of an access, from random traffic, at the minimum length
  task automatic run_both_resets();
    logic [31:0] value;
    int duration;
    measure_access(duration);
    for (int phase = 0; phase <= duration + 1; phase++) begin
      longint start;
      real skew;
      set_profile(10, 15, 3, 30, 2, 20);
      link_mode = LINK_DROPS;
      link_drop_pct = 25;
      set_age(3 + phase % 4, 2);
      set_generators(GENERATOR_RANDOM);
      wait_cycles(150 + random_below(100));
      background_done = 0;
      start = hclk_edge_count;
      fork
        begin
          logic [31:0] data;
          int result;
          ahb_access(1'b1, ADDRESS_AGE, 32'h0000_020A, 3'd2, data, result);
          background_done = 1;
        end
      join_none
      while (hclk_edge_count < start + longint'(phase)) begin
        @(posedge hclk);
      end
      skew = (phase % 2 == 0) ? 0.0 : 0.1 + real'(random_below(300)) / 100.0;
      pulse_fabric_reset(RESET_MIN_NS, 1'b1, skew);
      while (!background_done) begin
        @(negedge hclk);
      end
      combine_enabled = 1;

      register_read_retry(ADDRESS_AGE, value);
      if (value != AGE_RESET) begin
        fail($sformatf("AGE reads %h after both resets in phase %0d", value, phase));
      end
      register_expect(ADDRESS_CTRL, 32'h0000_0001, "CTRL after both resets");
      wait_cycles(150);
      set_generators(GENERATOR_OFF);
      link_mode = LINK_ALWAYS;
      wait_ports_idle(2000);
      flush();
      wait_sent(3000);
      wait_cycles(40);
      check_idle_registers();
    end
  endtask

  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    running = 0;
    fail_count = 0;
    fail_limit = 1;
    edge_count = 0;
    hclk_edge_count = 0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    hclk_edges_since_rise = 0;
    hclk_edges_since_fall = 0;
    last_clk_rise = 0;
    core_in_reset = 1;
    release_check_pending = 0;
    fall_seen = 0;
    last_progress = 0;
    stall_expected = 0;
    key_counter = 0;
    fresh_line = 40'h00_0010_0000;
    link_mode = LINK_ALWAYS;
    link_drop_pct = 0;
    credit_total = 32;
    credit_owed = 0;
    credit_hold = 0;
    credits_granted = 0;
    write_headers_seen = 0;
    link_offer_pending = 0;
    flits_received = 0;
    write_messages_received = 0;
    read_messages_received = 0;
    reserved_expected = 0;
    window_armed = 0;
    window_start = -1;
    window_length = 4000;
    window_flits = 0;
    window_bubbles = 0;
    window_done = 0;
    fence_bound = 0;
    fence_latency_max = 0;
    single_from = -1;
    single_to = -1;
    ahb_busy = 0;
    ahb_idle_cycles = 0;
    combine_enabled = 1;
    watch_writes = 0;
    lnk_ready = 1'b0;
    lnk_wr_credit = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    profile_lines = 8;
    profile_base = 40'h00_0000_1000;
    profile_read_pct = 20;
    profile_fence_pct = 2;
    profile_reserved_pct = 0;
    profile_full_pct = 20;
    profile_meta_count = 1;
    profile_idle_pct = 30;
    profile_pair_pct = 20;
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1'b0;
      req_opcode[p] = '0;
      req_addr[p] = '0;
      req_data[p] = '0;
      req_mask[p] = '0;
      req_tag[p] = '0;
      req_meta[p] = '0;
      staged[p] = 0;
      offering[p] = 0;
      accepted_now[p] = 0;
      generator[p] = GENERATOR_OFF;
      handshakes[p] = 0;
      tag_counter[p] = 12'(p * 1024);
      fence_open[p] = 0;
      fence_cycle[p] = 0;
      fence_done_cycle[p] = 0;
      fence_keys_cycle[p] = 0;
      ready_seen[p] = 0;
    end
    model = new();
    parser = new();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("fail_limit=%d", fail_limit)) begin
      fail_limit = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.25;
    end
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns)) begin
      hclk_period_ns = 5.0;
    end
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(random32());
    hclk_phase_ns = hclk_period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0);
    cycle_limit = 60000;
    if (!$value$plusargs("cycle_limit=%d", cycle_limit)) begin
      cycle_limit = 60000;
    end
    $display("run %s seed %0d: clk %0.3f ns, hclk %0.3f ns at phase %0.3f ns", test_name, seed,
             clk_period_ns, hclk_period_ns, hclk_phase_ns);

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          hclk = ~hclk;
          #(hclk_period_ns / 2.0);
        end
      end
    join_none

    configure_run();
    running = 1;
    power_on_reset();
    read_id();
    run_selected();
    finish_run();
  end

endmodule
