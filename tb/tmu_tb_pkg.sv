`timescale 1ns/1ps

package tmu_tb_pkg;

  // REPORTING
  int unsigned error_count = 0;
  longint now_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", now_cycle, message);
    end
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a run repeats exactly in every
  // simulator and whatever a netlist run does to $urandom.
  class rng_t;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0) begin
        return 0;
      end
      value = next();
      return int'(value % 64'(limit));
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return int'(below(100)) < percent;
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[63:32];
    endfunction
  endclass

  // DESCRIPTORS AND PACKETS
  typedef struct packed {
    logic        clamp_v;
    logic        clamp_u;
    logic [3:0]  log2_height;
    logic [3:0]  log2_width;
    logic [33:0] base;
  } desc_t;    // bit order of reqN_u[43:0]

  typedef struct {
    bit        hdr;
    bit [2:0]  desc;
    bit [95:0] u;
    bit [95:0] v;
    int        delay;    // idle cycles before the offer
    int        vector;   // vector file entry, -1 for none
  } packet_t;

  function automatic desc_t make_desc(bit [33:0] base, int log2_width, int log2_height,
                                      bit clamp_u, bit clamp_v);
    desc_t d;
    d.base = base;
    d.log2_width = 4'(log2_width);
    d.log2_height = 4'(log2_height);
    d.clamp_u = clamp_u;
    d.clamp_v = clamp_v;
    return d;
  endfunction

  function automatic packet_t write_packet(int index, desc_t d);
    packet_t p;
    p.hdr = 1;
    p.desc = 3'(index);
    p.u = 96'(d);
    p.v = '0;
    p.delay = 0;
    p.vector = -1;
    return p;
  endfunction

  function automatic packet_t quad_packet(int index, bit [95:0] u, bit [95:0] v);
    packet_t p;
    p.hdr = 0;
    p.desc = 3'(index);
    p.u = u;
    p.v = v;
    p.delay = 0;
    p.vector = -1;
    return p;
  endfunction

  // COORDINATES
  // Raw 16.8 value whose footprint starts at texel t with weight w.
  function automatic bit [23:0] coord(int texel, int weight);
    int raw;
    raw = texel * 256 + 128 + weight;
    return 24'(raw);
  endfunction

  function automatic bit [95:0] pack4(bit [23:0] c0, bit [23:0] c1, bit [23:0] c2, bit [23:0] c3);
    return {c3, c2, c1, c0};
  endfunction

  // TEXTURE MEMORY
  function automatic bit [7:0] mem_byte(bit [33:0] line, int k);
    bit [31:0] x;
    bit [31:0] h;
    bit [31:0] sum;
    x = line[31:0] ^ {30'b0, line[33:32]};
    h = x * 32'h9e37_79b1;
    sum = (h >> (k % 24)) + 32'(29 * k);
    return sum[7:0];
  endfunction

  function automatic bit [255:0] mem_beat(bit [33:0] line, int beat);
    bit [255:0] data;
    for (int j = 0; j < 32; j++) begin
      data[8*j +: 8] = mem_byte(line, 32 * beat + j);
    end
    return data;
  endfunction

  // ADDRESSING
  function automatic int size_log2(bit [3:0] field);
    return field > 12 ? 12 : int'(field);
  endfunction

  function automatic int map_coord(int x, bit [3:0] log2_field, bit clamp);
    int lg;
    int size;
    lg = size_log2(log2_field);
    size = 1 << lg;
    if (clamp) begin
      if (x < 0) begin
        return 0;
      end
      if (x > size - 1) begin
        return size - 1;
      end
      return x;
    end
    return x & (size - 1);
  endfunction

  function automatic bit [33:0] texel_line(desc_t d, int x, int y);
    int tile_log2;
    bit [63:0] line;
    tile_log2 = size_log2(d.log2_width) - 2;
    if (tile_log2 < 0) begin
      tile_log2 = 0;
    end
    line = 64'(d.base) + (64'(y >> 2) << tile_log2) + 64'(x >> 2);
    return line[33:0];
  endfunction

  function automatic bit [31:0] texel(desc_t d, int x, int y);
    bit [33:0] line;
    int offset;
    bit [31:0] t;
    line = texel_line(d, x, y);
    offset = 16 * (y % 4) + 4 * (x % 4);
    for (int b = 0; b < 4; b++) begin
      t[8*b +: 8] = mem_byte(line, offset + b);
    end
    return t;
  endfunction

  function automatic int texel_of(bit [23:0] raw);
    int value;
    value = int'($signed(raw)) - 128;
    return value >>> 8;
  endfunction

  function automatic int weight_of(bit [23:0] raw);
    int value;
    value = int'($signed(raw)) - 128;
    return value & 255;
  endfunction

  // FILTER
  function automatic bit [31:0] filter_pixel(desc_t d, bit [23:0] u, bit [23:0] v);
    int x0;
    int x1;
    int y0;
    int y1;
    int wx;
    int wy;
    bit [31:0] t00;
    bit [31:0] t10;
    bit [31:0] t01;
    bit [31:0] t11;
    bit [31:0] result;
    int h0;
    int h1;
    int c;
    x0 = texel_of(u);
    y0 = texel_of(v);
    wx = weight_of(u);
    wy = weight_of(v);
    x1 = map_coord(x0 + 1, d.log2_width, d.clamp_u);
    x0 = map_coord(x0, d.log2_width, d.clamp_u);
    y1 = map_coord(y0 + 1, d.log2_height, d.clamp_v);
    y0 = map_coord(y0, d.log2_height, d.clamp_v);
    t00 = texel(d, x0, y0);
    t10 = texel(d, x1, y0);
    t01 = texel(d, x0, y1);
    t11 = texel(d, x1, y1);
    for (int ch = 0; ch < 4; ch++) begin
      h0 = int'(t00[8*ch +: 8]) * (256 - wx) + int'(t10[8*ch +: 8]) * wx;
      h1 = int'(t01[8*ch +: 8]) * (256 - wx) + int'(t11[8*ch +: 8]) * wx;
      c = (h0 * (256 - wy) + h1 * wy + 32768) >> 16;
      result[8*ch +: 8] = 8'(c);
    end
    return result;
  endfunction

  function automatic bit [127:0] filter_quad(desc_t d, bit [95:0] u, bit [95:0] v);
    bit [127:0] result;
    for (int p = 0; p < 4; p++) begin
      result[32*p +: 32] = filter_pixel(d, u[24*p +: 24], v[24*p +: 24]);
    end
    return result;
  endfunction

  // CACHE GEOMETRY
  function automatic bit [5:0] set_of(bit [33:0] line);
    return line[5:0] ^ {line[10:6], 1'b0};
  endfunction

endpackage
