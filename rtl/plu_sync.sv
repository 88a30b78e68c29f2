module plu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset: both stages settle within two edges of a running clock
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
