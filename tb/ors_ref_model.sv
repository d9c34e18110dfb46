// Calabar-ORS reference model

package ors_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // sizes
  localparam int TAGS          = 2048;
  localparam int DOMAINS       = 4096;
  localparam int PORTS         = 32;
  localparam int PORT_DOMAINS  = 128;

  // limits of the specification
  localparam int CREDIT_MAX    = 4095;
  localparam int DROP_MAX      = 65535;
  localparam int LENGTH_MAX    = 16383;
  localparam int QUANTUM_RESET = 2048;
  localparam int QUANTUM_MIN   = 1;
  localparam int QUANTUM_MAX   = 9216;

  // A release leaves the port at most this many cycles after the visit step
  // that decided it. The idle latency limit of 20 cycles covers the whole path
  // from completion to release, so the decision-to-port part is shorter.
  localparam int DECISION_LAG  = 32;

  // register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h008;
  localparam logic [11:0] ADDR_QUANTUM    = 12'h100;
  localparam logic [31:0] ID_VALUE        = 32'h4F52_5301;

  typedef enum logic [1:0] {
    TAG_FREE,
    TAG_QUEUED,
    TAG_COMPLETE
  } tag_state_e;

  // report a failure and stop the run
  function automatic void bench_fail(longint cycle, string reason);
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    $fatal(1, "bench failed");
  endfunction

  // decode of one APB address
  function automatic bit is_quantum_address(logic [11:0] address);
    return address >= ADDR_QUANTUM && address < ADDR_QUANTUM + 4 * PORTS && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_mapped_address(logic [11:0] address);
    return address == ADDR_ID || address == ADDR_STATUS || address == ADDR_DROP_COUNT || is_quantum_address(address);
  endfunction

  // expected pslverr of one access
  function automatic bit apb_error_expected(bit write, logic [11:0] address, logic [31:0] data);
    if (!is_mapped_address(address))
      return 1'b1;
    if (!write)
      return 1'b0;
    if (!is_quantum_address(address))
      return 1'b1;
    return data < QUANTUM_MIN || data > QUANTUM_MAX;
  endfunction

  // xorshift generator, seeded from +seed
  class ors_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h2545_F491_4F6C_DD1D;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  // Transaction-level model of the block as seen at its ports. The bench
  // feeds it every accepted transfer and every release, in the order of the
  // clock edges, and the model checks each release as it arrives.
  class ors_ref_model;
    longint cycle;

    // tag state
    tag_state_e tag_state[TAGS];
    bit         tag_done[TAGS];
    int         tag_domain[TAGS];
    int         tag_handle[TAGS];
    int         tag_length[TAGS];
    longint     tag_complete_cycle[TAGS];

    // domain lists in enqueue order
    int         list[DOMAINS][$];
    bit         head_ready[DOMAINS];
    int         ready_heads[PORTS];
    int         queued_tags;
    int         complete_tags[PORTS];

    // credits and status
    int         credit[PORTS];
    int         drop_count;

    // quanta: the APB registers, the largest value the core may be using
    // now, and the largest one it may have used since its reset
    int         quantum_reg[PORTS];
    int         quantum_high[PORTS];
    int         quantum_peak[PORTS];
    int         quantum_old[PORTS];
    longint     quantum_old_until[PORTS];

    // deficit budget of each domain (see settle)
    longint     budget[DOMAINS];
    longint     budget_cycle[DOMAINS];
    int         longest[DOMAINS];

    // serial visits on one port (see serial_begin)
    int         serial_port;
    int         serial_quantum;
    int         serial_domain[$];
    longint     serial_releases;
    longint     serial_first[$];
    longint     serial_last[$];
    int         serial_longest[$];
    int         serial_since[$];
    longint     serial_bytes[$];
    longint     serial_checks;

    // long-run byte shares on ports that credit does not limit
    int         share_port;
    int         share_domain[$];
    longint     share_bytes[$];
    longint     share_start;
    longint     share_limit;
    longint     share_widest;

    // statistics
    longint     releases;
    longint     enqueues;
    longint     completions;
    longint     drops;
    longint     port_releases[PORTS];

    function new();
      for (int p = 0; p < PORTS; p++)
        quantum_reg[p] = QUANTUM_RESET;
      reset_core();
      releases    = 0;
      enqueues    = 0;
      completions = 0;
      drops       = 0;
    endfunction

    // --------------------------------------------------------------------
    // resets

    function void reset_core();
      for (int t = 0; t < TAGS; t++) begin
        tag_state[t]  = TAG_FREE;
        tag_done[t]   = 1'b0;
        tag_domain[t] = 0;
        tag_handle[t] = 0;
        tag_length[t] = 0;
        tag_complete_cycle[t] = 0;
      end
      for (int d = 0; d < DOMAINS; d++) begin
        list[d].delete();
        head_ready[d]   = 1'b0;
        budget[d]       = 0;
        budget_cycle[d] = cycle;
        longest[d]      = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        ready_heads[p]   = 0;
        complete_tags[p] = 0;
        credit[p]        = 0;
        quantum_high[p]  = quantum_reg[p];
        quantum_peak[p]  = quantum_reg[p];
        quantum_old[p]   = 0;
        quantum_old_until[p] = 0;
        port_releases[p] = 0;
      end
      queued_tags = 0;
      drop_count  = 0;
      serial_port = -1;
      share_port  = -1;
    endfunction

    // The APB registers return to 2048. Until the resend is acknowledged the
    // core may hold either table.
    function void reset_apb();
      for (int p = 0; p < PORTS; p++) begin
        quantum_reg[p] = QUANTUM_RESET;
        raise_quantum(p, QUANTUM_RESET);
      end
    endfunction

    // --------------------------------------------------------------------
    // quanta

    function void raise_quantum(int port, int value);
      if (value > quantum_high[port]) begin
        settle_port(port);
        quantum_high[port] = value;
      end
      if (quantum_high[port] > quantum_peak[port])
        quantum_peak[port] = quantum_high[port];
    endfunction

    function void quantum_write(int port, int value);
      quantum_reg[port] = value;
      raise_quantum(port, value);
    endfunction

    // Called when SYNC_BUSY has read 0 after the last write or reset: the core
    // now holds the registers' values. Releases decided with the old quantum
    // can still be on their way for DECISION_LAG cycles.
    function void quanta_synced();
      for (int p = 0; p < PORTS; p++) begin
        if (quantum_high[p] != quantum_reg[p]) begin
          settle_port(p);
          quantum_old[p]       = quantum_high[p];
          quantum_old_until[p] = cycle + DECISION_LAG;
          quantum_high[p]      = quantum_reg[p];
        end
      end
    endfunction

    // --------------------------------------------------------------------
    // Deficit bound as seen at the ports
    //
    // The deficit D of a domain only grows when a visit starts, by one quantum
    // at most, and a visit starts only while the domain's head is complete,
    // so in one cycle D grows by at most the quantum in use. A visit adds the
    // quantum only when D is below the head's length, so
    // D <= peak quantum + longest length - 1 (at most the quantum plus 16,383).
    // Releases reach the port up to DECISION_LAG cycles after D was lowered,
    // so bytes still on their way can add up to DECISION_LAG quanta on top.
    //
    // The budget below is an upper bound of D plus the bytes on their way. It
    // grows by the quantum in every cycle in which the head is complete, up to
    // that cap, and each release takes its length from it. A release that
    // takes the budget below zero took more bytes than any sequence of visits
    // under the DRR rules could have granted. With a small quantum the bound
    // is tight: at QUANTUM = 1 a domain whose deficit is known to be 0 cannot
    // release L bytes within L cycles of its head becoming complete.

    function longint budget_cap(int domain);
      int port = domain / PORT_DOMAINS;
      int top = (longest[domain] > 0) ? longest[domain] - 1 : 0;
      int recent = quantum_high[port];
      if (cycle < quantum_old_until[port] && quantum_old[port] > recent)
        recent = quantum_old[port];
      return longint'(quantum_peak[port]) + top + longint'(recent) * DECISION_LAG;
    endfunction

    function void settle(int domain);
      int port = domain / PORT_DOMAINS;
      if (head_ready[domain]) begin
        longint grown = budget[domain] + longint'(quantum_high[port]) * (cycle - budget_cycle[domain]);
        longint cap = budget_cap(domain);
        budget[domain] = (grown > cap) ? cap : grown;
      end
      budget_cycle[domain] = cycle;
    endfunction

    function void settle_port(int port);
      for (int d = port * PORT_DOMAINS; d < (port + 1) * PORT_DOMAINS; d++)
        settle(d);
    endfunction

    function void update_head(int domain);
      int port = domain / PORT_DOMAINS;
      bit now_ready = list[domain].size() > 0 && tag_state[list[domain][0]] == TAG_COMPLETE;
      if (now_ready != head_ready[domain]) begin
        settle(domain);
        head_ready[domain] = now_ready;
        if (now_ready)
          ready_heads[port]++;
        else
          ready_heads[port]--;
      end
    endfunction

    // --------------------------------------------------------------------
    // transfers

    function void enqueue(int domain, int tag);
      if (tag_state[tag] != TAG_FREE)
        bench_fail(cycle, $sformatf("bench error: enqueue of tag %0d still in use", tag));
      tag_state[tag]  = TAG_QUEUED;
      tag_done[tag]   = 1'b0;
      tag_domain[tag] = domain;
      list[domain].push_back(tag);
      queued_tags++;
      enqueues++;
    endfunction

    // returns 1 when the completion is dropped and counted
    function bit complete(int tag, int domain, int handle, int length);
      int port = domain / PORT_DOMAINS;
      completions++;
      if (tag_done[tag]) begin
        if (drop_count < DROP_MAX)
          drop_count++;
        drops++;
        return 1'b1;
      end
      tag_done[tag] = 1'b1;
      if (tag_state[tag] == TAG_QUEUED) begin
        if (tag_domain[tag] != domain)
          bench_fail(cycle, $sformatf("bench error: completion of tag %0d names domain %0d, enqueued to %0d", tag, domain, tag_domain[tag]));
        tag_state[tag]  = TAG_COMPLETE;
        tag_handle[tag] = handle;
        tag_length[tag] = length;
        tag_complete_cycle[tag] = cycle;
        complete_tags[port]++;
        if (length > longest[domain]) begin
          settle(domain);
          longest[domain] = length;
        end
        update_head(domain);
      end
      return 1'b0;
    endfunction

    // Returns never saturate while a release of the port could be on its way,
    // because the order of the two would then decide the count.
    function void credit_return(int port, int count);
      if (credit[port] + count > CREDIT_MAX && complete_tags[port] > 0)
        bench_fail(cycle, $sformatf("bench error: credit of port %0d saturates with releases pending", port));
      credit[port] = credit[port] + count;
      if (credit[port] > CREDIT_MAX)
        credit[port] = CREDIT_MAX;
    endfunction

    // --------------------------------------------------------------------
    // release checks

    function void release_check(int port, int domain, int tag, int handle, int length);
      string what = $sformatf("release of tag %0d domain 0x%03h port %0d", tag, domain, port);

      // port and tag state
      if (port != domain / PORT_DOMAINS)
        bench_fail(cycle, $sformatf("%s: rel_port is not rel_domain[11:7]", what));
      case (tag_state[tag])
        TAG_FREE:
          bench_fail(cycle, $sformatf("%s: tag is not enqueued (released twice or never enqueued)", what));
        TAG_QUEUED:
          bench_fail(cycle, $sformatf("%s: tag has not been completed", what));
        default: ;
      endcase
      if (tag_domain[tag] != domain)
        bench_fail(cycle, $sformatf("%s: tag was enqueued to domain 0x%03h", what, tag_domain[tag]));

      // enqueue order
      if (list[domain].size() == 0 || list[domain][0] != tag)
        bench_fail(cycle, $sformatf("%s: not the head of its domain (head is tag %0d)", what, list[domain].size() > 0 ? list[domain][0] : -1));

      // descriptor
      if (handle != tag_handle[tag] || length != tag_length[tag])
        bench_fail(cycle, $sformatf("%s: handle 0x%05h length %0d, completion gave 0x%05h length %0d", what, handle, length, tag_handle[tag], tag_length[tag]));

      // credit
      if (credit[port] <= 0)
        bench_fail(cycle, $sformatf("%s: port has no credit", what));
      credit[port]--;

      // deficit bound
      settle(domain);
      budget[domain] -= length;
      if (budget[domain] < 0)
        bench_fail(cycle, $sformatf("%s: more bytes than the DRR rules allow (quantum %0d, deficit limit %0d, short by %0d bytes)", what, quantum_high[port], quantum_peak[port] + longest[domain] - 1, -budget[domain]));

      serial_note(domain, length);
      share_note(domain, length);

      // retire the tag, its done bit stays set
      void'(list[domain].pop_front());
      tag_state[tag] = TAG_FREE;
      queued_tags--;
      complete_tags[port]--;
      update_head(domain);
      releases++;
      port_releases[port]++;
    endfunction

    // --------------------------------------------------------------------
    // Serial visits on one port
    //
    // The bench returns the port's credit one at a time, only when the model
    // credit is 0 and the port has been quiet for a while, and every domain
    // taking part stays backlogged with complete heads. A visit starts only
    // while the port's credit exceeds its visits in flight, so visits of the
    // port run one at a time and each releases at most one packet. Visits go
    // round-robin over the ready domains, so between two visits of X every
    // other domain has exactly one visit.
    //
    // A short domain (every length <= quantum) releases in each visit. A long
    // domain (length L > quantum) adds one quantum per visit and keeps less
    // than one quantum after each release, so between two of its releases it
    // has v visits with ceil((L - Q + 1) / Q) <= v <= ceil(L / Q). The checks:
    //   Y short: exactly one release of each short X between two of Y's;
    //   Y long:  v releases of each short X between two of Y's.
    // Domains must start the phase with a deficit of 0 (unused since reset).

    function void serial_begin(int port, int quantum, int domains[$]);
      serial_port     = port;
      serial_quantum  = quantum;
      serial_domain   = domains;
      serial_releases = 0;
      serial_checks   = 0;
      serial_first.delete();
      serial_last.delete();
      serial_longest.delete();
      serial_bytes.delete();
      serial_since.delete();
      foreach (domains[i]) begin
        serial_first.push_back(-1);
        serial_last.push_back(-1);
        serial_longest.push_back(0);
        serial_bytes.push_back(0);
      end
      for (int i = 0; i < domains.size() * domains.size(); i++)
        serial_since.push_back(0);
    endfunction

    function void serial_end();
      serial_port = -1;
    endfunction

    function int serial_index(int domain);
      foreach (serial_domain[i])
        if (serial_domain[i] == domain)
          return i;
      return -1;
    endfunction

    function void serial_note(int domain, int length);
      int count = serial_domain.size();
      int y;
      if (serial_port < 0 || domain / PORT_DOMAINS != serial_port)
        return;
      y = serial_index(domain);
      if (y < 0)
        bench_fail(cycle, $sformatf("serial phase: release of domain 0x%03h, which has no traffic", domain));

      // check the releases of every short domain since y's last
      if (serial_last[y] >= 0) begin
        for (int x = 0; x < count; x++) begin
          int seen;
          int low;
          int high;
          if (x == y || serial_first[x] < 0 || serial_first[x] >= serial_last[y] || serial_longest[x] > serial_quantum)
            continue;
          seen = serial_since[y * count + x];
          if (length <= serial_quantum) begin
            low  = 1;
            high = 1;
          end else begin
            low  = (length - serial_quantum + 1 + serial_quantum - 1) / serial_quantum;
            high = (length + serial_quantum - 1) / serial_quantum;
          end
          if (seen < low || seen > high)
            bench_fail(cycle, $sformatf("DRR: domain 0x%03h (length %0d, quantum %0d) released after %0d releases of domain 0x%03h, expected %0d to %0d",
                                        domain, length, serial_quantum, seen, serial_domain[x], low, high));
          serial_checks++;
        end
      end

      // count this release against every other domain
      for (int z = 0; z < count; z++)
        serial_since[z * count + y]++;
      for (int x = 0; x < count; x++)
        serial_since[y * count + x] = 0;
      if (serial_first[y] < 0)
        serial_first[y] = serial_releases;
      serial_last[y] = serial_releases;
      if (length > serial_longest[y])
        serial_longest[y] = length;
      serial_bytes[y] += length;
      serial_releases++;
    endfunction

    // A domain that ran dry ends the phase, because the round-robin argument
    // needs every domain ready all the time.
    function bit serial_backlogged();
      foreach (serial_domain[i])
        if (list[serial_domain[i]].size() < 2 || !head_ready[serial_domain[i]])
          return 1'b0;
      return 1'b1;
    endfunction

    // --------------------------------------------------------------------
    // Long-run byte shares on one port whose credit never limits it. With
    // plenty of credit a visit of a backlogged domain ends only when its
    // deficit runs out, so every visit adds one quantum and the domain's
    // bytes are Q * visits minus the change of its deficit. Visits go
    // round-robin, so two backlogged domains differ by at most one visit, and
    // their bytes by at most one quantum plus the two deficit bounds:
    // Q + (Q + La - 1) + (Q + Lb - 1).
    //
    // A limit of 0 or more is also checked at every release of the port.

    function void share_begin(int port, int domains[$], longint limit = -1);
      share_port   = port;
      share_domain = domains;
      share_bytes.delete();
      foreach (domains[i])
        share_bytes.push_back(0);
      share_start  = cycle;
      share_limit  = limit;
      share_widest = 0;
    endfunction

    function void share_note(int domain, int length);
      int low;
      int high;
      if (share_port < 0 || domain / PORT_DOMAINS != share_port)
        return;
      foreach (share_domain[i])
        if (share_domain[i] == domain)
          share_bytes[i] += length;
      if (share_limit < 0)
        return;

      // compare the least and the most served domains
      low  = 0;
      high = 0;
      foreach (share_bytes[i]) begin
        if (share_bytes[i] < share_bytes[low])
          low = i;
        if (share_bytes[i] > share_bytes[high])
          high = i;
      end
      if (share_bytes[high] - share_bytes[low] > share_widest)
        share_widest = share_bytes[high] - share_bytes[low];
      if (share_bytes[high] - share_bytes[low] > share_limit)
        bench_fail(cycle, $sformatf("DRR: backlogged domains 0x%03h and 0x%03h of port %0d released %0d and %0d bytes in %0d cycles, more than %0d apart",
                                    share_domain[low], share_domain[high], share_port, share_bytes[low], share_bytes[high],
                                    cycle - share_start, share_limit));
    endfunction

    function void share_end(output longint low, output longint high, output longint limit);
      limit = longint'(quantum_peak[share_port]);
      foreach (share_domain[i])
        limit += longint'(quantum_peak[share_port]) + longest[share_domain[i]] - 1;
      low  = share_bytes[0];
      high = share_bytes[0];
      foreach (share_bytes[i]) begin
        if (share_bytes[i] < low)
          low = share_bytes[i];
        if (share_bytes[i] > high)
          high = share_bytes[i];
      end
      share_port = -1;
    endfunction

    // --------------------------------------------------------------------
    // drain state

    // Nothing that has been completed and credited is left to release.
    function bit drained();
      for (int p = 0; p < PORTS; p++)
        if (credit[p] > 0 && ready_heads[p] > 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function bit domain_empty(int domain);
      return list[domain].size() == 0;
    endfunction

    function int first_stuck_port();
      for (int p = 0; p < PORTS; p++)
        if (credit[p] > 0 && ready_heads[p] > 0)
          return p;
      return -1;
    endfunction

    function int first_stuck_domain(int port);
      for (int d = port * PORT_DOMAINS; d < (port + 1) * PORT_DOMAINS; d++)
        if (head_ready[d])
          return d;
      return -1;
    endfunction
  endclass

endpackage
