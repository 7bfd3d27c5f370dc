// Gwadar-CXP core

module gwadar_core
  import gwadar_pkg::*;
#(
  parameter int NUM_CONTEXTS = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        rx0_clk,
  input  logic [7:0]  rx0_data,
  input  logic        rx0_k,
  input  logic        rx0_err,
  input  logic        rx0_lock,
  output logic        rx0_en,
  input  logic        rx1_clk,
  input  logic [7:0]  rx1_data,
  input  logic        rx1_k,
  input  logic        rx1_err,
  input  logic        rx1_lock,
  output logic        rx1_en,
  input  logic        rx2_clk,
  input  logic [7:0]  rx2_data,
  input  logic        rx2_k,
  input  logic        rx2_err,
  input  logic        rx2_lock,
  output logic        rx2_en,
  input  logic        rx3_clk,
  input  logic [7:0]  rx3_data,
  input  logic        rx3_k,
  input  logic        rx3_err,
  input  logic        rx3_lock,
  output logic        rx3_en,
  input  logic        out_clk,
  input  logic        out_ready,
  output logic [47:0] out_data,
  output logic [3:0]  out_sid,
  output logic        out_valid,
  output logic        out_line_start,
  output logic        out_frame_end,
  output logic        out_fwd_clk
);

  // Link pins as arrays
  logic [NUM_LINKS-1:0]       rx_clk;
  logic [NUM_LINKS-1:0][7:0]  rx_data;
  logic [NUM_LINKS-1:0]       rx_k;
  logic [NUM_LINKS-1:0]       rx_err;
  logic [NUM_LINKS-1:0]       rx_lock;

  assign rx_clk = {rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_k = {rx3_k, rx2_k, rx1_k, rx0_k};
  assign rx_err = {rx3_err, rx2_err, rx1_err, rx0_err};
  assign rx_lock = {rx3_lock, rx2_lock, rx1_lock, rx0_lock};

  // Configuration from the register file
  logic [NUM_LINKS-1:0]                 link_en;
  logic [1:0]                           group_mode;
  logic [NUM_LINKS-1:0]                 link_reset;
  logic                                 core_reset;
  logic                                 out_reset;
  logic [NUM_CONTEXTS-1:0]              ctx_enable;
  logic [NUM_CONTEXTS-1:0][1:0]         ctx_leader;
  logic [NUM_CONTEXTS-1:0][7:0]         ctx_sid;

  assign rx0_en = link_en[0];
  assign rx1_en = link_en[1];
  assign rx2_en = link_en[2];
  assign rx3_en = link_en[3];

  // Test clocks: every domain runs on core_clk in test mode
  logic [NUM_LINKS-1:0] rx_clk_int;
  logic                 out_clk_int;
  logic                 spi_clk_int;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : gen_rx_clock
    clock_mux u_clock_mux (
      .clk_func (rx_clk[link]),
      .clk_test (core_clk),
      .select   (test_mode),
      .clk_out  (rx_clk_int[link])
    );
  end

  clock_mux u_out_clock_mux (
    .clk_func (out_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (out_clk_int)
  );

  clock_mux u_spi_clock_mux (
    .clk_func (spi_sclk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (spi_clk_int)
  );

  // Forwarded output clock, inverted and delayed into the data eye
  clock_forward u_fwd_clock (
    .clk_in  (out_clk_int),
    .clk_out (out_fwd_clk)
  );

  // Core resets: rst_n alone, and rst_n with the software core reset
  logic core_rst_n;
  logic core_datapath_rst_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  reset_sync u_datapath_reset_sync (
    .clk        (core_clk),
    .rst_n_in   (rst_n & ~core_reset),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_datapath_rst_n)
  );

  // Output port reset and its software reset level
  logic out_rst_n;
  logic out_reset_sync;

  reset_sync u_out_reset_sync (
    .clk        (out_clk_int),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (out_rst_n)
  );

  sync_bit #(
    .WIDTH (1)
  ) u_out_reset_level_sync (
    .clk   (out_clk_int),
    .rst_n (out_rst_n),
    .d     (out_reset),
    .q     (out_reset_sync)
  );

  // Link receivers and link buffers
  logic [NUM_LINKS-1:0]                 rx_fifo_rst_n;
  logic [NUM_LINKS-1:0]                 rx_run;
  logic [NUM_LINKS-1:0]                 rx_stop_n;
  logic [NUM_LINKS-1:0]                 rx_restart_run;
  logic [NUM_LINKS-1:0]                 rx_restart_n;
  logic [NUM_LINKS-1:0]                 rx_receiving;
  logic [NUM_LINKS-1:0]                 rx_receiving_tag_valid;
  logic [NUM_LINKS-1:0][7:0]            rx_receiving_tag;
  logic [NUM_LINKS-1:0]                 lb_wen;
  logic [NUM_LINKS-1:0][LB_ADDR_W-1:0]  lb_waddr;
  logic [NUM_LINKS-1:0][31:0]           lb_wdata;
  logic [NUM_LINKS-1:0][LB_PTR_W-1:0]   rx_commit_ptr;
  logic [NUM_LINKS-1:0][1:0]            rx_commit_seq;
  logic [NUM_LINKS-1:0]                 rx_lock_state;
  logic [NUM_LINKS-1:0]                 rx_lock_acked;
  logic [NUM_LINKS-1:0]                 rx_grouped;
  logic [NUM_LINKS-1:0][LB_PTR_W-1:0]   rx_read_ptr;
  logic [NUM_LINKS-1:0]                 crc_toggle;
  logic [NUM_LINKS-1:0]                 overflow_toggle;
  logic [NUM_LINKS-1:0]                 oversize_toggle;
  logic [NUM_LINKS-1:0]                 lb_rd_en;
  logic [NUM_LINKS-1:0][LB_ADDR_W-1:0]  lb_rd_addr;
  logic [NUM_LINKS-1:0][31:0]           lb_rd_data;
  logic [NUM_LINKS-1:0][LB_PTR_W-1:0]   lb_commit;
  logic [NUM_LINKS-1:0]                 lock_core;
  logic [NUM_LINKS-1:0]                 commit_owed;
  logic [NUM_LINKS-1:0]                 receiving_core;
  logic [NUM_LINKS-1:0]                 receiving_tag_valid_core;
  logic [NUM_LINKS-1:0][7:0]            receiving_tag_core;
  logic [NUM_LINKS-1:0]                 link_grouped;
  logic [NUM_LINKS-1:0][LB_PTR_W-1:0]   lb_read_ptr;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : gen_link
    reset_sync u_fifo_reset_sync (
      .clk        (rx_clk_int[link]),
      .rst_n_in   (rst_n),
      .test_mode  (test_mode),
      .test_rst_n (rst_n),
      .rst_n_out  (rx_fifo_rst_n[link])
    );

    // The receiver runs while the link is enabled and out of its software reset
    assign rx_run[link] = rst_n & link_en[link] & ~link_reset[link];

    // Take the run level raw for the receiver's stop flag, and rst_n in test mode,
    // so that the chain's link_en and link_reset bits cannot clear it during shift
    sg13g2_mux2_2 u_stop_mux (
      .A0 (rx_run[link]),
      .A1 (rst_n),
      .S  (test_mode),
      .X  (rx_stop_n[link])
    );

    sg13g2_mux2_2 u_restart_mux (
      .A0 (rx_restart_run[link]),
      .A1 (rst_n),
      .S  (test_mode),
      .X  (rx_restart_n[link])
    );

    link_rx u_link_rx (
      .clk                   (rx_clk_int[link]),
      .rst_n                 (rx_run[link]),
      .stop_n                (rx_stop_n[link]),
      .restart_n             (rx_restart_n[link]),
      .fifo_rst_n            (rx_fifo_rst_n[link]),
      .phy_data              (rx_data[link]),
      .phy_k                 (rx_k[link]),
      .phy_err               (rx_err[link]),
      .lock                  (rx_lock[link]),
      .wen                   (lb_wen[link]),
      .waddr                 (lb_waddr[link]),
      .wdata                 (lb_wdata[link]),
      .commit_ptr            (rx_commit_ptr[link]),
      .commit_seq            (rx_commit_seq[link]),
      .lock_state            (rx_lock_state[link]),
      .receiving             (rx_receiving[link]),
      .receiving_tag_valid   (rx_receiving_tag_valid[link]),
      .receiving_tag         (rx_receiving_tag[link]),
      .lock_acked            (rx_lock_acked[link]),
      .read_ptr              (rx_read_ptr[link]),
      .grouped               (rx_grouped[link]),
      .crc_event_toggle      (crc_toggle[link]),
      .overflow_event_toggle (overflow_toggle[link]),
      .oversize_event_toggle (oversize_toggle[link])
    );

    link_buffer u_link_buffer (
      .rx_clk                   (rx_clk_int[link]),
      .rx_rst_n                 (rx_fifo_rst_n[link]),
      .wen                      (lb_wen[link]),
      .waddr                    (lb_waddr[link]),
      .wdata                    (lb_wdata[link]),
      .commit_ptr               (rx_commit_ptr[link]),
      .commit_seq               (rx_commit_seq[link]),
      .lock_state               (rx_lock_state[link]),
      .receiving                (rx_receiving[link]),
      .receiving_tag_valid      (rx_receiving_tag_valid[link]),
      .receiving_tag            (rx_receiving_tag[link]),
      .lock_acked               (rx_lock_acked[link]),
      .read_ptr                 (rx_read_ptr[link]),
      .grouped                  (rx_grouped[link]),
      .clk                      (core_clk),
      .rst_n                    (core_rst_n),
      .rd_en                    (lb_rd_en[link]),
      .rd_addr                  (lb_rd_addr[link]),
      .rd_data                  (lb_rd_data[link]),
      .commit_ptr_core          (lb_commit[link]),
      .lock_core                (lock_core[link]),
      .commit_owed_core         (commit_owed[link]),
      .receiving_core           (receiving_core[link]),
      .receiving_tag_valid_core (receiving_tag_valid_core[link]),
      .receiving_tag_core       (receiving_tag_core[link]),
      .read_ptr_core            (lb_read_ptr[link]),
      .grouped_core             (link_grouped[link])
    );
  end

  // Link events and lock state on the core clock
  logic [NUM_LINKS-1:0] link_crc;
  logic [NUM_LINKS-1:0] link_overflow;
  logic [NUM_LINKS-1:0] link_oversize;
  logic [NUM_LINKS-1:0] link_lock_lost;
  logic [NUM_LINKS-1:0] lock_pin;
  logic [NUM_LINKS-1:0] lock_pin_q;
  logic [NUM_LINKS-1:0][5:0] lock_hold_count;
  logic [NUM_LINKS-1:0] lock_lost_q;
  logic [NUM_LINKS-1:0] lock_seen;
  logic [NUM_LINKS-1:0] lock_seen_q;
  logic [NUM_LINKS-1:0] link_status_live;
  logic [NUM_LINKS-1:0] link_live;
  logic [NUM_LINKS-1:0][5:0] disable_wait_q;
  logic [NUM_LINKS-1:0] wait_cut_q;
  logic [NUM_LINKS-1:0] link_waited;
  logic [NUM_LINKS-1:0] owed_flush_q;
  logic [NUM_LINKS-1:0] owed_flush_late_q;
  logic [NUM_LINKS-1:0] restart_hold_q;
  logic [NUM_LINKS-1:0] link_flush;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : gen_link_event
    event_sync u_crc_event (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .toggle (crc_toggle[link]),
      .pulse  (link_crc[link])
    );

    event_sync u_overflow_event (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .toggle (overflow_toggle[link]),
      .pulse  (link_overflow[link])
    );

    event_sync u_oversize_event (
      .clk    (core_clk),
      .rst_n  (core_rst_n),
      .toggle (oversize_toggle[link]),
      .pulse  (link_oversize[link])
    );
  end

  // The lock reaches the core inside the commit pointer crossing, which needs
  // rxN_clk edges, and the PHY may stop rxN_clk while the link is disabled or
  // the PHY is in reset. For the status and the lock loss count, take a lock
  // pin that has held low for 63 core cycles, several handshakes, as lost until
  // the crossing brings the lock low, or until the pin has held high as long.
  // The start and skip rules keep the crossing's lock, which never falls
  // before the link's last commit.
  for (genvar link = 0; link < NUM_LINKS; link++) begin : gen_lock_pin
    sync_bit #(
      .WIDTH (1)
    ) u_lock_pin_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (rx_lock[link]),
      .q     (lock_pin[link])
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lock_pin_q[link] <= 1'b0;
        lock_hold_count[link] <= '0;
        lock_lost_q[link] <= 1'b0;
      end else begin
        lock_pin_q[link] <= lock_pin[link];
        if (lock_pin[link] != lock_pin_q[link]) begin
          lock_hold_count[link] <= '0;
        end else if (!(&lock_hold_count[link])) begin
          lock_hold_count[link] <= lock_hold_count[link] + 6'd1;
        end

        if (!lock_core[link]) begin
          lock_lost_q[link] <= 1'b0;
        end else if ((&lock_hold_count[link]) && (lock_pin[link] == lock_pin_q[link])) begin
          lock_lost_q[link] <= !lock_pin[link];
        end
      end
    end

    assign lock_seen[link] = lock_core[link] & ~lock_lost_q[link];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lock_seen_q <= '0;
    end else begin
      lock_seen_q <= lock_seen;
    end
  end

  // A lock lost because software disabled or reset the link is not counted
  assign link_lock_lost = lock_seen_q & ~lock_seen & link_en & ~link_reset;
  assign link_status_live = lock_seen & link_en & ~link_reset;
  // A disabled link stays in the start and skip rules while it may still
  // commit a packet: for 15 core cycles, which cover the receiver's stop and
  // the commit count's synchronizer, and then while the commit count shows a
  // commit that the handshake has not brought yet, up to 63 cycles after
  // link_en falls. A link or core reset ends the wait at once. A commit still
  // owed at the end of the wait, or at a reset, is flushed when it crosses,
  // so a packet that the group has passed never becomes a head.
  for (genvar link = 0; link < NUM_LINKS; link++) begin : gen_disable_wait
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        disable_wait_q[link] <= '0;
        wait_cut_q[link] <= 1'b0;
        owed_flush_q[link] <= 1'b0;
        owed_flush_late_q[link] <= 1'b0;
        restart_hold_q[link] <= 1'b0;
      end else begin
        if (link_en[link]) begin
          disable_wait_q[link] <= '1;
        end else if (disable_wait_q[link] != '0) begin
          disable_wait_q[link] <= disable_wait_q[link] - 6'd1;
        end

        if (link_en[link]) begin
          wait_cut_q[link] <= 1'b0;
        end else if (link_reset[link] || core_reset) begin
          wait_cut_q[link] <= 1'b1;
        end

        // Hold the flush one cycle past the crossing, for the reassembler's pointer copy
        owed_flush_q[link] <= commit_owed[link]
          && (owed_flush_q[link] || link_reset[link] || core_reset || !link_waited[link]);
        owed_flush_late_q[link] <= owed_flush_q[link];
        restart_hold_q[link] <= link_en[link] || (disable_wait_q[link] > 6'd48);
      end
    end

    // Drop the receiver's pending commit at the clock's restart once the link
    // has been disabled for 16 cycles. By then a running rxN_clk has stopped
    // the receiver through its run synchronizer, so the asynchronous clear
    // meets either a stopped clock or a receiver that is already idle.
    assign rx_restart_run[link] = link_en[link] | restart_hold_q[link];

    assign link_waited[link] = link_en[link] || (!wait_cut_q[link]
      && ((disable_wait_q[link] > 6'd48) || ((disable_wait_q[link] != '0) && commit_owed[link])));
  end

  assign link_flush = link_reset | {NUM_LINKS{core_reset}} | owed_flush_q | owed_flush_late_q;
  assign link_live = lock_core & link_waited & ~link_flush;

  // Reassembler
  logic [NUM_LANES-1:0]                 lane_rd_en;
  logic [NUM_LANES-1:0][1:0]            lane_rd_link;
  logic [NUM_LANES-1:0][LB_ADDR_W-1:0]  lane_rd_addr;
  logic [NUM_LANES-1:0][31:0]           lane_rd_data;
  logic [NUM_LANES-1:0]                 lane_rd_done;
  logic [NUM_LINKS-1:0]                 head_ready;
  head_t [NUM_LINKS-1:0]                head;
  logic [NUM_LINKS-1:0]                 head_take;
  logic [NUM_LINKS-1:0]                 head_drop;
  logic [NUM_CONTEXTS-1:0]              loss_set;
  logic [NUM_LINKS-1:0]                 group_loss;
  logic                                 unmatched;

  reassembler #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_reassembler (
    .clk                      (core_clk),
    .rst_n                    (core_datapath_rst_n),
    .fifo_rst_n               (core_rst_n),
    .group_mode               (group_mode),
    .link_live                (link_live),
    .link_receiving           (receiving_core),
    .link_receiving_tag_valid (receiving_tag_valid_core),
    .link_receiving_tag       (receiving_tag_core),
    .ctx_enable               (ctx_enable),
    .ctx_leader               (ctx_leader),
    .ctx_sid                  (ctx_sid),
    .lb_rd_en                 (lb_rd_en),
    .lb_rd_addr               (lb_rd_addr),
    .lb_rd_data               (lb_rd_data),
    .lb_commit                (lb_commit),
    .lb_read_ptr              (lb_read_ptr),
    .link_grouped             (link_grouped),
    .link_flush               (link_flush),
    .lane_rd_en               (lane_rd_en),
    .lane_rd_link             (lane_rd_link),
    .lane_rd_addr             (lane_rd_addr),
    .lane_rd_data             (lane_rd_data),
    .lane_rd_done             (lane_rd_done),
    .head_ready               (head_ready),
    .head                     (head),
    .head_take                (head_take),
    .head_drop                (head_drop),
    .loss_set                 (loss_set),
    .group_loss               (group_loss),
    .unmatched                (unmatched)
  );

  // Scheduler and context table
  logic [NUM_LANES-1:0]                   lane_issue;
  lane_cmd_t                              lane_cmd;
  logic [NUM_LANES-1:0]                   lane_finish;
  logic [NUM_LANES-1:0][11:0]             lane_residual;
  logic [NUM_CONTEXTS-1:0][POS_W-1:0]     committed;
  logic [NUM_CONTEXTS-1:0][POS_W-1:0]     rpos;
  logic                                   frame_push;
  logic [CTX_W-1:0]                       frame_ctx;
  logic [LINE_W-1:0]                      frame_line;
  logic [FRAME_W-1:0]                     frame_total;
  logic                                   frame_close;
  logic [CTX_W-1:0]                       frame_close_ctx;
  logic [FRAME_W-1:0]                     frame_close_total;
  logic [NUM_CONTEXTS-1:0]                frame_full;
  logic [NUM_CONTEXTS-1:0]                ctx_open;
  logic [NUM_CONTEXTS-1:0]                frame_done;
  logic [NUM_CONTEXTS-1:0]                short_frame;
  logic [NUM_CONTEXTS-1:0]                flagged;
  logic                                   frame_error;
  logic                                   discarded;

  scheduler #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_scheduler (
    .clk               (core_clk),
    .rst_n             (core_datapath_rst_n),
    .head_ready        (head_ready),
    .head              (head),
    .head_take         (head_take),
    .head_drop         (head_drop),
    .loss_set          (loss_set),
    .issue             (lane_issue),
    .cmd               (lane_cmd),
    .lane_finish       (lane_finish),
    .lane_residual     (lane_residual),
    .committed         (committed),
    .rpos              (rpos),
    .frame_push        (frame_push),
    .frame_ctx         (frame_ctx),
    .frame_line        (frame_line),
    .frame_total       (frame_total),
    .frame_close       (frame_close),
    .frame_close_ctx   (frame_close_ctx),
    .frame_close_total (frame_close_total),
    .frame_full        (frame_full),
    .ctx_open          (ctx_open),
    .frame_done        (frame_done),
    .short_frame       (short_frame),
    .flagged           (flagged),
    .frame_error       (frame_error),
    .discarded         (discarded)
  );

  // Unpack lanes
  logic [NUM_LANES-1:0]                 lane_wr_valid;
  logic [NUM_LANES-1:0][2:0]            lane_wr_bank;
  logic [NUM_LANES-1:0][8:0]            lane_wr_addr;
  logic [NUM_LANES-1:0][63:0]           lane_wr_data;
  logic [NUM_LANES-1:0][3:0]            lane_wr_mask;
  logic [NUM_LANES-1:0]                 lane_wr_last;
  logic [NUM_LANES-1:0]                 lane_wr_stall;
  logic [NUM_LANES-1:0]                 lane_wr_retired;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
    unpack_lane #(
      .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_unpack_lane (
      .clk        (core_clk),
      .rst_n      (core_datapath_rst_n),
      .issue      (lane_issue[lane]),
      .cmd        (lane_cmd),
      .finish     (lane_finish[lane]),
      .residual   (lane_residual[lane]),
      .rd_en      (lane_rd_en[lane]),
      .rd_link    (lane_rd_link[lane]),
      .rd_addr    (lane_rd_addr[lane]),
      .rd_data    (lane_rd_data[lane]),
      .rd_done    (lane_rd_done[lane]),
      .wr_valid   (lane_wr_valid[lane]),
      .wr_bank    (lane_wr_bank[lane]),
      .wr_addr    (lane_wr_addr[lane]),
      .wr_data    (lane_wr_data[lane]),
      .wr_mask    (lane_wr_mask[lane]),
      .wr_last    (lane_wr_last[lane]),
      .wr_stall   (lane_wr_stall[lane]),
      .wr_retired (lane_wr_retired[lane])
    );
  end

  // Bank crossbar and the eight frame banks
  logic                               drain_rd_valid;
  logic [2:0]                         drain_rd_bank;
  logic [8:0]                         drain_rd_addr;
  logic                               drain_rd_data_valid;
  logic [63:0]                        drain_rd_data;
  logic [NUM_BANKS-1:0]               bank_men;
  logic [NUM_BANKS-1:0]               bank_wen;
  logic [NUM_BANKS-1:0]               bank_ren;
  logic [NUM_BANKS-1:0][8:0]          bank_addr;
  logic [NUM_BANKS-1:0][63:0]         bank_wdata;
  logic [NUM_BANKS-1:0][63:0]         bank_bmask;
  logic [NUM_BANKS-1:0][63:0]         bank_rdata;

  bank_xbar u_bank_xbar (
    .clk           (core_clk),
    .rst_n         (core_datapath_rst_n),
    .wr_valid      (lane_wr_valid),
    .wr_bank       (lane_wr_bank),
    .wr_addr       (lane_wr_addr),
    .wr_data       (lane_wr_data),
    .wr_mask       (lane_wr_mask),
    .wr_last       (lane_wr_last),
    .wr_stall      (lane_wr_stall),
    .wr_retired    (lane_wr_retired),
    .rd_valid      (drain_rd_valid),
    .rd_bank       (drain_rd_bank),
    .rd_addr       (drain_rd_addr),
    .rd_data_valid (drain_rd_data_valid),
    .rd_data       (drain_rd_data),
    .bank_men      (bank_men),
    .bank_wen      (bank_wen),
    .bank_ren      (bank_ren),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_bmask    (bank_bmask),
    .bank_rdata    (bank_rdata)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    sram_1p_512x64 u_bank (
      .clk   (core_clk),
      .men   (bank_men[bank]),
      .wen   (bank_wen[bank]),
      .ren   (bank_ren[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[bank]),
      .bmask (bank_bmask[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // Output drain and FIFO towards the output clock
  logic       fifo_push;
  beat_t      fifo_write_beat;
  logic [4:0] fifo_free;
  logic       fifo_pop;
  beat_t      fifo_read_beat;
  logic       fifo_empty;

  out_drain #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_out_drain (
    .clk               (core_clk),
    .rst_n             (core_datapath_rst_n),
    .frame_push        (frame_push),
    .frame_ctx         (frame_ctx),
    .frame_line        (frame_line),
    .frame_total       (frame_total),
    .frame_close       (frame_close),
    .frame_close_ctx   (frame_close_ctx),
    .frame_close_total (frame_close_total),
    .frame_full        (frame_full),
    .committed         (committed),
    .rpos              (rpos),
    .rd_valid          (drain_rd_valid),
    .rd_bank           (drain_rd_bank),
    .rd_addr           (drain_rd_addr),
    .rd_data_valid     (drain_rd_data_valid),
    .rd_data           (drain_rd_data),
    .out_push          (fifo_push),
    .out_beat          (fifo_write_beat),
    .free_count        (fifo_free)
  );

  out_fifo u_out_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .push        (fifo_push),
    .write_data  (fifo_write_beat),
    .free_count  (fifo_free),
    .read_clk    (out_clk_int),
    .read_rst_n  (out_rst_n),
    .pop         (fifo_pop),
    .read_data   (fifo_read_beat),
    .empty       (fifo_empty)
  );

  // Output port, with the scan chain outputs on out_data[1:0] in test mode
  logic [47:0] port_data;
  logic [1:0]  scan_out;

  out_port u_out_port (
    .clk            (out_clk_int),
    .rst_n          (out_rst_n),
    .out_reset_sync (out_reset_sync),
    .fifo_pop       (fifo_pop),
    .fifo_data      (fifo_read_beat),
    .fifo_empty     (fifo_empty),
    .out_ready      (out_ready),
    .out_data       (port_data),
    .out_sid        (out_sid),
    .out_valid      (out_valid),
    .out_line_start (out_line_start),
    .out_frame_end  (out_frame_end)
  );

  // Scan chain ends are tied low here and driven once the chains are stitched
  assign scan_out = 2'b00;

  for (genvar chain = 0; chain < 2; chain++) begin : gen_scan_out
    sg13g2_mux2_2 u_scan_out_mux (
      .A0 (port_data[chain]),
      .A1 (scan_out[chain]),
      .S  (test_mode),
      .X  (out_data[chain])
    );
  end

  assign out_data[47:2] = port_data[47:2];

  // SPI target and register file
  logic        spi_req_toggle;
  logic        spi_req_write;
  logic [6:0]  spi_req_addr;
  logic [31:0] spi_req_wdata;
  logic        spi_ack_toggle;
  logic [31:0] spi_rdata;

  spi_slave u_spi_slave (
    .clk        (spi_clk_int),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .cs_n       (spi_cs_n),
    .mosi       (spi_mosi),
    .miso       (spi_miso),
    .req_toggle (spi_req_toggle),
    .req_write  (spi_req_write),
    .req_addr   (spi_req_addr),
    .req_wdata  (spi_req_wdata),
    .ack_toggle (spi_ack_toggle),
    .rdata      (spi_rdata)
  );

  reg_file #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_reg_file (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .req_toggle     (spi_req_toggle),
    .req_write      (spi_req_write),
    .req_addr       (spi_req_addr),
    .req_wdata      (spi_req_wdata),
    .ack_toggle     (spi_ack_toggle),
    .rdata          (spi_rdata),
    .link_en        (link_en),
    .group_mode     (group_mode),
    .link_reset     (link_reset),
    .core_reset     (core_reset),
    .out_reset      (out_reset),
    .ctx_enable     (ctx_enable),
    .ctx_leader     (ctx_leader),
    .ctx_sid        (ctx_sid),
    .irq            (irq),
    .link_crc       (link_crc),
    .link_overflow  (link_overflow),
    .link_oversize  (link_oversize),
    .link_lock_lost (link_lock_lost),
    .group_loss     (group_loss),
    .unmatched      (unmatched),
    .discarded      (discarded),
    .frame_error    (frame_error),
    .frame_done     (frame_done),
    .short_frame    (short_frame),
    .flagged        (flagged),
    .lock           (lock_seen),
    .live           (link_status_live)
  );

endmodule
