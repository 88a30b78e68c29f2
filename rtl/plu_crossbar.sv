module plu_crossbar (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,
  input  logic [15:0][63:0] read_data,
  input  logic [15:0][3:0]  lane_bank,
  input  logic [15:0]       lane_served,
  input  logic              vector_done,
  output logic [1023:0]     result_data,
  output logic              result_valid
);

  logic [15:0][3:0] bank_sram;
  logic [15:0][3:0] bank_read;
  logic [15:0]      served_sram;
  logic [15:0]      served_read;
  logic             done_sram;
  logic             done_read;

  // lane selects follow the data
  always_ff @(posedge clk) begin
    bank_sram <= lane_bank;
    bank_read <= bank_sram;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      served_sram <= 16'h0000;
      served_read <= 16'h0000;
      done_sram <= 1'b0;
      done_read <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      served_sram <= lane_served;
      served_read <= served_sram;
      done_sram <= vector_done;
      done_read <= done_sram;
      result_valid <= done_read;
    end
  end

  // result registers, loaded only for served lanes
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic        result_clk;
    logic [63:0] result_q;

    plu_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (served_read[lane]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= read_data[bank_read[lane]];
    end

    assign result_data[64*lane +: 64] = result_q;
  end

endmodule
