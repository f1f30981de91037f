`timescale 1ns/1ps

module gelada_tmu_tb;
  import tmu_tb_pkg::*;
  import tmu_core_pkg::*;
  import tmu_l1_pkg::*;
  import tmu_scoreboard_pkg::*;
  import tmu_pt_pkg::*;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [3:0]   req_hdr;
  logic [2:0]   req_desc [4];
  logic [7:0]   req_tag [4];
  logic [95:0]  req_u [4];
  logic [95:0]  req_v [4];
  logic [3:0]   ret_valid;
  logic [3:0]   ret_ready;
  logic [7:0]   ret_tag [4];
  logic [127:0] ret_data [4];
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [39:0]  fill_req_addr;
  logic         fill_rsp_valid;
  logic [255:0] fill_rsp_data;
  logic         fill_rsp_credit;
  logic [287:0] pt_in;
  logic [287:0] pt_out;

  gelada_tmu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req0_valid      (req_valid[0]),
    .req0_ready      (req_ready[0]),
    .req0_hdr        (req_hdr[0]),
    .req0_desc       (req_desc[0]),
    .req0_tag        (req_tag[0]),
    .req0_u          (req_u[0]),
    .req0_v          (req_v[0]),
    .ret0_valid      (ret_valid[0]),
    .ret0_ready      (ret_ready[0]),
    .ret0_tag        (ret_tag[0]),
    .ret0_data       (ret_data[0]),
    .req1_valid      (req_valid[1]),
    .req1_ready      (req_ready[1]),
    .req1_hdr        (req_hdr[1]),
    .req1_desc       (req_desc[1]),
    .req1_tag        (req_tag[1]),
    .req1_u          (req_u[1]),
    .req1_v          (req_v[1]),
    .ret1_valid      (ret_valid[1]),
    .ret1_ready      (ret_ready[1]),
    .ret1_tag        (ret_tag[1]),
    .ret1_data       (ret_data[1]),
    .req2_valid      (req_valid[2]),
    .req2_ready      (req_ready[2]),
    .req2_hdr        (req_hdr[2]),
    .req2_desc       (req_desc[2]),
    .req2_tag        (req_tag[2]),
    .req2_u          (req_u[2]),
    .req2_v          (req_v[2]),
    .ret2_valid      (ret_valid[2]),
    .ret2_ready      (ret_ready[2]),
    .ret2_tag        (ret_tag[2]),
    .ret2_data       (ret_data[2]),
    .req3_valid      (req_valid[3]),
    .req3_ready      (req_ready[3]),
    .req3_hdr        (req_hdr[3]),
    .req3_desc       (req_desc[3]),
    .req3_tag        (req_tag[3]),
    .req3_u          (req_u[3]),
    .req3_v          (req_v[3]),
    .ret3_valid      (ret_valid[3]),
    .ret3_ready      (ret_ready[3]),
    .ret3_tag        (ret_tag[3]),
    .ret3_data       (ret_data[3]),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_data   (fill_rsp_data),
    .fill_rsp_credit (fill_rsp_credit),
    .pt_in           (pt_in),
    .pt_out          (pt_out)
  );

  // LIMITS OF THE SPECIFICATION
  localparam int  HitLatencyLimit = 14;
  localparam int  WaitingHitLatencyLimit = 16;    // hit behind quads that hold the miss table
  localparam real AcceptIntervalLimit = 1.0;
  localparam real LookupIntervalLimit = 2.0;

  // RUN SETTINGS
  string     test_name;
  bit [63:0] seed;
  real       period_ns;
  longint    cycle_limit;

  core_model  core[4];
  l1_model    l1;
  scoreboard  board;
  pt_checker  pt;
  rng_t       rng;

  // RESET TRACKING
  bit     reset_request;
  bit     in_reset;
  bit     reset_seen;
  bit     trusted;          // the first reset has acted
  bit     closed;
  longint reset_first;      // k: first cycle with rst_n low
  longint reset_last;       // m: first cycle with rst_n high again
  longint cycle;
  longint progress_cycle;
  bit     ret_ready_prev [4];

  // SCAN SHIFT TRACKING
  // Scan shift is a mode of its own and the state is undefined after it, so
  // nothing is judged from the first cycle with test_mode high until a reset
  // that starts after the shift has completed.
  bit     shift_request;
  bit     shift_blind;      // from the first shift cycle until that reset has completed
  bit     shift_reset;      // a reset has started since the shift ended
  longint shift_cycles;

  // CLOCK
  initial begin
    clk = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // CYCLE PROCESS
  // Inputs change and outputs are judged at the falling edge, so that the
  // bench never races the rising edge of a zero-delay netlist.
  always @(negedge clk) begin
    bit       taken [4];
    bit       counted;
    packet_t  pkt [4];
    bit [7:0] tag [4];

    // A four-state clock steps from X to 0 at time 0, which is no cycle.
    if ($realtime > 0.0) begin
      cycle++;
      now_cycle = cycle;

      // scan shift of this cycle
      scan_en = shift_request;
      test_mode = shift_request;
      if (shift_request) begin
        shift_blind = 1;
        shift_reset = 0;
        trusted = 0;
        shift_cycles++;
      end

      // reset of this cycle
      rst_n = !reset_request;
      if (!rst_n) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_seen = 1;
          reset_first = cycle;
          if (shift_blind && !shift_request) begin
            shift_reset = 1;
          end
        end
      end else if (in_reset) begin
        in_reset = 0;
        reset_last = cycle;
      end
      closed = reset_seen && cycle >= reset_first + 3 && (in_reset || cycle <= reset_last + 1);
      if (reset_seen && !in_reset && cycle >= reset_last + 2 && (!shift_blind || shift_reset)) begin
        trusted = 1;
        shift_blind = 0;
      end

      // stimulus
      generate_traffic();
      for (int p = 0; p < 4; p++) begin
        core[p].drive(cycle);
        req_valid[p] = core[p].req_valid;
        req_hdr[p] = core[p].req_hdr;
        req_desc[p] = core[p].req_desc;
        req_tag[p] = core[p].req_tag;
        req_u[p] = core[p].req_u;
        req_v[p] = core[p].req_v;
        ret_ready[p] = core[p].ready_now;
      end
      l1.drive(cycle, rst_n, trusted && !closed);
      fill_req_ready = l1.req_ready;
      fill_rsp_valid = l1.rsp_valid;
      fill_rsp_data = l1.rsp_data;
      pt_in = pt.drive();
      scan_in = 8'(rng.below(256));

      // ports closed by the reset
      if ((trusted || closed) && !shift_blind && $isunknown({req_ready, ret_valid, fill_req_valid, fill_rsp_credit})) begin
        fail($sformatf("unknown control output: req_ready %b ret_valid %b fill_req_valid %b fill_rsp_credit %b",
                       req_ready, ret_valid, fill_req_valid, fill_rsp_credit));
      end
      if (closed && !shift_blind) begin
        if (req_ready != 0 || ret_valid != 0 || fill_req_valid || fill_rsp_credit) begin
          fail($sformatf("outputs not closed in reset (cycle %0d after rst_n fell): req_ready %b ret_valid %b fill_req_valid %b fill_rsp_credit %b",
                         cycle - reset_first, req_ready, ret_valid, fill_req_valid, fill_rsp_credit));
        end
      end

      // packets, in port order
      counted = trusted && !closed && !(reset_seen && cycle >= reset_first && cycle <= reset_first + 2);
      for (int p = 0; p < 4; p++) begin
        taken[p] = req_valid[p] && req_ready[p] && counted;
        pkt[p] = core[p].offer;
        tag[p] = core[p].offer_tag;
      end
      board.accept_cycle(cycle, taken, pkt, tag);
      for (int p = 0; p < 4; p++) begin
        if (taken[p]) begin
          note_accept(p, pkt[p], tag[p]);
        end
      end

      // results
      if (trusted && !closed) begin
        for (int p = 0; p < 4; p++) begin
          if (ret_valid[p]) begin
            if (!ret_ready_prev[p]) begin
              fail($sformatf("ret%0d_valid high after a cycle with ret%0d_ready low (tag %0d)", p, p, ret_tag[p]));
            end
            board.deliver(p, ret_tag[p], ret_data[p], cycle);
            progress_cycle = cycle;
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        core[p].observe(req_valid[p] && req_ready[p], taken[p], ret_valid[p], ret_tag[p],
                        !trusted || closed || (reset_seen && cycle == reset_first + 2), trusted && !closed);
        ret_ready_prev[p] = ret_ready[p];
      end

      // fill link and pass-through
      l1.observe(cycle, rst_n, trusted && !closed, fill_req_valid, fill_req_addr, fill_rsp_credit);
      pt.observe(pt_out, !shift_blind);

      // everything accepted before the reset acted is gone
      if (reset_seen && cycle == reset_first + 2) begin
        board.reset_state();
        for (int p = 0; p < 4; p++) begin
          core[p].forget_results();
        end
        forget_recent();
      end

      // watchdogs
      if (board.outstanding() == 0) begin
        progress_cycle = cycle;
      end
      if (cycle - progress_cycle > 4000) begin
        fail($sformatf("no result for 4000 cycles with %0d quads outstanding:%s", board.outstanding(),
                       board.describe_live()));
        finish_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, cycle_limit));
        finish_run();
      end
      if (error_count > 40) begin
        finish_run();
      end
    end
  end

  // VECTOR FILE
  logic [127:0] vectors [0:1023];

  // TRAFFIC GENERATION
  bit        gen_on [4];
  int        gen_offer_percent;
  int        gen_write_percent;
  int        gen_repeat_percent;
  int        gen_pair_percent;
  int        gen_conflict_percent;
  int        gen_split_percent;
  int        gen_far_percent;
  int        gen_extreme_percent;
  int        gen_window;            // texels around the hot spot, 0 for the whole texture
  int        gen_desc_count;        // descriptors 0 .. count-1 are used
  bit [33:0] gen_base_pool [4];
  bit        gen_pool_wide;         // writes may choose any size
  desc_t     shadow [8];            // last descriptor pushed by the bench
  packet_t   recent [$];            // recent quads, for repeats

  // workload state
  bit        workload_on;
  longint    workload_new;
  longint    workload_repeat;
  packet_t   workload_recent [$];
  longint    workload_recent_cycle [$];
  int        workload_recent_port [$];
  int        workload_recent_mask [$];

  function automatic void send(int port, packet_t p);
    if (p.hdr) begin
      shadow[p.desc] = desc_t'(p.u[43:0]);
    end
    core[port].push(p);
  endfunction

  function automatic void forget_recent();
    for (int d = 0; d < 8; d++) begin
      shadow[d] = '0;
    end
    recent.delete();
    workload_recent.delete();
    workload_recent_cycle.delete();
    workload_recent_port.delete();
    workload_recent_mask.delete();
  endfunction

  function automatic void note_accept(int port, packet_t p, bit [7:0] tag);
    if (p.vector >= 0) begin
      board.expect_file(port, tag, vectors[4 * p.vector + 3]);
    end
    if (workload_on && !p.hdr) begin
      workload_recent.push_back(p);
      workload_recent_cycle.push_back(cycle);
      workload_recent_port.push_back(port);
      workload_recent_mask.push_back(1 << port);
      while (workload_recent.size() > 12) begin
        void'(workload_recent.pop_front());
        void'(workload_recent_cycle.pop_front());
        void'(workload_recent_port.pop_front());
        void'(workload_recent_mask.pop_front());
      end
    end
  endfunction

  function automatic int tex_width(int index);
    return 1 << size_log2(shadow[index].log2_width);
  endfunction

  function automatic int tex_height(int index);
    return 1 << size_log2(shadow[index].log2_height);
  endfunction

  function automatic int pick_in(int size, int window, int hot);
    if (window == 0 || window >= size) begin
      return rng.range(-2, size + 1);
    end
    return hot + rng.range(0, window - 1);
  endfunction

  // A footprint edge at a multiple of step texels, give or take one 1/256.
  function automatic bit [23:0] near_boundary(int step, int count);
    int raw;
    raw = rng.range(-count, count) * step + 128;
    raw = raw + rng.range(-1, 1);
    return 24'(raw);
  endfunction

  function automatic bit [23:0] extreme_coord();
    case (rng.below(12))
      0: return 24'h800000;
      1: return 24'h7fffff;
      2: return 24'h000000;
      3: return 24'h000080;
      4: return 24'hffff80;
      5: return 24'h00007f;
      6: return near_boundary(256, 2);
      7: return near_boundary(1024, 64);
      8: return 24'h800000 + 24'(rng.below(512));
      9: return 24'h7fffff - 24'(rng.below(512));
      default: return 24'(rng.word());
    endcase
  endfunction

  function automatic desc_t random_desc();
    int lw;
    int lh;
    bit [33:0] base;
    bit clamp_u;
    bit clamp_v;
    if (gen_pool_wide) begin
      lw = rng.chance(20) ? rng.range(0, 15) : rng.range(0, 12);
      lh = rng.chance(20) ? rng.range(0, 15) : rng.range(0, 12);
    end else begin
      lw = rng.range(4, 8);
      lh = rng.range(4, 8);
    end
    base = gen_base_pool[rng.below(4)];
    if (rng.chance(30)) begin
      base = base + 34'(rng.below(4096));
    end
    clamp_u = rng.chance(40);
    clamp_v = rng.chance(40);
    return make_desc(base, lw, lh, clamp_u, clamp_v);
  endfunction

  function automatic packet_t random_quad(int index);
    int w;
    int h;
    int hot_x;
    int hot_y;
    int ax;
    int ay;
    int shape;
    int roll;
    bit [23:0] u [4];
    bit [23:0] v [4];
    w = tex_width(index);
    h = tex_height(index);
    hot_x = (index * 40) % (w > 64 ? w - 32 : 1);
    hot_y = (index * 24) % (h > 64 ? h - 32 : 1);
    ax = pick_in(w, gen_window, hot_x);
    ay = pick_in(h, gen_window, hot_y);
    roll = int'(rng.below(100));
    if (roll < gen_conflict_percent) begin
      shape = 1;
    end else if (roll < gen_conflict_percent + gen_split_percent) begin
      shape = 2;
    end else if (roll < gen_conflict_percent + gen_split_percent + gen_far_percent) begin
      shape = 3;
    end else if (roll < gen_conflict_percent + gen_split_percent + gen_far_percent + gen_extreme_percent) begin
      shape = 4;
    end else begin
      shape = 0;
    end
    for (int p = 0; p < 4; p++) begin
      int x;
      int y;
      case (shape)
        1: begin    // two rows of one bank in each pass
          x = ax;
          y = (ay & ~3) + 2 * (p % 2);
        end
        2: begin    // four tile columns
          x = ax + 8 * p + rng.range(0, 1);
          y = ay + rng.range(0, 1);
        end
        3: begin    // two far columns and two far rows
          x = ax + (p % 2) * 4 * rng.range(2, 70);
          y = ay + (p / 2) * 4 * rng.range(2, 9);
        end
        default: begin
          x = ax + (p % 2) * rng.range(0, 1);
          y = ay + (p / 2) * rng.range(0, 1);
        end
      endcase
      u[p] = coord(x, rng.range(0, 255));
      v[p] = coord(y, rng.range(0, 255));
      if (shape == 4) begin
        if (rng.chance(70)) begin
          u[p] = extreme_coord();
        end
        if (rng.chance(70)) begin
          v[p] = extreme_coord();
        end
      end
    end
    return quad_packet(index, pack4(u[0], u[1], u[2], u[3]), pack4(v[0], v[1], v[2], v[3]));
  endfunction

  function automatic void generate_traffic();
    if (workload_on) begin
      workload_traffic();
      return;
    end
    for (int p = 0; p < 4; p++) begin
      packet_t pkt;
      bit repeat_draw;
      if (!gen_on[p] || !core[p].idle()) begin
        continue;
      end
      if (!rng.chance(gen_offer_percent)) begin
        continue;
      end
      if (rng.chance(gen_write_percent)) begin
        int index;
        index = int'(rng.below(gen_desc_count));
        send(p, write_packet(index, random_desc()));
        continue;
      end
      repeat_draw = rng.chance(gen_repeat_percent);
      if (recent.size() > 0 && repeat_draw) begin
        pkt = recent[rng.below(recent.size())];
      end else begin
        pkt = random_quad(int'(rng.below(gen_desc_count)));
        recent.push_back(pkt);
        if (recent.size() > 16) begin
          void'(recent.pop_front());
        end
      end
      send(p, pkt);
      for (int q = p + 1; q < 4; q++) begin
        if (gen_on[q] && core[q].idle()) begin
          if (rng.chance(gen_pair_percent)) begin
            send(q, pkt);
          end
        end
      end
    end
  endfunction

  // Every port offers in every cycle. Half of the quads repeat a quad that
  // another port had taken in the last few cycles, so that it can still
  // attach, or are offered on two idle ports at once.
  function automatic packet_t workload_fresh();
    int x0;
    int y0;
    bit [23:0] u [4];
    bit [23:0] v [4];
    x0 = rng.range(0, 14);
    y0 = rng.range(0, 14);
    for (int p = 0; p < 4; p++) begin
      u[p] = coord(x0, rng.range(0, 255));
      v[p] = coord(y0, rng.range(0, 255));
    end
    return quad_packet(0, pack4(u[0], u[1], u[2], u[3]), pack4(v[0], v[1], v[2], v[3]));
  endfunction

  function automatic void workload_traffic();
    int order [4];
    bit waiting [4];
    for (int p = 0; p < 4; p++) begin
      order[p] = p;
      waiting[p] = core[p].idle();
    end
    for (int p = 3; p > 0; p--) begin
      int j;
      int t;
      j = int'(rng.below(p + 1));
      t = order[p];
      order[p] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < 4; i++) begin
      int p;
      bit done;
      p = order[i];
      if (!waiting[p]) begin
        continue;
      end
      waiting[p] = 0;
      done = 0;
      if (workload_repeat < workload_new) begin
        for (int r = workload_recent.size() - 1; r >= 0; r--) begin
          if (cycle - workload_recent_cycle[r] <= 3 && workload_recent_port[r] != p &&
              (workload_recent_mask[r] & (1 << p)) == 0) begin
            workload_recent_mask[r] |= 1 << p;
            send(p, workload_recent[r]);
            workload_repeat++;
            done = 1;
            break;
          end
        end
      end
      if (!done) begin
        packet_t fresh;
        fresh = workload_fresh();
        send(p, fresh);
        workload_new++;
        if (workload_repeat < workload_new) begin
          for (int j = i + 1; j < 4; j++) begin
            if (waiting[order[j]]) begin
              waiting[order[j]] = 0;
              send(order[j], fresh);
              workload_repeat++;
              break;
            end
          end
        end
      end
    end
  endfunction

  // STEPS
  task automatic cycles(int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  function automatic bit all_idle();
    for (int p = 0; p < 4; p++) begin
      if (!core[p].idle()) begin
        return 0;
      end
    end
    return board.outstanding() == 0 && l1.idle();
  endfunction

  task automatic wait_idle(int settle = 24, int limit = 30000);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < settle) begin
      @(posedge clk);
      quiet = all_idle() ? quiet + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles:%s", limit, board.describe_live()));
        finish_run();
      end
    end
  endtask

  task automatic wait_trusted();
    while (!trusted || in_reset || closed) begin
      @(posedge clk);
    end
  endtask

  task automatic apply_reset(int length);
    @(posedge clk);
    reset_request = 1;
    repeat (length) begin
      @(posedge clk);
    end
    reset_request = 0;
    repeat (3) begin
      @(posedge clk);
    end
    wait_trusted();
  endtask

  task automatic set_ready(ready_mode_t mode, int percent = 50);
    for (int p = 0; p < 4; p++) begin
      core[p].ready_mode = mode;
      core[p].ready_percent = percent;
    end
  endtask

  task automatic traffic(bit on);
    for (int p = 0; p < 4; p++) begin
      gen_on[p] = on;
    end
  endtask

  task automatic l1_timing(int latency_min, int latency_max, int gap_min, int gap_max,
                           int line_gap_max, int ready_percent);
    l1.latency_min = latency_min;
    l1.latency_max = latency_max;
    l1.gap_min = gap_min;
    l1.gap_max = gap_max;
    l1.line_gap_min = 0;
    l1.line_gap_max = line_gap_max;
    l1.req_ready_percent = ready_percent;
  endtask

  task automatic expect_requests(bit [33:0] line, int count, string what);
    int seen;
    seen = l1.requests_of(line);
    if (seen != count) begin
      fail($sformatf("%s: line %h requested %0d times, expected %0d", what, line, seen, count));
    end
  endtask

  // A quad whose lines are all resident, offered on an idle port while other
  // quads wait on fills, must be answered within the given limit.
  task automatic expect_hit(int port, packet_t q, int limit, string what);
    longint results_before;
    results_before = board.results;
    send(port, q);
    for (int t = 0; t < 4 * limit && board.results == results_before; t++) begin
      @(posedge clk);
    end
    if (board.results == results_before) begin
      fail($sformatf("%s: hit on port %0d not answered within %0d cycles", what, port, 4 * limit));
    end else if (board.last_latency > limit) begin
      fail($sformatf("%s: hit on port %0d took %0d cycles, limit %0d", what, port, board.last_latency, limit));
    end
  endtask

  // TEXTURE HELPERS
  int region_next;

  // Each directed case gets a texture of its own, 2^21 lines apart and above
  // the random base pool, so nothing it touches is resident at its start.
  function automatic bit [33:0] fresh_base();
    region_next++;
    return 34'(region_next) << 21;
  endfunction

  function automatic packet_t quad_at(int index, int x, int y, int salt);
    bit [23:0] u [4];
    bit [23:0] v [4];
    for (int p = 0; p < 4; p++) begin
      u[p] = coord(x, (salt * 37 + p * 11) & 255);
      v[p] = coord(y, (salt * 53 + p * 29) & 255);
    end
    return quad_packet(index, pack4(u[0], u[1], u[2], u[3]), pack4(v[0], v[1], v[2], v[3]));
  endfunction

  // Argument order is not an evaluation order, so x and y are drawn in
  // separate statements to keep runs equal across simulators.
  function automatic packet_t quad_random(int index, int low, int high, int salt);
    int x;
    int y;
    x = rng.range(low, high);
    y = rng.range(low, high);
    return quad_at(index, x, y, salt);
  endfunction

  function automatic packet_t quad_pixels(int index, int xs [4], int ys [4], int salt);
    bit [23:0] u [4];
    bit [23:0] v [4];
    for (int p = 0; p < 4; p++) begin
      u[p] = coord(xs[p], (salt * 37 + p * 11) & 255);
      v[p] = coord(ys[p], (salt * 53 + p * 29) & 255);
    end
    return quad_packet(index, pack4(u[0], u[1], u[2], u[3]), pack4(v[0], v[1], v[2], v[3]));
  endfunction

  function automatic packet_t delayed(packet_t p, int delay);
    p.delay = delay;
    return p;
  endfunction

  function automatic bit [33:0] line_of(int index, int x, int y);
    return texel_line(shadow[index], x, y);
  endfunction

  // COMMON SETUP
  // The block is held in reset from time 0.
  task automatic start_run();
    set_ready(READY_ALWAYS);
    l1_timing(4, 12, 0, 0, 0, 100);
    cycles(int'(rng.range(4, 7)));
    reset_request = 0;
    wait_trusted();
    wait_idle(8);
  endtask

  // One quad in the middle of every tile of the region
  task automatic warm_region(int index, int tiles_x, int tiles_y);
    int n;
    n = 0;
    for (int ty = 0; ty < tiles_y; ty++) begin
      for (int tx = 0; tx < tiles_x; tx++) begin
        send(n % 4, quad_at(index, 4 * tx + 1, 4 * ty + 1, n));
        n++;
      end
    end
    wait_idle();
  endtask

  // LATENCY
  task automatic test_latency();
    int worst;
    int measured;
    string where;
    start_run();
    send(0, write_packet(0, make_desc(fresh_base(), 6, 6, 0, 0)));
    wait_idle();
    worst = -1;
    measured = 0;
    for (int corner = 0; corner < 2; corner++) begin
      for (int p = 0; p < 4; p++) begin
        for (int shift = 0; shift < 2; shift++) begin
          int x;
          int y;
          x = corner ? 8 * p + 3 : 8 * p + 1;
          y = corner ? 7 : 5;
          where = corner ? "tile corner" : "mid-tile";
          send(p, quad_at(0, x, y, 1 + 2 * shift));
          wait_idle(30);
          send(p, delayed(quad_at(0, x, y, 2 + 2 * shift), shift));
          wait_idle(30);
          if (board.last_latency < 0) begin
            fail("no latency measured");
          end else begin
            $display("BENCH latency port %0d %s, offered %0d cycles after idle: %0d cycles", p, where, shift,
                     board.last_latency);
            if (board.last_latency > HitLatencyLimit) begin
              fail($sformatf("uncontended hit on port %0d (%s) took %0d cycles, limit %0d", p, where,
                             board.last_latency, HitLatencyLimit));
            end
            measured++;
            if (board.last_latency > worst) begin
              worst = board.last_latency;
            end
          end
        end
      end
    end
    if (measured != 16) begin
      fail("hit latency was not measured in all sixteen cases");
    end else begin
      $display("FIGURE hit_latency_cycles %0d", worst);
    end
  endtask

  // WORKLOAD
  function automatic real acceptance_slope(longint from_cycle, longint to_cycle, bit new_only,
                                           output longint count);
    real n;
    real sum_k;
    real sum_c;
    real sum_kk;
    real sum_kc;
    n = 0;
    sum_k = 0;
    sum_c = 0;
    sum_kk = 0;
    sum_kc = 0;
    foreach (board.accept_log_cycle[i]) begin
      real c;
      if (board.accept_log_cycle[i] < from_cycle || board.accept_log_cycle[i] > to_cycle ||
          (new_only && !board.accept_log_new[i])) begin
        continue;
      end
      c = real'(board.accept_log_cycle[i] - from_cycle);
      sum_k += n;
      sum_c += c;
      sum_kk += n * n;
      sum_kc += n * c;
      n += 1;
    end
    count = longint'(n);
    if (n < 2) begin
      return 0.0;
    end
    return (n * sum_kc - sum_k * sum_c) / (n * sum_kk - sum_k * sum_k);
  endfunction

  task automatic test_workload();
    longint start;
    longint window_start;
    longint window_end;
    longint quads;
    longint lookups;
    real quads_slope;
    real lookups_slope;
    realtime start_ns;
    realtime end_ns;
    start_run();
    send(0, write_packet(0, make_desc(fresh_base(), 6, 6, 0, 0)));
    wait_idle();
    warm_region(0, 4, 4);

    // every port offers in every cycle
    set_ready(READY_ALWAYS);
    board.logging = 1;
    workload_on = 1;
    start = cycle;
    window_start = start + 400;
    window_end = start + 4400;
    while (cycle < window_start) begin
      @(posedge clk);
    end
    start_ns = $realtime;
    while (cycle < window_end) begin
      @(posedge clk);
    end
    end_ns = $realtime;
    workload_on = 0;
    board.logging = 0;
    wait_idle();

    // Quads and new quads arrive in bunches (two new quads in one cycle,
    // then none for four), so the intervals are the least-squares slopes of
    // acceptance cycle over running count rather than end-to-end ratios.
    quads_slope = acceptance_slope(window_start, window_end, 0, quads);
    lookups_slope = acceptance_slope(window_start, window_end, 1, lookups);
    $display("BENCH workload: %0d new and %0d repeated quads offered, %0d quads and %0d new quads accepted in the window",
             workload_new, workload_repeat, quads, lookups);
    if (quads < 1000 || lookups < 500) begin
      fail("workload window too short to give its figures");
    end else begin
      $display("FIGURE accept_interval_cycles %0.3f", quads_slope);
      $display("FIGURE lookup_interval_cycles %0.3f", lookups_slope);
      $display("FIGURE workload_window_start_ns %0.1f", start_ns);
      $display("FIGURE workload_window_end_ns %0.1f", end_ns);
    end
    check_intervals("workload window", quads_slope, lookups_slope);

    // The arbiter can settle into different states under full load, so the
    // load is restarted from idle a few times, each with a window of its own.
    for (int i = 0; i < 6; i++) begin
      cycles(1 + i);
      board.logging = 1;
      workload_on = 1;
      window_start = cycle + 200;
      window_end = cycle + 1200;
      while (cycle < window_end) begin
        @(posedge clk);
      end
      workload_on = 0;
      board.logging = 0;
      wait_idle();
      quads_slope = acceptance_slope(window_start, window_end, 0, quads);
      lookups_slope = acceptance_slope(window_start, window_end, 1, lookups);
      $display("BENCH workload restart %0d: %0.3f cycles per quad, %0.3f per new quad", i, quads_slope,
               lookups_slope);
      if (quads < 500 || lookups < 250) begin
        fail("workload restart window too short");
      end
      check_intervals($sformatf("workload restart %0d", i), quads_slope, lookups_slope);
    end
  endtask

  // The slopes are exact for a steady load, so 1% is left only for the
  // quads that straddle the ends of a window.
  function automatic void check_intervals(string what, real quads_slope, real lookups_slope);
    if (quads_slope > 1.01 * AcceptIntervalLimit) begin
      fail($sformatf("%s: %0.3f cycles per accepted quad, limit %0.1f", what, quads_slope,
                     AcceptIntervalLimit));
    end
    if (lookups_slope > 1.01 * LookupIntervalLimit) begin
      fail($sformatf("%s: %0.3f cycles per new quad, limit %0.1f", what, lookups_slope, LookupIntervalLimit));
    end
  endfunction

  // VECTORS
  task automatic test_vectors();
    int handle;
    handle = $fopen("tests/cases/filter_vectors.hex", "r");
    if (handle == 0) begin
      fail("tests/cases/filter_vectors.hex cannot be read");
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 1024; i++) begin
      vectors[i] = '1;
    end
    $readmemh("tests/cases/filter_vectors.hex", vectors);
    for (int i = 0; i < 256; i++) begin
      if (vectors[4 * i] == '1 || vectors[4 * i + 3] == '1 || vectors[4 * i][127:44] != 0) begin
        fail($sformatf("vector file entry %0d missing or malformed", i));
        return;
      end
    end
    start_run();
    l1_timing(0, 20, 0, 3, 2, 80);
    set_ready(READY_RANDOM, 70);
    for (int i = 0; i < 256; i++) begin
      packet_t q;
      int p;
      int index;
      p = i % 4;
      index = (i / 4) % 2 * 4 + p;
      send(p, write_packet(index, desc_t'(vectors[4 * i][43:0])));
      q = quad_packet(index, vectors[4 * i + 1][95:0], vectors[4 * i + 2][95:0]);
      q.vector = i;
      q.delay = int'(rng.below(3));
      send(p, q);
    end
    wait_idle();
  endtask

  // CACHE RESIDENCY
  // The bench keeps its own copy of the tags for directed cases that send one
  // quad at a time, starting from an empty cache. With nothing else in
  // flight every captured line is installed, into an invalid way if the set
  // has one and otherwise over the least recently used way.
  bit        cache_valid [64][2];
  bit [33:0] cache_line [64][2];
  bit        cache_recent [64];    // most recently used way
  int        residency_steps;
  int        residency_skipped;

  function automatic void cache_clear();
    for (int s = 0; s < 64; s++) begin
      cache_valid[s][0] = 0;
      cache_valid[s][1] = 0;
      cache_recent[s] = 0;
    end
  endfunction

  function automatic int cache_way(bit [33:0] line);
    bit [5:0] s;
    s = set_of(line);
    for (int w = 0; w < 2; w++) begin
      if (cache_valid[s][w] && cache_line[s][w] == line) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic void cache_use(bit [33:0] line);
    bit [5:0] s;
    int w;
    s = set_of(line);
    w = cache_way(line);
    if (w < 0) begin
      if (!cache_valid[s][0]) begin
        w = 0;
      end else if (!cache_valid[s][1]) begin
        w = 1;
      end else begin
        w = cache_recent[s] ? 0 : 1;
      end
      cache_valid[s][w] = 1;
      cache_line[s][w] = line;
    end
    cache_recent[s] = w[0];
  endfunction

  // Lines of every texel of the footprint, each once
  function automatic void quad_lines(desc_t d, packet_t q, ref bit [33:0] lines [$]);
    lines.delete();
    for (int p = 0; p < 4; p++) begin
      int x0;
      int y0;
      x0 = texel_of(q.u[24*p +: 24]);
      y0 = texel_of(q.v[24*p +: 24]);
      for (int t = 0; t < 4; t++) begin
        bit [33:0] line;
        bit known;
        line = texel_line(d, map_coord(x0 + t % 2, d.log2_width, d.clamp_u),
                          map_coord(y0 + t / 2, d.log2_height, d.clamp_v));
        known = 0;
        foreach (lines[i]) begin
          if (lines[i] == line) begin
            known = 1;
          end
        end
        if (!known) begin
          lines.push_back(line);
        end
      end
    end
  endfunction

  // One quad on an idle block. Exactly the lines that the bench copy lacks
  // are requested, each once. A quad with two lines in one set is skipped,
  // because the order of their updates is not fixed.
  task automatic residency_step(int port, packet_t q, string what);
    bit [33:0] lines [$];
    bit [33:0] missing [$];
    quad_lines(shadow[q.desc], q, lines);
    foreach (lines[i]) begin
      for (int j = i + 1; j < lines.size(); j++) begin
        if (set_of(lines[i]) == set_of(lines[j])) begin
          residency_skipped++;
          return;
        end
      end
    end
    foreach (lines[i]) begin
      if (cache_way(lines[i]) < 0) begin
        missing.push_back(lines[i]);
      end
    end
    l1.taken_lines.delete();
    l1.logging = 1;
    send(port, q);
    wait_idle(4);
    l1.logging = 0;
    foreach (lines[i]) begin
      int seen;
      int expected;
      seen = 0;
      foreach (l1.taken_lines[j]) begin
        if (l1.taken_lines[j] == lines[i]) begin
          seen++;
        end
      end
      expected = cache_way(lines[i]) < 0 ? 1 : 0;
      if (seen != expected) begin
        fail($sformatf("%s: line %h of set %0d requested %0d times, expected %0d", what, lines[i],
                       set_of(lines[i]), seen, expected));
      end
    end
    if (l1.taken_lines.size() != missing.size()) begin
      fail($sformatf("%s: %0d lines requested for a quad that misses %0d", what, l1.taken_lines.size(),
                     missing.size()));
    end
    if (missing.size() == 0 && board.last_latency > HitLatencyLimit) begin
      fail($sformatf("%s: uncontended hit took %0d cycles, limit %0d", what, board.last_latency,
                     HitLatencyLimit));
    end
    foreach (lines[i]) begin
      cache_use(lines[i]);
    end
    residency_steps++;
  endtask

  // Four textures of 8 x 8 tiles whose lines differ only in line address
  // bits 28 to 30. Tile (tx, ty) of each is in set 8 ty + tx, so the four
  // compete for the two ways of every set.
  task automatic residency_textures(bit [33:0] base);
    for (int d = 0; d < 4; d++) begin
      bit [33:0] high;
      high = d == 0 ? 34'd0 : 34'(1) << (27 + d);
      send(0, write_packet(4 + d, make_desc(base ^ high, 5, 5, 0, 0)));
    end
    wait_idle(4);
  endtask

  // Sixteen quads at tile corners read all 64 lines of a texture, each once.
  // The offset moves every line into another slot of its lookup, so that
  // both tag copies are read.
  task automatic residency_sweep(int texture, int offset, string what);
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 4; a++) begin
        int x;
        int y;
        x = 8 * a + 3 + 4 * (offset % 2);
        y = 8 * b + 3 + 4 * (offset / 2);
        residency_step((a + b) % 4, quad_at(4 + texture, x, y, a + 4 * b + 16 * offset), what);
      end
    end
  endtask

  task automatic residency_random(int steps, int salt);
    for (int i = 0; i < steps; i++) begin
      int texture;
      int x;
      int y;
      texture = int'(rng.below(4));
      x = 4 * int'(rng.below(8)) + (rng.chance(50) ? 3 : 1);
      y = 4 * int'(rng.below(8)) + (rng.chance(50) ? 3 : 1);
      residency_step(int'(rng.below(4)), quad_at(4 + texture, x, y, salt + i), "residency");
    end
  endtask

  // Starts right after a reset, with the cache empty.
  task automatic test_residency();
    bit [33:0] base;
    base = (fresh_base() & ~(34'h7 << 28)) | (34'(1) << 33);
    residency_steps = 0;
    residency_skipped = 0;
    cache_clear();
    residency_textures(base);

    // both ways of every set filled, then read through every slot
    residency_sweep(0, 0, "first line of every set");
    residency_sweep(1, 0, "second line of every set");
    residency_sweep(0, 1, "resident line, next column");
    residency_sweep(1, 2, "resident line, next row");
    residency_sweep(0, 3, "resident line, next column and row");
    residency_sweep(1, 3, "resident line, next column and row");

    // The reset empties the cache, so every line is requested again, the
    // way 0 line of each set before the way 1 line.
    apply_reset(4);
    cache_clear();
    residency_textures(base);
    residency_sweep(0, 0, "first read after the reset");
    residency_sweep(1, 0, "second read after the reset");

    // eviction of the least recently used line
    residency_random(80, 100);
    $display("BENCH residency: %0d quads checked, %0d skipped", residency_steps, residency_skipped);
    if (residency_steps < 150) begin
      fail("residency case too short");
    end
  endtask

  // MISSES AND FILLS
  task automatic test_misses();
    start_run();
    test_residency();

    // R4: hits on the victim candidates between the two beats of a fill
    for (int i = 0; i < 12; i++) begin
      int tx;
      bit [33:0] victim_a;
      bit [33:0] victim_b;
      bit [33:0] incoming;
      tx = (i * 7) % 60;
      send(0, write_packet(1, make_desc(fresh_base(), 12, 12, 0, 0)));
      wait_idle(4);
      victim_a = line_of(1, 4 * tx, 0);
      victim_b = line_of(1, 4 * tx, 8);
      incoming = line_of(1, 4 * tx, 16);
      if (set_of(victim_a) != set_of(incoming) || set_of(victim_b) != set_of(incoming)) begin
        fail("R4 case lines are not in one set");
      end
      send(1, quad_at(1, 4 * tx + 1, 1, i));
      wait_idle(4);
      send(2, quad_at(1, 4 * tx + 1, 9, i));
      wait_idle(4);
      l1_timing(1, 3, 16 + 2 * i, 16 + 2 * i, 0, 100);
      l1.unwatch();
      void'(l1.watch(incoming));
      send(0, quad_at(1, 4 * tx + 2, 17, i));
      for (int j = 0; j < 12; j++) begin
        send(1 + j % 3, delayed(quad_at(1, 4 * tx + (j % 3), (j % 2) ? 9 + (j % 3) : 1 + (j % 3), 100 + j), 2));
      end
      wait_idle(4);
      expect_requests(incoming, 1, "R4 fill with a gap between beats");
    end
    l1.unwatch();

    // random misses with gaps, back-pressure and hits in between
    send(0, write_packet(0, make_desc(gen_base_pool[0], 8, 8, 0, 0)));
    send(0, write_packet(1, make_desc(gen_base_pool[1], 9, 7, 1, 0)));
    send(0, write_packet(2, make_desc(gen_base_pool[2], 12, 12, 0, 1)));
    send(0, write_packet(3, make_desc(gen_base_pool[3], 10, 10, 1, 1)));
    wait_idle();
    gen_desc_count = 4;
    gen_window = 0;
    gen_offer_percent = 60;
    gen_repeat_percent = 20;
    gen_conflict_percent = 15;
    gen_split_percent = 5;
    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: l1_timing(0, 6, 0, 2, 1, 100);
        1: l1_timing(10, 40, 0, 8, 4, 60);
        2: l1_timing(0, 60, 3, 12, 8, 40);
        default: l1_timing(0, 3, 0, 0, 0, 100);
      endcase
      set_ready(phase == 2 ? READY_DROP : READY_RANDOM, 60);
      gen_window = phase == 3 ? 24 : 0;
      traffic(1);
      cycles(1500);
      traffic(0);
      wait_idle();
    end
  endtask

  // MERGES AND ATTACHES
  task automatic test_merges();
    start_run();
    send(0, write_packet(2, make_desc(fresh_base(), 7, 7, 0, 0)));
    wait_idle();
    warm_region(2, 4, 4);

    // equal quads on several ports in one cycle, idle pipeline
    board.strict_merge = 1;
    for (int i = 0; i < 48; i++) begin
      int mask;
      packet_t q;
      mask = int'(rng.range(3, 15));
      if ((mask & (mask - 1)) == 0) begin
        mask = mask | 1;
      end
      case (i % 3)
        0: set_ready(READY_ALWAYS);
        1: set_ready(READY_DROP, 50);
        default: begin
          set_ready(READY_PARITY, 100);
          for (int p = 0; p < 4; p++) begin
            core[p].parity = p % 2;
          end
        end
      endcase
      q = (i % 4 == 3) ? quad_random(2, 20, 120, i)
                       : quad_random(2, 0, 14, i);
      for (int p = 0; p < 4; p++) begin
        if (mask & (1 << p)) begin
          send(p, q);
          if (i % 2 == 1) begin
            send(p, quad_random(2, 0, 14, 200 + i));
          end
        end
      end
      wait_idle(20);
    end
    board.strict_merge = 0;
    if (board.groups_closed < 40) begin
      fail($sformatf("only %0d same-cycle groups formed", board.groups_closed));
    end

    // repeats one to four cycles later, also on a port already waiting for it
    for (int i = 0; i < 40; i++) begin
      packet_t q;
      int first;
      q = quad_random(2, 0, 14, 300 + i);
      first = i % 4;
      set_ready(i % 2 ? READY_DROP : READY_RANDOM, 60);
      send(first, q);
      send(first, delayed(q, 1));
      for (int k = 1; k < 4; k++) begin
        send((first + k) % 4, delayed(q, k));
      end
      wait_idle(20);
    end

    // R1: single-cycle ready drops on every port during merges
    gen_desc_count = 3;
    send(0, write_packet(0, make_desc(fresh_base(), 6, 6, 0, 0)));
    send(0, write_packet(1, make_desc(fresh_base(), 9, 9, 1, 0)));
    wait_idle();
    gen_window = 12;
    gen_repeat_percent = 45;
    gen_pair_percent = 60;
    gen_offer_percent = 80;
    set_ready(READY_DROP, 60);
    traffic(1);
    cycles(2500);
    traffic(0);
    wait_idle();

    // R7: ports 0 and 2 ready only in even cycles, 1 and 3 only in odd ones
    set_ready(READY_PARITY, 70);
    for (int p = 0; p < 4; p++) begin
      core[p].parity = p % 2;
    end
    traffic(1);
    cycles(2000);
    traffic(0);
    wait_idle();

    late_repeats();
  endtask

  // REPEATS AFTER THE ATTACH WINDOW
  // The original quad is issued one slot behind a quad with a bank conflict,
  // whose stall falls while the original's RRB entry is open. A repeat from
  // another port arrives 8 to 15 cycles after the original, when the entry
  // has closed and the original may already have been delivered, and must
  // take a lookup of its own. Every case starts from a reset and issues 0 to 3
  // more lookups first, so that the original uses each RRB entry in turn.
  // Quads sent after the repeat reuse the freed lookup ids.
  task automatic late_repeats();
    int xs [4];
    int ys [4];
    set_ready(READY_ALWAYS);
    l1_timing(4, 12, 0, 0, 0, 100);
    for (int gap = 10; gap < 18; gap++) begin
      for (int fillers = 0; fillers < 4; fillers++) begin
        int salt;
        packet_t original;
        salt = 4 * (gap - 10) + fillers;
        apply_reset(4);
        send(0, write_packet(2, make_desc(fresh_base(), 7, 7, 0, 0)));
        send(0, quad_at(2, 5, 5, 500 + salt));
        wait_idle(8);
        for (int j = 0; j < fillers; j++) begin
          send(j, quad_at(2, 5, 5, 540 + j));
          wait_idle(8);
        end

        // conflict in pass 0 or in pass 1, all texels in tile (1, 1)
        if (gap % 2 == 0) begin
          xs = '{4, 4, 5, 5};
          ys = '{4, 6, 4, 4};
        end else begin
          xs = '{5, 5, 4, 4};
          ys = '{4, 4, 4, 6};
        end
        original = quad_at(2, 5, 5, 550 + salt);
        send(0, quad_pixels(2, xs, ys, salt));
        send(1, delayed(original, 2));
        send(2, delayed(original, gap));
        send(3, delayed(quad_at(2, 5, 5, 590 + salt), gap + 2));
        send(3, quad_at(2, 5, 4, salt));
        send(3, quad_at(2, 4, 5, salt));
        wait_idle(8);
      end
    end
  endtask

  // PENDING BUFFER AND INSTALLS
  task automatic test_pending();
    start_run();
    l1_timing(2, 6, 0, 1, 1, 100);

    // R2: every pending entry waits on one line of set S, then a lookup that
    // hits both ways of S and misses in S
    for (int k = 3; k <= 9; k++) begin
      bit [33:0] line_c;
      int n;
      send(0, write_packet(3, make_desc(fresh_base(), 12, 12, 0, 0)));
      wait_idle(4);
      line_c = line_of(3, 0, 16);
      if (set_of(line_of(3, 0, 0)) != set_of(line_c) || set_of(line_of(3, 264, 0)) != set_of(line_c) ||
          set_of(line_of(3, 0, 8)) != set_of(line_c) || set_of(line_of(3, 264, 8)) != set_of(line_c)) begin
        fail("R2 case lines are not in one set");
      end
      send(0, quad_at(3, 1, 1, k));
      wait_idle(4);
      send(1, quad_at(3, 265, 1, k));
      wait_idle(4);
      l1.unwatch();
      void'(l1.watch(line_c));
      l1_timing(60, 60, 0, 0, 0, 100);
      n = 0;
      for (int j = 0; j < k; j++) begin
        send(j % 4, quad_at(3, j % 3, 16 + (j / 3) % 3, 40 + j));
        n++;
      end
      cycles(2 * k);
      begin
        int xs [4];
        int ys [4];
        xs = '{1, 265, 1, 265};
        ys = '{1, 1, 9, 9};
        send(k % 4, quad_pixels(3, xs, ys, k));
      end
      l1_timing(2, 6, 0, 1, 1, 100);
      wait_idle(4);
      expect_requests(line_c, 1, "R2 line shared by the full pending buffer");
    end

    // R3: the quad right behind a miss needs the same line while the return
    // stall holds
    send(0, write_packet(4, make_desc(fresh_base(), 12, 12, 0, 0)));
    wait_idle(4);
    warm_region(4, 8, 1);
    for (int i = 0; i < 24; i++) begin
      int tx;
      bit [33:0] line_a;
      tx = 16 + (i * 5) % 40;
      send(0, write_packet(3, make_desc(fresh_base(), 12, 12, 0, 0)));
      wait_idle(4);
      send(0, quad_at(3, 4 * tx + 1, 1, i));
      wait_idle(4);
      send(1, quad_at(3, 4 * tx + 1, 9, i));
      wait_idle(4);
      line_a = line_of(3, 4 * tx, 16);
      l1.unwatch();
      void'(l1.watch(line_a));
      l1_timing(i % 8, i % 8, i / 8, i / 8, 0, 100);
      core[3].ready_mode = READY_LOW;
      for (int j = 0; j < 3; j++) begin
        send(3, quad_at(4, 4 * j + 1, 1, 50 + i + j));
      end
      cycles(2);
      send(0, quad_at(3, 4 * tx + 1, 17, i));
      send(1, delayed(quad_at(3, 4 * tx + 2, 18, i + 1), i % 3));
      cycles(6 + (i * 3) % 14);
      core[3].ready_mode = READY_ALWAYS;
      wait_idle(4);
      expect_requests(line_a, 1, "R3 quad behind a miss on the same line");
    end

    // Hits while two quads wait on eight held lines. The miss table is then
    // full, but the stall for it is raised only for a lookup that may miss,
    // and only until its compares are done.
    for (int i = 0; i < 6; i++) begin
      longint requested;
      send(0, write_packet(3, make_desc(fresh_base(), 8, 8, 0, 0)));
      wait_idle(4);
      send(0, quad_at(3, 7, 7, i));
      wait_idle(4);
      send(0, quad_at(3, 21, 21, i));
      wait_idle(4);
      l1_timing(2, 6, 0, 0, 0, 100);
      l1.line_allowance = l1.lines_started;
      requested = l1.lines_requested;
      send(1, quad_at(3, 35, 35, 10 + i));
      send(2, quad_at(3, 51, 15, 20 + i));
      for (int t = 0; t < 200 && l1.lines_requested < requested + 8; t++) begin
        @(posedge clk);
      end
      if (l1.lines_requested != requested + 8) begin
        fail($sformatf("full miss table: %0d of the 8 held lines requested", l1.lines_requested - requested));
      end
      cycles(1 + 3 * i);
      expect_hit(3, quad_at(3, 7, 7, 30 + i), WaitingHitLatencyLimit, "four-line hit with a full miss table");
      cycles(i);
      expect_hit(i % 4, quad_at(3, 21, 21, 40 + i), WaitingHitLatencyLimit, "one-line hit with a full miss table");
      expect_hit((i + 1) % 4, quad_at(3, 6, 6, 50 + i), WaitingHitLatencyLimit, "one-line hit with a full miss table");
      l1.line_allowance = -1;
      wait_idle(4);
    end
    l1_timing(2, 6, 0, 1, 1, 100);

    // R5: a burst of misses on one line fills the pending buffer
    for (int i = 0; i < 24; i++) begin
      int count;
      bit [33:0] line_a;
      count = 5 + i % 6;
      send(0, write_packet(3, make_desc(fresh_base(), 8, 8, 0, 0)));
      wait_idle(4);
      line_a = line_of(3, 4, 4);
      l1.unwatch();
      void'(l1.watch(line_a));
      l1_timing(6 + 8 * (i / 6), 6 + 8 * (i / 6), i % 2, i % 2, 0, 100);
      for (int j = 0; j < count; j++) begin
        send(j % 4, quad_at(3, 4 + j % 3, 4 + (j / 3) % 3, 70 + j));
      end
      wait_idle(4);
      expect_requests(line_a, 1, "R5 miss burst on one line");
    end

    // second review, case 1: complete entries wait for launch while the
    // return stall holds and the buffer is full
    for (int i = 0; i < 16; i++) begin
      int count;
      bit [33:0] line_a;
      count = 6 + i % 5;
      send(0, write_packet(3, make_desc(fresh_base(), 8, 8, 0, 0)));
      wait_idle(4);
      line_a = line_of(3, 4, 4);
      l1_timing(8 + 2 * (i % 6), 8 + 2 * (i % 6), 0, 0, 0, 100);
      core[0].ready_mode = READY_LOW;
      for (int j = 0; j < count; j++) begin
        send(j % 4, quad_at(3, 4 + j % 3, 4 + (j / 3) % 3, 90 + j));
      end
      send(1, quad_at(3, 9, 4, 7));
      cycles(20 + 3 * i);
      core[0].ready_mode = READY_ALWAYS;
      wait_idle(4);
    end

    // second review, case 2: a lookup waits in TCMP on a full buffer while
    // its only missing line is installed
    for (int k = 3; k <= 9; k++) begin
      bit [33:0] line_b;
      bit [33:0] line_c;
      bit [33:0] line_first;
      bit [33:0] line_second;
      int xs [4];
      int ys [4];
      int fx;
      int sx;
      longint requested;
      send(0, write_packet(3, make_desc(fresh_base(), 8, 8, 0, 0)));
      wait_idle(4);
      line_b = line_of(3, 8, 4);
      line_c = line_of(3, 12, 4);
      l1.unwatch();
      void'(l1.watch(line_b));
      void'(l1.watch(line_c));
      l1_timing(0, 0, 0, 0, 0, 100);
      l1.line_allowance = l1.lines_started;
      requested = l1.lines_requested;
      xs = '{9, 9, 13, 13};
      ys = '{5, 5, 5, 5};
      send(0, quad_pixels(3, xs, ys, 1));
      for (int t = 0; t < 200 && l1.lines_requested < requested + 2; t++) begin
        @(posedge clk);
      end
      if (l1.lines_requested != requested + 2) begin
        fail("case 2: the two lines of the first quad were not requested");
        l1.line_allowance = -1;
        wait_idle(4);
        continue;
      end
      line_first = l1.history[l1.history.size() - 2].line;
      line_second = l1.history[l1.history.size() - 1].line;
      fx = (line_first == line_b) ? 8 : 12;
      sx = (line_first == line_b) ? 12 : 8;
      for (int j = 1; j < k; j++) begin
        send(j % 4, quad_at(3, sx + j % 3, 4 + j / 3, 20 + j));
      end
      cycles(2 * k);
      send(k % 4, quad_at(3, fx + 1, 6, 77));
      cycles(16);
      l1.line_allowance = l1.lines_started + 1;
      cycles(40);
      l1.line_allowance = -1;
      wait_idle(4);
      expect_requests(line_first, 1, "case 2 line installed under a waiting lookup");
      expect_requests(line_second, 1, "case 2 second line");
    end

    // second review, case 4: lookups taken in cycles 0, 4 and 6 around the
    // install of a line into the set they read
    for (int i = 0; i < 20; i++) begin
      bit [33:0] line_n;
      longint requested;
      int tx;
      tx = 4 * (i % 12);
      send(0, write_packet(3, make_desc(fresh_base(), 12, 12, 0, 0)));
      wait_idle(4);
      send(1, quad_at(3, 4 * tx + 1, 1, i));
      wait_idle(4);
      line_n = line_of(3, 4 * tx, 8);
      l1.unwatch();
      void'(l1.watch(line_n));
      l1_timing(6, 6, 0, 0, 0, 100);
      requested = l1.lines_requested;
      send(0, quad_at(3, 4 * tx + 1, 9, i));
      for (int t = 0; t < 100 && l1.lines_requested == requested; t++) begin
        @(posedge clk);
      end
      cycles(i % 10);
      send(1, quad_at(3, 4 * tx + 2, 1, 30 + i));
      send(2, delayed(quad_at(3, 4 * tx + 1, 2, 31 + i), 4));
      send(3, delayed(quad_at(3, 4 * tx + 2, 10, 32 + i), 6));
      wait_idle(4);
      expect_requests(line_n, 1, "case 4 install between lookups");
    end
    l1.unwatch();
  endtask

  // DESCRIPTOR ORDER
  task automatic test_descriptors();
    start_run();
    send(0, write_packet(7, make_desc(gen_base_pool[0], 6, 6, 0, 0)));
    wait_idle();
    for (int i = 0; i < 36; i++) begin
      int index;
      desc_t old_desc;
      desc_t new_desc;
      desc_t other_desc;
      packet_t q;
      index = i % 7;
      old_desc = make_desc(fresh_base(), 6, 6, i % 2, 0);
      new_desc = make_desc(fresh_base(), 6, 5, 0, i % 3 == 0);
      other_desc = make_desc(fresh_base(), 5, 6, 1, 1);
      send(0, write_packet(index, old_desc));
      wait_idle(4);
      q = quad_random(index, 0, 30, i);

      // keep ARB busy from ports 2 and 3
      for (int j = 0; j < 6; j++) begin
        send(2, quad_random(7, 0, 60, 10 * i + j));
        send(3, quad_random(7, 0, 60, 10 * i + j + 5));
      end
      cycles(2);
      case (i % 8)
        0: begin    // second review, case 3
          send(0, write_packet(index, new_desc));
          send(1, delayed(q, 1));
        end
        1: begin
          send(1, q);
          send(0, delayed(write_packet(index, new_desc), 1));
        end
        2: begin
          send(0, write_packet(index, new_desc));
          send(1, q);
        end
        3: begin
          send(1, write_packet(index, new_desc));
          send(0, q);
        end
        4: begin    // two writes in one cycle, port 1 arrives later
          send(0, write_packet(index, other_desc));
          send(1, write_packet(index, new_desc));
          send(2, delayed(q, 1));
        end
        5: begin    // two writes a cycle apart
          send(1, write_packet(index, other_desc));
          send(0, delayed(write_packet(index, new_desc), 1));
          send(1, delayed(q, 1));
        end
        6: begin    // a repeat after a write takes the new fields
          send(1, q);
          send(0, delayed(write_packet(index, new_desc), 1));
          send(3, q);
          send(1, delayed(q, 1));
        end
        default: begin    // write under quads that wait on misses
          l1_timing(30, 40, 0, 2, 0, 100);
          send(1, q);
          send(1, quad_random(index, 0, 30, 500 + i));
          send(0, delayed(write_packet(index, new_desc), 3));
          send(1, delayed(q, 3));
        end
      endcase
      wait_idle(4);
      l1_timing(4, 12, 0, 0, 0, 100);
    end

    // random writes in traffic from every port
    gen_desc_count = 8;
    gen_write_percent = 12;
    gen_repeat_percent = 30;
    gen_pair_percent = 20;
    gen_window = 16;
    l1_timing(0, 20, 0, 3, 2, 80);
    set_ready(READY_RANDOM, 60);
    traffic(1);
    cycles(3000);
    traffic(0);
    wait_idle();
  endtask

  // ADDRESSING
  task automatic test_addressing();
    int sizes_x [8];
    int sizes_y [5];
    int n;
    start_run();
    l1_timing(0, 8, 0, 2, 1, 90);
    set_ready(READY_RANDOM, 70);
    sizes_x = '{0, 1, 2, 3, 5, 12, 13, 15};
    sizes_y = '{0, 1, 2, 12, 14};
    n = 0;

    // sizes, wrap modes and extreme coordinates
    foreach (sizes_x[a]) begin
      foreach (sizes_y[b]) begin
        for (int mode = 0; mode < 4; mode++) begin
          int p;
          int index;
          bit [33:0] base;
          p = n % 4;
          index = n % 8;
          base = (n % 5 == 0) ? 34'h3_ffff_ffff - 34'(rng.below(64)) : fresh_base();
          send(p, write_packet(index, make_desc(base, sizes_x[a], sizes_y[b], mode[0], mode[1])));
          for (int j = 0; j < 3; j++) begin
            bit [23:0] u [4];
            bit [23:0] v [4];
            for (int k = 0; k < 4; k++) begin
              u[k] = extreme_coord();
              v[k] = extreme_coord();
            end
            send(p, quad_packet(index, pack4(u[0], u[1], u[2], u[3]), pack4(v[0], v[1], v[2], v[3])));
          end
          n++;
        end
      end
    end
    wait_idle();

    // bank conflicts and split quads
    send(0, write_packet(0, make_desc(fresh_base(), 7, 7, 0, 0)));
    send(0, write_packet(1, make_desc(fresh_base(), 12, 9, 1, 0)));
    wait_idle();
    warm_region(0, 8, 8);
    for (int i = 0; i < 64; i++) begin
      int xs [4];
      int ys [4];
      int x;
      int y;
      x = 4 * rng.range(0, 6);
      x = x + rng.range(0, 2);
      y = 4 * rng.range(0, 6);
      case (i % 4)
        0: begin    // pass 0 conflicts
          xs = '{x, x, x + 1, x + 1};
          ys = '{y, y + 2, y, y};
        end
        1: begin    // both passes conflict
          xs = '{x, x, x, x};
          ys = '{y, y + 2, y + 1, y + 3};
        end
        2: begin    // split: four tile columns
          xs = '{x, x + 5, x + 9, x + 13};
          ys = '{y, y, y + 1, y + 1};
        end
        default: begin    // split: three tile rows
          xs = '{x, x, x, x};
          ys = '{y, y + 4, y + 8, y + 8};
        end
      endcase
      send(i % 4, quad_pixels(i % 3 == 2 ? 1 : 0, xs, ys, i));
      if (i % 8 == 7) begin
        send((i + 1) % 4, quad_pixels(i % 3 == 2 ? 1 : 0, xs, ys, i));
      end
    end
    wait_idle();
    gen_desc_count = 2;
    gen_window = 32;
    gen_conflict_percent = 35;
    gen_split_percent = 20;
    gen_far_percent = 20;
    gen_extreme_percent = 10;
    gen_offer_percent = 60;
    traffic(1);
    cycles(2500);
    traffic(0);
    wait_idle();

    split_idle();
  endtask

  // SPLIT QUADS ON AN IDLE BLOCK
  // A split quad that reaches a block with nothing else in flight must be
  // answered like any other quad, with no packet behind it. The textures are
  // 32 x 32 texels (8 x 8 tiles) at bases aligned to 2^21 lines, so their 64
  // lines fall into 64 different sets, and two textures fill both ways without
  // an eviction. The bench's copy of the tags then tells which lines each
  // case must request.
  localparam int SplitLimit = 400;    // cycles for the quads of one case to be answered

  desc_t split_tex [3];
  int    split_cases;
  int    split_quads;
  int    split_failed;

  // Pixels 8 texels apart along x (shape 0), along y (shape 1) or both
  // (shape 2), so that the quad spans four tile columns or rows. Weights move
  // by step from pixel to pixel.
  function automatic packet_t split_quad(int index, int shape, int x, int y, int wx, int wy, int step);
    bit [23:0] u [4];
    bit [23:0] v [4];
    for (int p = 0; p < 4; p++) begin
      int px;
      int py;
      px = x + (shape == 1 ? 0 : 8 * p);
      py = y + (shape == 0 ? 0 : 8 * p);
      u[p] = coord(px, (wx + step * p) & 255);
      v[p] = coord(py, (wy + 3 * step * p) & 255);
    end
    return quad_packet(index, pack4(u[0], u[1], u[2], u[3]), pack4(v[0], v[1], v[2], v[3]));
  endfunction

  function automatic packet_t split_random(int index);
    int shape;
    int x;
    int y;
    int wx;
    int wy;
    int step;
    shape = int'(rng.below(3));
    x = int'(rng.below(32));
    y = int'(rng.below(32));
    wx = int'(rng.below(256));
    wy = int'(rng.below(256));
    step = int'(rng.below(64));
    return split_quad(index, shape, x, y, wx, wy, step);
  endfunction

  function automatic void split_textures();
    for (int d = 1; d < 3; d++) begin
      send(0, write_packet(d, split_tex[d]));
    end
  endfunction

  // Quads q[i] offered on ports[i], delays[i] idle cycles after the port's
  // previous packet, once the block is idle: every result delivered, no line
  // outstanding and every credit back. Each must be answered within
  // SplitLimit cycles, with the data that the scoreboard expects, and
  // exactly the lines that the bench's copy of the tags lacks must be
  // requested, each once.
  task automatic split_case(packet_t q [$], int ports [$], int delays [$], string what);
    bit [33:0] lines [$];
    bit [33:0] needed [$];
    bit [33:0] missing [$];
    longint    results_before;
    longint    groups_before;
    longint    start;
    bit        answered;
    wait_idle(8);
    for (int t = 0; t < 200 && l1.credits != 4; t++) begin
      @(posedge clk);
    end
    if (l1.credits != 4) begin
      fail($sformatf("split quad on an idle block, %s: the L1 holds %0d credits before the case", what, l1.credits));
    end
    foreach (q[i]) begin
      quad_lines(shadow[q[i].desc], q[i], lines);
      foreach (lines[j]) begin
        bit known;
        known = 0;
        foreach (needed[k]) begin
          if (needed[k] == lines[j]) begin
            known = 1;
          end
        end
        if (!known) begin
          needed.push_back(lines[j]);
        end
      end
    end
    foreach (needed[i]) begin
      if (cache_way(needed[i]) < 0) begin
        missing.push_back(needed[i]);
      end
    end
    split_cases++;
    split_quads += q.size();
    l1.taken_lines.delete();
    l1.logging = 1;
    results_before = board.results;
    groups_before = board.groups_closed;
    foreach (q[i]) begin
      send(ports[i], delayed(q[i], delays[i]));
    end
    start = cycle;    // the first quad is offered in the next cycle
    answered = 0;
    while (!answered && cycle - start < SplitLimit) begin
      @(posedge clk);
      answered = board.outstanding() == 0;
      for (int p = 0; p < 4; p++) begin
        if (!core[p].idle()) begin
          answered = 0;
        end
      end
    end
    l1.logging = 0;
    if (!answered) begin
      fail($sformatf("split quad on an idle block, %s: %0d of %0d quads not answered within %0d cycles, %0d of %0d missing lines requested:%s",
                     what, q.size() - int'(board.results - results_before), q.size(), SplitLimit,
                     l1.taken_lines.size(), missing.size(), board.describe_live()));
      split_failed++;
      // a reset drops the quads, then the block starts again from an empty cache
      apply_reset(4);
      cache_clear();
      split_textures();
      wait_idle(8);
      return;
    end
    if (board.results - results_before != q.size()) begin
      fail($sformatf("split quad on an idle block, %s: %0d results for %0d quads", what,
                     board.results - results_before, q.size()));
    end
    if (board.strict_merge && board.groups_closed - groups_before != 1) begin
      fail($sformatf("split quad on an idle block, %s: %0d same-cycle groups closed, expected 1", what,
                     board.groups_closed - groups_before));
    end
    foreach (needed[i]) begin
      int seen;
      int expected;
      seen = 0;
      foreach (l1.taken_lines[j]) begin
        if (l1.taken_lines[j] == needed[i]) begin
          seen++;
        end
      end
      expected = cache_way(needed[i]) < 0 ? 1 : 0;
      if (seen != expected) begin
        fail($sformatf("split quad on an idle block, %s: line %h requested %0d times, expected %0d", what,
                       needed[i], seen, expected));
      end
    end
    if (l1.taken_lines.size() != missing.size()) begin
      fail($sformatf("split quad on an idle block, %s: %0d lines requested, %0d missing", what,
                     l1.taken_lines.size(), missing.size()));
    end
    foreach (needed[i]) begin
      cache_use(needed[i]);
    end
    $display("BENCH split on idle, %s: %0d quads, %0d of %0d lines missing, last result %0d cycles after the first offer",
             what, q.size(), missing.size(), needed.size(), board.last_delivery - start - 1);
  endtask

  task automatic split_one(int port, packet_t q, string what);
    packet_t qs [$];
    int      ports [$];
    int      delays [$];
    qs.push_back(q);
    ports.push_back(port);
    delays.push_back(0);
    split_case(qs, ports, delays, what);
  endtask

  task automatic split_idle();
    packet_t q;
    packet_t first;
    packet_t qs [$];
    int      ports [$];
    int      delays [$];
    split_cases = 0;
    split_quads = 0;
    split_failed = 0;
    set_ready(READY_ALWAYS);
    l1_timing(4, 12, 0, 0, 0, 100);
    apply_reset(4);
    cache_clear();
    split_tex[1] = make_desc(fresh_base(), 5, 5, 0, 0);
    split_tex[2] = make_desc(fresh_base(), 5, 5, 0, 0);
    split_textures();

    // x0 = 1, 9, 17 and 25: tile columns 0, 2, 4 and 6 of tile row 0
    q = quad_packet(1, pack4(24'd394, 24'd2442, 24'd4490, 24'd6538), pack4(24'd394, 24'd394, 24'd394, 24'd394));
    split_one(0, q, "first quad after the reset, miss");
    split_one(0, q, "the same quad, hit");

    // every port, a miss and then a hit of the same quad, in columns and in rows
    for (int p = 0; p < 4; p++) begin
      q = split_quad(1, 0, 1 + (p % 2), 4 * (p + 1) + 1, 17 * p, 200 - 9 * p, 0);
      split_one(p, q, $sformatf("port %0d, four tile columns, miss", p));
      split_one(p, q, $sformatf("port %0d, four tile columns, hit", p));
      q = split_quad(1, 1, 4 * (p + 2) + 2, 3, 40 + p, 90 + p, 7);
      split_one(p, q, $sformatf("port %0d, four tile rows, miss", p));
      split_one(p, q, $sformatf("port %0d, four tile rows, hit", p));
    end

    // more than 16 in a row, so that a lookup id lost by each would show
    for (int i = 0; i < 20; i++) begin
      split_one(i % 4, split_random(1), $sformatf("run of 20, quad %0d", i));
    end

    // one quad on all four ports in one cycle, answered in one cycle
    board.strict_merge = 1;
    for (int i = 0; i < 2; i++) begin
      qs.delete();
      ports.delete();
      delays.delete();
      q = split_quad(2, 2, 5, 2, 77, 33, 19);
      for (int p = 0; p < 4; p++) begin
        qs.push_back(q);
        ports.push_back(p);
        delays.push_back(0);
      end
      split_case(qs, ports, delays, i == 0 ? "same quad on four ports, miss" : "same quad on four ports, hit");
    end
    board.strict_merge = 0;

    // a second split quad behind a first one, in the same cycle or 1 to 3
    // cycles later, on another port or queued on the same port
    first = split_random(2);
    for (int i = 0; i < 12; i++) begin
      qs.delete();
      ports.delete();
      delays.delete();
      if (i % 4 != 3) begin
        first = split_random(2);
      end
      qs.push_back(first);
      qs.push_back(split_random(2));
      ports.push_back(i % 4);
      ports.push_back(i % 3 == 0 ? i % 4 : (i + 1 + i % 3) % 4);
      delays.push_back(0);
      delays.push_back(i % 4);
      split_case(qs, ports, delays, $sformatf("pair %0d, second on port %0d %0d cycles behind the first on port %0d",
                                              i, ports[1], delays[1], ports[0]));
    end

    $display("BENCH split on idle: %0d cases, %0d quads, %0d not answered", split_cases, split_quads, split_failed);
    if (split_cases != 52) begin
      fail($sformatf("split quads on an idle block: %0d cases run, expected 52", split_cases));
    end
  endtask

  // RESET
  task automatic test_reset();
    start_run();
    gen_desc_count = 4;
    gen_pool_wide = 0;
    gen_window = 0;
    gen_write_percent = 5;
    gen_offer_percent = 70;
    gen_repeat_percent = 25;
    for (int i = 0; i < 12; i++) begin
      int length;
      for (int d = 0; d < 4; d++) begin
        send(d, write_packet(d, random_desc()));
      end
      l1_timing(10, 60, 0, 6, 2, 80);
      set_ready(READY_RANDOM, 60);
      traffic(1);
      cycles(int'(rng.range(60, 400)));

      // R6: minimum length, fills outstanding, cores keep offering
      length = (i % 3 == 2) ? int'(rng.range(5, 9)) : 4;
      if (l1.idle()) begin
        cycles(int'(rng.range(1, 40)));
      end
      $display("BENCH reset %0d of %0d cycles with %0d quads outstanding and %0d lines in flight",
               i, length, board.outstanding(), l1.responses.size());
      @(posedge clk);
      reset_request = 1;
      repeat (length) begin
        @(posedge clk);
      end
      reset_request = 0;
      wait_trusted();
      cycles(200);
      traffic(0);
      wait_idle();
    end

    scan_shifts();
  endtask

  // SCAN SHIFT
  // Random traffic, then 300 cycles of scan shift with rst_n high and
  // scan_in random, then functional mode, a reset and checked traffic
  // again. The cores keep offering throughout. Nothing is judged from the
  // first shift cycle until the reset has completed, and everything that was
  // outstanding is dropped at that reset.
  task automatic scan_shifts();
    for (int i = 0; i < 4; i++) begin
      int length;
      int gap;
      for (int d = 0; d < 4; d++) begin
        send(d, write_packet(d, random_desc()));
      end
      l1_timing(10, 60, 0, 6, 2, 80);
      set_ready(READY_RANDOM, 60);
      traffic(1);
      cycles(int'(rng.range(100, 300)));
      @(posedge clk);
      shift_request = 1;
      $display("BENCH scan shift %0d from cycle %0d, 300 cycles, with %0d quads outstanding and %0d lines in flight",
               i, cycle + 1, board.outstanding(), l1.responses.size());
      repeat (300) begin
        @(posedge clk);
      end
      shift_request = 0;
      $display("BENCH scan shift %0d ended with cycle %0d", i, cycle);

      // 0 to 6 functional cycles, then a reset of 4 to 8 cycles
      gap = 2 * i;
      length = 4 + (i % 2) * int'(rng.range(1, 4));
      repeat (gap) begin
        @(posedge clk);
      end
      reset_request = 1;
      repeat (length) begin
        @(posedge clk);
      end
      reset_request = 0;
      wait_trusted();
      for (int d = 0; d < 4; d++) begin
        send(d, write_packet(d, random_desc()));
      end
      cycles(300);
      traffic(0);
      wait_idle();
    end
    if (shift_cycles != 1200) begin
      fail($sformatf("scan shift: %0d cycles in shift, expected 1200", shift_cycles));
    end
  endtask

  // RANDOM
  task automatic test_random();
    int latency_low;
    int latency_high;
    int gap_high;
    int line_gap_high;
    start_run();
    gen_desc_count = 8;
    gen_pool_wide = 1;
    for (int d = 0; d < 8; d++) begin
      send(d % 4, write_packet(d, random_desc()));
    end
    wait_idle();
    for (int phase = 0; phase < 24; phase++) begin
      gen_window = rng.chance(50) ? int'(rng.range(8, 64)) : 0;
      gen_write_percent = int'(rng.range(0, 8));
      gen_repeat_percent = int'(rng.range(0, 50));
      gen_pair_percent = int'(rng.range(0, 40));
      gen_offer_percent = int'(rng.range(20, 100));
      gen_conflict_percent = int'(rng.range(0, 30));
      gen_split_percent = int'(rng.range(0, 10));
      gen_far_percent = int'(rng.range(0, 15));
      gen_extreme_percent = int'(rng.range(0, 10));
      latency_low = rng.range(0, 10);
      latency_high = rng.range(10, 50);
      gap_high = rng.range(0, 8);
      line_gap_high = rng.range(0, 4);
      l1_timing(latency_low, latency_high, 0, gap_high, line_gap_high, rng.range(30, 100));
      for (int p = 0; p < 4; p++) begin
        core[p].ready_mode = ready_mode_t'(rng.below(4));
        core[p].ready_percent = int'(rng.range(30, 90));
        core[p].hide_percent = int'(rng.range(0, 10));
        core[p].change_percent = int'(rng.range(0, 10));
      end
      traffic(1);
      cycles(int'(rng.range(500, 1200)));
      if (phase == 13) begin
        @(posedge clk);
        reset_request = 1;
        repeat (4) begin
          @(posedge clk);
        end
        reset_request = 0;
        wait_trusted();
        for (int d = 0; d < 8; d++) begin
          send(d % 4, write_packet(d, random_desc()));
        end
      end
    end
    traffic(0);
    for (int p = 0; p < 4; p++) begin
      core[p].hide_percent = 0;
      core[p].change_percent = 0;
    end
    wait_idle();
  endtask

  // ATTACH DEFEATURE
  localparam int HitLatency = 13;    // uncontended hit, counted from the accepting cycle

  longint follow_accepted [4];
  longint follow_delivered [4];
  int     repeats_attached;
  int     repeats_alone;

  // Bit 44 of a write sets the block's attach state. The bits above it are
  // ignored, so they carry noise.
  function automatic packet_t attach_write(int index, desc_t d, bit no_attach);
    packet_t p;
    bit [31:0] noise_high;
    bit [31:0] noise_low;
    p = write_packet(index, d);
    noise_high = rng.word();
    noise_low = rng.word();
    p.u[95:45] = {noise_high, noise_low[18:0]};
    p.u[44] = no_attach;
    return p;
  endfunction

  // Accepting and delivery cycles of the next quad taken on each port of the
  // mask. These ports must have no quad outstanding.
  task automatic follow(int mask, int limit = 600);
    bit [7:0] tag [4];
    bit       seen [4];
    int       left;
    left = 0;
    for (int p = 0; p < 4; p++) begin
      follow_accepted[p] = -1;
      follow_delivered[p] = -1;
      seen[p] = 0;
      tag[p] = 0;
      if (mask & (1 << p)) begin
        left++;
        if (core[p].outstanding() != 0) begin
          fail($sformatf("port %0d still waits for %0d results before a followed quad", p,
                         core[p].outstanding()));
        end
      end
    end
    for (int t = 0; t < limit && left > 0; t++) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++) begin
        if ((mask & (1 << p)) == 0 || follow_delivered[p] >= 0) begin
          continue;
        end
        if (!seen[p]) begin
          foreach (board.live_list[i]) begin
            if (board.live_list[i] / 256 == p) begin
              seen[p] = 1;
              tag[p] = 8'(board.live_list[i] % 256);
              follow_accepted[p] = board.accepted_at[p][tag[p]];
            end
          end
        end
        if (seen[p] && !board.live[p][tag[p]]) begin
          follow_delivered[p] = cycle;
          left--;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if ((mask & (1 << p)) != 0 && follow_delivered[p] < 0) begin
        fail($sformatf("followed quad on port %0d %s within %0d cycles", p,
                       seen[p] ? "not answered" : "not taken", limit));
      end
    end
  endtask

  // An attached repeat is answered in the original's cycle. A repeat with a
  // lookup of its own is answered no earlier than its own hit latency. On an
  // otherwise idle block it is answered exactly then, one cycle later for an
  // odd gap, because a lookup issues only in phase 1.
  function automatic void judge_repeat(int first, int second, bit attach_expected, bit exact, string what);
    longint gap;
    longint own;
    longint seen;
    if (follow_delivered[first] < 0 || follow_delivered[second] < 0) begin
      return;
    end
    gap = follow_accepted[second] - follow_accepted[first];
    seen = follow_delivered[second];
    own = follow_accepted[second] + HitLatency + (exact ? gap % 2 : 0);
    if (attach_expected) begin
      repeats_attached++;
    end else begin
      repeats_alone++;
    end
    if (gap < 1) begin
      fail($sformatf("%s: repeat on port %0d taken %0d cycles after the original on port %0d", what, second,
                     gap, first));
      return;
    end
    if (exact && follow_delivered[first] != follow_accepted[first] + HitLatency) begin
      fail($sformatf("%s: original on port %0d, an uncontended hit, took %0d cycles, expected %0d", what, first,
                     follow_delivered[first] - follow_accepted[first], HitLatency));
    end
    if (attach_expected && seen != follow_delivered[first]) begin
      fail($sformatf("%s: repeat on port %0d, taken in cycle %0d with a gap of %0d, answered in cycle %0d, expected to attach and be answered with the original in cycle %0d",
                     what, second, follow_accepted[second], gap, seen, follow_delivered[first]));
    end
    if (!attach_expected && (seen == follow_delivered[first] || (exact ? seen != own : seen < own))) begin
      fail($sformatf("%s: repeat on port %0d, taken in cycle %0d with a gap of %0d, answered in cycle %0d (original in cycle %0d), expected a lookup of its own answered %s cycle %0d",
                     what, second, follow_accepted[second], gap, seen, follow_delivered[first],
                     exact ? "in" : "from", own));
    end
  endfunction

  // A quad on port first, lead cycles from now, and its repeat on port
  // second, gap cycles after it. An exact case first makes the quad's lines
  // resident and starts from an idle block.
  task automatic repeat_case(int index, int x, int y, int salt, int first, int second, int lead, int gap,
                             bit attach_expected, bit exact, string what);
    packet_t q;
    q = quad_at(index, x, y, salt);
    if (exact) begin
      send(first, quad_at(index, x, y, salt + 1));
      wait_idle(8);
    end
    send(first, delayed(q, lead));
    send(second, delayed(q, lead + gap));
    follow((1 << first) | (1 << second));
    judge_repeat(first, second, attach_expected, exact, what);
    wait_idle(8);
  endtask

  task automatic test_no_attach();
    int            latency [2];
    int            worst [2];
    longint        groups_before;
    int            merge_masks [12];
    start_run();
    repeats_attached = 0;
    repeats_alone = 0;

    // reset value, every descriptor still zero
    repeat_case(0, 3, 3, 1, 0, 2, 0, 3, 1, 1, "after the power-on reset");

    // writes with the bit clear, then one with it set
    send(0, attach_write(0, make_desc(fresh_base(), 6, 6, 0, 0), 0));
    send(1, attach_write(1, make_desc(fresh_base(), 6, 6, 1, 1), 0));
    wait_idle(8);
    for (int gap = 1; gap <= 6; gap++) begin
      repeat_case(0, 4 * gap + 1, 5, 10 + gap, gap % 4, (gap + 1) % 4, 0, gap, 1, 1, "no_attach clear");
    end
    send(2, attach_write(1, shadow[1], 1));
    wait_idle(8);
    for (int gap = 1; gap <= 6; gap++) begin
      repeat_case(1, 5, 4 * gap + 1, 20 + gap, (gap + 2) % 4, (gap + 1) % 4, 0, gap, 0, 1, "no_attach set");
    end

    // bit toggled between quads, from every port, into every descriptor
    for (int i = 0; i < 24; i++) begin
      bit    no_attach;
      int    writer;
      int    target;
      int    first;
      int    second;
      int    gap;
      desc_t fields;
      no_attach = i % 2 == 0;
      writer = (i / 2) % 4;
      target = (3 * i + 1) % 8;
      first = (writer + 1 + i % 3) % 4;
      second = (first + 1 + (i / 3) % 3) % 4;
      gap = 1 + (5 * i) % 6;
      fields = target < 2 ? shadow[target] : random_desc();
      send(writer, attach_write(target, fields, no_attach));
      if (i % 3 == 2) begin
        // quad right behind the write
        repeat_case(i % 2, 4 * (i % 4) + 1, 4 * ((i / 4) % 4) + 1, 100 + i, first, second, 1, gap, !no_attach, 0,
                    $sformatf("toggle %0d, quad right behind the write", i));
      end else begin
        wait_idle(8);
        repeat_case(i % 2, 4 * (i % 4) + 1, 4 * ((i / 4) % 4) + 1, 100 + i, first, second, 0, gap, !no_attach, 1,
                    $sformatf("toggle %0d", i));
      end
    end

    // two writes in one cycle or a cycle apart, the later arrival wins
    for (int i = 0; i < 8; i++) begin
      int pa;
      int pb;
      bit ba;
      bit winner;
      pa = i % 4;
      pb = (pa + 1 + i % 3) % 4;
      ba = i % 2 == 0;
      send(pa, attach_write(2 + i % 6, random_desc(), ba));
      if (i < 4) begin
        send(pb, attach_write(i % 2 == 0 ? 2 + i % 6 : 2 + (i + 3) % 6, random_desc(), !ba));
        winner = pb > pa ? !ba : ba;
      end else begin
        send(pb, delayed(attach_write(i % 2 == 0 ? 2 + i % 6 : 2 + (i + 3) % 6, random_desc(), !ba), 1));
        winner = !ba;
      end
      wait_idle(8);
      repeat_case(0, 4 * (i % 4) + 1, 9, 200 + i, (pb + 1) % 4, (pb + 2) % 4, 0, 2 + i % 5, !winner, 1,
                  $sformatf("two writes %s, ports %0d and %0d", i < 4 ? "in one cycle" : "a cycle apart", pa, pb));
    end

    // a write while quads are in flight and RRB entries open, then a new
    // quad and its late repeat
    for (int i = 0; i < 8; i++) begin
      bit      no_attach;
      int      target;
      int      gap;
      int      x;
      desc_t   fields;
      packet_t first_quad;
      packet_t second_quad;
      no_attach = i % 2 == 0;
      target = (i / 2) % 2 == 0 ? 0 : 2 + i % 6;
      fields = target == 0 ? shadow[0] : random_desc();
      gap = 2 + i % 5;
      x = 4 * (i % 4) + 1;
      first_quad = quad_at(0, x, 9, 300 + i);
      second_quad = quad_at(0, x, 13, 320 + i);
      send(0, quad_at(0, x, 9, 340 + i));
      send(3, quad_at(0, x, 13, 360 + i));
      wait_idle(8);
      send(0, first_quad);
      send(1, delayed(attach_write(target, fields, no_attach), 2));
      send(2, delayed(first_quad, 3));
      send(3, delayed(second_quad, 6));
      send(1, delayed(second_quad, gap + 3));
      follow(4'b1111);
      judge_repeat(0, 2, 0, 0, $sformatf("in-flight write %0d, repeat of a quad taken before it", i));
      judge_repeat(3, 1, !no_attach, 0, $sformatf("in-flight write %0d, new quad and its repeat", i));
      wait_idle(8);
    end

    // equal heads in one cycle still merge with attaching off
    send(2, attach_write(3, random_desc(), 1));
    wait_idle(8);
    merge_masks = '{3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 15};
    groups_before = board.groups_closed;
    board.strict_merge = 1;
    for (int i = 0; i < 12; i++) begin
      packet_t q;
      longint  answer;
      q = quad_random(0, 0, 14, 400 + i);
      for (int p = 0; p < 4; p++) begin
        if (merge_masks[i] & (1 << p)) begin
          send(p, q);
        end
      end
      follow(merge_masks[i]);
      answer = -1;
      for (int p = 0; p < 4; p++) begin
        if ((merge_masks[i] & (1 << p)) == 0) begin
          continue;
        end
        if (answer < 0) begin
          answer = follow_delivered[p];
        end else if (follow_delivered[p] != answer) begin
          fail($sformatf("equal heads with no_attach set, mask %b: port %0d answered in cycle %0d, another in cycle %0d",
                         merge_masks[i][3:0], p, follow_delivered[p], answer));
        end
      end
      wait_idle(8);
    end
    board.strict_merge = 0;
    if (board.groups_closed - groups_before != 12) begin
      fail($sformatf("%0d of 12 same-cycle groups formed with no_attach set", board.groups_closed - groups_before));
    end

    // misses: the repeat waits for the line requested for the original
    for (int i = 0; i < 8; i++) begin
      bit        no_attach;
      bit [33:0] line;
      int        first;
      int        second;
      no_attach = i < 4;
      send(i % 4, attach_write(6, make_desc(fresh_base(), 6, 6, 0, 0), no_attach));
      wait_idle(8);
      line = line_of(6, 5, 5);
      l1.unwatch();
      void'(l1.watch(line));
      l1_timing(20 + i, 20 + i, 0, 0, 0, 100);
      first = (i + 1) % 4;
      second = (i + 2 + i / 4) % 4;
      repeat_case(6, 5, 5, 500 + i, first, second, 0, 1 + (3 * i) % 6, !no_attach, 0,
                  $sformatf("miss %0d", i));
      expect_requests(line, 1, $sformatf("miss %0d, line of a quad and its repeat", i));
    end
    l1.unwatch();
    l1_timing(4, 12, 0, 0, 0, 100);

    // hit latency with attaching on and off
    send(0, attach_write(2, make_desc(fresh_base(), 6, 6, 0, 0), 0));
    wait_idle();
    worst = '{-1, -1};
    for (int corner = 0; corner < 2; corner++) begin
      for (int p = 0; p < 4; p++) begin
        for (int shift = 0; shift < 2; shift++) begin
          int    x;
          int    y;
          string where;
          x = corner ? 8 * p + 3 : 8 * p + 1;
          y = corner ? 7 : 5;
          where = corner ? "tile corner" : "mid-tile";
          for (int state = 0; state < 2; state++) begin
            send((p + 1) % 4, attach_write(3, shadow[3], state));
            wait_idle(8);
            send(p, quad_at(2, x, y, 1 + 2 * shift + 4 * state));
            wait_idle(30);
            board.last_latency = -1;
            send(p, delayed(quad_at(2, x, y, 2 + 2 * shift + 4 * state), shift));
            wait_idle(30);
            latency[state] = board.last_latency;
            if (latency[state] < 0) begin
              fail("no latency measured");
              continue;
            end
            $display("BENCH no_attach %0d latency port %0d %s, offered %0d cycles after idle: %0d cycles", state, p,
                     where, shift, latency[state]);
            if (latency[state] > HitLatencyLimit) begin
              fail($sformatf("uncontended hit on port %0d (%s, no_attach %0d) took %0d cycles, limit %0d", p,
                             where, state, latency[state], HitLatencyLimit));
            end
            if (latency[state] > worst[state]) begin
              worst[state] = latency[state];
            end
          end
          if (latency[0] != latency[1]) begin
            fail($sformatf("hit on port %0d (%s, offered %0d cycles after idle) took %0d cycles with attaching on and %0d with it off",
                           p, where, shift, latency[0], latency[1]));
          end
        end
      end
    end
    $display("BENCH no_attach hit latency: worst %0d cycles with attaching on, %0d with it off", worst[0], worst[1]);

    // random traffic with attaching off, then with the bit toggled
    for (int d = 0; d < 4; d++) begin
      send(d, attach_write(d, random_desc(), d == 3));
    end
    wait_idle();
    gen_desc_count = 4;
    gen_window = 12;
    gen_write_percent = 0;
    gen_repeat_percent = 45;
    gen_pair_percent = 60;
    gen_offer_percent = 80;
    set_ready(READY_DROP, 60);
    traffic(1);
    cycles(1500);
    for (int k = 0; k < 16; k++) begin
      int port;
      int index;
      port = int'(rng.below(4));
      index = int'(rng.below(4));
      send(port, attach_write(index, random_desc(), k % 2));
      cycles(int'(rng.range(40, 120)));
    end
    traffic(0);
    wait_idle();
    set_ready(READY_ALWAYS);

    // reset value after writes that set the bit
    send(1, attach_write(5, random_desc(), 1));
    wait_idle(8);
    repeat_case(0, 9, 9, 600, 2, 3, 0, 2, 0, 1, "no_attach set before a reset");
    apply_reset(4);
    repeat_case(0, 3, 3, 610, 2, 3, 0, 2, 1, 1, "after a reset that followed a write with no_attach set");
    send(3, attach_write(4, random_desc(), 1));
    cycles(2);
    apply_reset(4);
    repeat_case(0, 3, 3, 620, 0, 1, 0, 4, 1, 1, "after a reset right behind a write with no_attach set");

    $display("BENCH no_attach: %0d repeats judged to attach, %0d to take lookups of their own", repeats_attached,
             repeats_alone);
    if (repeats_attached != 33 || repeats_alone != 39) begin
      fail("no_attach run judged other repeats than the 33 and 39 it sends");
    end
  endtask

  // START AND END
  task automatic finish_run();
    $display("BENCH SUMMARY run %s seed %0d: %0d cycles, %0d quads, %0d new, %0d writes, %0d results, %0d merge groups (%0d answered apart), %0d lines requested, %0d pt checks",
             test_name, seed, cycle, board.quads_accepted, board.quads_new, board.writes_accepted,
             board.results, board.groups_closed, board.groups_split, l1.lines_requested, pt.checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish(0);
  endtask

  initial begin
    bit [63:0] seed_arg;
    reset_request = 1;
    in_reset = 0;
    reset_seen = 0;
    trusted = 0;
    closed = 0;
    reset_first = 0;
    reset_last = 0;
    cycle = 0;
    progress_cycle = 0;
    region_next = 1024;
    workload_on = 0;
    workload_new = 0;
    workload_repeat = 0;
    scan_en = 0;
    test_mode = 0;
    shift_request = 0;
    shift_blind = 0;
    shift_reset = 0;
    shift_cycles = 0;
    rst_n = 0;
    req_valid = 0;
    ret_ready = 0;
    fill_req_ready = 0;
    fill_rsp_valid = 0;
    fill_rsp_data = '0;
    pt_in = '0;
    scan_in = 0;
    for (int p = 0; p < 4; p++) begin
      req_desc[p] = 0;
      req_tag[p] = 0;
      req_u[p] = '0;
      req_v[p] = '0;
      ret_ready_prev[p] = 0;
      gen_on[p] = 0;
    end
    for (int d = 0; d < 8; d++) begin
      shadow[d] = '0;
    end
    gen_offer_percent = 50;
    gen_write_percent = 0;
    gen_repeat_percent = 20;
    gen_pair_percent = 10;
    gen_conflict_percent = 10;
    gen_split_percent = 4;
    gen_far_percent = 8;
    gen_extreme_percent = 4;
    gen_window = 16;
    gen_desc_count = 1;
    gen_pool_wide = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "missing";
    end
    seed_arg = 1;
    void'($value$plusargs("seed=%d", seed_arg));
    seed = seed_arg;
    cycle_limit = 200000;

    rng = new(seed);
    board = new();
    l1 = new(seed);
    pt = new(seed);
    for (int p = 0; p < 4; p++) begin
      core[p] = new(p, seed);
    end
    for (int b = 0; b < 4; b++) begin
      gen_base_pool[b] = (34'(b + 1) << 25) + 34'(rng.below(1 << 20));
    end
    gen_base_pool[3] = 34'h3_ffff_f000 + 34'(rng.below(2048));
    $display("BENCH START run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "vectors":     test_vectors();
      "misses":      test_misses();
      "merges":      test_merges();
      "pending":     test_pending();
      "descriptors": test_descriptors();
      "addressing":  test_addressing();
      "reset":       test_reset();
      "random":      test_random();
      "no_attach":   test_no_attach();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    // drained, fill buffer empty, every tag back
    traffic(0);
    workload_on = 0;
    set_ready(READY_RANDOM, 50);
    wait_idle(60);
    if (l1.credits != 4) begin
      fail($sformatf("fill link idle with %0d credits at the L1, expected 4", l1.credits));
    end
    for (int p = 0; p < 4; p++) begin
      if (core[p].outstanding() != 0) begin
        fail($sformatf("core %0d still waits for %0d results", p, core[p].outstanding()));
      end
    end
    if (board.results == 0) begin
      fail("run ended without a single result");
    end
    finish_run();
  end

endmodule
