module plu_tb;

  localparam logic [7:0] MODE_ADDR    = 8'h00;
  localparam logic [7:0] CONTROL_ADDR = 8'h04;
  localparam logic [7:0] STATUS_ADDR  = 8'h08;
  localparam logic [7:0] VECTORS_ADDR = 8'h10;

  typedef struct {
    logic [15:0]  mask;
    logic [191:0] index;
    int           grants;
    longint       offer_at;
    int           tag;
  } vector_t;

  typedef struct {
    logic [11:0] addr;
    logic [63:0] data;
    longint      offer_at;
    int          tag;
  } word_t;

  typedef struct {
    int          id;
    bit          sel;
    logic [1:0]  trans;
    bit          write;
    logic [2:0]  size;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } transfer_t;

  // ports
  logic           clk;
  logic           rst_n;
  logic           lookup_valid;
  logic           lookup_ready;
  logic [15:0]    lookup_mask;
  logic [191:0]   lookup_index;
  logic           result_valid;
  logic [1023:0]  result_data;
  logic           table_valid;
  logic           table_ready;
  logic [11:0]    table_addr;
  logic [63:0]    table_data;
  logic           hclk;
  logic           hresetn;
  logic           hsel;
  logic [7:0]     haddr;
  logic [1:0]     htrans;
  logic           hwrite;
  logic [2:0]     hsize;
  logic [31:0]    hwdata;
  logic           hready;
  logic [31:0]    hrdata;
  logic           hreadyout;
  logic           hresp;
  logic           scan_en;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;

  plu dut (.*);

  plu_model model;

  // run settings
  string   test_name;
  int      seed;
  realtime clk_period;
  realtime clk_low;
  realtime hclk_period;
  realtime watchdog;

  // outputs as judged in the middle of the cycle
  logic [1026:0] clk_outputs;
  logic          clk_outputs_rst_n;
  logic [33:0]   hclk_outputs;

  // clock-side stimulus
  longint       cycle;
  longint       trace_from;
  vector_t      vector_queue[$];
  word_t        write_queue[$];
  int           lookup_rate;
  int           lookup_style;
  int           empty_rate;
  int           write_rate;
  bit           workload;
  bit           closed_offers;
  bit           drain_offers;
  bit           churn;
  longint       vector_accepted_at[int];
  longint       word_accepted_at[int];
  bit           held_valid;
  bit           write_hot;
  int           hot_words[4];
  longint       words_accepted;
  vector_t      held_vector;
  longint       accepted_count;
  longint       first_accept;
  longint       last_accept;

  // bus side
  longint       hcycle;
  transfer_t    bus_queue[$];
  int           bus_next_id;
  logic [31:0]  bus_rdata[int];
  bit           bus_error[int];
  bit           bus_done[int];
  transfer_t    address_phase;
  bit           address_valid;
  transfer_t    data_phase;
  bit           data_valid;
  bit           error_second;
  bit           other_ready;
  bit           hreset_request;
  bit           hreset_at_edge;
  bit           address_taken;
  longint       bus_reads;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.943;
    clk_low = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_low * 1ns) clk = 1'b1;
      #((clk_period - clk_low) * 1ns) clk = 1'b0;
    end
  end

  // the seed also sets the phase of hclk against clk
  initial begin
    int phase_seed;
    hclk = 1'b0;
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period)) hclk_period = 2.5;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    #((phase_seed * 7919 % 2500) * 1ps);
    forever #(hclk_period * 0.5ns) hclk = ~hclk;
  end

  // clock-side checks and drive, in the middle of every cycle
  always @(negedge clk) begin
    cycle++;
    clk_outputs = {result_valid, lookup_ready, table_ready, result_data};
    clk_outputs_rst_n = rst_n;
    model.observe(cycle, $realtime, rst_n, lookup_ready, table_ready, result_valid, result_data);
    plan_writes();
    drive_lookup();
    drive_table();
    if (trace_from != 0 && cycle >= trace_from && cycle <= trace_from + 20)
      $display("trace %0d: lr %b tr %b rv %b | lv %b mask %h tv %b | model %s pending %h buffer %0d served %h",
               cycle, lookup_ready, table_ready, result_valid, lookup_valid, lookup_mask, table_valid,
               model.phase.name(), model.pending, model.buffer_full, model.cur_served);
    model.advance(lookup_valid, lookup_mask, lookup_index, table_valid, table_addr, table_data);
  end

  // outputs change only just after a rising edge, so the values judged in the middle of the cycle
  // must still stand just before the next one. rst_n is asserted asynchronously and skips the check.
  always @(negedge clk) begin
    #((clk_low * 1000.0 - 2.0) * 1ps);
    if (model.armed && rst_n === clk_outputs_rst_n) begin
      if ({result_valid, lookup_ready, table_ready} !== clk_outputs[1026:1024])
        model.fail($sformatf("result_valid, lookup_ready, table_ready went from %b to %b before the rising edge",
                             clk_outputs[1026:1024], {result_valid, lookup_ready, table_ready}));
      for (int l = 0; l < 16; l++)
        if (result_data[64*l +: 64] !== clk_outputs[64*l +: 64])
          model.fail($sformatf("lane %0d result_data went from %h to %h before the rising edge", l,
                               clk_outputs[64*l +: 64], result_data[64*l +: 64]));
    end
  end

  always @(negedge hclk) begin
    #((hclk_period * 500.0 - 2.0) * 1ps);
    if (hcycle > 1 && {hreadyout, hresp, hrdata} !== hclk_outputs)
      model.fail($sformatf("hreadyout, hresp, hrdata went from %b %b %h to %b %b %h before the rising edge of hclk",
                           hclk_outputs[33], hclk_outputs[32], hclk_outputs[31:0], hreadyout, hresp, hrdata));
  end

  function automatic bit may_offer();
    if (rst_n !== 1'b1) return 0;
    if (model.phase == plu_model::OPEN && model.mode >= 0) return 1;
    if (model.phase == plu_model::DRAINING) return drain_offers;
    return closed_offers;
  endfunction

  function automatic int table_size();
    return model.mode < 0 ? 4096 : model.table_words(model.mode);
  endfunction

  // an index for word a, with random bits above the table size
  function automatic logic [11:0] alias_of(int a);
    int size = table_size();
    return 12'(a % size + size * $urandom_range(4096 / size - 1));
  endfunction

  function automatic int random_word(int style);
    int size = table_size();
    if (style == 4) return hot_words[$urandom_range(3)];
    return $urandom_range(size - 1);
  endfunction

  function automatic vector_t random_vector(int style);
    vector_t v;
    int size = table_size();
    int b = size / 256;
    int words[4];
    int position = $urandom_range(15);
    int positions[2] = '{$urandom_range(b - 1), $urandom_range(b - 1)};
    int rows[4] = '{$urandom_range(255), $urandom_range(255), $urandom_range(255), $urandom_range(255)};
    foreach (words[i]) words[i] = $urandom_range(size - 1);
    v.grants = 0;
    v.offer_at = 0;
    v.tag = -1;
    v.mask = ($urandom_range(99) < 70) ? 16'hffff : 16'($urandom());

    // a copy left out frees its banks for the partner pass of the other
    if (style == 5)
      for (int c = 0; c < 16; c += b) begin
        int fill = $urandom_range(2);
        for (int l = c; l < c + b; l++) v.mask[l] = fill == 2 || (fill == 1 && $urandom_range(1));
      end
    if ($urandom_range(99) < empty_rate) v.mask = '0;
    for (int l = 0; l < 16; l++) begin
      int a;
      case (style)
        1: a = words[$urandom_range(3)];
        2: a = position % b + b * $urandom_range(255);
        3: a = (l < 8) ? words[l % 2] : $urandom_range(size - 1);
        4: a = hot_words[$urandom_range(3)];
        5: a = positions[$urandom_range(3) / 3] + b * rows[$urandom_range(3)];
        default: a = $urandom_range(size - 1);
      endcase
      v.index[12*l +: 12] = alias_of(a);
    end
    return v;
  endfunction

  function automatic void plan_writes();
    word_t w;
    if (!may_offer() || write_queue.size() != 0) return;
    if (workload) begin
      if (cycle % 32 != 0) return;
    end else if (write_rate == 0 || $urandom_range(99) >= write_rate) return;
    w.addr = alias_of(random_word(write_hot ? 4 : 0));
    w.data = {$urandom(), $urandom()};
    w.offer_at = 0;
    w.tag = -1;
    write_queue.push_back(w);
  endfunction

  function automatic void drive_lookup();
    bit offer = 0;
    if (may_offer()) begin
      if (vector_queue.size() != 0) begin
        if (vector_queue[0].grants < 0) void'(vector_queue.pop_front());
        else if (vector_queue[0].offer_at <= cycle + 1) begin
          lookup_mask = vector_queue[0].mask;
          lookup_index = vector_queue[0].index;
          offer = 1;
        end
      end else if (workload) begin
        if (write_queue.size() == 0) begin
          lookup_mask = 16'hffff;
          for (int l = 0; l < 16; l++) lookup_index[12*l +: 12] = 12'($urandom());
          offer = 1;
        end
      end else if (lookup_rate != 0) begin
        // an offer that was not taken is sometimes changed or withdrawn
        if (held_valid && $urandom_range(3) != 0) offer = 1;
        else if ($urandom_range(99) < lookup_rate) begin
          held_vector = random_vector(lookup_style < 0 ? $urandom_range(5) : lookup_style);
          held_valid = 1;
          offer = 1;
        end else held_valid = 0;
        if (offer) begin
          lookup_mask = held_vector.mask;
          lookup_index = held_vector.index;
        end
      end
    end
    // while a vector replays, an offer is not taken and may change in every cycle
    if (!offer || (churn && !model.obs_lookup_ready)) begin
      lookup_mask = 16'($urandom());
      for (int l = 0; l < 16; l++) lookup_index[12*l +: 12] = 12'($urandom());
    end
    lookup_valid = offer;

    if (offer && model.obs_lookup_ready) begin
      accepted_count++;
      if (first_accept < 0) first_accept = cycle + 1;
      last_accept = cycle + 1;
      if (vector_queue.size() != 0) begin
        vector_t v = vector_queue.pop_front();
        model.expect_grants(v.grants);
        model.next_tag = v.tag;
        if (v.tag >= 0) vector_accepted_at[v.tag] = cycle + 1;
      end else held_valid = 0;
    end
  endfunction

  function automatic void drive_table();
    bit offer = may_offer() && write_queue.size() != 0 && write_queue[0].offer_at <= cycle + 1;
    if (offer) begin
      table_addr = write_queue[0].addr;
      table_data = write_queue[0].data;
    end else begin
      table_addr = 12'($urandom());
      table_data = {$urandom(), $urandom()};
    end
    table_valid = offer;
    if (offer && model.obs_table_ready) begin
      word_t w = write_queue.pop_front();
      words_accepted++;
      model.next_write_tag = w.tag;
      if (w.tag >= 0) word_accepted_at[w.tag] = cycle + 1;
    end
  endfunction

  // bus side: the data phase of this cycle is checked, then the next address phase is driven
  always @(posedge hclk) hreset_at_edge <= !hresetn;

  always @(negedge hclk) begin
    logic        expect_ready;
    logic        expect_resp;
    bit          read_phase;
    hcycle++;
    hclk_outputs = {hreadyout, hresp, hrdata};
    expect_ready = 1'b1;
    expect_resp = 1'b0;
    read_phase = 0;

    // address phase that ended at the last edge
    if (address_valid && address_taken) begin
      if (address_phase.sel && address_phase.trans[1] && !hreset_at_edge) begin
        data_phase = address_phase;
        data_valid = 1;
      end else finish_transfer(address_phase.id, '0, 0);
      address_valid = 0;
    end
    if (hreset_at_edge) begin
      if (data_valid) finish_transfer(data_phase.id, '0, 0);
      data_valid = 0;
      error_second = 0;
    end

    // data phase
    hwdata = $urandom();
    if (data_valid) begin
      if (is_error(data_phase)) begin
        expect_resp = 1'b1;
        if (!error_second) begin
          expect_ready = 1'b0;
          error_second = 1;
        end else begin
          error_second = 0;
          finish_transfer(data_phase.id, '0, 1);
          data_valid = 0;
        end
      end else if (!data_phase.write) begin
        read_phase = 1;
        check_read(data_phase.addr, hrdata);
        finish_transfer(data_phase.id, hrdata, 0);
        data_valid = 0;
      end else begin
        hwdata = data_phase.wdata;
        apply_write(data_phase.addr, data_phase.wdata);
        finish_transfer(data_phase.id, '0, 0);
        data_valid = 0;
      end
    end

    if (hcycle > 1) begin
      if (hreadyout !== expect_ready || hresp !== expect_resp)
        model.fail($sformatf("bus cycle %0d: hreadyout %b hresp %b, expected %b %b", hcycle,
                             hreadyout, hresp, expect_ready, expect_resp));
      if (!read_phase && hrdata !== '0)
        model.fail($sformatf("bus cycle %0d: hrdata %h outside a read data phase", hcycle, hrdata));
    end

    // reset requests act at the next edge
    if (hreset_request && hresetn !== 1'b0) begin
      hresetn = 1'b0;
      model.hreset_asserted($realtime);
    end else if (!hreset_request && hresetn !== 1'b1) begin
      hresetn = 1'b1;
      model.hreset_released($realtime);
    end

    // next address phase, held while hready is low
    hready = expect_ready & other_ready;
    if (!address_valid && bus_queue.size() != 0) begin
      address_phase = bus_queue.pop_front();
      address_valid = 1;
    end
    if (address_valid) begin
      hsel = address_phase.sel;
      htrans = address_phase.trans;
      hwrite = address_phase.write;
      hsize = address_phase.size;
      haddr = address_phase.addr;
    end else begin
      hsel = 1'($urandom());
      htrans = 2'b00;
      hwrite = 1'($urandom());
      hsize = 3'($urandom());
      haddr = 8'($urandom());
    end
    address_taken = hready;
  end

  function automatic bit is_error(transfer_t t);
    if (t.size != 3'd2 || t.addr[1:0] != 2'b00) return 1;
    return !(t.addr inside {8'h00, 8'h04, 8'h08, 8'h10, 8'h14, 8'h18, 8'h1c});
  endfunction

  function automatic void finish_transfer(int id, logic [31:0] data, bit error);
    bus_rdata[id] = data;
    bus_error[id] = error;
    bus_done[id] = 1;
  endfunction

  function automatic void check_read(logic [7:0] addr, logic [31:0] value);
    bus_reads++;
    if ($isunknown(value)) begin
      model.fail($sformatf("read of %h returns %h", addr, value));
      return;
    end
    case (addr)
      MODE_ADDR:
        if (value !== {29'b0, 3'(model.mode_reg)})
          model.fail($sformatf("MODE reads %h, expected %0d", value, model.mode_reg));
      CONTROL_ADDR:
        if (value !== '0) model.fail($sformatf("CONTROL reads %h", value));
      STATUS_ADDR: begin
        if (model.verbose) $display("%0t: STATUS %h, clock side %s", $realtime, value, model.phase.name());
        model.check_status(value, $realtime);
      end
      default:
        model.check_counter((addr - VECTORS_ADDR) / 4, value, $realtime);
    endcase
  endfunction

  function automatic void apply_write(logic [7:0] addr, logic [31:0] value);
    case (addr)
      MODE_ADDR: model.mode_write(value, $realtime);
      CONTROL_ADDR: if (value[0]) model.counter_clear_requested();
      default: ;
    endcase
  endfunction

  // bus tasks
  function automatic int bus_post(bit write, logic [7:0] addr, logic [31:0] data = '0,
                                  logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit sel = 1);
    transfer_t t;
    t.id = bus_next_id++;
    t.sel = sel;
    t.trans = trans;
    t.write = write;
    t.size = size;
    t.addr = addr;
    t.wdata = data;
    bus_done[t.id] = 0;
    bus_queue.push_back(t);
    return t.id;
  endfunction

  task automatic bus_wait(int id, output logic [31:0] data, output bit error);
    int waited = 0;
    while (!bus_done[id]) begin
      @(posedge hclk);
      waited++;
      if (waited > 2000) begin
        model.fail($sformatf("bus transfer %0d never completed", id));
        break;
      end
    end
    data = bus_rdata[id];
    error = bus_error[id];
  endtask

  task automatic bus_write(logic [7:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit error;
    bus_wait(bus_post(1, addr, data), unused, error);
    if (error != expect_error) model.fail($sformatf("write to %h: error %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic bus_read(logic [7:0] addr, output logic [31:0] data);
    bit error;
    bus_wait(bus_post(0, addr), data, error);
    if (error) model.fail($sformatf("read of %h got an ERROR response", addr));
  endtask

  task automatic wait_mode_busy_clear();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      bus_read(STATUS_ADDR, status);
      if (status[0] === 1'b0 && model.settled()) return;
      repeat (4) @(posedge hclk);
    end
    model.fail("MODE_BUSY still set after 100 polls");
  endtask

  task automatic set_mode(int m);
    bus_write(MODE_ADDR, m);
    wait_mode_busy_clear();
  endtask

  // clock-side helpers
  task automatic clk_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int waited = 0;
    while (vector_queue.size() != 0 || write_queue.size() != 0 || !model.quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        model.fail("traffic never drained");
        return;
      end
    end
    clk_cycles(2);
  endtask

  task automatic stop_traffic();
    halt_traffic(0);
    workload = 0;
    wait_quiet();
  endtask

  task automatic load_table();
    int size = table_size();
    for (int a = 0; a < size; a++) push_word(a, {$urandom(), $urandom()});
    wait_quiet();
  endtask


  // snapshots lag by up to 32 bus cycles, so counters are read once that has passed
  task automatic check_counters();
    logic [31:0] value;
    stop_traffic();
    repeat (40) @(posedge hclk);
    for (int k = 0; k < 4; k++) bus_read(VECTORS_ADDR + 8'(4 * k), value);
  endtask

  task automatic expect_counters_zero();
    logic [31:0] value;
    repeat (40) @(posedge hclk);
    for (int k = 0; k < 4; k++) begin
      bus_read(VECTORS_ADDR + 8'(4 * k), value);
      if (value !== '0) model.fail($sformatf("counter at %h reads %h after reset", VECTORS_ADDR + 4 * k, value));
    end
  endtask

  task automatic expect_status_mode(int m);
    logic [31:0] status;
    logic [31:0] value;
    repeat (40) @(posedge hclk);
    bus_read(STATUS_ADDR, status);
    if (status[6:4] !== 3'(m) || status[0] !== 1'b0)
      model.fail($sformatf("STATUS reads %h, expected APPLIED_MODE %0d and MODE_BUSY 0", status, m));
    bus_read(MODE_ADDR, value);
  endtask

  task automatic assert_rst_n();
    @(posedge clk);
    #($urandom_range(50, 400) * 1ps);
    rst_n = 1'b0;
  endtask

  task automatic release_rst_n();
    @(posedge clk);
    #($urandom_range(50, 400) * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic startup();
    rst_n = 1'b0;
    hreset_request = 1;
    clk_cycles(4);
    model.armed = 1;
    clk_cycles(16);
    hreset_request = 0;
    @(posedge hclk);
    release_rst_n();
    wait_mode_busy_clear();
    expect_counters_zero();
  endtask

  // directed vectors
  function automatic void push_vector(logic [15:0] mask, int words[16], int grants = 0);
    vector_t v;
    v.mask = mask;
    v.grants = grants;
    v.offer_at = 0;
    v.tag = -1;
    for (int l = 0; l < 16; l++) v.index[12*l +: 12] = alias_of(words[l]);
    vector_queue.push_back(v);
  endfunction

  function automatic void push_gap(int cycles);
    vector_t v;
    v.mask = '0;
    v.index = '0;
    v.grants = -1;
    v.offer_at = 0;
    v.tag = -1;
    repeat (cycles) vector_queue.push_back(v);
  endfunction

  function automatic void push_word(int a, logic [63:0] data);
    word_t w;
    w.addr = alias_of(a);
    w.data = data;
    w.offer_at = 0;
    w.tag = -1;
    write_queue.push_back(w);
  endfunction

  task automatic wait_drain(int seen);
    int waited = 0;
    while (model.drains == seen) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        model.fail("no drain seen after a MODE change");
        return;
      end
    end
  endtask

  task automatic wait_open();
    int waited = 0;
    while (model.phase != plu_model::OPEN) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        model.fail("ports never opened");
        return;
      end
    end
  endtask

  task automatic traffic(int cycles, int rate, int style, int writes, int empty = 3);
    start_traffic(rate, style, writes, empty);
    clk_cycles(cycles);
    halt_traffic(0);
  endtask

  function automatic void start_traffic(int rate, int style, int writes, int empty = 3);
    lookup_rate = rate;
    lookup_style = style;
    write_rate = writes;
    empty_rate = empty;
  endfunction

  function automatic void halt_traffic(bit drop_words = 1);
    lookup_rate = 0;
    write_rate = 0;
    held_valid = 0;
    if (drop_words) write_queue.delete();
  endfunction

  // MODE written while lookups and writes run, which stop once the unit drains
  task automatic change_mode_under_traffic(int m, int style);
    int drains;
    start_traffic(100, style, 20, 0);
    drains = model.drains;
    bus_write(MODE_ADDR, m);
    if (model.mode != m % 8) wait_drain(drains);
    halt_traffic();
    wait_mode_busy_clear();
  endtask

  task automatic test_workload();
    longint lanes;
    longint cycles;
    realtime start;
    real figure;
    startup();
    load_table();
    workload = 1;
    clk_cycles(64);
    lanes = model.lanes_served;
    cycles = cycle;
    start = $realtime;
    clk_cycles(3200);
    lanes = model.lanes_served - lanes;
    cycles = cycle - cycles;
    figure = real'(lanes) / real'(cycles);
    $display("FIGURE lookups_per_cycle %.3f", figure);
    $display("FIGURE workload_from_ns %.1f", start / 1ns);
    $display("FIGURE workload_to_ns %.1f", $realtime / 1ns);
    if (figure < 15.0) model.fail($sformatf("workload serves %.3f lanes per cycle, below 15.0", figure));
    workload = 0;
    check_counters();
  endtask

  task automatic test_modes();
    int order[5] = '{3, 2, 1, 0, 4};
    startup();
    churn = 1;
    foreach (order[i]) begin
      set_mode(order[i]);
      expect_status_mode(order[i]);
      load_table();
      sweep_lane_sets();
      traffic(400, 80, -1, 5, 5);
      check_counters();
    end
  endtask

  // every set of three or four lanes at one bank position, each lane on a word of its own
  task automatic sweep_lane_sets();
    int b = table_size() / 256;
    int words[16];
    for (int mask = 0; mask < 65536; mask++) begin
      int position;
      if (!($countones(mask) inside {3, 4})) continue;
      position = $urandom_range(b - 1);
      for (int l = 0; l < 16; l++) words[l] = position + b * (l + 16 * $urandom_range(15));
      push_vector(16'(mask), words);
    end
    wait_quiet();
  endtask

  task automatic test_conflicts();
    int words[16];
    int lanes[4] = '{0, 5, 9, 12};
    startup();
    churn = 1;

    // 1-copy mode
    set_mode(0);
    load_table();
    foreach (words[l]) words[l] = 5 + 16 * l;
    push_vector(16'hffff, words, 16);
    wait_quiet();
    foreach (words[l]) words[l] = 0;
    words[0] = 3;
    words[5] = 19;
    words[9] = 35;
    words[12] = 51;
    push_vector(16'h1221, words, 4);
    wait_quiet();

    // a conflict-free vector straight behind the conflicting one
    for (int i = 0; i < 16; i++) begin
      int position = $urandom_range(15);
      foreach (words[l]) words[l] = $urandom_range(255);
      foreach (lanes[j]) words[lanes[j]] = position + 16 * (j + 4 * (i % 4));
      push_vector(16'h1221, words, 4);
      foreach (words[l]) words[l] = l + 16 * $urandom_range(15);
      push_vector(i % 2 ? 16'hffff : 16'($urandom()), words, 1);
    end
    wait_quiet();
    traffic(300, 100, 2, 0);
    traffic(200, 100, 5, 0);
    traffic(300, 90, -1, 10);
    check_counters();

    // 8-copy mode
    set_mode(3);
    load_table();
    foreach (words[l]) words[l] = 0;
    words[1] = 12;
    words[2] = 12;
    push_vector(16'h0007, words, 1);
    wait_quiet();

    // the partner copy serves lane 1, so one vector is accepted in every cycle
    accepted_count = 0;
    first_accept = -1;
    foreach (words[l]) words[l] = $urandom_range(2047);
    words[0] = 0;
    words[1] = 2;
    repeat (200) push_vector(16'h0003, words, 1);
    wait_quiet();
    if (accepted_count != 200 || last_accept - first_accept != 199)
      model.fail($sformatf("8-copy partner case: %0d vectors accepted over %0d cycles",
                           accepted_count, last_accept - first_accept + 1));
    traffic(300, 100, -1, 5);
    check_counters();

    traffic(300, 100, 5, 0);

    // three words on one home bank of a copy, with the partner bank free, then busy with the second word
    for (int m = 2; m >= 1; m--) begin
      int b = 16 >> m;
      int rows[8] = '{10, 20, 30, 20, 30, 40, 10, 40};
      int position = $urandom_range(b - 1);
      set_mode(m);
      load_table();
      for (int l = 0; l < 16; l++) words[l] = position + b * rows[l % b];
      push_vector(m == 2 ? 16'h0f0f : 16'h00ff, words, 2);
      words[b] = position + b * 20;
      push_vector(m == 2 ? 16'h001f : 16'h01ff, words, 2);

      // a word of its own for every lane of a bank, with every other copy left out in half the vectors
      for (int i = 0; i < 40; i++) begin
        for (int l = 0; l < 16; l++) words[l] = position + b * (l + 16 * $urandom_range(15));
        push_vector(16'($urandom()) & (i % 2 ? 16'hffff : m == 2 ? 16'h0f0f : 16'h00ff), words);
      end
      wait_quiet();
      traffic(200, 100, 2, 0);
      traffic(300, 100, 5, 0);
      traffic(300, 90, -1, 10);
      check_counters();
    end
  endtask

  task automatic test_writes();
    logic [31:0] value;
    int words[16];
    int a;
    longint start;
    startup();
    load_table();

    // lookups on one word around a write to it
    for (int i = 0; i < 8; i++) begin
      a = $urandom_range(4095);
      foreach (words[l]) words[l] = (l % 4 == 0) ? a : $urandom_range(4095);
      repeat (3) push_vector(16'hffff, words);
      push_word(a, {$urandom(), $urandom()});
      push_gap(i % 3);
      repeat (4) push_vector(16'hffff, words);
      wait_quiet();
    end

    // writes and lookups on a few hot words
    foreach (hot_words[i]) hot_words[i] = $urandom_range(4095);
    write_hot = 1;
    traffic(600, 70, 4, 40);
    write_hot = 0;

    // a write arriving during a vector's replays
    set_mode(0);
    load_table();
    foreach (words[l]) words[l] = 7 + 16 * l;
    accepted_count = 0;
    push_vector(16'hffff, words, 16);
    while (accepted_count == 0) @(posedge clk);
    clk_cycles(2);
    push_word(words[15], {$urandom(), $urandom()});
    push_word(words[14], {$urandom(), $urandom()});
    clk_cycles(30);
    push_vector(16'hffff, words, 16);
    wait_quiet();

    // sustained lookups starve a write in A0
    set_mode(4);
    load_table();
    foreach (hot_words[i]) hot_words[i] = $urandom_range(4095);
    lookup_rate = 100;
    lookup_style = 4;
    empty_rate = 0;
    clk_cycles(10);
    push_word(hot_words[0], {$urandom(), $urandom()});
    push_word(hot_words[1], {$urandom(), $urandom()});
    start = model.writes_issued;
    clk_cycles(100);
    bus_read(VECTORS_ADDR + 8'hc, value);
    clk_cycles(200);
    if (model.writes_issued != start) model.fail("a write issued under sustained lookups");
    lookup_rate = 0;
    held_valid = 0;
    wait_quiet();
    traffic(100, 100, 4, 0);

    // vectors with an empty mask hold no write back
    empty_rate = 100;
    lookup_rate = 100;
    lookup_style = 0;
    repeat (32) push_word($urandom_range(4095), {$urandom(), $urandom()});
    start = cycle;
    while (write_queue.size() != 0) @(posedge clk);
    if (cycle - start > 34) model.fail($sformatf("32 writes beside empty vectors took %0d cycles", cycle - start));
    lookup_rate = 0;
    empty_rate = 0;
    held_valid = 0;
    wait_quiet();

    // back-to-back writes on an idle port
    start = words_accepted;
    repeat (64) push_word($urandom_range(4095), {$urandom(), $urandom()});
    clk_cycles(66);
    if (words_accepted - start != 64)
      model.fail($sformatf("idle port took %0d of 64 words in 66 cycles", words_accepted - start));
    wait_quiet();
    traffic(300, 80, -1, 20);
    check_counters();
  endtask

  task automatic test_mode_change();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    int first;
    int second;
    int words[16];
    int targets[3] = '{2, 1, 3};
    startup();
    load_table();

    // lookups and a write in flight complete in the old mode
    change_mode_under_traffic(0, -1);
    expect_status_mode(0);
    load_table();
    traffic(300, 90, -1, 10);
    change_mode_under_traffic(3, 2);
    expect_status_mode(3);
    load_table();
    traffic(300, 90, -1, 10);
    check_counters();

    // a clear posted just ahead of a MODE write acts by the first cycle of the drain, so the replays
    // that finish the vector in flight are counted. no table word is offered, so table_ready shows
    // that first cycle.
    foreach (targets[i]) begin
      int drains;
      set_mode(0);
      load_table();
      start_traffic(100, 2, 0, 0);
      clk_cycles(60);
      drains = model.drains;
      model.clear_before_drain = 1;
      first = bus_post(1, CONTROL_ADDR, 1);
      second = bus_post(1, MODE_ADDR, targets[i]);
      bus_wait(first, unused, error);
      bus_wait(second, unused, error);
      wait_drain(drains);
      halt_traffic();
      wait_mode_busy_clear();
      check_counters();
    end
    load_table();

    // two MODE writes in consecutive bus cycles: the second is applied
    first = bus_post(1, MODE_ADDR, 1);
    second = bus_post(1, MODE_ADDR, 3);
    bus_wait(first, unused, error);
    bus_wait(second, unused, error);
    wait_mode_busy_clear();
    expect_status_mode(3);
    load_table();
    foreach (words[l]) words[l] = $urandom_range(2047);
    words[0] = 0;
    words[1] = 2;
    repeat (20) push_vector(16'h0003, words, 1);
    wait_quiet();
    traffic(200, 90, -1, 10);

    // reserved values change neither MODE nor MODE_BUSY
    lookup_rate = 80;
    lookup_style = -1;
    write_rate = 5;
    bus_write(MODE_ADDR, 5);
    bus_write(MODE_ADDR, 6);
    bus_write(MODE_ADDR, 32'hffff_ffff);
    bus_read(STATUS_ADDR, value);
    if (value[0] !== 1'b0) model.fail("MODE_BUSY set by a reserved MODE value");
    bus_read(MODE_ADDR, value);
    clk_cycles(200);

    // the same value again sets MODE_BUSY without a drain
    bus_write(MODE_ADDR, 3);
    bus_read(STATUS_ADDR, value);
    if (value[0] !== 1'b1) model.fail("MODE_BUSY not set by a MODE write");
    wait_mode_busy_clear();
    halt_traffic(0);
    check_counters();

    // bits above the field are ignored
    change_mode_under_traffic(32'h0000_0a02, 1);
    expect_status_mode(2);
    load_table();
    traffic(300, 90, -1, 10);

    // written and written back within a round
    first = bus_post(1, MODE_ADDR, 0);
    second = bus_post(1, MODE_ADDR, 2);
    bus_wait(first, unused, error);
    bus_wait(second, unused, error);
    wait_mode_busy_clear();
    expect_status_mode(2);
    load_table();
    traffic(300, 90, -1, 10);
    check_counters();
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    int ids[$];
    logic [7:0] bad[9] = '{8'h01, 8'h02, 8'h03, 8'h11, 8'h0c, 8'h20, 8'h24, 8'h80, 8'hfc};
    startup();
    set_mode(1);
    load_table();
    traffic(400, 90, -1, 10, 10);
    check_counters();

    // wrong size, unaligned and unmapped transfers
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      bus_wait(bus_post(1, MODE_ADDR, 3, 3'(size)), unused, error);
      if (!error) model.fail($sformatf("write with hsize %0d not answered with ERROR", size));
      bus_wait(bus_post(0, STATUS_ADDR, 0, 3'(size)), unused, error);
      if (!error) model.fail($sformatf("read with hsize %0d not answered with ERROR", size));
    end
    foreach (bad[i]) begin
      bus_wait(bus_post(1, bad[i], 32'hffff_ffff), unused, error);
      if (!error) model.fail($sformatf("write to %h not answered with ERROR", bad[i]));
      bus_wait(bus_post(0, bad[i]), unused, error);
      if (!error) model.fail($sformatf("read of %h not answered with ERROR", bad[i]));
    end
    bus_write(8'h05, 1, 1);
    bus_read(MODE_ADDR, value);

    // an error followed at once by served transfers
    ids.delete();
    ids.push_back(bus_post(1, 8'h0c, 1));
    ids.push_back(bus_post(0, MODE_ADDR));
    ids.push_back(bus_post(1, 8'h03, 2, 3'd2, 2'b11));
    ids.push_back(bus_post(0, VECTORS_ADDR, 0, 3'd2, 2'b11));
    foreach (ids[i]) bus_wait(ids[i], value, error);

    // idle, busy, unselected and stalled address phases do nothing
    ids.delete();
    ids.push_back(bus_post(1, MODE_ADDR, 0, 3'd2, 2'b00));
    ids.push_back(bus_post(1, MODE_ADDR, 0, 3'd2, 2'b01));
    ids.push_back(bus_post(1, MODE_ADDR, 0, 3'd2, 2'b10, 0));
    ids.push_back(bus_post(0, MODE_ADDR, 0, 3'd2, 2'b11, 0));
    ids.push_back(bus_post(1, CONTROL_ADDR, 1, 3'd2, 2'b00));
    foreach (ids[i]) bus_wait(ids[i], value, error);
    @(posedge hclk);
    other_ready = 0;
    ids.delete();
    ids.push_back(bus_post(0, MODE_ADDR));
    repeat (3) @(posedge hclk);
    other_ready = 1;
    bus_wait(ids[0], value, error);
    bus_read(MODE_ADDR, value);
    check_counters();

    // registers that ignore writes
    for (int a = 8; a < 32; a += 4) begin
      if (a == 8'h0c) continue;
      bus_write(8'(a), 32'hffff_ffff);
    end
    bus_write(CONTROL_ADDR, 32'hffff_fffe);
    bus_read(CONTROL_ADDR, value);
    check_counters();

    // back-to-back write and read see the new value
    ids.delete();
    ids.push_back(bus_post(1, MODE_ADDR, 2));
    ids.push_back(bus_post(0, MODE_ADDR));
    ids.push_back(bus_post(0, STATUS_ADDR));
    foreach (ids[i]) bus_wait(ids[i], value, error);
    if (value[0] !== 1'b1) model.fail("MODE_BUSY not set in the cycle after a MODE write");
    wait_mode_busy_clear();
    expect_status_mode(2);
    bus_write(CONTROL_ADDR, 1);
    bus_read(CONTROL_ADDR, value);
    load_table();

    // a counter clear among increments of every counter
    lookup_rate = 100;
    lookup_style = -1;
    empty_rate = 30;
    write_rate = 30;
    clk_cycles(50);
    bus_write(CONTROL_ADDR, 1);
    clk_cycles(150);
    check_counters();
    traffic(200, 100, 2, 20, 20);
    check_counters();

    // with 16 copies VECTORS counts in every cycle, so the clear meets an increment
    set_mode(4);
    load_table();
    lookup_rate = 100;
    lookup_style = 0;
    empty_rate = 0;
    clk_cycles(20);
    bus_write(CONTROL_ADDR, 1);
    clk_cycles(150);
    check_counters();
  endtask

  task automatic test_reset_core();
    int drains;
    logic [31:0] value;
    int words[16];
    startup();
    set_mode(2);
    load_table();

    // rst_n alone in mid-traffic, with a bus access in flight
    start_traffic(100, -1, 30, 3);
    clk_cycles(200);
    void'(bus_post(0, STATUS_ADDR));
    assert_rst_n();
    halt_traffic();

    // MODE_BUSY rises within 4 bus cycles of the fall of rst_n
    repeat (8) void'(bus_post(0, STATUS_ADDR));
    clk_cycles(20);
    repeat (40) @(posedge hclk);
    bus_read(STATUS_ADDR, value);
    if (value[0] !== 1'b1) model.fail("MODE_BUSY reads 0 while the clock side is in reset");

    // a vector, a word and a bus read in the first cycle after the release
    closed_offers = 1;
    foreach (words[l]) words[l] = 1 + 4 * l;
    push_vector(16'hffff, words, 4);
    push_word(1, {$urandom(), $urandom()});
    foreach (words[l]) words[l] = l;
    push_vector(16'hffff, words, 1);
    release_rst_n();
    bus_read(MODE_ADDR, value);
    wait_open();
    wait_quiet();
    closed_offers = 0;
    wait_mode_busy_clear();
    expect_status_mode(2);
    check_counters();

    // the table kept its words
    for (int a = 0; a < 1024; a += 16) begin
      foreach (words[l]) words[l] = a + l;
      push_vector(16'hffff, words, 1);
    end
    wait_quiet();
    traffic(300, 100, 2, 0);
    traffic(300, 90, -1, 10);
    check_counters();

    // rst_n with no traffic after it
    assert_rst_n();
    clk_cycles(20);
    release_rst_n();
    wait_mode_busy_clear();
    expect_counters_zero();
    expect_status_mode(2);
    traffic(300, 90, -1, 10);
    check_counters();

    // rst_n while a mode change drains behind 16-grant vectors
    set_mode(0);
    load_table();
    lookup_rate = 100;
    lookup_style = 2;
    write_rate = 20;
    drains = model.drains;
    bus_write(MODE_ADDR, 2);
    wait_drain(drains);
    #(0.1ns);
    rst_n = 1'b0;
    halt_traffic();
    clk_cycles(20);
    release_rst_n();
    wait_mode_busy_clear();
    expect_status_mode(2);
    load_table();
    traffic(300, 90, -1, 10);
    check_counters();
  endtask

  task automatic test_reset_bus();
    int drains;
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    int ids[$];
    startup();
    set_mode(2);
    load_table();

    // hresetn alone in mid-round, with lookups running on until the drain
    start_traffic(100, -1, 10, 3);
    clk_cycles(100);
    repeat ($urandom_range(12)) @(posedge hclk);
    drains = model.drains;
    hreset_request = 1;
    ids.delete();
    ids.push_back(bus_post(1, MODE_ADDR, 1));
    ids.push_back(bus_post(0, MODE_ADDR));
    ids.push_back(bus_post(1, CONTROL_ADDR, 1));
    repeat (4) @(posedge hclk);
    hreset_request = 0;
    foreach (ids[i]) bus_wait(ids[i], unused, error);
    bus_read(MODE_ADDR, value);
    wait_drain(drains);
    halt_traffic();
    wait_mode_busy_clear();
    expect_status_mode(4);
    check_counters();
    load_table();
    traffic(300, 90, -1, 10);
    check_counters();

    // with 16 copies applied the reset value needs no drain, so lookups go on
    lookup_rate = 90;
    write_rate = 10;
    clk_cycles(50);
    hreset_request = 1;
    repeat (2) @(posedge hclk);
    hreset_request = 0;
    wait_mode_busy_clear();
    clk_cycles(100);
    check_counters();

    // hresetn cuts reads and an ERROR response in flight
    ids.delete();
    repeat (3) ids.push_back(bus_post(0, STATUS_ADDR));
    ids.push_back(bus_post(0, 8'h30));
    repeat (3) ids.push_back(bus_post(0, VECTORS_ADDR));
    repeat (4) @(posedge hclk);
    hreset_request = 1;
    repeat (2) @(posedge hclk);
    hreset_request = 0;
    foreach (ids[i]) bus_wait(ids[i], unused, error);
    wait_mode_busy_clear();
    check_counters();

    // hresetn one cycle after a MODE write, then a write and a read in the first cycle after it
    lookup_rate = 90;
    write_rate = 10;
    bus_write(MODE_ADDR, 1);
    hreset_request = 1;
    repeat (3) @(posedge hclk);
    hreset_request = 0;
    ids.delete();
    ids.push_back(bus_post(1, MODE_ADDR, 2));
    ids.push_back(bus_post(0, MODE_ADDR));
    foreach (ids[i]) bus_wait(ids[i], value, error);
    if (value !== 32'd2) model.fail($sformatf("MODE reads %h after the first write behind hresetn", value));
    halt_traffic(0);
    clk_cycles(2);
    write_queue.delete();
    wait_mode_busy_clear();
    expect_status_mode(2);
    load_table();
    traffic(300, 90, -1, 10);
    check_counters();

    // hresetn while a mode change drains
    lookup_rate = 100;
    lookup_style = 2;
    write_rate = 20;
    drains = model.drains;
    bus_write(MODE_ADDR, 0);
    wait_drain(drains);
    hreset_request = 1;
    repeat (3) @(posedge hclk);
    hreset_request = 0;
    halt_traffic();
    wait_mode_busy_clear();
    expect_status_mode(4);
    load_table();
    traffic(300, 90, -1, 10);
    check_counters();
  endtask

  task automatic test_random();
    int drains;
    int words[16];
    startup();
    load_table();
    for (int step = 0; step < 60; step++) begin
      int choice = $urandom_range(99);
      churn = $urandom_range(1);
      if (choice < 35) traffic($urandom_range(100, 400), $urandom_range(30, 100), $urandom_range(5) - 1,
                               $urandom_range(30), $urandom_range(10));
      else if (choice < 45) begin
        change_mode_under_traffic($urandom_range(4), -1);
        load_table();
      end else if (choice < 50) begin
        int first = bus_post(1, MODE_ADDR, $urandom_range(7));
        int second = bus_post(1, MODE_ADDR, $urandom_range(4));
        logic [31:0] unused;
        bit error;
        bus_wait(first, unused, error);
        bus_wait(second, unused, error);
        wait_mode_busy_clear();
        load_table();
      end else if (choice < 60) check_counters();
      else if (choice < 68) begin
        lookup_rate = 90;
        lookup_style = -1;
        write_rate = 20;
        bus_write(CONTROL_ADDR, 1);
        clk_cycles($urandom_range(50, 200));
        check_counters();
      end else if (choice < 73) begin
        lookup_rate = 90;
        write_rate = 20;
        clk_cycles($urandom_range(20, 100));
        assert_rst_n();
        halt_traffic();
        clk_cycles($urandom_range(16, 40));
        release_rst_n();
        wait_open();
        wait_mode_busy_clear();
        check_counters();
      end else if (choice < 78) begin
        lookup_rate = 90;
        write_rate = 10;
        repeat ($urandom_range(1, 30)) @(posedge hclk);
        drains = model.drains;
        hreset_request = 1;
        repeat ($urandom_range(2, 6)) @(posedge hclk);
        hreset_request = 0;
        if (model.mode != 4) wait_drain(drains);
        halt_traffic();
        wait_mode_busy_clear();
        load_table();
      end else if (choice < 88) begin
        logic [31:0] value;
        logic [7:0] readable[7] = '{8'h00, 8'h04, 8'h08, 8'h10, 8'h14, 8'h18, 8'h1c};
        lookup_rate = 80;
        write_rate = 10;
        repeat ($urandom_range(1, 5)) begin
          bus_read(readable[$urandom_range(6)], value);
          repeat ($urandom_range(10)) @(posedge hclk);
        end
        halt_traffic(0);
      end else begin
        for (int i = 0; i < 8; i++) begin
          int b = table_size() / 256;
          int position = $urandom_range(b - 1);
          foreach (words[l]) words[l] = position + b * $urandom_range(255);
          push_vector(16'($urandom()), words);
          if ($urandom_range(1)) push_gap($urandom_range(3));
        end
        wait_quiet();
      end
    end
    check_counters();
  endtask

  // timeline cases from model checking
  typedef struct {
    logic [15:0]  mask;
    logic [191:0] index;
    int           offer;
    int           accept;
    int           grants;
    int           latency;
    int           result;
  } case_vector_t;

  typedef struct {
    int          addr;
    logic [63:0] data;
    int          offer;
    int          accept;
    int          issue;
  } case_word_t;

  function automatic logic [63:0] hex_value(string text);
    logic [63:0] value = '0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      if (c == "x" || c == "X") value = '0;
      else if (c >= "0" && c <= "9") value = {value[59:0], 4'(c - "0")};
      else if (c >= "a" && c <= "f") value = {value[59:0], 4'(c - "a" + 10)};
      else if (c >= "A" && c <= "F") value = {value[59:0], 4'(c - "A" + 10)};
    end
    return value;
  endfunction

  task automatic run_case_file(string name);
    int fd;
    string line;
    string text;
    int k = 0;
    bit a1 = 0;
    case_vector_t vectors[$];
    case_word_t words[$];
    longint base;
    int addr;
    fd = $fopen({"tests/cases/", name}, "r");
    if (fd == 0) begin
      model.fail({"cannot read tests/cases/", name});
      return;
    end
    while ($fgets(line, fd)) begin
      case_vector_t v;
      case_word_t w;
      int mask;
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "mode K=%d", k) == 1) ;
      else if (line.substr(0, 10) == "revision A1") a1 = 1;
      else if ($sscanf(line, "table word %h = %s", addr, text) == 2) begin
        w.addr = addr;
        w.data = hex_value(text);
        w.offer = -1;
        words.push_front(w);
      end else if ($sscanf(line, "vector offer=%d accept=%d mask=0x%h index=%s grants=%d latency=%d result=%d",
                           v.offer, v.accept, mask, text, v.grants, v.latency, v.result) == 7) begin
        v.mask = mask;
        for (int l = 0; l < 16; l++) v.index[12*l +: 12] = 12'(hex_value(text.substr(4 * l, 4 * l + 2)));
        vectors.push_back(v);
      end else if ($sscanf(line, "write offer=%d accept=%d issue=%d addr=%h data=%s",
                           w.offer, w.accept, w.issue, addr, text) == 5) begin
        w.addr = addr;
        w.data = hex_value(text);
        words.push_back(w);
      end
    end
    $fclose(fd);
    if (k == 0 || vectors.size() == 0) begin
      model.fail({"no mode or vector read from ", name});
      return;
    end

    // the A1 case is replayed with its A0 outcome: a vector accepted at every edge up to 8, the write held
    if (a1) begin
      case_vector_t v = vectors[0];
      vectors.delete();
      for (int i = 0; i <= 8; i++) begin
        v.offer = i;
        v.accept = i;
        v.result = i + v.latency;
        vectors.push_back(v);
      end
      foreach (words[i]) if (words[i].offer >= 0) words[i].issue = 10;
    end

    set_mode($clog2(k));
    load_table();
    foreach (words[i]) if (words[i].offer < 0) push_word(words[i].addr, words[i].data);
    wait_quiet();

    base = cycle + 8;
    vector_accepted_at.delete();
    word_accepted_at.delete();
    model.tag_result.delete();
    model.tag_grants.delete();
    model.write_issue.delete();
    foreach (vectors[i]) begin
      vector_t v;
      v.mask = vectors[i].mask;
      v.index = vectors[i].index;
      v.grants = vectors[i].grants;
      v.offer_at = base + vectors[i].offer;
      v.tag = i;
      vector_queue.push_back(v);
    end
    foreach (words[i]) if (words[i].offer >= 0) begin
      word_t w;
      w.addr = 12'(words[i].addr);
      w.data = words[i].data;
      w.offer_at = base + words[i].offer;
      w.tag = i;
      write_queue.push_back(w);
    end
    wait_quiet();

    foreach (vectors[i]) begin
      if (vectors[i].result != vectors[i].accept + vectors[i].latency)
        model.fail($sformatf("%s: vector %0d lists result %0d and latency %0d", name, i, vectors[i].result,
                             vectors[i].latency));
      if (!vector_accepted_at.exists(i) || !model.tag_result.exists(i)) begin
        model.fail($sformatf("%s: vector %0d was not accepted or returned", name, i));
        continue;
      end
      if (vector_accepted_at[i] - base != vectors[i].accept || model.tag_result[i] - base != vectors[i].result)
        model.fail($sformatf("%s: vector %0d accepted at edge %0d and returned at %0d, the case gives %0d and %0d",
                             name, i, vector_accepted_at[i] - base, model.tag_result[i] - base,
                             vectors[i].accept, vectors[i].result));
    end
    foreach (words[i]) if (words[i].offer >= 0) begin
      if (!word_accepted_at.exists(i) || !model.write_issue.exists(i)) begin
        model.fail($sformatf("%s: write %0d was not accepted or issued", name, i));
        continue;
      end
      if (word_accepted_at[i] - base != words[i].accept || model.write_issue[i] - base != words[i].issue)
        model.fail($sformatf("%s: write accepted at edge %0d and issued at %0d, the case gives %0d and %0d",
                             name, word_accepted_at[i] - base, model.write_issue[i] - base,
                             words[i].accept, words[i].issue));
    end
    $display("%s: %0d copies, %0d vectors and %0d table words checked", name, k, vectors.size(), words.size());
    check_counters();
  endtask

  task automatic test_cases();
    startup();
    run_case_file("model_k1_four_lanes_one_bank.txt");
    run_case_file("model_dr2_partner_merge.txt");
    run_case_file("model_k8_partner_one_grant.txt");
    run_case_file("model_write_during_replay.txt");
    run_case_file("model_a1_forced_write.txt");
    case_mode_change_in_flight();
  endtask

  // MODE from 8 to 4 copies while vectors replay and a starved write waits
  task automatic case_mode_change_in_flight();
    int words[16];
    int drains;
    set_mode(3);
    for (int a = 0; a < 2048; a++) push_word(a, {32'(a + 1), 32'(a)});
    wait_quiet();
    foreach (words[l]) words[l] = (l % 2) ? 2 : 0;
    repeat (6) push_vector(16'hffff, words, 2);
    clk_cycles(2);
    push_word(12'h00a, 64'h0bad_0bad_0bad_0bad);
    clk_cycles(2);
    repeat (200) push_vector(16'hffff, words);
    drains = model.drains;
    drain_offers = 1;
    bus_write(MODE_ADDR, 2);
    wait_drain(drains);
    wait_open();
    clk_cycles(10);
    drain_offers = 0;
    vector_queue.delete();
    wait_quiet();
    wait_mode_busy_clear();
    expect_status_mode(2);
    load_table();
    traffic(200, 90, -1, 10);
    check_counters();
  endtask

  // cases that cross the round at many phases
  task automatic test_case_rounds();
    logic [31:0] value;
    int first;
    int second;
    int words[16];
    logic [31:0] unused;
    bit error;
    startup();
    load_table();

    // two counter clears in one round, consecutive or 1 to 3 bus cycles apart, and a single one
    for (int gap = -1; gap <= 3; gap++) begin
      traffic(100, 100, 0, 5);
      stop_traffic();
      first = bus_post(1, CONTROL_ADDR, 1);
      if (gap >= 0) begin
        repeat (gap) @(posedge hclk);
        second = bus_post(1, CONTROL_ADDR, 1);
        bus_wait(second, unused, error);
      end
      bus_wait(first, unused, error);
      repeat (30) @(posedge hclk);
      expect_counters_zero();
    end

    // hresetn 0 to 4 bus cycles after a MODE write, with a STATUS read just after it
    for (int offset = 0; offset <= 4; offset++) begin
      int drains = model.drains;
      lookup_rate = 90;
      lookup_style = -1;
      write_rate = 0;
      clk_cycles(50);
      bus_write(MODE_ADDR, 2);
      repeat (offset) @(posedge hclk);
      hreset_request = 1;
      lookup_rate = 0;
      held_valid = 0;
      repeat (2) @(posedge hclk);
      hreset_request = 0;
      first = bus_post(0, STATUS_ADDR);
      bus_wait(first, value, error);
      if (error || value[0] !== 1'b1)
        model.fail($sformatf("first STATUS read after hresetn: %h, error %0d", value, error));
      bus_read(MODE_ADDR, value);
      wait_mode_busy_clear();
      expect_status_mode(4);
      expect_counters_zero();
      if (model.drains != drains) load_table();
      traffic(100, 90, -1, 5);
    end

    // hresetn at each phase of a round after 100 vectors, with no lookups after it
    for (int offset = 0; offset <= 13; offset++) begin
      accepted_count = 0;
      lookup_rate = 100;
      lookup_style = 0;
      while (accepted_count < 100) @(posedge clk);
      stop_traffic();
      repeat (offset) @(posedge hclk);
      hreset_request = 1;
      repeat (2) @(posedge hclk);
      hreset_request = 0;
      wait_mode_busy_clear();
      expect_counters_zero();
      repeat (40) @(posedge hclk);
      expect_counters_zero();
    end

    // rst_n at each phase of the round that carries a MODE write of the same value
    set_mode(3);
    load_table();
    foreach (words[l]) words[l] = 0;
    words[1] = 2;
    for (int offset = 0; offset <= 35; offset += 1) begin
      lookup_rate = 90;
      lookup_style = -1;
      write_rate = 5;
      clk_cycles(20);
      bus_write(MODE_ADDR, 3);
      clk_cycles(offset);
      assert_rst_n();
      halt_traffic();
      clk_cycles(16);
      closed_offers = 1;
      push_vector(16'h0003, words, 1);
      release_rst_n();
      wait_open();
      wait_quiet();
      closed_offers = 0;
      wait_mode_busy_clear();
    end
    expect_status_mode(3);
    check_counters();

    // rst_n at each phase of a round with MODE at 4, the reset value of the applied mode, and STATUS read
    // in every bus cycle through the reset and the rounds after it
    set_mode(4);
    for (int offset = 0; offset <= 12; offset++) begin
      repeat (offset) @(posedge hclk);
      assert_rst_n();
      repeat (60) void'(bus_post(0, STATUS_ADDR));
      clk_cycles(16 + 3 * offset);
      release_rst_n();
      wait_open();
      wait_mode_busy_clear();
    end
    expect_status_mode(4);
    check_counters();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "modes": test_modes();
      "conflicts": test_conflicts();
      "writes": test_writes();
      "mode_change": test_mode_change();
      "ahb": test_ahb();
      "reset_core": test_reset_core();
      "reset_bus": test_reset_bus();
      "random": test_random();
      "cases": test_cases();
      "case_rounds": test_case_rounds();
      default: model.fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    model = new();
    cycle = 0;
    hcycle = 0;
    lookup_valid = 1'b0;
    lookup_mask = '0;
    lookup_index = '0;
    table_valid = 1'b0;
    table_addr = '0;
    table_data = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    lookup_rate = 0;
    lookup_style = -1;
    empty_rate = 0;
    write_rate = 0;
    workload = 0;
    closed_offers = 0;
    drain_offers = 0;
    churn = 0;
    held_valid = 0;
    write_hot = 0;
    hot_words = '{0, 1, 2, 3};
    words_accepted = 0;
    accepted_count = 0;
    first_accept = -1;
    last_accept = -1;
    bus_next_id = 0;
    address_valid = 0;
    data_valid = 0;
    error_second = 0;
    other_ready = 1;
    hreset_request = 1;
    hreset_at_edge = 1;
    address_taken = 0;
    bus_reads = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model.verbose = $test$plusargs("verbose");
    if (!$value$plusargs("trace=%d", trace_from)) trace_from = 0;
    if (!$value$plusargs("hclk_period_ns=%f", model.hclk_period)) model.hclk_period = 2.5;

    run_test(test_name);

    stop_traffic();
    clk_cycles(8);
    $display("%s: %0d cycles, %0d vectors, %0d lanes, %0d replay cycles, %0d partner lanes, %0d writes, %0d drains, %0d bus reads",
             test_name, cycle, model.vectors_done, model.lanes_served, model.replay_cycles, model.partner_lanes,
             model.writes_issued, model.drains, bus_reads);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  end

  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog)) watchdog = 400.0;
    #(watchdog * 1us);
    $display("BENCH FAIL watchdog at %0t in test %s", $realtime, test_name);
    $error("watchdog expired");
    $finish;
  end

endmodule
