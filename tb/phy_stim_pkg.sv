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

  // Rising edges seen by the PHY model; a queue entry taken at edge n is slot n
  longint unsigned edge_count [NUM_CHANNELS];

  // Pin levels of the PHY model (rxN_en, rxN_clk, rxN_lock), bit N for channel N
  logic [NUM_CHANNELS-1:0] phy_enable;
  logic [NUM_CHANNELS-1:0] phy_clock;
  logic [NUM_CHANNELS-1:0] phy_lock;

  // Clear every queue
  function automatic void clear_queues();
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      channel_queue[channel].delete();
    end
  endfunction

endpackage
