module plu_write_buffer (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        ports_open,
  input  logic        table_valid,
  input  logic [11:0] table_addr,
  input  logic [63:0] table_data,
  output logic        table_ready,
  input  logic        write_issue,
  output logic        write_valid,
  output logic [11:0] write_addr,
  output logic [63:0] write_data
);

  logic take;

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

  // the word loads whenever the buffer can take one, so the late table_valid only sets valid
  always_ff @(posedge clk) begin
    if (table_ready) begin
      write_addr <= table_addr;
      write_data <= table_data;
    end
  end

endmodule
