// Round-robin arbiter with same-cycle merge, recent-request attach and lookup ids.
module tmu_arb (
  input  logic             clk,
  input  logic             rst_q2,
  input  logic             checks_on,
  input  logic             test_mode,
  input  logic             stall_q,
  input  logic             phase_q,
  input  logic             fe_hold,
  input  logic             launch_hold,

  // lookup ids returned by RET
  input  logic             id_free_valid,
  input  logic [3:0]       id_free,

  // ingress write side
  input  logic [3:0]       in_write,
  output logic [3:0][3:0]  in_seq,

  // ingress heads
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_hdr,
  input  logic [3:0][2:0]  head_desc,
  input  logic [3:0][7:0]  head_tag,
  input  logic [3:0][95:0] head_u,
  input  logic [3:0][95:0] head_v,
  input  logic [3:0][3:0]  head_seq,
  output logic [3:0]       head_pop,

  // ARB output register
  output logic             arb_lookup,
  output logic             arb_write,
  output logic [2:0]       arb_desc,
  output logic [3:0]       arb_id,
  output logic [95:0]      arb_u,
  output logic [95:0]      arb_v,

  // requester table writes
  output logic [3:0]       req_wr_valid,
  output logic [3:0][3:0]  req_wr_id,
  output logic [3:0][7:0]  req_wr_tag
);

  localparam int RrbAge = 6;    // unstalled cycles an entry stays open

  typedef struct packed {
    logic [2:0]  desc;
    logic [95:0] u;
    logic [95:0] v;
  } key_t;

  logic advance;
  assign advance = ~stall_q & ~fe_hold;

  // WRITE NUMBERING
  // Packets accepted in one cycle are ordered by port, port 0 first. The count plus 0 to 4
  // is formed from the register alone, and each port's write then moves the choice along
  // by one in a single select, so the port inputs see four selects and no carry chain.
  logic [3:0]      write_count_q;
  logic [4:0][3:0] after_none;     // write_count_q + k
  logic [3:0][3:0] after_port0;    // k writes more, counted from after port 0
  logic [2:0][3:0] after_port1;
  logic [1:0][3:0] after_port2;
  logic [3:0]      after_port3;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      after_none[k] = write_count_q + 4'(k);
    end
    for (int k = 0; k < 4; k++) begin
      after_port0[k] = in_write[0] ? after_none[k + 1] : after_none[k];
    end
    for (int k = 0; k < 3; k++) begin
      after_port1[k] = in_write[1] ? after_port0[k + 1] : after_port0[k];
    end
    for (int k = 0; k < 2; k++) begin
      after_port2[k] = in_write[2] ? after_port1[k + 1] : after_port1[k];
    end
    after_port3 = in_write[3] ? after_port2[1] : after_port2[0];
  end

  assign in_seq[0] = write_count_q;
  assign in_seq[1] = after_port0[0];
  assign in_seq[2] = after_port1[0];
  assign in_seq[3] = after_port2[0];

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      write_count_q <= 4'd0;
    end else begin
      write_count_q <= after_port3;
    end
  end

  // ELIGIBILITY
  logic [3:0] applied_q;
  logic [3:0] seq_ok;
  logic [3:0] quad_ok;
  logic [3:0] write_ok;
  logic [3:0] write_sel;
  logic       write_go;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      seq_ok[port] = head_valid[port] & (head_seq[port] == applied_q);
    end
  end

  assign quad_ok = seq_ok & ~head_hdr;
  assign write_ok = seq_ok & head_hdr;

  // Write numbers are unique, so at most one write head can be eligible.
  assign write_sel = quad_ok == 4'b0000 ? write_ok : 4'b0000;
  assign write_go = write_sel != 4'b0000;

  // COMPARES
  // Every compare starts at the head and RRB registers, in parallel with the eligibility logic.
  key_t [3:0]      head_key;
  key_t [3:0]      rrb_key_q;
  logic [3:0]      rrb_valid_q;
  logic [3:0][3:0] rrb_mask_q;     // [entry][port]
  logic [3:0][3:0] rrb_id_q;
  logic [3:0][2:0] rrb_age_q;
  logic [1:0]      rrb_ptr_q;

  logic [3:0][3:0] head_equal;     // [port][port]
  logic [3:0][3:0] rrb_match;      // [port][entry]

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      head_key[port].desc = head_desc[port];
      head_key[port].u = head_u[port];
      head_key[port].v = head_v[port];
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        head_equal[a][b] = (a != b) && (head_key[a] == head_key[b]);
      end
    end
    for (int port = 0; port < 4; port++) begin
      for (int e = 0; e < 4; e++) begin
        rrb_match[port][e] = rrb_valid_q[e] & ~rrb_mask_q[e][port] & (head_key[port] == rrb_key_q[e]);
      end
    end
  end

  // ATTACH
  logic [3:0]      attach;
  logic [3:0][3:0] attach_entry;   // [port][entry], one-hot
  logic [3:0][3:0] attach_id;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic found;
      found = 1'b0;
      attach_entry[port] = 4'b0000;
      attach_id[port] = 4'd0;
      for (int e = 0; e < 4; e++) begin
        if (!found && rrb_match[port][e]) begin
          found = 1'b1;
          attach_entry[port][e] = 1'b1;
          attach_id[port] = rrb_id_q[e];
        end
      end
      attach[port] = quad_ok[port] & found;
    end
  end

  // LEADER AND MERGE
  logic [1:0] rr_q;
  logic       have_id_q;
  logic [3:0] next_id_q;
  logic [3:0] need;
  logic [3:0] leader;
  logic [1:0] leader_index;
  logic       can_issue;
  logic       issue;
  logic [3:0] merged;
  logic [3:0] lookup_ports;

  assign need = quad_ok & ~attach;

  // Heads that equal another port's head lead first, so that equal quads leave together
  // and their ports stay in step under full load. After a lone head has been passed
  // over, the next lookup goes by plain round robin.
  logic [3:0] paired;
  logic [3:0] candidate;
  logic       pairs_first_q;
  logic       passed_over;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      paired[port] = need[port] & ((need & head_equal[port]) != 4'b0000);
    end
  end

  assign candidate = pairs_first_q && paired != 4'b0000 ? paired : need;
  assign passed_over = pairs_first_q & (paired != 4'b0000) & ((need & ~paired) != 4'b0000);

  always_comb begin
    logic found;
    found = 1'b0;
    leader = 4'b0000;
    leader_index = rr_q;
    for (int k = 0; k < 4; k++) begin
      logic [1:0] port;
      port = rr_q + 2'(k);
      if (!found && candidate[port]) begin
        found = 1'b1;
        leader[port] = 1'b1;
        leader_index = port;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      merged[port] = need[port] & ((leader & head_equal[port]) != 4'b0000);
    end
  end

  assign can_issue = phase_q & ~launch_hold & have_id_q;
  assign issue = can_issue & (need != 4'b0000);
  assign lookup_ports = issue ? (leader | merged) : 4'b0000;

  logic [3:0] take;
  assign take = lookup_ports | attach;
  assign head_pop = advance ? (take | write_sel) : 4'b0000;

  // OUTPUT DATA SELECT
  logic [3:0] data_sel;
  key_t       data_key;

  // Merged heads carry the leader's key, so the leader alone selects the data.
  assign data_sel = (issue ? leader : 4'b0000) | write_sel;

  always_comb begin
    data_key = '0;
    for (int port = 0; port < 4; port++) begin
      data_key = data_key | (data_sel[port] ? head_key[port] : '0);
    end
  end

  // LOOKUP IDS
  // next_id_q is held out of the free map, so a new lookup never waits on a priority encoder.
  logic [15:0] free_q;
  logic [15:0] free_pool;
  logic [15:0] pick_onehot;
  logic [3:0]  pick_id;
  logic        pick_any;
  logic        alloc;

  assign alloc = advance & issue;

  always_comb begin
    logic found;
    free_pool = free_q | (id_free_valid ? 16'(1) << id_free : 16'h0000);
    found = 1'b0;
    pick_onehot = 16'h0000;
    pick_id = 4'd0;
    for (int id = 0; id < 16; id++) begin
      if (!found && free_pool[id]) begin
        found = 1'b1;
        pick_onehot[id] = 1'b1;
        pick_id = 4'(id);
      end
    end
    pick_any = found;
  end

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      free_q <= 16'hfffe;
      next_id_q <= 4'd0;
      have_id_q <= 1'b1;
    end else if (alloc || !have_id_q) begin
      free_q <= free_pool & ~pick_onehot;
      next_id_q <= pick_id;
      have_id_q <= pick_any;
    end else begin
      free_q <= free_pool;
    end
  end

  // ARBITER STATE
  // A write passes ARB alone, so data_key holds the write head's u.
  logic no_attach_q;               // descriptor-write bit 44, block-wide

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      rr_q <= 2'd0;
      pairs_first_q <= 1'b1;
      applied_q <= 4'd0;
      no_attach_q <= 1'b0;
    end else if (advance) begin
      if (issue) begin
        rr_q <= leader_index + 2'd1;
        pairs_first_q <= ~passed_over;
      end
      if (write_go) begin
        applied_q <= applied_q + 4'd1;
        no_attach_q <= data_key.u[44];
      end
    end
  end

  // RECENT-REQUEST BUFFER
  logic [3:0] rrb_attach;          // [entry]: some port attaches
  logic [3:0] rrb_new;             // [entry]: opened by this cycle's lookup

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      rrb_attach[e] = 1'b0;
      for (int port = 0; port < 4; port++) begin
        rrb_attach[e] = rrb_attach[e] | (attach[port] & attach_entry[port][e]);
      end
      rrb_new[e] = alloc & ~no_attach_q & (rrb_ptr_q == 2'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      rrb_valid_q <= 4'b0000;
      rrb_ptr_q <= 2'd0;
      rrb_age_q <= '0;
      rrb_mask_q <= '0;
    end else begin
      if (alloc) begin
        rrb_ptr_q <= rrb_ptr_q + 2'd1;
      end
      for (int e = 0; e < 4; e++) begin
        if (rrb_new[e]) begin
          rrb_valid_q[e] <= 1'b1;
          rrb_age_q[e] <= 3'd0;
          rrb_mask_q[e] <= lookup_ports;
        end else begin
          if (advance && write_go) begin
            rrb_valid_q[e] <= 1'b0;
          end else if (!stall_q && rrb_age_q[e] == 3'(RrbAge - 1)) begin
            rrb_valid_q[e] <= 1'b0;
          end
          if (!stall_q && rrb_age_q[e] != 3'(RrbAge - 1)) begin
            rrb_age_q[e] <= rrb_age_q[e] + 3'd1;
          end
          if (advance) begin
            for (int port = 0; port < 4; port++) begin
              if (attach[port] && attach_entry[port][e]) begin
                rrb_mask_q[e][port] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // The key of an entry only changes when the entry is opened.
  for (genvar e = 0; e < 4; e++) begin : g_rrb
    logic key_clk;

    tmu_icg u_icg (
      .clk       (clk),
      .en        (rrb_new[e]),
      .test_mode (test_mode),
      .gclk      (key_clk)
    );

    key_t       key_q;
    logic [3:0] id_q;

    always_ff @(posedge key_clk) begin
      key_q <= data_key;
      id_q <= next_id_q;
    end

    assign rrb_key_q[e] = key_q;
    assign rrb_id_q[e] = id_q;
  end

  // ARB OUTPUT REGISTER
  logic       lookup_q;
  logic       write_q;
  logic       out_clk;
  key_t       out_key_q;
  logic [3:0] out_id_q;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      lookup_q <= 1'b0;
      write_q <= 1'b0;
    end else if (advance) begin
      lookup_q <= issue;
      write_q <= write_go;
    end
  end

  tmu_icg u_out_icg (
    .clk       (clk),
    .en        (advance & (issue | write_go)),
    .test_mode (test_mode),
    .gclk      (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_key_q <= data_key;
    out_id_q <= next_id_q;
  end

  assign arb_lookup = lookup_q;
  assign arb_write = write_q;
  assign arb_desc = out_key_q.desc;
  assign arb_id = out_id_q;
  assign arb_u = out_key_q.u;
  assign arb_v = out_key_q.v;

  // REQUESTER TABLE WRITES
  // Each write is presented until the first unstalled cycle, so it lands exactly once.
  logic [3:0]      req_valid_q;
  logic [3:0][3:0] req_id_q;
  logic [3:0][7:0] req_tag_q;
  logic            req_clk;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      req_valid_q <= 4'b0000;
    end else if (advance) begin
      req_valid_q <= take;
    end else if (!stall_q) begin
      req_valid_q <= 4'b0000;
    end
  end

  tmu_icg u_req_icg (
    .clk       (clk),
    .en        (advance & (take != 4'b0000)),
    .test_mode (test_mode),
    .gclk      (req_clk)
  );

  always_ff @(posedge req_clk) begin
    for (int port = 0; port < 4; port++) begin
      req_id_q[port] <= attach[port] ? attach_id[port] : next_id_q;
      req_tag_q[port] <= head_tag[port];
    end
  end

  assign req_wr_valid = stall_q ? 4'b0000 : req_valid_q;
  assign req_wr_id = req_id_q;
  assign req_wr_tag = req_tag_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(id_free_valid && free_q[id_free]));
      assert (!(id_free_valid && have_id_q && id_free == next_id_q));
      assert (!(write_ok != 4'b0000 && (write_ok & (write_ok - 4'd1)) != 4'b0000));
    end
  end

endmodule
