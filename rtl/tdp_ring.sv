module tdp_ring
  import tdp_pkg::*;
(
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic                              config_rst_n,

  input  logic                              ring_in_valid,
  input  logic [RING_WIDTH-1:0]             ring_in_data,
  output logic                              ring_out_valid,
  output logic [RING_WIDTH-1:0]             ring_out_data,

  output logic                              write_request,
  output logic [REGISTER_ADDRESS_WIDTH-1:0] write_address,
  output logic [REGISTER_DATA_WIDTH-1:0]    write_data,
  input  logic                              write_acknowledge
);

  localparam int PACKET_BYTES = 8;

  logic [2:0]                        byte_count;
  logic                              consume;
  logic [REGISTER_ADDRESS_WIDTH-1:0] packet_address;
  logic [RING_WIDTH-1:0]             packet_data_high;
  logic                              packet_done;
  logic                              head_for_us;

  logic                              buffer_full;
  logic [REGISTER_ADDRESS_WIDTH-1:0] buffer_address;
  logic [REGISTER_DATA_WIDTH-1:0]    buffer_data;

  logic                              acknowledge_synced;
  logic                              hold_load;

  logic                              listening;
  logic                              byte_valid;

  // after a ring reset the input is ignored until valid has been low for a cycle,
  // so a packet cut by the reset is never decoded from its middle
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      listening <= 1'b0;
    end else if (!ring_in_valid) begin
      listening <= 1'b1;
    end
  end

  assign byte_valid = ring_in_valid && listening;

  // packet framing
  // a cycle without valid ends a packet, so a truncated packet never shifts the next one
  assign head_for_us = (byte_count == 3'd0) && (ring_in_data == '0);
  assign packet_done = byte_valid && (byte_count == 3'd3) && consume;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count <= 3'd0;
      consume <= 1'b0;
    end else if (!byte_valid) begin
      byte_count <= 3'd0;
      consume <= 1'b0;
    end else begin
      byte_count <= (byte_count == 3'(PACKET_BYTES - 1)) ? 3'd0 : byte_count + 3'd1;
      if (byte_count == 3'd0) begin
        consume <= head_for_us;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_valid && consume && byte_count == 3'd1) begin
      packet_address <= ring_in_data;
    end
    if (byte_valid && consume && byte_count == 3'd2) begin
      packet_data_high <= ring_in_data;
    end
  end

  // forwarding, hop count decremented
  // the port valid has a synchronous reset, so it changes only on ring clock edges
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= byte_valid && !head_for_us && !(consume && byte_count != 3'd0);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge ring_clk) begin
    if (byte_count == 3'd0) begin
      ring_out_data <= ring_in_data - 8'd1;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // one-entry write buffer
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      buffer_full <= 1'b0;
    end else if (packet_done) begin
      buffer_full <= 1'b1;
    end else if (hold_load) begin
      buffer_full <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (packet_done && (!buffer_full || hold_load)) begin
      buffer_address <= packet_address;
      buffer_data <= {packet_data_high, ring_in_data};
    end
  end

  // four-phase handshake to the core
  // The acknowledge synchroniser is kept through a ring reset, so that a new request waits until the core has
  // dropped the acknowledge of a write that was in flight.
  tdp_sync acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (config_rst_n),
    .d     (write_acknowledge),
    .q     (acknowledge_synced)
  );

  assign hold_load = buffer_full && !write_request && !acknowledge_synced;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_request <= 1'b0;
    end else if (hold_load) begin
      write_request <= 1'b1;
    end else if (acknowledge_synced) begin
      write_request <= 1'b0;
    end
  end

  // hold registers have no reset so that a reset of either domain cannot change a write in flight
  always_ff @(posedge ring_clk) begin
    if (hold_load) begin
      write_address <= buffer_address;
      write_data <= buffer_data;
    end
  end

endmodule
