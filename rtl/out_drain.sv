// Output drain

module out_drain
  import gwadar_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8,
  parameter int XBAR_READ_LATENCY = 6
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 frame_push,
  input  logic [CTX_W-1:0]                     frame_ctx,
  input  logic [LINE_W-1:0]                    frame_line,
  input  logic [FRAME_W-1:0]                   frame_total,
  input  logic                                 frame_close,
  input  logic [CTX_W-1:0]                     frame_close_ctx,
  input  logic [FRAME_W-1:0]                   frame_close_total,
  output logic [NUM_CONTEXTS-1:0]              frame_full,

  input  logic [NUM_CONTEXTS-1:0][POS_W-1:0]   committed,
  output logic [NUM_CONTEXTS-1:0][POS_W-1:0]   rpos,

  output logic                                 rd_valid,
  output logic [2:0]                           rd_bank,
  output logic [8:0]                           rd_addr,
  input  logic                                 rd_data_valid,
  input  logic [63:0]                          rd_data,

  output logic                                 out_push,
  output beat_t                                out_beat,
  input  logic [4:0]                           free_count
);

  localparam int NC = NUM_CONTEXTS;
  localparam int TILE_SAMPLES = 16384 / NC;
  localparam int TILE_LOG = $clog2(TILE_SAMPLES);
  localparam int BANK_SPAN = BANK_WORDS / NC;
  localparam int CTX_INDEX_W = $clog2(NC);
  localparam int QUEUE_DEPTH = (XBAR_READ_LATENCY <= 6) ? 8 : 16;
  localparam int QUEUE_LOG = $clog2(QUEUE_DEPTH);
  localparam logic [QUEUE_LOG:0] QUEUE_FULL = (QUEUE_LOG + 1)'(QUEUE_DEPTH);

  // Per-context results used across contexts
  logic [LINE_W-1:0]               head_line [NC];
  logic [POS_W-1:0]                line_start [NC];
  logic [POS_W-1:0]                rpos_q [NC];
  logic [NC-1:0]                   ready;
  logic [NC-1:0]                   last;
  logic [NC-1:0]                   settling;

  // Line pick
  logic [NC-1:0]                   eligible;
  logic [NC-1:0]                   above_q;
  logic [NC-1:0]                   candidates;
  logic                            pick;
  logic [NC-1:0]                   pick_onehot;
  logic [CTX_INDEX_W-1:0]          pick_ctx;
  logic [POS_W-1:0]                pick_pos;
  logic [LINE_W-1:0]               pick_length;
  logic                            pick_frame_end;

  // Pending and active line
  logic                            pending_valid_q;
  logic [CTX_INDEX_W-1:0]          pending_ctx_q;
  logic [POS_W-1:0]                pending_pos_q;
  logic [LINE_W-1:0]               pending_length_q;
  logic                            pending_frame_end_q;
  logic                            active_valid_q;
  logic [CTX_INDEX_W-1:0]          active_ctx_q;
  logic [POS_W-1:0]                active_pos_q;
  logic [LINE_W-1:0]               active_remain_q;
  logic                            active_first_q;
  logic                            active_frame_end_q;
  logic                            take_pending;

  // Word reads
  logic                            issue_word;
  logic [2:0]                      room;
  logic                            word_line_end;
  logic [2:0]                      word_samples;
  logic [POS_W-1:0]                next_pos;
  logic [POS_W-1:0]                next_word_pos;
  logic [POS_W-1:0]                line_end_pos;
  logic                            rd_valid_q;
  logic [2:0]                      rd_bank_q;
  logic [8:0]                      rd_addr_q;

  // Word queue
  logic [1:0]                      queue_first_q [QUEUE_DEPTH];
  logic [1:0]                      queue_last_q [QUEUE_DEPTH];
  logic [CTX_W-1:0]                queue_ctx_q [QUEUE_DEPTH];
  logic [63:0]                     queue_data_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]          queue_line_start_q;
  logic [QUEUE_DEPTH-1:0]          queue_line_end_q;
  logic [QUEUE_DEPTH-1:0]          queue_frame_end_q;
  logic [QUEUE_DEPTH-1:0]          queue_arrived_q;
  logic [QUEUE_LOG-1:0]            queue_tail_q;
  logic [QUEUE_LOG-1:0]            queue_return_q;
  logic [QUEUE_LOG-1:0]            queue_head_q;
  logic [QUEUE_LOG:0]              queue_count_q;
  logic [QUEUE_LOG-1:0]            second;
  logic [QUEUE_DEPTH-1:0]          head_select_q;
  logic [QUEUE_DEPTH-1:0]          second_select;
  logic [63:0]                     head_data;
  logic                            head_arrived;
  logic [1:0]                      head_first;
  logic [1:0]                      head_last;
  logic                            head_line_start;
  logic                            head_line_end;
  logic                            head_frame_end;
  logic [CTX_W-1:0]                head_ctx;
  logic [63:0]                     second_data;
  logic                            second_arrived;
  logic [1:0]                      second_last;
  logic                            second_line_end;
  logic                            second_frame_end;

  // Beat funnel
  logic                            partial_q;
  logic [1:0]                      cursor_q;
  logic                            first_bypass;
  logic                            second_bypass;
  logic                            first_ready;
  logic                            second_ready;
  logic [63:0]                     first_word;
  logic [63:0]                     second_word;
  logic [1:0]                      begin_sample;
  logic [2:0]                      first_count;
  logic [2:0]                      second_count;
  logic [2:0]                      needed;
  logic [1:0]                      needed_low;
  logic                            need_second;
  logic [2:0]                      beat_samples;
  logic [1:0]                      popped;
  logic                            line_last;
  logic                            frame_last;
  logic                            partial_next;
  logic [1:0]                      cursor_next;
  logic [15:0]                     window [8];
  logic [15:0]                     beat_data [3];
  logic                            credit;
  logic                            credit_q;
  logic                            form;
  logic                            out_push_q;
  beat_t                           out_beat_q;

  // Frame FIFO and line readiness, per context
  for (genvar c = 0; c < NC; c++) begin : g_context
    localparam logic [CTX_W-1:0] CTX_ID = CTX_W'(c);
    logic [LINE_W-1:0]  line_q [2];
    logic [FRAME_W-1:0] total_q [2];
    logic               rd_q;
    logic               wr_q;
    logic [1:0]         count_q;
    logic [POS_W-1:0]   line_pos_q;
    logic [FRAME_W-1:0] drained_q;
    logic [POS_W-1:0]   needed_end_q;
    logic [FRAME_W-1:0] drained_next_q;
    logic [LINE_W:0]    drained_low;
    logic [FRAME_W-LINE_W-1:0] drained_high;
    logic [FRAME_W-LINE_W-1:0] drained_high_more;
    logic               ready_q;
    logic               last_q;
    logic               event1_q;
    logic               event2_q;
    logic [FRAME_W-1:0] head_total;
    logic               head_valid;
    logic               push_here;
    logic               close_here;
    logic               pick_here;
    logic               pop_here;
    logic               zero_pop;
    logic [POS_W-1:0]   shortfall;

    assign head_line[c] = line_q[rd_q];
    assign head_total = total_q[rd_q];
    assign head_valid = (count_q != 2'd0);
    assign push_here = frame_push && (frame_ctx == CTX_ID);
    assign close_here = frame_close && (frame_close_ctx == CTX_ID);
    assign pick_here = pick && pick_onehot[c];
    assign pop_here = pick_here && last_q;
    assign zero_pop = head_valid && (head_total == '0);
    assign shortfall = committed[c] - needed_end_q;

    // Add the line to the drained count. A line is shorter than 4096, so the upper part only
    // carries and is selected from an increment made beside the low addition.
    assign drained_low = {1'b0, drained_q[LINE_W-1:0]} + {1'b0, head_line[c]};
    assign drained_high = drained_q[FRAME_W-1:LINE_W];
    assign drained_high_more = drained_high + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_q <= 1'b0;
        wr_q <= 1'b0;
        count_q <= '0;
        line_pos_q <= '0;
        drained_q <= '0;
        needed_end_q <= '0;
        drained_next_q <= '0;
        ready_q <= 1'b0;
        last_q <= 1'b0;
        event1_q <= 1'b0;
        event2_q <= 1'b0;
      end else begin
        if (push_here) begin
          wr_q <= !wr_q;
        end
        if (pop_here || zero_pop) begin
          rd_q <= !rd_q;
        end
        count_q <= count_q + 2'(push_here) - 2'(pop_here || zero_pop);

        if (pick_here) begin
          line_pos_q <= needed_end_q;
          drained_q <= last_q ? '0 : drained_next_q;
        end else if (zero_pop) begin
          drained_q <= '0;
        end

        // Look one line ahead; results trail the state by two cycles
        needed_end_q <= line_pos_q + POS_W'(head_line[c]);
        drained_next_q <= {drained_low[LINE_W] ? drained_high_more : drained_high, drained_low[LINE_W-1:0]};
        ready_q <= head_valid && (head_total != '0) && !shortfall[POS_W-1];
        last_q <= (drained_next_q == head_total);

        // Hold the context off for two cycles after any change to it
        event1_q <= push_here || close_here || pick_here || zero_pop;
        event2_q <= event1_q;
      end
    end

    always_ff @(posedge clk) begin
      if (push_here) begin
        line_q[wr_q] <= frame_line;
        total_q[wr_q] <= frame_total;
      end
      if (close_here) begin
        total_q[!wr_q] <= frame_close_total;
      end
    end

    assign line_start[c] = line_pos_q;
    assign ready[c] = ready_q;
    assign last[c] = last_q;
    assign settling[c] = event1_q || event2_q;
    assign frame_full[c] = (count_q == 2'd2);
    assign rpos[c] = rpos_q[c];
  end

  // Round robin over contexts with a finished line, starting above the last pick. The pick
  // is one-hot, so that the per-context updates and the line muxes need no decode.
  assign eligible = ready & ~settling;
  assign candidates = (|(eligible & above_q)) ? (eligible & above_q) : eligible;
  assign pick = (!pending_valid_q || take_pending) && (|candidates);

  always_comb begin
    pick_ctx = '0;
    pick_pos = '0;
    pick_length = '0;
    pick_frame_end = 1'b0;
    for (int c = 0; c < NC; c++) begin
      pick_onehot[c] = candidates[c] && ((candidates & ((NC'(1) << c) - NC'(1))) == '0);
      if (pick_onehot[c]) begin
        pick_ctx = pick_ctx | CTX_INDEX_W'(c);
        pick_pos = pick_pos | line_start[c];
        pick_length = pick_length | head_line[c];
        pick_frame_end = pick_frame_end | last[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_q <= '0;
      pending_valid_q <= 1'b0;
      pending_ctx_q <= '0;
      pending_pos_q <= '0;
      pending_length_q <= '0;
      pending_frame_end_q <= 1'b0;
    end else begin
      if (pick) begin
        above_q <= ~((pick_onehot << 1) - NC'(1));
        pending_valid_q <= 1'b1;
        pending_ctx_q <= pick_ctx;
        pending_pos_q <= pick_pos;
        pending_length_q <= pick_length;
        pending_frame_end_q <= pick_frame_end;
      end else if (take_pending) begin
        pending_valid_q <= 1'b0;
      end
    end
  end

  // Read the active line word by word
  assign issue_word = active_valid_q && (queue_count_q < QUEUE_FULL);
  assign room = 3'd4 - {1'b0, active_pos_q[1:0]};
  assign word_line_end = (active_remain_q <= LINE_W'(room));
  assign word_samples = word_line_end ? active_remain_q[2:0] : room;

  // Form both next positions beside the line-end test, which then only selects
  assign next_word_pos = {active_pos_q[POS_W-1:2] + 1'b1, 2'b00};
  assign line_end_pos = active_pos_q + POS_W'(active_remain_q[2:0]);
  assign next_pos = word_line_end ? line_end_pos : next_word_pos;
  assign take_pending = pending_valid_q && (!active_valid_q || (issue_word && word_line_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid_q <= 1'b0;
      active_ctx_q <= '0;
      active_pos_q <= '0;
      active_remain_q <= '0;
      active_first_q <= 1'b0;
      active_frame_end_q <= 1'b0;
      rd_valid_q <= 1'b0;
      rd_bank_q <= '0;
      rd_addr_q <= '0;
    end else begin
      rd_valid_q <= issue_word;
      if (issue_word) begin
        rd_bank_q <= active_pos_q[4:2];
        rd_addr_q <= 9'(active_ctx_q) * 9'(BANK_SPAN) + 9'(active_pos_q[TILE_LOG-1:5]);
        active_pos_q <= next_pos;
        active_remain_q <= active_remain_q - LINE_W'(word_samples);
        active_first_q <= 1'b0;
        if (word_line_end) begin
          active_valid_q <= 1'b0;
        end
      end
      if (take_pending) begin
        active_valid_q <= 1'b1;
        active_ctx_q <= pending_ctx_q;
        active_pos_q <= pending_pos_q;
        active_remain_q <= pending_length_q;
        active_first_q <= 1'b1;
        active_frame_end_q <= pending_frame_end_q;
      end
    end
  end

  // Free ring space as each read is issued. A lane can overwrite the freed samples only
  // after the scheduler has seen rpos and issued a command, which takes longer than this
  // read takes to reach its bank, and the crossbar keeps reads ahead of later writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < NC; c++) begin
        rpos_q[c] <= '0;
      end
    end else if (issue_word) begin
      rpos_q[active_ctx_q] <= next_pos;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_bank = rd_bank_q;
  assign rd_addr = rd_addr_q;

  // Word queue: tags at issue, data on return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail_q <= '0;
      queue_return_q <= '0;
      queue_head_q <= '0;
      head_select_q <= QUEUE_DEPTH'(1);
      queue_count_q <= '0;
      queue_arrived_q <= '0;
    end else begin
      queue_tail_q <= queue_tail_q + QUEUE_LOG'(issue_word);
      queue_return_q <= queue_return_q + QUEUE_LOG'(rd_data_valid);
      queue_head_q <= queue_head_q + QUEUE_LOG'(form ? popped : 2'd0);
      if (form && (popped == 2'd1)) begin
        head_select_q <= {head_select_q[QUEUE_DEPTH-2:0], head_select_q[QUEUE_DEPTH-1]};
      end else if (form && (popped == 2'd2)) begin
        head_select_q <= {head_select_q[QUEUE_DEPTH-3:0], head_select_q[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
      end
      queue_count_q <= queue_count_q + (QUEUE_LOG + 1)'(issue_word) - (QUEUE_LOG + 1)'(form ? popped : 2'd0);
      if (issue_word) begin
        queue_arrived_q[queue_tail_q] <= 1'b0;
      end
      if (rd_data_valid) begin
        queue_arrived_q[queue_return_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_word) begin
      queue_first_q[queue_tail_q] <= active_pos_q[1:0];
      queue_last_q[queue_tail_q] <= active_pos_q[1:0] + word_samples[1:0] - 2'd1;
      queue_line_start_q[queue_tail_q] <= active_first_q;
      queue_line_end_q[queue_tail_q] <= word_line_end;
      queue_frame_end_q[queue_tail_q] <= active_frame_end_q && word_line_end;
      queue_ctx_q[queue_tail_q] <= CTX_W'(active_ctx_q);
    end
    if (rd_data_valid) begin
      queue_data_q[queue_return_q] <= rd_data;
    end
  end

  // Funnel four-sample words into three-sample beats

  // Take a word in the cycle it returns, so that eight entries keep the full rate
  assign second = queue_head_q + 1'b1;

  // Read the two head entries through a one-hot copy of the head pointer, which the placer
  // can keep beside the queue, rather than through the three pointer bits
  assign second_select = {head_select_q[QUEUE_DEPTH-2:0], head_select_q[QUEUE_DEPTH-1]};

  always_comb begin
    head_data = '0;
    head_arrived = 1'b0;
    head_first = '0;
    head_last = '0;
    head_line_start = 1'b0;
    head_line_end = 1'b0;
    head_frame_end = 1'b0;
    head_ctx = '0;
    second_data = '0;
    second_arrived = 1'b0;
    second_last = '0;
    second_line_end = 1'b0;
    second_frame_end = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (head_select_q[e]) begin
        head_data = head_data | queue_data_q[e];
        head_arrived = head_arrived | queue_arrived_q[e];
        head_first = head_first | queue_first_q[e];
        head_last = head_last | queue_last_q[e];
        head_line_start = head_line_start | queue_line_start_q[e];
        head_line_end = head_line_end | queue_line_end_q[e];
        head_frame_end = head_frame_end | queue_frame_end_q[e];
        head_ctx = head_ctx | queue_ctx_q[e];
      end
      if (second_select[e]) begin
        second_data = second_data | queue_data_q[e];
        second_arrived = second_arrived | queue_arrived_q[e];
        second_last = second_last | queue_last_q[e];
        second_line_end = second_line_end | queue_line_end_q[e];
        second_frame_end = second_frame_end | queue_frame_end_q[e];
      end
    end
  end

  assign first_bypass = rd_data_valid && (queue_return_q == queue_head_q);
  assign second_bypass = rd_data_valid && (queue_return_q == second);
  assign first_ready = (queue_count_q != '0) && (head_arrived || first_bypass);
  assign second_ready = (queue_count_q > (QUEUE_LOG + 1)'(1)) && (second_arrived || second_bypass);
  assign first_word = head_arrived ? head_data : rd_data;
  assign second_word = second_arrived ? second_data : rd_data;

  assign begin_sample = partial_q ? cursor_q : head_first;
  assign first_count = {1'b0, head_last} - {1'b0, begin_sample} + 3'd1;
  assign second_count = {1'b0, second_last} + 3'd1;
  assign needed = 3'd3 - first_count;
  assign needed_low = needed[1:0];

  always_comb begin
    need_second = 1'b0;
    beat_samples = 3'd3;
    popped = 2'd0;
    line_last = 1'b0;
    frame_last = 1'b0;
    partial_next = 1'b0;
    cursor_next = 2'd0;
    if (first_count >= 3'd3) begin
      popped = (first_count == 3'd3) ? 2'd1 : 2'd0;
      line_last = (first_count == 3'd3) && head_line_end;
      frame_last = line_last && head_frame_end;
      partial_next = (first_count != 3'd3);
      cursor_next = begin_sample + 2'd3;
    end else if (head_line_end) begin
      beat_samples = first_count;
      popped = 2'd1;
      line_last = 1'b1;
      frame_last = head_frame_end;
    end else begin
      need_second = 1'b1;
      if (second_count > needed) begin
        popped = 2'd1;
        partial_next = 1'b1;
        cursor_next = needed_low;
      end else begin
        popped = 2'd2;
        beat_samples = first_count + second_count;
        line_last = second_line_end;
        frame_last = line_last && second_frame_end;
      end
    end
  end

  // Keep headroom for the pushes in flight. The credit is registered from the last cycle's
  // count, which drops by at most that cycle's push, so that the FIFO's count at the east
  // edge stays off the path into the beat register.
  assign credit = credit_q;
  assign form = first_ready && (!need_second || second_ready) && credit;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window[i] = first_word[16*i +: 16];
      window[i + 4] = second_word[16*i +: 16];
    end
    for (int j = 0; j < 3; j++) begin
      logic [2:0] place;
      place = {1'b0, begin_sample} + 3'(j);
      if (3'(j) < beat_samples) begin
        beat_data[j] = window[place];
      end else begin
        beat_data[j] = 16'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_q <= 1'b0;
      cursor_q <= '0;
      out_push_q <= 1'b0;
      credit_q <= 1'b0;
      out_beat_q <= '0;
    end else begin
      out_push_q <= form;
      credit_q <= (free_count > ({4'd0, out_push_q} + {4'd0, form}));
      if (form) begin
        partial_q <= partial_next;
        cursor_q <= cursor_next;
        out_beat_q.data <= {beat_data[2], beat_data[1], beat_data[0]};
        out_beat_q.sid <= head_ctx;
        out_beat_q.line_start <= head_line_start && !partial_q;
        out_beat_q.frame_end <= frame_last;
      end
    end
  end

  assign out_push = out_push_q;
  assign out_beat = out_beat_q;

endmodule
