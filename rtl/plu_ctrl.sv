module plu_ctrl (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  output logic [2:0]  mode_received,
  output logic        mode_received_valid,
  input  logic [2:0]  mode_applied,
  input  logic        mode_open,
  input  logic        event_vector,
  input  logic        event_replay,
  input  logic [4:0]  event_partner_lanes,
  input  logic        event_write
);

  logic [2:0]  mode;
  logic        mode_write;
  logic        clear_write;
  logic        mode_busy;
  logic        snapshot_valid;
  logic [2:0]  applied_mode;
  logic [31:0] read_vectors;
  logic [31:0] read_replays;
  logic [31:0] read_partner;
  logic [31:0] read_writes;
  logic        request;
  logic        acknowledge;
  logic [2:0]  held_mode;
  logic        held_clear;
  logic [31:0] snapshot_vectors;
  logic [31:0] snapshot_replays;
  logic [31:0] snapshot_partner;
  logic [31:0] snapshot_writes;
  logic [2:0]  snapshot_mode;
  logic        snapshot_open;
  logic        clear_counters;
  logic [31:0] vectors;
  logic [31:0] replays;
  logic [31:0] partner;
  logic [31:0] writes;

  // hclk domain
  plu_ahb_slave u_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .mode           (mode),
    .mode_write     (mode_write),
    .clear_write    (clear_write),
    .mode_busy      (mode_busy),
    .snapshot_valid (snapshot_valid),
    .applied_mode   (applied_mode),
    .vectors        (read_vectors),
    .replays        (read_replays),
    .partner        (read_partner),
    .writes         (read_writes)
  );

  // spare for the metal-only revision
  plu_sync u_spare_sync (
    .clk (hclk),
    .d   (1'b0),
    .q   ()
  );

  plu_round_hclk u_round_hclk (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .mode             (mode),
    .mode_write       (mode_write),
    .clear_write      (clear_write),
    .request          (request),
    .acknowledge      (acknowledge),
    .received_valid   (mode_received_valid),
    .held_mode        (held_mode),
    .held_clear       (held_clear),
    .snapshot_vectors (snapshot_vectors),
    .snapshot_replays (snapshot_replays),
    .snapshot_partner (snapshot_partner),
    .snapshot_writes  (snapshot_writes),
    .snapshot_mode    (snapshot_mode),
    .snapshot_open    (snapshot_open),
    .mode_busy        (mode_busy),
    .snapshot_valid   (snapshot_valid),
    .applied_mode     (applied_mode),
    .vectors          (read_vectors),
    .replays          (read_replays),
    .partner          (read_partner),
    .writes           (read_writes)
  );

  // clk domain
  plu_round_clk u_round_clk (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .request             (request),
    .acknowledge         (acknowledge),
    .held_mode           (held_mode),
    .held_clear          (held_clear),
    .mode_received       (mode_received),
    .mode_received_valid (mode_received_valid),
    .clear_counters      (clear_counters),
    .vectors             (vectors),
    .replays             (replays),
    .partner             (partner),
    .writes              (writes),
    .mode_applied        (mode_applied),
    .mode_open           (mode_open),
    .snapshot_vectors    (snapshot_vectors),
    .snapshot_replays    (snapshot_replays),
    .snapshot_partner    (snapshot_partner),
    .snapshot_writes     (snapshot_writes),
    .snapshot_mode       (snapshot_mode),
    .snapshot_open       (snapshot_open)
  );

  plu_counters u_counters (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .scan_en             (scan_en),
    .clear               (clear_counters),
    .event_vector        (event_vector),
    .event_replay        (event_replay),
    .event_partner_lanes (event_partner_lanes),
    .event_write         (event_write),
    .vectors             (vectors),
    .replays             (replays),
    .partner             (partner),
    .writes              (writes)
  );

endmodule
