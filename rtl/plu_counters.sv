module plu_counters (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        event_vector,
  input  logic        event_replay,
  input  logic [4:0]  event_partner_lanes,
  input  logic        event_write,
  output logic [31:0] vectors,
  output logic [31:0] replays,
  output logic [31:0] partner,
  output logic [31:0] writes
);

  logic count_enable;
  logic gated_clk;

  // reset and clear are in the enable, or an idle unit would never take them
  assign count_enable = !rst_sync_n || clear || event_vector || event_replay || (event_partner_lanes != 5'd0) || event_write;

  plu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_sync_n || clear) begin
      vectors <= '0;
      replays <= '0;
      partner <= '0;
      writes <= '0;
    end else begin
      vectors <= vectors + {31'd0, event_vector};
      replays <= replays + {31'd0, event_replay};
      partner <= partner + {27'd0, event_partner_lanes};
      writes <= writes + {31'd0, event_write};
    end
  end

endmodule
