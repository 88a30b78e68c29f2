module plu_round_clk (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        request,
  output logic        acknowledge,
  input  logic [2:0]  held_mode,
  input  logic        held_clear,
  output logic [2:0]  mode_received,
  output logic        mode_received_valid,
  output logic        clear_counters,
  input  logic [31:0] vectors,
  input  logic [31:0] replays,
  input  logic [31:0] partner,
  input  logic [31:0] writes,
  input  logic [2:0]  mode_applied,
  input  logic        mode_open,
  output logic [31:0] snapshot_vectors,
  output logic [31:0] snapshot_replays,
  output logic [31:0] snapshot_partner,
  output logic [31:0] snapshot_writes,
  output logic [2:0]  snapshot_mode,
  output logic        snapshot_open
);

  logic request_sync;
  logic request_seen;
  logic request_cleared;
  logic snapshot_taken;
  logic deliver;
  logic snapshot_load;

  plu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // handshake delay line
  // no reset, so rounds and snapshots go on while rst_sync_n is low and
  // the line settles from the hclk-side reset of the request it delays
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
    request_cleared <= request_seen;
    snapshot_taken <= request_cleared;
    acknowledge <= snapshot_taken;
  end

  // held copy is stable while request_sync is high, so a request still
  // held at the end of a reset is delivered at once
  assign deliver = request_sync && (!request_seen || !mode_received_valid);
  assign snapshot_load = request_cleared && !snapshot_taken;

  // received copy
  always_ff @(posedge clk) begin
    if (deliver) begin
      mode_received <= held_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mode_received_valid <= 1'b0;
    end else if (deliver) begin
      mode_received_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      clear_counters <= held_clear;
    end else begin
      clear_counters <= 1'b0;
    end
  end

  // snapshot, taken after a clear and before the acknowledge
  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot_vectors <= vectors;
      snapshot_replays <= replays;
      snapshot_partner <= partner;
      snapshot_writes <= writes;
      snapshot_mode <= mode_applied;
      snapshot_open <= mode_open;
    end
  end

endmodule
