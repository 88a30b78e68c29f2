module plu_request (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              load,
  input  logic [2:0]        bank_shift,
  input  logic [3:0]        position_mask,
  input  logic [3:0]        partner_bit,
  input  logic [15:0]       lookup_mask,
  input  logic [191:0]      lookup_index,
  output logic [15:0]       first_lane,
  output logic [15:0][15:0] pair_bank,
  output logic [15:0][15:0] pair_word,
  output logic [15:0][15:0] pair_diff,
  output logic [15:0][15:0] cross_bank,
  output logic [15:0][15:0] cross_diff,
  output logic [15:0][3:0]  home_bank,
  output logic [15:0][3:0]  partner_bank,
  output logic [15:0][7:0]  row
);

  logic [3:0]        copy_mask;
  logic [15:0][15:0] next_pair_bank;

  assign copy_mask = ~position_mask;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [11:0] index;
    logic        load_clk;
    logic [3:0]  lane_home;
    logic [3:0]  home_q;
    logic [3:0]  partner_q;
    logic [7:0]  row_q;

    assign index = lookup_index[12*lane +: 12];

    // a gate per lane keeps the load enable off several hundred register inputs
    plu_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    assign next_pair_bank[lane][lane] = 1'b1;
    assign pair_bank[lane][lane] = 1'b1;
    assign pair_word[lane][lane] = 1'b1;
    assign pair_diff[lane][lane] = 1'b0;
    assign cross_bank[lane][lane] = 1'b0;
    assign cross_diff[lane][lane] = 1'b0;

    assign lane_home = (4'(lane) & copy_mask) | (index[3:0] & position_mask);

    always_ff @(posedge load_clk) begin
      home_q <= lane_home;
      partner_q <= lane_home ^ partner_bit;
      row_q <= 8'(index >> bank_shift);
    end

    assign home_bank[lane] = home_q;
    assign partner_bank[lane] = partner_q;
    assign row[lane] = row_q;

    for (genvar other = lane + 1; other < 16; other++) begin : g_pair
      logic [11:0] difference;
      logic        same_position;
      logic        same_word;
      logic        same_copy;
      logic        partner_copy;
      logic        bank_q;
      logic        word_q;
      logic        diff_q;
      logic        cross_bank_q;
      logic        cross_diff_q;

      assign difference = index ^ lookup_index[12*other +: 12];
      assign same_position = (difference[3:0] & position_mask) == 4'b0000;
      assign same_word = (difference[7:0] == 8'h00) & ((difference[11:8] & position_mask) == 4'b0000);

      // copy relation of the two lanes, a constant of the mode
      assign same_copy = (4'(lane ^ other) & copy_mask) == 4'b0000;
      assign partner_copy = (partner_bit != 4'b0000) & ((4'(lane ^ other) & copy_mask) == partner_bit);

      assign next_pair_bank[lane][other] = same_copy & same_position;
      assign next_pair_bank[other][lane] = same_copy & same_position;

      always_ff @(posedge load_clk) begin
        bank_q <= same_copy & same_position;
        word_q <= same_copy & same_word;
        diff_q <= same_copy & same_position & !same_word;
        cross_bank_q <= partner_copy & same_position;
        cross_diff_q <= partner_copy & same_position & !same_word;
      end

      // every relation is symmetric
      assign pair_bank[lane][other] = bank_q;
      assign pair_bank[other][lane] = bank_q;
      assign pair_word[lane][other] = word_q;
      assign pair_word[other][lane] = word_q;
      assign pair_diff[lane][other] = diff_q;
      assign pair_diff[other][lane] = diff_q;
      assign cross_bank[lane][other] = cross_bank_q;
      assign cross_bank[other][lane] = cross_bank_q;
      assign cross_diff[lane][other] = cross_diff_q;
      assign cross_diff[other][lane] = cross_diff_q;
    end
  end

  // home grant of the first grant cycle, lowest enabled lane of each home bank
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      first_lane[lane] = lookup_mask[lane];
      for (int lower = 0; lower < lane; lower++) begin
        first_lane[lane] = first_lane[lane] & !(lookup_mask[lower] & next_pair_bank[lower][lane]);
      end
    end
  end

endmodule
