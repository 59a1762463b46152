`timescale 1ns / 1ps

module tdp_config_tb;
  import tdp_pkg::*;

  localparam real CLOCK_NS = 7.27;
  localparam real RING_NS = 40.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLOCK_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // resets as the top makes them
  logic core_rst_n;
  logic ring_domain_rst_n;
  logic config_rst_n;

  tdp_reset_sync core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tdp_reset_sync ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (ring_domain_rst_n)
  );

  tdp_reset_sync config_reset (
    .clk       (clk),
    .rst_n     (rst_n || ring_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (config_rst_n)
  );

  logic                                            ring_in_valid = 1'b0;
  logic [RING_WIDTH-1:0]                           ring_in_data = '0;
  logic                                            ring_out_valid;
  logic [RING_WIDTH-1:0]                           ring_out_data;
  logic                                            write_request;
  logic [REGISTER_ADDRESS_WIDTH-1:0]               write_address;
  logic [REGISTER_DATA_WIDTH-1:0]                  write_data;
  logic                                            write_acknowledge;
  logic                                            frame_start = 1'b0;
  logic                                            frame_parity = 1'b0;
  logic [ROW_WIDTH-1:0]                            rows_per_frame;
  logic [1:0][WEIGHT_LEVELS-1:0][WEIGHT_WIDTH-1:0] weights;
  logic [1:0][LAMBDA_WIDTH-1:0]                    prior;
  logic [1:0][THRESHOLD_WIDTH-1:0]                 threshold;
  logic [1:0]                                      edge_west;
  logic [1:0]                                      edge_east;
  logic                                            halo_enable;
  logic                                            flush_request;

  tdp_ring ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_domain_rst_n),
    .config_rst_n      (config_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_acknowledge (write_acknowledge)
  );

  tdp_config configuration (
    .clk               (clk),
    .config_rst_n      (config_rst_n),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_acknowledge (write_acknowledge),
    .frame_start       (frame_start),
    .frame_parity      (frame_parity),
    .rows_per_frame    (rows_per_frame),
    .weights           (weights),
    .prior             (prior),
    .threshold         (threshold),
    .edge_west         (edge_west),
    .edge_east         (edge_east),
    .halo_enable       (halo_enable),
    .flush_request     (flush_request),
    .scan_en           (1'b0)
  );

  int errors = 0;
  int writes_seen = 0;
  int writes_sent = 0;
  int forwarded_bytes = 0;
  int flushes_seen = 0;
  int flushes_expected = 0;
  longint latest_write_ps = 0;
  bit corrupt = 1'b0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
    errors++;
  endtask

  // reference set, one configuration of the register map
  typedef struct packed {
    logic [WEIGHT_LEVELS-1:0][WEIGHT_WIDTH-1:0] weights;
    logic [ROW_WIDTH-1:0]                       rows;
    logic                                       west;
    logic                                       east;
    logic [LAMBDA_WIDTH-1:0]                    prior;
    logic [THRESHOLD_WIDTH-1:0]                 threshold;
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t value;
    for (int level = 0; level < WEIGHT_LEVELS; level++) begin
      value.weights[level] = (level == WEIGHT_LEVELS - 1) ? 8'd0 : 8'd255;
    end
    value.rows = 9'd480;
    value.west = 1'b1;
    value.east = 1'b1;
    value.prior = 16'd1024;
    value.threshold = 16'd0;
    return value;
  endfunction

  settings_t model_shadow;
  settings_t model_bank [2];
  logic      model_commit;
  logic      model_latest;
  logic      model_halo;
  logic [ROW_WIDTH-1:0] model_rows;

  // expected register writes in ring order; a ring reset makes the ones in flight optional
  typedef struct packed {
    logic [7:0]  address;
    logic [15:0] data;
    logic        optional;
    logic [63:0] sampled_ps;
  } write_t;

  write_t expected_writes [$];

  // core-side model, stepped at each falling clk edge from what the rising edge took
  logic acknowledge_before = 1'b0;
  logic frame_start_taken = 1'b0;
  logic frame_parity_taken = 1'b0;
  logic [7:0] address_taken;
  logic [15:0] data_taken;
  bit model_on = 1'b0;

  always @(posedge clk) begin
    frame_start_taken <= frame_start;
    frame_parity_taken <= frame_parity;
    address_taken <= write_address;
    data_taken <= write_data;
  end

  task automatic model_reset();
    model_shadow = reset_settings();
    model_bank[0] = reset_settings();
    model_bank[1] = reset_settings();
    model_commit = 1'b0;
    model_latest = 1'b0;
    model_halo = 1'b0;
    model_rows = 9'd480;
  endtask

  task automatic take_write(input logic [7:0] address, input logic [15:0] data, output bit shadow_write,
                            output bit commit_write);
    write_t wanted;
    logic [63:0] landed_ps;
    landed_ps = 64'(int'(($realtime - CLOCK_NS / 2.0) * 1000.0));
    shadow_write = 1'b0;
    commit_write = 1'b0;
    writes_seen++;

    // match against the ring order
    forever begin
      if (expected_writes.size() == 0) begin
        fail($sformatf("write %h <= %h that was never sent", address, data));
        break;
      end
      wanted = expected_writes.pop_front();
      if (wanted.address == address && wanted.data == data) begin
        // applied at most 2 ring cycles and 4 core cycles after the edge that samples byte 3, never before it
        if (!wanted.optional && longint'(landed_ps - wanted.sampled_ps) > latest_write_ps) begin
          latest_write_ps = longint'(landed_ps - wanted.sampled_ps);
        end
        if (!wanted.optional && (landed_ps < wanted.sampled_ps
            || landed_ps - wanted.sampled_ps > 64'(int'((2.0 * RING_NS + 4.0 * CLOCK_NS) * 1000.0)))) begin
          fail($sformatf("write %h <= %h applied %0d ps after its byte 3", address, data,
                         landed_ps - wanted.sampled_ps));
        end
        break;
      end
      if (!wanted.optional) begin
        fail($sformatf("write %h <= %h, expected %h <= %h", address, data, wanted.address, wanted.data));
        break;
      end
    end

    if (address < 8'h10) begin
      model_shadow.weights[address[3:0]] = data[7:0];
      shadow_write = 1'b1;
    end else if (address == 8'h10) begin
      if (data[8:0] >= 9'd2 && data[8:0] <= 9'd480) begin
        model_shadow.rows = data[8:0];
        shadow_write = 1'b1;
      end
    end else if (address == 8'h11) begin
      model_shadow.west = data[0];
      model_shadow.east = data[1];
      shadow_write = 1'b1;
    end else if (address == 8'h12) begin
      model_shadow.prior = data;
      shadow_write = 1'b1;
    end else if (address == 8'h13) begin
      model_shadow.threshold = data;
      shadow_write = 1'b1;
    end else if (address == 8'h14) begin
      flushes_expected++;
    end else if (address == 8'h15) begin
      commit_write = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    bit shadow_write;
    bit commit_write;
    settings_t old_shadow;
    logic old_commit;
    if (!config_rst_n) begin
      model_reset();
      acknowledge_before = 1'b0;
    end else if (model_on) begin
      old_shadow = model_shadow;
      old_commit = model_commit;
      shadow_write = 1'b0;
      commit_write = 1'b0;
      if (write_acknowledge && !acknowledge_before) begin
        take_write(address_taken, data_taken, shadow_write, commit_write);
      end
      acknowledge_before = write_acknowledge;

      // a frame start sees the state before a write of the same edge
      if (frame_start_taken) begin
        if (old_commit) begin
          model_bank[frame_parity_taken] = old_shadow;
          model_rows = old_shadow.rows;
        end else begin
          model_bank[frame_parity_taken] = model_bank[model_latest];
        end
        model_latest = frame_parity_taken;
        model_halo = 1'b1;
      end
      if (commit_write) begin
        model_commit = 1'b1;
      end else if (frame_start_taken || shadow_write) begin
        model_commit = 1'b0;
      end
    end

    // outputs against the model
    if (model_on && config_rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (weights[bank] !== model_bank[bank].weights) begin
          fail($sformatf("bank %0d weights %h, expected %h", bank, weights[bank], model_bank[bank].weights));
        end
        if (prior[bank] !== model_bank[bank].prior || threshold[bank] !== model_bank[bank].threshold) begin
          fail($sformatf("bank %0d prior %h threshold %h, expected %h %h", bank, prior[bank], threshold[bank],
                         model_bank[bank].prior, model_bank[bank].threshold));
        end
        if (edge_west[bank] !== model_bank[bank].west || edge_east[bank] !== model_bank[bank].east) begin
          fail($sformatf("bank %0d edge modes %b %b, expected %b %b", bank, edge_west[bank], edge_east[bank],
                         model_bank[bank].west, model_bank[bank].east));
        end
      end
      if (rows_per_frame !== model_rows) begin
        fail($sformatf("rows per frame %0d, expected %0d", rows_per_frame, model_rows));
      end
      if (halo_enable !== model_halo) begin
        fail($sformatf("halo_enable %b, expected %b", halo_enable, model_halo));
      end
    end
  end

  always @(posedge clk) begin
    if (flush_request) begin
      flushes_seen++;
    end
  end

  // ring driver
  logic forward_now = 1'b0;
  logic [7:0] forward_byte;
  logic expect_out_valid = 1'b0;
  logic [7:0] expect_out_data;
  bit ring_check_on = 1'b0;

  task automatic ring_byte(input logic valid, input logic [7:0] data, input logic forwarded, input logic head = 1'b0);
    @(posedge ring_clk);
    #1;
    ring_in_valid = valid;
    ring_in_data = data;
    forward_now = valid && forwarded;
    forward_byte = data;
    forward_head = head;
  endtask

  // sends one packet; cut stops it after that many bytes; gap adds idle cycles after it
  task automatic send_packet(input logic [7:0] hop, input logic [7:0] address, input logic [15:0] data,
                             input int gap, input int cut = 8);
    logic [7:0] bytes [8];
    write_t entry;
    bytes[0] = hop;
    bytes[1] = address;
    bytes[2] = data[15:8];
    bytes[3] = data[7:0];
    for (int k = 4; k < 8; k++) begin
      bytes[k] = 8'($urandom);
    end
    for (int k = 0; k < cut; k++) begin
      ring_byte(1'b1, bytes[k], hop != 8'd0, k == 0);
      if (k == 3 && hop == 8'd0) begin
        entry.address = address;
        entry.data = data;
        if (corrupt && writes_sent == 10) begin
          entry.data[3] = ~entry.data[3];
        end
        entry.optional = 1'b0;
        entry.sampled_ps = 64'(int'(($realtime - 1.0 + RING_NS) * 1000.0));
        expected_writes.push_back(entry);
        writes_sent++;
      end
    end
    if (cut < 8 && gap == 0) begin
      gap = 1;
    end
    for (int k = 0; k < gap; k++) begin
      ring_byte(1'b0, 8'($urandom), 1'b0);
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] data, input int gap = 0);
    send_packet(8'd0, address, data, gap);
  endtask

  task automatic ring_idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      ring_byte(1'b0, 8'($urandom), 1'b0);
    end
  endtask

  // forwarding check: each forwarded byte leaves one ring cycle later, the hop count decremented
  logic forward_head = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_check_on) begin
      if (ring_out_valid !== expect_out_valid) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_out_valid));
      end else if (expect_out_valid && ring_out_data !== expect_out_data) begin
        fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expect_out_data));
      end
      if (ring_out_valid) begin
        forwarded_bytes++;
      end
    end
    expect_out_valid <= forward_now && ring_domain_rst_n;
    expect_out_data <= forward_head ? forward_byte - 8'd1 : forward_byte;
  end

  // frame starts from the core side
  bit frames_on = 1'b0;
  int frame_gap = 30;
  int frames = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      frame_start <= 1'b0;
      frame_parity <= 1'b1;
    end else if (frames_on && $urandom_range(0, frame_gap) == 0) begin
      frame_start <= 1'b1;
      frame_parity <= ~frame_parity;
      frames++;
    end else begin
      frame_start <= 1'b0;
    end
  end

  task automatic frame_now();
    @(negedge clk);
    frames_on = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    frame_start = 1'b1;
    frame_parity = ~frame_parity;
    frames++;
    @(posedge clk);
    #1;
    frame_start = 1'b0;
  endtask

  task automatic settle();
    ring_idle(12);
    repeat (4) @(posedge clk);
  endtask

  task automatic check_value(input string what, input logic [31:0] got, input logic [31:0] wanted);
    if (got !== wanted) begin
      fail($sformatf("%s is %h, expected %h", what, got, wanted));
    end
  endtask

  // ring reset while a write is in flight; nothing may be invented or corrupted
  task automatic ring_reset_alone(input int delay_ns);
    fork
      begin
        write_register(8'h05, 16'h00A5);
        write_register(8'h13, 16'h1234);
      end
      begin
        #(delay_ns);
        for (int k = 0; k < expected_writes.size(); k++) begin
          expected_writes[k].optional = 1'b1;
        end
        ring_rst_n = 1'b0;
        #1;
        if (ring_out_valid !== expect_out_valid && ring_check_on) begin
          fail("ring_out_valid changed at the reset edge");
        end
        #(3 * RING_NS);
        ring_rst_n = 1'b1;
      end
    join
    // bytes after the reset are ignored until valid has been low
    ring_idle(1);
    for (int k = 0; k < expected_writes.size(); k++) begin
      expected_writes[k].optional = 1'b1;
    end
    settle();
    while (expected_writes.size() > 0 && expected_writes[0].optional) begin
      void'(expected_writes.pop_front());
    end
  endtask

  initial begin
    int weight_order [16];
    corrupt = $test$plusargs("corrupt");

    // configuration reset, both domains low together from the start
    #200;
    ring_rst_n = 1'b1;
    #200;
    rst_n = 1'b1;
    ring_idle(4);
    repeat (4) @(posedge clk);
    model_on = 1'b1;
    ring_check_on = 1'b1;
    check_value("halo_enable after reset", 32'(halo_enable), 32'd0);
    check_value("rows after reset", 32'(rows_per_frame), 32'd480);

    // writes without commit, the frame keeps the old set
    write_register(8'h03, 16'h0011);
    write_register(8'h13, 16'h0200);
    settle();
    frame_now();
    repeat (3) @(posedge clk);
    check_value("threshold[0] without commit", 32'(threshold[0]), 32'd0);
    check_value("halo_enable after a frame start", 32'(halo_enable), 32'd1);

    // commit loads the next frame's bank only
    write_register(8'h15, 16'h0000);
    settle();
    frame_now();
    repeat (3) @(posedge clk);
    check_value("threshold[1] after commit", 32'(threshold[1]), 32'h0200);
    check_value("weight 3 of bank 1 after commit", 32'(weights[1][3]), 32'h11);
    check_value("threshold[0] kept", 32'(threshold[0]), 32'd0);

    // the next frame without a commit repeats the last set
    frame_now();
    repeat (3) @(posedge clk);
    check_value("threshold[0] repeats the last set", 32'(threshold[0]), 32'h0200);

    // every register back to back at the minimum spacing, then commit
    for (int level = 0; level < 16; level++) begin
      weight_order[level] = level;
    end
    weight_order.shuffle();
    for (int k = 0; k < 16; k++) begin
      write_register(8'(weight_order[k]), 16'($urandom));
    end
    write_register(8'h10, 16'd24);
    write_register(8'h11, 16'h0002);
    write_register(8'h12, 16'(16'h8000 | $urandom));
    write_register(8'h13, 16'd5000);
    write_register(8'h10, 16'd481);
    write_register(8'h10, 16'd1);
    write_register(8'h10, 16'h0200);
    write_register(8'h15, 16'h0000);
    write_register(8'h40, 16'hFFFF);
    write_register(8'h14, 16'h0000);
    settle();
    frame_now();
    repeat (3) @(posedge clk);
    check_value("rows after commit", 32'(rows_per_frame), 32'd24);
    check_value("threshold after commit", 32'(threshold[frame_parity]), 32'd5000);

    // a frame start in the middle of a table write keeps the old set
    fork
      begin
        for (int k = 0; k < 16; k++) begin
          write_register(8'(k), 16'(k * 7));
        end
      end
      begin
        #(6 * 8 * RING_NS);
        frame_now();
      end
    join
    write_register(8'h15, 16'h0000);
    settle();
    frame_now();
    repeat (3) @(posedge clk);
    check_value("weight 9 after the table and commit", 32'(weights[frame_parity][9]), 32'd63);

    // forwarding, mixed with own packets and packets cut short
    for (int k = 0; k < 40; k++) begin
      case ($urandom_range(0, 5))
        0: send_packet(8'(1 + $urandom_range(0, 3)), 8'($urandom), 16'($urandom), 0);
        1: send_packet(8'd0, 8'($urandom_range(0, 21)), 16'($urandom), $urandom_range(0, 2));
        2: send_packet(8'(1 + $urandom_range(0, 200)), 8'($urandom), 16'($urandom), $urandom_range(0, 3),
                       $urandom_range(1, 8));
        3: send_packet(8'd0, 8'($urandom_range(0, 21)), 16'($urandom), $urandom_range(1, 3), $urandom_range(1, 8));
        4: send_packet(8'd255, 8'($urandom), 16'($urandom), 0);
        default: send_packet(8'd0, 8'h13, 16'($urandom), 0);
      endcase
    end
    settle();

    // frame starts running on the core side while writes arrive
    frame_gap = 40;
    frames_on = 1'b1;
    for (int k = 0; k < 300; k++) begin
      case ($urandom_range(0, 3))
        0: write_register(8'h15, 16'h0000, $urandom_range(0, 1));
        1: send_packet(8'd2, 8'($urandom), 16'($urandom), 0);
        default: write_register(8'($urandom_range(0, 20)), 16'($urandom), $urandom_range(0, 2));
      endcase
    end
    settle();

    // a core reset in the middle of a table write; the configuration keeps working
    fork
      begin
        for (int k = 0; k < 16; k++) begin
          write_register(8'(k), 16'($urandom));
        end
        write_register(8'h15, 16'h0000);
      end
      begin
        #(5 * 8 * RING_NS + 13);
        rst_n = 1'b0;
        frames_on = 1'b0;
        #(4 * 8 * RING_NS);
        rst_n = 1'b1;
      end
    join
    settle();
    frame_now();
    repeat (3) @(posedge clk);
    check_value("parity after a core reset", 32'(frame_parity), 32'd0);

    // a core reset after a frame of parity 0, and the next frame of parity 0 keeps that frame's set
    write_register(8'h13, 16'h0A0A);
    write_register(8'h15, 16'h0000);
    settle();
    frame_now();
    write_register(8'h13, 16'h0B0B);
    write_register(8'h15, 16'h0000);
    settle();
    frame_now();
    repeat (3) @(posedge clk);
    check_value("threshold[1] before the core reset", 32'(threshold[1]), 32'h0A0A);
    check_value("threshold[0] before the core reset", 32'(threshold[0]), 32'h0B0B);
    rst_n = 1'b0;
    #(5 * CLOCK_NS);
    rst_n = 1'b1;
    settle();
    frame_now();
    repeat (3) @(posedge clk);
    check_value("parity after the second core reset", 32'(frame_parity), 32'd0);
    check_value("threshold[0] after the second core reset", 32'(threshold[0]), 32'h0B0B);

    // a ring reset alone at several points of a write
    for (int k = 0; k < 12; k++) begin
      ring_reset_alone(37 + k * 53);
    end
    write_register(8'h13, 16'hBEEF);
    write_register(8'h15, 16'h0000);
    settle();
    frame_now();
    repeat (3) @(posedge clk);
    check_value("threshold after ring resets", 32'(threshold[frame_parity]), 32'hBEEF);

    // more frames with writes after the resets
    frames_on = 1'b1;
    frame_gap = 10;
    for (int k = 0; k < 200; k++) begin
      write_register(8'($urandom_range(0, 21)), 16'($urandom), $urandom_range(0, 1));
    end
    frames_on = 1'b0;
    settle();

    if (expected_writes.size() != 0) begin
      fail($sformatf("%0d writes never reached the registers", expected_writes.size()));
    end
    if (flushes_seen != flushes_expected) begin
      fail($sformatf("%0d flush pulses, expected %0d", flushes_seen, flushes_expected));
    end
    $display("%0d writes sent, %0d applied, %0d forwarded bytes, %0d frame starts, %0d flushes", writes_sent,
             writes_seen, forwarded_bytes, frames, flushes_seen);
    $display("FIGURE write_latency_ns %0.2f", real'(latest_write_ps) / 1000.0);
    if (errors == 0 && writes_seen > 500 && forwarded_bytes > 500) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
