module plu_grant (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic [2:0]        bank_shift,
  input  logic [3:0]        position_mask,
  input  logic [3:0]        partner_bit,
  input  logic              accept,
  input  logic [15:0]       lookup_mask,
  input  logic [15:0][15:0] pair_bank,
  input  logic [15:0][15:0] pair_word,
  input  logic [15:0][15:0] cross_bank,
  input  logic [15:0][15:0] cross_word,
  input  logic [15:0][3:0]  position,
  input  logic [15:0][7:0]  row,
  input  logic              write_valid,
  input  logic [11:0]       write_addr,
  input  logic [63:0]       write_data,
  output logic              all_served,
  output logic              active,
  output logic              write_issue,
  output logic [15:0]       bank_enable,
  output logic [15:0]       bank_write,
  output logic [15:0][7:0]  bank_row,
  output logic [63:0]       bank_write_data,
  output logic [15:0][3:0]  lane_bank,
  output logic [15:0]       lane_served,
  output logic              vector_done,
  output logic              event_vector,
  output logic              event_replay,
  output logic [4:0]        event_partner_lanes,
  output logic              event_write
);

  logic              no_partner;
  logic [15:0]       pending;
  logic [15:0]       home_grant;
  logic [15:0]       home_served;
  logic [15:0]       merge_served;
  logic [15:0]       partner_busy;
  logic [15:0]       unserved;
  logic [15:0]       partner_grant;
  logic [15:0]       partner_served;
  logic [15:0]       replay;
  logic [15:0]       busy_miss;
  logic [15:0]       free_miss;
  logic [15:0][3:0]  home_bank;
  logic [15:0][3:0]  partner_bank;
  logic [15:0][15:0] bank_take;
  logic [15:0]       read_enable;
  logic [15:0][7:0]  read_row;
  logic [7:0]        write_row;
  logic [15:0]       write_bank;
  logic [15:0]       partner_lanes;

  assign no_partner = partner_bit == 4'b0000;

  // home pass
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      home_grant[lane] = pending[lane];
      for (int lower = 0; lower < lane; lower++) begin
        home_grant[lane] = home_grant[lane] & !(pending[lower] & pair_bank[lower][lane]);
      end
    end
  end

  // the home grants also decide the merge into a busy partner bank
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      home_served[lane] = pending[lane] & (|(pair_word[lane] & home_grant));
      merge_served[lane] = |(cross_word[lane] & home_grant);
      partner_busy[lane] = no_partner | (|(cross_bank[lane] & pending));
    end
  end

  assign unserved = pending & ~home_served;

  // partner pass
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      partner_grant[lane] = unserved[lane] & !partner_busy[lane];
      for (int lower = 0; lower < lane; lower++) begin
        partner_grant[lane] = partner_grant[lane] & !(unserved[lower] & pair_bank[lower][lane]);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      partner_served[lane] = unserved[lane] & (merge_served[lane] | (|(pair_word[lane] & partner_grant)));
    end
  end

  assign replay = unserved & ~partner_served;

  // ready cannot wait for the partner grant. a free partner bank serves one more word of the
  // home bank, so two unserved lanes of that bank with different words leave a replay.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      busy_miss[lane] = unserved[lane] & partner_busy[lane] & !merge_served[lane];
      free_miss[lane] = 1'b0;
      for (int other = lane + 1; other < 16; other++) begin
        free_miss[lane] = free_miss[lane] | (unserved[other] & pair_bank[lane][other] & !pair_word[lane][other]);
      end
      free_miss[lane] = free_miss[lane] & unserved[lane] & !partner_busy[lane];
    end
  end

  assign all_served = !(|busy_miss) & !(|free_miss);

  // bank of each grant
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      home_bank[lane] = (4'(lane) & ~position_mask) | position[lane];
      partner_bank[lane] = home_bank[lane] ^ partner_bit;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      read_row[bank] = 8'h00;
      for (int lane = 0; lane < 16; lane++) begin
        bank_take[bank][lane] = (home_grant[lane] & (home_bank[lane] == 4'(bank))) | (partner_grant[lane] & (partner_bank[lane] == 4'(bank)));
        read_row[bank] = read_row[bank] | ({8{bank_take[bank][lane]}} & row[lane]);
      end
      read_enable[bank] = |bank_take[bank];
    end
  end

  // table write between vectors
  assign write_issue = write_valid & (pending == 16'h0000);
  assign write_row = 8'(write_addr >> bank_shift);

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      write_bank[bank] = write_issue & (((4'(bank) ^ write_addr[3:0]) & position_mask) == 4'b0000);
    end
  end

  // active stage
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= 16'h0000;
      active <= 1'b0;
    end else begin
      pending <= replay | ({16{accept}} & lookup_mask);
      active <= accept | (active & !all_served);
    end
  end

  // bank stage
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      bank_enable <= 16'h0000;
      bank_write <= 16'h0000;
      lane_served <= 16'h0000;
      vector_done <= 1'b0;
    end else begin
      bank_enable <= read_enable | write_bank;
      bank_write <= write_bank;
      lane_served <= pending & ~replay;
      vector_done <= active & all_served;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      if (read_enable[bank]) begin
        bank_row[bank] <= read_row[bank];
      end else if (write_bank[bank]) begin
        bank_row[bank] <= write_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      bank_write_data <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_bank[lane] <= home_served[lane] ? home_bank[lane] : partner_bank[lane];
    end
  end

  // events for the counters, one cycle late
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_vector <= 1'b0;
      event_replay <= 1'b0;
      event_write <= 1'b0;
      partner_lanes <= 16'h0000;
    end else begin
      event_vector <= accept;
      event_replay <= active & !all_served;
      event_write <= write_issue;
      partner_lanes <= partner_served;
    end
  end

  always_comb begin
    event_partner_lanes = 5'd0;
    for (int lane = 0; lane < 16; lane++) begin
      event_partner_lanes = event_partner_lanes + 5'(partner_lanes[lane]);
    end
  end

endmodule
