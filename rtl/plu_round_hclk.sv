module plu_round_hclk (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [2:0]  mode,
  input  logic        mode_write,
  input  logic        clear_write,
  output logic        request,
  input  logic        acknowledge,
  input  logic        received_valid,
  output logic [2:0]  held_mode,
  output logic        held_clear,
  input  logic [31:0] snapshot_vectors,
  input  logic [31:0] snapshot_replays,
  input  logic [31:0] snapshot_partner,
  input  logic [31:0] snapshot_writes,
  input  logic [2:0]  snapshot_mode,
  input  logic        snapshot_open,
  output logic        mode_busy,
  output logic        snapshot_valid,
  output logic [2:0]  applied_mode,
  output logic [31:0] vectors,
  output logic [31:0] replays,
  output logic [31:0] partner,
  output logic [31:0] writes
);

  logic       acknowledge_sync;
  logic       received_valid_sync;
  logic [1:0] quiet_count;
  logic       settled;
  logic       launch;
  logic       capture;
  logic       clear_pending;
  logic       mode_sent;
  logic       snapshot_fresh;
  logic       captured_open;
  logic       mode_in_use;

  plu_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // clk side in reset, or not yet reached by a round since
  plu_sync u_received_valid_sync (
    .clk (hclk),
    .d   (received_valid),
    .q   (received_valid_sync)
  );

  // wait after reset
  // the acknowledge of a request cut short by hresetn can reach
  // acknowledge_sync up to four cycles after the reset edge, so the first
  // round waits for four cycles of it low rather than take it as its own
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      quiet_count <= 2'd0;
    end else if (!settled) begin
      if (!acknowledge_sync) begin
        quiet_count <= quiet_count + 2'd1;
      end else begin
        quiet_count <= 2'd0;
      end
    end
  end

  assign settled = quiet_count == 2'd3;
  assign launch = settled && !request && !acknowledge_sync;
  assign capture = request && acknowledge_sync;

  // four-phase request
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  // held copy, loaded only between rounds
  always_ff @(posedge hclk) begin
    if (launch) begin
      held_mode <= mode;
      held_clear <= clear_pending;
    end
  end

  // a write at the launch edge waits for the next round
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_pending <= 1'b1;
    end else if (clear_write) begin
      clear_pending <= 1'b1;
    end else if (launch) begin
      clear_pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mode_sent <= 1'b0;
    end else if (mode_write || !received_valid_sync) begin
      mode_sent <= 1'b0;
    end else if (launch) begin
      mode_sent <= 1'b1;
    end
  end

  // snapshot
  always_ff @(posedge hclk) begin
    if (capture) begin
      vectors <= snapshot_vectors;
      replays <= snapshot_replays;
      partner <= snapshot_partner;
      writes <= snapshot_writes;
      applied_mode <= snapshot_mode;
      captured_open <= snapshot_open;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_valid <= 1'b0;
    end else if (capture) begin
      snapshot_valid <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_fresh <= 1'b0;
    end else begin
      snapshot_fresh <= capture && mode_sent && !mode_write;
    end
  end

  // MODE_BUSY, also set while the clk side is in reset
  assign mode_in_use = snapshot_valid && captured_open && (applied_mode == mode);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mode_busy <= 1'b1;
    end else if (mode_write || !received_valid_sync) begin
      mode_busy <= 1'b1;
    end else if (snapshot_fresh && mode_in_use) begin
      mode_busy <= 1'b0;
    end
  end

endmodule
