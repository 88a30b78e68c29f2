module a1_mutant13_miter (
  input logic clk,
  input logic rst_sync_n,
  input logic write_valid,
  input logic write_issue
);

  logic ready_allow_a1;
  logic forced_level_a1;
  logic ready_allow_mutant;
  logic forced_level_mutant;
  logic started = 1'b0;

  plu_write_force u_a1 (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .write_valid  (write_valid),
    .write_issue  (write_issue),
    .ready_allow  (ready_allow_a1),
    .forced_level (forced_level_a1)
  );

  plu_write_force_mutant u_mutant (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .write_valid  (write_valid),
    .write_issue  (write_issue),
    .ready_allow  (ready_allow_mutant),
    .forced_level (forced_level_mutant)
  );

  // registers power up free and agree only after the reset in the first cycle
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_sync_n);
    if (started) begin
      assert (ready_allow_a1 == ready_allow_mutant);
      assert (forced_level_a1 == forced_level_mutant);
    end
  end

endmodule
