// Scan shift through both chains of the chip

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 2;
  localparam real PERIOD = 50.0;
  localparam real INPUT_DELAY = 10.0;
  localparam real STROBE = 40.0;

  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  wire         spi_miso;
  wire         irq;
  wire  [3:0]  cxp_in;
  wire  [47:0] out_data;
  wire  [3:0]  out_sid;
  wire         out_valid;
  wire         out_line_start;
  wire         out_frame_end;
  wire         out_fwd_clk;

  gwadar_chip dut (
    .spi_sclk       (1'b0),
    .spi_cs_n       (1'b1),
    .spi_mosi       (1'b0),
    .spi_miso       (spi_miso),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .irq            (irq),
    .phy_rst_n      (1'b1),
    .cxp_in         (cxp_in),
    .phy_refclk     (1'b0),
    .out_data       (out_data),
    .out_sid        (out_sid),
    .out_valid      (out_valid),
    .out_line_start (out_line_start),
    .out_frame_end  (out_frame_end),
    .out_fwd_clk    (out_fwd_clk),
    .out_ready      (1'b0),
    .out_clk        (1'b0)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int extra = 100;
  int selected = 3;
  int bits;
  int cycles;
  int checked [CHAINS];
  int rising [CHAINS];
  int falling [CHAINS];
  int errors [CHAINS];
  int unknowns [CHAINS];
  logic [30:0] lfsr [CHAINS];
  logic [CHAINS-1:0] pattern [];

  // Shift clock, rising edge at every whole period
  initial begin
    core_clk = 1'b0;
    #(PERIOD);
    forever begin
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // Step a PRBS31 generator
  function automatic logic prbs(int chain);
    logic next;
    next = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], next};
    return next;
  endfunction

  // Compare one strobe of a chain output with the bit sent length cycles before
  task automatic strobe(int chain, int cycle);
    int sent;
    logic [CHAINS-1:0] current;
    logic [CHAINS-1:0] previous;
    logic seen;
    logic expected;
    sent = cycle - length[chain];
    if (sent < 0 || sent >= bits) begin
      return;
    end
    current = pattern[sent];
    previous = sent > 0 ? pattern[sent - 1] : current;
    seen = out_data[chain];
    expected = current[chain] ^ invert[chain][0];
    checked[chain]++;
    if (current[chain] && !previous[chain]) begin
      rising[chain]++;
    end
    if (!current[chain] && previous[chain]) begin
      falling[chain]++;
    end
    if (seen !== expected) begin
      if ($isunknown(seen)) begin
        unknowns[chain]++;
      end else begin
        errors[chain]++;
      end
      if (unknowns[chain] + errors[chain] <= 5) begin
        $display("[%0.1f ns] scan: chain %0d bit %0d reads %b, sent %b", $realtime, chain, sent, seen, expected);
      end
    end
  endtask

  initial begin
    bit found;
    bit passed;
    int value;
    logic [CHAINS-1:0] word;

    found = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      found &= $value$plusargs($sformatf("length%0d=%%d", chain), value);
      length[chain] = value;
      found &= $value$plusargs($sformatf("invert%0d=%%d", chain), value);
      invert[chain] = value;
    end
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("chains=%d", selected));
    if (!found) begin
      $display("SCAN FAIL: chain lengths not given");
      $finish;
    end

    // Draw a pattern longer than the longer chain for each one
    bits = (length[0] > length[1] ? length[0] : length[1]) + extra;
    lfsr[0] = 31'h2A5F_0C3B;
    lfsr[1] = 31'h6D13_9E47;
    pattern = new[bits];
    for (int index = 0; index < bits; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        word[chain] = prbs(chain);
      end
      pattern[index] = word;
    end
    cycles = bits + (length[0] > length[1] ? length[0] : length[1]);

    // Reset in test mode, with the tester's timing on every input
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 2'b00;
    rst_n = 1'b0;
    #(5 * PERIOD + INPUT_DELAY);
    rst_n = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (selected[chain]) begin
        $display("[%0.1f ns] scan: chain %0d, reset released in shift mode, %0d bits to send", $realtime, chain, bits);
      end
    end
    #(2 * PERIOD - INPUT_DELAY);

    // Shift: drive after each rising edge, strobe ahead of the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(INPUT_DELAY);
      scan_in = cycle < bits ? pattern[cycle] : '0;
      #(STROBE - INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (selected[chain]) begin
          strobe(chain, cycle);
        end
      end
      #(PERIOD - STROBE);
      if (cycle % 1000 == 999) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (selected[chain]) begin
            $display("[%0.1f ns] scan: chain %0d, %0d of %0d cycles, %0d bits checked, %0d mismatches, %0d unknown",
                     $realtime, chain, cycle + 1, cycles, checked[chain], errors[chain], unknowns[chain]);
          end
        end
        $fflush();
      end
    end

    // Report each chain
    passed = selected[CHAINS-1:0] != 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (selected[chain]) begin
        $display("scan: chain %0d, %0d cycles, %0d bits checked (%0d rising, %0d falling), %0d mismatches, %0d unknown",
                 chain, length[chain], checked[chain], rising[chain], falling[chain], errors[chain], unknowns[chain]);
        passed &= errors[chain] == 0 && unknowns[chain] == 0 && checked[chain] == bits;
      end
    end
    if (passed) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
