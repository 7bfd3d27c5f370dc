// Gwadar-CXP top-level testbench

`timescale 1ns/1ps

module gwadar_tb;

  import phy_stim_pkg::*;
  import gwadar_ref_pkg::*;

  // Register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONFIG = 7'h01;
  localparam logic [6:0] REG_CONTROL = 7'h02;
  localparam logic [6:0] REG_RESET = 7'h03;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h05;
  localparam logic [6:0] REG_LINK_STATUS = 7'h06;
  localparam logic [6:0] REG_LINK_ERR = 7'h10;
  localparam logic [6:0] REG_LINK_EVT = 7'h11;
  localparam logic [6:0] REG_GROUP_LOSS = 7'h18;
  localparam logic [6:0] REG_DISCARDS = 7'h1C;
  localparam logic [6:0] REG_CTX_BIND = 7'h20;
  localparam logic [6:0] REG_CTX_STAT = 7'h40;
  localparam logic [31:0] CHIP_ID = 32'h4358_5031;

  // Checking modes of a context
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_SKIP_LINES = 1;
  localparam int CHECK_RESYNC = 2;

  // Pins
  logic        core_clk;
  logic        rst_n = 1'b1;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq;
  logic        phy_rst_n = 1'b1;
  logic        phy_refclk;
  wire  [3:0]  cxp_in;
  wire  [47:0] out_data;
  wire  [3:0]  out_sid;
  wire         out_valid;
  wire         out_line_start;
  wire         out_frame_end;
  wire         out_fwd_clk;
  logic        out_ready;
  logic        out_clk;

  gwadar_chip dut (
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .irq            (irq),
    .phy_rst_n      (phy_rst_n),
    .cxp_in         (cxp_in),
    .phy_refclk     (phy_refclk),
    .out_data       (out_data),
    .out_sid        (out_sid),
    .out_valid      (out_valid),
    .out_line_start (out_line_start),
    .out_frame_end  (out_frame_end),
    .out_fwd_clk    (out_fwd_clk),
    .out_ready      (out_ready),
    .out_clk        (out_clk)
  );

  // Keep each recovered clock's level, rising edge count and time when its
  // enable last fell, and its rising edge count and the time when the enable
  // last rose
  bit clock_at_disable [4];
  longint edges_at_disable [4];
  realtime disable_time [4];
  longint edges_at_enable [4];
  realtime enable_time [4];

  for (genvar channel = 0; channel < 4; channel++) begin : g_enable
    always @(negedge phy_enable[channel]) begin
      clock_at_disable[channel] = phy_clock[channel];
      edges_at_disable[channel] = longint'(edge_count[channel]);
      disable_time[channel] = $realtime;
    end

    always @(posedge phy_enable[channel]) begin
      edges_at_enable[channel] = longint'(edge_count[channel]);
      enable_time[channel] = $realtime;
    end
  end

  // Run state
  string test_name = "";
  string bench_case = "";
  real core_period_ns = 8.695;
  int errors = 0;
  string first_error = "";
  int num_contexts = 8;
  int tile_samples = 2048;
  int frame_serial = 0;

  // Report a mismatch; the run ends with one $error when any was seen
  int beat_errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // Print only the first few beat mismatches, as one slip makes every later beat differ
  function automatic void fail_beat(string message);
    beat_errors++;
    if (beat_errors <= 30) begin
      fail(message);
    end else begin
      errors++;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Core clock, rising edges at 5 ns plus whole periods. A stop skips whole
  // high phases, so that the edges after it keep their times.
  bit core_clk_stopped = 0;

  initial begin
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns < 1.0) begin
        core_period_ns = 8.695;
      end
    end
    high_ns = $floor(core_period_ns * 1000.0 / 2.0 + 0.5) / 1000.0;
    low_ns = core_period_ns - high_ns;
    core_clk = 1'b0;
    #5.0;
    forever begin
      core_clk = !core_clk_stopped;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  end

  // Output clock, 10 ns; its phase keeps its edges off the core and PHY edges
  initial begin
    out_clk = 1'b0;
    #1.237;
    forever begin
      out_clk = 1'b1;
      #5.0;
      out_clk = 1'b0;
      #5.0;
    end
  end

  // PHY reference clock
  initial begin
    phy_refclk = 1'b0;
    #2.5;
    forever begin
      #4.0;
      phy_refclk = ~phy_refclk;
    end
  end

  // SPI master

  localparam real SPI_HALF_NS = 25.0;
  realtime spi_last_end = 0.0;
  realtime spi_last_edge = 0.0;

  // SPI requests go to one process, so the frame code exists once
  logic [47:0] spi_request_bits;
  int spi_request_count = 0;
  logic [31:0] spi_reply;
  bit spi_request = 0;

  task automatic spi_frame(input logic [47:0] mosi_bits, input int bits, output logic [31:0] miso_bits);
    spi_request_bits = mosi_bits;
    spi_request_count = bits;
    spi_request = 1;
    wait (!spi_request);
    miso_bits = spi_reply;
  endtask

  // Run one frame, mode 0, MSB first; keep the bits seen on MISO after the 16th edge
  initial begin
    forever begin
      wait (spi_request);
      spi_reply = 0;

      // Keep cs_n high 100 ns between frames
      if ($realtime < spi_last_end + 100.0) begin
        #(spi_last_end + 100.0 - $realtime);
      end
      #0.013;
      spi_cs_n = 1'b0;
      spi_mosi = spi_request_bits[47];
      #(SPI_HALF_NS);
      // Change MOSI on the falling edge, half a period before the chip samples it
      for (int index = 0; index < spi_request_count; index++) begin
        spi_sclk = 1'b1;
        spi_last_edge = $realtime;
        if (index >= 16 && index < 48) begin
          spi_reply = {spi_reply[30:0], spi_miso};
        end
        #(SPI_HALF_NS);
        spi_sclk = 1'b0;
        if (index < 47) begin
          spi_mosi = spi_request_bits[46 - index];
        end
        #(SPI_HALF_NS);
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      spi_last_end = $realtime;
      spi_request = 0;
    end
  end

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] unused;
    spi_frame({1'b1, address, value, 8'h00}, 40, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    spi_frame({1'b0, address, 40'h0}, 48, value);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== want) begin
      fail($sformatf("register 0x%02h (%s): expected 0x%08h, read 0x%08h", address, what, want, value));
    end
  endtask

  // Output checking

  int check_mode [MAX_CONTEXTS];
  bit monitor_on = 0;
  bit cut_allowed = 0;
  bit expect_silent = 0;
  bit expect_line_start = 0;
  int current_ctx = -1;
  bit in_line = 0;
  longint beats_seen = 0;
  longint beats_of_ctx [MAX_CONTEXTS];
  logic [1:0] ready_history = 2'b11;
  realtime first_beat_time = 0.0;

  // Workload figures
  bit record_lines = 0;
  realtime line_times[$];
  int line_bubbles = 0;

  // Ready as the chip registers it on each rising out_clk
  always @(posedge out_clk) begin
    ready_history <= {ready_history[0], out_ready};
  end

  function automatic string beat_text(beat_t beat);
    return $sformatf("data %04h_%04h_%04h ls %0d fe %0d", beat.data[47:32], beat.data[31:16], beat.data[15:0],
                     beat.line_start, beat.frame_end);
  endfunction

  function automatic bit same_beat(beat_t a, beat_t b);
    return a.data == b.data && a.line_start == b.line_start && a.frame_end == b.frame_end;
  endfunction

  // Check one beat against the context's expected beats
  function automatic void take_beat(int sid, logic [47:0] data, logic line_start, logic frame_end);
    beat_t seen;
    beat_t want;
    bit matched;

    beats_seen++;
    if (first_beat_time == 0.0) begin
      first_beat_time = $realtime;
    end
    seen.anchor = 0;
    seen.frame = 0;
    seen.sample = 0;
    seen.data = data;
    seen.line_start = line_start;
    seen.frame_end = frame_end;

    if (sid >= num_contexts) begin
      fail($sformatf("beat with out_sid %0d, only %0d contexts", sid, num_contexts));
      return;
    end
    beats_of_ctx[sid]++;

    if (expect_silent) begin
      fail($sformatf("beat of context %0d while the port must stay silent", sid));
    end
    if (expect_line_start) begin
      expect_line_start = 0;
      if (!line_start) begin
        fail($sformatf("first beat after the output reset has no line start (context %0d)", sid));
      end
    end

    // Lines of different contexts meet only at line boundaries
    if (line_start) begin
      if (in_line && !cut_allowed) begin
        fail($sformatf("line of context %0d cut by a line of context %0d", current_ctx, sid));
      end
      current_ctx = sid;
      in_line = 1;
    end else if (!in_line) begin
      if (!cut_allowed && check_mode[sid] == CHECK_EXACT) begin
        fail_beat($sformatf("beat of context %0d outside a line: %s", sid, beat_text(seen)));
      end
    end else if (sid != current_ctx) begin
      fail($sformatf("context changes from %0d to %0d inside a line", current_ctx, sid));
    end

    case (check_mode[sid])
      CHECK_SKIP_LINES: begin
        if (line_start) begin
          matched = 0;
          while (expected[sid].size() > 0) begin
            if (expected[sid][0].line_start && same_beat(expected[sid][0], seen)) begin
              matched = 1;
              break;
            end
            void'(expected[sid].pop_front());
          end
          if (!matched) begin
            fail($sformatf("context %0d: line %s matches no expected line", sid, beat_text(seen)));
            in_line = 0;
            return;
          end
        end
      end
      CHECK_RESYNC: begin
        while (expected[sid].size() > 0 && !expected[sid][0].anchor) begin
          void'(expected[sid].pop_front());
        end
        if (expected[sid].size() == 0 || !same_beat(expected[sid][0], seen)) begin
          in_line = 0;
          return;
        end
        note($sformatf("context %0d back in step at its next frame", sid));
        check_mode[sid] = CHECK_EXACT;
      end
      default: begin
      end
    endcase

    // Compare in order
    if (expected[sid].size() == 0) begin
      fail_beat($sformatf("context %0d: unexpected beat %s", sid, beat_text(seen)));
      in_line = 0;
      return;
    end
    want = expected[sid].pop_front();
    if (!same_beat(want, seen)) begin
      fail_beat($sformatf("context %0d beat %0d (frame %0d sample %0d): expected %s, seen %s", sid, beats_of_ctx[sid] - 1,
                     want.frame, want.sample, beat_text(want), beat_text(seen)));
    end

    // Line ends where the next expected beat starts one
    if (expected[sid].size() == 0 || expected[sid][0].line_start) begin
      in_line = 0;
    end

    if (record_lines && line_start) begin
      line_times.push_back($realtime);
    end
  endfunction

  // Sample the port on the rising edge of the forwarded clock. rst_n clears
  // out_valid asynchronously, so even the first sample in reset must be low.
  always @(posedge out_fwd_clk) begin
    if (!rst_n) begin
      if (out_valid === 1'b1) begin
        fail("out_valid high while rst_n is low");
      end
    end else begin
      if (monitor_on) begin
        if (out_valid) begin
          if (!ready_history[1]) begin
            fail("beat launched after out_ready was sampled low");
          end
          take_beat(int'(out_sid), out_data, out_line_start, out_frame_end);
        end else if (record_lines && in_line && ready_history[1]) begin
          line_bubbles++;
        end
      end
    end
  end

  // Watchdog

  realtime watchdog_ns = 2_000_000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #10_000;
    end
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  // Helpers

  task automatic finish_run();
    if (model_errors > 0) begin
      fail($sformatf("reference model found %0d errors of its own", model_errors));
    end
    if (errors == 0) begin
      $display("[%0.3f ns] %s: BENCH PASS", $realtime, test_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("[%0.3f ns] %s: %0d errors", $realtime, test_name, errors);
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $error("BENCH FAIL %s: %s", test_name, first_error);
      $finish;
    end
  endtask

  // Drive every input to its idle level
  task automatic drive_idle();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    out_ready = 1'b1;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      lock_level[channel] = 1;
    end
    for (int ctx = 0; ctx < MAX_CONTEXTS; ctx++) begin
      check_mode[ctx] = CHECK_EXACT;
      beats_of_ctx[ctx] = 0;
    end
    clear_queues();
    Model::model_reset();
  endtask

  // Read the chip's size and check the fixed registers
  task automatic read_identity();
    logic [31:0] value;
    expect_register(REG_ID, CHIP_ID, "ID");
    spi_read(REG_CONFIG, value);
    if (value[4:0] != 4 && value[4:0] != 8 && value[4:0] != 16) begin
      fail($sformatf("CONFIG reads 0x%08h, NUM_CONTEXTS not 4, 8 or 16", value));
    end else begin
      num_contexts = int'(value[4:0]);
      tile_samples = 16384 / num_contexts;
      if (value[31:16] != 16'(tile_samples)) begin
        fail($sformatf("CONFIG tile samples %0d, expected %0d", value[31:16], tile_samples));
      end
      if (value[15:5] != 0) begin
        fail($sformatf("CONFIG reserved bits set: 0x%08h", value));
      end
    end
    gwadar_ref_pkg::num_contexts = num_contexts;
    gwadar_ref_pkg::tile_samples = tile_samples;
  endtask

  // Give every asynchronous reset a real falling edge. Flops that start in an
  // unknown or random state (gate-level runs) see no reset from a level that is
  // low from time 0, and the SPI domain has no clock to take it either.
  task automatic assert_resets();
    monitor_on = 0;
    rst_n = 1'b1;
    phy_rst_n = 1'b1;
    #10.0;
    rst_n = 1'b0;
    phy_rst_n = 1'b0;
  endtask

  // Power up with the PHY locked, then identify the chip
  task automatic power_on();
    drive_idle();
    assert_resets();
    #200.0;
    phy_rst_n = 1'b1;
    #100.0;
    rst_n = 1'b1;
    spi_last_end = $realtime;
    monitor_on = 1;
    read_identity();
    note($sformatf("chip up, %0d contexts, tile of %0d samples", num_contexts, tile_samples));
  endtask

  task automatic configure(input logic [3:0] link_enable, input logic [1:0] group_mode);
    spi_write(REG_CONTROL, {26'd0, group_mode, link_enable});
    #200.0;
  endtask

  task automatic bind_stream(input int ctx, input int leader, input int sid);
    spi_write(REG_CTX_BIND + 7'(ctx), {16'd0, 8'(sid), 5'd0, 2'(leader), 1'b1});
    Model::bind_context(ctx, 1, leader, sid);
  endtask

  // Wait until the PHY queues are sent and every expected beat has been seen
  realtime idle_stall_ns = 0.0;
  string idle_label = "";
  bit idle_request = 0;

  task automatic wait_idle(input realtime stall_ns, input string label);
    idle_stall_ns = stall_ns;
    idle_label = label;
    idle_request = 1;
    wait (!idle_request);
  endtask

  initial begin
    longint last_count;
    realtime last_change;
    forever begin
      wait (idle_request);
      while (Model::queued_bytes() > 0) begin
        #200.0;
      end
      last_count = beats_seen;
      last_change = $realtime;
      while (Model::expected_beats() > 0) begin
        #200.0;
        if (beats_seen != last_count) begin
          last_count = beats_seen;
          last_change = $realtime;
        end else if ($realtime - last_change > idle_stall_ns) begin
          for (int ctx = 0; ctx < MAX_CONTEXTS; ctx++) begin
            if (expected[ctx].size() > 0) begin
              fail($sformatf("%s: context %0d still owes %0d beats after %0d seen, next %s", idle_label, ctx,
                             expected[ctx].size(), beats_of_ctx[ctx], beat_text(expected[ctx][0])));
              expected[ctx].delete();
            end
          end
        end
      end
      #1000.0;
      note($sformatf("%s done, %0d beats so far", idle_label, beats_seen));
      idle_request = 0;
    end
  end

  function automatic int saturate(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  // Compare the counters with the model, then clear them
  string check_label = "";
  logic [3:0] check_links = 0;
  logic [15:0] check_contexts = 0;
  bit check_request = 0;

  task automatic check_counters(input string label, input logic [3:0] links, input logic [15:0] contexts);
    check_label = label;
    check_links = links;
    check_contexts = contexts;
    check_request = 1;
    wait (!check_request);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] want;
    forever begin
      wait (check_request);
      for (int link = 0; link < 4; link++) begin
        if (check_links[link]) begin
          want = {16'(saturate(overflow_drops[link], 65535)), 16'(saturate(crc_errors[link], 65535))};
          spi_read(REG_LINK_ERR + 7'(2 * link), value);
          if (value != want) begin
            fail($sformatf("%s: LINK_ERR_%0d reads crc %0d overflow %0d, expected crc %0d overflow %0d", check_label, link,
                           value[15:0], value[31:16], want[15:0], want[31:16]));
          end
          if (value != 0) begin
            spi_write(REG_LINK_ERR + 7'(2 * link), 32'hFFFF_FFFF);
          end
          want = {16'(saturate(lock_losses[link], 65535)), 16'(saturate(oversize_drops[link], 65535))};
          spi_read(REG_LINK_EVT + 7'(2 * link), value);
          if (value != want) begin
            fail($sformatf("%s: LINK_EVT_%0d reads oversize %0d lock losses %0d, expected %0d and %0d", check_label, link,
                           value[15:0], value[31:16], want[15:0], want[31:16]));
          end
          if (value != 0) begin
            spi_write(REG_LINK_EVT + 7'(2 * link), 32'h0);
          end
          want = {16'd0, 16'(saturate(group_loss[link], 65535))};
          spi_read(REG_GROUP_LOSS + 7'(link), value);
          if (value != want) begin
            fail($sformatf("%s: GROUP_LOSS_%0d reads 0x%08h, expected %0d", check_label, link, value, want));
          end
          if (value != 0) begin
            spi_write(REG_GROUP_LOSS + 7'(link), 32'h0);
          end
        end
      end

      want = {16'(saturate(discarded, 65535)), 16'(saturate(unmatched, 65535))};
      spi_read(REG_DISCARDS, value);
      if (value != want) begin
        fail($sformatf("%s: DISCARDS reads unmatched %0d discarded %0d, expected %0d and %0d", check_label, value[15:0],
                       value[31:16], want[15:0], want[31:16]));
      end
      if (value != 0) begin
        spi_write(REG_DISCARDS, 32'h0);
      end

      for (int ctx = 0; ctx < num_contexts; ctx++) begin
        if (check_contexts[ctx]) begin
          want = {8'(saturate(flagged[ctx], 255)), 8'(saturate(short_frames[ctx], 255)),
                  16'(saturate(frames_done[ctx], 65535))};
          spi_read(REG_CTX_STAT + 7'(ctx), value);
          if (value != want) begin
            fail($sformatf("%s: CTX_STAT_%0d reads done %0d short %0d flagged %0d, expected %0d, %0d, %0d", check_label, ctx,
                           value[15:0], value[23:16], value[31:24], want[15:0], want[23:16], want[31:24]));
          end
          if (value != 0) begin
            spi_write(REG_CTX_STAT + 7'(ctx), 32'h0);
          end
        end
      end

      spi_read(REG_IRQ_STATUS, value);
      if (value != {24'd0, irq_events}) begin
        fail($sformatf("%s: IRQ_STATUS reads 0x%02h, expected 0x%02h", check_label, value, irq_events));
      end
      spi_write(REG_IRQ_STATUS, 32'hFF);
      Model::counters_reset();
      note($sformatf("%s counters checked", check_label));
      check_request = 0;
    end
  end

  // Read and clear every counter without judging it
  task automatic clear_counters();
    for (int link = 0; link < 4; link++) begin
      spi_write(REG_LINK_ERR + 7'(2 * link), 32'h0);
      spi_write(REG_LINK_EVT + 7'(2 * link), 32'h0);
      spi_write(REG_GROUP_LOSS + 7'(link), 32'h0);
    end
    spi_write(REG_DISCARDS, 32'h0);
    for (int ctx = 0; ctx < num_contexts; ctx++) begin
      spi_write(REG_CTX_STAT + 7'(ctx), 32'h0);
    end
    spi_write(REG_IRQ_STATUS, 32'hFF);
    Model::counters_reset();
  endtask

  // Wait until a link has launched a given slot
  task automatic wait_slot(input int link, input longint slot);
    wait (edge_count[link] >= slot);
  endtask

  // Drop a link's lock in the middle of a packet and restore it after its end
  task automatic lose_lock(input int link, input Packet packet, input longint restore_slot);
    wait_slot(link, packet.start_slot + packet.length / 2);
    lock_level[link] = 0;
    lock_losses[link]++;
    irq_events[IRQ_LOCK_LOST] = 1;
    wait_slot(link, restore_slot);
    lock_level[link] = 1;
  endtask

  // Queue a camera's next packet on a chosen link at a chosen slot, outside its
  // round, and give it to the model in tag order
  function automatic void place_packet(Camera camera, Packet packet, int link, longint start);
    phy_byte_t bytes[$];
    longint tail;

    packet.tag = camera.next_tag;
    camera.next_tag = camera.next_tag + 1;
    packet.link = link;
    Model::packet_bytes(packet, bytes);
    packet.length = bytes.size();
    tail = camera.link_tail(link);
    if (start < tail) begin
      start = tail;
    end
    for (longint slot = tail; slot < start; slot++) begin
      channel_queue[link].push_back(IDLE_BYTE);
    end
    foreach (bytes[index]) begin
      channel_queue[link].push_back(bytes[index]);
    end
    packet.start_slot = start;
    packet.end_slot = start + bytes.size();
    Model::count_link_events(packet);
    Model::deliver(packet, camera.leader);
    camera.history.push_back(packet);
  endfunction

  // Queue only the end of a camera's next packet, as a link sees it when it comes
  // up in the middle of that packet. Its tag is used up and the core never gets it.
  function automatic void queue_tail(Camera camera, Packet packet, int link, int count);
    phy_byte_t bytes[$];

    packet.tag = camera.next_tag;
    camera.next_tag = camera.next_tag + 1;
    packet.link = link;
    packet.fate = FATE_IGNORED;
    Model::packet_bytes(packet, bytes);
    for (int index = bytes.size() - count; index < bytes.size(); index++) begin
      channel_queue[link].push_back(bytes[index]);
    end
  endfunction

  // Wait until the lock pins of some links are high, then some rx cycles more
  task automatic wait_relock(input logic [3:0] links, input int slots);
    wait ((phy_lock & links) == links);
    for (int link = 0; link < 4; link++) begin
      if (links[link]) begin
        wait_slot(link, longint'(edge_count[link]) + slots);
      end
    end
  endtask

  // Overflow a one-link camera's buffer while out_ready is low. The ring takes
  // TS/256 one-line packets, the link buffer three more, and the next `drops`
  // find room only for their descriptors.
  task automatic overflow_link(input Camera camera, input int ctx, input int sid, input int drops);
    Packet packets[$];
    size_list_t sizes;
    int ring_packets;
    int link;

    link = camera.links[0];
    ring_packets = tile_samples / 256;
    sizes.push_back(69);
    for (int index = 0; index < ring_packets + 6 + drops; index++) begin
      sizes.push_back(64);
    end
    Model::packetize(Frame::make(sid, MONO8, 256, ring_packets + 6 + drops), sizes, 0, packets);
    for (int index = ring_packets + 3; index < ring_packets + 3 + drops; index++) begin
      packets[index].fate = FATE_DROPPED;
    end
    @(posedge out_fwd_clk);
    out_ready = 1'b0;
    camera.begin_burst(0.0, 1);
    for (int index = 0; index < ring_packets + 3 + drops; index++) begin
      camera.send(packets[index]);
    end
    while (channel_queue[link].size() > 0) begin
      #200.0;
    end
    #3000.0;
    @(posedge out_fwd_clk);
    out_ready = 1'b1;
    while (expected[ctx].size() > 0) begin
      #500.0;
    end
    #2000.0;
    camera.begin_burst(0.0, 0);
    for (int index = ring_packets + 3 + drops; index < packets.size(); index++) begin
      camera.send(packets[index]);
    end
  endtask

  // Runs

  // Run formats

  task automatic run_formats();
    Camera cameras [4];
    logic [15:0] contexts;

    power_on();
    configure(4'hF, 2'd0);
    bind_stream(0, 0, 8'h11);
    bind_stream(1, 0, 8'h12);
    bind_stream(2, 1, 8'h21);
    bind_stream(3, 2, 8'h31);
    contexts = 16'h000F;
    if (num_contexts >= 8) begin
      bind_stream(7, 3, 8'h41);
      bind_stream(6, 3, 8'h42);
      contexts = 16'h00CF;
    end
    for (int link = 0; link < 4; link++) begin
      cameras[link] = Camera::make(link, link, 1, 16 * link + 3);
      cameras[link].begin_burst(0.0, 1);
    end

    // Send two frames of every stream, each link at its full rate
    cameras[0].send_frames(Frame::make(8'h11, MONO8, 100, 3), sizes_of(16, 40, 7), 1,
                Frame::make(8'h12, RGB8, 37, 4), sizes_of(30, 9), 1);
    cameras[0].send_frames(Frame::make(8'h11, MONO8, 64, 5), sizes_of(128), 0,
                Frame::make(8'h12, RGB8, 20, 3), sizes_of(50), 0);
    cameras[1].send_frame(Frame::make(8'h21, MONO16, 50, 5), sizes_of(33), 1);
    cameras[1].send_frame(Frame::make(8'h21, MONO16, 333, 2), sizes_of(100), 0);
    cameras[2].send_frame(Frame::make(8'h31, MONO10P, 64, 4), sizes_of(13, 21), 1);
    cameras[2].send_frame(Frame::make(8'h31, MONO10P, 31, 7), sizes_of(11), 0);
    cameras[3].send_frames(Frame::make(8'h41, MONO12P, 40, 4), sizes_of(5, 17, 9), 1,
                Frame::make(8'h42, RGB8, 1, 40), sizes_of(20), 1);
    cameras[3].send_frames(Frame::make(8'h41, MONO8, 12, 12), sizes_of(20), 1,
                Frame::make(8'h42, MONO16, 2, 9), sizes_of(6), 1);
    note($sformatf("%0d beats expected", Model::expected_beats()));

    wait_idle(20_000.0, "formats traffic");
    check_counters("formats", 4'hF, contexts);
  endtask

  // Run packed

  task automatic run_packed();
    Camera cameras [3];
    logic [15:0] contexts;

    power_on();
    configure(4'h7, 2'd0);
    bind_stream(0, 0, 8'h01);
    bind_stream(1, 0, 8'h02);
    bind_stream(2, 1, 8'h01);
    bind_stream(3, 1, 8'h02);
    contexts = 16'h000F;
    if (num_contexts >= 8) begin
      bind_stream(4, 2, 8'h01);
      contexts = 16'h001F;
    end
    for (int link = 0; link < 3; link++) begin
      cameras[link] = Camera::make(link, link, 1, 100 + link);
      cameras[link].begin_burst(0.0, 1);
    end

    // Send packed streams with packets that end inside a pixel, beside a plain one
    cameras[0].send_frames(Frame::make(8'h01, MONO10P, 201, 6), sizes_of(37, 23, 50), 1,
                Frame::make(8'h02, MONO8, 60, 6), sizes_of(20), 0);
    cameras[0].send_frames(Frame::make(8'h01, MONO10P, 77, 9), sizes_of(29), 1,
                Frame::make(8'h02, MONO8, 44, 4), sizes_of(20), 1);
    cameras[1].send_frames(Frame::make(8'h01, MONO12P, 130, 5), sizes_of(41, 29), 1,
                Frame::make(8'h02, MONO16, 45, 6), sizes_of(25), 0);
    cameras[1].send_frames(Frame::make(8'h01, MONO12P, 99, 7), sizes_of(31), 0,
                Frame::make(8'h02, MONO16, 45, 6), sizes_of(25), 1);
    cameras[2].send_frame(Frame::make(8'h01, MONO10P, 400, 3), sizes_of(128), 0);
    cameras[2].send_frame(Frame::make(8'h01, MONO12P, 170, 3), sizes_of(128), 0);

    // Send packed frames in packets of one to three words
    cameras[2].send_frame(Frame::make(8'h01, MONO10P, 50, 4), sizes_of(5, 1, 2), 0);
    cameras[2].send_frame(Frame::make(8'h01, MONO12P, 40, 3), sizes_of(5, 3, 1), 0);
    cameras[2].send_frame(Frame::make(8'h01, MONO10P, 16, 5), sizes_of(5, 3), 0);
    note($sformatf("%0d beats expected", Model::expected_beats()));

    wait_idle(20_000.0, "packed traffic");
    check_counters("packed", 4'h7, contexts);
  endtask

  // Run workload

  task automatic run_workload();
    Camera camera;
    Packet packets[$];
    int line;
    int ysize;
    int first;
    real msps;
    realtime span;

    power_on();
    configure(4'hF, 2'd2);
    bind_stream(0, 0, 8'h20);

    // Send two frames of the longest line at 285 Msample/s over four links
    line = tile_samples / 2;
    ysize = 16384 / line;
    camera = Camera::make(0, 0, 4, 200);
    camera.begin_burst(285.0, 1);
    line_times.delete();
    line_bubbles = 0;
    record_lines = 1;
    for (int index = 0; index < 2; index++) begin
      packets.delete();
      Model::packetize(Frame::make(8'h20, MONO8, line, ysize), sizes_of(127), 1, packets);
      camera.send_all(packets);
    end
    note($sformatf("Mono8, %0d lines of %0d samples, %0d packets", 2 * ysize, line, camera.history.size()));

    wait_idle(20_000.0, "workload traffic");
    record_lines = 0;

    // Measure from the start of the ninth line to the start of the last one. The
    // camera holds its second packet until the first has ended (first tag of the
    // group) and then catches up at the links' full rate, which takes about eight
    // lines; from there on the lines arrive at exactly 285 Msample/s. Both ends of
    // the window are line starts, so it holds whole lines.
    first = 8;
    if (line_times.size() < first + 4) begin
      fail($sformatf("only %0d line starts seen", line_times.size()));
    end else begin
      span = line_times[line_times.size() - 1] - line_times[first];
      msps = real'((line_times.size() - 1 - first) * line) * 1000.0 / span;
      $display("FIGURE out_msps %0.1f", msps);
      $display("FIGURE steady_start_ns %0.0f", line_times[first]);
      $display("FIGURE steady_end_ns %0.0f", line_times[line_times.size() - 1]);
      note($sformatf("%0d lines in %0.0f ns: %0.1f Msample/s", line_times.size() - 1 - first, span, msps));
    end
    if (line_bubbles > 0) begin
      fail($sformatf("%0d idle cycles inside finished lines with out_ready high", line_bubbles));
    end

    // Lost packets show as counts
    check_counters("workload", 4'hF, 16'h0001);
  endtask

  // Run groups

  task automatic run_groups();
    Camera camera_a;
    Camera camera_b;
    Camera camera_c;
    Packet first[$];
    Packet second[$];
    Packet lost;
    int xsize;
    int last_ctx;
    size_list_t sizes;
    longint slot;
    int drop_cycles;
    string label;

    power_on();
    configure(4'hF, 2'd1);
    bind_stream(0, 0, 8'h05);
    bind_stream(1, 2, 8'h06);
    bind_stream(2, 2, 8'h07);
    camera_a = Camera::make(0, 0, 2, 30);
    camera_b = Camera::make(2, 2, 2, 90);
    camera_a.begin_burst(0.0, 1);
    camera_b.begin_burst(0.0, 1);

    // Lose a packet to a CRC error in group {0,1}
    Model::packetize(Frame::make(8'h05, MONO8, 256, 8), sizes_of(66), 1, first);
    Model::set_fault(first[5], FAULT_CRC);
    camera_a.send_all(first);
    camera_a.send_frame(Frame::make(8'h05, MONO8, 256, 4), sizes_of(66), 1);
    camera_a.send_frame(Frame::make(8'h05, MONO8, 200, 3), sizes_of(40), 1);

    // Lose a packet of one of two streams to a lock drop on link 3 of group {2,3}
    first.delete();
    Model::packetize(Frame::make(8'h06, MONO16, 300, 4), sizes_of(60), 1, first);
    Model::packetize(Frame::make(8'h07, RGB8, 64, 4), sizes_of(40), 1, second);
    lost = camera_b.send_streams_lock(first, second, 3, 3);
    camera_b.send_frames(Frame::make(8'h06, MONO16, 300, 4), sizes_of(60), 1,
                Frame::make(8'h07, RGB8, 64, 4), sizes_of(40), 1);
    if (lost == null) begin
      fail("groups: no packet of the first stream went to link 3");
    end else begin
      fork
        lose_lock(3, lost, lost.end_slot + 6);
      join_none
    end
    note($sformatf("two-link groups, tag %0d lost to CRC, tag %0d to a lock drop", first[5].tag,
                   (lost != null) ? lost.tag : 0));

    wait_idle(30_000.0, "two-link groups");
    check_counters("two-link groups", 4'hF, 16'h0007);

    // Send 512-byte packets at full rate on four links, to the highest context
    configure(4'hF, 2'd2);
    last_ctx = (num_contexts >= 8) ? 7 : 3;
    bind_stream(last_ctx, 0, 8'h08);
    camera_c = Camera::make(0, 0, 4, int'(camera_a.next_tag));
    camera_c.begin_burst(0.0, 1);
    xsize = (tile_samples / 2 < 1000) ? tile_samples / 2 : 1000;
    camera_c.send_frame(Frame::make(8'h08, MONO16, xsize, 8), sizes_of(128), 0);
    camera_c.send_frame(Frame::make(8'h08, MONO16, xsize, 4), sizes_of(128), 0);
    note($sformatf("four-link group, %0d packets", camera_c.history.size()));

    wait_idle(30_000.0, "four-link group");
    check_counters("four-link group", 4'hF, 16'h0007 | (16'd1 << last_ctx));

    // Stop the output at 250 Msample/s in 128-byte packets until the ring has
    // been full for 5 us, so that the heads of all four links wait for room
    // together. Each link buffer still has room for six more packets.
    camera_c.begin_burst(250.0, 0);
    camera_c.send_frame(Frame::make(8'h08, MONO8, xsize, 8), sizes_of(32), 1);
    @(posedge out_fwd_clk);
    out_ready = 1'b0;
    #(real'(tile_samples) * 4.0 + 5000.0);
    @(posedge out_fwd_clk);
    out_ready = 1'b1;
    wait_idle(30_000.0, "four-link group held");
    check_counters("four-link group held", 4'hF, 16'd1 << last_ctx);

    // Return to two-link groups under a core reset
    spi_write(REG_RESET, 32'h0000_0010);
    configure(4'hF, 2'd1);
    spi_write(REG_RESET, 32'h0000_0000);
    for (int ctx = 0; ctx < num_contexts; ctx++) begin
      Model::ctx_state_reset(ctx);
    end
    #1000.0;

    // Start at the oldest head. Tag 0 on link 1 is long and tag 1 on link 0
    // commits first, about 1 us earlier, well inside the 255-cycle head wait.
    camera_a = Camera::make(0, 0, 2, 0);
    first.delete();
    sizes = '{128, 1, 1, 1, 1, 1, 1, 1};
    Model::packetize(Frame::make(8'h05, MONO8, 130, 4), sizes, 0, first);
    slot = camera_a.link_tail(0);
    if (camera_a.link_tail(1) > slot) begin
      slot = camera_a.link_tail(1);
    end
    slot += 4;
    place_packet(camera_a, first[0], 1, slot);
    place_packet(camera_a, first[1], 0, first[0].end_slot - 120 - 30);
    for (int index = 2; index < first.size(); index++) begin
      place_packet(camera_a, first[index], (index % 2 == 0) ? 1 : 0, first[0].end_slot + 4);
    end
    note($sformatf("first head: tag 1 ends %0d slots before tag 0", first[0].end_slot - first[1].end_slot));
    wait_idle(20_000.0, "first head");
    check_counters("first head", 4'h3, 16'h0001);

    // Drop link 0's lock just after it ends the expected tag, while link 1 already
    // holds the next one. Six rx cycles after the last EOP byte the committed
    // pointer has crossed but the head is not yet fetched, so the group must wait
    // for the down link. The run lock_commit drops it one cycle after the last
    // byte instead, where the lock must still travel with the commit.
    label = (bench_case == "lock_commit") ? "case lock_commit, lock falls one rx cycle after the commit" : "down link";
    drop_cycles = (bench_case == "lock_commit") ? 1 : 6;
    first.delete();
    Model::packetize(Frame::make(8'h05, MONO8, 130, 4), sizes, 0, first);
    slot = camera_a.link_tail(0);
    if (camera_a.link_tail(1) > slot) begin
      slot = camera_a.link_tail(1);
    end
    slot += 4;
    place_packet(camera_a, first[0], 0, slot);
    place_packet(camera_a, first[1], 1, slot);
    wait_slot(0, first[0].end_slot - 2 + drop_cycles);
    lock_level[0] = 0;
    lock_losses[0]++;
    irq_events[IRQ_LOCK_LOST] = 1;
    note($sformatf("%s: link 0 lock lost %0d rx cycles after tag %0d, link 1 holds tag %0d", label, drop_cycles,
                   first[0].tag, first[1].tag));
    #2000.0;
    lock_level[0] = 1;
    #200.0;
    for (int index = 2; index < first.size(); index++) begin
      place_packet(camera_a, first[index], index % 2, camera_a.link_tail(index % 2) + 4);
    end
    wait_idle(20_000.0, label);
    check_counters(label, 4'h3, 16'h0001);
  endtask

  // Run short_lines

  bit ready_pattern_on = 0;

  // Drop out_ready for one cycle in four
  task automatic drive_ready_three_in_four();
    int cycle;
    cycle = 0;
    while (ready_pattern_on) begin
      @(posedge out_fwd_clk);
      out_ready = (cycle % 4 != 3);
      cycle++;
    end
    out_ready = 1'b1;
  endtask

  task automatic run_short_lines();
    Camera camera_pair;
    Camera camera_two;
    Camera camera_three;
    size_list_t sizes;

    power_on();
    configure(4'hF, 2'd3);
    bind_stream(0, 2, 8'h01);
    bind_stream(1, 3, 8'h01);
    bind_stream(2, 0, 8'h03);
    camera_pair = Camera::make(0, 0, 2, 7);
    camera_two = Camera::make(2, 2, 1, 70);
    camera_three = Camera::make(3, 3, 1, 170);
    camera_pair.begin_burst(0.0, 1);
    camera_two.begin_burst(0.0, 1);
    camera_three.begin_burst(0.0, 1);

    // Send 512-byte packets over 24-sample lines, and 5-sample lines, to an idle drain
    camera_two.send_frame(Frame::make(8'h01, MONO8, 24, 64), sizes_of(128), 1);
    camera_three.send_frame(Frame::make(8'h01, MONO8, 5, 40), sizes_of(64), 1);

    // Send Mono16 lines of 272 pixels as a 512-byte and a 32-byte packet on the two links
    sizes.push_back(5);
    for (int line = 0; line < 6; line++) begin
      sizes.push_back(128);
      sizes.push_back(8);
    end
    camera_pair.send_frame(Frame::make(8'h03, MONO16, 272, 6), sizes, 0);
    wait_idle(20_000.0, "short lines");
    check_counters("short lines", 4'hF, 16'h0007);

    // Send lines of half a tile with packets across line ends while out_ready drops
    ready_pattern_on = 1;
    fork
      drive_ready_three_in_four();
    join_none
    camera_two.begin_burst(0.0, 0);
    camera_three.begin_burst(60.0, 0);
    camera_two.send_frame(Frame::make(8'h01, MONO8, tile_samples / 2, 6), sizes_of(100), 1);
    camera_three.send_frame(Frame::make(8'h01, MONO8, tile_samples / 2 - 1, 4), sizes_of(90), 1);
    wait_idle(20_000.0, "half-tile lines");
    ready_pattern_on = 0;
    check_counters("half-tile lines", 4'hF, 16'h0007);

    // Send lines of half a tile and one sample less on the pair of links too
    camera_pair.begin_burst(0.0, 0);
    camera_pair.send_frame(Frame::make(8'h03, MONO8, tile_samples / 2, 2), sizes_of(120), 1);
    camera_pair.send_frame(Frame::make(8'h03, MONO8, tile_samples / 2 - 1, 2), sizes_of(120), 1);
    wait_idle(20_000.0, "half-tile lines on the pair");
    check_counters("half-tile lines on the pair", 4'h3, 16'h0004);
  endtask

  // Run ready

  bit ready_random_on = 0;

  // Hold, drop and toggle out_ready on the host's clock
  task automatic drive_ready_patterns();
    logic [31:0] lfsr;
    lfsr = 32'hACE1_2468;
    repeat (200) @(posedge out_fwd_clk);
    out_ready = 1'b0;
    repeat (300) @(posedge out_fwd_clk);
    out_ready = 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge out_fwd_clk);
      out_ready = (cycle % 5 != 4);
    end
    for (int cycle = 0; cycle < 600; cycle++) begin
      @(posedge out_fwd_clk);
      out_ready = (cycle % 3 == 0);
    end
    while (ready_random_on) begin
      @(posedge out_fwd_clk);
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      out_ready = (lfsr[3:0] < 4'd11);
    end
    out_ready = 1'b1;
  endtask

  task automatic run_ready();
    Camera cameras [4];
    Packet packets[$];
    logic [31:0] value;

    power_on();
    configure(4'h7, 2'd0);
    bind_stream(0, 0, 8'h01);
    bind_stream(1, 1, 8'h02);
    bind_stream(2, 2, 8'h03);
    for (int link = 0; link < 3; link++) begin
      cameras[link] = Camera::make(link, link, 1, 50 * link);
      cameras[link].begin_burst(50.0, 1);
    end
    for (int index = 0; index < 3; index++) begin
      cameras[0].send_frame(Frame::make(8'h01, MONO8, 90, 10), sizes_of(50), 1);
      cameras[1].send_frame(Frame::make(8'h02, RGB8, 30, 10), sizes_of(40), 1);
      cameras[2].send_frame(Frame::make(8'h03, MONO16, 200, 6), sizes_of(90), 1);
    end
    note($sformatf("%0d beats expected", Model::expected_beats()));

    ready_random_on = 1;
    fork
      drive_ready_patterns();
    join_none
    wait_idle(20_000.0, "ready traffic");
    ready_random_on = 0;
    check_counters("ready", 4'h7, 16'h0007);

    // Queue more one-packet frames than a context's frame FIFO holds while out_ready is low
    configure(4'hF, 2'd0);
    bind_stream(3, 3, 8'h04);
    cameras[3] = Camera::make(3, 3, 1, 160);
    @(posedge out_fwd_clk);
    out_ready = 1'b0;
    cameras[0].begin_burst(0.0, 0);
    cameras[3].begin_burst(0.0, 1);
    for (int index = 0; index < 8; index++) begin
      cameras[0].send_frame(Frame::make(8'h01, MONO8, 6, 2), sizes_of(20), 1);
      cameras[3].send_frame(Frame::make(8'h04, MONO8, 9, 1), sizes_of(20), 0);
    end

    // Lose a header on link 1 while link 3's head waits. Group 1 must skip at once.
    while (channel_queue[3].size() > 0) begin
      #200.0;
    end
    #1000.0;
    Model::packetize(Frame::make(8'h02, MONO16, 4, 4), sizes_of(8), 0, packets);
    Model::set_fault(packets[0], FAULT_CRC);
    cameras[1].begin_burst(0.0, 0);
    cameras[1].send_all(packets);
    for (int index = 0; index < 8; index++) begin
      cameras[1].send_frame(Frame::make(8'h02, MONO16, 4, 1), sizes_of(20), 0);
    end
    while (Model::queued_bytes() > 0) begin
      #200.0;
    end
    #3000.0;
    spi_read(REG_GROUP_LOSS + 7'd1, value);
    if (value != 32'd1) begin
      fail($sformatf("GROUP_LOSS_1 reads %0d while link 3's head waits, expected 1", value));
    end
    @(posedge out_fwd_clk);
    out_ready = 1'b1;
    wait_idle(20_000.0, "frame FIFO full");
    check_counters("frame FIFO full", 4'hF, 16'h000F);

    // Overflow link 0 by an odd count with a stream of context 3, then check that
    // its counts cleared
    bind_stream(3, 0, 8'h09);
    overflow_link(cameras[0], 3, 8'h09, 3);
    wait_idle(20_000.0, "overflow on link 0");
    check_counters("overflow on link 0", 4'h1, 16'h000F);
    cameras[0].begin_burst(0.0, 0);
    cameras[0].send_frame(Frame::make(8'h09, MONO8, 50, 4), sizes_of(30), 1);
    wait_idle(20_000.0, "after the overflow");
    check_counters("after the overflow", 4'hF, 16'h000F);
  endtask

  // Run spi

  task automatic run_spi();
    Camera cameras [3];
    Packet packets[$];
    logic [31:0] value;
    logic [31:0] unused;
    int done_before;
    realtime release_time;

    // Write in the first frame after reset, 100 ns after rst_n rises
    drive_idle();
    assert_resets();
    #200.0;
    phy_rst_n = 1'b1;
    #100.0;
    rst_n = 1'b1;
    release_time = $realtime;
    spi_last_end = release_time;
    monitor_on = 1;
    spi_write(REG_CTX_BIND, 32'h0000_5A05);
    note($sformatf("cs_n fell %0.1f ns after rst_n rose", spi_last_edge - 39 * 2.0 * SPI_HALF_NS - SPI_HALF_NS -
                   release_time));
    expect_register(REG_CTX_BIND, 32'h0000_5A05, "CTX_BIND_0 written in the first frame");
    read_identity();

    // Check unused addresses, read-only registers and reserved bits
    expect_register(7'h07, 32'h0, "unused");
    spi_write(7'h07, 32'hFFFF_FFFF);
    expect_register(7'h07, 32'h0, "unused after a write");
    expect_register(7'h0F, 32'h0, "unused");
    expect_register(7'h1D, 32'h0, "unused");
    expect_register(7'h7F, 32'h0, "unused");
    spi_write(REG_ID, 32'h0);
    expect_register(REG_ID, CHIP_ID, "ID after a write");
    spi_write(REG_CONFIG, 32'h0);
    spi_read(REG_CONFIG, value);
    if (value[4:0] != 5'(num_contexts)) begin
      fail($sformatf("CONFIG changed by a write: 0x%08h", value));
    end
    spi_write(REG_CONTROL, 32'hFFFF_FFE5);
    expect_register(REG_CONTROL, 32'h0000_0025, "CONTROL reserved bits");
    spi_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE reserved bits");
    spi_write(REG_IRQ_ENABLE, 32'h0);
    spi_write(REG_RESET, 32'hFFFF_FFC0);
    expect_register(REG_RESET, 32'h0, "RESET reserved bits");
    spi_write(REG_CTX_BIND, 32'hFFFF_FFFF);
    expect_register(REG_CTX_BIND, 32'h0000_FF07, "CTX_BIND_0 reserved bits");
    if (num_contexts < 32) begin
      spi_write(REG_CTX_BIND + 7'(num_contexts), 32'h0000_1101);
      expect_register(REG_CTX_BIND + 7'(num_contexts), 32'h0, "CTX_BIND beyond NUM_CONTEXTS");
      expect_register(REG_CTX_STAT + 7'(num_contexts), 32'h0, "CTX_STAT beyond NUM_CONTEXTS");
    end

    // Write in a frame of 70 edges, whose bits after edge 40 are ignored
    spi_frame({1'b1, REG_IRQ_ENABLE, 32'h0000_00A5, 8'hFF}, 70, unused);
    expect_register(REG_IRQ_ENABLE, 32'h0000_00A5, "IRQ_ENABLE after a write of 70 edges");
    spi_write(REG_IRQ_ENABLE, 32'h0);

    // Cut a write after 39 bits
    configure(4'hF, 2'd0);
    spi_frame({1'b1, REG_CONTROL, 32'h0000_0003, 8'h00}, 39, unused);
    expect_register(REG_CONTROL, 32'h0000_000F, "CONTROL after a write cut at 39 bits");
    expect_register(REG_LINK_STATUS, 32'h0000_00FF, "LINK_STATUS with four locked links");

    // Start traffic and read registers while it runs
    bind_stream(0, 0, 8'h01);
    bind_stream(1, 1, 8'h02);
    bind_stream(2, 2, 8'h03);
    spi_write(REG_IRQ_STATUS, 32'hFF);
    spi_write(REG_IRQ_ENABLE, 32'h01);
    for (int link = 0; link < 3; link++) begin
      cameras[link] = Camera::make(link, link, 1, 20 + link);
      cameras[link].begin_burst(60.0, 1);
    end
    cameras[0].send_frame(Frame::make(8'h01, MONO8, 120, 20), sizes_of(60), 1);
    cameras[1].send_frame(Frame::make(8'h02, MONO16, 100, 20), sizes_of(50), 1);
    #200.0;
    if (irq !== 1'b0) begin
      fail("irq high with only the CRC bit enabled and no error yet");
    end

    // Lose one packet in each of three frames to CRC errors
    for (int index = 0; index < 3; index++) begin
      packets.delete();
      Model::packetize(Frame::make(8'h03, MONO8, 64, 4), sizes_of(20), 1, packets);
      Model::set_fault(packets[1], FAULT_CRC);
      cameras[2].send_all(packets);
    end
    cameras[2].send_frame(Frame::make(8'h03, MONO8, 64, 4), sizes_of(20), 1);

    done_before = 0;
    for (int poll = 0; poll < 12; poll++) begin
      expect_register(REG_LINK_STATUS, 32'h0000_00FF, "LINK_STATUS during traffic");
      spi_read(REG_CTX_STAT, value);
      if (int'(value[15:0]) < done_before || value[31:16] != 0) begin
        fail($sformatf("CTX_STAT_0 during traffic reads 0x%08h after %0d frames", value, done_before));
      end
      done_before = int'(value[15:0]);
    end

    // Raise and clear irq through the CRC bit
    while (channel_queue[2].size() > 0) begin
      #200.0;
    end
    #2000.0;
    if (irq !== 1'b1) begin
      fail("irq low after CRC errors with the CRC bit enabled");
    end
    spi_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_CRC]) begin
      fail($sformatf("IRQ_STATUS 0x%02h lacks the CRC bit", value));
    end
    spi_write(REG_IRQ_STATUS, 32'h01);
    irq_events[IRQ_CRC] = 0;
    #200.0;
    if (irq !== 1'b0) begin
      fail("irq still high after its status bit was cleared");
    end
    spi_read(REG_IRQ_STATUS, value);
    if (value[IRQ_CRC]) begin
      fail("IRQ_STATUS CRC bit still set after a write of one");
    end

    wait_idle(20_000.0, "spi traffic");

    // Raise irq through the frame-done bit, then mask it
    spi_write(REG_IRQ_ENABLE, 32'h80);
    #200.0;
    if (irq !== 1'b1) begin
      fail("irq low with frame done pending and enabled");
    end
    spi_write(REG_IRQ_ENABLE, 32'h00);
    #200.0;
    if (irq !== 1'b0) begin
      fail("irq high with every source masked");
    end
    check_counters("spi", 4'h7, 16'h0007);
    expect_register(REG_LINK_ERR + 7'd4, 32'h0, "LINK_ERR_2 after a clearing write");

    // Disable link 3
    configure(4'h7, 2'd0);
    expect_register(REG_LINK_STATUS, 32'h0000_0077, "LINK_STATUS with link 3 disabled");
    check_counters("link disabled", 4'h8, 16'h0000);
  endtask

  // Run resets

  // Start one frame per link at a modest rate
  task automatic start_traffic(input Camera cameras [4], input logic [3:0] links, input int ysize);
    for (int link = 0; link < 4; link++) begin
      if (links[link]) begin
        cameras[link].begin_burst(40.0, 0);
        cameras[link].send_frame(Frame::make(8'(link + 1), MONO8, 200, ysize), sizes_of(60), 1);
      end
    end
  endtask

  task automatic run_resets();
    Camera cameras [4];
    Packet packets[$];
    Packet cut;
    phy_byte_t bytes[$];
    realtime write_start;
    realtime write_edge;
    longint slots;
    longint held_beats;

    power_on();
    configure(4'hF, 2'd0);
    for (int link = 0; link < 4; link++) begin
      bind_stream(link, link, link + 1);
      cameras[link] = Camera::make(link, link, 1, 10 * link);
    end

    // rst_n in mid-traffic, just after an out_clk edge that launched a beat
    start_traffic(cameras, 4'hF, 8);
    #5000.0;
    do begin
      @(posedge out_clk);
      #0.5;
    end while (out_valid !== 1'b1);
    note("rst_n asserted in mid-traffic, during a beat");
    cut_allowed = 1;
    rst_n = 1'b0;
    clear_queues();
    Model::model_reset();
    in_line = 0;
    #1000.0;

    // Queue packets for the first cycles after the links come up: link 0 starts its
    // SOP on the first edge (ignored), link 1 on the second (received)
    for (int link = 0; link < 4; link++) begin
      Model::bind_context(link, 1, link, link + 1);
      cameras[link] = Camera::make(link, link, 1, 40 * link + 1);
      cameras[link].begin_burst(0.0, 0);
    end
    Model::packetize(Frame::make(8'h01, MONO8, 40, 3), sizes_of(128), 1, packets);
    packets[0].tag = cameras[0].next_tag;
    Model::packet_bytes(packets[0], bytes);
    foreach (bytes[index]) begin
      channel_queue[0].push_back(bytes[index]);
    end
    cameras[0].gap_slots = 30;
    cameras[0].send_frame(Frame::make(8'h01, MONO8, 40, 3), sizes_of(128), 1);
    cameras[1].gap_slots = 1;
    cameras[1].send_frame(Frame::make(8'h02, MONO8, 40, 3), sizes_of(128), 1);

    // Write in the first frame after rst_n, then enable the links
    rst_n = 1'b1;
    spi_last_end = $realtime;
    spi_write(REG_CTX_BIND, {16'd0, 8'h01, 5'd0, 2'd0, 1'b1});
    expect_register(REG_CTX_BIND, 32'h0000_0101, "CTX_BIND_0 written in the first frame after rst_n");
    for (int link = 1; link < 4; link++) begin
      bind_stream(link, link, link + 1);
    end
    cut_allowed = 0;
    configure(4'hF, 2'd0);
    wait_idle(20_000.0, "first packets after rst_n");
    check_counters("after rst_n", 4'hF, 16'h000F);

    // Reset each link alone in the middle of one of its packets
    for (int link = 0; link < 4; link++) begin
      for (int other = 0; other < 4; other++) begin
        cameras[other].gap_slots = 2;
      end
      start_traffic(cameras, 4'hF & ~(4'b0001 << link), 8);
      cameras[link].begin_burst(40.0, 0);
      packets.delete();
      Model::packetize(Frame::make(8'(link + 1), MONO8, 200, 8), sizes_of(60), 1, packets);
      for (int index = 0; index < 5; index++) begin
        if (index == 4) begin
          packets[index].fate = FATE_LOST;
        end
        cameras[link].send(packets[index]);
      end
      cut = packets[4];
      wait_slot(link, cut.start_slot + cut.length / 3 - 247);
      spi_write(REG_RESET, 32'(1) << link);
      note($sformatf("link %0d reset", link));
      spi_write(REG_RESET, 32'h0000_0000);
      write_edge = spi_last_edge;

      // Start the next frame's packet ten slots after the release write ends
      cameras[link].begin_burst(0.0, 0);
      cameras[link].gap_slots = 10;
      cameras[link].send_frame(Frame::make(8'(link + 1), MONO8, 80, 4), sizes_of(60), 1);
      cameras[link].gap_slots = 2;
      note($sformatf("link %0d packet after release starts %0.0f ns after the last SCLK edge", link,
                     $realtime - write_edge + 10 * 8.0));
      wait_idle(20_000.0, $sformatf("link %0d reset", link));
      check_counters($sformatf("link %0d reset", link), 4'hF, 16'h000F);
    end

    // Lost lock on link 2 in the middle of a packet, relock just before a frame
    start_traffic(cameras, 4'b1011, 6);
    cameras[2].begin_burst(40.0, 0);
    packets.delete();
    Model::packetize(Frame::make(8'h03, MONO8, 200, 8), sizes_of(60), 1, packets);
    for (int index = 0; index < 5; index++) begin
      if (index == 4) begin
        Model::set_fault(packets[index], FAULT_LOCK);
      end
      cameras[2].send(packets[index]);
    end
    cut = packets[4];
    wait_slot(2, cut.start_slot + cut.length / 2);
    lock_level[2] = 0;
    lock_losses[2]++;
    irq_events[IRQ_LOCK_LOST] = 1;
    note("link 2 lock lost");
    while (channel_queue[2].size() > 0) begin
      #8.0;
    end
    #100.0;
    lock_level[2] = 1;
    cameras[2].begin_burst(0.0, 0);
    cameras[2].send_frame(Frame::make(8'h03, MONO8, 80, 4), sizes_of(60), 1);
    wait_idle(20_000.0, "lost lock");
    check_counters("lost lock", 4'hF, 16'h000F);

    // Core reset in mid-traffic; a packet commits just after the release. Hold
    // out_ready low first, so that finished lines wait in the ring and the
    // output FIFO is full when the reset comes.
    start_traffic(cameras, 4'b1001, 8);
    #3000.0;
    @(posedge out_fwd_clk);
    out_ready = 1'b0;
    #20_000.0;
    check_mode[0] = CHECK_RESYNC;
    check_mode[3] = CHECK_RESYNC;
    cut_allowed = 1;
    spi_write(REG_RESET, 32'h0000_0010);
    note("core reset");
    channel_queue[0].delete();
    channel_queue[3].delete();
    Model::ctx_state_reset(0);
    Model::ctx_state_reset(3);
    Model::resync(0);
    Model::resync(3);

    // Check that only the beats already in the output FIFO leave during the core reset
    @(posedge out_fwd_clk);
    out_ready = 1'b1;
    held_beats = beats_seen;
    #1000.0;
    held_beats = beats_seen - held_beats;
    note($sformatf("%0d beats left the output FIFO during the core reset", held_beats));
    if (held_beats > 16) begin
      fail($sformatf("%0d beats sent during the core reset, more than the 16 the output FIFO holds", held_beats));
    end
    packets.delete();
    Model::packetize(Frame::make(8'h04, MONO8, 60, 4), sizes_of(40), 1, packets);
    bytes.delete();
    packets[0].tag = cameras[3].next_tag;
    Model::packet_bytes(packets[0], bytes);
    write_start = $realtime;
    slots = longint'((0.013 + SPI_HALF_NS + 39 * 50.0 + 40.0) / 8.0);
    cameras[3].begin_burst(0.0, 0);
    cameras[3].gap_slots = 0;
    packets[0].idle_before = int'(slots) - bytes.size() - 1;
    cameras[3].send_all(packets);
    cameras[3].gap_slots = 2;
    spi_write(REG_RESET, 32'h0000_0000);
    note($sformatf("core reset released, header packet ends %0.0f ns after the last SCLK edge",
                   write_start + 8.0 * real'(slots) - spi_last_edge));
    cameras[0].begin_burst(0.0, 0);
    cameras[0].send_frame(Frame::make(8'h01, MONO8, 200, 4), sizes_of(60), 1);
    wait_idle(20_000.0, "core reset");
    cut_allowed = 0;
    for (int ctx = 0; ctx < 4; ctx++) begin
      if (check_mode[ctx] != CHECK_EXACT) begin
        fail($sformatf("context %0d never came back after the core reset", ctx));
        check_mode[ctx] = CHECK_EXACT;
      end
    end
    clear_counters();

    // Output reset in mid-traffic
    start_traffic(cameras, 4'hF, 6);
    #4000.0;
    for (int ctx = 0; ctx < 4; ctx++) begin
      check_mode[ctx] = CHECK_SKIP_LINES;
    end
    cut_allowed = 1;
    spi_write(REG_RESET, 32'h0000_0020);
    note("output reset");
    #100.0;
    expect_silent = 1;
    #1000.0;

    // No beat can leave before the release write's last edge
    expect_silent = 0;
    expect_line_start = 1;
    spi_write(REG_RESET, 32'h0000_0000);
    write_edge = spi_last_edge;
    first_beat_time = 0.0;
    while (first_beat_time == 0.0 && $realtime - write_edge < 20_000.0) begin
      #20.0;
    end
    note($sformatf("first beat %0.0f ns after the output reset's last SCLK edge", first_beat_time - write_edge));
    wait_idle(20_000.0, "output reset");
    for (int ctx = 0; ctx < 4; ctx++) begin
      check_mode[ctx] = CHECK_EXACT;
    end
    cut_allowed = 0;
    check_counters("output reset", 4'hF, 16'h000F);

    // Run clean frames on every link
    start_traffic(cameras, 4'hF, 3);
    wait_idle(20_000.0, "after the resets");
    check_counters("after the resets", 4'hF, 16'h000F);

    // Pulse rst_n in test mode for its shortest allowed width while finished lines
    // wait in the ring, and stop core_clk around the pulse. The reset wrappers pass
    // rst_n straight to every domain and no clock needs to run while it is low, so
    // every flop must clear from the pulse alone. Nothing may leave the port after
    // it, and the check goes on once test_mode is low again.
    start_traffic(cameras, 4'b0010, 4);
    @(posedge out_fwd_clk);
    out_ready = 1'b0;
    while (channel_queue[1].size() > 0) begin
      #200.0;
    end
    #2000.0;
    test_mode = 1'b1;
    #100.0;
    @(posedge core_clk);
    #1.0;
    core_clk_stopped = 1;
    #10.0;
    rst_n = 1'b0;
    #10.0;
    rst_n = 1'b1;
    clear_queues();
    Model::model_reset();
    in_line = 0;
    expect_silent = 1;
    #10.0;
    core_clk_stopped = 0;
    note("rst_n pulsed for 10 ns in test mode with core_clk stopped");
    out_ready = 1'b1;
    #200.0;
    test_mode = 1'b0;
    #5000.0;
    expect_silent = 0;
  endtask

  // Relock link 1 with the expected tag's SOP on the third rx edge after the
  // lock rises, while link 0 commits the next tag 34 slots before the rise, so
  // that its head is ready about when the lock rises and before the core sees
  // it. The relocked link's SOP is dropped until the core has seen the lock,
  // so the expected tag is lost and the group skips it once. The run relock
  // adds this step to the errors run.
  task automatic run_relock(Camera camera);
    Packet late[$];
    Packet next[$];
    phy_byte_t bytes[$];
    logic [31:0] value;
    longint rise;
    string label;

    label = "case relock, SOP on the third edge after the lock rises";
    lock_level[1] = 0;
    lock_losses[1]++;
    irq_events[IRQ_LOCK_LOST] = 1;
    #1000.0;
    spi_read(REG_LINK_STATUS, value);
    if (value[1] || value[5]) begin
      fail($sformatf("%s: LINK_STATUS reads 0x%02h with link 1 unlocked", label, value[7:0]));
    end

    // Place the expected tag on link 1 and the next on link 0
    Model::packetize(Frame::make(8'h04, MONO8, 128, 4), sizes_of(128), 0, late);
    Model::packetize(Frame::make(8'h05, MONO8, 4, 1), sizes_of(6), 0, next);
    late[0].fate = FATE_LOST;
    Model::packet_bytes(next[0], bytes);
    rise = camera.link_tail(0);
    if (camera.link_tail(1) > rise) begin
      rise = camera.link_tail(1);
    end
    rise += 40 + bytes.size();
    place_packet(camera, late[0], 1, rise + 2);
    place_packet(camera, next[0], 0, rise - 34 - bytes.size());
    wait_slot(1, rise - 1);
    lock_level[1] = 1;
    note($sformatf("%s: tag %0d on link 1, tag %0d on link 0 ends %0d slots before the rise", label, late[0].tag,
                   next[0].tag, rise - next[0].end_slot));

    // Later packets of link 1 must be taken normally
    while (channel_queue[1].size() > 0) begin
      #200.0;
    end
    #1000.0;
    camera.begin_burst(0.0, 0);
    camera.send_frame(Frame::make(8'h04, MONO8, 128, 3), sizes_of(40), 1);
    wait_idle(20_000.0, label);
    check_counters(label, 4'h3, 16'h0003);
  endtask

  // Run errors

  task automatic run_errors();
    Camera camera_a;
    Camera camera_b;
    Camera camera_c;
    Packet first[$];
    Packet second[$];
    Packet extra;
    Packet vanished;
    Packet target;
    fault_t faults[$];
    size_list_t sizes;
    int ring_packets;

    power_on();
    configure(4'hF, 2'd3);
    bind_stream(0, 0, 8'h04);
    bind_stream(2, 2, 8'h06);
    bind_stream(3, 3, 8'h07);

    // Leave context 1 disabled but holding the unbound stream's leader and ID
    spi_write(REG_CTX_BIND + 7'd1, {16'd0, 8'h66, 5'd0, 2'd0, 1'b0});
    Model::bind_context(1, 0, 0, 8'h66);

    camera_a = Camera::make(0, 0, 2, 250);
    camera_b = Camera::make(2, 2, 1, 0);
    camera_c = Camera::make(3, 3, 1, 128);

    // Damage one packet of a frame in each way link_rx must catch
    camera_a.begin_burst(0.0, 1);
    faults.push_back(FAULT_CRC);
    faults.push_back(FAULT_ERR_FLAG);
    faults.push_back(FAULT_KCODE);
    faults.push_back(FAULT_EARLY_EOP);
    faults.push_back(FAULT_LATE_EOP);
    faults.push_back(FAULT_TYPE_MISMATCH);
    faults.push_back(FAULT_HEADER_LATE);
    faults.push_back(FAULT_HEADER_ERR);
    faults.push_back(FAULT_PARTIAL_K);
    foreach (faults[index]) begin
      first.delete();
      Model::packetize(Frame::make(8'h04, MONO8, 128, 6), sizes_of(40), 1, first);
      Model::set_fault(first[2], faults[index]);
      camera_a.send_all(first);
    end

    // Break one packet on each link of the pair twice, with a bad marker and then
    // a flagged byte, and send a header whose H0 is a K28.3 word
    for (int place = 2; place < 4; place++) begin
      first.delete();
      Model::packetize(Frame::make(8'h04, MONO8, 128, 6), sizes_of(40), 1, first);
      Model::set_fault(first[place], FAULT_MARKER_ABORT);
      camera_a.send_all(first);
    end
    first.delete();
    Model::packetize(Frame::make(8'h04, MONO8, 128, 3), sizes_of(40), 1, first);
    Model::set_fault(first[0], FAULT_HEADER_WORD_K);
    camera_a.send_all(first);

    // Slip in a packet of another type, outside the tag sequence
    first.delete();
    Model::packetize(Frame::make(8'h04, MONO8, 128, 6), sizes_of(40), 1, first);
    extra = new();
    extra.sid = 8'h04;
    extra.add_word(32'h0102_0304, 0);
    extra.add_word(32'h0506_0708, 0);
    Model::set_fault(extra, FAULT_OTHER_TYPE);
    first.insert(2, extra);
    camera_a.send_all(first);

    // Put a K flag inside an image header, so the frame never opens
    first.delete();
    Model::packetize(Frame::make(8'h04, MONO8, 128, 3), sizes_of(40), 1, first);
    Model::set_fault(first[0], FAULT_IMAGE_HEADER_K);
    camera_a.send_all(first);

    // Cut a packet short; the next packet on the same link starts right after it
    first.delete();
    Model::packetize(Frame::make(8'h04, MONO8, 128, 4), sizes_of(40), 1, first);
    Model::set_fault(first[1], FAULT_CUT);
    for (int index = 0; index < first.size(); index++) begin
      camera_a.gap_slots = (index == 3) ? 0 : 2;
      camera_a.send(first[index]);
    end
    camera_a.gap_slots = 2;
    if (first[3].link != first[1].link || first[3].start_slot != first[1].end_slot) begin
      fail("errors: the packet after the cut one does not follow it on its link");
    end

    // Send a packet with no payload words in the middle of a frame
    first.delete();
    Model::packetize(Frame::make(8'h04, MONO8, 128, 3), sizes_of(40), 1, first);
    extra = new();
    extra.sid = 8'h04;
    extra.frame = first[0].frame;
    first.insert(2, extra);
    camera_a.send_all(first);

    // Send a stream that no enabled context is bound to
    camera_a.send_frame(Frame::make(8'h66, MONO8, 32, 2), sizes_of(10), 1);

    // Announce a line longer than half a tile
    camera_a.send_frame(Frame::make(8'h04, MONO8, tile_samples / 2 + 4, 2), sizes_of(128), 1);

    // Announce fewer lines than the frame carries
    first.delete();
    Model::packetize(Frame::make(8'h04, MONO8, 64, 4), sizes_of(40), 1, first);
    first[0].words[2] = {16'd3, 16'd64};
    camera_a.send_all(first);
    camera_a.send_frame(Frame::make(8'h04, MONO8, 128, 3), sizes_of(40), 1);
    wait_idle(20_000.0, "damaged packets");
    check_counters("damaged packets", 4'h3, 16'h0003);

    // Lose a packet of one of two streams in one group
    bind_stream(1, 0, 8'h05);
    camera_a.begin_burst(0.0, 0);
    first.delete();
    second.delete();
    Model::packetize(Frame::make(8'h04, MONO8, 96, 6), sizes_of(30), 1, first);
    Model::packetize(Frame::make(8'h05, MONO16, 48, 6), sizes_of(30), 1, second);
    Model::set_fault(first[3], FAULT_CRC);
    camera_a.send_streams(first, second);
    camera_a.send_frames(Frame::make(8'h04, MONO8, 96, 4), sizes_of(30), 1,
                Frame::make(8'h05, MONO16, 48, 4), sizes_of(30), 1);

    // Lose 200 tags at once, more than half the tag range
    first.delete();
    Model::packetize(Frame::make(8'h04, MONO8, 128, 6), sizes_of(40), 1, first);
    for (int index = 0; index < first.size(); index++) begin
      if (index == 3) begin
        camera_a.next_tag = camera_a.next_tag + 8'd200;
        vanished = new();
        vanished.fate = FATE_LOST;
        Model::deliver(vanished, 0);
      end
      camera_a.send(first[index]);
    end
    camera_a.send_frame(Frame::make(8'h04, MONO8, 128, 3), sizes_of(40), 1);

    // Lose the packet after a header-only packet, so the frame closes with nothing issued
    camera_c.begin_burst(0.0, 1);
    first.delete();
    Model::packetize(Frame::make(8'h07, MONO8, 64, 4), sizes_of(5, 40), 1, first);
    Model::set_fault(first[1], FAULT_CRC);
    camera_c.send_all(first);

    // Send an oversize packet on link 3
    first.delete();
    Model::packetize(Frame::make(8'h07, MONO8, 128, 4), sizes_of(40), 1, first);
    Model::set_fault(first[2], FAULT_OVERSIZE);
    camera_c.send_all(first);
    camera_c.send_frame(Frame::make(8'h07, MONO8, 128, 3), sizes_of(40), 1);
    wait_idle(20_000.0, "losses");
    check_counters("losses", 4'hF, 16'h000F);

    // Overflow link 2 while out_ready is low
    overflow_link(camera_b, 2, 8'h06, 2);
    wait_idle(20_000.0, "overflow");
    check_counters("overflow", 4'h4, 16'h0004);

    // Fill link 2's buffer exactly while out_ready is low. The ring takes
    // TS/252 one-line packets, four more fill the 256 words, and the next two
    // find no room even for a descriptor: a loss of unknown size.
    ring_packets = tile_samples / 252;
    sizes.delete();
    sizes.push_back(68);
    for (int index = 0; index < ring_packets + 10; index++) begin
      sizes.push_back(63);
    end
    first.delete();
    Model::packetize(Frame::make(8'h06, MONO8, 252, ring_packets + 9), sizes, 0, first);
    Model::set_fault(first[ring_packets + 4], FAULT_NO_ROOM);
    Model::set_fault(first[ring_packets + 5], FAULT_NO_ROOM);
    @(posedge out_fwd_clk);
    out_ready = 1'b0;
    camera_b.begin_burst(0.0, 0);
    for (int index = 0; index <= ring_packets + 5; index++) begin
      camera_b.send(first[index]);
    end
    while (channel_queue[2].size() > 0) begin
      #200.0;
    end
    #3000.0;
    @(posedge out_fwd_clk);
    out_ready = 1'b1;
    while (expected[2].size() > 0) begin
      #500.0;
    end
    #2000.0;
    camera_b.begin_burst(0.0, 0);
    for (int index = ring_packets + 6; index < first.size(); index++) begin
      camera_b.send(first[index]);
    end
    camera_b.send_frame(Frame::make(8'h06, MONO8, 100, 3), sizes_of(40), 1);
    wait_idle(20_000.0, "no room at SOP");
    check_counters("no room at SOP", 4'h4, 16'h0004);

    // Fill link 2's buffer to two words short while out_ready is low, with a
    // frame that ends on the last packet. The next frame's header packet then
    // overflows after H0, so it is kept as a placeholder without its header.
    ring_packets = tile_samples / 252;
    sizes.delete();
    sizes.push_back(68);
    for (int index = 0; index < ring_packets + 2; index++) begin
      sizes.push_back(63);
    end
    sizes.push_back(61);
    first.delete();
    second.delete();
    Model::packetize(Frame::make(8'h06, MONO8, ring_packets * 63 + 250, 4), sizes, 0, first);
    Model::packetize(Frame::make(8'h06, MONO8, 100, 3), sizes_of(40), 1, second);
    second[0].fate = FATE_DROPPED;
    @(posedge out_fwd_clk);
    out_ready = 1'b0;
    camera_b.begin_burst(0.0, 0);
    camera_b.send_all(first);
    camera_b.send(second[0]);
    while (channel_queue[2].size() > 0) begin
      #200.0;
    end
    #3000.0;
    @(posedge out_fwd_clk);
    out_ready = 1'b1;
    while (expected[2].size() > 0) begin
      #500.0;
    end
    #2000.0;
    camera_b.begin_burst(0.0, 0);
    for (int index = 1; index < second.size(); index++) begin
      camera_b.send(second[index]);
    end
    camera_b.send_frame(Frame::make(8'h06, MONO8, 100, 3), sizes_of(40), 1);
    wait_idle(20_000.0, "header overflow");
    check_counters("header overflow", 4'h4, 16'h0004);

    // Reset link 3 while a packet commits
    camera_c.begin_burst(0.0, 0);
    first.delete();
    Model::packetize(Frame::make(8'h07, MONO8, 128, 4), sizes_of(40), 1, first);
    for (int index = 0; index < 3; index++) begin
      camera_c.send(first[index]);
    end
    target = first[2];
    check_mode[3] = CHECK_RESYNC;
    Model::resync(3);
    wait_slot(3, target.end_slot - 245);
    spi_write(REG_RESET, 32'h0000_0008);
    note($sformatf("link 3 reset as packet tag %0d commits", target.tag));
    #1000.0;
    spi_write(REG_RESET, 32'h0000_0000);
    #500.0;
    camera_c.begin_burst(0.0, 0);
    camera_c.send_frame(Frame::make(8'h07, MONO8, 128, 3), sizes_of(40), 1);
    wait_idle(20_000.0, "flush while committing");
    if (check_mode[3] != CHECK_EXACT) begin
      fail("context 3 never came back after the link flush");
      check_mode[3] = CHECK_EXACT;
    end
    clear_counters();

    // Lose frame 2's header on link 3 after frame 1 has completed. The pending
    // loss finds no open frame, so it must add no zero line and no short frame.
    camera_c.begin_burst(0.0, 0);
    camera_c.send_frame(Frame::make(8'h07, MONO8, 64, 2), sizes_of(32), 0);
    first.delete();
    Model::packetize(Frame::make(8'h07, MONO8, 64, 2), sizes_of(32), 0, first);
    Model::set_fault(first[0], FAULT_CRC);
    camera_c.send_all(first);
    camera_c.send_frame(Frame::make(8'h07, MONO8, 64, 2), sizes_of(32), 0);
    note($sformatf("loss with no open frame, header tag %0d lost", first[0].tag));
    wait_idle(20_000.0, "loss with no open frame");
    check_counters("loss with no open frame", 4'h8, 16'h0008);

    // Relock link 1 while link 0 commits the next tag
    if (bench_case == "relock") begin
      run_relock(camera_a);
    end

    // Run clean frames on every group
    camera_a.begin_burst(0.0, 0);
    camera_b.begin_burst(0.0, 0);
    camera_c.begin_burst(0.0, 0);
    camera_a.send_frames(Frame::make(8'h04, MONO8, 64, 3), sizes_of(40), 1,
                Frame::make(8'h05, MONO8, 64, 3), sizes_of(40), 1);
    camera_b.send_frame(Frame::make(8'h06, MONO8, 64, 3), sizes_of(40), 1);
    camera_c.send_frame(Frame::make(8'h07, MONO8, 64, 3), sizes_of(40), 1);
    wait_idle(20_000.0, "after the errors");
    check_counters("after the errors", 4'hF, 16'h000F);
  endtask

  // Run restarts, step link_stop

  int stops_in_high = 0;
  int stops_in_low = 0;
  int enable_latency = -1;

  // First rising core clock edge after a time
  function automatic realtime next_core_edge(realtime after);
    return 5.0 + $ceil((after - 5.0) / core_period_ns) * core_period_ns;
  endfunction

  // Pick how many rx cycles after the present rising edge of a link to start a
  // CONTROL write, so that its enable falls while the recovered clock is at a
  // wanted level. The write's last SCLK edge lies 1975.013 ns after the start,
  // and the enable falls enable_latency core cycles after the next core edge.
  function automatic int steer_disable(bit want_high);
    realtime edge_time;
    realtime fall;
    real phase;

    if (enable_latency < 0) begin
      return 0;
    end
    edge_time = $realtime;
    for (int delay = 0; delay < 16; delay++) begin
      fall = next_core_edge(edge_time + 8.0 * delay + 0.013 + SPI_HALF_NS + 39 * 2.0 * SPI_HALF_NS) +
             enable_latency * core_period_ns;
      phase = (fall - edge_time) - 8.0 * $floor((fall - edge_time) / 8.0);
      if (want_high ? (phase > 0.5 && phase < 3.5) : (phase > 4.5 && phase < 7.5)) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // Clear link_en of one link of a camera about a third into one of its packets
  // and set it again about 2 us later. The PHY stops the link's clock and drops
  // its lock. The packet is lost without a CRC error or a lock loss, and the group
  // skips its tag once. The camera's other links carry the frame on meanwhile.
  task automatic stop_link(input Camera camera, input int link, input logic [1:0] group_mode, input int sid,
                           input int ctx, input string label);
    Packet packets[$];
    Packet cut;
    int all_links[$];
    int others[$];
    int index;
    longint stop_slot;
    realtime fall_time;
    string level;
    bit want_high;
    bit steered;
    size_list_t sizes;
    longint start;

    all_links = camera.links;
    foreach (all_links[position]) begin
      if (all_links[position] != link) begin
        others.push_back(all_links[position]);
      end
    end

    // Queue the frame up to the packet that is cut, which starts after every
    // earlier one. In a group each other link gets a short packet beside it, so
    // every live link holds a later head once the link is disabled, and the
    // group skips the lost tag at once. A live link that stays empty would
    // hold the skip back until the link is live again.
    repeat (all_links.size() + 1) begin
      sizes.push_back(120);
    end
    repeat (others.size()) begin
      sizes.push_back(24);
    end
    repeat (10) begin
      sizes.push_back(120);
    end
    Model::packetize(Frame::make(sid, MONO8, 480, (others.size() > 0) ? 10 : 6), sizes, 1, packets);
    camera.begin_burst(0.0, 0);
    for (index = 0; index < all_links.size(); index++) begin
      camera.send(packets[index]);
    end
    start = 0;
    foreach (all_links[position]) begin
      if (camera.link_tail(all_links[position]) > start) begin
        start = camera.link_tail(all_links[position]);
      end
    end
    cut = packets[index];
    cut.fate = FATE_LOST;
    place_packet(camera, cut, link, start + 2);
    index++;
    foreach (others[position]) begin
      place_packet(camera, packets[index], others[position], start + 12);
      index++;
    end

    // Clear the link's enable while the packet arrives, at the clock level that
    // has been met less often
    want_high = stops_in_high <= stops_in_low;
    steered = enable_latency >= 0;
    wait_slot(link, cut.start_slot + cut.length / 3 - 250);
    wait_slot(link, longint'(edge_count[link]) + 1);
    wait_slot(link, longint'(edge_count[link]) + steer_disable(want_high));
    spi_write(REG_CONTROL, {26'd0, group_mode, 4'hF & ~(4'b0001 << link)});
    #200.0;
    if (phy_enable[link] !== 1'b0) begin
      fail($sformatf("%s: rx%0d_en still high 200 ns after the write that clears link_en[%0d]", label, link, link));
    end
    fall_time = disable_time[link];
    enable_latency = int'((fall_time - next_core_edge(spi_last_edge)) / core_period_ns + 0.5);
    stop_slot = longint'(edge_count[link]);
    if (clock_at_disable[link]) begin
      stops_in_high++;
    end else begin
      stops_in_low++;
    end
    level = clock_at_disable[link] ? "high" : "low";
    if (steered && clock_at_disable[link] != want_high) begin
      note($sformatf("%s: the clock level at the disable was steered wrongly", label));
    end
    note($sformatf("%s: link_en[%0d] cleared at rx cycle %0d of tag %0d (%0d words, %0d cycles), rx%0d_clk %s then",
                   label, link, stop_slot - cut.start_slot, cut.tag, cut.words.size(), cut.length, link, level));
    if (stop_slot < cut.start_slot + 20 || stop_slot > cut.end_slot - 20) begin
      fail($sformatf("%s: the stop at rx cycle %0d misses the packet", label, stop_slot - cut.start_slot));
    end
    if (phy_clock[link] !== 1'b0 || phy_lock[link] !== 1'b0) begin
      fail($sformatf("%s: rx%0d_clk or rx%0d_lock not low after the disable", label, link, link));
    end

    // The rest of the packet is lost while the PHY is stopped
    channel_queue[link].delete();

    // Let the other links carry the rest of the frame while the link is down
    if (others.size() > 0) begin
      camera.use_links(others);
      camera.begin_burst(0.0, 0);
      for (; index < packets.size(); index++) begin
        camera.send(packets[index]);
      end
    end

    // Set the enable again; the lock comes 250 rx cycles after the clock runs
    spi_write(REG_CONTROL, {26'd0, group_mode, 4'hF});
    wait (phy_enable[link] === 1'b1);
    note($sformatf("%s: link_en[%0d] set again %0.0f ns after it was cleared", label, link,
                   enable_time[link] - fall_time));
    if (edges_at_enable[link] != stop_slot) begin
      fail($sformatf("%s: rx%0d_clk gave %0d edges while the link was disabled", label, link,
                     edges_at_enable[link] - stop_slot));
    end
    wait_relock(4'b0001 << link, 40);

    // Go on with the stream over every link
    camera.use_links(all_links);
    camera.begin_burst(0.0, 0);
    for (; index < packets.size(); index++) begin
      camera.send(packets[index]);
    end
    camera.send_frame(Frame::make(sid, MONO8, 400, 4), sizes_of(110), 1);
    wait_idle(20_000.0, label);
    expect_register(REG_LINK_STATUS, 32'h0000_00FF, $sformatf("LINK_STATUS after %s", label));
    check_counters(label, (4'b0001 << link) | (4'b0001 << camera.leader), 16'd1 << ctx);
  endtask

  // Require both levels of the clock at the disables of one group_mode
  function automatic void check_stop_phases(string label);
    note($sformatf("%s: %0d disables with the clock high, %0d with it low", label, stops_in_high, stops_in_low));
    if (stops_in_high == 0 || stops_in_low == 0) begin
      fail($sformatf("%s: the disables did not meet both clock levels (%0d high, %0d low)", label, stops_in_high,
                     stops_in_low));
    end
    stops_in_high = 0;
    stops_in_low = 0;
  endfunction

  task automatic step_link_stop();
    Camera cameras [4];
    Camera camera;

    power_on();
    configure(4'hF, 2'd0);
    for (int link = 0; link < 4; link++) begin
      bind_stream(link, link, 8'h60 + link);
      cameras[link] = Camera::make(link, link, 1, 50 * link + 7);
    end
    stop_clocks = 1;
    note("recovered clocks stop while their link is disabled");

    // Run a clean frame on every link
    for (int link = 0; link < 4; link++) begin
      cameras[link].begin_burst(0.0, 1);
      cameras[link].send_frame(Frame::make(8'h60 + link, MONO8, 200, 3), sizes_of(110), 1);
    end
    wait_idle(20_000.0, "clean frames in one-link groups");
    check_counters("clean frames in one-link groups", 4'hF, 16'h000F);

    // Stop each link once in one-link groups
    for (int link = 0; link < 4; link++) begin
      stop_link(cameras[link], link, 2'd0, 8'h60 + link, link, $sformatf("group_mode 0, link %0d stop", link));
    end
    check_stop_phases("group_mode 0");

    // Stop each link once in the four-link group, the leader last
    configure(4'hF, 2'd2);
    bind_stream(0, 0, 8'h70);
    camera = Camera::make(0, 0, 4, 120);
    camera.begin_burst(0.0, 1);
    camera.send_frame(Frame::make(8'h70, MONO8, 300, 4), sizes_of(110), 1);
    wait_idle(20_000.0, "clean frame in the four-link group");
    check_counters("clean frame in the four-link group", 4'hF, 16'h000F);
    for (int step = 0; step < 4; step++) begin
      stop_link(camera, (step + 1) % 4, 2'd2, 8'h70, 0, $sformatf("group_mode 2, link %0d stop", (step + 1) % 4));
    end
    check_stop_phases("group_mode 2");

    // Each step checked only its own link and context
    check_counters("every link and context after the stops", 4'hF, 16'h000F);
  endtask

  // Step phy_reset

  // Pull phy_rst_n low while links 0 and 1 are inside a packet and links 2 and 3
  // have been idle for about 2 us. Every link counts one lock loss, links 0 and 1
  // one CRC error each once their clocks run again, and their groups skip the
  // lost tags.
  task automatic step_phy_reset();
    Camera cameras [4];
    Packet packets [4][$];
    int sent [4];
    longint stop_slot;

    power_on();
    configure(4'hF, 2'd0);
    for (int link = 0; link < 4; link++) begin
      bind_stream(link, link, 8'h40 + link);
      cameras[link] = Camera::make(link, link, 1, 30 * link + 5);
    end
    stop_clocks = 1;
    note("recovered clocks stop while the PHY is in reset");

    // Run a clean frame on every link
    for (int link = 0; link < 4; link++) begin
      cameras[link].begin_burst(0.0, 1);
      cameras[link].send_frame(Frame::make(8'h40 + link, MONO8, 120, 6), sizes_of(64), 1);
    end
    wait_idle(20_000.0, "clean frames");
    check_counters("clean frames", 4'hF, 16'h000F);

    // Queue three packets on links 0 and 1 and two on links 2 and 3, from one slot
    for (int link = 0; link < 4; link++) begin
      Model::packetize(Frame::make(8'h40 + link, MONO8, 480, 3), sizes_of(120), 1, packets[link]);
      cameras[link].begin_burst(0.0, 0);
    end
    for (int link = 0; link < 4; link++) begin
      sent[link] = (link < 2) ? 3 : 2;
      if (link < 2) begin
        Model::set_fault(packets[link][2], FAULT_LOCK);
      end
      for (int index = 0; index < sent[link]; index++) begin
        cameras[link].send(packets[link][index]);
      end
    end

    // Reset the PHY half way through the third packets
    wait_slot(0, packets[0][2].start_slot + packets[0][2].length / 2);
    phy_rst_n = 1'b0;
    for (int link = 0; link < 4; link++) begin
      lock_losses[link]++;
    end
    irq_events[IRQ_LOCK_LOST] = 1;
    #20.0;
    for (int link = 0; link < 4; link++) begin
      stop_slot = longint'(edge_count[link]);
      if (link < 2) begin
        if (stop_slot < packets[link][2].start_slot + 20 || stop_slot > packets[link][2].end_slot - 20) begin
          fail($sformatf("PHY reset: link %0d stops at rx cycle %0d, outside its packet", link,
                         stop_slot - packets[link][2].start_slot));
        end
      end else if (channel_queue[link].size() > 0 || stop_slot < packets[link][1].end_slot + 200) begin
        fail($sformatf("PHY reset: link %0d not idle for 200 rx cycles", link));
      end
      channel_queue[link].delete();
    end
    note($sformatf("phy_rst_n low; links 0 and 1 at rx cycles %0d and %0d of tags %0d and %0d, links 2 and 3 idle",
                   longint'(edge_count[0]) - packets[0][2].start_slot,
                   longint'(edge_count[1]) - packets[1][2].start_slot, packets[0][2].tag, packets[1][2].tag));

    // The core sees every lock fall, and counts it, with the clocks stopped
    #3000.0;
    expect_register(REG_LINK_STATUS, 32'h0000_0000, "LINK_STATUS 3 us into the PHY reset");
    for (int link = 0; link < 4; link++) begin
      expect_register(REG_LINK_EVT + 7'(2 * link), 32'h0001_0000, $sformatf("LINK_EVT_%0d during the PHY reset", link));
    end
    note("LINK_STATUS and lock losses read during the PHY reset");
    phy_rst_n = 1'b1;
    note("phy_rst_n released");
    wait_relock(4'hF, 40);
    note("every lock back");
    expect_register(REG_LINK_STATUS, 32'h0000_00FF, "LINK_STATUS after the PHY reset");

    // Go on with the streams
    for (int link = 0; link < 4; link++) begin
      cameras[link].begin_burst(0.0, 0);
      for (int index = sent[link]; index < packets[link].size(); index++) begin
        cameras[link].send(packets[link][index]);
      end
      cameras[link].send_frame(Frame::make(8'h40 + link, MONO8, 120, 4), sizes_of(64), 1);
    end
    wait_idle(20_000.0, "after the PHY reset");
    check_counters("after the PHY reset", 4'hF, 16'h000F);
  endtask

  // Step phy_reset_commit

  // Reset the PHY one to three rx cycles after the last EOP byte of tag X on
  // link A, while link B already holds X+1 (and link C, in a four-link group,
  // X+2). The clocks stop within a cycle of the reset, often before the commit
  // of X has crossed, and the core then sees A's lock fall only on its pin. The
  // group must go on waiting for A, take X in order once the clocks run again
  // and count no loss. Every other link is idle at the reset, so no CRC error
  // is counted.
  task automatic reset_after_eop(input Camera camera, input int link_a, input int link_b, input int link_c,
                                 input int distance, input bit in_high, input int sid, input string label);
    Packet packets[$];
    Packet expected_tag;
    size_list_t sizes;
    int index;
    longint start;
    longint eop_slot;
    longint stop_edges;
    bit level;
    string level_name;
    realtime reset_time;
    logic [31:0] value;

    // Queue X-1 on B, then X on A, then the short later tags
    sizes = '{40, 120, 6, 6, 60};
    Model::packetize(Frame::make(sid, MONO8, 256, 4), sizes, 1, packets);
    start = 0;
    foreach (camera.links[position]) begin
      if (camera.link_tail(camera.links[position]) > start) begin
        start = camera.link_tail(camera.links[position]);
      end
    end
    start += 4;
    place_packet(camera, packets[0], link_b, start);
    expected_tag = packets[1];
    place_packet(camera, expected_tag, link_a, start + 10);
    place_packet(camera, packets[2], link_b, packets[0].end_slot + 2);
    index = 3;
    if (link_c >= 0) begin
      place_packet(camera, packets[3], link_c, packets[2].start_slot + 2);
      index = 4;
    end
    eop_slot = expected_tag.end_slot - 1;

    // Pull phy_rst_n low in a chosen phase of rxA_clk
    wait_slot(link_a, eop_slot + distance);
    #(in_high ? 1.0 : 5.0);
    level = phy_clock[link_a];
    phy_rst_n = 1'b0;
    reset_time = $realtime;
    for (int link = 0; link < 4; link++) begin
      lock_losses[link]++;
    end
    irq_events[IRQ_LOCK_LOST] = 1;
    #20.0;

    // Check where the stop fell, and that every other link was idle
    stop_edges = longint'(edge_count[link_a]) - eop_slot;
    level_name = level ? "high" : "low";
    note($sformatf("%s: phy_rst_n falls in rx cycle %0d after the last EOP byte of tag %0d on link %0d with rx%0d_clk %s, and the clock stops %0d rising edges after that byte",
                   label, distance, expected_tag.tag, link_a, link_a, level_name, stop_edges));
    if (level != in_high || stop_edges != distance + (in_high ? 0 : 1)) begin
      fail($sformatf("%s: the reset missed its place (rx%0d_clk %s, %0d edges)", label, link_a, level_name, stop_edges));
    end
    for (int link = 0; link < 4; link++) begin
      if (channel_queue[link].size() > 0) begin
        fail($sformatf("%s: link %0d still has bytes queued at the reset", label, link));
      end
    end
    foreach (camera.history[position]) begin
      Packet packet;
      packet = camera.history[position];
      if (packet != expected_tag && packet.end_slot + 100 > longint'(edge_count[packet.link])) begin
        fail($sformatf("%s: tag %0d on link %0d ended less than 100 rx cycles before the reset", label, packet.tag,
                       packet.link));
      end
    end

    // Read LINK_STATUS with every clock stopped, then release the PHY
    #800.0;
    expect_register(REG_LINK_STATUS, 32'h0000_0000, $sformatf("LINK_STATUS in the PHY reset, %s", label));
    phy_rst_n = 1'b1;
    note($sformatf("%s: phy_rst_n released after %0.0f ns", label, $realtime - reset_time));
    wait_relock(4'hF, 40);
    expect_register(REG_LINK_STATUS, 32'h0000_00FF, $sformatf("LINK_STATUS after the relock, %s", label));

    // Go on with the frame and one more
    camera.begin_burst(0.0, 0);
    for (; index < packets.size(); index++) begin
      camera.send(packets[index]);
    end
    camera.send_frame(Frame::make(sid, MONO8, 200, 3), sizes_of(50), 1);
    wait_idle(20_000.0, label);

    // Clear a wrong skip count, so that each reset is judged alone
    spi_read(REG_GROUP_LOSS, value);
    if (value != 0) begin
      fail($sformatf("%s: GROUP_LOSS_0 reads %0d, expected 0", label, value[15:0]));
      spi_write(REG_GROUP_LOSS, 32'h0);
    end
  endtask

  task automatic step_phy_reset_commit();
    Camera camera;
    int link_a;
    string phase;

    power_on();
    configure(4'hF, 2'd1);
    bind_stream(0, 0, 8'h50);
    stop_clocks = 1;
    note("recovered clocks stop while the PHY is in reset");

    // Run a clean frame in group {0,1}
    camera = Camera::make(0, 0, 2, 60);
    camera.begin_burst(0.0, 1);
    camera.send_frame(Frame::make(8'h50, MONO8, 200, 3), sizes_of(50), 1);
    wait_idle(20_000.0, "clean frame in group {0,1}");

    // Reset at each distance and clock level, A and B taking turns
    for (int distance = 1; distance <= 3; distance++) begin
      for (int high = 1; high >= 0; high--) begin
        link_a = (distance + high) % 2;
        phase = high ? "high" : "low";
        reset_after_eop(camera, link_a, 1 - link_a, -1, distance, high[0], 8'h50,
                        $sformatf("group_mode 1, distance %0d, %s", distance, phase));
      end
    end
    check_counters("six PHY resets in group {0,1}", 4'hF, 16'h0001);

    // Repeat in the four-link group, with X+1 and X+2 held on two links
    configure(4'hF, 2'd2);
    camera = Camera::make(0, 0, 4, 180);
    camera.begin_burst(0.0, 1);
    camera.send_frame(Frame::make(8'h50, MONO8, 200, 3), sizes_of(50), 1);
    wait_idle(20_000.0, "clean frame in group {0,1,2,3}");
    for (int distance = 1; distance <= 3; distance++) begin
      for (int high = 1; high >= 0; high--) begin
        link_a = (2 * distance + high) % 4;
        phase = high ? "high" : "low";
        reset_after_eop(camera, link_a, (link_a + 1) % 4, (link_a + 2) % 4, distance, high[0], 8'h50,
                        $sformatf("group_mode 2, distance %0d, %s", distance, phase));
      end
    end
    check_counters("six PHY resets in group {0,1,2,3}", 4'hF, 16'h0001);
  endtask

  // Step core_start

  // Release core_reset in four-link traffic. Tag T (128 words) starts on link 0
  // about 1 us before the release takes effect, T+1 (4 words) on link 1 about
  // 0.25 us after it, T+2 and T+3 (128 words) on links 2 and 3 about 2 us after
  // it. The group must start at T, not at T+1 after its 255-cycle wait.
  task automatic step_core_start();
    Camera camera;
    Packet packets[$];
    size_list_t sizes;
    longint base [4];
    realtime write_start;
    realtime release_time;

    power_on();
    configure(4'hF, 2'd2);
    bind_stream(0, 0, 8'h0C);
    camera = Camera::make(0, 0, 4, 17);
    camera.begin_burst(0.0, 1);
    camera.send_frame(Frame::make(8'h0C, MONO8, 200, 6), sizes_of(100), 1);
    wait_idle(20_000.0, "frame before the core reset");
    check_counters("frame before the core reset", 4'hF, 16'h0001);

    // Queue four packets that commit while core_reset is held, so they are flushed
    sizes = '{100, 100, 100, 100, 128, 4, 128, 128};
    Model::packetize(Frame::make(8'h0C, MONO8, 348, 9), sizes, 0, packets);
    if (packets.size() != 8) begin
      fail($sformatf("core_start: %0d packets, expected 8", packets.size()));
    end
    for (int index = 0; index < 4; index++) begin
      packets[index].fate = FATE_IGNORED;
    end
    camera.begin_burst(0.0, 0);
    for (int index = 0; index < 4; index++) begin
      camera.send(packets[index]);
    end
    spi_write(REG_RESET, 32'h0000_0010);
    Model::ctx_state_reset(0);
    note("core reset set");
    while (Model::queued_bytes() > 0) begin
      #200.0;
    end
    #1000.0;

    // Place T to T+3 around the release, which takes effect about 2015 ns after
    // the write starts (its last SCLK edge plus the register's crossing)
    for (int link = 0; link < 4; link++) begin
      base[link] = longint'(edge_count[link]);
    end
    place_packet(camera, packets[4], 0, base[0] + (2015 - 1000) / 8);
    place_packet(camera, packets[5], 1, base[1] + (2015 + 250) / 8);
    place_packet(camera, packets[6], 2, base[2] + (2015 + 2000) / 8);
    place_packet(camera, packets[7], 3, base[3] + (2015 + 2000) / 8);
    camera.begin_burst(0.0, 0);
    camera.send_frame(Frame::make(8'h0C, MONO8, 200, 4), sizes_of(60), 1);
    camera.send_frame(Frame::make(8'h0C, MONO16, 100, 4), sizes_of(60), 1);
    write_start = $realtime;
    spi_write(REG_RESET, 32'h0000_0000);
    release_time = spi_last_edge + 40.0;
    note($sformatf("core reset released about %0.0f ns after the write started; T starts %0.0f ns before, T+1 %0.0f ns after, T+2 and T+3 %0.0f ns after",
                   release_time - write_start, release_time - (write_start + 8.0 * real'(packets[4].start_slot - base[0])),
                   write_start + 8.0 * real'(packets[5].start_slot - base[1]) - release_time,
                   write_start + 8.0 * real'(packets[6].start_slot - base[2]) - release_time));
    wait_idle(30_000.0, "start after the core reset");
    check_counters("start after the core reset", 4'hF, 16'h0001);
  endtask

  // Steps start_rst, start_mode, start_enable

  // Enable all four links with one write after rst_n, while the camera's bytes
  // wait in the PHY: the ends of two earlier packets on links 2 and 3, a long
  // packet T on link 0 and a short T+1 on link 1 that commits and waits 255
  // cycles while T still arrives
  task automatic step_start_rst();
    Camera camera;
    Packet packets[$];
    size_list_t sizes;

    power_on();
    bind_stream(0, 0, 8'h0A);
    camera = Camera::make(0, 0, 4, 90);
    sizes = '{100, 100, 128, 4};
    Model::packetize(Frame::make(8'h0A, MONO8, 218, 6), sizes, 0, packets);
    queue_tail(camera, packets[0], 2, 120);
    queue_tail(camera, packets[1], 3, 60);
    place_packet(camera, packets[2], 0, camera.link_tail(0) + 20);
    place_packet(camera, packets[3], 1, camera.link_tail(1) + 60);
    camera.begin_burst(0.0, 0);
    camera.send_frame(Frame::make(8'h0A, MONO8, 200, 4), sizes_of(60), 1);
    camera.send_frame(Frame::make(8'h0A, MONO16, 100, 4), sizes_of(60), 1);
    note($sformatf("tag %0d (128 words) waits for link 0 behind 20 idles, tag %0d (4 words) for link 1 behind 60",
                   packets[2].tag, packets[3].tag));
    configure(4'hF, 2'd2);
    note("links enabled in group_mode 2");
    wait_idle(30_000.0, "start after rst_n");
    check_counters("start after rst_n", 4'hF, 16'h0001);
  endtask

  // Change group_mode from 0 to 2 while the last packet T of a frame arrives on
  // link 0. The camera goes on over four links, with a short header packet T+1
  // on link 1 that commits and waits 255 cycles while T still arrives.
  task automatic step_start_mode();
    Camera camera;
    Packet first[$];
    Packet second[$];
    size_list_t sizes;
    int four[$];
    longint base [4];
    realtime write_start;
    realtime change;

    power_on();
    configure(4'hF, 2'd0);
    bind_stream(0, 0, 8'h0B);
    camera = Camera::make(0, 0, 1, 200);
    camera.begin_burst(0.0, 1);
    camera.send_frame(Frame::make(8'h0B, MONO8, 128, 4), sizes_of(64), 1);
    wait_idle(20_000.0, "frame on link 0 alone");
    check_counters("frame on link 0 alone", 4'hF, 16'h0001);

    // Queue a frame on link 0 whose last packet has 128 words
    sizes = '{69, 128};
    Model::packetize(Frame::make(8'h0B, MONO8, 192, 4), sizes, 0, first);
    camera.begin_burst(0.0, 0);
    camera.send_all(first);

    // Change group_mode about 0.5 us into that packet
    wait_slot(0, first[1].start_slot + 60 - 2015 / 8);
    for (int link = 0; link < 4; link++) begin
      base[link] = longint'(edge_count[link]);
    end
    four = '{0, 1, 2, 3};
    camera.use_links(four);
    sizes = '{6, 60, 60, 60, 60};
    Model::packetize(Frame::make(8'h0B, MONO8, 200, 4), sizes, 0, second);
    place_packet(camera, second[0], 1, base[1] + (2015 + 250) / 8);
    camera.next_link = 2;
    camera.begin_burst(0.0, 0);
    for (int index = 1; index < second.size(); index++) begin
      camera.send(second[index]);
    end
    camera.send_frame(Frame::make(8'h0B, MONO16, 100, 4), sizes_of(60), 1);
    write_start = $realtime;
    spi_write(REG_CONTROL, {26'd0, 2'd2, 4'hF});
    change = spi_last_edge + 40.0;
    note($sformatf("group_mode 2 from about %0.0f ns; tag %0d started %0.0f ns before on link 0, tag %0d starts %0.0f ns after on link 1",
                   change, first[1].tag, change - (write_start - 8.0 * real'(base[0] - first[1].start_slot)),
                   second[0].tag, write_start + 8.0 * real'(second[0].start_slot - base[1]) - change));
    wait_idle(30_000.0, "start after a group_mode change");
    check_counters("start after a group_mode change", 4'hF, 16'h0001);
  endtask

  // Reset the core while links 2 and 3 are disabled, then enable them while
  // links 0 and 1 carry a frame. Their camera's bytes wait in the PHY: the end
  // of an earlier packet on link 3, a long packet T on link 2 and a short T+1 on
  // link 3 that commits and waits 255 cycles while T still arrives.
  task automatic step_start_enable();
    Camera camera_pair;
    Camera camera_late;
    Packet packets[$];
    size_list_t sizes;

    power_on();
    configure(4'h3, 2'd1);
    bind_stream(0, 0, 8'h0D);
    bind_stream(1, 2, 8'h0E);
    camera_pair = Camera::make(0, 0, 2, 10);
    camera_late = Camera::make(2, 2, 2, 140);
    spi_write(REG_RESET, 32'h0000_0010);
    #1000.0;
    spi_write(REG_RESET, 32'h0000_0000);
    #1000.0;
    note("core reset with links 2 and 3 disabled");

    // Stream on links 0 and 1 across the enable
    camera_pair.begin_burst(60.0, 1);
    camera_pair.send_frame(Frame::make(8'h0D, MONO8, 200, 12), sizes_of(60), 1);

    // Queue on the disabled links
    sizes = '{100, 128, 4};
    Model::packetize(Frame::make(8'h0E, MONO8, 227, 4), sizes, 0, packets);
    queue_tail(camera_late, packets[0], 3, 80);
    place_packet(camera_late, packets[1], 2, camera_late.link_tail(2) + 20);
    place_packet(camera_late, packets[2], 3, camera_late.link_tail(3) + 60);
    camera_late.begin_burst(0.0, 0);
    camera_late.send_frame(Frame::make(8'h0E, MONO8, 200, 4), sizes_of(60), 1);
    camera_late.send_frame(Frame::make(8'h0E, MONO16, 100, 4), sizes_of(60), 1);
    #3000.0;
    spi_write(REG_CONTROL, {26'd0, 2'd1, 4'hF});
    note($sformatf("links 2 and 3 enabled in traffic, tag %0d long on link 2, tag %0d short on link 3", packets[1].tag,
                   packets[2].tag));
    wait_idle(30_000.0, "start at a link enable");
    check_counters("start at a link enable", 4'hF, 16'h0003);
  endtask

  // Steps disable_commit and disable_stop_commit

  // Take the delay from a CONTROL write to the PHY enable from the write that
  // has just enabled a link
  function automatic void measure_enable_latency(int link);
    enable_latency = int'($floor((enable_time[link] - next_core_edge(spi_last_edge)) / core_period_ns + 0.5));
  endfunction

  // Clear link_en of link A so that rxA_en falls in a chosen phase of the rx
  // cycle that begins `distance` rising edges after the edge that samples the
  // last EOP byte of tag T on A. The camera's other links hold T+1 onwards,
  // each started one rx cycle after the one before. T commits before link_rx
  // sees the disable. With stop_clocks, rxA_clk gives a rising edge after the
  // one that commits T, so the commit crosses before the clock stops. The group
  // must take T in order while the link is still disabled and count no loss.
  task automatic disable_after_eop(input Camera camera, input int link_a, input logic [1:0] group_mode,
                                   input int distance, input bit in_high, input int sid, input int ctx,
                                   input string label);
    Packet packets[$];
    Packet late;
    int others[$];
    size_list_t sizes;
    int index;
    string held;
    string level;
    logic [3:0] group_links;
    longint now_slot;
    longint fall_slot;
    longint start;
    realtime edge_time;
    realtime fall;
    logic [31:0] value;

    group_links = 0;
    foreach (camera.links[position]) begin
      group_links[camera.links[position]] = 1'b1;
      if (camera.links[position] != link_a) begin
        others.push_back(camera.links[position]);
      end
    end

    // Send one packet on every link of the group, then let the links drain
    repeat (camera.links.size()) begin
      sizes.push_back(12);
    end
    sizes.push_back(36);
    repeat (16) begin
      sizes.push_back(12);
    end
    Model::packetize(Frame::make(sid, MONO8, 96, 6), sizes, 1, packets);
    camera.begin_burst(0.0, 0);
    for (index = 0; index < camera.links.size(); index++) begin
      camera.send(packets[index]);
    end
    while (Model::queued_bytes() > 0) begin
      #200.0;
    end
    #1000.0;

    // Start the write at an rx edge of A from which rxA_en falls in the chosen phase
    wait_slot(link_a, longint'(edge_count[link_a]) + 1);
    wait_slot(link_a, longint'(edge_count[link_a]) + steer_disable(in_high));
    edge_time = $realtime;
    now_slot = longint'(edge_count[link_a]);
    fall = next_core_edge(edge_time + 0.013 + SPI_HALF_NS + 39 * 2.0 * SPI_HALF_NS) + enable_latency * core_period_ns;
    fall_slot = now_slot + longint'($floor((fall - edge_time) / 8.0));

    // Queue T to end `distance` rx cycles before that edge, and T+1 onwards after T's start
    late = packets[index];
    index++;
    start = fall_slot - distance - 20 - 4 * late.words.size();
    place_packet(camera, late, link_a, start);
    held = "";
    foreach (others[position]) begin
      place_packet(camera, packets[index], others[position],
                   longint'(edge_count[others[position]]) + start - now_slot + 1 + position);
      if (position > 0) begin
        held = {held, ", "};
      end
      held = {held, $sformatf("%0d on link %0d", packets[index].tag, others[position])};
      index++;
    end
    spi_write(REG_CONTROL, {26'd0, group_mode, 4'hF & ~(4'b0001 << link_a)});
    #200.0;
    if (phy_enable[link_a] !== 1'b0) begin
      fail($sformatf("%s: rx%0d_en still high 200 ns after the write that clears link_en[%0d]", label, link_a, link_a));
    end
    level = "low";
    if (clock_at_disable[link_a]) begin
      level = "high";
    end
    note($sformatf("%s: rx%0d_en falls %0d rx cycles after the last EOP byte of tag %0d (%0d words) is sampled, with rx%0d_clk %s; later tags wait (%s)",
                   label, link_a, edges_at_disable[link_a] - late.end_slot, late.tag, late.words.size(), link_a, level,
                   held));
    if (edges_at_disable[link_a] != late.end_slot + distance || clock_at_disable[link_a] != in_high) begin
      fail($sformatf("%s: the disable missed its place", label));
    end
    if (stop_clocks && distance + (in_high ? 0 : 1) < 3) begin
      fail($sformatf("%s: rx%0d_clk stops before the commit of tag %0d can cross", label, link_a, late.tag));
    end

    // Check that the group has taken T and the tags held behind it while the
    // link is disabled
    #(stop_clocks ? 3000.0 : 1500.0);
    spi_read(REG_GROUP_LOSS + 7'(camera.leader), value);
    if (value != 0) begin
      fail($sformatf("%s: GROUP_LOSS_%0d reads %0d while link %0d is disabled, expected 0", label, camera.leader,
                     value[15:0], link_a));
    end
    if (Model::expected_beats() > 0) begin
      fail($sformatf("%s: %0d beats still owed while link %0d is disabled, so tag %0d was not taken", label,
                     Model::expected_beats(), link_a, late.tag));
    end

    // Enable the link again and go on over every link of the group
    spi_write(REG_CONTROL, {26'd0, group_mode, 4'hF});
    wait (phy_enable[link_a] === 1'b1);
    note($sformatf("%s: link_en[%0d] set again %0.0f ns after it was cleared", label, link_a,
                   enable_time[link_a] - disable_time[link_a]));
    wait_relock(4'b0001 << link_a, 40);
    camera.begin_burst(0.0, 0);
    for (; index < packets.size(); index++) begin
      camera.send(packets[index]);
    end
    camera.send_frame(Frame::make(sid, MONO8, 96, 4), sizes_of(12), 1);
    wait_idle(20_000.0, label);
    expect_register(REG_LINK_STATUS, 32'h0000_00FF, $sformatf("LINK_STATUS after %s", label));
    check_counters(label, group_links, 16'd1 << ctx);
  endtask

  task automatic step_disable_commit();
    Camera camera;

    power_on();
    configure(4'hF, 2'd1);
    measure_enable_latency(3);
    bind_stream(0, 2, 8'h32);
    camera = Camera::make(2, 2, 2, 70);
    note("recovered clocks run while their link is disabled");

    // Run a clean frame in group {2,3}
    camera.begin_burst(0.0, 1);
    camera.send_frame(Frame::make(8'h32, MONO8, 96, 4), sizes_of(12), 1);
    wait_idle(20_000.0, "clean frame in group {2,3}");
    check_counters("clean frame in group {2,3}", 4'hC, 16'h0001);

    // Disable link 3 about four rx cycles after the end of T, in each phase of rx3_clk
    disable_after_eop(camera, 3, 2'd1, 3, 1'b1, 8'h32, 0, "group_mode 1, link 3 disabled with rx3_clk high");
    disable_after_eop(camera, 3, 2'd1, 3, 1'b0, 8'h32, 0, "group_mode 1, link 3 disabled with rx3_clk low");
  endtask

  task automatic step_disable_stop_commit();
    Camera camera;

    power_on();
    configure(4'hF, 2'd2);
    measure_enable_latency(1);
    bind_stream(0, 0, 8'h33);
    camera = Camera::make(0, 0, 4, 140);
    stop_clocks = 1;
    note("recovered clocks stop while their link is disabled");

    // Run a clean frame in group {0,1,2,3}
    camera.begin_burst(0.0, 1);
    camera.send_frame(Frame::make(8'h33, MONO8, 96, 4), sizes_of(12), 1);
    wait_idle(20_000.0, "clean frame in group {0,1,2,3}");
    check_counters("clean frame in group {0,1,2,3}", 4'hF, 16'h0001);

    // Disable link 1 about three rx cycles after the end of T. In the high phase
    // rx1_clk stops at once, in the low phase after one more rising edge, so in
    // both it stops one edge after the edge that commits T.
    disable_after_eop(camera, 1, 2'd2, 3, 1'b1, 8'h33, 0, "group_mode 2, link 1 disabled with rx1_clk high");
    disable_after_eop(camera, 1, 2'd2, 2, 1'b0, 8'h33, 0, "group_mode 2, link 1 disabled with rx1_clk low");
    stop_clocks = 0;
  endtask

  // Step lock_low_start

  // Queue three 12-word packets of a new frame on a link, the first from a given
  // slot. The link's lock is low while they arrive, so they are lost without a
  // CRC error, and the group skips their tags once.
  function automatic void queue_unlocked(Camera camera, int link, int sid, longint start, ref Packet packets[$]);
    Model::packetize(Frame::make(sid, MONO8, 96, 2), sizes_of(12), 1, packets);
    for (int index = 0; index < 3; index++) begin
      packets[index].fate = FATE_LOST;
      place_packet(camera, packets[index], link, start + 72 * index);
    end
  endfunction

  // Clear link_en of an idle link in a one-link group and set it again about
  // 3 us later. Its lock stays low for 250 rx cycles after the enable, from the
  // PHY model's relock with stop_clocks or from lock_level without, and three
  // packets start and end on the link meanwhile.
  task automatic enable_unlocked(input Camera camera, input int link, input int sid, input int ctx,
                                 input string label);
    Packet packets[$];
    longint enable_slot;
    longint rise_slot;

    spi_write(REG_CONTROL, {26'd0, 2'd0, 4'hF & ~(4'b0001 << link)});
    if (!stop_clocks) begin
      lock_level[link] = 0;
    end
    #1000.0;
    spi_write(REG_CONTROL, {26'd0, 2'd0, 4'hF});
    wait (phy_enable[link] === 1'b1);
    #1.0;
    enable_slot = edges_at_enable[link];
    queue_unlocked(camera, link, sid, enable_slot + 10, packets);
    if (!stop_clocks) begin
      wait_slot(link, enable_slot + 250);
      lock_level[link] = 1;
    end

    // Check that the packets lie inside the lock's low time
    wait (phy_lock[link] === 1'b1);
    rise_slot = longint'(edge_count[link]);
    note($sformatf("%s: link_en[%0d] set again %0.0f ns after it was cleared, rx%0d_lock rises %0d rx cycles later; tags %0d to %0d arrive at cycles %0d to %0d",
                   label, link, enable_time[link] - disable_time[link], link, rise_slot - enable_slot, packets[0].tag,
                   packets[2].tag, packets[0].start_slot - enable_slot, packets[2].end_slot - enable_slot));
    if (rise_slot - enable_slot < 240 || packets[2].end_slot + 10 > rise_slot) begin
      fail($sformatf("%s: the packets do not lie inside the low time of rx%0d_lock", label, link));
    end

    // Go on with a new frame
    wait_relock(4'b0001 << link, 40);
    camera.begin_burst(0.0, 0);
    camera.send_frame(Frame::make(sid, MONO8, 96, 3), sizes_of(12), 1);
    wait_idle(20_000.0, label);
    check_counters(label, 4'b0001 << link, 16'd1 << ctx);
  endtask

  // Drop the lock of a one-link group's link in the middle of a packet and keep
  // it low while three more packets start and end. Only the cut packet counts a
  // CRC error.
  task automatic lose_lock_unlocked(input Camera camera, input int link, input int sid, input int ctx,
                                    input string label);
    Packet packets[$];
    Packet unlocked[$];

    Model::packetize(Frame::make(sid, MONO8, 96, 4), sizes_of(12), 1, packets);
    Model::set_fault(packets[3], FAULT_LOCK);
    camera.begin_burst(0.0, 0);
    for (int index = 0; index < 4; index++) begin
      camera.send(packets[index]);
    end
    queue_unlocked(camera, link, sid, camera.link_tail(link) + 4, unlocked);
    note($sformatf("%s: lock drops half way through tag %0d, tags %0d to %0d follow while it is low", label,
                   packets[3].tag, unlocked[0].tag, unlocked[2].tag));
    lose_lock(link, packets[3], unlocked[2].end_slot + 10);

    // Go on with a new frame
    wait_relock(4'b0001 << link, 40);
    camera.begin_burst(0.0, 0);
    camera.send_frame(Frame::make(sid, MONO8, 96, 3), sizes_of(12), 1);
    wait_idle(20_000.0, label);
    check_counters(label, 4'b0001 << link, 16'd1 << ctx);
  endtask

  task automatic step_lock_low_start();
    Camera cameras [4];

    power_on();
    configure(4'hF, 2'd0);
    for (int link = 1; link < 4; link++) begin
      bind_stream(link, link, 8'h34 + link);
      cameras[link] = Camera::make(link, link, 1, 40 * link);
    end

    // Run a clean frame on links 1 to 3
    for (int link = 1; link < 4; link++) begin
      cameras[link].begin_burst(0.0, 1);
      cameras[link].send_frame(Frame::make(8'h34 + link, MONO8, 96, 3), sizes_of(12), 1);
    end
    wait_idle(20_000.0, "clean frames in one-link groups");
    check_counters("clean frames in one-link groups", 4'hE, 16'h000E);

    enable_unlocked(cameras[1], 1, 8'h35, 1, "link 1 enabled with its clock running");
    lose_lock_unlocked(cameras[3], 3, 8'h37, 3, "link 3 lock loss in a packet");
    stop_clocks = 1;
    note("recovered clocks stop while their link is disabled");
    enable_unlocked(cameras[2], 2, 8'h36, 2, "link 2 enabled after a clock stop");
    stop_clocks = 0;
  endtask

  // Step phy_reset_relock

  // Pull phy_rst_n low in a packet on link 0, 1 ns after a falling edge of
  // rx0_clk, so that rx0_clk rises once more after the lock has fallen and then
  // stops. The PHY gives every lock back at once with the release. Every link
  // must count exactly one lock loss.
  task automatic step_phy_reset_relock();
    Camera cameras [4];
    Packet packets[$];
    longint reset_slot [4];
    int extra [4];

    power_on();
    configure(4'hF, 2'd0);
    for (int link = 0; link < 4; link++) begin
      bind_stream(link, link, 8'h38 + link);
      cameras[link] = Camera::make(link, link, 1, 20 * link + 3);
    end
    stop_clocks = 1;
    relock_edges = 0;
    note("recovered clocks stop while the PHY is in reset, and their locks return with them");

    // Run a clean frame on every link
    for (int link = 0; link < 4; link++) begin
      cameras[link].begin_burst(0.0, 1);
      cameras[link].send_frame(Frame::make(8'h38 + link, MONO8, 96, 3), sizes_of(12), 1);
    end
    wait_idle(20_000.0, "clean frames");
    check_counters("clean frames", 4'hF, 16'h000F);

    // Queue a frame on link 0 whose third packet the reset cuts
    Model::packetize(Frame::make(8'h38, MONO8, 96, 4), sizes_of(12), 1, packets);
    Model::set_fault(packets[2], FAULT_LOCK);
    cameras[0].begin_burst(0.0, 0);
    for (int index = 0; index < 3; index++) begin
      cameras[0].send(packets[index]);
    end

    // Reset the PHY half way through that packet, in the low phase of rx0_clk
    wait_slot(0, packets[2].start_slot + packets[2].length / 2);
    @(negedge phy_clock[0]);
    #1.0;
    for (int link = 0; link < 4; link++) begin
      reset_slot[link] = longint'(edge_count[link]);
    end
    phy_rst_n = 1'b0;
    for (int link = 0; link < 4; link++) begin
      lock_losses[link]++;
    end
    irq_events[IRQ_LOCK_LOST] = 1;
    #20.0;
    for (int link = 0; link < 4; link++) begin
      extra[link] = int'(longint'(edge_count[link]) - reset_slot[link]);
    end
    channel_queue[0].delete();
    note($sformatf("phy_rst_n low at rx cycle %0d of tag %0d on link 0; rising edges after the lock fell: %0d %0d %0d %0d on links 0 to 3",
                   reset_slot[0] - packets[2].start_slot, packets[2].tag, extra[0], extra[1], extra[2], extra[3]));
    if (extra[0] != 1 || phy_clock !== 4'h0 || phy_lock !== 4'h0) begin
      fail("PHY reset: rx0_clk gave no single edge after the lock fell, or a clock or lock is still high");
    end

    // Release the PHY about 5 us later; every lock is high at once
    #5000.0;
    phy_rst_n = 1'b1;
    #1.0;
    if (phy_lock !== 4'hF) begin
      fail($sformatf("PHY reset: the locks read %4b just after the release, not 1111", phy_lock));
    end
    note("phy_rst_n released, every lock high at once");

    // A link must not count a second loss once its clock runs again
    #2000.0;
    for (int link = 0; link < 4; link++) begin
      expect_register(REG_LINK_EVT + 7'(2 * link), 32'h0001_0000,
                      $sformatf("LINK_EVT_%0d 2 us after the PHY reset", link));
    end
    expect_register(REG_LINK_STATUS, 32'h0000_00FF, "LINK_STATUS after the PHY reset");
    note("lock losses read after the PHY reset");

    // Go on with the streams
    cameras[0].begin_burst(0.0, 0);
    for (int index = 3; index < packets.size(); index++) begin
      cameras[0].send(packets[index]);
    end
    for (int link = 0; link < 4; link++) begin
      cameras[link].begin_burst(0.0, 0);
      cameras[link].send_frame(Frame::make(8'h38 + link, MONO8, 96, 3), sizes_of(12), 1);
    end
    wait_idle(20_000.0, "after the PHY reset");
    check_counters("after the PHY reset", 4'hF, 16'h000F);
    relock_edges = 250;
    stop_clocks = 0;
  endtask

  // Steps disable_wait_end, disable_reset and late_commit

  // Send packets round robin; a packet that falls on a link that is off takes
  // the given fate
  function automatic void send_around(Camera camera, Packet packets[$], int off_link, fate_t fate);
    foreach (packets[index]) begin
      if (camera.links[camera.next_link] == off_link) begin
        packets[index].fate = fate;
      end
      camera.send(packets[index]);
    end
  endfunction

  // Send a frame of 12-word packets that ends on the link before A, so that the
  // camera's next packet goes to A
  function automatic void send_lead_in(Camera camera, int link_a, int sid);
    Packet packets[$];
    int count;

    count = camera.links.size();
    Model::packetize(Frame::make(sid, MONO8, 96, 4), sizes_of(12), 1, packets);
    foreach (camera.links[position]) begin
      if (camera.links[position] == link_a) begin
        camera.next_link = (position + count - packets.size() % count) % count;
      end
    end
    camera.begin_burst(0.0, 0);
    camera.send_all(packets);
  endfunction

  // Place tag T, packets[index], on link A behind the packets that the camera
  // has queued, T+1 onwards on the camera's next links, each one rx cycle after
  // the one before, and then `more` round robin. Clear link_en[A] so that rxA_en
  // falls in the chosen phase of rxA_clk and the clock's last rising edge comes
  // `edges_after` edges after the one that samples T's last EOP byte. At two
  // edges or fewer the commit of T cannot cross before the stop, so T is lost,
  // as is every packet sent to A while it is disabled.
  task automatic disable_behind(input Camera camera, input Packet packets[$], inout int index, input int link_a,
                                input int edges_after, input bit in_high, input logic [1:0] group_mode,
                                input Packet more[$], input string label);
    Packet late;
    int first;
    int delay;
    int link;
    longint now_slot;
    longint tail;
    longint stop_slot;
    longint start;
    longint want;
    realtime edge_time;
    realtime fall;
    real phase;
    string held;
    string level;

    first = 0;
    foreach (camera.links[position]) begin
      if (camera.links[position] == link_a) begin
        first = position;
      end
    end
    late = packets[index];
    late.fate = FATE_LOST;

    // Find the first rx edge of A from which a CONTROL write lets rxA_en fall in
    // the chosen phase, late enough for T and the tags behind it to follow the
    // queued packets of their links
    wait_slot(link_a, longint'(edge_count[link_a]) + 1);
    edge_time = $realtime;
    now_slot = longint'(edge_count[link_a]);
    tail = camera.link_tail(link_a) + camera.gap_slots;
    for (int position = 1; position < camera.links.size(); position++) begin
      link = camera.links[(first + position) % camera.links.size()];
      if (camera.link_tail(link) - longint'(edge_count[link]) + now_slot - position > tail) begin
        tail = camera.link_tail(link) - longint'(edge_count[link]) + now_slot - position;
      end
    end
    delay = -1;
    start = 0;
    for (int step = 0; step < 1000 && delay < 0; step++) begin
      fall = next_core_edge(edge_time + 8.0 * step + 0.013 + SPI_HALF_NS + 39 * 2.0 * SPI_HALF_NS) +
             enable_latency * core_period_ns;
      phase = (fall - edge_time) - 8.0 * $floor((fall - edge_time) / 8.0);
      stop_slot = now_slot + longint'($floor((fall - edge_time) / 8.0)) + (in_high ? 0 : 1);
      start = stop_slot - edges_after - 20 - 4 * late.words.size();
      if ((in_high ? (phase > 0.5 && phase < 3.5) : (phase > 4.5 && phase < 7.5)) && start >= tail) begin
        delay = step;
      end
    end

    if (delay < 0) begin
      fail($sformatf("%s: no rx edge of link %0d found for the disable", label, link_a));
    end

    // Queue T, the tags held behind it and the rest of the stream
    place_packet(camera, late, link_a, start);
    held = "";
    for (int position = 1; position < camera.links.size(); position++) begin
      link = camera.links[(first + position) % camera.links.size()];
      want = longint'(edge_count[link]) + start - now_slot + position;
      place_packet(camera, packets[index + position], link, want);
      if (packets[index + position].start_slot != want) begin
        fail($sformatf("%s: tag %0d starts %0d rx cycles late on link %0d", label, packets[index + position].tag,
                       packets[index + position].start_slot - want, link));
      end
      if (position > 1) begin
        held = {held, ", "};
      end
      held = {held, $sformatf("%0d on link %0d", packets[index + position].tag, link)};
    end
    index += camera.links.size();
    send_around(camera, more, link_a, FATE_LOST);

    // Clear link_en[A] from the chosen edge
    wait_slot(link_a, now_slot + delay);
    spi_write(REG_CONTROL, {26'd0, group_mode, 4'hF & ~(4'b0001 << link_a)});
    #200.0;
    if (phy_enable[link_a] !== 1'b0) begin
      fail($sformatf("%s: rx%0d_en still high 200 ns after the write that clears link_en[%0d]", label, link_a, link_a));
    end
    level = clock_at_disable[link_a] ? "high" : "low";
    note($sformatf("%s: rx%0d_en falls with rx%0d_clk %s; rising edges after the one that samples the last EOP byte of tag %0d (%0d words): %0d; later tags wait (%s)",
                   label, link_a, link_a, level, late.tag, late.words.size(),
                   edges_at_disable[link_a] + (clock_at_disable[link_a] ? 0 : 1) - late.end_slot, held));
    if (edges_at_disable[link_a] + (in_high ? 0 : 1) != late.end_slot + edges_after ||
        clock_at_disable[link_a] != in_high) begin
      fail($sformatf("%s: the disable missed its place", label));
    end
    if (phy_clock[link_a] !== 1'b0 || phy_lock[link_a] !== 1'b0) begin
      fail($sformatf("%s: rx%0d_clk or rx%0d_lock not low after the disable", label, link_a, link_a));
    end
  endtask

  // Stream Mono8 round robin over the camera's links with tag T of 36 words on
  // link A, and stop rxA_clk at the edge that commits T, with rxA_en falling in
  // the chosen phase of that edge's cycle or the one before. Link A stays
  // disabled while the camera goes on with three short frames. The group must
  // stop waiting for A by itself, skip T and each later tag on A with one loss
  // each, and take every packet of the other links without a drop.
  task automatic stream_past_disable(input Camera camera, input int link_a, input bit in_high,
                                     input logic [1:0] group_mode, input int sid, input int ctx, input string label);
    Packet packets[$];
    Packet more[$];
    size_list_t sizes;
    logic [3:0] group_links;
    int index;

    group_links = 0;
    foreach (camera.links[position]) begin
      group_links[camera.links[position]] = 1'b1;
      if (camera.links[position] == link_a) begin
        camera.next_link = position;
      end
    end

    // Queue two rounds, then T and the rest of its frame, then three frames of
    // three packets, so that their image headers fall on different links
    repeat (2 * camera.links.size()) begin
      sizes.push_back(12);
    end
    sizes.push_back(36);
    repeat (20) begin
      sizes.push_back(12);
    end
    Model::packetize(Frame::make(sid, MONO8, 96, 8), sizes, 1, packets);
    camera.begin_burst(0.0, 0);
    for (index = 0; index < 2 * camera.links.size(); index++) begin
      camera.send(packets[index]);
    end
    for (int more_index = index + camera.links.size(); more_index < packets.size(); more_index++) begin
      more.push_back(packets[more_index]);
    end
    repeat (3) begin
      Model::packetize(Frame::make(sid, MONO8, 96, 2), sizes_of(20), 1, more);
    end
    disable_behind(camera, packets, index, link_a, 2, in_high, group_mode, more, label);
    note($sformatf("%s: GROUP_LOSS_%0d must count %0d, one skip for each tag lost on link %0d", label, camera.leader,
                   group_loss[camera.leader], link_a));

    wait_idle(20_000.0, label);
    expect_register(REG_LINK_STATUS, 32'h0000_00FF & ~(32'h11 << link_a),
                    $sformatf("LINK_STATUS with link %0d disabled, %s", link_a, label));
    check_counters(label, group_links, 16'd1 << ctx);

    // Enable A again, so that its clock runs into the next power-on
    spi_write(REG_CONTROL, {26'd0, group_mode, 4'hF});
    wait_relock(4'b0001 << link_a, 40);
  endtask

  task automatic step_disable_wait_end();
    Camera camera;

    power_on();
    align_slots();
    configure(4'hF, 2'd3);
    measure_enable_latency(1);
    bind_stream(0, 0, 8'h3A);
    camera = Camera::make(0, 0, 2, 30);
    stop_clocks = 1;
    drop_while_off = 1;
    note("recovered clocks stop while their link is disabled, and bytes sent to such a link are lost");

    // Run a clean frame in group {0,1}
    camera.begin_burst(0.0, 1);
    camera.send_frame(Frame::make(8'h3A, MONO8, 96, 4), sizes_of(12), 1);
    wait_idle(20_000.0, "clean frame in group {0,1}");

    stream_past_disable(camera, 1, 1'b1, 2'd3, 8'h3A, 0, "group_mode 3, link 1 stopped at the commit of T");

    // Repeat in the four-link group with the leader's link stopped. The power-on
    // reset needs running clocks.
    stop_clocks = 0;
    drop_while_off = 0;
    power_on();
    align_slots();
    configure(4'hF, 2'd2);
    measure_enable_latency(0);
    bind_stream(0, 0, 8'h3B);
    camera = Camera::make(0, 0, 4, 200);
    stop_clocks = 1;
    drop_while_off = 1;
    camera.begin_burst(0.0, 1);
    camera.send_frame(Frame::make(8'h3B, MONO8, 96, 4), sizes_of(12), 1);
    wait_idle(20_000.0, "clean frame in group {0,1,2,3}");

    stream_past_disable(camera, 0, 1'b0, 2'd2, 8'h3B, 0, "group_mode 2, link 0 stopped at the commit of T");
    stop_clocks = 0;
    drop_while_off = 0;
  endtask

  // Stop rxA_clk at the edge that commits tag T, the image header packet of a
  // frame, hold a reset from about 3 us after the disable, and leave A
  // disabled. The camera then loses one packet on A and sends a small frame on
  // its other links, which must come out without waiting for A. A is then
  // enabled again and a new frame starts on it. The commit of T crosses at the
  // restart and must be flushed, so T never comes out and no later tag is
  // skipped.
  task automatic reset_past_disable(input Camera camera, input int link_a, input bit in_high,
                                    input logic [1:0] group_mode, input logic [31:0] reset_bits, input int sid,
                                    input int ctx, input string label);
    Packet packets[$];
    Packet none[$];
    Packet lost;
    int all_links[$];
    int others[$];
    size_list_t sizes;
    logic [3:0] group_links;
    int index;
    int first;
    realtime reset_start;

    all_links = camera.links;
    group_links = 0;
    foreach (all_links[position]) begin
      group_links[all_links[position]] = 1'b1;
      if (all_links[position] == link_a) begin
        first = position;
      end else begin
        others.push_back(all_links[position]);
      end
    end

    // Queue a frame, then T and the tags held behind it
    send_lead_in(camera, link_a, sid);
    sizes = '{36, 12, 12, 12, 12, 12, 12, 12};
    Model::packetize(Frame::make(sid, MONO8, 96, 4), sizes, 1, packets);
    index = 0;
    disable_behind(camera, packets, index, link_a, 2, in_high, group_mode, none, label);

    // Hold the reset from about 3 us after the disable for as short a time as
    // two SPI writes allow. A write takes effect about 2 us after it starts.
    #(disable_time[link_a] + 1000.0 - $realtime);
    spi_write(REG_RESET, reset_bits);
    reset_start = spi_last_edge + 40.0;
    if (reset_bits[4]) begin
      Model::ctx_state_reset(ctx);
    end
    spi_write(REG_RESET, 32'h0);
    note($sformatf("%s: RESET 0x%02h from %0.0f ns after the disable, for %0.0f ns", label, reset_bits[7:0],
                   reset_start - disable_time[link_a], spi_last_edge + 40.0 - reset_start));

    // Lose one packet on A, then send a small frame on the other links. After a
    // core reset the group starts again at its oldest head and counts no loss.
    lost = packets[index];
    lost.fate = reset_bits[4] ? FATE_IGNORED : FATE_LOST;
    camera.begin_burst(0.0, 0);
    camera.send(lost);
    camera.use_links(others);
    camera.send_frame(Frame::make(sid, MONO8, 96, 2), sizes_of(12), 1);
    wait_idle(20_000.0, $sformatf("%s, frame with link %0d disabled", label, link_a));
    expect_register(REG_LINK_STATUS, 32'h0000_00FF & ~(32'h11 << link_a),
                    $sformatf("LINK_STATUS with link %0d disabled, %s", link_a, label));

    // Enable A again and start a new frame on it
    spi_write(REG_CONTROL, {26'd0, group_mode, 4'hF});
    wait (phy_enable[link_a] === 1'b1);
    note($sformatf("%s: link_en[%0d] set again %0.0f ns after it was cleared", label, link_a,
                   enable_time[link_a] - disable_time[link_a]));
    wait_relock(4'b0001 << link_a, 40);
    camera.use_links(all_links);
    camera.next_link = first;
    camera.begin_burst(0.0, 0);
    camera.send_frame(Frame::make(sid, MONO8, 96, 3), sizes_of(12), 1);
    wait_idle(20_000.0, $sformatf("%s, frame after link %0d is enabled", label, link_a));
    expect_register(REG_LINK_STATUS, 32'h0000_00FF, $sformatf("LINK_STATUS after %s", label));
    check_counters(label, group_links, 16'd1 << ctx);
  endtask

  task automatic step_disable_reset();
    Camera camera;

    power_on();
    align_slots();
    configure(4'hF, 2'd3);
    measure_enable_latency(1);
    bind_stream(0, 0, 8'h3C);
    camera = Camera::make(0, 0, 2, 110);
    stop_clocks = 1;
    drop_while_off = 1;
    note("recovered clocks stop while their link is disabled, and bytes sent to such a link are lost");

    // Run a clean frame in group {0,1}
    camera.begin_burst(0.0, 1);
    camera.send_frame(Frame::make(8'h3C, MONO8, 96, 4), sizes_of(12), 1);
    wait_idle(20_000.0, "clean frame in group {0,1}");

    reset_past_disable(camera, 1, 1'b1, 2'd3, 32'h0000_0002, 8'h3C, 0, "group_mode 3, link 1 reset after its stop");
    reset_past_disable(camera, 1, 1'b0, 2'd3, 32'h0000_0010, 8'h3C, 0,
                       "group_mode 3, core reset after link 1's stop");
    stop_clocks = 0;
    drop_while_off = 0;
  endtask

  // Stop rxA_clk one or two rising edges after the edge that samples the last
  // EOP byte of tag T, the image header packet of a frame, so that T is not yet
  // committed or its commit cannot cross. The group must skip T while A is
  // disabled. About 5 us after the disable A is enabled again, and the camera
  // goes on from A with two frames. T must never become A's head, so the group
  // counts exactly one loss and takes every later packet of A.
  task automatic late_commit(input Camera camera, input int link_a, input logic [1:0] group_mode, input int edges_after,
                             input bit in_high, input int sid, input int ctx, input string label);
    Packet packets[$];
    Packet none[$];
    size_list_t sizes;
    logic [3:0] group_links;
    logic [31:0] value;
    int index;
    int first;

    group_links = 0;
    foreach (camera.links[position]) begin
      group_links[camera.links[position]] = 1'b1;
      if (camera.links[position] == link_a) begin
        first = position;
      end
    end

    // Queue a frame, then T and the tags held behind it
    send_lead_in(camera, link_a, sid);
    sizes = '{36, 12, 12, 12, 12, 12, 12, 12};
    Model::packetize(Frame::make(sid, MONO8, 96, 4), sizes, 1, packets);
    index = 0;
    disable_behind(camera, packets, index, link_a, edges_after, in_high, group_mode, none, label);

    // Check that the group has skipped T while A is disabled
    #(disable_time[link_a] + 1000.0 - $realtime);
    spi_read(REG_GROUP_LOSS + 7'(camera.leader), value);
    if (value != 1) begin
      fail($sformatf("%s: GROUP_LOSS_%0d reads %0d while link %0d is disabled, expected 1", label, camera.leader,
                     value[15:0], link_a));
    end
    if (Model::expected_beats() > 0) begin
      fail($sformatf("%s: %0d beats still owed while link %0d is disabled", label, Model::expected_beats(), link_a));
    end

    // Enable A again about 5 us after the disable and go on from A
    spi_write(REG_CONTROL, {26'd0, group_mode, 4'hF});
    wait (phy_enable[link_a] === 1'b1);
    note($sformatf("%s: link_en[%0d] set again %0.0f ns after it was cleared", label, link_a,
                   enable_time[link_a] - disable_time[link_a]));
    wait_relock(4'b0001 << link_a, 40);
    camera.next_link = first;
    camera.begin_burst(0.0, 0);
    camera.send_frame(Frame::make(sid, MONO8, 96, 3), sizes_of(12), 1);
    camera.send_frame(Frame::make(sid, MONO8, 96, 2), sizes_of(20), 1);
    wait_idle(20_000.0, label);
    expect_register(REG_LINK_STATUS, 32'h0000_00FF, $sformatf("LINK_STATUS after %s", label));
    check_counters(label, group_links, 16'd1 << ctx);
  endtask

  task automatic step_late_commit();
    Camera camera;
    string distance;
    string phase;

    power_on();
    align_slots();
    configure(4'hF, 2'd2);
    measure_enable_latency(1);
    bind_stream(0, 0, 8'h3D);
    camera = Camera::make(0, 0, 4, 160);
    stop_clocks = 1;
    drop_while_off = 1;
    note("recovered clocks stop while their link is disabled, and bytes sent to such a link are lost");

    // Run a clean frame in group {0,1,2,3}
    camera.begin_burst(0.0, 1);
    camera.send_frame(Frame::make(8'h3D, MONO8, 96, 4), sizes_of(12), 1);
    wait_idle(20_000.0, "clean frame in group {0,1,2,3}");

    // Stop rx1_clk one and two edges after the end code, with rx1_en falling in
    // each phase
    for (int edges_after = 1; edges_after <= 2; edges_after++) begin
      for (int high = 1; high >= 0; high--) begin
        distance = (edges_after == 1) ? "one edge" : "two edges";
        phase = high ? "high" : "low";
        late_commit(camera, 1, 2'd2, edges_after, high[0], 8'h3D, 0,
                    $sformatf("group_mode 2, link 1 stopped %s after the end code (rx1_clk %s)", distance, phase));
      end
    end
    stop_clocks = 0;
    drop_while_off = 0;
  endtask

  // Run the steps in turn, each from power-on with its own watchdog budget

  task automatic run_restarts();
    string steps [14] = '{"link_stop", "phy_reset", "phy_reset_commit", "core_start", "start_rst", "start_mode",
                          "start_enable", "disable_commit", "disable_stop_commit", "lock_low_start",
                          "phy_reset_relock", "disable_wait_end", "disable_reset", "late_commit"};
    realtime budgets [14] = '{1_200_000.0, 400_000.0, 900_000.0, 400_000.0, 400_000.0, 400_000.0, 400_000.0,
                              400_000.0, 400_000.0, 600_000.0, 400_000.0, 400_000.0, 400_000.0, 400_000.0};
    int errors_before;

    foreach (steps[step]) begin
      // Clear what a fresh run starts without. stop_clocks must be low at the
      // power-on reset, or every recovered clock stops and relocks there.
      stop_clocks = 0;
      relock_edges = 250;
      drop_while_off = 0;
      Frame::serial = 0;
      beats_seen = 0;
      beat_errors = 0;
      watchdog_ns = $realtime + budgets[step];
      errors_before = errors;
      note($sformatf("step %0d of %0d, %s: start", step + 1, $size(steps), steps[step]));

      case (steps[step])
        "link_stop": step_link_stop();
        "phy_reset": step_phy_reset();
        "phy_reset_commit": step_phy_reset_commit();
        "core_start": step_core_start();
        "start_rst": step_start_rst();
        "start_mode": step_start_mode();
        "start_enable": step_start_enable();
        "disable_commit": step_disable_commit();
        "disable_stop_commit": step_disable_stop_commit();
        "lock_low_start": step_lock_low_start();
        "phy_reset_relock": step_phy_reset_relock();
        "disable_wait_end": step_disable_wait_end();
        "disable_reset": step_disable_reset();
        "late_commit": step_late_commit();
        default: fail($sformatf("unknown step '%s'", steps[step]));
      endcase

      // Name the step in the run's first error
      if (errors == errors_before) begin
        note($sformatf("step %0d of %0d, %s: pass", step + 1, $size(steps), steps[step]));
      end else begin
        note($sformatf("step %0d of %0d, %s: FAIL, %0d errors", step + 1, $size(steps), steps[step],
                       errors - errors_before));
        if (errors_before == 0) begin
          first_error = {"step ", steps[step], ": ", first_error};
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "formats";
    end
    void'($value$plusargs("case=%s", bench_case));
    if (!(bench_case inside {"", "lock_commit", "relock"})) begin
      fail($sformatf("unknown case '%s'", bench_case));
    end
    drive_idle();
    $display("[%0.3f ns] %s: start, core clock %0.3f ns", $realtime, test_name, core_period_ns);
    case (test_name)
      "formats": begin
        watchdog_ns = 400_000.0;
        run_formats();
      end
      "workload": begin
        watchdog_ns = 600_000.0;
        run_workload();
      end
      "groups": begin
        watchdog_ns = 600_000.0;
        run_groups();
      end
      "lock_commit": begin
        watchdog_ns = 600_000.0;
        bench_case = "lock_commit";
        run_groups();
      end
      "relock": begin
        watchdog_ns = 900_000.0;
        bench_case = "relock";
        run_errors();
      end
      "packed": begin
        watchdog_ns = 400_000.0;
        run_packed();
      end
      "short_lines": begin
        watchdog_ns = 600_000.0;
        run_short_lines();
      end
      "ready": begin
        watchdog_ns = 400_000.0;
        run_ready();
      end
      "spi": begin
        watchdog_ns = 600_000.0;
        run_spi();
      end
      "resets": begin
        watchdog_ns = 1_500_000.0;
        run_resets();
      end
      "errors": begin
        watchdog_ns = 900_000.0;
        run_errors();
      end
      "restarts": begin
        run_restarts();
      end
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
      end
    endcase
    finish_run();
  end

endmodule
