// Link buffer and pointer crossings

module link_buffer (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        wen,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic [8:0]  commit_ptr,
  input  logic [1:0]  commit_seq,
  input  logic        lock_state,
  input  logic        receiving,
  input  logic        receiving_tag_valid,
  input  logic [7:0]  receiving_tag,
  output logic        lock_acked,
  output logic [8:0]  read_ptr,
  output logic        grouped,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic [8:0]  commit_ptr_core,
  output logic        lock_core,
  output logic        commit_owed_core,
  output logic        receiving_core,
  output logic        receiving_tag_valid_core,
  output logic [7:0]  receiving_tag_core,
  input  logic [8:0]  read_ptr_core,
  input  logic        grouped_core
);

  logic [31:0] sram_dout;
  logic        rd_en_q;
  logic [31:0] rd_data_q;
  logic        commit_idle;
  logic [21:0] commit_held;
  logic [21:0] commit_core;
  logic [1:0]  commit_seq_core;
  logic [9:0]  read_rx;

  sram_2p_256x32 u_ram (
    .wclk  (rx_clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .rclk  (clk),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (sram_dout)
  );

  // Capture read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      rd_data_q <= 32'd0;
    end else begin
      rd_en_q <= rd_en;
      if (rd_en_q) begin
        rd_data_q <= sram_dout;
      end
    end
  end

  assign rd_data = rd_data_q;

  // Cross the commit pointer to the core with the lock, the packet in
  // reception and the commit count beside it. One held value keeps the core
  // from seeing the lock fall, or a packet's reception end, before that
  // packet's commit.
  ptr_handshake #(
    .WIDTH (22)
  ) u_commit_crossing (
    .src_clk   (rx_clk),
    .src_rst_n (rx_rst_n),
    .src_value ({commit_seq, receiving_tag, receiving_tag_valid, receiving, lock_state, commit_ptr}),
    .src_idle  (commit_idle),
    .src_held  (commit_held),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_value (commit_core)
  );

  assign commit_ptr_core = commit_core[8:0];
  assign lock_core = commit_core[9];
  assign receiving_core = commit_core[10];
  assign receiving_tag_valid_core = commit_core[11];
  assign receiving_tag_core = commit_core[19:12];

  // The Gray commit count also crosses on its own, without the handshake. It
  // keeps its last value when rxN_clk stops, so a count ahead of the one that
  // the handshake brought shows a commit that the handshake still owes, even
  // while the PHY holds the clock still after a disable.
  sync_bit #(
    .WIDTH (2)
  ) u_commit_seq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_seq),
    .q     (commit_seq_core)
  );

  assign commit_owed_core = (commit_seq_core != commit_core[21:20]);

  // Report a lock the core has acknowledged
  assign lock_acked = commit_idle && commit_held[9];

  // Cross the read pointer to the link, with the group flag beside it
  ptr_handshake #(
    .WIDTH (10)
  ) u_read_crossing (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_value ({grouped_core, read_ptr_core}),
    .src_idle  (),
    .src_held  (),
    .dst_clk   (rx_clk),
    .dst_rst_n (rx_rst_n),
    .dst_value (read_rx)
  );

  assign read_ptr = read_rx[8:0];
  assign grouped = read_rx[9];

endmodule
