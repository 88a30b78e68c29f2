class plu_model;

  typedef enum int {RESET, WAIT_OPEN, OPEN, DRAINING} phase_e;

  typedef struct {
    longint      at;
    int          lane;
    bit          capture;
    logic [63:0] value;
    bit          has_alt;
    logic [63:0] alt;
  } load_t;

  typedef struct {
    longint at;
    longint accepted;
    int     grants;
  } result_t;

  typedef struct {
    int          addr;
    logic [63:0] data;
    longint      accepted;
    longint      issued;
    int          tag;
  } write_t;

  typedef struct {
    longint accepted;
    int     grants;
    int     expected;
    int     tag;
    bit     done;
  } handshake_t;

  localparam int NONE_MODE = 5;
  localparam int COUNTERS = 4;

  // reporting
  bit     verbose;
  int     errors;
  int     error_limit;
  bit     armed;
  longint cycle;
  realtime now;

  // table, indexed by word
  logic [63:0] table_value [4096];
  logic [63:0] table_alt   [4096];
  bit          table_known [4096];
  bit          table_either[4096];

  // mode state on both sides
  phase_e phase;
  int     mode;
  int     last_mode;
  int     mode_reg;
  bit [5:0] candidates;
  realtime  mode_write_time;
  longint   drain_start;
  int       drains;
  int       wait_count;
  longint   reset_cycle;
  realtime  reset_time;

  // active stage
  bit          active;
  logic [15:0] pending;
  int          word [16];
  logic [63:0] lane_value [16];
  logic [63:0] lane_alt   [16];
  bit          lane_known [16];
  bit          lane_either[16];
  longint      vector_accepted;
  int          vector_grants;

  // grant of the current cycle
  logic [15:0] cur_served;
  logic [15:0] cur_partner;
  bit          issue_now;
  bit          pred_lookup_ready;
  bit          pred_table_ready;
  bit          obs_lookup_ready;
  bit          obs_table_ready;

  // write buffer and recent writes
  bit          buffer_full;
  write_t      buffer;
  write_t      recent_writes[$];
  longint      last_issue_edge;

  // scheduled outputs
  load_t       loads[$];
  result_t     results[$];
  handshake_t  handshakes[$];
  longint      last_result_edge;
  int          next_expected;
  int          next_tag;
  int          next_write_tag;
  longint      tag_result[int];
  int          tag_grants[int];
  longint      write_issue[int];

  // result fields: 0 undefined, 1 checked, 2 capture on this load
  int          field_state[16];
  logic [63:0] field_value[16];
  logic [63:0] field_alt  [16];
  bit          field_has_alt[16];

  // counters and their history
  int unsigned cum[COUNTERS][$];
  realtime     cycle_time[$];
  bit [5:0]    cycle_modes[$];
  bit          cycle_open[$];
  longint      clear_prev[$];
  longint      clear_cur[$];
  bit          clear_cur_fixed;
  bit          clear_before_drain;
  longint      hreset_cycle;
  realtime     hreset_release_time;

  // statistics
  longint      lanes_served;
  longint      vectors_done;
  longint      replay_cycles;
  longint      partner_lanes;
  longint      writes_issued;
  int          max_grants;

  realtime     hclk_period;
  int          clear_bound;
  int          snapshot_hclk;

  function new();
    errors = 0;
    verbose = 0;
    error_limit = 20;
    armed = 0;
    cycle = 0;
    hclk_period = 2.5;
    clear_bound = 110;
    snapshot_hclk = 34;
    phase = RESET;
    mode = -1;
    last_mode = -1;
    mode_reg = 4;
    candidates = 6'b010000;
    mode_write_time = 0;
    reset_cycle = 0;
    reset_time = 0;
    drains = 0;
    hreset_cycle = 0;
    hreset_release_time = -1000;
    active = 0;
    pending = '0;
    buffer_full = 0;
    last_issue_edge = -100;
    last_result_edge = -100;
    lanes_served = 0;
    vectors_done = 0;
    replay_cycles = 0;
    partner_lanes = 0;
    writes_issued = 0;
    max_grants = 0;
    next_expected = 0;
    next_tag = -1;
    next_write_tag = -1;
    foreach (table_known[a]) begin
      table_known[a] = 0;
      table_either[a] = 0;
      table_value[a] = '0;
      table_alt[a] = '0;
    end
    foreach (field_state[l]) begin
      field_state[l] = 0;
      field_has_alt[l] = 0;
      field_value[l] = '0;
      field_alt[l] = '0;
    end
    foreach (cum[k]) cum[k].push_back(0);
    cycle_time.push_back(0);
    cycle_modes.push_back(6'b100000);
    cycle_open.push_back(0);
    clear_cur.push_back(0);
    clear_cur_fixed = 1;
    clear_before_drain = 0;
    cur_served = '0;
    cur_partner = '0;
    issue_now = 0;
    pred_lookup_ready = 0;
    pred_table_ready = 0;
    obs_lookup_ready = 0;
    obs_table_ready = 0;
  endfunction

  function void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    $error("cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // table geometry
  function int banks_per_copy(int m);
    return 16 >> m;
  endfunction

  function int table_words(int m);
    return 256 * (16 >> m);
  endfunction

  function int home_bank(int m, int lane, int a);
    int b = 16 >> m;
    return (lane / b) * b + a % b;
  endfunction

  function int partner_bank(int m, int lane, int a);
    int b = 16 >> m;
    return ((lane / b) ^ 1) * b + a % b;
  endfunction

  // both passes of one grant cycle
  function void grant(input int m, input logic [15:0] set, input int words[16],
                      output logic [15:0] served, output logic [15:0] by_partner);
    int home_lane[16];
    int partner_lane[16];
    logic [15:0] unserved;
    served = '0;
    by_partner = '0;
    foreach (home_lane[b]) begin
      home_lane[b] = -1;
      partner_lane[b] = -1;
    end

    for (int l = 0; l < 16; l++) begin
      int bank;
      if (!set[l]) continue;
      bank = home_bank(m, l, words[l]);
      if (home_lane[bank] < 0) home_lane[bank] = l;
      if (words[l] == words[home_lane[bank]]) served[l] = 1;
    end
    if (m == 0) return;

    unserved = set & ~served;
    for (int l = 0; l < 16; l++) begin
      int bank;
      if (!unserved[l]) continue;
      bank = partner_bank(m, l, words[l]);
      if (home_lane[bank] >= 0) begin
        if (words[l] == words[home_lane[bank]]) by_partner[l] = 1;
      end else begin
        if (partner_lane[bank] < 0) partner_lane[bank] = l;
        if (words[l] == words[partner_lane[bank]]) by_partner[l] = 1;
      end
    end
    served |= by_partner;
  endfunction

  // predictions for the cycle that starts now
  function void predict();
    bit open = (phase == OPEN);
    if (active && pending != 0 && mode >= 0) grant(mode, pending, word, cur_served, cur_partner);
    else begin
      cur_served = '0;
      cur_partner = '0;
    end
    issue_now = buffer_full && pending == 0;
    pred_lookup_ready = open && (pending == 0 || (pending & ~cur_served) == 0);
    pred_table_ready = open && (!buffer_full || issue_now);
  endfunction

  function bit drain_allowed();
    if (mode < 0) return 1;
    return (candidates & ~(6'b1 << mode)) != 0;
  endfunction

  function int single_candidate(bit [5:0] set);
    if ($countones(set) != 1) return -1;
    for (int m = 0; m < 6; m++) if (set[m]) return m;
    return -1;
  endfunction

  function void invalidate_table();
    foreach (table_known[a]) begin
      table_known[a] = 0;
      table_either[a] = 0;
    end
  endfunction

  function void open_ports(bit after_drain);
    int next_mode;
    bit [5:0] left = candidates;
    if (after_drain && mode >= 0) left[mode] = 0;
    next_mode = single_candidate(left);
    if (next_mode > 4) next_mode = -1;
    if (after_drain || next_mode < 0 || next_mode != last_mode) invalidate_table();
    mode = next_mode;
    if (mode >= 0) last_mode = mode;
    phase = OPEN;
  endfunction

  function void enter_reset(longint n);
    for (int i = 0; i < recent_writes.size(); i++) begin
      write_t w = recent_writes[i];
      if (n - w.accepted <= 3 || w.issued >= n) mark_either(w.addr, w.data);
    end
    if (buffer_full && n - buffer.accepted <= 3) mark_either(buffer.addr, buffer.data);
    recent_writes.delete();
    buffer_full = 0;
    active = 0;
    pending = '0;
    loads.delete();
    results.delete();
    handshakes.delete();
    foreach (field_state[l]) field_state[l] = 0;
    if (mode >= 0) last_mode = mode;
    mode = -1;
    candidates[mode_reg] = 1;
    phase = RESET;
    reset_cycle = n;
    reset_time = now;
    clear_prev = clear_cur;
    clear_cur.delete();
    clear_cur.push_back(n);
    clear_cur_fixed = 1;
  endfunction

  function void mark_either(int a, logic [63:0] data);
    if (!table_known[a]) return;
    if (table_value[a] === data) return;
    table_either[a] = 1;
    table_alt[a] = data;
  endfunction

  function void push_history(int unsigned events[COUNTERS]);
    foreach (cum[k]) cum[k].push_back(cum[k][cum[k].size() - 1] + events[k]);
    cycle_time.push_back(now);
    if (phase == RESET || phase == WAIT_OPEN) cycle_modes.push_back(6'b100000);
    else if (mode < 0) cycle_modes.push_back(candidates);
    else cycle_modes.push_back(6'b1 << mode);
    cycle_open.push_back(phase == OPEN);
  endfunction

  // checks of cycle n, sampled in the middle of the cycle
  function void observe(longint n, realtime t, bit rst_n, logic lookup_ready, logic table_ready,
                        logic result_valid, logic [1023:0] result_data);
    bit expect_valid;
    cycle = n;
    now = t;

    if (!rst_n) begin
      bit first = (phase != RESET);
      int unsigned none[COUNTERS] = '{0, 0, 0, 0};
      if (first) enter_reset(n);
      if (armed) begin
        if (lookup_ready !== 1'b0) fail($sformatf("lookup_ready is %b during rst_n", lookup_ready));
        if (table_ready !== 1'b0) fail($sformatf("table_ready is %b during rst_n", table_ready));
        if (!first && result_valid !== 1'b0) fail($sformatf("result_valid is %b during rst_n", result_valid));
      end
      obs_lookup_ready = 0;
      obs_table_ready = 0;
      pred_lookup_ready = 0;
      pred_table_ready = 0;
      push_history(none);
      return;
    end

    if (phase == RESET) begin
      phase = WAIT_OPEN;
      wait_count = 0;
      predict();
    end

    // loads of this edge
    while (loads.size() != 0 && loads[0].at <= n) begin
      load_t ld = loads.pop_front();
      if (ld.at != n) fail($sformatf("lane %0d load for edge %0d missed", ld.lane, ld.at));
      if (ld.capture) field_state[ld.lane] = 2;
      else begin
        field_state[ld.lane] = 1;
        field_value[ld.lane] = ld.value;
        field_has_alt[ld.lane] = ld.has_alt;
        field_alt[ld.lane] = ld.alt;
      end
    end

    // result_valid and latency
    expect_valid = results.size() != 0 && results[0].at == n;
    if (expect_valid) void'(results.pop_front());
    if (armed && result_valid !== expect_valid)
      fail($sformatf("result_valid is %b, expected %b", result_valid, expect_valid));
    if (result_valid === 1'b1) check_latency(n);

    // result fields, every cycle
    for (int l = 0; l < 16; l++) begin
      logic [63:0] seen = result_data[64*l +: 64];
      case (field_state[l])
        1: begin
          if (seen === field_value[l]) ;
          else if (field_has_alt[l] && seen === field_alt[l]) begin
            field_value[l] = field_alt[l];
            field_has_alt[l] = 0;
          end else if (armed)
            fail($sformatf("lane %0d result_data %h, expected %h%s", l, seen, field_value[l],
                           field_has_alt[l] ? $sformatf(" or %h", field_alt[l]) : ""));
          if (field_has_alt[l] && seen === field_value[l]) field_has_alt[l] = 0;
        end
        2: begin
          field_state[l] = 1;
          field_value[l] = seen;
          field_has_alt[l] = 0;
        end
        default: ;
      endcase
    end

    // ready outputs
    case (phase)
      WAIT_OPEN: begin
        if (lookup_ready === 1'b1 || table_ready === 1'b1) begin
          if (lookup_ready !== 1'b1 || table_ready !== 1'b1)
            fail($sformatf("ports open unevenly after rst_n: lookup_ready %b table_ready %b",
                           lookup_ready, table_ready));
          // rst_n is released in the first half of a cycle. the synchronizer ends the internal reset at
          // the second edge after it, a mode can be received at the third and applied at the fourth,
          // so the ports cannot open before the cycle that the fourth edge starts.
          if (wait_count < 4)
            fail($sformatf("ports open in the cycle after edge %0d from the release of rst_n, 4 at the earliest",
                           wait_count));
          if (verbose) $display("cycle %0d: ports open %0d cycles after rst_n rose", n, wait_count);
          open_ports(0);
          predict();
        end else begin
          if (armed && (lookup_ready !== 1'b0 || table_ready !== 1'b0))
            fail($sformatf("ready unknown after rst_n: lookup_ready %b table_ready %b",
                           lookup_ready, table_ready));
          wait_count++;
          if (wait_count == 600) fail("ports still closed 600 cycles after rst_n");
        end
      end
      OPEN: begin
        if (lookup_ready === pred_lookup_ready && table_ready === pred_table_ready) ;
        else if (lookup_ready === 1'b0 && table_ready === 1'b0 && drain_allowed()) begin
          phase = DRAINING;
          drain_start = n;
          drains++;

          // a clear posted ahead of the MODE write crosses in its round or an earlier one
          if (clear_before_drain) begin
            while (clear_cur.size() > 1 && clear_cur_last() > n + 1) void'(clear_cur.pop_back());
            clear_cur_fixed = 1;
            clear_before_drain = 0;
          end
          if (verbose) $display("cycle %0d: drain starts %0t after the last MODE write", n, now - mode_write_time);
          predict();
        end else
          fail($sformatf("lookup_ready %b table_ready %b, expected %b %b (pending %h, replay %h, buffer %0d)",
                         lookup_ready, table_ready, pred_lookup_ready, pred_table_ready,
                         pending, pending & ~cur_served, buffer_full));
      end
      DRAINING: begin
        if (lookup_ready === 1'b1 || table_ready === 1'b1) begin
          longint empty_edge = drain_start;
          if (last_result_edge > empty_edge) empty_edge = last_result_edge;
          if (last_issue_edge > empty_edge) empty_edge = last_issue_edge;
          if (lookup_ready !== 1'b1 || table_ready !== 1'b1)
            fail($sformatf("ports reopen unevenly after a mode change: lookup_ready %b table_ready %b",
                           lookup_ready, table_ready));
          if (active || buffer_full || results.size() != 0 || last_result_edge >= n)
            fail($sformatf("ports reopen at cycle %0d before the unit drained (active %0d, buffer %0d, last result %0d)",
                           n, active, buffer_full, last_result_edge));
          else if (n > empty_edge + 4)
            fail($sformatf("ports reopen at cycle %0d, drained at edge %0d", n, empty_edge));
          if (verbose) $display("cycle %0d: ports reopen, drain seen at %0d, last result %0d, last issue %0d",
                                n, drain_start, last_result_edge, last_issue_edge);
          open_ports(1);
          predict();
        end else if (lookup_ready !== 1'b0 || table_ready !== 1'b0)
          fail($sformatf("ready unknown while draining: lookup_ready %b table_ready %b",
                         lookup_ready, table_ready));
        else if (n - drain_start > 600)
          fail("mode change still draining after 600 cycles");
      end
      default: ;
    endcase
    obs_lookup_ready = (phase == OPEN) && lookup_ready === 1'b1;
    obs_table_ready = (phase == OPEN) && table_ready === 1'b1;
  endfunction

  function void check_latency(longint n);
    handshake_t h;
    longint latency;
    if (handshakes.size() == 0) begin
      if (armed) fail("result_valid with no vector outstanding");
      return;
    end
    h = handshakes.pop_front();
    latency = n - h.accepted;
    if (h.tag >= 0) tag_result[h.tag] = n;
    if (!h.done) begin
      fail($sformatf("vector accepted at edge %0d returned at edge %0d before its last grant", h.accepted, n));
      return;
    end
    if (latency != 3 + h.grants)
      fail($sformatf("vector accepted at edge %0d returned after %0d cycles, expected %0d (%0d grant cycles)",
                     h.accepted, latency, 3 + h.grants, h.grants));
    if (h.expected != 0 && h.grants != h.expected)
      fail($sformatf("vector accepted at edge %0d took %0d grant cycles in the model, the case gives %0d",
                     h.accepted, h.grants, h.expected));
    if (h.grants <= 3 && latency > 6)
      fail($sformatf("vector accepted at edge %0d with %0d grant cycles took %0d cycles, limit 6",
                     h.accepted, h.grants, latency));
  endfunction

  // advance from cycle n to n + 1 with the inputs held in cycle n
  function void advance(bit lookup_valid, logic [15:0] mask, logic [191:0] index,
                        bit table_valid, logic [11:0] addr, logic [63:0] data);
    longint at = cycle + 1;
    int unsigned events[COUNTERS] = '{0, 0, 0, 0};
    bit accept = lookup_valid && obs_lookup_ready;
    bit write_accept = table_valid && obs_table_ready;

    if (phase == RESET) return;

    // grant cycle
    if (active) begin
      for (int l = 0; l < 16; l++) begin
        load_t ld;
        if (!cur_served[l]) continue;
        ld.at = at + 3;
        ld.lane = l;
        ld.capture = !lane_known[l];
        ld.value = lane_value[l];
        ld.has_alt = lane_either[l];
        ld.alt = lane_alt[l];
        loads.push_back(ld);
      end
      lanes_served += $countones(cur_served);
      vector_grants++;
      if ((pending & ~cur_served) != 0) events[1] = 1;
      events[2] = $countones(cur_partner);
      pending &= ~cur_served;
      if (pending == 0) begin
        result_t r;
        r.at = at + 3;
        r.accepted = vector_accepted;
        r.grants = vector_grants;
        results.push_back(r);
        last_result_edge = r.at;
        for (int i = 0; i < handshakes.size(); i++)
          if (!handshakes[i].done) begin
            handshakes[i].done = 1;
            handshakes[i].grants = vector_grants;
            if (handshakes[i].tag >= 0) tag_grants[handshakes[i].tag] = vector_grants;
            break;
          end
        if (vector_grants > banks_per_copy(mode))
          fail($sformatf("vector accepted at edge %0d took %0d grant cycles", vector_accepted, vector_grants));
        if (vector_grants > max_grants) max_grants = vector_grants;
        vectors_done++;
        active = 0;
      end
    end

    // write issue
    if (issue_now) begin
      int a = buffer.addr;
      buffer.issued = at;
      if (buffer.tag >= 0) write_issue[buffer.tag] = at;
      table_value[a] = buffer.data;
      table_known[a] = 1;
      table_either[a] = 0;
      recent_writes.push_back(buffer);
      if (recent_writes.size() > 8) void'(recent_writes.pop_front());
      last_issue_edge = at;
      buffer_full = 0;
      events[3] = 1;
      writes_issued++;
    end

    // acceptance
    if (accept) begin
      handshake_t h;
      if (mode < 0) fail("vector accepted while the applied mode is not known to the bench");
      active = 1;
      pending = mask;
      vector_accepted = at;
      vector_grants = 0;
      for (int l = 0; l < 16; l++) begin
        int a = mode < 0 ? 0 : index[12*l +: 12] % table_words(mode);
        word[l] = a;
        lane_known[l] = table_known[a];
        lane_value[l] = table_value[a];
        lane_either[l] = table_either[a];
        lane_alt[l] = table_alt[a];
      end
      h.accepted = at;
      h.grants = 0;
      h.expected = next_expected;
      h.tag = next_tag;
      h.done = 0;
      next_expected = 0;
      next_tag = -1;
      handshakes.push_back(h);
      events[0] = 1;
    end
    if (write_accept) begin
      if (mode < 0) fail("table word accepted while the applied mode is not known to the bench");
      buffer_full = 1;
      buffer.addr = mode < 0 ? 0 : addr % table_words(mode);
      buffer.data = data;
      buffer.accepted = at;
      buffer.issued = -1;
      buffer.tag = next_write_tag;
      next_write_tag = -1;
    end

    replay_cycles += events[1];
    partner_lanes += events[2];
    push_history(events);
    predict();
  endfunction

  // grant count that a directed case expects of the next accepted vector
  function void expect_grants(int grants);
    next_expected = grants;
  endfunction

  // register side
  function void mode_write(logic [31:0] value, realtime t);
    if (value[2:0] > 4) return;
    mode_reg = value[2:0];
    candidates[mode_reg] = 1;
    mode_write_time = t;
  endfunction

  function void counter_clear_requested();
    clear_prev = clear_cur;
    clear_cur.delete();
    for (longint q = cycle; q <= cycle + clear_bound; q++) clear_cur.push_back(q);
    clear_cur_fixed = 0;
  endfunction

  function void hreset_asserted(realtime t);
    mode_reg = 4;
    candidates[4] = 1;
    mode_write_time = t;
    hreset_cycle = cycle;
  endfunction

  // after hresetn no snapshot from before the reset is returned, so earlier clears no longer apply
  function void hreset_released(realtime t);
    hreset_release_time = t;
    clear_prev.delete();
    clear_cur.delete();
    for (longint q = hreset_cycle; q <= cycle + clear_bound; q++) clear_cur.push_back(q);
    clear_cur_fixed = 0;
  endfunction

  function longint cycle_at(realtime t);
    int lo = 0;
    int hi = cycle_time.size() - 1;
    if (t <= cycle_time[0]) return 0;
    while (lo < hi) begin
      int mid = (lo + hi + 1) / 2;
      if (cycle_time[mid] <= t) lo = mid;
      else hi = mid - 1;
    end
    return lo;
  endfunction

  function longint clear_cur_last();
    return clear_cur.size() == 0 ? -1 : clear_cur[clear_cur.size() - 1];
  endfunction

  // a counter read is valid for some snapshot in the window and some clear cycle
  function bit counter_matches(int k, int unsigned value, longint first, longint last, ref longint matched[$]);
    bit found = 0;
    matched.delete();
    for (longint j = first; j <= last; j++) begin
      if (j < 0 || j >= cum[k].size()) continue;
      foreach (clear_cur[i])
        if (clear_cur[i] <= j && cum[k][j] - cum[k][clear_cur[i]] == value) begin
          found = 1;
          matched.push_back(clear_cur[i]);
        end
      if (clear_cur.size() == 0 || clear_cur_last() > j || !clear_cur_fixed)
        foreach (clear_prev[i])
          if (clear_prev[i] <= j && cum[k][j] - cum[k][clear_prev[i]] == value) found = 1;
    end
    return found;
  endfunction

  function void check_counter(int k, int unsigned value, realtime t);
    string names[COUNTERS] = '{"VECTORS", "REPLAYS", "PARTNER", "WRITES"};
    longint last = cum[k].size() - 1;
    longint first = cycle_at(t - snapshot_hclk * hclk_period * 1ns) - 1;
    longint matched[$];
    if (value == 0 && after_hreset(t)) return;
    if (!counter_matches(k, value, first, last, matched)) begin
      fail($sformatf("%s reads %0d, model %0d (window of cycles %0d to %0d)", names[k], value,
                     cum[k][last] - cum[k][clear_cur.size() ? clear_cur[0] : 0], first, last));
      return;
    end

    // narrow the clear cycle once the whole window lies past it
    if (first >= clear_cur_last() && matched.size() != 0 && clear_cur.size() > 1) begin
      longint kept[$];
      foreach (clear_cur[i])
        foreach (matched[j])
          if (clear_cur[i] == matched[j]) begin
            kept.push_back(clear_cur[i]);
            break;
          end
      clear_cur = kept;
      clear_cur_fixed = 1;
    end
  endfunction

  // until the first snapshot after hresetn, STATUS and the counters hold their reset values
  function bit after_hreset(realtime t);
    return t - hreset_release_time < snapshot_hclk * hclk_period * 1ns;
  endfunction

  function void check_status(logic [31:0] value, realtime t);
    longint first = cycle_at(t - snapshot_hclk * hclk_period * 1ns);
    bit [5:0] allowed = '0;
    if (value == 32'h1 && after_hreset(t)) return;
    for (longint s = first; s < cycle_modes.size(); s++) allowed |= cycle_modes[s];
    if ((value & ~32'h0000_0073) != 0) fail($sformatf("STATUS reads %h, unused bits set", value));
    if (value[1] !== 1'b0) fail("STATUS.WRITE_FORCED reads 1 in A0");
    if (!allowed[5] && (value[6:4] > 4 || !allowed[value[6:4]]))
      fail($sformatf("STATUS.APPLIED_MODE reads %0d, modes in use %b", value[6:4], allowed[4:0]));
    if (value[0] === 1'b0) mode_busy_clear(t);
  endfunction

  // MODE_BUSY may clear only once the clock side runs the written mode with its ports open
  function void mode_busy_clear(realtime t);
    bit consistent = (phase == OPEN) && (mode == mode_reg || (mode < 0 && candidates[mode_reg]));
    if (t - mode_write_time < 4 * hclk_period * 1ns) begin
      fail($sformatf("MODE_BUSY reads 0 %0t after a MODE write", t - mode_write_time));
      return;
    end
    if (!consistent) begin
      if (phase != OPEN && t - reset_time < 4.5 * hclk_period * 1ns) return;
      fail($sformatf("MODE_BUSY reads 0 while the clock side is %s with mode %0d, MODE %0d",
                     phase.name(), mode, mode_reg));
      return;
    end
    mode = mode_reg;
    last_mode = mode;
    candidates = 6'b1 << mode_reg;
  endfunction

  function bit quiet();
    return !active && !buffer_full && results.size() == 0 && loads.size() == 0;
  endfunction

  function bit settled();
    return phase == OPEN && mode >= 0 && candidates == (6'b1 << mode);
  endfunction

endclass
