module plu_request (
  input  logic              clk,
  input  logic              load,
  input  logic [2:0]        bank_shift,
  input  logic [3:0]        position_mask,
  input  logic [3:0]        partner_bit,
  input  logic [191:0]      lookup_index,
  output logic [15:0][15:0] pair_bank,
  output logic [15:0][15:0] pair_word,
  output logic [15:0][15:0] cross_bank,
  output logic [15:0][15:0] cross_word,
  output logic [15:0][3:0]  position,
  output logic [15:0][7:0]  row
);

  logic [3:0] copy_mask;

  assign copy_mask = ~position_mask;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [11:0] index;

    assign index = lookup_index[12*lane +: 12];

    // a lane always shares its own read
    assign pair_bank[lane][lane] = 1'b1;
    assign pair_word[lane][lane] = 1'b1;
    assign cross_bank[lane][lane] = 1'b0;
    assign cross_word[lane][lane] = 1'b0;

    always_ff @(posedge clk) begin
      if (load) begin
        position[lane] <= index[3:0] & position_mask;
        row[lane] <= 8'(index >> bank_shift);
      end
    end

    for (genvar other = lane + 1; other < 16; other++) begin : g_pair
      logic [11:0] difference;
      logic        same_position;
      logic        same_word;
      logic        same_copy;
      logic        partner_copy;
      logic        bank_q;
      logic        word_q;
      logic        cross_bank_q;
      logic        cross_word_q;

      assign difference = index ^ lookup_index[12*other +: 12];
      assign same_position = (difference[3:0] & position_mask) == 4'b0000;
      assign same_word = (difference[7:0] == 8'h00) & ((difference[11:8] & position_mask) == 4'b0000);

      // copy relation of the two lanes, a constant of the mode
      assign same_copy = (4'(lane ^ other) & copy_mask) == 4'b0000;
      assign partner_copy = (partner_bit != 4'b0000) & ((4'(lane ^ other) & copy_mask) == partner_bit);

      always_ff @(posedge clk) begin
        if (load) begin
          bank_q <= same_copy & same_position;
          word_q <= same_copy & same_word;
          cross_bank_q <= partner_copy & same_position;
          cross_word_q <= partner_copy & same_word;
        end
      end

      // both relations are symmetric
      assign pair_bank[lane][other] = bank_q;
      assign pair_bank[other][lane] = bank_q;
      assign pair_word[lane][other] = word_q;
      assign pair_word[other][lane] = word_q;
      assign cross_bank[lane][other] = cross_bank_q;
      assign cross_bank[other][lane] = cross_bank_q;
      assign cross_word[lane][other] = cross_word_q;
      assign cross_word[other][lane] = cross_word_q;
    end
  end

endmodule
