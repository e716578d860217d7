// Register port
module wga_reg_port
  import wga_pkg::*;
(
  input  logic               cfg_clk,
  input  logic               cfg_rst,
  input  logic               core_clk,
  input  logic               cfg_rst_core,
  input  logic               core_busy,

  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [15:0]        reg_addr,
  input  logic [LABEL_W-1:0] reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  output logic [LABEL_W-1:0] slice_base,
  input  logic [7:0]         flag_errors,
  input  logic [7:0]         framing_errors,
  input  logic [7:0]         short_chunks,
  input  logic [31:0]        records,
  input  logic [31:0]        chunks
);

  localparam logic [31:0] BLOCK_ID = 32'h5747_0100 + 32'(LANES);

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_SLICE_BASE = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_RECORDS = 16'h000C;
  localparam logic [15:0] ADDRESS_CHUNKS = 16'h0010;

  // cfg side: request and its bus, held from the request edge
  logic        request_launch;
  logic        write_hold;
  logic [15:0] address_hold;
  logic [LABEL_W-1:0] wdata_hold;
  logic        ack_seen;
  logic        ack_core;
  logic [31:0] read_data;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_launch <= 1'b0;
    end else begin
      request_launch <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reg_req && !request_launch) begin
      write_hold <= reg_write;
      address_hold <= reg_addr;
      wdata_hold <= reg_wdata;
    end
  end

  wga_sync u_ack_sync (
    .clk      (cfg_clk),
    .data_in  (ack_core),
    .data_out (ack_seen)
  );

  // Load the read data as the acknowledge rises and hold it while it is high.
  // The core side keeps read_data still from its access until the next one.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_seen;
      if (ack_seen && !reg_ack) begin
        reg_rdata <= read_data;
      end
    end
  end

  // core side: one access per request, never while the core is in reset
  logic request_seen;
  logic access;

  wga_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request_launch),
    .data_out (request_seen)
  );

  assign access = request_seen && !ack_core && !core_busy && !cfg_rst_core;

  always_ff @(posedge core_clk) begin
    if (cfg_rst_core) begin
      ack_core <= 1'b0;
    end else if (access) begin
      ack_core <= 1'b1;
    end else if (!request_seen) begin
      ack_core <= 1'b0;
    end
  end

  // register file
  always_ff @(posedge core_clk) begin
    if (access && write_hold && (address_hold == ADDRESS_SLICE_BASE)) begin
      slice_base <= wdata_hold;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      if (write_hold) begin
        read_data <= '0;
      end else begin
        case (address_hold)
          ADDRESS_ID: read_data <= BLOCK_ID;
          ADDRESS_SLICE_BASE: read_data <= 32'(slice_base);
          ADDRESS_STATUS: read_data <= {8'h00, short_chunks, framing_errors, flag_errors};
          ADDRESS_RECORDS: read_data <= records;
          ADDRESS_CHUNKS: read_data <= chunks;
          default: read_data <= '0;
        endcase
      end
    end
  end

endmodule
