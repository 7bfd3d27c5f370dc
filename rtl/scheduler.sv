// Packet scheduler and context table

module scheduler
  import gwadar_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_LINKS-1:0]                head_ready,
  input  head_t [NUM_LINKS-1:0]               head,
  output logic [NUM_LINKS-1:0]                head_take,
  output logic [NUM_LINKS-1:0]                head_drop,
  input  logic [NUM_CONTEXTS-1:0]             loss_set,
  output logic [NUM_LANES-1:0]                issue,
  output lane_cmd_t                           cmd,
  input  logic [NUM_LANES-1:0]                lane_finish,
  input  logic [NUM_LANES-1:0][11:0]          lane_residual,
  output logic [NUM_CONTEXTS-1:0][POS_W-1:0]  committed,
  input  logic [NUM_CONTEXTS-1:0][POS_W-1:0]  rpos,
  output logic                                frame_push,
  output logic [CTX_W-1:0]                    frame_ctx,
  output logic [LINE_W-1:0]                   frame_line,
  output logic [FRAME_W-1:0]                  frame_total,
  output logic                                frame_close,
  output logic [CTX_W-1:0]                    frame_close_ctx,
  output logic [FRAME_W-1:0]                  frame_close_total,
  input  logic [NUM_CONTEXTS-1:0]             frame_full,
  output logic [NUM_CONTEXTS-1:0]             ctx_open,
  output logic [NUM_CONTEXTS-1:0]             frame_done,
  output logic [NUM_CONTEXTS-1:0]             short_frame,
  output logic [NUM_CONTEXTS-1:0]             flagged,
  output logic                                frame_error,
  output logic                                discarded
);

  localparam int INDEX_W = $clog2(NUM_CONTEXTS);
  localparam int TILE_SAMPLES = 16384 / NUM_CONTEXTS;
  localparam logic [POS_W-1:0] TILE_SIZE = POS_W'(TILE_SAMPLES);

  typedef enum logic [1:0] {
    CLOSE_IDLE,
    CLOSE_DIVIDE,
    CLOSE_READY,
    CLOSE_FILL
  } close_state_t;

  typedef enum logic [1:0] {
    KIND_HEAD,
    KIND_CLOSE_START,
    KIND_CLOSE_FILL
  } commit_kind_t;

  // Context table
  logic [NUM_CONTEXTS-1:0]              open_q;
  pixel_format_t [NUM_CONTEXTS-1:0]     format_q;
  logic [NUM_CONTEXTS-1:0][LINE_W-1:0]  line_q;
  logic [NUM_CONTEXTS-1:0][FRAME_W-1:0] total_q;
  logic [NUM_CONTEXTS-1:0][FRAME_W-1:0] remaining_q;
  logic [NUM_CONTEXTS-1:0][POS_W-1:0]   wpos_q;
  logic [NUM_CONTEXTS-1:0][3:0]         res_count_q;
  logic [NUM_CONTEXTS-1:0][11:0]        res_bits_q;
  logic [NUM_CONTEXTS-1:0]              busy_packed_q;
  logic [NUM_CONTEXTS-1:0]              loss_q;
  logic [NUM_CONTEXTS-1:0][POS_W-1:0]   committed_q;
  logic [NUM_CONTEXTS-1:0][POS_W-1:0]   free_q;
  logic [NUM_CONTEXTS-1:0]              blocked_q;

  logic [NUM_CONTEXTS-1:0]              remaining_small;
  logic [NUM_CONTEXTS-1:0][9:0]         remaining_low;
  logic [NUM_CONTEXTS-1:0]              closing;
  logic [NUM_CONTEXTS-1:0]              frame_full_now;

  // Lane records
  logic [NUM_LANES-1:0]                 lane_busy_q;
  logic [NUM_LANES-1:0]                 lane_busy_next;
  logic                                 lane_reserve;
  logic                                 lane_free_q;
  logic [NUM_LANES-1:0]                 lane_done_q;
  logic [NUM_LANES-1:0]                 lane_packed_q;
  logic [NUM_LANES-1:0][NUM_CONTEXTS-1:0] lane_select_q;
  logic [NUM_LANES-1:0][POS_W-1:0]      lane_committed;
  logic [NUM_LANES-1:0]                 retire;
  logic [NUM_LANES-1:0][POS_W-1:0]      lane_start_q;
  logic [NUM_LANES-1:0][POS_W-1:0]      lane_end_q;

  // Frame close
  close_state_t                         close_state_q;
  logic [INDEX_W-1:0]                   close_ctx_q;
  logic                                 close_room_q;
  logic                                 close_lane_q;
  logic                                 pad_done;
  logic [LINE_W-1:0]                    pad_samples;
  logic [FRAME_W-1:0]                   pad_total;

  // Prepared decisions per link
  logic [NUM_LINKS-1:0]                 prepared;
  logic [NUM_LINKS-1:0]                 need_lane;
  logic [NUM_LINKS-1:0]                 take_head;
  logic [NUM_LINKS-1:0]                 drop_head;
  logic [NUM_LINKS-1:0]                 close_start;
  logic [NUM_LINKS-1:0]                 new_frame;
  logic [NUM_LINKS-1:0]                 bad_header;
  logic [NUM_LINKS-1:0]                 discard;
  logic [NUM_LINKS-1:0]                 excess;
  logic [NUM_LINKS-1:0]                 frame_end;
  logic [NUM_LINKS-1:0][LINE_W-1:0]     count;
  logic [NUM_LINKS-1:0][3:0]            res_next;
  logic [NUM_LINKS-1:0][NUM_CONTEXTS-1:0] select;

  // Pick
  logic [1:0]                           last_grant_q;
  logic [NUM_LINKS-1:0]                 candidate;
  logic [NUM_LINKS-1:0]                 grant;
  logic                                 grant_any;
  logic [1:0]                           grant_link;
  logic                                 close_candidate;
  logic                                 lane_free;
  logic                                 lane_choice;
  logic [NUM_CONTEXTS-1:0]              pick_onehot;
  logic [NUM_CONTEXTS-1:0]              commit_onehot_q;
  logic [NUM_CONTEXTS-1:0]              touched;

  // Commit stage registers
  logic                                 commit_valid_q;
  commit_kind_t                         commit_kind_q;
  logic [INDEX_W-1:0]                   commit_ctx_q;
  logic [1:0]                           commit_link_q;
  logic                                 commit_lane_q;
  logic                                 commit_need_lane_q;
  logic                                 commit_fill_q;
  logic                                 commit_new_frame_q;
  logic                                 commit_bad_q;
  logic                                 commit_discard_q;
  logic                                 commit_excess_q;
  logic                                 commit_end_q;
  logic [LINE_W-1:0]                    commit_count_q;
  logic [3:0]                           commit_res_q;
  pixel_format_t                        commit_format_q;
  logic [LINE_W-1:0]                    commit_line_q;
  logic [FRAME_W-1:0]                   commit_total_q;
  logic [7:0]                           commit_words_q;
  logic [LB_ADDR_W-1:0]                 commit_addr_q;
  logic [POS_W-1:0]                     commit_wpos_q;
  logic [FRAME_W-1:0]                   commit_remaining_q;

  // Picked context values, read through each link's select
  logic [NUM_LINKS-1:0][POS_W-1:0]      link_wpos;
  logic [NUM_LINKS-1:0][FRAME_W-1:0]    link_remaining;
  logic [POS_W-1:0]                     pick_wpos;
  logic [FRAME_W-1:0]                   pick_remaining;
  logic [NUM_LINKS-1:0][FRAME_W-11:0]   link_high_less;
  logic [FRAME_W-11:0]                  pick_high_less;
  logic [FRAME_W-11:0]                  commit_high_less_q;

  // Commit stage values
  logic [FRAME_W-1:0]                   ctx_total;
  logic [LINE_W-1:0]                    ctx_line;
  pixel_format_t                        ctx_format;
  logic [3:0]                           ctx_res_count;
  logic [11:0]                          ctx_res_bits;
  logic [10:0]                          rest_low;
  logic [FRAME_W-11:0]                  rest_high;
  logic [FRAME_W-11:0]                  rest_high_less;
  logic [FRAME_W-1:0]                   rest_next;
  logic [POS_W-1:0]                     commit_wpos;
  logic [FRAME_W-1:0]                   commit_remaining;
  pixel_format_t                        commit_format;
  logic [3:0]                           commit_res_count;
  logic                                 commit_packed;
  logic                                 commit_issue;
  logic [NUM_CONTEXTS-1:0]              wpos_write;

  // Events
  logic [NUM_CONTEXTS-1:0]              frame_done_q;
  logic [NUM_CONTEXTS-1:0]              short_frame_q;
  logic [NUM_CONTEXTS-1:0]              flagged_q;
  logic                                 frame_error_q;
  logic                                 discarded_q;

  // Derive context values for the prepare stage
  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      remaining_small[c] = (remaining_q[c][FRAME_W-1:10] == '0);
      remaining_low[c] = remaining_q[c][9:0];
      closing[c] = (close_state_q != CLOSE_IDLE) && (close_ctx_q == INDEX_W'(c));
      frame_full_now[c] = frame_full[c];
    end
  end

  // Prepare each head one cycle ahead of the pick
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_prepare
    pick_prepare #(
      .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_prepare (
      .clk                 (clk),
      .rst_n               (rst_n),
      .head                (head[l]),
      .head_ready          (head_ready[l]),
      .head_consumed       (head_take[l] || head_drop[l]),
      .ctx_open            (open_q),
      .ctx_format          (format_q),
      .ctx_res_count       (res_count_q),
      .ctx_busy_packed     (busy_packed_q),
      .ctx_loss            (loss_q),
      .ctx_frame_full      (frame_full_now),
      .ctx_closing         (closing),
      .ctx_free            (free_q),
      .ctx_remaining_small (remaining_small),
      .ctx_remaining_low   (remaining_low),
      .close_idle          (close_state_q == CLOSE_IDLE),
      .prepared            (prepared[l]),
      .need_lane           (need_lane[l]),
      .take_head           (take_head[l]),
      .drop_head           (drop_head[l]),
      .close_start         (close_start[l]),
      .new_frame           (new_frame[l]),
      .bad_header          (bad_header[l]),
      .discard             (discard[l]),
      .excess              (excess[l]),
      .frame_end           (frame_end[l]),
      .count               (count[l]),
      .res_next            (res_next[l]),
      .select              (select[l])
    );
  end

  // Find candidates; a context written in the last two cycles waits. Lane availability comes
  // from its own register beside the pick, because the lane records sit near the lanes.
  assign lane_free = lane_free_q;
  assign lane_choice = lane_busy_q[0];

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      candidate[l] = head_ready[l] && prepared[l] && !(|(blocked_q & select[l]))
                     && (lane_free || !need_lane[l]);
    end
    close_candidate = (close_state_q == CLOSE_READY) && close_room_q && (lane_free || !close_lane_q);
  end

  // Pick round robin over the links, behind a ready frame close
  always_comb begin
    grant = '0;
    grant_link = last_grant_q;
    if (!close_candidate) begin
      for (int step = NUM_LINKS; step >= 1; step--) begin
        if (candidate[2'(last_grant_q + 2'(step))]) begin
          grant = '0;
          grant[2'(last_grant_q + 2'(step))] = 1'b1;
          grant_link = 2'(last_grant_q + 2'(step));
        end
      end
    end
    grant_any = |grant;
  end

  assign head_take = grant & take_head;
  assign head_drop = grant & drop_head;

  always_comb begin
    pick_onehot = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (grant[l]) begin
        pick_onehot = pick_onehot | select[l];
      end
    end
    if (close_candidate) begin
      pick_onehot[close_ctx_q] = 1'b1;
    end
  end

  // Mark context changes that the prepare stage has not yet seen
  always_comb begin
    touched = loss_set;
    for (int k = 0; k < NUM_LANES; k++) begin
      if (lane_finish[k] && lane_packed_q[k]) begin
        touched = touched | lane_select_q[k];
      end
    end
  end

  // Read the write position and the rest of the frame at the pick, so that the commit stage
  // starts its adders from flops. A context is picked at most every third cycle, so neither
  // value can change between the pick and its commit. A new frame starts from its total.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      link_wpos[l] = '0;
      link_remaining[l] = '0;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (select[l][c]) begin
          link_wpos[l] = link_wpos[l] | wpos_q[c];
          link_remaining[l] = link_remaining[l] | remaining_q[c];
        end
      end
      if (new_frame[l]) begin
        link_remaining[l] = head[l].frame_samples;
      end
      link_high_less[l] = link_remaining[l][FRAME_W-1:10] - 1'b1;
    end
    pick_wpos = '0;
    pick_remaining = '0;
    pick_high_less = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (grant[l]) begin
        pick_wpos = pick_wpos | link_wpos[l];
        pick_remaining = pick_remaining | link_remaining[l];
        pick_high_less = pick_high_less | link_high_less[l];
      end
    end
    if (close_candidate) begin
      pick_wpos = pick_wpos | wpos_q[close_ctx_q];
      pick_remaining = pick_remaining | remaining_q[close_ctx_q];
    end
  end

  // Read the rest of the committed context through the registered one-hot of the pick
  always_comb begin
    ctx_total = '0;
    ctx_line = '0;
    ctx_format = FMT_MONO8;
    ctx_res_count = '0;
    ctx_res_bits = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (commit_onehot_q[c]) begin
        ctx_total = ctx_total | total_q[c];
        ctx_line = ctx_line | line_q[c];
        ctx_format = pixel_format_t'(ctx_format | format_q[c]);
        ctx_res_count = ctx_res_count | res_count_q[c];
        ctx_res_bits = ctx_res_bits | res_bits_q[c];
      end
    end
  end

  assign commit_wpos = commit_wpos_q;
  assign commit_remaining = commit_remaining_q;
  assign commit_format = commit_new_frame_q ? commit_format_q : ctx_format;
  assign commit_res_count = commit_new_frame_q ? 4'd0 : ctx_res_count;
  assign commit_packed = (commit_format == FMT_MONO10P) || (commit_format == FMT_MONO12P);
  assign commit_issue = commit_valid_q && commit_need_lane_q;

  // Take the count off the rest of the frame. A packet count stays below 1024, so the upper
  // part only borrows and is selected from a decrement made at the pick. Synthesis would
  // otherwise fold the decrement and the select into one ripple borrow chain.
  assign rest_low = {1'b0, commit_remaining[9:0]} - {1'b0, commit_count_q[9:0]};
  assign rest_high = commit_remaining[FRAME_W-1:10];
  assign rest_high_less = commit_high_less_q;
  assign rest_next = {rest_low[10] ? rest_high_less : rest_high, rest_low[9:0]};

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      wpos_write[c] = commit_issue && commit_onehot_q[c];
    end
  end

  // Reserve a lane at the pick and free it at retire
  assign lane_reserve = (grant_any && need_lane[grant_link]) || (close_candidate && (pad_samples != '0));

  always_comb begin
    lane_busy_next = lane_busy_q;
    if (lane_reserve) begin
      lane_busy_next[lane_choice] = 1'b1;
    end
    for (int k = 0; k < NUM_LANES; k++) begin
      if (retire[k]) begin
        lane_busy_next[k] = 1'b0;
      end
    end
  end

  // Retire a lane record once its start is the committed position
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      lane_committed[k] = '0;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (lane_select_q[k][c]) begin
          lane_committed[k] = lane_committed[k] | committed_q[c];
        end
      end
      retire[k] = lane_done_q[k] && (lane_start_q[k] == lane_committed[k]);
    end
  end

  frame_pad u_pad (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (commit_valid_q && (commit_kind_q == KIND_CLOSE_START)),
    .issued (ctx_total - commit_remaining_q),
    .line   (ctx_line),
    .done   (pad_done),
    .pad    (pad_samples),
    .total  (pad_total)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= '0;
      format_q <= '0;
      line_q <= '0;
      total_q <= '0;
      remaining_q <= '0;
      wpos_q <= '0;
      res_count_q <= '0;
      res_bits_q <= '0;
      busy_packed_q <= '0;
      loss_q <= '0;
      committed_q <= '0;
      free_q <= '0;
      blocked_q <= '0;
      lane_busy_q <= '0;
      lane_free_q <= 1'b1;
      lane_done_q <= '0;
      lane_packed_q <= '0;
      lane_select_q <= '0;
      lane_start_q <= '0;
      lane_end_q <= '0;
      close_state_q <= CLOSE_IDLE;
      close_ctx_q <= '0;
      close_room_q <= 1'b0;
      close_lane_q <= 1'b0;
      last_grant_q <= '0;
      commit_onehot_q <= '0;
      commit_valid_q <= 1'b0;
      commit_kind_q <= KIND_HEAD;
      commit_ctx_q <= '0;
      commit_link_q <= '0;
      commit_lane_q <= 1'b0;
      commit_need_lane_q <= 1'b0;
      commit_fill_q <= 1'b0;
      commit_new_frame_q <= 1'b0;
      commit_bad_q <= 1'b0;
      commit_discard_q <= 1'b0;
      commit_excess_q <= 1'b0;
      commit_end_q <= 1'b0;
      commit_count_q <= '0;
      commit_res_q <= '0;
      commit_format_q <= FMT_MONO8;
      commit_line_q <= '0;
      commit_total_q <= '0;
      commit_words_q <= '0;
      commit_addr_q <= '0;
      commit_wpos_q <= '0;
      commit_remaining_q <= '0;
      commit_high_less_q <= '0;
      frame_done_q <= '0;
      short_frame_q <= '0;
      flagged_q <= '0;
      frame_error_q <= 1'b0;
      discarded_q <= 1'b0;
    end else begin
      // Compute free ring space, with this cycle's write already taken off
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        free_q[c] <= TILE_SIZE - (wpos_q[c] - rpos[c]) - (wpos_write[c] ? POS_W'(commit_count_q) : '0);
      end
      blocked_q <= pick_onehot | commit_onehot_q | touched;
      commit_onehot_q <= pick_onehot;

      // Capture the pick for the commit stage
      commit_valid_q <= grant_any || close_candidate;
      commit_wpos_q <= pick_wpos;
      commit_remaining_q <= pick_remaining;
      commit_high_less_q <= pick_high_less;
      commit_lane_q <= lane_choice;
      if (close_candidate) begin
        commit_kind_q <= KIND_CLOSE_FILL;
        commit_ctx_q <= close_ctx_q;
        commit_need_lane_q <= (pad_samples != '0);
        commit_fill_q <= 1'b1;
        commit_new_frame_q <= 1'b0;
        commit_bad_q <= 1'b0;
        commit_discard_q <= 1'b0;
        commit_excess_q <= 1'b0;
        commit_end_q <= 1'b0;
        commit_count_q <= pad_samples;
        commit_res_q <= '0;
        commit_words_q <= '0;
      end else begin
        commit_kind_q <= close_start[grant_link] ? KIND_CLOSE_START : KIND_HEAD;
        commit_ctx_q <= head[grant_link].ctx[INDEX_W-1:0];
        commit_link_q <= grant_link;
        commit_need_lane_q <= need_lane[grant_link];
        commit_fill_q <= head[grant_link].dropped;
        commit_new_frame_q <= new_frame[grant_link];
        commit_bad_q <= bad_header[grant_link];
        commit_discard_q <= discard[grant_link];
        commit_excess_q <= excess[grant_link];
        commit_end_q <= frame_end[grant_link];
        commit_count_q <= count[grant_link];
        commit_res_q <= res_next[grant_link];
        commit_format_q <= head[grant_link].format;
        commit_line_q <= head[grant_link].line_samples;
        commit_total_q <= head[grant_link].frame_samples;
        commit_words_q <= head[grant_link].words;
        commit_addr_q <= head[grant_link].data_addr;
      end
      if (grant_any) begin
        last_grant_q <= grant_link;
      end

      // Track lane occupancy
      lane_busy_q <= lane_busy_next;
      lane_free_q <= !(&lane_busy_next);

      // Check room for the pad only once the pad is known
      close_room_q <= (close_state_q == CLOSE_READY) && ({1'b0, pad_samples} <= free_q[close_ctx_q]);
      close_lane_q <= (pad_samples != '0);
      case (close_state_q)
        CLOSE_IDLE: begin
          if (commit_valid_q && (commit_kind_q == KIND_CLOSE_START)) begin
            close_state_q <= CLOSE_DIVIDE;
            close_ctx_q <= commit_ctx_q;
          end
        end
        CLOSE_DIVIDE: begin
          if (pad_done) begin
            close_state_q <= CLOSE_READY;
          end
        end
        CLOSE_READY: begin
          if (close_candidate) begin
            close_state_q <= CLOSE_FILL;
          end
        end
        default: begin
          close_state_q <= CLOSE_IDLE;
        end
      endcase

      // Commit the pick to the context table
      frame_done_q <= '0;
      short_frame_q <= '0;
      flagged_q <= '0;
      frame_error_q <= 1'b0;
      discarded_q <= 1'b0;
      if (commit_issue) begin
        lane_done_q[commit_lane_q] <= 1'b0;
        lane_select_q[commit_lane_q] <= commit_onehot_q;
        lane_start_q[commit_lane_q] <= commit_wpos;
        lane_end_q[commit_lane_q] <= commit_wpos + POS_W'(commit_count_q);
        lane_packed_q[commit_lane_q] <= commit_packed && (commit_kind_q == KIND_HEAD);
      end
      if (commit_valid_q && (commit_kind_q == KIND_HEAD)) begin
        frame_error_q <= commit_bad_q || commit_excess_q;
        discarded_q <= commit_discard_q;
      end
      if (commit_valid_q && (commit_kind_q == KIND_CLOSE_FILL)) begin
        frame_error_q <= 1'b1;
      end
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (wpos_write[c]) begin
          wpos_q[c] <= commit_wpos + POS_W'(commit_count_q);
        end
        if (commit_valid_q && commit_onehot_q[c] && (commit_kind_q == KIND_HEAD)) begin
          loss_q[c] <= 1'b0;
          if (commit_new_frame_q) begin
            format_q[c] <= commit_format_q;
            line_q[c] <= commit_line_q;
            total_q[c] <= commit_total_q;
          end
          if (commit_new_frame_q || commit_need_lane_q) begin
            remaining_q[c] <= rest_next;
            res_count_q[c] <= commit_res_q;
            open_q[c] <= !commit_end_q;
            frame_done_q[c] <= commit_end_q;
          end
          if (commit_bad_q) begin
            open_q[c] <= 1'b0;
          end
          if (commit_need_lane_q && commit_packed) begin
            busy_packed_q[c] <= 1'b1;
          end
          if (commit_need_lane_q && commit_fill_q) begin
            flagged_q[c] <= 1'b1;
          end
        end
        if (commit_valid_q && commit_onehot_q[c] && (commit_kind_q == KIND_CLOSE_FILL)) begin
          loss_q[c] <= 1'b0;
          open_q[c] <= 1'b0;
          total_q[c] <= pad_total;
          remaining_q[c] <= '0;
          short_frame_q[c] <= 1'b1;
        end
      end

      // Take residual bits back from the lane
      for (int k = 0; k < NUM_LANES; k++) begin
        if (lane_finish[k]) begin
          lane_done_q[k] <= 1'b1;
        end
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          if (lane_finish[k] && lane_packed_q[k] && lane_select_q[k][c]) begin
            res_bits_q[c] <= lane_residual[k];
            busy_packed_q[c] <= 1'b0;
          end
        end
      end

      // Retire in ring order per context
      for (int k = 0; k < NUM_LANES; k++) begin
        if (retire[k]) begin
          lane_done_q[k] <= 1'b0;
        end
        for (int c = 0; c < NUM_CONTEXTS; c++) begin
          if (retire[k] && lane_select_q[k][c]) begin
            committed_q[c] <= lane_end_q[k];
          end
        end
      end

      // A loss seen by the reassembler wins over a clear in the same cycle
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (loss_set[c]) begin
          loss_q[c] <= 1'b1;
        end
      end
    end
  end

  // Issue to the lane and tell the drain in the commit cycle
  always_comb begin
    issue = '0;
    issue[commit_lane_q] = commit_issue;
    cmd.ctx = CTX_W'(commit_ctx_q);
    cmd.link = commit_link_q;
    cmd.data_addr = commit_addr_q;
    cmd.words = commit_words_q;
    cmd.fill = commit_fill_q;
    cmd.format = commit_format;
    cmd.count = commit_count_q;
    cmd.start = commit_wpos;
    cmd.residual_count = (commit_kind_q == KIND_CLOSE_FILL) ? 4'd0 : commit_res_count;
    cmd.residual_bits = ctx_res_bits;
  end

  assign frame_push = commit_valid_q && (commit_kind_q == KIND_HEAD) && commit_new_frame_q;
  assign frame_ctx = CTX_W'(commit_ctx_q);
  assign frame_line = commit_line_q;
  assign frame_total = commit_total_q;
  assign frame_close = commit_valid_q && (commit_kind_q == KIND_CLOSE_FILL);
  assign frame_close_ctx = CTX_W'(commit_ctx_q);
  assign frame_close_total = pad_total;
  assign committed = committed_q;
  assign ctx_open = open_q;
  assign frame_done = frame_done_q;
  assign short_frame = short_frame_q;
  assign flagged = flagged_q;
  assign frame_error = frame_error_q;
  assign discarded = discarded_q;

endmodule
