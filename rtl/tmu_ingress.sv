// Two-entry request buffer of one core port.
module tmu_ingress (
  input  logic        clk,
  input  logic        rst_q1,
  input  logic        rst_q2,
  input  logic        checks_on,
  input  logic        test_mode,

  // request port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_hdr,
  input  logic [2:0]  req_desc,
  input  logic [7:0]  req_tag,
  input  logic [95:0] req_u,
  input  logic [95:0] req_v,

  // descriptor-write numbering
  output logic        in_write,
  input  logic [3:0]  in_seq,

  // head to the arbiter
  output logic        head_valid,
  output logic        head_hdr,
  output logic [2:0]  head_desc,
  output logic [7:0]  head_tag,
  output logic [95:0] head_u,
  output logic [95:0] head_v,
  output logic [3:0]  head_seq,
  input  logic        head_pop
);

  typedef struct packed {
    logic        hdr;
    logic [2:0]  desc;
    logic [7:0]  tag;
    logic [95:0] u;
    logic [95:0] v;
    logic [3:0]  seq;
  } entry_t;

  logic   ready_q;
  logic   head_valid_q;
  logic   second_valid_q;
  entry_t head_q;
  entry_t second_q;
  entry_t incoming;

  logic push;
  logic head_load;
  logic second_load;
  logic head_valid_d;
  logic second_valid_d;

  assign push = req_valid & ready_q;
  assign in_write = push & req_hdr;

  assign incoming.hdr = req_hdr;
  assign incoming.desc = req_desc;
  assign incoming.tag = req_tag;
  assign incoming.u = req_u;
  assign incoming.v = req_v;
  assign incoming.seq = in_seq;

  // OCCUPANCY
  assign head_valid_d = (head_valid_q & ~head_pop) | second_valid_q | push;
  assign second_valid_d = ~head_pop & (second_valid_q | (push & head_valid_q));
  assign head_load = (~head_valid_q | head_pop) & (second_valid_q | push);
  assign second_load = push & head_valid_q & ~head_pop;

  // Ready is promised one cycle ahead, so it closes as soon as both entries will be full,
  // and stays closed while either reset stage is low.
  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_d;
      second_valid_q <= second_valid_d;
    end
    ready_q <= rst_q1 & rst_q2 & ~(head_valid_d & second_valid_d);
  end

  // ENTRIES
  logic head_clk;
  logic second_clk;

  tmu_icg u_head_icg (
    .clk       (clk),
    .en        (head_load),
    .test_mode (test_mode),
    .gclk      (head_clk)
  );

  tmu_icg u_second_icg (
    .clk       (clk),
    .en        (second_load),
    .test_mode (test_mode),
    .gclk      (second_clk)
  );

  // The head source depends only on the registered second valid, not on the late pop.
  always_ff @(posedge head_clk) begin
    head_q <= second_valid_q ? second_q : incoming;
  end

  always_ff @(posedge second_clk) begin
    second_q <= incoming;
  end

  assign req_ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_hdr = head_q.hdr;
  assign head_desc = head_q.desc;
  assign head_tag = head_q.tag;
  assign head_u = head_q.u;
  assign head_v = head_q.v;
  assign head_seq = head_q.seq;

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(head_pop && !head_valid_q));
      assert (!(push && head_valid_q && second_valid_q));
    end
  end

endmodule
