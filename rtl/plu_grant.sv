module plu_grant (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic [3:0]        partner_bit,
  input  logic              accept,
  input  logic [15:0]       lookup_mask,
  input  logic [15:0]       first_lane,
  input  logic [15:0][15:0] pair_bank,
  input  logic [15:0][15:0] pair_word,
  input  logic [15:0][15:0] pair_diff,
  input  logic [15:0][15:0] cross_bank,
  input  logic [15:0][15:0] cross_diff,
  input  logic [15:0][3:0]  home_bank,
  input  logic [15:0][3:0]  partner_bank,
  input  logic [15:0][7:0]  row,
  input  logic              write_valid,
  input  logic [15:0]       write_banks,
  input  logic [7:0]        write_row,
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
  logic [15:0]       first;
  logic [15:0]       home_served;
  logic [15:0]       unserved;
  logic [15:0]       merge_missed;
  logic [15:0]       partner_busy;
  logic [15:0]       other_below;
  logic [15:0]       others_below;
  logic [15:0]       first_unserved;
  logic [15:0]       second_missed;
  logic [15:0]       busy_replay;
  logic [15:0]       busy_first;
  logic [15:0]       unserved_below;
  logic [15:0]       unserved_pairs_below;
  logic [15:0]       free_first;
  logic [15:0]       partner_served;
  logic [15:0]       replay;
  logic [15:0]       replay_first;
  logic [15:0]       busy_miss;
  logic [15:0]       free_miss;
  logic [15:0][15:0] home_take;
  logic [15:0][15:0] partner_take;
  logic [15:0]       home_read;
  logic [15:0]       partner_read;
  logic [15:0][7:0]  home_row;
  logic [15:0][7:0]  partner_row;
  logic [15:0]       write_bank;
  logic [15:0]       partner_lanes;

  assign no_partner = partner_bit == 4'b0000;

  // home pass
  // first is registered beside pending and holds the lowest pending lane of each home bank
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      home_served[lane] = pending[lane] & (|(pair_word[lane] & first));
      unserved[lane] = pending[lane] & (|(pair_diff[lane] & first));
      merge_missed[lane] = |(cross_diff[lane] & first);
      partner_busy[lane] = |(cross_bank[lane] & first);
    end
  end

  // partner pass
  // the first unserved lane of a home bank is taken from pending alone. lower lanes of the bank
  // are there, and all of them want one word, which is not its own.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      other_below[lane] = 1'b0;
      others_below[lane] = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        other_below[lane] = other_below[lane] | (pending[lower] & pair_diff[lower][lane]);
        for (int lowest = 0; lowest < lower; lowest++) begin
          others_below[lane] = others_below[lane] | (pending[lowest] & pending[lower] & pair_diff[lowest][lower] & pair_bank[lowest][lane]);
        end
      end
      first_unserved[lane] = pending[lane] & other_below[lane] & !others_below[lane];
    end
  end

  // a lane behind a free partner bank replays unless it wants the word of the first unserved lane
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      second_missed[lane] = |(pair_diff[lane] & first_unserved);
      if (no_partner) begin
        replay[lane] = unserved[lane];
      end else if (partner_busy[lane]) begin
        replay[lane] = unserved[lane] & merge_missed[lane];
      end else begin
        replay[lane] = unserved[lane] & second_missed[lane];
      end
    end
  end

  assign partner_served = unserved & ~replay;

  // home grant of the next cycle, formed beside the replay mask to keep it off the end of the loop.
  // behind a busy partner bank it is the lowest lane that missed that bank's word. behind a free
  // one it is found among the unserved lanes as the first unserved lane is among the pending ones.
  assign busy_replay = unserved & merge_missed;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      busy_first[lane] = busy_replay[lane];
      unserved_below[lane] = 1'b0;
      unserved_pairs_below[lane] = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        busy_first[lane] = busy_first[lane] & !(busy_replay[lower] & pair_bank[lower][lane]);
        unserved_below[lane] = unserved_below[lane] | (unserved[lower] & pair_diff[lower][lane]);
        for (int lowest = 0; lowest < lower; lowest++) begin
          unserved_pairs_below[lane] = unserved_pairs_below[lane] | (unserved[lowest] & unserved[lower] & pair_diff[lowest][lower] & pair_bank[lowest][lane]);
        end
      end
      free_first[lane] = unserved[lane] & unserved_below[lane] & !unserved_pairs_below[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (no_partner) begin
        replay_first[lane] = first_unserved[lane];
      end else if (partner_busy[lane]) begin
        replay_first[lane] = busy_first[lane];
      end else begin
        replay_first[lane] = free_first[lane];
      end
    end
  end

  // ready cannot wait for the partner grant. a free partner bank serves one more word of the
  // home bank, so two unserved lanes of that bank with different words leave a replay.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      busy_miss[lane] = unserved[lane] & (no_partner | merge_missed[lane]);
      free_miss[lane] = 1'b0;
      for (int other = lane + 1; other < 16; other++) begin
        free_miss[lane] = free_miss[lane] | (unserved[other] & pair_diff[lane][other]);
      end
      free_miss[lane] = free_miss[lane] & unserved[lane] & !partner_busy[lane];
    end
  end

  assign all_served = !(|busy_miss) & !(|free_miss);

  // a home read has the bank, so the late partner take only selects the row when it is free
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      home_row[bank] = 8'h00;
      partner_row[bank] = 8'h00;
      for (int lane = 0; lane < 16; lane++) begin
        home_take[bank][lane] = first[lane] & (home_bank[lane] == 4'(bank));
        partner_take[bank][lane] = first_unserved[lane] & (partner_bank[lane] == 4'(bank));
        home_row[bank] = home_row[bank] | ({8{home_take[bank][lane]}} & row[lane]);
        partner_row[bank] = partner_row[bank] | ({8{partner_take[bank][lane]}} & row[lane]);
      end
      home_read[bank] = |home_take[bank];
      partner_read[bank] = |partner_take[bank];
    end
  end

  // table write between vectors
  assign write_issue = write_valid & (pending == 16'h0000);
  assign write_bank = {16{write_issue}} & write_banks;

  // active stage
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= 16'h0000;
      first <= 16'h0000;
      active <= 1'b0;
    end else begin
      pending <= replay | ({16{accept}} & lookup_mask);
      first <= replay_first | ({16{accept}} & first_lane);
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
      bank_enable <= home_read | partner_read | write_bank;
      bank_write <= write_bank;
      lane_served <= pending & ~replay;
      vector_done <= active & all_served;
    end
  end

  // rows load in every cycle, a write only while no lane is pending
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      if (home_read[bank]) begin
        bank_row[bank] <= home_row[bank];
      end else begin
        bank_row[bank] <= partner_row[bank] | ({8{write_bank[bank]}} & write_row);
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
