`timescale 1ns/1ps

package tmu_l1_pkg;
  import tmu_tb_pkg::*;

  typedef struct {
    bit [33:0] line;
    longint    due;         // first cycle in which beat 0 may go
    int        gap;         // idle cycles between beat 0 and beat 1
  } response_t;

  typedef struct {
    bit [33:0] line;
    bit        open;        // beat 1 not yet sent
    longint    last_beat;   // cycle of beat 1
  } request_t;

  class l1_model;
    rng_t rng;

    // KNOBS
    int req_ready_percent;
    int latency_min;
    int latency_max;
    int gap_min;
    int gap_max;
    int line_gap_min;
    int line_gap_max;
    longint line_allowance;     // lines that may start, -1 for no limit

    // STATE
    int credits;
    response_t responses[$];
    request_t history[$];
    int beat_next;
    longint beat_earliest;
    longint lines_started;
    longint lines_requested;
    longint beats_sent;
    longint credit_pulses;
    bit offer_prev;
    bit taken_prev;
    bit [39:0] addr_prev;

    // lines watched by a directed test
    bit [33:0] watch_line[$];
    int watch_count[$];

    // every line taken while a directed test logs them
    bit        logging;
    bit [33:0] taken_lines[$];

    // DRIVEN VALUES OF THIS CYCLE
    bit req_ready;
    bit rsp_valid;
    bit rsp_beat;
    bit [255:0] rsp_data;

    function new(bit [63:0] seed);
      rng = new(seed ^ 64'h0123_4567_89ab_cdef);
      req_ready_percent = 100;
      latency_min = 4;
      latency_max = 12;
      gap_min = 0;
      gap_max = 0;
      line_gap_min = 0;
      line_gap_max = 0;
      line_allowance = -1;
      logging = 0;
      clear();
    endfunction

    function void clear();
      credits = 4;
      responses.delete();
      history.delete();
      beat_next = 0;
      beat_earliest = 0;
      offer_prev = 0;
      taken_prev = 0;
      addr_prev = 0;
      rsp_valid = 0;
    endfunction

    function bit idle();
      return responses.size() == 0 && beat_next == 0;
    endfunction

    function int watch(bit [33:0] line);
      watch_line.push_back(line);
      watch_count.push_back(0);
      return watch_line.size() - 1;
    endfunction

    function int requests_of(bit [33:0] line);
      for (int i = 0; i < watch_line.size(); i++) begin
        if (watch_line[i] == line) begin
          return watch_count[i];
        end
      end
      return -1;
    endfunction

    function void unwatch();
      watch_line.delete();
      watch_count.delete();
    endfunction

    function void drive(longint cycle, bit rst_n, bit judge);
      bit [31:0] filler;
      req_ready = rng.chance(req_ready_percent);
      rsp_valid = 0;
      filler = rng.word();
      rsp_data = {8{filler}};
      if (!rst_n || !judge || responses.size() == 0 || credits == 0 || cycle < beat_earliest) begin
        return;
      end
      if (cycle < responses[0].due) begin
        return;
      end
      if (beat_next == 0 && line_allowance >= 0 && lines_started >= line_allowance) begin
        return;
      end
      rsp_valid = 1;
      rsp_beat = beat_next[0];
      rsp_data = mem_beat(responses[0].line, beat_next);
    endfunction

    function void observe(longint cycle, bit rst_n, bit judge, bit fill_req_valid,
                          bit [39:0] fill_req_addr, bit credit);
      bit taken;
      bit starts;
      bit [33:0] line;

      // the link is reset with the block
      if (!rst_n) begin
        clear();
        return;
      end
      if (!judge) begin
        return;
      end

      // response beats
      if (rsp_valid) begin
        if (credits <= 0) begin
          fail("L1 model sent a beat without a credit");
        end
        credits--;
        beats_sent++;
        if (beat_next == 0) begin
          lines_started++;
          beat_next = 1;
          beat_earliest = cycle + 1 + responses[0].gap;
        end else begin
          for (int i = 0; i < history.size(); i++) begin
            if (history[i].open && history[i].line == responses[0].line) begin
              history[i].open = 0;
              history[i].last_beat = cycle;
              break;
            end
          end
          void'(responses.pop_front());
          beat_next = 0;
          beat_earliest = cycle + 1 + rng.range(line_gap_min, line_gap_max);
        end
      end

      // credits
      if (credit) begin
        credits++;
        credit_pulses++;
        if (credits > 4) begin
          fail($sformatf("fill_rsp_credit pulsed with no beat to free (%0d beats, %0d pulses)",
                         beats_sent, credit_pulses));
          credits = 4;
        end
      end

      // request offer held until taken
      if (offer_prev && !taken_prev) begin
        if (!fill_req_valid) begin
          fail($sformatf("fill request for line %h withdrawn before it was taken", addr_prev[39:6]));
        end else if (fill_req_addr != addr_prev) begin
          fail($sformatf("fill request changed from line %h to %h before it was taken",
                         addr_prev[39:6], fill_req_addr[39:6]));
        end
      end
      taken = fill_req_valid && req_ready;
      starts = fill_req_valid && !(offer_prev && !taken_prev);
      line = fill_req_addr[39:6];
      if (fill_req_valid && fill_req_addr[5:0] != 0) begin
        fail($sformatf("fill_req_addr %h has bits [5:0] set", fill_req_addr));
      end

      // A request made from the cycle after beat 1 of the earlier one is
      // legal only once that line has left the fill buffer, which the bench
      // cannot see, so only earlier offers count as repeats.
      if (starts) begin
        for (int i = 0; i < history.size(); i++) begin
          if (history[i].line == line && (history[i].open || cycle <= history[i].last_beat + 1)) begin
            if (history[i].open) begin
              fail($sformatf("line %h requested again while its earlier request is outstanding", line));
            end else begin
              fail($sformatf("line %h requested again while its response is in the fill buffer", line));
            end
          end
        end
      end
      if (taken) begin
        response_t r;
        request_t h;
        r.line = line;
        r.due = cycle + 1 + rng.range(latency_min, latency_max);
        r.gap = rng.range(gap_min, gap_max);
        responses.push_back(r);
        h.line = line;
        h.open = 1;
        h.last_beat = 0;
        history.push_back(h);
        if (history.size() > 48) begin
          void'(history.pop_front());
        end
        lines_requested++;
        if (logging) begin
          taken_lines.push_back(line);
        end
        for (int i = 0; i < watch_line.size(); i++) begin
          if (watch_line[i] == line) begin
            watch_count[i]++;
          end
        end
      end
      offer_prev = fill_req_valid;
      taken_prev = taken;
      addr_prev = fill_req_addr;
    endfunction
  endclass

endpackage
