module plu_bank_array (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,
  input  logic [15:0]       bank_enable,
  input  logic [15:0]       bank_write,
  input  logic [15:0][7:0]  bank_row,
  input  logic [63:0]       bank_write_data,
  output logic [15:0][63:0] read_data
);

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [63:0] sram_data;
    logic        read_pending;
    logic        read_clk;
    logic [63:0] read_q;

    plu_sram u_sram (
      .clk          (clk),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .row          (bank_row[bank]),
      .write_data   (bank_write_data),
      .read_data    (sram_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= bank_enable[bank] & !bank_write[bank];
      end
    end

    // read register
    plu_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= sram_data;
    end

    assign read_data[bank] = read_q;
  end

endmodule
