// Packet reassembler

module reassembler
  import gwadar_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  fifo_rst_n,
  input  logic [1:0]                            group_mode,
  input  logic [NUM_LINKS-1:0]                  link_live,
  input  logic [NUM_LINKS-1:0]                  link_receiving,
  input  logic [NUM_LINKS-1:0]                  link_receiving_tag_valid,
  input  logic [NUM_LINKS-1:0][7:0]             link_receiving_tag,
  input  logic [NUM_CONTEXTS-1:0]               ctx_enable,
  input  logic [NUM_CONTEXTS-1:0][1:0]          ctx_leader,
  input  logic [NUM_CONTEXTS-1:0][7:0]          ctx_sid,
  output logic [NUM_LINKS-1:0]                  lb_rd_en,
  output logic [NUM_LINKS-1:0][LB_ADDR_W-1:0]   lb_rd_addr,
  input  logic [NUM_LINKS-1:0][31:0]            lb_rd_data,
  input  logic [NUM_LINKS-1:0][LB_PTR_W-1:0]    lb_commit,
  output logic [NUM_LINKS-1:0][LB_PTR_W-1:0]    lb_read_ptr,
  output logic [NUM_LINKS-1:0]                  link_grouped,
  input  logic [NUM_LINKS-1:0]                  link_flush,
  input  logic [NUM_LANES-1:0]                  lane_rd_en,
  input  logic [NUM_LANES-1:0][1:0]             lane_rd_link,
  input  logic [NUM_LANES-1:0][LB_ADDR_W-1:0]   lane_rd_addr,
  output logic [NUM_LANES-1:0][31:0]            lane_rd_data,
  input  logic [NUM_LANES-1:0]                  lane_rd_done,
  output logic [NUM_LINKS-1:0]                  head_ready,
  output head_t [NUM_LINKS-1:0]                 head,
  input  logic [NUM_LINKS-1:0]                  head_take,
  input  logic [NUM_LINKS-1:0]                  head_drop,
  output logic [NUM_CONTEXTS-1:0]               loss_set,
  output logic [NUM_LINKS-1:0]                  group_loss,
  output logic                                  unmatched
);

  // Read pointers and committed pointers (kept through a core reset)
  logic [NUM_LINKS-1:0][LB_PTR_W-1:0] read_ptr_q;
  logic [NUM_LINKS-1:0][LB_PTR_W-1:0] commit_q;
  logic [NUM_LINKS-1:0]               live_q;
  logic [NUM_LINKS-1:0]               receiving_q;
  logic [NUM_LINKS-1:0]               receiving_tag_valid_q;
  logic [NUM_LINKS-1:0][7:0]          receiving_tag_q;
  logic [NUM_LINKS-1:0]               rest_idle_q;

  // Port ownership
  logic [NUM_LINKS-1:0]               owned_q;
  logic [NUM_LINKS-1:0][LB_PTR_W-1:0] taken_end_q;
  logic [NUM_LANES-1:0][1:0]          lane_link_q;
  logic [NUM_LANES-1:0][1:0]          lane_link_d1_q;
  logic [NUM_LANES-1:0][1:0]          lane_link_d2_q;
  logic [NUM_LANES-1:0][31:0]         lane_data_q;

  // Tag order per group, indexed by leader link
  logic [1:0]                         group_mode_q;
  logic [NUM_LINKS-1:0][1:0]          leader_q;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] member_q;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] peer_q;
  logic [NUM_LINKS-1:0]               grouped_q;
  logic [NUM_LINKS-1:0][7:0]          expected_q;
  logic [NUM_LINKS-1:0]               expected_set_q;
  logic [NUM_LINKS-1:0]               skip_armed_q;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] skip_mask_q;
  logic [NUM_LINKS-1:0][7:0]          nearest_q;
  logic [NUM_LINKS-1:0][7:0]          start_wait_q;
  logic [NUM_LINKS-1:0]               ready_q;
  logic [NUM_CONTEXTS-1:0]            loss_set_q;
  logic [NUM_LINKS-1:0]               group_loss_q;
  logic                               unmatched_q;

  logic [NUM_LINKS-1:0][1:0]          leader;
  logic [NUM_LINKS-1:0][1:0]          leader_next;
  logic                               mode_change;
  logic [NUM_LINKS-1:0]               fetch_rd_en;
  logic [NUM_LINKS-1:0][LB_ADDR_W-1:0] fetch_rd_addr;
  logic [NUM_LINKS-1:0]               fetch_enable;
  logic [NUM_LINKS-1:0]               head_valid;
  logic [NUM_LINKS-1:0]               head_hit;
  head_t [NUM_LINKS-1:0]              head_reg;
  logic [NUM_LINKS-1:0]               release_head;

  logic [NUM_LINKS-1:0]               present;
  logic [NUM_LINKS-1:0]               match_now;
  logic [NUM_LINKS-1:0]               match_next;
  logic [NUM_LINKS-1:0]               first_now;
  logic [NUM_LINKS-1:0]               first_next;
  logic [NUM_LINKS-1:0]               ahead;
  logic [NUM_LINKS-1:0]               take;
  logic [NUM_LINKS-1:0]               drop;
  logic [NUM_LINKS-1:0]               consume_candidate;
  logic [NUM_LINKS-1:0]               consume;
  logic [NUM_LINKS-1:0]               lane_release;
  logic [NUM_LANES-1:0][1:0]          done_link;

  logic [NUM_LINKS-1:0]               peer_ready;
  logic [NUM_LINKS-1:0]               advance;
  logic [NUM_LINKS-1:0][7:0]          first_tag;
  logic [NUM_LINKS-1:0]               any_match;
  logic [NUM_LINKS-1:0]               any_live;
  logic [NUM_LINKS-1:0]               all_hold;
  logic [NUM_LINKS-1:0]               rest_idle;
  logic [NUM_LINKS-1:0]               older_arriving;
  logic [NUM_LINKS-1:0]               record_left;
  logic [NUM_LINKS-1:0]               order_condition;
  logic [NUM_LINKS-1:0]               order_apply;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] member_mask;
  logic [NUM_LINKS-1:0][7:0]          nearest_tag;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] nearest_first;
  logic [NUM_LINKS-1:0][NUM_LINKS-1:0] earlier;
  logic [NUM_LINKS-1:0]               expected_change;
  logic [NUM_LINKS-1:0]               ready_next;

  // Find each link's group leader for the new mode. The decodes are registered together with
  // the mode, so that they always match group_mode_q.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      case (group_mode)
        2'd0: leader_next[l] = 2'(l);
        2'd1: leader_next[l] = {l[1], 1'b0};
        2'd2: leader_next[l] = 2'd0;
        default: leader_next[l] = (l < 2) ? 2'd0 : 2'(l);
      endcase
    end
  end

  assign leader = leader_q;

  assign mode_change = (group_mode != group_mode_q);

  // Committed records not yet consumed, on a link that is not being flushed
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_record
    assign record_left[l] = (commit_q[l] != read_ptr_q[l]) && !link_flush[l];
  end

  // Fetch heads per link
  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    assign fetch_enable[l] = !owned_q[l] && !link_flush[l];

    head_fetch #(
      .NUM_CONTEXTS (NUM_CONTEXTS),
      .LINK         (l)
    ) u_fetch (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (fetch_enable[l]),
      .read_ptr     (read_ptr_q[l]),
      .commit_ptr   (commit_q[l]),
      .rd_en        (fetch_rd_en[l]),
      .rd_addr      (fetch_rd_addr[l]),
      .rd_data      (lb_rd_data[l]),
      .leader       (leader[l]),
      .ctx_enable   (ctx_enable),
      .ctx_leader   (ctx_leader),
      .ctx_sid      (ctx_sid),
      .release_head (release_head[l]),
      .head_valid   (head_valid[l]),
      .head_hit     (head_hit[l]),
      .head         (head_reg[l])
    );
  end

  // Steer each read port to its owning lane or to the head fetch
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      lb_rd_en[l] = fetch_rd_en[l];
      lb_rd_addr[l] = fetch_rd_addr[l];
      if (owned_q[l]) begin
        lb_rd_en[l] = 1'b0;
        lb_rd_addr[l] = lane_rd_addr[0];
        for (int k = NUM_LANES - 1; k >= 0; k--) begin
          if (lane_rd_en[k] && (lane_rd_link[k] == 2'(l))) begin
            lb_rd_en[l] = 1'b1;
            lb_rd_addr[l] = lane_rd_addr[k];
          end
        end
      end
    end
  end

  // Release a link when its lane has read the payload
  always_comb begin
    lane_release = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      done_link[k] = lane_rd_en[k] ? lane_rd_link[k] : lane_link_q[k];
      if (lane_rd_done[k]) begin
        lane_release[done_link[k]] = 1'b1;
      end
    end
    lane_release = lane_release & owned_q;
  end

  // Compare heads with the expected tags
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      present[l] = head_valid[l] && !link_flush[l];
      match_now[l] = present[l] && expected_set_q[leader[l]]
                     && (head_reg[l].tag == expected_q[leader[l]]);
      match_next[l] = present[l] && expected_set_q[leader[l]]
                      && (head_reg[l].tag == (expected_q[leader[l]] + 8'd1));
      ahead[l] = head_reg[l].tag > expected_q[leader[l]];
      take[l] = head_take[l] && ready_q[l];
      drop[l] = head_drop[l] && ready_q[l];
    end
  end

  // Let the lowest link win among equal tags
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      first_now[l] = match_now[l];
      first_next[l] = match_next[l];
      for (int j = 0; j < l; j++) begin
        if (peer_q[l][j]) begin
          if (match_now[j]) begin
            first_now[l] = 1'b0;
          end
          if (match_next[j]) begin
            first_next[l] = 1'b0;
          end
        end
      end
    end
  end

  // Consume a matching head that has no context, one per cycle
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      peer_ready[l] = |(ready_q & peer_q[l]);
    end
    for (int l = 0; l < NUM_LINKS; l++) begin
      consume_candidate[l] = first_now[l] && !head_hit[l] && !peer_ready[l] && !mode_change;
    end
    consume = '0;
    for (int l = NUM_LINKS - 1; l >= 0; l--) begin
      if (consume_candidate[l]) begin
        consume = '0;
        consume[l] = 1'b1;
      end
    end
  end

  // Collect group members, first head and order condition
  always_comb begin
    for (int g = 0; g < NUM_LINKS; g++) begin
      advance[g] = 1'b0;
      first_tag[g] = '0;
      member_mask[g] = '0;
      any_match[g] = 1'b0;
      any_live[g] = 1'b0;
      all_hold[g] = 1'b1;
      order_condition[g] = 1'b0;
    end
    for (int g = 0; g < NUM_LINKS; g++) begin
      for (int l = NUM_LINKS - 1; l >= 0; l--) begin
        if (member_q[g][l]) begin
          member_mask[g][l] = present[l];
          if (take[l] || drop[l] || consume[l]) begin
            advance[g] = 1'b1;
          end
          if (present[l]) begin
            first_tag[g] = head_reg[l].tag;
          end
          if (match_now[l]) begin
            any_match[g] = 1'b1;
          end
          // A link that lost lock is still waited for while it holds committed records
          if (live_q[l] || record_left[l]) begin
            any_live[g] = 1'b1;
            if (!present[l]) begin
              all_hold[g] = 1'b0;
            end
          end
        end
      end
      if (expected_set_q[g]) begin
        order_condition[g] = !any_match[g] && any_live[g] && all_hold[g] && !mode_change;
      end else begin
        order_condition[g] = (member_mask[g] != '0) && (all_hold[g] || ((&start_wait_q[g]) && rest_idle_q[g]))
                             && !mode_change;
      end
    end
  end

  // Order two heads from the expected tag: tags above it first, then the smaller
  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      for (int j = 0; j < NUM_LINKS; j++) begin
        if (ahead[i] != ahead[j]) begin
          earlier[i][j] = ahead[i];
        end else if (head_reg[i].tag != head_reg[j].tag) begin
          earlier[i][j] = head_reg[i].tag < head_reg[j].tag;
        end else begin
          earlier[i][j] = (i < j);
        end
      end
    end
  end

  // Find the nearest head ahead of the expected tag
  always_comb begin
    for (int g = 0; g < NUM_LINKS; g++) begin
      nearest_tag[g] = '0;
      for (int i = 0; i < NUM_LINKS; i++) begin
        nearest_first[g][i] = member_mask[g][i];
        for (int j = 0; j < NUM_LINKS; j++) begin
          if ((j != i) && member_mask[g][j] && !earlier[i][j]) begin
            nearest_first[g][i] = 1'b0;
          end
        end
        if (nearest_first[g][i]) begin
          nearest_tag[g] = nearest_tag[g] | head_reg[i].tag;
        end
      end
    end
  end

  // Find links without a head that still fetch a record, or receive a packet older than the
  // group's first head or with its header still to come. The start after the wait waits for them.
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      older_arriving[l] = live_q[l] && receiving_q[l]
                          && (!receiving_tag_valid_q[l]
                              || ((receiving_tag_q[l] - expected_q[leader[l]]) < (nearest_q[leader[l]] - expected_q[leader[l]])));
    end
    for (int g = 0; g < NUM_LINKS; g++) begin
      rest_idle[g] = 1'b1;
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (member_q[g][l] && !present[l] && (record_left[l] || older_arriving[l])) begin
          rest_idle[g] = 1'b0;
        end
      end
    end
  end

  // Move the expected tag one cycle after the need was seen, if the group did not change
  always_comb begin
    for (int g = 0; g < NUM_LINKS; g++) begin
      order_apply[g] = skip_armed_q[g] && order_condition[g] && (member_mask[g] == skip_mask_q[g]);
      expected_change[g] = order_apply[g] || mode_change;
    end
  end

  // Offer next cycle the first head of each group that will match
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (advance[leader[l]]) begin
        ready_next[l] = first_next[l];
      end else begin
        ready_next[l] = first_now[l] && !take[l] && !drop[l];
      end
      ready_next[l] = ready_next[l] && head_hit[l] && !expected_change[leader[l]];
    end
  end

  assign release_head = take | drop | consume | link_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_q <= '0;
      taken_end_q <= '0;
      lane_link_q <= '0;
      lane_link_d1_q <= '0;
      lane_link_d2_q <= '0;
      lane_data_q <= '0;
      group_mode_q <= '0;
      for (int l = 0; l < NUM_LINKS; l++) begin
        leader_q[l] <= 2'(l);
      end
      member_q <= '0;
      peer_q <= '0;
      for (int l = 0; l < NUM_LINKS; l++) begin
        member_q[l][l] <= 1'b1;
        peer_q[l][l] <= 1'b1;
      end
      grouped_q <= '0;
      expected_q <= '0;
      expected_set_q <= '0;
      skip_armed_q <= '0;
      skip_mask_q <= '0;
      nearest_q <= '0;
      start_wait_q <= '0;
      rest_idle_q <= '0;
      ready_q <= '0;
      loss_set_q <= '0;
      group_loss_q <= '0;
      unmatched_q <= 1'b0;
    end else begin
      // Track lane ownership
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (take[l]) begin
          owned_q[l] <= 1'b1;
          taken_end_q[l] <= head_reg[l].end_ptr;
        end else if (lane_release[l]) begin
          owned_q[l] <= 1'b0;
        end
      end

      // Register lane read data after the pin flops
      for (int k = 0; k < NUM_LANES; k++) begin
        if (lane_rd_en[k]) begin
          lane_link_q[k] <= lane_rd_link[k];
        end
        lane_link_d1_q[k] <= lane_rd_link[k];
        lane_link_d2_q[k] <= lane_link_d1_q[k];
        lane_data_q[k] <= lb_rd_data[lane_link_d2_q[k]];
      end

      // Expected tags. An unset group starts once every live link holds a head, at the earliest
      // of them, because an image header head reaches the register later than a plain one. After
      // a head has waited 255 cycles it starts without the links that hold no head, once none of
      // them is fetching a record or receiving an older packet. Its reference is kept half a range
      // behind its first head so that the nearest head ahead of it is the earliest.
      group_mode_q <= group_mode;
      leader_q <= leader_next;
      for (int g = 0; g < NUM_LINKS; g++) begin
        for (int l = 0; l < NUM_LINKS; l++) begin
          member_q[g][l] <= (leader_next[l] == 2'(g));
          peer_q[g][l] <= (leader_next[l] == leader_next[g]);
        end
      end

      // Mark links that share their group, for the relock wait in link_rx
      for (int l = 0; l < NUM_LINKS; l++) begin
        grouped_q[l] <= (peer_q[l] != (NUM_LINKS'(1) << l));
      end
      for (int g = 0; g < NUM_LINKS; g++) begin
        if (mode_change) begin
          expected_set_q[g] <= 1'b0;
        end else if (order_apply[g]) begin
          expected_set_q[g] <= 1'b1;
          expected_q[g] <= nearest_q[g];
        end else if (!expected_set_q[g]) begin
          expected_q[g] <= first_tag[g] - 8'd128;
        end else if (advance[g]) begin
          expected_q[g] <= expected_q[g] + 8'd1;
        end
        skip_armed_q[g] <= order_condition[g] && !order_apply[g] && !advance[g];

        // Start a group without its idle links after a while
        if (expected_set_q[g] || mode_change || (member_mask[g] == '0)) begin
          start_wait_q[g] <= '0;
        end else if (!(&start_wait_q[g])) begin
          start_wait_q[g] <= start_wait_q[g] + 8'd1;
        end
        skip_mask_q[g] <= member_mask[g];
        nearest_q[g] <= nearest_tag[g];
        rest_idle_q[g] <= rest_idle[g];
      end
      ready_q <= ready_next;

      // Signal losses and discards
      for (int g = 0; g < NUM_LINKS; g++) begin
        group_loss_q[g] <= order_apply[g] && expected_set_q[g];
      end
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        loss_set_q[c] <= ctx_enable[c] && order_apply[ctx_leader[c]] && expected_set_q[ctx_leader[c]];
      end
      unmatched_q <= |consume;
    end
  end

  // Move read pointers; these stay on the buffer reset, and a flush waits for the owning lane
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      read_ptr_q <= '0;
      commit_q <= '0;
      live_q <= '0;
      receiving_q <= '0;
      receiving_tag_valid_q <= '0;
      receiving_tag_q <= '0;
    end else begin
      // Take the lock and the packet in reception with the commit pointer they crossed with
      commit_q <= lb_commit;
      live_q <= link_live;
      receiving_q <= link_receiving;
      receiving_tag_valid_q <= link_receiving_tag_valid;
      receiving_tag_q <= link_receiving_tag;
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (lane_release[l]) begin
          read_ptr_q[l] <= taken_end_q[l];
        end else if (drop[l] || consume[l]) begin
          read_ptr_q[l] <= head_reg[l].end_ptr;
        end else if (link_flush[l] && !owned_q[l] && !take[l]) begin
          read_ptr_q[l] <= commit_q[l];
        end
      end
    end
  end

  assign lb_read_ptr = read_ptr_q;
  assign link_grouped = grouped_q;
  assign lane_rd_data = lane_data_q;
  assign head_ready = ready_q;
  assign head = head_reg;
  assign loss_set = loss_set_q;
  assign group_loss = group_loss_q;
  assign unmatched = unmatched_q;

endmodule
