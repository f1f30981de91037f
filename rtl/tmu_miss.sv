// Miss table, fill request port, fill buffer with credits, line capture and line install.
module tmu_miss (
  input  logic                 clk,
  input  logic                 rst_q1,
  input  logic                 rst_q2,
  input  logic                 test_mode,
  input  logic                 checks_on,
  input  logic                 stall_q,
  input  logic                 phase_q,

  // LOOKUP AT THE TCMP STEP
  input  logic                 tc_step,
  input  logic                 tc_valid,
  input  logic [3:0][33:0]     tc_line,
  input  logic [3:0]           tc_slot_miss,
  input  logic [3:0]           tc_maymiss,
  output logic [3:0][2:0]      slot_mt,
  output logic                 mt_short,

  // STALL AND SCHEDULE
  input  logic                 bank_conflict,
  input  logic                 bank_busy_next,
  input  logic                 tag_rd,
  output logic                 install_hold,
  output logic                 install_busy,  // a fill line waits or an install runs

  // VICTIM
  output logic [5:0]           victim_set,
  input  logic                 victim_ok,
  input  logic                 victim_way,
  input  logic                 prot_settled,

  // INSTALL
  output logic                 install_c1,
  output logic                 install_c2,
  output logic [5:0]           install_set,
  output logic                 install_way,
  output logic [27:0]          install_tag,
  output logic                 install_we,
  output logic [7:0]           install_row,
  output logic [3:0][63:0]     install_data,

  // CAPTURE
  input  logic                 hit_wr_busy,
  output logic                 capture_valid,
  output logic [2:0]           capture_mt,
  output logic                 capture_beat,
  output logic [3:0][63:0]     capture_word,

  // FILL PORTS
  output logic                 fill_req_valid,
  input  logic                 fill_req_ready,
  output logic [39:0]          fill_req_addr,
  input  logic                 fill_rsp_valid,
  input  logic [255:0]         fill_rsp_data,
  output logic                 fill_rsp_credit
);

  logic open;

  assign open = rst_q1 & rst_q2;

  function automatic logic [5:0] line_set(input logic [10:0] low);
    line_set = low[5:0] ^ {low[10:6], 1'b0};
  endfunction

  // MISS TABLE
  logic [7:0]        mt_valid_q;
  logic [7:0][33:0]  mt_line_q;
  logic [7:0]        mt_port_q;  // in the fill request register
  logic [7:0]        mt_sent_q;  // taken by the L1
  logic [7:0]        mt_here_q;  // complete in the fill buffer
  logic [7:0]        mt_fb_q;    // fill buffer line that holds it

  // SEARCH
  // Lines requested, in flight or still in the fill buffer are never requested again.
  logic [3:0]      found;
  logic [3:0][2:0] found_mt;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      found[s] = 1'b0;
      found_mt[s] = '0;
      for (int m = 0; m < 8; m++) begin
        if (mt_valid_q[m] && (mt_line_q[m] == tc_line[s])) begin
          found[s] = 1'b1;
          found_mt[s] = m[2:0];
        end
      end
    end
  end

  logic [3:0] may_new;

  assign may_new = tc_maymiss & ~found;

  // FREE LINES
  logic [3:0]      free_ok;
  logic [3:0][2:0] free_mt;
  logic [3:0]      free_count;

  always_comb begin
    logic [2:0] n;
    n = '0;
    free_ok = '0;
    free_mt = '0;
    free_count = '0;
    for (int m = 0; m < 8; m++) begin
      if (!mt_valid_q[m]) begin
        free_count = free_count + 4'd1;
        if (n < 3'd4) begin
          free_ok[n[1:0]] = 1'b1;
          free_mt[n[1:0]] = m[2:0];
          n = n + 3'd1;
        end
      end
    end
  end

  always_comb begin
    logic [2:0] may_count;
    may_count = '0;
    for (int s = 0; s < 4; s++) begin
      may_count = may_count + {2'b00, may_new[s]};
    end
    mt_short = {1'b0, may_count} > free_count;
  end

  // ALLOCATION AT THE STEP
  // Free lines are handed out by the slots that may miss, which the stall has already
  // checked, so the line addresses are written without waiting for the compare. Only the
  // valid bits wait for it.
  logic [3:0]      new_line;
  logic [3:0]      join_line;
  logic [3:0]      alloc_ok;
  logic [3:0][2:0] alloc_mt;

  always_comb begin
    logic [1:0] rank;
    rank = '0;
    for (int s = 0; s < 4; s++) begin
      new_line[s] = tc_step & tc_valid & tc_slot_miss[s] & ~found[s];
      join_line[s] = tc_step & tc_valid & tc_slot_miss[s] & found[s];
      alloc_mt[s] = free_mt[rank];
      alloc_ok[s] = free_ok[rank] & may_new[s];
      slot_mt[s] = found[s] ? found_mt[s] : alloc_mt[s];
      if (may_new[s]) begin
        rank = rank + 2'd1;
      end
    end
  end

  // FILL REQUEST REGISTER
  logic        req_valid_q;
  logic [33:0] req_line_q;
  logic [2:0]  req_mt_q;
  logic [2:0]  next_pick_q;
  logic        taken;
  logic        pick_ok;
  logic [2:0]  pick;
  logic        load;

  assign taken = req_valid_q & fill_req_ready;

  always_comb begin
    pick_ok = 1'b0;
    pick = '0;
    for (int i = 7; i >= 0; i--) begin
      logic [2:0] m;
      m = next_pick_q + i[2:0];
      if (mt_valid_q[m] && !mt_port_q[m] && !mt_sent_q[m]) begin
        pick_ok = 1'b1;
        pick = m;
      end
    end
  end

  assign load = open & pick_ok & (~req_valid_q | taken);

  always_ff @(posedge clk) begin
    if (!open) begin
      req_valid_q <= 1'b0;
      next_pick_q <= '0;
    end else if (load) begin
      req_valid_q <= 1'b1;
      next_pick_q <= pick + 3'd1;
    end else if (taken) begin
      req_valid_q <= 1'b0;
    end
    if (load) begin
      req_line_q <= mt_line_q[pick];
      req_mt_q <= pick;
    end
  end

  assign fill_req_valid = req_valid_q;
  assign fill_req_addr = {req_line_q, 6'b000000};

  // RESPONSE ORDER
  logic [7:0][2:0] order_q;
  logic [3:0]      order_head_q;
  logic [3:0]      order_tail_q;

  // FILL BUFFER
  // Beat slot k is line k[1], beat k[0]. Lines are freed in arrival order, so the next beat
  // always finds its slot free while the L1 holds a credit.
  logic [1:0][1:0][255:0] fb_q;           // [line][beat]
  logic [3:0]             fb_full_q;
  logic [1:0]             write_slot_q;
  logic                   oldest_line_q;
  logic [1:0][2:0]        fbl_mt_q;
  logic [1:0][33:0]       fbl_line_q;
  logic [1:0]             fbl_capture_q;  // capture owed to waiting entries
  logic [1:0]             fbl_done_q;     // installed or dropped
  logic [1:0]             fbl_here;
  logic                   beat_in;
  logic                   line_in;

  assign beat_in = open & fill_rsp_valid;
  assign line_in = beat_in & write_slot_q[0];

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic slot_clk;

    tmu_icg u_slot_icg (
      .clk       (clk),
      .en        (beat_in & (write_slot_q == k)),
      .test_mode (test_mode),
      .gclk      (slot_clk)
    );

    logic [255:0] beat_q;

    always_ff @(posedge slot_clk) begin
      beat_q <= fill_rsp_data;
    end

    assign fb_q[k >> 1][k & 1] = beat_q;
  end

  assign fbl_here = {&fb_full_q[3:2], &fb_full_q[1:0]};

  // CAPTURE
  // A complete line is written into every pending entry that waits on it, beat 0 and then
  // beat 1, the older line first. The pending words share one write bus per bank with the
  // hit words from the banks, so a capture cycle gives way to a bank write. A lookup that
  // joins a line already here asks for one more capture.
  logic capture_start;
  logic capture_pick;
  logic capture_busy_q;  // beat 1 of capture_line_q is next
  logic capture_line_q;
  logic capture_line;

  always_comb begin
    capture_pick = fbl_capture_q[oldest_line_q] ? oldest_line_q : ~oldest_line_q;
    capture_start = ~hit_wr_busy & ~capture_busy_q & (|fbl_capture_q);
    capture_valid = ~hit_wr_busy & (capture_busy_q | (|fbl_capture_q));
    capture_line = capture_busy_q ? capture_line_q : capture_pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      capture_busy_q <= 1'b0;
    end else if (!hit_wr_busy) begin
      capture_busy_q <= capture_start;
    end
    if (capture_start) begin
      capture_line_q <= capture_pick;
    end
  end

  assign capture_mt = fbl_mt_q[capture_line];
  assign capture_beat = capture_busy_q;
  assign capture_word = fb_q[capture_line][capture_busy_q];

  // RETIRE
  // The oldest line leaves when installed or dropped and captured by every waiter. Not in a
  // step with a lookup, which may join it in that cycle.
  logic retire;

  assign retire = fbl_here[oldest_line_q] & fbl_done_q[oldest_line_q]
                & ~fbl_capture_q[oldest_line_q]
                & ~(capture_busy_q & (capture_line_q == oldest_line_q) & hit_wr_busy)
                & ~(capture_start & (capture_pick == oldest_line_q))
                & ~(tc_step & tc_valid);

  // INSTALL SEQUENCER
  // C1 writes beat 0 into the four banks and clears the victim's valid bit, C2 writes beat 1
  // and the tag of both copies. A cycle the pipeline leaves free is used, otherwise the stall
  // takes it. C2 also needs the tag macros free. The candidate line is registered first, so
  // that the victim choice and the stall start from flops.
  logic        candidate_ok;
  logic        candidate_line;
  logic        pick_ok_q;
  logic        pick_line_q;
  logic [5:0]  pick_set_q;
  logic [27:0] pick_tag_q;
  logic        pick_live;
  logic        idle;
  logic        go;
  logic        drop;
  logic [2:0]  wait_q;
  logic        force_hold;
  logic        c1_q;
  logic        c2_q;
  logic        install_line_q;
  logic        way_q;
  logic [5:0]  set_q;
  logic [27:0] tag_q;
  logic        next_phase1;
  logic        tags_next;

  always_comb begin
    candidate_ok = 1'b0;
    candidate_line = oldest_line_q;
    if (fbl_here[oldest_line_q] && !fbl_done_q[oldest_line_q]) begin
      candidate_ok = 1'b1;
    end else if (fbl_here[~oldest_line_q] && !fbl_done_q[~oldest_line_q]) begin
      candidate_ok = 1'b1;
      candidate_line = ~oldest_line_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      pick_ok_q <= 1'b0;
    end else begin
      pick_ok_q <= candidate_ok;
    end
    pick_line_q <= candidate_line;
    pick_set_q <= line_set(fbl_line_q[candidate_line][10:0]);
    pick_tag_q <= fbl_line_q[candidate_line][33:6];
  end

  // The registered candidate is dropped once its line has been installed or dropped.
  assign pick_live = pick_ok_q & fbl_here[pick_line_q] & ~fbl_done_q[pick_line_q];
  assign victim_set = pick_set_q;
  assign idle = ~c1_q & ~c2_q;
  assign go = idle & pick_live & victim_ok & ~bank_conflict;
  assign drop = idle & pick_live & ~victim_ok & stall_q & prot_settled;
  assign force_hold = idle & pick_live & ~victim_ok & (wait_q == 3'd7);

  assign next_phase1 = stall_q ? phase_q : ~phase_q;
  assign tags_next = ~next_phase1 | tag_rd;

  assign install_hold = (go & bank_busy_next)
                      | (c1_q & (bank_busy_next | tags_next))
                      | force_hold;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      c1_q <= 1'b0;
      c2_q <= 1'b0;
      wait_q <= '0;
    end else begin
      c1_q <= go;
      c2_q <= c1_q;
      if (!idle || !pick_live || victim_ok) begin
        wait_q <= '0;
      end else if (wait_q != 3'd7) begin
        wait_q <= wait_q + 3'd1;
      end
    end
    if (go) begin
      install_line_q <= pick_line_q;
      way_q <= victim_way;
      set_q <= pick_set_q;
      tag_q <= pick_tag_q;
    end
  end

  assign install_busy = pick_ok_q | c1_q | c2_q | (|fb_full_q);
  assign install_c1 = c1_q;
  assign install_c2 = c2_q;
  assign install_set = set_q;
  assign install_way = way_q;
  assign install_tag = tag_q;
  assign install_we = c1_q | c2_q;
  assign install_row = {way_q, set_q, c2_q};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      install_data[b] = fb_q[install_line_q][c2_q][64 * b +: 64];
    end
  end

  // FILL BUFFER CONTROL
  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      fb_full_q <= '0;
      write_slot_q <= '0;
      oldest_line_q <= 1'b0;
      fbl_capture_q <= '0;
      fbl_done_q <= '0;
    end else begin
      if (beat_in) begin
        fb_full_q[write_slot_q] <= 1'b1;
        write_slot_q <= write_slot_q + 2'd1;
      end
      if (retire) begin
        fb_full_q[{oldest_line_q, 1'b0}] <= 1'b0;
        fb_full_q[{oldest_line_q, 1'b1}] <= 1'b0;
        fbl_done_q[oldest_line_q] <= 1'b0;
        oldest_line_q <= ~oldest_line_q;
      end
      if (capture_start) begin
        fbl_capture_q[capture_pick] <= 1'b0;
      end
      if (line_in) begin
        fbl_capture_q[write_slot_q[1]] <= 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        if (join_line[s] && mt_here_q[found_mt[s]]) begin
          fbl_capture_q[mt_fb_q[found_mt[s]]] <= 1'b1;
        end
      end
      if (c2_q) begin
        fbl_done_q[install_line_q] <= 1'b1;
      end
      if (drop) begin
        fbl_done_q[pick_line_q] <= 1'b1;
      end
    end
    if (line_in) begin
      fbl_mt_q[write_slot_q[1]] <= order_q[order_head_q[2:0]];
      fbl_line_q[write_slot_q[1]] <= mt_line_q[order_q[order_head_q[2:0]]];
    end
  end

  // MISS TABLE AND ORDER CONTROL
  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      mt_valid_q <= '0;
      mt_port_q <= '0;
      mt_sent_q <= '0;
      mt_here_q <= '0;
      order_head_q <= '0;
      order_tail_q <= '0;
    end else begin
      if (retire) begin
        mt_valid_q[fbl_mt_q[oldest_line_q]] <= 1'b0;
        mt_sent_q[fbl_mt_q[oldest_line_q]] <= 1'b0;
        mt_here_q[fbl_mt_q[oldest_line_q]] <= 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        if (new_line[s]) begin
          mt_valid_q[alloc_mt[s]] <= 1'b1;
        end
      end
      if (load) begin
        mt_port_q[pick] <= 1'b1;
      end
      if (taken) begin
        mt_port_q[req_mt_q] <= 1'b0;
        mt_sent_q[req_mt_q] <= 1'b1;
        order_tail_q <= order_tail_q + 4'd1;
      end
      if (line_in) begin
        mt_here_q[order_q[order_head_q[2:0]]] <= 1'b1;
        order_head_q <= order_head_q + 4'd1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (tc_step && tc_valid && may_new[s]) begin
        mt_line_q[alloc_mt[s]] <= tc_line[s];
      end
    end
    if (line_in) begin
      mt_fb_q[order_q[order_head_q[2:0]]] <= write_slot_q[1];
    end
    if (taken) begin
      order_q[order_tail_q[2:0]] <= req_mt_q;
    end
  end

  // CREDITS
  // A freed line returns two credits, one pulse per cycle.
  logic [2:0] credit_q;
  logic       pulse_q;
  logic       pulse;

  assign pulse = open & (credit_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      credit_q <= '0;
      pulse_q <= 1'b0;
    end else begin
      credit_q <= credit_q + (retire ? 3'd2 : 3'd0) - (pulse ? 3'd1 : 3'd0);
      pulse_q <= pulse;
    end
  end

  assign fill_rsp_credit = pulse_q;

  // CHECKS
  logic [2:0] held;

  always_comb begin
    held = {2'b00, fb_full_q[0]} + {2'b00, fb_full_q[1]} + {2'b00, fb_full_q[2]} + {2'b00, fb_full_q[3]};
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert ({1'b0, held} + {1'b0, credit_q} <= 4'd4);
      assert (!(beat_in && fb_full_q[write_slot_q]));
      assert (!(line_in && (order_head_q == order_tail_q)));
      for (int s = 0; s < 4; s++) begin
        assert (!(new_line[s] && !alloc_ok[s]));
      end
      for (int m = 0; m < 8; m++) begin
        for (int n = m + 1; n < 8; n++) begin
          assert (!(mt_valid_q[m] && mt_valid_q[n] && (mt_line_q[m] == mt_line_q[n])));
        end
      end
      assert (!(go && drop));
    end
  end

endmodule
