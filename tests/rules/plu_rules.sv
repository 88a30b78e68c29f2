// bank read registers
// A load is seen as a rising edge of the register's own clock, which
// toggles a flag. The flag is read one clk edge later, so that a gated edge
// of the same time step has always been taken.
module plu_rules_banks (
  input logic        clk,
  input logic        rst_sync_n,
  input logic [15:0] bank_enable,
  input logic [15:0] bank_write,
  input logic [15:0] read_clock
);

  logic [1:0] edges = '0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic load_toggle = 1'b0;
    logic load_seen = 1'b0;
    logic read_last = 1'b0;
    logic read_before = 1'b0;
    logic write_last = 1'b0;
    logic write_before = 1'b0;
    logic reset_last = 1'b0;
    logic reset_before = 1'b0;
    logic loaded;

    always @(posedge read_clock[bank]) begin
      load_toggle <= !load_toggle;
    end

    assign loaded = load_toggle != load_seen;

    // loaded is the load at the previous edge, the *_before flags the edge before it
    always_ff @(posedge clk) begin
      load_seen <= load_toggle;
      read_last <= bank_enable[bank] && !bank_write[bank];
      write_last <= bank_enable[bank] && bank_write[bank];
      reset_last <= !rst_sync_n;
      read_before <= read_last;
      write_before <= write_last;
      reset_before <= reset_last;
      if (edges == 2'd3) begin
        assert (!(loaded && reset_before))
          else $error("rules: bank %0d read register loaded after an edge in the clk-side reset", bank);
        assert (!(loaded && write_before))
          else $error("rules: bank %0d read register loaded after a write", bank);
        assert (!(loaded && !read_before && !reset_before && !write_before))
          else $error("rules: bank %0d read register loaded without a read", bank);
        assert (loaded || !read_before || reset_before)
          else $error("rules: bank %0d read register not loaded after a read", bank);
      end
    end
  end

endmodule

// clk side of the snapshot
// Every edge from the arrival of a request to its acknowledge is recorded
// with the counters, applied mode and ports-open bit that a snapshot taken
// there would carry. When the acknowledge rises, the snapshot must equal one
// of them. The record goes on when hresetn ends the request early.
module plu_rules_snapshot (
  input logic        clk,
  input logic        rst_sync_n,
  input logic        request,
  input logic        acknowledge,
  input logic        mode_received_valid,
  input logic [31:0] vectors,
  input logic [31:0] replays,
  input logic [31:0] partner,
  input logic [31:0] writes,
  input logic [2:0]  mode_applied,
  input logic        mode_open,
  input logic [31:0] snapshot_vectors,
  input logic [31:0] snapshot_replays,
  input logic [31:0] snapshot_partner,
  input logic [31:0] snapshot_writes,
  input logic [2:0]  snapshot_mode,
  input logic        snapshot_open
);

  localparam int Depth = 32;

  typedef struct packed {
    logic [31:0] vectors;
    logic [31:0] replays;
    logic [31:0] partner;
    logic [31:0] writes;
    logic [2:0]  mode;
    logic        open;
  } state_t;

  state_t     state;
  state_t     snapshot;
  state_t     history [Depth];
  logic       history_closed [Depth];
  int         history_fill = 0;
  logic       acknowledge_last = 1'b1;
  logic       recording = 1'b0;
  logic       after_reset = 1'b0;
  logic [1:0] release_edges = 2'd2;
  logic       closed;
  logic       found;
  logic       found_open;

  assign state = {vectors, replays, partner, writes, mode_applied, mode_open};
  assign snapshot = {snapshot_vectors, snapshot_replays, snapshot_partner, snapshot_writes,
                     snapshot_mode, snapshot_open};

  // No mode can be applied after a reset before one has been received, nor
  // before the fourth edge after rst_n rises, which is the second edge with
  // rst_sync_n high. The edge at which the reset is first seen still
  // samples the state from before it.
  assign closed = (after_reset && !mode_received_valid) || release_edges < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      after_reset <= 1'b1;
      release_edges <= 2'd0;
    end else begin
      if (mode_received_valid) after_reset <= 1'b0;
      if (release_edges != 2'd2) release_edges <= release_edges + 2'd1;
    end
  end

  always_comb begin
    found = 1'b0;
    found_open = 1'b0;
    for (int entry = 0; entry < Depth; entry++) begin
      if (entry < history_fill && history[entry] == snapshot) begin
        found = 1'b1;
        if (!(history_closed[entry] && snapshot.open)) found_open = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    acknowledge_last <= acknowledge;

    if (acknowledge) begin
      recording <= 1'b0;
      history_fill <= 0;
    end else if (recording || request) begin
      recording <= 1'b1;
      history[0] <= state;
      history_closed[0] <= closed;
      for (int entry = 1; entry < Depth; entry++) begin
        history[entry] <= history[entry - 1];
        history_closed[entry] <= history_closed[entry - 1];
      end
      if (history_fill < Depth) history_fill <= history_fill + 1;
    end

    if (acknowledge && !acknowledge_last) begin
      assert (history_fill > 0)
        else $error("rules: acknowledge without a request");
      assert (history_fill == 0 || found)
        else $error("rules: snapshot (vectors %0d, mode %0d, ports open %0d) is not the state of one clk cycle of its round",
                    snapshot.vectors, snapshot.mode, snapshot.open);
      assert (!found || found_open)
        else $error("rules: snapshot has the ports-open bit set before the mode received after the clk-side reset was applied");
    end
  end

endmodule

// hclk side of the snapshot
// The bus side takes the snapshot at the edge at which it ends a request
// out of reset, and the ports-open bit must come with the applied mode.
module plu_rules_capture (
  input logic       hclk,
  input logic       hresetn,
  input logic       request,
  input logic [2:0] snapshot_mode,
  input logic       snapshot_open,
  input logic [2:0] applied_mode,
  input logic       captured_open
);

  logic       request_last = 1'b0;
  logic       reset_last = 1'b1;
  logic [2:0] mode_last;
  logic       open_last;

  always_ff @(posedge hclk) begin
    request_last <= request;
    reset_last <= !hresetn;
    mode_last <= snapshot_mode;
    open_last <= snapshot_open;
    if (request_last && !request && !reset_last) begin
      assert (applied_mode == mode_last)
        else $error("rules: bus side took applied mode %0d, the snapshot held %0d", applied_mode, mode_last);
      assert (captured_open == open_last)
        else $error("rules: bus side took ports-open bit %0d, the snapshot held %0d", captured_open, open_last);
    end
  end

endmodule

// every port but the read clocks has the name of the signal it watches
bind plu_bank_array plu_rules_banks u_rules (
  .*,
  .read_clock ({g_bank[15].read_clk, g_bank[14].read_clk, g_bank[13].read_clk, g_bank[12].read_clk,
                g_bank[11].read_clk, g_bank[10].read_clk, g_bank[9].read_clk, g_bank[8].read_clk,
                g_bank[7].read_clk, g_bank[6].read_clk, g_bank[5].read_clk, g_bank[4].read_clk,
                g_bank[3].read_clk, g_bank[2].read_clk, g_bank[1].read_clk, g_bank[0].read_clk})
);

bind plu_round_clk plu_rules_snapshot u_rules (.*);

bind plu_round_hclk plu_rules_capture u_rules (.*);
