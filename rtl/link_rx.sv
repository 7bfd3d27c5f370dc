// Link receiver

module link_rx
  import gwadar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop_n,
  input  logic        restart_n,
  input  logic        fifo_rst_n,
  input  logic [7:0]  phy_data,
  input  logic        phy_k,
  input  logic        phy_err,
  input  logic        lock,
  output logic        wen,
  output logic [7:0]  waddr,
  output logic [31:0] wdata,
  output logic [8:0]  commit_ptr,
  output logic [1:0]  commit_seq,
  output logic        lock_state,
  output logic        receiving,
  output logic        receiving_tag_valid,
  output logic [7:0]  receiving_tag,
  input  logic        lock_acked,
  input  logic [8:0]  read_ptr,
  input  logic        grouped,
  output logic        crc_event_toggle,
  output logic        overflow_event_toggle,
  output logic        oversize_event_toggle
);

  localparam logic [7:0] K_SOP = 8'hFB;
  localparam logic [7:0] K_EOP = 8'hFD;
  localparam logic [7:0] K_MARKER = 8'h7C;
  localparam logic [7:0] TYPE_STREAM = 8'h01;
  localparam logic [31:0] HEADER_MARKER_WORD = 32'h0101_0101;
  localparam logic [31:0] LINE_MARKER_WORD = 32'h0202_0202;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [2:0] {
    BYTE_IDLE,
    BYTE_TYPE,
    BYTE_HEADER,
    BYTE_PAYLOAD,
    BYTE_CRC,
    BYTE_EOP
  } byte_state_t;

  typedef enum logic [1:0] {
    MARKER_NONE,
    MARKER_TYPE,
    MARKER_HEADER
  } marker_state_t;

  // Reflected CRC-32, one byte, least significant bit first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      if (value[0] ^ data[i]) begin
        value = (value >> 1) ^ 32'hEDB8_8320;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  logic        run;
  logic        run_q;
  logic        stop_release_q;
  logic        stop_released;
  logic        restart_released;
  logic        running;
  logic        lock_sync;
  logic        lock_q;
  logic        relock_wait_q;

  logic [7:0]  phy_data_q;
  logic        phy_k_q;
  logic        phy_err_q;

  byte_state_t byte_state_q;
  byte_state_t byte_state_next;
  logic [1:0]  byte_index_q;
  logic [1:0]  sop_run_q;
  logic [7:0]  type_q;
  logic [7:0]  words_left_q;
  logic [7:0]  words_left_next;
  logic [31:0] crc_q;
  logic [31:0] crc_next;
  logic [23:0] shift_q;
  logic [2:0]  k_shift_q;

  logic        sop_byte;
  logic        sop_found;
  logic        last_byte;
  logic        marker_byte;
  logic        eop_byte;
  logic        word_k_all;
  logic        word_k_any;
  logic        oversize;
  logic        abort;
  logic        start;
  logic        header_done;
  logic        oversize_done;
  logic        word_done;
  logic        end_done;

  logic        ev_start_q;
  logic        ev_header_q;
  logic        ev_oversize_q;
  logic        ev_word_q;
  logic        ev_end_q;
  logic        ev_abort_q;
  logic        ev_crc_ok_q;
  logic        ev_k_q;
  logic [31:0] ev_data_q;
  logic        rx_tag_valid_q;
  logic [7:0]  rx_tag_q;

  logic [8:0]  wr_commit_q;
  logic [1:0]  commit_seq_q;
  logic [8:0]  wr_ptr_q;
  logic        full;
  logic        active_q;
  logic        killed_q;
  logic        overflow_q;
  logic        header_q;
  logic        first_word_q;
  logic        marker_first_q;
  marker_state_t marker_q;
  logic [1:0]  header_left_q;
  logic [7:0]  data_words_q;
  logic [7:0]  stream_id_q;
  logic [7:0]  tag_q;
  descriptor_t descriptor;

  logic        wen_q;
  logic [7:0]  waddr_q;
  logic [31:0] wdata_q;
  logic        crc_toggle_q;
  logic        overflow_toggle_q;
  logic        oversize_toggle_q;

  // Sample the link reset as a synchronous clear. All flops here are on
  // fifo_rst_n, which keeps an asynchronous link reset from catching the
  // commit pointer in the middle of an update.
  sync_bit #(
    .WIDTH (1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (rst_n),
    .q     (run)
  );

  // Keep a stop that the run synchronizer may miss. The PHY can stop rxN_clk
  // as soon as the link is disabled, and the run level can be high again by
  // the time the clock returns. The flag clears at once and sets again at the
  // next edge, and it reaches the receiver only through its own synchronizer,
  // which clears the receiver for at least one edge.
  always_ff @(posedge clk or negedge stop_n) begin
    if (!stop_n) begin
      stop_release_q <= 1'b0;
    end else begin
      stop_release_q <= 1'b1;
    end
  end

  sync_bit #(
    .WIDTH (1)
  ) u_stop_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (stop_release_q),
    .q     (stop_released)
  );

  // Hold off one more cycle, so that the byte sampled at the second edge
  // after release is not taken as the start of a packet
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  // Keep the receiver idle for two edges after a restart that follows a
  // long disable. The synchronizers above saw no edge while rxN_clk was
  // stopped, so without this an end code sampled before the stop would still
  // commit at the restart, after the group has passed its tag.
  sync_bit #(
    .WIDTH (1)
  ) u_restart_sync (
    .clk   (clk),
    .rst_n (restart_n),
    .d     (1'b1),
    .q     (restart_released)
  );

  assign running = run & run_q & stop_released & restart_released;

  sync_bit #(
    .WIDTH (1)
  ) u_lock_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (lock),
    .q     (lock_sync)
  );

  // Delay the lock by one cycle for the commit crossing. A commit at an edge
  // needs the lock high two edges earlier, so a low lock_q is never sent
  // ahead of a commit that will still follow it.
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      lock_q <= 1'b0;
    end else begin
      lock_q <= lock_sync;
    end
  end

  // Hold off starts after a relock until the core has acknowledged the lock,
  // because the core leaves a link that it sees down out of its group's skip
  // rule. A one-link group has no skip to race, and a lock already high when
  // the link starts running needs no wait.
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      relock_wait_q <= 1'b0;
    end else if (!running) begin
      relock_wait_q <= 1'b0;
    end else if (!lock_q && grouped) begin
      relock_wait_q <= 1'b1;
    end else if (lock_acked) begin
      relock_wait_q <= 1'b0;
    end
  end

  // Capture the PHY pins
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      phy_data_q <= 8'd0;
      phy_k_q <= 1'b0;
      phy_err_q <= 1'b0;
    end else begin
      phy_data_q <= phy_data;
      phy_k_q <= phy_k;
      phy_err_q <= phy_err;
    end
  end

  // Classify the byte
  assign sop_byte = phy_k_q && (phy_data_q == K_SOP);
  assign sop_found = sop_byte && (sop_run_q == 2'd3);
  assign last_byte = (byte_index_q == 2'd3);
  assign marker_byte = phy_k_q && (phy_data_q == K_MARKER);
  assign eop_byte = phy_k_q && (phy_data_q == K_EOP);
  assign word_k_all = phy_k_q && (&k_shift_q);
  assign word_k_any = phy_k_q || (|k_shift_q);
  assign oversize = (shift_q[23:16] != 8'd0) || (phy_data_q > 8'd128);

  // Parse the byte stream
  always_comb begin
    byte_state_next = byte_state_q;
    words_left_next = words_left_q;
    crc_next = crc_q;
    abort = 1'b0;
    start = 1'b0;
    header_done = 1'b0;
    oversize_done = 1'b0;
    word_done = 1'b0;
    end_done = 1'b0;

    case (byte_state_q)
      BYTE_IDLE: begin
        // A packet that starts while the lock is low is lost without a count
        if (sop_found && !relock_wait_q && lock_sync) begin
          byte_state_next = BYTE_TYPE;
        end
      end

      BYTE_TYPE: begin
        crc_next = 32'hFFFF_FFFF;
        if (phy_err_q || phy_k_q || (byte_index_q != 2'd0 && phy_data_q != type_q)) begin
          abort = 1'b1;
        end else if (last_byte) begin
          if (type_q == TYPE_STREAM) begin
            start = 1'b1;
            byte_state_next = BYTE_HEADER;
          end else begin
            byte_state_next = BYTE_IDLE;
          end
        end
      end

      BYTE_HEADER: begin
        crc_next = crc32_byte(crc_q, phy_data_q);
        if (phy_err_q || phy_k_q) begin
          abort = 1'b1;
        end else if (last_byte) begin
          if (oversize) begin
            oversize_done = 1'b1;
            byte_state_next = BYTE_IDLE;
          end else begin
            header_done = 1'b1;
            words_left_next = phy_data_q;
            if (phy_data_q == 8'd0) begin
              byte_state_next = BYTE_CRC;
            end else begin
              byte_state_next = BYTE_PAYLOAD;
            end
          end
        end
      end

      BYTE_PAYLOAD: begin
        crc_next = crc32_byte(crc_q, phy_data_q);
        if (phy_err_q || (phy_k_q && !marker_byte)) begin
          abort = 1'b1;
        end else if (last_byte) begin
          if (word_k_any && !word_k_all) begin
            abort = 1'b1;
          end else begin
            word_done = 1'b1;
            words_left_next = words_left_q - 8'd1;
            if (words_left_q == 8'd1) begin
              byte_state_next = BYTE_CRC;
            end
          end
        end
      end

      BYTE_CRC: begin
        crc_next = crc32_byte(crc_q, phy_data_q);
        if (phy_err_q || phy_k_q) begin
          abort = 1'b1;
        end else if (last_byte) begin
          byte_state_next = BYTE_EOP;
        end
      end

      BYTE_EOP: begin
        if (phy_err_q || !eop_byte) begin
          abort = 1'b1;
        end else if (last_byte) begin
          end_done = 1'b1;
          byte_state_next = BYTE_IDLE;
        end
      end

      default: begin
        byte_state_next = BYTE_IDLE;
      end
    endcase

    // Drop a packet when the PHY loses lock
    if (!lock_sync && byte_state_q != BYTE_IDLE) begin
      abort = 1'b1;
      start = 1'b0;
      header_done = 1'b0;
      oversize_done = 1'b0;
      word_done = 1'b0;
      end_done = 1'b0;
    end

    if (abort) begin
      byte_state_next = BYTE_IDLE;
    end
  end

  // Register the byte stage
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      byte_state_q <= BYTE_IDLE;
      byte_index_q <= 2'd0;
      sop_run_q <= 2'd0;
      type_q <= 8'd0;
      words_left_q <= 8'd0;
      crc_q <= 32'hFFFF_FFFF;
      shift_q <= 24'd0;
      k_shift_q <= 3'd0;
      ev_start_q <= 1'b0;
      ev_header_q <= 1'b0;
      ev_oversize_q <= 1'b0;
      ev_word_q <= 1'b0;
      ev_end_q <= 1'b0;
      ev_abort_q <= 1'b0;
      ev_crc_ok_q <= 1'b0;
      ev_k_q <= 1'b0;
      ev_data_q <= 32'd0;
      rx_tag_valid_q <= 1'b0;
      rx_tag_q <= 8'd0;
    end else if (!running) begin
      byte_state_q <= BYTE_IDLE;
      byte_index_q <= 2'd0;
      sop_run_q <= 2'd0;
      rx_tag_valid_q <= 1'b0;
      ev_start_q <= 1'b0;
      ev_header_q <= 1'b0;
      ev_oversize_q <= 1'b0;
      ev_word_q <= 1'b0;
      ev_end_q <= 1'b0;
      ev_abort_q <= 1'b0;
    end else begin
      byte_state_q <= byte_state_next;
      words_left_q <= words_left_next;
      crc_q <= crc_next;
      shift_q <= {phy_data_q, shift_q[23:8]};
      k_shift_q <= {phy_k_q, k_shift_q[2:1]};

      // Count start bytes in every state, because a packet cut short by the next SOP must not hide it.
      if (sop_found || !sop_byte) begin
        sop_run_q <= 2'd0;
      end else begin
        sop_run_q <= sop_run_q + 2'd1;
      end

      if (byte_state_q == BYTE_IDLE) begin
        byte_index_q <= 2'd0;
      end else begin
        byte_index_q <= byte_index_q + 2'd1;
      end

      if (byte_state_q == BYTE_TYPE && byte_index_q == 2'd0) begin
        type_q <= phy_data_q;
      end

      // Keep the tag of the packet in reception for the group start
      if (byte_state_q == BYTE_IDLE) begin
        rx_tag_valid_q <= 1'b0;
      end else if (header_done) begin
        rx_tag_valid_q <= 1'b1;
        rx_tag_q <= shift_q[15:8];
      end

      ev_start_q <= start;
      ev_header_q <= header_done;
      ev_oversize_q <= oversize_done;
      ev_word_q <= word_done;
      ev_end_q <= end_done;
      ev_abort_q <= abort;
      ev_crc_ok_q <= (crc_q == CRC_RESIDUE);
      ev_k_q <= word_k_all;
      if (header_done || word_done) begin
        ev_data_q <= {phy_data_q, shift_q};
      end
    end
  end

  // Compare against the synchronized read pointer
  assign full = (wr_ptr_q[8] != read_ptr[8]) && (wr_ptr_q[7:0] == read_ptr[7:0]);

  // Assemble the descriptor
  always_comb begin
    descriptor = '0;
    descriptor.dropped = overflow_q;
    descriptor.header = header_q && !overflow_q;
    descriptor.words = data_words_q;
    descriptor.stream_id = stream_id_q;
    descriptor.tag = tag_q;
  end

  // Store words, commit or rewind packets
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      wr_commit_q <= 9'd0;
      commit_seq_q <= 2'd0;
      wr_ptr_q <= 9'd0;
      active_q <= 1'b0;
      killed_q <= 1'b0;
      overflow_q <= 1'b0;
      header_q <= 1'b0;
      first_word_q <= 1'b0;
      marker_first_q <= 1'b0;
      marker_q <= MARKER_NONE;
      header_left_q <= 2'd0;
      data_words_q <= 8'd0;
      stream_id_q <= 8'd0;
      tag_q <= 8'd0;
      wen_q <= 1'b0;
      waddr_q <= 8'd0;
      wdata_q <= 32'd0;
      crc_toggle_q <= 1'b0;
      overflow_toggle_q <= 1'b0;
      oversize_toggle_q <= 1'b0;
    end else begin
      wen_q <= 1'b0;

      if (!running) begin
        wr_ptr_q <= wr_commit_q;
        active_q <= 1'b0;
        killed_q <= 1'b0;
      end else if (ev_start_q) begin
        // Reserve the descriptor slot
        if (full) begin
          overflow_toggle_q <= ~overflow_toggle_q;
          killed_q <= 1'b1;
        end else begin
          active_q <= 1'b1;
          killed_q <= 1'b0;
          wr_ptr_q <= wr_ptr_q + 9'd1;
          overflow_q <= 1'b0;
          header_q <= 1'b0;
          marker_q <= MARKER_NONE;
          data_words_q <= 8'd0;
        end
      end else if (ev_header_q) begin
        stream_id_q <= ev_data_q[7:0];
        tag_q <= ev_data_q[15:8];
        first_word_q <= 1'b1;
      end else if (ev_oversize_q) begin
        if (killed_q) begin
          killed_q <= 1'b0;
        end else if (active_q) begin
          oversize_toggle_q <= ~oversize_toggle_q;
          wr_ptr_q <= wr_commit_q;
          active_q <= 1'b0;
        end
      end else if (ev_word_q && active_q) begin
        first_word_q <= 1'b0;
        case (marker_q)
          MARKER_NONE: begin
            if (ev_k_q) begin
              marker_q <= MARKER_TYPE;
              marker_first_q <= first_word_q;
            end else begin
              data_words_q <= data_words_q + 8'd1;
              if (overflow_q || full) begin
                overflow_q <= 1'b1;
              end else begin
                wen_q <= 1'b1;
                waddr_q <= wr_ptr_q[7:0];
                wdata_q <= ev_data_q;
                wr_ptr_q <= wr_ptr_q + 9'd1;
              end
            end
          end

          MARKER_TYPE: begin
            if (!ev_k_q && ev_data_q == HEADER_MARKER_WORD && marker_first_q) begin
              marker_q <= MARKER_HEADER;
              header_left_q <= 2'd2;
              header_q <= 1'b1;
            end else if (!ev_k_q && ev_data_q == LINE_MARKER_WORD) begin
              marker_q <= MARKER_NONE;
            end else begin
              crc_toggle_q <= ~crc_toggle_q;
              wr_ptr_q <= wr_commit_q;
              active_q <= 1'b0;
              killed_q <= 1'b1;
            end
          end

          default: begin
            if (ev_k_q) begin
              crc_toggle_q <= ~crc_toggle_q;
              wr_ptr_q <= wr_commit_q;
              active_q <= 1'b0;
              killed_q <= 1'b1;
            end else begin
              if (header_left_q == 2'd0) begin
                marker_q <= MARKER_NONE;
              end
              header_left_q <= header_left_q - 2'd1;
              if (overflow_q || full) begin
                overflow_q <= 1'b1;
              end else begin
                wen_q <= 1'b1;
                waddr_q <= wr_ptr_q[7:0];
                wdata_q <= ev_data_q;
                wr_ptr_q <= wr_ptr_q + 9'd1;
              end
            end
          end
        endcase
      end else if (ev_end_q) begin
        if (killed_q) begin
          killed_q <= 1'b0;
        end else if (active_q) begin
          active_q <= 1'b0;
          if (marker_q != MARKER_NONE || !ev_crc_ok_q) begin
            crc_toggle_q <= ~crc_toggle_q;
            wr_ptr_q <= wr_commit_q;
          end else begin
            // Write the descriptor last, then commit
            wen_q <= 1'b1;
            waddr_q <= wr_commit_q[7:0];
            wdata_q <= descriptor;
            // Count commits in Gray code, at the same edge as the pointer
            commit_seq_q <= {commit_seq_q[0], ~commit_seq_q[1]};
            if (overflow_q) begin
              overflow_toggle_q <= ~overflow_toggle_q;
              wr_commit_q <= wr_commit_q + 9'd1;
              wr_ptr_q <= wr_commit_q + 9'd1;
            end else begin
              wr_commit_q <= wr_ptr_q;
            end
          end
        end
      end else if (ev_abort_q) begin
        if (killed_q) begin
          killed_q <= 1'b0;
        end else begin
          crc_toggle_q <= ~crc_toggle_q;
          wr_ptr_q <= wr_commit_q;
          active_q <= 1'b0;
        end
      end
    end
  end

  assign wen = wen_q;
  assign waddr = waddr_q;
  assign wdata = wdata_q;
  assign commit_ptr = wr_commit_q;
  assign commit_seq = commit_seq_q;
  assign lock_state = lock_q;
  assign receiving = (byte_state_q != BYTE_IDLE) || active_q;
  assign receiving_tag_valid = rx_tag_valid_q;
  assign receiving_tag = rx_tag_q;
  assign crc_event_toggle = crc_toggle_q;
  assign overflow_event_toggle = overflow_toggle_q;
  assign oversize_event_toggle = oversize_toggle_q;

endmodule
