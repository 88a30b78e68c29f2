module reset_x_tb;

  localparam int Phases = 3;
  localparam int Outputs = 6;
  localparam int CoreHold = 20;
  localparam int BusHold = 4;
  localparam int PollLimit = 100;
  localparam int Lookups = 8;

  logic           clk = 1'b0;
  logic           rst_n;
  logic           hclk = 1'b0;
  logic           hresetn;
  logic           scan_en = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;
  logic           lookup_valid = 1'b0;
  logic           lookup_ready;
  logic [15:0]    lookup_mask = '0;
  logic [191:0]   lookup_index = '0;
  logic           result_valid;
  logic [1023:0]  result_data;
  logic           table_valid = 1'b0;
  logic           table_ready;
  logic [11:0]    table_addr = '0;
  logic [63:0]    table_data = '0;
  logic           hsel = 1'b0;
  logic [7:0]     haddr = '0;
  logic [1:0]     htrans = 2'b00;
  logic           hwrite = 1'b0;
  logic [2:0]     hsize = 3'd2;
  logic [31:0]    hwdata = '0;
  logic           hready = 1'b1;
  logic [31:0]    hrdata;
  logic           hreadyout;
  logic           hresp;

  plu dut (.*);

  // clk at 943 ps, hclk at 2.5 ns with an offset so that no edges meet
  always begin
    #0.472ns clk = 1'b1;
    #0.471ns clk = 1'b0;
  end

  initial begin
    #0.3ns;
    forever #1.25ns hclk = ~hclk;
  end

  string phase_name [Phases] = '{"both", "core", "bus"};
  string output_name [Outputs] = '{"lookup_ready", "table_ready", "result_valid", "hreadyout", "hresp", "hrdata"};
  int    phase = 0;
  bit    core_armed = 1'b0;
  bit    bus_armed = 1'b0;
  int    checked [Phases][Outputs];
  int    unknown [Phases][Outputs];
  int    recovered [Phases];
  string recovery [Phases];

  // A domain is checked from the second edge of its clock after its reset is
  // first asserted. rst_n reaches the flops through the synchronizer, so the
  // synchronous resets behind it act one edge after the assertion.
  task automatic arm_core();
    repeat (2) @(posedge clk);
    core_armed = 1'b1;
  endtask

  task automatic arm_bus();
    repeat (2) @(posedge hclk);
    bus_armed = 1'b1;
  endtask

  function automatic void sample(int index, logic [31:0] value);
    checked[phase][index]++;
    if ($isunknown(value)) begin
      unknown[phase][index]++;
      if (unknown[phase][index] <= 3)
        $display("%t %s: %s is %h", $realtime, phase_name[phase], output_name[index], value);
    end
  endfunction

  always @(negedge clk) begin
    if (core_armed) begin
      sample(0, lookup_ready);
      sample(1, table_ready);
      sample(2, result_valid);
    end
  end

  always @(negedge hclk) begin
    if (bus_armed) begin
      sample(3, hreadyout);
      sample(4, hresp);
      sample(5, hrdata);
    end
  end

  // core traffic
  // Every lane reads its own bank in 16-copy mode, so each vector is served
  // in one grant cycle and comes back four cycles later.
  bit traffic = 1'b0;
  int offered = 0;
  int results = 0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (result_valid === 1'b1) results++;
    lookup_valid <= 1'b0;
    table_valid <= 1'b0;
    if (traffic && offered < Lookups && lookup_ready === 1'b1 && cycle % 2 == 0) begin
      lookup_valid <= 1'b1;
      lookup_mask <= 16'hffff;
      for (int lane = 0; lane < 16; lane++) lookup_index[12 * lane +: 12] <= 12'(16 * cycle + lane);
      offered++;
    end else if (traffic && table_ready === 1'b1 && cycle % 8 == 1) begin
      table_valid <= 1'b1;
      table_addr <= 12'(cycle);
      table_data <= {32'(cycle + 1), 32'(cycle)};
    end
  end

  // one read with zero wait states, the data taken in the middle of its data phase
  task automatic bus_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    data = hrdata;
  endtask

  // MODE_BUSY clears, a burst of vectors returns its results and MODE reads back
  task automatic recover();
    logic [31:0] status;
    logic [31:0] mode;
    int polls;
    int wait_cycles;
    status = 'x;
    for (polls = 0; polls < PollLimit; polls++) begin
      bus_read(8'h08, status);
      if (status[0] === 1'b0) break;
    end
    offered = 0;
    results = 0;
    traffic = 1'b1;
    for (wait_cycles = 0; wait_cycles < 40 * Lookups && results < Lookups; wait_cycles++) @(negedge clk);
    traffic = 1'b0;
    bus_read(8'h00, mode);
    recovery[phase] = $sformatf("STATUS %h after %0d polls, %0d of %0d results, MODE %h", status, polls, results, Lookups, mode);
    recovered[phase] = status[0] === 1'b0 && results == Lookups && mode === 32'h4;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // both resets together, from power-up
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      arm_core();
      arm_bus();
    join
    repeat (CoreHold) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    @(posedge hclk) hresetn <= 1'b1;
    recover();

    // core reset alone, asserted between edges
    phase = 1;
    @(posedge clk) #0.2ns rst_n = 1'b0;
    repeat (CoreHold) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    recover();

    // bus reset alone, synchronous to hclk
    phase = 2;
    @(posedge hclk) hresetn <= 1'b0;
    repeat (BusHold) @(posedge hclk);
    hresetn <= 1'b1;
    recover();

    report();
    $finish;
  end

  function automatic void report();
    int passed = 0;
    int failed = 0;
    for (int p = 0; p < Phases; p++) begin
      for (int o = 0; o < Outputs; o++) begin
        bit good = checked[p][o] > 0 && unknown[p][o] == 0;
        $display("%s %s.%s %0d unknown of %0d samples (limit 0)", good ? "PASS" : "FAIL",
                 phase_name[p], output_name[o], unknown[p][o], checked[p][o]);
        if (good) passed++; else failed++;
      end
      $display("%s %s.recovered %s (limit MODE_BUSY clear, %0d results, MODE 4)", recovered[p] ? "PASS" : "FAIL",
               phase_name[p], recovery[p], Lookups);
      if (recovered[p]) passed++; else failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("reset check failed %0d items", failed);
  endfunction

  initial begin
    #200us;
    $display("timed out in phase %s", phase_name[phase]);
    report();
    $error("reset check timed out");
    $finish;
  end

endmodule
