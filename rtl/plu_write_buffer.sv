module plu_write_buffer (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              ports_open,
  input  logic [2:0]        bank_shift,
  input  logic [3:0]        position_mask,
  input  logic              table_valid,
  input  logic [11:0]       table_addr,
  input  logic [63:0]       table_data,
  output logic              table_ready,
  input  logic              write_issue,
  output logic              write_valid,
  output logic [15:0]       write_banks,
  output logic [7:0]        write_row,
  output logic [63:0]       write_data
);

  logic        take;
  logic [15:0] address_banks;

  assign table_ready = ports_open & (!write_valid | write_issue);
  assign take = table_valid & table_ready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_valid <= 1'b0;
    end else if (take) begin
      write_valid <= 1'b1;
    end else if (write_issue) begin
      write_valid <= 1'b0;
    end
  end

  // banks of the word's position in every copy
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      address_banks[bank] = ((4'(bank) ^ table_addr[3:0]) & position_mask) == 4'b0000;
    end
  end

  // the word is split by mode on entry, which is safe because the mode changes only with the
  // buffer empty. it loads whenever the buffer can take one, so the late table_valid only sets valid.
  always_ff @(posedge clk) begin
    if (table_ready) begin
      write_banks <= address_banks;
      write_row <= 8'(table_addr >> bank_shift);
      write_data <= table_data;
    end
  end

endmodule
