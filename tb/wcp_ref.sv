`timescale 1ns / 1ps

package wcp_ref_pkg;

  localparam int OPCODE_WRITE = 0;
  localparam int OPCODE_READ = 1;
  localparam int OPCODE_FENCE = 2;
  localparam int OPCODE_RESERVED = 3;

  localparam int MESSAGE_EMPTY = 0;
  localparam int MESSAGE_MEMWR = 1;
  localparam int MESSAGE_MEMWRPTL = 2;
  localparam int MESSAGE_MEMRD = 3;

  typedef struct {
    int           key;
    longint       cycle;
    int           port;
    int           opcode;
    logic [39:0]  line;
    logic [511:0] data;
    logic [63:0]  mask;
    logic [11:0]  tag;
    logic [3:0]   meta;
  } request_t;

  typedef struct {
    int           opcode;
    int           port;
    logic [11:0]  tag;
    logic [3:0]   meta;
    logic [39:0]  line;
    logic [63:0]  mask;
    logic [511:0] data;
    longint       header_cycle;
    longint       last_cycle;
    int           last_quarter;
    bit           header_in_h;
  } message_t;

  function automatic string opcode_name(int opcode);
    case (opcode)
      OPCODE_WRITE: return "write";
      OPCODE_READ: return "read";
      OPCODE_FENCE: return "fence";
      default: return "reserved";
    endcase
  endfunction

  function automatic string message_name(int opcode);
    case (opcode)
      MESSAGE_MEMWR: return "MemWr";
      MESSAGE_MEMWRPTL: return "MemWrPtl";
      MESSAGE_MEMRD: return "MemRd";
      default: return "empty";
    endcase
  endfunction

  function automatic logic [511:0] byte_bits(logic [63:0] mask);
    logic [511:0] bits;
    for (int i = 0; i < 64; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  function automatic string describe_request(request_t r);
    return $sformatf("%s port %0d tag %h meta %0d line %h mask %h (cycle %0d)",
                     opcode_name(r.opcode), r.port, r.tag, r.meta, r.line, r.mask, r.cycle);
  endfunction

  function automatic string describe_message(message_t m);
    return $sformatf("%s port %0d tag %h meta %0d line %h mask %h",
                     message_name(m.opcode), m.port, m.tag, m.meta, m.line, m.mask);
  endfunction

  class line_queue;
    request_t items[$];

    function line_queue copy();
      line_queue other;
      other = new();
      other.items = items;
      return other;
    endfunction

    function int unsent();
      int count;
      count = 0;
      foreach (items[i]) begin
        if (items[i].opcode != OPCODE_FENCE) begin
          count++;
        end
      end
      return count;
    endfunction

    function string signature();
      string text;
      text = "";
      foreach (items[i]) begin
        text = {text, $sformatf("%0d,", items[i].key)};
      end
      return text;
    endfunction
  endclass

  // A line's unsent requests in order of acceptance. Requests with one
  // cycle form a group whose order is free. A message may explain more than
  // one state of the line (a write that the next write of its group covers
  // entirely, or an empty mask), so every state that explains the messages
  // so far is kept until a later message tells them apart.
  class line_states;
    line_queue states[$];
  endclass

  class wcp_ref;
    localparam int STATE_LIMIT = 16;

    line_states lines[bit [39:0]];
    int        line_pending[bit [39:0]];
    int        pending;
    int        message_count;
    int        write_messages;
    int        read_messages;
    int        reserved_count;
    int        message_of_key[int];
    int        message_size[int];
    longint    message_last_cycle[int];
    longint    message_header_cycle[int];
    int        message_last_quarter[int];
    bit        message_in_h[int];
    longint    accept_cycle_of_key[int];
    request_t  request_of_key[int];
    int        messages_on_line[bit [39:0]];
    int        last_message_keys[$];
    int        last_message_size;
    string     error;

    function new();
      clear();
    endfunction

    function void clear();
      lines.delete();
      line_pending.delete();
      pending = 0;
    endfunction

    function void update_pending(bit [39:0] line);
      line_states alternatives;
      int least;
      if (line_pending.exists(line)) begin
        pending -= line_pending[line];
        line_pending.delete(line);
      end
      if (!lines.exists(line)) begin
        return;
      end
      least = -1;
      alternatives = lines[line];
      foreach (alternatives.states[i]) begin
        int count;
        count = alternatives.states[i].unsent();
        if (least < 0 || count < least) begin
          least = count;
        end
      end
      if (!has_unsent(line)) begin
        lines.delete(line);
        return;
      end
      line_pending[line] = least;
      pending += least;
    endfunction

    function bit has_unsent(bit [39:0] line);
      line_states alternatives;
      alternatives = lines[line];
      foreach (alternatives.states[i]) begin
        if (alternatives.states[i].unsent() > 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void accept(request_t r);
      accept_cycle_of_key[r.key] = r.cycle;
      if (r.opcode == OPCODE_WRITE || r.opcode == OPCODE_READ) begin
        request_of_key[r.key] = r;
      end
      case (r.opcode)
        OPCODE_RESERVED: begin
          reserved_count++;
        end
        OPCODE_FENCE: begin
          foreach (lines[line]) begin
            line_states alternatives;
            alternatives = lines[line];
            foreach (alternatives.states[i]) begin
              if (has_write_of(alternatives.states[i], r.port)) begin
                r.line = line;
                alternatives.states[i].items.push_back(r);
              end
            end
          end
        end
        default: begin
          if (!lines.exists(r.line)) begin
            line_queue empty;
            lines[r.line] = new();
            empty = new();
            lines[r.line].states.push_back(empty);
          end
          begin
            line_states alternatives;
            alternatives = lines[r.line];
            foreach (alternatives.states[i]) begin
              alternatives.states[i].items.push_back(r);
            end
          end
          update_pending(r.line);
        end
      endcase
    endfunction

    function bit has_write_of(line_queue requests, int port);
      foreach (requests.items[i]) begin
        if (requests.items[i].opcode == OPCODE_WRITE && requests.items[i].port == port) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit is_sent(int key);
      return message_of_key.exists(key);
    endfunction

    // a request that every state of its line still holds has not been sent
    function bit surely_unsent(int key);
      bit [39:0] line;
      line_states alternatives;
      if (!request_of_key.exists(key)) begin
        return 0;
      end
      line = request_of_key[key].line;
      if (!lines.exists(line)) begin
        return 0;
      end
      alternatives = lines[line];
      foreach (alternatives.states[s]) begin
        bit found;
        found = 0;
        foreach (alternatives.states[s].items[i]) begin
          if (alternatives.states[s].items[i].key == key) begin
            found = 1;
          end
        end
        if (!found) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function longint earliest_of_last_message();
      longint earliest;
      earliest = -1;
      foreach (last_message_keys[i]) begin
        longint accepted;
        accepted = accept_cycle_of_key[last_message_keys[i]];
        if (earliest < 0 || accepted < earliest) begin
          earliest = accepted;
        end
      end
      return earliest;
    endfunction

    function bit same_message(int first_key, int second_key);
      if (!is_sent(first_key) || !is_sent(second_key)) begin
        return 0;
      end
      return message_of_key[first_key] == message_of_key[second_key];
    endfunction

    function string describe_head(bit [39:0] line);
      line_queue requests;
      string text;
      int shown;
      text = "";
      if (!lines.exists(line)) begin
        return "nothing pending";
      end
      shown = 0;
      requests = lines[line].states[0];
      foreach (requests.items[i]) begin
        if (shown < 6) begin
          text = {text, "\n    ", describe_request(requests.items[i])};
        end
        shown++;
      end
      if (shown > 6) begin
        text = {text, $sformatf("\n    and %0d more", shown - 6)};
      end
      if (lines[line].states.size() > 1) begin
        text = {text, $sformatf("\n    (first of %0d possible states)", lines[line].states.size())};
      end
      return text;
    endfunction

    function string describe_pending(int limit);
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (lines[line]) begin
        line_queue requests;
        requests = lines[line].states[0];
        foreach (requests.items[i]) begin
          if (requests.items[i].opcode != OPCODE_FENCE && shown < limit) begin
            text = {text, "\n    ", describe_request(requests.items[i])};
            shown++;
          end
        end
      end
      return text;
    endfunction

    // fences that no unsent request of their line precedes close nothing
    function void tidy(line_queue requests);
      request_t kept[$];
      longint head_cycle;
      bit found;
      forever begin
        if (requests.items.size() == 0) begin
          return;
        end
        head_cycle = requests.items[0].cycle;
        kept.delete();
        found = 0;
        foreach (requests.items[i]) begin
          if (requests.items[i].cycle == head_cycle && requests.items[i].opcode == OPCODE_FENCE) begin
            continue;
          end
          if (requests.items[i].cycle == head_cycle) begin
            found = 1;
          end
          kept.push_back(requests.items[i]);
        end
        requests.items = kept;
        if (found) begin
          return;
        end
      end
    endfunction

    function line_queue without(line_queue requests, int indices[$]);
      line_queue rest;
      bit taken[int];
      rest = new();
      foreach (indices[i]) begin
        taken[indices[i]] = 1;
      end
      foreach (requests.items[i]) begin
        if (!taken.exists(i)) begin
          rest.items.push_back(requests.items[i]);
        end
      end
      tidy(rest);
      return rest;
    endfunction

    // one group's writes can be ordered so that the last writer of every
    // byte in bytes gives the message's byte (the opener, if given, first)
    function bit group_explains(line_queue requests, int writers[$], logic [63:0] bytes,
                                logic [511:0] data, int opener);
      int count;
      int order[4];
      int code;
      int total;
      bit used[4];
      bit valid;
      logic [511:0] merged;
      count = writers.size();
      if (bytes == 0) begin
        return 1;
      end
      total = 1;
      for (int i = 0; i < count; i++) begin
        total *= count;
      end
      for (int attempt = 0; attempt < total; attempt++) begin
        code = attempt;
        valid = 1;
        used = '{default: 0};
        for (int i = 0; i < count; i++) begin
          order[i] = code % count;
          code /= count;
          if (used[order[i]]) begin
            valid = 0;
          end
          used[order[i]] = 1;
        end
        if (!valid) begin
          continue;
        end
        if (opener >= 0 && writers[order[0]] != opener) begin
          continue;
        end
        merged = '0;
        for (int i = 0; i < count; i++) begin
          request_t w;
          w = requests.items[writers[order[i]]];
          for (int b = 0; b < 64; b++) begin
            if (w.mask[b]) begin
              merged[8*b +: 8] = w.data[8*b +: 8];
            end
          end
        end
        if ((merged & byte_bits(bytes)) == (data & byte_bits(bytes))) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit run_explains(message_t m, line_queue requests, int group_of[$], int chosen[$],
                              int opener);
      logic [63:0] mask;
      int last_group[64];
      int first_group;
      int final_group;
      mask = '0;
      first_group = group_of[chosen[0]];
      final_group = group_of[chosen[chosen.size()-1]];
      foreach (chosen[i]) begin
        mask |= requests.items[chosen[i]].mask;
      end
      if (mask != m.mask) begin
        return 0;
      end

      // fence of a writer between writes of that writer
      foreach (requests.items[f]) begin
        bit earlier;
        bit later;
        if (requests.items[f].opcode != OPCODE_FENCE) begin
          continue;
        end
        if (group_of[f] <= first_group || group_of[f] >= final_group) begin
          continue;
        end
        earlier = 0;
        later = 0;
        foreach (chosen[i]) begin
          if (requests.items[chosen[i]].port == requests.items[f].port) begin
            if (group_of[chosen[i]] < group_of[f]) begin
              earlier = 1;
            end
            if (group_of[chosen[i]] > group_of[f]) begin
              later = 1;
            end
          end
        end
        if (earlier && later) begin
          return 0;
        end
      end

      // bytes decided by each group
      for (int b = 0; b < 64; b++) begin
        last_group[b] = -1;
      end
      foreach (chosen[i]) begin
        for (int b = 0; b < 64; b++) begin
          if (requests.items[chosen[i]].mask[b]) begin
            last_group[b] = group_of[chosen[i]];
          end
        end
      end
      for (int g = first_group; g <= final_group; g++) begin
        int writers[$];
        logic [63:0] bytes;
        bytes = '0;
        foreach (chosen[i]) begin
          if (group_of[chosen[i]] == g) begin
            writers.push_back(chosen[i]);
          end
        end
        for (int b = 0; b < 64; b++) begin
          bytes[b] = (last_group[b] == g);
        end
        if (!group_explains(requests, writers, bytes, m.data, (g == first_group) ? opener : -1)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // every set of unsent requests of one state that the message can carry
    function void explain(message_t m, line_queue requests, ref int runs[$][$], ref string reason);
      int group_of[$];
      int group_start[$];
      int group_count;
      int opener;
      group_count = 0;
      foreach (requests.items[i]) begin
        if (i == 0 || requests.items[i].cycle != requests.items[i-1].cycle) begin
          group_start.push_back(i);
          group_count++;
        end
        group_of.push_back(group_count - 1);
      end

      // a read must be the line's oldest request
      if (m.opcode == MESSAGE_MEMRD) begin
        foreach (requests.items[i]) begin
          if (group_of[i] != 0) begin
            break;
          end
          if (requests.items[i].opcode == OPCODE_READ && requests.items[i].port == m.port &&
              requests.items[i].tag == m.tag && requests.items[i].meta == m.meta) begin
            int single[$];
            single.push_back(i);
            runs.push_back(single);
            return;
          end
        end
        reason = "is not the oldest unsent request of its line";
        return;
      end

      opener = -1;
      foreach (requests.items[i]) begin
        if (group_of[i] != 0) begin
          break;
        end
        if (requests.items[i].opcode == OPCODE_WRITE && requests.items[i].port == m.port &&
            requests.items[i].tag == m.tag) begin
          opener = i;
        end
      end
      if (opener < 0 || requests.items[opener].meta != m.meta) begin
        reason = "does not start at the oldest unsent write of its line";
        return;
      end

      // whole groups, then part of the next group
      for (int g = 0; g < group_count; g++) begin
        int prefix[$];
        int candidates[$];
        int last;
        bit prefix_valid;
        prefix_valid = 1;
        for (int i = 0; i < requests.items.size() && group_of[i] < g; i++) begin
          if (requests.items[i].opcode == OPCODE_FENCE) begin
            continue;
          end
          if (requests.items[i].opcode != OPCODE_WRITE || requests.items[i].meta != m.meta) begin
            prefix_valid = 0;
          end
          prefix.push_back(i);
        end
        if (!prefix_valid) begin
          break;
        end
        last = (g + 1 < group_count) ? group_start[g+1] : requests.items.size();
        for (int i = group_start[g]; i < last; i++) begin
          if (requests.items[i].opcode == OPCODE_WRITE && requests.items[i].meta == m.meta) begin
            candidates.push_back(i);
          end
        end
        for (int subset = (g > 0) ? 1 : 0; subset < (1 << candidates.size()); subset++) begin
          int chosen[$];
          bit has_opener;
          chosen = prefix;
          has_opener = (g > 0);
          foreach (candidates[c]) begin
            if (subset[c]) begin
              chosen.push_back(candidates[c]);
              if (candidates[c] == opener) begin
                has_opener = 1;
              end
            end
          end
          if (chosen.size() == 0 || !has_opener) begin
            continue;
          end
          if (run_explains(m, requests, group_of, chosen, opener)) begin
            runs.push_back(chosen);
          end
        end
      end
      if (runs.size() == 0) begin
        reason = "is no merge of the oldest unsent writes of its line";
      end
    endfunction

    function bit check_message(message_t m);
      line_states alternatives;
      line_queue next_states[$];
      string seen[string];
      string reason;
      int count_of_key[int];
      int runs_total;
      int smallest;
      error = "";
      if (m.opcode < MESSAGE_MEMWR || m.opcode > MESSAGE_MEMRD) begin
        error = $sformatf("message with opcode %0d", m.opcode);
        return 0;
      end
      if (!lines.exists(m.line)) begin
        error = $sformatf("%s with no request of its line pending", describe_message(m));
        return 0;
      end
      if (m.opcode != MESSAGE_MEMRD) begin
        if ((m.mask == '1) != (m.opcode == MESSAGE_MEMWR)) begin
          error = $sformatf("%s sent with mask %h", message_name(m.opcode), m.mask);
          return 0;
        end
        if ((m.data & ~byte_bits(m.mask)) != '0) begin
          error = $sformatf("%s carries data in disabled bytes", describe_message(m));
          return 0;
        end
      end

      alternatives = lines[m.line];
      reason = "";
      runs_total = 0;
      smallest = -1;
      foreach (alternatives.states[s]) begin
        int runs[$][$];
        string state_reason;
        state_reason = "";
        explain(m, alternatives.states[s], runs, state_reason);
        if (reason == "") begin
          reason = state_reason;
        end
        foreach (runs[r]) begin
          line_queue rest;
          string key;
          runs_total++;
          if (smallest < 0 || runs[r].size() < smallest) begin
            smallest = runs[r].size();
          end
          foreach (runs[r][i]) begin
            int request_key;
            request_key = alternatives.states[s].items[runs[r][i]].key;
            if (count_of_key.exists(request_key)) begin
              count_of_key[request_key]++;
            end else begin
              count_of_key[request_key] = 1;
            end
          end
          rest = without(alternatives.states[s], runs[r]);
          key = rest.signature();
          if (!seen.exists(key) && next_states.size() < STATE_LIMIT) begin
            seen[key] = "";
            next_states.push_back(rest);
          end
        end
      end
      if (next_states.size() == 0) begin
        error = $sformatf("%s %s, pending:%s", describe_message(m), reason, describe_head(m.line));
        return 0;
      end

      // requests that every explanation puts in this message
      message_count++;
      last_message_keys.delete();
      foreach (count_of_key[request_key]) begin
        if (count_of_key[request_key] == runs_total) begin
          message_of_key[request_key] = message_count;
          last_message_keys.push_back(request_key);
        end
      end
      last_message_size = smallest;
      message_size[message_count] = smallest;
      message_last_cycle[message_count] = m.last_cycle;
      message_header_cycle[message_count] = m.header_cycle;
      message_last_quarter[message_count] = m.last_quarter;
      message_in_h[message_count] = m.header_in_h;
      if (m.opcode == MESSAGE_MEMRD) begin
        read_messages++;
      end else begin
        write_messages++;
      end
      if (messages_on_line.exists(m.line)) begin
        messages_on_line[m.line]++;
      end else begin
        messages_on_line[m.line] = 1;
      end
      alternatives.states = next_states;
      update_pending(m.line);
      return 1;
    endfunction
  endclass

  // Quarter-flits in link order, cut into messages by the slot rules.
  class wcp_flit_parser;
    logic [10:0]  expected_sequence;
    int           quarter_index;
    int           headers_in_flit;
    int           header_field;
    bit           in_message;
    bit           byte_enable_next;
    int           data_slots;
    message_t     current;
    message_t     completed[$];
    int           write_headers[$];
    string        errors[$];
    int           flits;

    function new();
      reset();
    endfunction

    function void reset();
      expected_sequence = '0;
      quarter_index = 0;
      in_message = 0;
      headers_in_flit = 0;
      completed.delete();
      write_headers.delete();
    endfunction

    function void slot(logic [127:0] content, int index, longint cycle);
      if (in_message) begin
        if (index == 0) begin
          if (content != '0) begin
            errors.push_back($sformatf("H slot is not empty while %s continues",
                                       describe_message(current)));
          end
          return;
        end
        if (byte_enable_next) begin
          if (content[127:64] != '0) begin
            errors.push_back("byte-enable slot with bits above 63 set");
          end
          current.mask = content[63:0];
          byte_enable_next = 0;
          return;
        end
        current.data[128*data_slots +: 128] = content;
        data_slots++;
        if (data_slots == 4) begin
          current.last_cycle = cycle;
          current.last_quarter = quarter_index;
          completed.push_back(current);
          in_message = 0;
        end
        return;
      end

      if (content == '0) begin
        return;
      end
      if (int'(content[3:0]) < MESSAGE_MEMWR || int'(content[3:0]) > MESSAGE_MEMRD) begin
        errors.push_back($sformatf("slot %0d is neither empty nor a header: %h", index, content));
        return;
      end
      if (content[127:62] != '0) begin
        errors.push_back($sformatf("header in slot %0d has bits above 61 set: %h", index, content));
      end
      headers_in_flit++;
      current = '{default: '0};
      current.opcode = int'(content[3:0]);
      current.port = int'(content[5:4]);
      current.tag = content[17:6];
      current.meta = content[21:18];
      current.line = content[61:22];
      current.header_cycle = cycle;
      current.header_in_h = (index == 0);
      current.mask = '1;
      if (current.opcode == MESSAGE_MEMRD) begin
        current.last_cycle = cycle;
        current.last_quarter = quarter_index;
        completed.push_back(current);
        return;
      end
      write_headers.push_back(1);
      in_message = 1;
      byte_enable_next = (current.opcode == MESSAGE_MEMWRPTL);
      data_slots = 0;
    endfunction

    function void take(logic [511:0] data, logic [1:0] quarter, longint cycle);
      if (quarter != quarter_index[1:0]) begin
        errors.push_back($sformatf("quarter %0d sent where quarter %0d was due", quarter, quarter_index));
        quarter_index = int'(quarter);
      end
      if (quarter_index == 0) begin
        headers_in_flit = 0;
        header_field = int'(data[4:1]);
        if (data[0] !== 1'b1) begin
          errors.push_back("flit header bit 0 is not 1");
        end
        if (data[15:5] != expected_sequence) begin
          errors.push_back($sformatf("flit sequence number %0d where %0d was due", data[15:5],
                                     expected_sequence));
        end
        expected_sequence = data[15:5] + 11'd1;
        slot({16'h0, data[127:16]}, 0, cycle);
        for (int lane = 1; lane < 4; lane++) begin
          slot(data[128*lane +: 128], lane, cycle);
        end
      end else if (quarter_index < 3) begin
        for (int lane = 0; lane < 4; lane++) begin
          slot(data[128*lane +: 128], 4*quarter_index + lane, cycle);
        end
      end else begin
        for (int lane = 0; lane < 3; lane++) begin
          slot(data[128*lane +: 128], 12 + lane, cycle);
        end
        if (data[511:384] != '0) begin
          errors.push_back("quarter 3 lane 3 is not zero");
        end
        if (headers_in_flit == 0) begin
          errors.push_back("flit without a message header");
        end
        if (headers_in_flit != header_field) begin
          errors.push_back($sformatf("flit header counts %0d headers, the flit has %0d", header_field,
                                     headers_in_flit));
        end
        flits++;
      end
      quarter_index = (quarter_index + 1) % 4;
    endfunction
  endclass

endpackage
