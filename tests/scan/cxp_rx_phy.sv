// Receive PHY model without a link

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

  logic [3:0] clocks;

  // Run the four recovered clocks at 8.0 ns, as with no signal on the coax
  initial begin
    clocks[0] = 1'b0;
    #1.003;
    forever #4.0 clocks[0] = ~clocks[0];
  end

  initial begin
    clocks[1] = 1'b0;
    #3.001;
    forever #4.0 clocks[1] = ~clocks[1];
  end

  initial begin
    clocks[2] = 1'b0;
    #5.002;
    forever #4.0 clocks[2] = ~clocks[2];
  end

  initial begin
    clocks[3] = 1'b0;
    #7.004;
    forever #4.0 clocks[3] = ~clocks[3];
  end

  assign rx0_clk = clocks[0];
  assign rx1_clk = clocks[1];
  assign rx2_clk = clocks[2];
  assign rx3_clk = clocks[3];

  // Send idle characters and never lock
  assign rx0_data = 8'hBC;
  assign rx1_data = 8'hBC;
  assign rx2_data = 8'hBC;
  assign rx3_data = 8'hBC;
  assign rx0_k = 1'b1;
  assign rx1_k = 1'b1;
  assign rx2_k = 1'b1;
  assign rx3_k = 1'b1;
  assign rx0_err = 1'b0;
  assign rx1_err = 1'b0;
  assign rx2_err = 1'b0;
  assign rx3_err = 1'b0;
  assign rx0_lock = 1'b0;
  assign rx1_lock = 1'b0;
  assign rx2_lock = 1'b0;
  assign rx3_lock = 1'b0;

endmodule
