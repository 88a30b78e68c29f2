module plu_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [2:0]  mode,
  output logic        mode_write,
  output logic        clear_write,
  input  logic        mode_busy,
  input  logic        snapshot_valid,
  input  logic [2:0]  applied_mode,
  input  logic [31:0] vectors,
  input  logic [31:0] replays,
  input  logic [31:0] partner,
  input  logic [31:0] writes
);

  localparam logic [5:0] ADDR_MODE = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_VECTORS = 6'h04;
  localparam logic [5:0] ADDR_REPLAYS = 6'h05;
  localparam logic [5:0] ADDR_PARTNER = 6'h06;
  localparam logic [5:0] ADDR_WRITES = 6'h07;

  logic [5:0]  word;
  logic        transfer;
  logic        mapped;
  logic        served;
  logic        mode_write_phase;
  logic        control_write_phase;
  logic        error_first;
  logic        error_second;
  logic [2:0]  mode_read;
  logic [31:0] read_value;
  logic        read_bit1;
  logic [31:0] read_data;

  // address phase
  assign word = haddr[7:2];
  assign transfer = hsel && hready && htrans[1];
  assign mapped = (word[5:3] == 3'd0) && (word[2:0] != 3'd3);
  assign served = transfer && (hsize == 3'd2) && (haddr[1:0] == 2'd0) && mapped;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mode_write_phase <= 1'b0;
      control_write_phase <= 1'b0;
    end else begin
      mode_write_phase <= served && hwrite && (word == ADDR_MODE);
      control_write_phase <= served && hwrite && (word == ADDR_CONTROL);
    end
  end

  // two-cycle error
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first <= transfer && !served;
      error_second <= error_first;
    end
  end

  assign hreadyout = !error_first;
  assign hresp = error_first || error_second;

  // data phase writes
  assign mode_write = mode_write_phase && (hwdata[2:0] <= 3'd4);
  assign clear_write = control_write_phase && hwdata[0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mode <= 3'd4;
    end else if (mode_write) begin
      mode <= hwdata[2:0];
    end
  end

  // read mux
  // hrdata is registered before MODE takes a write, so a read in the data
  // phase of a MODE write takes hwdata and MODE_BUSY set from that write
  assign mode_read = mode_write ? hwdata[2:0] : mode;

  always_comb begin
    read_value = 32'd0;
    case (word)
      ADDR_MODE: read_value[2:0] = mode_read;
      ADDR_STATUS: begin
        read_value[0] = mode_busy || mode_write;
        read_value[6:4] = snapshot_valid ? applied_mode : 3'd0;
      end
      ADDR_VECTORS: read_value = snapshot_valid ? vectors : 32'd0;
      ADDR_REPLAYS: read_value = snapshot_valid ? replays : 32'd0;
      ADDR_PARTNER: read_value = snapshot_valid ? partner : 32'd0;
      ADDR_WRITES: read_value = snapshot_valid ? writes : 32'd0;
      default: read_value = 32'd0;
    endcase
  end

  // spare gate on bit 1 for STATUS.WRITE_FORCED in the metal-only revision
  plu_eco_or u_eco_status (
    .a (read_value[1]),
    .y (read_bit1)
  );

  assign read_data = {read_value[31:2], read_bit1, read_value[0]};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (served && !hwrite) begin
      hrdata <= read_data;
    end else begin
      hrdata <= 32'd0;
    end
  end

endmodule
