// Traffic drivers and scoreboard, included by plane_setup_tb

  // vtx_first follows the previous beat's vtx_last, inverted on the beats marked here
  bit beat_first_flip [MAX_BEATS];

  function automatic void clear_core_view();
    stream_queue.delete();
    record_queue.delete();
    release_queue.delete();
    for (int p = 0; p < PORTS; p++) begin
      request_queue[p].delete();
      pending_queue[p].delete();
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_announced[t] = 1'b0;
      tag_record[t] = 0;
      tag_count[t] = 0;
      tag_degenerate[t] = 1'b0;
      tag_owed[t] = 0;
      tag_serial[t] = 0;
    end
    stream_at_boundary = 1'b1;
    unit_position = 0;
    expected_triangles = 0;
    expected_degenerate = 0;
    expected_format_errors = 0;
    expected_request_errors = 0;
    expected_release_errors = 0;
  endfunction

  function automatic void set_traffic_defaults();
    vtx_gap_percent = 0;
    request_gap_percent = 0;
    tri_ready_percent = 100;
    tri_hold = 1'b0;
    request_policy = REQUEST_SPREAD;
    probe_degenerate = 1'b0;
    extra_requests = 0;
    auto_release = 1'b1;
    release_delay_max = 0;
    latency_check = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      plane_ready_percent[p] = 100;
      plane_hold[p] = 1'b0;
    end
    records_seen = 0;
    beats_accepted = 0;
    units_accepted = 0;
    unit_end_cycle = 0;
    requests_accepted = 0;
    releases_accepted = 0;
    max_latency = 0;
  endfunction

  // copy of one triangle of a set at the end of the beat memory, for triangles built by a test
  function automatic int copy_unit(int set, int index);
    int unit = set_unit_first[set] + index;
    int first = beat_total;
    if (index >= set_units[set] || beat_total + unit_beats[unit] > MAX_BEATS) begin
      fail($sformatf("triangle %0d of case set %s cannot be copied", index, set_name[set]));
      return 0;
    end
    for (int i = 0; i < unit_beats[unit]; i++) begin
      beat_memory[first + i] = beat_memory[unit_beat_first[unit] + i];
      beat_first_flip[first + i] = 1'b0;
    end
    beat_total += unit_beats[unit];
    return first;
  endfunction

  function automatic void push_beats(int first, int count);
    for (int i = first; i < first + count; i++) begin
      stream_queue.push_back(i);
    end
  endfunction

  function automatic int tags_announced();
    int total = 0;
    for (int t = 0; t < TAGS; t++) begin
      total += int'(tag_announced[t]);
    end
    return total;
  endfunction

  function automatic int pending_total();
    int total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += request_queue[p].size() + pending_queue[p].size();
    end
    return total;
  endfunction

  function automatic void queue_release(int tag, int delay);
    release_t entry;
    entry.tag = 5'(tag);
    entry.due = 32'(cycle + longint'(delay));
    release_queue.push_back(entry);
  endfunction

  function automatic void queue_request(int port, int tag, int attr, bit tracked);
    request_t entry;
    entry.tag = 5'(tag);
    entry.attr = 5'(attr);
    entry.tracked = tracked;
    entry.serial = tag_serial[tag];
    request_queue[port].push_back(entry);
    if (tracked) begin
      tag_owed[tag]++;
    end
  endfunction

  // requests for a new record
  function automatic void request_planes(int tag, int count, int offset, int policy);
    int order [32];
    case (policy)
      REQUEST_SPREAD: begin
        for (int k = 0; k < count; k++) begin
          queue_request((k + offset) % PORTS, tag, k, 1'b1);
        end
      end
      REQUEST_EVERY_PORT: begin
        for (int p = 0; p < PORTS; p++) begin
          for (int i = 0; i < count; i++) begin
            queue_request(p, tag, (i + p * 8) % count, 1'b1);
          end
        end
      end
      REQUEST_RANDOM: begin
        for (int k = 0; k < count; k++) begin
          order[k] = k;
        end
        for (int k = count - 1; k > 0; k--) begin
          int j = random_below(k + 1);
          int swap = order[k];
          order[k] = order[j];
          order[j] = swap;
        end
        for (int k = 0; k < count; k++) begin
          queue_request(random_below(PORTS), tag, order[k], 1'b1);
        end
      end
      default: begin
      end
    endcase
    for (int i = 0; i < extra_requests; i++) begin
      queue_request(random_below(PORTS), random_below(TAGS), random_below(32), 1'b0);
    end
    if (probe_degenerate && count == 0) begin
      queue_request(offset % PORTS, tag, 0, 1'b1);
      queue_request((offset + 1) % PORTS, tag, 17, 1'b1);
    end
  endfunction

  // record handshake
  function automatic void take_record();
    int record;
    int tag = int'(tri_tag);
    if (records_seen < MAX_RECORDS * 4) begin
      record_cycle[records_seen] = cycle;
    end
    records_seen++;
    if (record_queue.size() == 0) begin
      fail($sformatf("record with tag %0d while no triangle is expected", tag));
      return;
    end
    record = record_queue.pop_front();
    if (tri_degenerate !== record_degenerate(record) || tri_count !== 6'(record_count(record))
        || tri_plane !== record_plane(record)) begin
      fail($sformatf("record %0d (tag %0d): degenerate %0d count %0d plane %h, expected degenerate %0d count %0d plane %h",
                     record, tag, tri_degenerate, tri_count, tri_plane,
                     record_degenerate(record), record_count(record), record_plane(record)));
    end
    if (tag_announced[tag]) begin
      fail($sformatf("record %0d uses tag %0d, which is announced and not released", record, tag));
    end
    tag_announced[tag] = 1'b1;
    tag_record[tag] = record;
    tag_count[tag] = record_count(record);
    tag_degenerate[tag] = record_degenerate(record);
    tag_owed[tag] = 0;
    tag_serial[tag]++;
    expected_triangles++;
    if (record_degenerate(record)) begin
      expected_degenerate++;
    end
    request_planes(tag, record_count(record), records_seen, request_policy);
    if (auto_release && tag_owed[tag] == 0) begin
      queue_release(tag, random_below(release_delay_max + 1));
    end
  endfunction

  // release handshake, judged against the tag state before this cycle's record
  function automatic void take_release();
    int tag = int'(release_tag);
    releases_accepted++;
    if (release_queue.size() > 0) begin
      void'(release_queue.pop_front());
    end
    if (tag_announced[tag]) begin
      tag_announced[tag] = 1'b0;
    end
    else begin
      expected_release_errors++;
    end
  endfunction

  // request handshake, judged against the tag state at the end of this cycle
  function automatic void take_request(int port);
    pending_t entry;
    request_t request;
    int tag = int'(req_tag[port]);
    int attr = int'(req_attr[port]);
    requests_accepted++;
    request.tracked = 1'b0;
    request.serial = 16'h0;
    if (request_queue[port].size() > 0) begin
      request = request_queue[port].pop_front();
    end
    entry.tag = 5'(tag);
    entry.attr = 5'(attr);
    entry.tracked = request.tracked;
    entry.serial = request.serial;
    entry.legal = tag_announced[tag] && attr < tag_count[tag];
    entry.data = entry.legal ? record_scalar(tag_record[tag], attr) : 96'h0;
    entry.accepted = 32'(cycle);
    if (!entry.legal) begin
      expected_request_errors++;
    end
    pending_queue[port].push_back(entry);
  endfunction

  // plane handshake
  function automatic void take_plane(int port);
    pending_t entry;
    int latency;
    if (pending_queue[port].size() == 0) begin
      fail($sformatf("port %0d returns a plane (tag %0d) with no request outstanding", port, plane_tag[port]));
      return;
    end
    entry = pending_queue[port].pop_front();
    if (plane_tag[port] !== entry.tag) begin
      fail($sformatf("port %0d returns tag %0d, request order expects tag %0d attr %0d",
                     port, plane_tag[port], entry.tag, entry.attr));
    end
    if (plane_data[port] !== entry.data) begin
      fail($sformatf("port %0d tag %0d attr %0d (%s): plane %h, expected %h", port, entry.tag, entry.attr,
                     entry.legal ? "legal" : "illegal", plane_data[port], entry.data));
    end
    latency = int'(32'(cycle) - entry.accepted);
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (latency_check && latency > LATENCY_LIMIT) begin
      fail($sformatf("port %0d tag %0d attr %0d: request-to-plane latency %0d cycles, limit %0d",
                     port, entry.tag, entry.attr, latency, LATENCY_LIMIT));
    end
    if (entry.tracked && entry.serial == tag_serial[entry.tag]) begin
      tag_owed[entry.tag]--;
      if (auto_release && tag_owed[entry.tag] == 0 && tag_announced[entry.tag]) begin
        queue_release(int'(entry.tag), random_below(release_delay_max + 1));
      end
    end
  endfunction

  // core-side traffic, one process so that every handshake of a cycle is judged in a fixed order
  always @(posedge clk) begin
    bit flushed;
    cycle = cycle + 1;
    flushed = flush_request;
    if (flush_request) begin
      clear_core_view();
      flush_request = 1'b0;
    end

    // handshakes of this edge
    if (!flushed) begin
      if (release_valid && release_ready) begin
        take_release();
      end
      if (tri_valid && tri_ready) begin
        take_record();
      end
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p] && req_ready[p]) begin
          take_request(p);
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (plane_valid[p] && plane_ready[p]) begin
          take_plane(p);
        end
      end
      if (vtx_valid && vtx_ready) begin
        if (stream_queue.size() > 0) begin
          void'(stream_queue.pop_front());
        end
        beats_accepted++;
        unit_position = vtx_last ? 0 : unit_position + 1;
        stream_at_boundary = vtx_last;
        if (vtx_last) begin
          units_accepted++;
          unit_end_cycle = cycle;
        end
      end
    end

    // first accesses after a core reset
    if (core_reset_watch) begin
      for (int p = 0; p < PORTS; p++) begin
        if (req_ready[p] && first_ready_cycle[p] == 0) begin
          first_ready_cycle[p] = cycle;
        end
        if (req_valid[p] && req_ready[p] && first_access_cycle[p] == 0) begin
          first_access_cycle[p] = cycle;
        end
      end
      if (release_ready && first_ready_cycle[PORTS] == 0) begin
        first_ready_cycle[PORTS] = cycle;
      end
      if (release_valid && release_ready && first_access_cycle[PORTS] == 0) begin
        first_access_cycle[PORTS] = cycle;
      end
      if (vtx_ready && first_ready_cycle[PORTS + 1] == 0) begin
        first_ready_cycle[PORTS + 1] = cycle;
      end
      if (vtx_valid && vtx_ready && first_access_cycle[PORTS + 1] == 0) begin
        first_access_cycle[PORTS + 1] = cycle;
      end
    end

    // vertex stream
    if (!vtx_valid || vtx_ready || flushed) begin
      if (stream_queue.size() > 0 && !chance(vtx_gap_percent)) begin
        vtx_valid <= 1'b1;
        vtx_last <= beat_memory[stream_queue[0]][64];
        vtx_first <= stream_at_boundary ^ beat_first_flip[stream_queue[0]];
        vtx_data <= beat_memory[stream_queue[0]][63:0];
      end
      else begin
        vtx_valid <= 1'b0;
      end
    end

    // requests
    for (int p = 0; p < PORTS; p++) begin
      if (!req_valid[p] || req_ready[p] || flushed) begin
        if (request_queue[p].size() > 0 && !chance(request_gap_percent)) begin
          req_valid[p] <= 1'b1;
          req_tag[p] <= request_queue[p][0].tag;
          req_attr[p] <= request_queue[p][0].attr;
        end
        else begin
          req_valid[p] <= 1'b0;
        end
      end
    end

    // releases
    if (!release_valid || release_ready || flushed) begin
      if (release_queue.size() > 0 && longint'(release_queue[0].due) <= cycle) begin
        release_valid <= 1'b1;
        release_tag <= release_queue[0].tag;
      end
      else begin
        release_valid <= 1'b0;
      end
    end

    // readies
    tri_ready <= !tri_hold && chance(tri_ready_percent);
    for (int p = 0; p < PORTS; p++) begin
      plane_ready[p] <= !plane_hold[p] && chance(plane_ready_percent[p]);
    end
  end
