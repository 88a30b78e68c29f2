module plu (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic          lookup_valid,
  output logic          lookup_ready,
  input  logic [15:0]   lookup_mask,
  input  logic [191:0]  lookup_index,
  output logic          result_valid,
  output logic [1023:0] result_data,
  input  logic          table_valid,
  output logic          table_ready,
  input  logic [11:0]   table_addr,
  input  logic [63:0]   table_data,
  input  logic          hsel,
  input  logic [7:0]    haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp
);

  logic              rst_sync_n;
  logic [2:0]        mode_received;
  logic              mode_received_valid;
  logic [2:0]        mode_applied;
  logic              mode_open;
  logic              ports_open;
  logic [2:0]        bank_shift;
  logic [3:0]        position_mask;
  logic [3:0]        partner_bit;
  logic              all_served;
  logic              ready_early;
  logic              accept;
  logic              active;
  logic [15:0]       first_lane;
  logic [15:0][15:0] pair_bank;
  logic [15:0][15:0] pair_word;
  logic [15:0][15:0] pair_diff;
  logic [15:0][15:0] cross_bank;
  logic [15:0][15:0] cross_diff;
  logic [15:0][3:0]  home_bank;
  logic [15:0][3:0]  partner_bank;
  logic [15:0][7:0]  row;
  logic              write_valid;
  logic              write_issue;
  logic [15:0]       write_banks;
  logic [7:0]        write_row;
  logic [63:0]       write_data;
  logic [15:0]       bank_enable;
  logic [15:0]       bank_write;
  logic [15:0][7:0]  bank_row;
  logic [63:0]       bank_write_data;
  logic [15:0][63:0] read_data;
  logic [15:0][3:0]  lane_bank;
  logic [15:0]       lane_served;
  logic              vector_done;
  logic              event_vector;
  logic              event_replay;
  logic [4:0]        event_partner_lanes;
  logic              event_write;

  // the layout stitches the chains
  assign scan_out = 16'h0000;

  plu_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  plu_ctrl u_ctrl (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .scan_en             (scan_en),
    .mode_received       (mode_received),
    .mode_received_valid (mode_received_valid),
    .mode_applied        (mode_applied),
    .mode_open           (mode_open),
    .event_vector        (event_vector),
    .event_replay        (event_replay),
    .event_partner_lanes (event_partner_lanes),
    .event_write         (event_write)
  );

  plu_mode_ctrl u_mode (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .mode_received       (mode_received),
    .mode_received_valid (mode_received_valid),
    .active              (active),
    .write_valid         (write_valid),
    .write_issue         (write_issue),
    .mode_applied        (mode_applied),
    .mode_open           (mode_open),
    .bank_shift          (bank_shift),
    .position_mask       (position_mask),
    .partner_bit         (partner_bit)
  );

  // ports close at once on rst_n
  assign ports_open = rst_sync_n & mode_open;

  // lookup handshake
  assign ready_early = ports_open & all_served;

  plu_eco_and u_eco_ready (
    .a (ready_early),
    .y (lookup_ready)
  );

  assign accept = lookup_valid & lookup_ready;

  plu_request u_request (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (accept),
    .bank_shift    (bank_shift),
    .position_mask (position_mask),
    .partner_bit   (partner_bit),
    .lookup_mask   (lookup_mask),
    .lookup_index  (lookup_index),
    .first_lane    (first_lane),
    .pair_bank     (pair_bank),
    .pair_word     (pair_word),
    .pair_diff     (pair_diff),
    .cross_bank    (cross_bank),
    .cross_diff    (cross_diff),
    .home_bank     (home_bank),
    .partner_bank  (partner_bank),
    .row           (row)
  );

  plu_grant u_grant (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .partner_bit         (partner_bit),
    .accept              (accept),
    .lookup_mask         (lookup_mask),
    .first_lane          (first_lane),
    .pair_bank           (pair_bank),
    .pair_word           (pair_word),
    .pair_diff           (pair_diff),
    .cross_bank          (cross_bank),
    .cross_diff          (cross_diff),
    .home_bank           (home_bank),
    .partner_bank        (partner_bank),
    .row                 (row),
    .write_valid         (write_valid),
    .write_banks         (write_banks),
    .write_row           (write_row),
    .write_data          (write_data),
    .all_served          (all_served),
    .active              (active),
    .write_issue         (write_issue),
    .bank_enable         (bank_enable),
    .bank_write          (bank_write),
    .bank_row            (bank_row),
    .bank_write_data     (bank_write_data),
    .lane_bank           (lane_bank),
    .lane_served         (lane_served),
    .vector_done         (vector_done),
    .event_vector        (event_vector),
    .event_replay        (event_replay),
    .event_partner_lanes (event_partner_lanes),
    .event_write         (event_write)
  );

  plu_write_buffer u_wbuf (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .ports_open    (ports_open),
    .bank_shift    (bank_shift),
    .position_mask (position_mask),
    .table_valid   (table_valid),
    .table_addr    (table_addr),
    .table_data    (table_data),
    .table_ready   (table_ready),
    .write_issue   (write_issue),
    .write_valid   (write_valid),
    .write_banks   (write_banks),
    .write_row     (write_row),
    .write_data    (write_data)
  );

  plu_bank_array u_banks (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_row        (bank_row),
    .bank_write_data (bank_write_data),
    .read_data       (read_data)
  );

  plu_crossbar u_xbar (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .read_data    (read_data),
    .lane_bank    (lane_bank),
    .lane_served  (lane_served),
    .vector_done  (vector_done),
    .result_data  (result_data),
    .result_valid (result_valid)
  );

endmodule
