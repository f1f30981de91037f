`timescale 1ns/1ps

package tmu_core_pkg;
  import tmu_tb_pkg::*;

  typedef enum int {
    READY_ALWAYS,     // high in every cycle
    READY_RANDOM,     // random whenever the hold rule allows a change
    READY_DROP,       // high, with single-cycle drops right after a delivery
    READY_PARITY,     // raised only in cycles of one parity, then held
    READY_LOW         // low unless the hold rule keeps it high
  } ready_mode_t;

  class core_model;
    int port;
    rng_t rng;

    // REQUEST SIDE
    packet_t queue[$];
    bit offering;
    packet_t offer;
    bit [7:0] offer_tag;
    int idle_left;
    bit hidden;
    bit busy[256];
    bit [7:0] tag_next;
    int hide_percent;       // chance that a waiting offer is dropped for a cycle
    int change_percent;     // chance that a waiting offer is swapped for the next packet

    // RETURN SIDE
    ready_mode_t ready_mode;
    int ready_percent;
    int parity;
    bit ready_now;
    bit ready_prev;
    bit valid_prev;

    // DRIVEN VALUES OF THIS CYCLE
    bit req_valid;
    bit req_hdr;
    bit [2:0] req_desc;
    bit [7:0] req_tag;
    bit [95:0] req_u;
    bit [95:0] req_v;

    function new(int port_index, bit [63:0] seed);
      port = port_index;
      rng = new(seed ^ (64'(port_index + 1) << 40));
      offering = 0;
      idle_left = 0;
      hidden = 0;
      tag_next = 8'(port_index * 61);
      hide_percent = 0;
      change_percent = 0;
      ready_mode = READY_ALWAYS;
      ready_percent = 50;
      parity = port_index % 2;
      ready_now = 0;
      ready_prev = 0;
      valid_prev = 0;
      for (int t = 0; t < 256; t++) begin
        busy[t] = 0;
      end
    endfunction

    function void push(packet_t p);
      queue.push_back(p);
    endfunction

    function bit idle();
      return !offering && queue.size() == 0;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      for (int t = 0; t < 256; t++) begin
        count += int'(busy[t]);
      end
      return count;
    endfunction

    // Tags go round so that a tag is reused as late as possible.
    function bit [7:0] free_tag();
      for (int i = 0; i < 256; i++) begin
        bit [7:0] t;
        t = tag_next + 8'(i);
        if (!busy[t] && !(offering && offer_tag == t)) begin
          tag_next = t + 1;
          return t;
        end
      end
      fail($sformatf("core %0d has no free tag", port));
      return 0;
    endfunction

    // Every draw is taken in every cycle and in its own statement, so that
    // runs stay equal across simulators.
    function void drive(longint cycle);
      bit obliged;
      bit change_draw;
      bit hide_draw;
      bit ready_draw;

      change_draw = rng.chance(change_percent);

      // offer
      if (!offering && idle_left > 0) begin
        idle_left--;
      end else if (!offering && queue.size() > 0) begin
        if (queue[0].delay > 0) begin
          idle_left = queue[0].delay - 1;
          queue[0].delay = 0;
        end else begin
          offer = queue.pop_front();
          offer_tag = offer.hdr ? 8'(rng.below(256)) : free_tag();
          offering = 1;
        end
      end else if (offering && queue.size() > 0 && change_percent > 0 && change_draw) begin
        packet_t other;
        other = queue.pop_front();
        queue.push_front(offer);
        offer = other;
        if (!offer.hdr) begin
          offer_tag = free_tag();
        end
      end
      hide_draw = rng.chance(hide_percent);
      hidden = offering && hide_draw;
      req_valid = offering && !hidden;
      req_hdr = offer.hdr;
      req_desc = offer.desc;
      req_tag = offer_tag;
      req_u = offer.u;
      req_v = offer.v;
      if (!req_valid) begin
        req_hdr = rng.chance(50);
        req_desc = 3'(rng.below(8));
        req_tag = 8'(rng.below(256));
      end

      // early ready
      obliged = ready_prev && !valid_prev;
      ready_draw = rng.chance(ready_percent);
      case (ready_mode)
        READY_ALWAYS: ready_now = 1;
        READY_RANDOM: ready_now = obliged || ready_draw;
        READY_DROP:   ready_now = obliged || !(valid_prev && ready_draw);
        READY_PARITY: ready_now = obliged || (int'(cycle % 2) == parity && ready_draw);
        default:      ready_now = obliged;
      endcase
    endfunction

    // Called after the edge that ends the cycle. taken: the packet moved;
    // counted: the bench expects a result for it; released: results were
    // dropped by a reset, so no ready has to be held.
    function void observe(bit taken, bit counted, bit ret_valid, bit [7:0] ret_tag,
                          bit released, bit judge);
      if (taken) begin
        if (!offer.hdr && counted) begin
          busy[offer_tag] = 1;
        end
        offering = 0;
        idle_left = 0;
      end
      if (ret_valid && judge) begin
        busy[ret_tag] = 0;
      end

      // hold rule of the early ready, on the core side
      if (judge && ready_prev && !valid_prev && !ready_now) begin
        fail($sformatf("core %0d dropped ret%0d_ready before a delivery", port, port));
      end
      ready_prev = released ? 1'b0 : ready_now;
      valid_prev = ret_valid && judge;
    endfunction

    function void forget_results();
      for (int t = 0; t < 256; t++) begin
        busy[t] = 0;
      end
    endfunction
  endclass

endpackage
