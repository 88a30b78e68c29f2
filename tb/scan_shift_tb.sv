module scan_shift_tb;

  localparam int Chains = 16;
  localparam int MaxLength = 4096;
  localparam int ExtraCycles = 64;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // both clocks shift at 10 ns, in phase, since no chain crosses between them
  always #5 clock = ~clock;

  plu dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .hclk          (clock),
    .hresetn       (1'b1),
    .lookup_valid  (1'b0),
    .lookup_mask   ('0),
    .lookup_index  ('0),
    .table_valid   (1'b0),
    .table_addr    ('0),
    .table_data    ('0),
    .hsel          (1'b0),
    .haddr         ('0),
    .htrans        ('0),
    .hwrite        (1'b0),
    .hsize         ('0),
    .hwdata        ('0),
    .hready        (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lookup_ready  (),
    .result_valid  (),
    .result_data   (),
    .table_ready   (),
    .hrdata        (),
    .hreadyout     (),
    .hresp         ()
  );

  int length [Chains];
  bit history [Chains][$];
  int checked [Chains];
  int mismatches [Chains];

  // chain listing
  initial begin
    string path;
    string header;
    int listing;
    int index;
    int chain_length;
    string clock_name;
    string port_in;
    string port_out;
    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    listing = $fopen(path, "r");
    if (listing == 0) $fatal(1, "cannot read the chain listing %s", path);
    void'($fgets(header, listing));
    foreach (length[i]) length[i] = -1;
    while ($fscanf(listing, "%d %s %d %s %s", index, clock_name, chain_length, port_in, port_out) == 5) begin
      length[index] = chain_length;
    end
    $fclose(listing);
    foreach (length[i]) begin
      if (length[i] < 1 || length[i] > MaxLength) $fatal(1, "chain %0d has no usable length in %s", i, path);
    end
  end

  // Each stage inverts, so a bit leaves a chain of length L after L clocks,
  // inverted L times. Outputs are compared before every rising edge.
  initial begin
    int longest;
    int failed;
    bit [31:0] lfsr [Chains];
    #1;
    longest = 0;
    foreach (length[i]) longest = length[i] > longest ? length[i] : longest;
    foreach (lfsr[i]) lfsr[i] = 32'h1234_5678 ^ (i * 32'h9e37_79b9) | 1;
    for (int cycle = 0; cycle < longest + ExtraCycles; cycle++) begin
      @(negedge clock);
      for (int i = 0; i < Chains; i++) begin
        if (cycle >= length[i]) begin
          logic expected;
          expected = history[i][cycle - length[i]] ^ length[i][0];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (mismatches[i] <= 3) $display("chain %0d cycle %0d: scan_out %b, expected %b", i, cycle, scan_out[i], expected);
          end
        end
        lfsr[i] = {lfsr[i][30:0], lfsr[i][31] ^ lfsr[i][21] ^ lfsr[i][1] ^ lfsr[i][0]};
        scan_in[i] = lfsr[i][0];
        history[i].push_back(lfsr[i][0]);
      end
    end
    failed = 0;
    for (int i = 0; i < Chains; i++) begin
      $display("chain %2d: %4d flops, %4d bits compared, %0d wrong", i, length[i], checked[i], mismatches[i]);
      if (mismatches[i] > 0 || checked[i] < ExtraCycles) failed++;
    end
    $display("%0d passed, %0d failed", Chains - failed, failed);
    if (failed > 0) $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
