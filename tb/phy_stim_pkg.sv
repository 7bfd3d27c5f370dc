// PHY stimulus queues

`timescale 1ns/1ps

package phy_stim_pkg;

  localparam int NUM_CHANNELS = 4;

  // One byte on a channel
  typedef struct packed {
    logic       k;
    logic       err;
    logic [7:0] data;
  } phy_byte_t;

  localparam phy_byte_t IDLE_BYTE = {1'b1, 1'b0, 8'hBC};

  // Filled by the bench
  phy_byte_t channel_queue [NUM_CHANNELS][$];
  bit lock_level [NUM_CHANNELS];

  // Stop a channel's clock while its enable or the PHY reset is low
  bit stop_clocks = 0;

  // Rising edges after such a stop during which the lock stays low
  int relock_edges = 250;

  // Drop the queue of a channel while its enable or the PHY reset is low, one
  // entry per 8 ns, as a camera that goes on sending into a link that is off.
  // Otherwise the entries wait for the channel.
  bit drop_while_off = 0;

  // Slots of each channel: its rising edges, and with drop_while_off also the
  // 8 ns steps while its clock is stopped. A queue entry taken at slot n is
  // slot n.
  longint unsigned edge_count [NUM_CHANNELS];

  // Pin levels of the PHY model (rxN_en, rxN_clk, rxN_lock), bit N for channel N
  logic [NUM_CHANNELS-1:0] phy_enable;
  logic [NUM_CHANNELS-1:0] phy_clock;
  logic [NUM_CHANNELS-1:0] phy_lock;

  // Number every channel's slots from the highest count, so that a camera over
  // several links places its packets alike on each after a clock was stopped
  // without drop_while_off. Call it while every queue is empty.
  function automatic void align_slots();
    longint unsigned highest;
    highest = 0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (edge_count[channel] > highest) begin
        highest = edge_count[channel];
      end
    end
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      edge_count[channel] = highest;
    end
  endfunction

  // Clear every queue
  function automatic void clear_queues();
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      channel_queue[channel].delete();
    end
  endfunction

endpackage
