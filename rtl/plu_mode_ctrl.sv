module plu_mode_ctrl (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic [2:0] mode_received,
  input  logic       mode_received_valid,
  input  logic       active,
  input  logic       write_valid,
  input  logic       write_issue,
  output logic [2:0] mode_applied,
  output logic       mode_open,
  output logic [2:0] bank_shift,
  output logic [3:0] position_mask,
  output logic [3:0] partner_bit
);

  logic       applied_valid;
  logic       mode_differs;
  logic [2:0] occupancy;
  logic       idle;

  assign mode_differs = mode_received_valid & (!applied_valid | (mode_received != mode_applied));
  assign mode_open = mode_received_valid & applied_valid & (mode_received == mode_applied);
  assign idle = !active & !write_valid & (occupancy == 3'b000);

  // bank, read register and crossbar stages behind the grant
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      occupancy <= 3'b000;
    end else begin
      occupancy <= {occupancy[1:0], active | write_issue};
    end
  end

  // drain, then apply
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      applied_valid <= 1'b0;
      mode_applied <= 3'd4;
    end else if (mode_differs && idle) begin
      applied_valid <= 1'b1;
      mode_applied <= mode_received;
    end
  end

  // table split of the applied mode
  // it is decoded, not registered, because registered copies would be equal or complementary
  // bits that synthesis merges
  always_comb begin
    case (mode_applied)
      3'd0: begin
        bank_shift = 3'd4;
        position_mask = 4'b1111;
        partner_bit = 4'b0000;
      end
      3'd1: begin
        bank_shift = 3'd3;
        position_mask = 4'b0111;
        partner_bit = 4'b1000;
      end
      3'd2: begin
        bank_shift = 3'd2;
        position_mask = 4'b0011;
        partner_bit = 4'b0100;
      end
      3'd3: begin
        bank_shift = 3'd1;
        position_mask = 4'b0001;
        partner_bit = 4'b0010;
      end
      default: begin
        bank_shift = 3'd0;
        position_mask = 4'b0000;
        partner_bit = 4'b0001;
      end
    endcase
  end

endmodule
