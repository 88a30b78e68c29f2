module plu_a1_status_delta (
  input  logic hclk,
  input  logic hresetn,
  input  logic served_write,
  input  logic status_word,
  input  logic hwdata1,
  input  logic write_forced,
  output logic write_forced_read
);

  // served_write is served && hwrite of the address phase, and status_word its STATUS decode
  logic eco_status_write;
  logic eco_write_forced;
  logic reset_inverted;
  logic reset_late_n;

  // hresetn has no hold buffer behind its input buffer, and the spare flops
  // stand near it, so the reset reaches them through two spare inverters
  INVx1_ASAP7_75t_L u_hold_first (
    .A (hresetn),
    .Y (reset_inverted)
  );

  INVx1_ASAP7_75t_L u_hold_second (
    .A (reset_inverted),
    .Y (reset_late_n)
  );

  always_ff @(posedge hclk) begin
    if (!reset_late_n) begin
      eco_status_write <= 1'b0;
      eco_write_forced <= 1'b0;
    end else begin
      eco_status_write <= served_write && status_word;
      eco_write_forced <= write_forced || (eco_write_forced && !(eco_status_write && hwdata1));
    end
  end

  assign write_forced_read = status_word && eco_write_forced;

endmodule
