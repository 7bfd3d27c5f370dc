// Receive PHY simulation model

`timescale 1ns/1ps

module cxp_rx_phy (
  output logic       rx0_clk,
  output logic [7:0] rx0_data,
  output logic       rx0_k,
  output logic       rx0_err,
  output logic       rx0_lock,
  input  logic       rx0_en,
  output logic       rx1_clk,
  output logic [7:0] rx1_data,
  output logic       rx1_k,
  output logic       rx1_err,
  output logic       rx1_lock,
  input  logic       rx1_en,
  output logic       rx2_clk,
  output logic [7:0] rx2_data,
  output logic       rx2_k,
  output logic       rx2_err,
  output logic       rx2_lock,
  input  logic       rx2_en,
  output logic       rx3_clk,
  output logic [7:0] rx3_data,
  output logic       rx3_k,
  output logic       rx3_err,
  output logic       rx3_lock,
  input  logic       rx3_en,
  input  logic       rst_n,
  inout  wire  [3:0] cxp_in,
  input  logic       refclk
);

  import phy_stim_pkg::*;

  // Start phases in ps. They differ from the core clock's edges (5 ns plus whole
  // 8.695 ns periods) in the last digit, so no recovered clock edge ever
  // coincides with a core clock edge.
  function automatic int phase_ps(int channel);
    case (channel)
      0: return 1003;
      1: return 3001;
      2: return 5002;
      default: return 7004;
    endcase
  endfunction

  logic [NUM_CHANNELS-1:0] enable;

  assign enable = {rx3_en, rx2_en, rx1_en, rx0_en};

  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : g_channel

    logic      clock;
    phy_byte_t launched;
    logic      lock_q;
    logic      lock;
    logic      running;
    logic      stopped;
    int        relock_left;

    assign running = enable[channel] && rst_n;

    // Run the recovered clock at 8.0 ns
    initial begin
      clock = 1'b0;
      launched = IDLE_BYTE;
      lock_q = 1'b0;
      stopped = 1'b0;
      relock_left = 0;
      #(phase_ps(channel) * 1ps);
      forever begin
        clock = 1'b1;
        #4.0ns;
        clock = 1'b0;

        // Stop only at a falling edge, so a channel stopped in its low phase still
        // gives the rising edge due. The restart waits one low phase plus the last
        // digit of the channel's start phase in picoseconds, which keeps its edges
        // off the core clock's.
        if (stop_clocks && !running) begin
          stopped = 1'b1;
          wait (running);
          stopped = 1'b0;
          #(4.0ns + (phase_ps(channel) % 10) * 1ps);
        end else begin
          #4.0ns;
        end
      end
    end

    // Count the slots of a stopped clock and drop their entries, from the
    // rising edge that the stop leaves out
    initial begin
      forever begin
        wait (stopped);
        #4.0ns;
        while (stopped && !running) begin
          if (drop_while_off) begin
            edge_count[channel]++;
            if (channel_queue[channel].size() > 0) begin
              void'(channel_queue[channel].pop_front());
            end
          end
          #8.0ns;
        end
      end
    end

    // Hold the lock low for relock_edges rising edges after a stop
    always @(negedge running) begin
      if (stop_clocks) begin
        relock_left = relock_edges;
      end
    end

    // Take the next queue entry on each rising edge, launch it 2.0 ns later
    always @(posedge clock) begin
      phy_byte_t next_byte;
      logic      next_lock;

      edge_count[channel]++;
      next_byte = IDLE_BYTE;
      if (channel_queue[channel].size() > 0) begin
        if (running) begin
          next_byte = channel_queue[channel].pop_front();
        end else if (drop_while_off) begin
          void'(channel_queue[channel].pop_front());
        end
      end
      next_lock = lock_level[channel];
      if (running && relock_left > 0) begin
        relock_left--;
        next_lock = 1'b0;
      end
      #2.0ns;
      launched = next_byte;
      lock_q = next_lock;
    end

    // Follow enable and reset at once, as the lock pin is an asynchronous level.
    // The relock count also covers a lock launched just before the stop.
    assign lock = lock_q && running && relock_left == 0;

  end

  // Channel outputs
  assign rx0_clk = g_channel[0].clock;
  assign rx0_data = g_channel[0].launched.data;
  assign rx0_k = g_channel[0].launched.k;
  assign rx0_err = g_channel[0].launched.err;
  assign rx0_lock = g_channel[0].lock;

  assign rx1_clk = g_channel[1].clock;
  assign rx1_data = g_channel[1].launched.data;
  assign rx1_k = g_channel[1].launched.k;
  assign rx1_err = g_channel[1].launched.err;
  assign rx1_lock = g_channel[1].lock;

  assign rx2_clk = g_channel[2].clock;
  assign rx2_data = g_channel[2].launched.data;
  assign rx2_k = g_channel[2].launched.k;
  assign rx2_err = g_channel[2].launched.err;
  assign rx2_lock = g_channel[2].lock;

  assign rx3_clk = g_channel[3].clock;
  assign rx3_data = g_channel[3].launched.data;
  assign rx3_k = g_channel[3].launched.k;
  assign rx3_err = g_channel[3].launched.err;
  assign rx3_lock = g_channel[3].lock;

  // Publish the pins for the testbench
  assign phy_enable = enable;
  assign phy_clock = {rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  assign phy_lock = {rx3_lock, rx2_lock, rx1_lock, rx0_lock};

endmodule
