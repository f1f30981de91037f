`timescale 1ns/1ps

package tmu_scoreboard_pkg;
  import tmu_tb_pkg::*;

  typedef struct {
    bit [95:0] u;
    bit [95:0] v;
    bit [2:0]  desc;
    int        epoch;
  } quad_key_t;

  function automatic bit same_key(quad_key_t a, quad_key_t b);
    return a.u == b.u && a.v == b.v && a.desc == b.desc && a.epoch == b.epoch;
  endfunction

  class scoreboard;
    // REFERENCE STATE
    desc_t desc[8];
    int epoch[8];

    // OUTSTANDING QUADS, BY PORT AND TAG
    bit        live[4][256];
    bit [127:0] expected[4][256];
    bit        has_file[4][256];
    bit [127:0] file_value[4][256];
    longint    accepted_at[4][256];
    quad_key_t key[4][256];
    int        group[4][256];
    int        live_list[$];       // port * 256 + tag

    // MERGE GROUPS
    bit        strict_merge;
    int        group_next;
    int        group_left[int];
    longint    group_cycle[int];
    bit        group_split[int];

    // COUNTS
    longint quads_accepted;
    longint quads_new;
    longint writes_accepted;
    longint results;
    longint groups_closed;
    longint groups_split;
    longint last_delivery;
    int     last_latency;
    int     max_latency;

    // accepted quads in order, for the figures
    longint accept_log_cycle[$];
    bit     accept_log_new[$];
    bit     logging;

    function new();
      strict_merge = 0;
      group_next = 1;
      logging = 0;
      quads_accepted = 0;
      quads_new = 0;
      writes_accepted = 0;
      results = 0;
      groups_closed = 0;
      groups_split = 0;
      last_delivery = 0;
      last_latency = -1;
      max_latency = -1;
      reset_state();
    endfunction

    function void reset_state();
      for (int d = 0; d < 8; d++) begin
        desc[d] = '0;
        epoch[d] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 256; t++) begin
          live[p][t] = 0;
          has_file[p][t] = 0;
          group[p][t] = 0;
        end
      end
      live_list.delete();
      group_left.delete();
      group_cycle.delete();
      group_split.delete();
    endfunction

    function int outstanding();
      return live_list.size();
    endfunction

    function bit in_flight(quad_key_t k);
      foreach (live_list[i]) begin
        int p;
        int t;
        p = live_list[i] / 256;
        t = live_list[i] % 256;
        if (same_key(key[p][t], k)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Packets of one cycle, in port order.
    function void accept_cycle(longint cycle, bit taken[4], packet_t pkt[4], bit [7:0] tag[4]);
      quad_key_t cycle_key[4];
      bit is_quad[4];
      int cycle_group[4];
      for (int p = 0; p < 4; p++) begin
        is_quad[p] = 0;
        cycle_group[p] = 0;
        if (!taken[p]) begin
          continue;
        end
        if (pkt[p].hdr) begin
          desc[pkt[p].desc] = desc_t'(pkt[p].u[43:0]);
          epoch[pkt[p].desc]++;
          writes_accepted++;
          continue;
        end
        cycle_key[p].u = pkt[p].u;
        cycle_key[p].v = pkt[p].v;
        cycle_key[p].desc = pkt[p].desc;
        cycle_key[p].epoch = epoch[pkt[p].desc];
        is_quad[p] = 1;
        add(p, tag[p], cycle_key[p], cycle);
      end

      // equal quads taken in one cycle
      for (int p = 0; p < 4; p++) begin
        if (!is_quad[p] || cycle_group[p] != 0) begin
          continue;
        end
        for (int q = p + 1; q < 4; q++) begin
          if (is_quad[q] && cycle_group[q] == 0 && same_key(cycle_key[q], cycle_key[p])) begin
            if (cycle_group[p] == 0) begin
              cycle_group[p] = group_next++;
              group[p][tag[p]] = cycle_group[p];
              group_left[cycle_group[p]] = 1;
              group_cycle[cycle_group[p]] = -1;
              group_split[cycle_group[p]] = 0;
            end
            cycle_group[q] = cycle_group[p];
            group[q][tag[q]] = cycle_group[p];
            group_left[cycle_group[p]]++;
          end
        end
      end
    endfunction

    function void add(int p, bit [7:0] t, quad_key_t k, longint cycle);
      bit fresh;
      if (live[p][t]) begin
        fail($sformatf("bench reused tag %0d on port %0d while outstanding", t, p));
      end
      fresh = !in_flight(k);
      live[p][t] = 1;
      key[p][t] = k;
      expected[p][t] = filter_quad(desc[k.desc], k.u, k.v);
      has_file[p][t] = 0;
      accepted_at[p][t] = cycle;
      group[p][t] = 0;
      live_list.push_back(p * 256 + int'(t));
      quads_accepted++;
      if (fresh) begin
        quads_new++;
      end
      if (logging) begin
        accept_log_cycle.push_back(cycle);
        accept_log_new.push_back(fresh);
      end
    endfunction

    function void expect_file(int p, bit [7:0] t, bit [127:0] value);
      if (!live[p][t]) begin
        fail($sformatf("no quad with tag %0d on port %0d to attach a vector to", t, p));
        return;
      end
      has_file[p][t] = 1;
      file_value[p][t] = value;
      if (value != expected[p][t]) begin
        fail($sformatf("bench model and vector file differ for port %0d tag %0d: model %h file %h",
                       p, t, expected[p][t], value));
      end
    endfunction

    function void deliver(int p, bit [7:0] t, bit [127:0] data, longint cycle);
      int g;
      int latency;
      if (!live[p][t]) begin
        fail($sformatf("ret%0d delivered tag %0d, which has no outstanding quad", p, t));
        return;
      end
      if (data != expected[p][t]) begin
        fail($sformatf("ret%0d tag %0d (accepted in cycle %0d, desc %0d): expected %h, seen %h",
                       p, t, accepted_at[p][t], key[p][t].desc, expected[p][t], data));
      end
      if (has_file[p][t] && data != file_value[p][t]) begin
        fail($sformatf("ret%0d tag %0d differs from the vector file: file %h, seen %h",
                       p, t, file_value[p][t], data));
      end
      latency = int'(cycle - accepted_at[p][t]);
      last_latency = latency;
      if (latency > max_latency) begin
        max_latency = latency;
      end
      g = group[p][t];
      if (g != 0) begin
        if (group_cycle[g] < 0) begin
          group_cycle[g] = cycle;
        end else if (group_cycle[g] != cycle) begin
          group_split[g] = 1;
        end
        group_left[g]--;
        if (group_left[g] == 0) begin
          groups_closed++;
          if (group_split[g]) begin
            groups_split++;
            if (strict_merge) begin
              fail($sformatf("equal quads taken in one cycle were answered in different cycles (port %0d tag %0d)",
                             p, t));
            end
          end
          group_left.delete(g);
          group_cycle.delete(g);
          group_split.delete(g);
        end
      end
      live[p][t] = 0;
      has_file[p][t] = 0;
      foreach (live_list[i]) begin
        if (live_list[i] == p * 256 + int'(t)) begin
          live_list.delete(i);
          break;
        end
      end
      results++;
      last_delivery = cycle;
    endfunction

    function string describe_live();
      string s;
      s = "";
      foreach (live_list[i]) begin
        int p;
        int t;
        if (i >= 8) begin
          s = {s, " ..."};
          break;
        end
        p = live_list[i] / 256;
        t = live_list[i] % 256;
        s = {s, $sformatf(" port %0d tag %0d (cycle %0d)", p, t, accepted_at[p][t])};
      end
      return s;
    endfunction
  endclass

endpackage
