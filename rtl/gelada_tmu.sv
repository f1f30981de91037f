// Top of GELADA-TMU, the texture unit front end of one GPU cluster.
module gelada_tmu #(
  parameter int PendDepth = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // CORE 0
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic         req0_hdr,
  input  logic [2:0]   req0_desc,
  input  logic [7:0]   req0_tag,
  input  logic [95:0]  req0_u,
  input  logic [95:0]  req0_v,
  output logic         ret0_valid,
  input  logic         ret0_ready,
  output logic [7:0]   ret0_tag,
  output logic [127:0] ret0_data,

  // CORE 1
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic         req1_hdr,
  input  logic [2:0]   req1_desc,
  input  logic [7:0]   req1_tag,
  input  logic [95:0]  req1_u,
  input  logic [95:0]  req1_v,
  output logic         ret1_valid,
  input  logic         ret1_ready,
  output logic [7:0]   ret1_tag,
  output logic [127:0] ret1_data,

  // CORE 2
  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic         req2_hdr,
  input  logic [2:0]   req2_desc,
  input  logic [7:0]   req2_tag,
  input  logic [95:0]  req2_u,
  input  logic [95:0]  req2_v,
  output logic         ret2_valid,
  input  logic         ret2_ready,
  output logic [7:0]   ret2_tag,
  output logic [127:0] ret2_data,

  // CORE 3
  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic         req3_hdr,
  input  logic [2:0]   req3_desc,
  input  logic [7:0]   req3_tag,
  input  logic [95:0]  req3_u,
  input  logic [95:0]  req3_v,
  output logic         ret3_valid,
  input  logic         ret3_ready,
  output logic [7:0]   ret3_tag,
  output logic [127:0] ret3_data,

  // FILL LINK
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [39:0]  fill_req_addr,
  input  logic         fill_rsp_valid,
  input  logic [255:0] fill_rsp_data,
  output logic         fill_rsp_credit,

  // PASS-THROUGH
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out
);

  // Scan chains are stitched after placement, so the scan ports have no RTL function.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // RESET AND STALL
  logic       rst_q1;
  logic [5:0] rst_q2;
  logic [5:0] stall_q;
  logic       phase_q;

  tmu_reset #(
    .Copies (6)
  ) u_reset (
    .clk    (clk),
    .rst_n  (rst_n),
    .rst_q1 (rst_q1),
    .rst_q2 (rst_q2)
  );

  // Assertions look at the state only once the reset has reached every copy. The port
  // reset is low from the first edge in every simulation, so it also masks a random start state.
  // Scan shift loads every register from its neighbour, so the checks stay off from a cycle
  // in test mode until a reset has completed. The flag feeds the assertions alone.
  logic checks_on;
  logic shifted_q;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      shifted_q <= 1'b1;
    end else if (!rst_q1) begin
      shifted_q <= 1'b0;
    end
  end

  assign checks_on = rst_n & rst_q1 & (&rst_q2) & ~test_mode & ~shifted_q;

  // PORT BUNDLES
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0]        req_hdr;
  logic [3:0][2:0]   req_desc;
  logic [3:0][7:0]   req_tag;
  logic [3:0][95:0]  req_u;
  logic [3:0][95:0]  req_v;
  logic [3:0]        ret_valid;
  logic [3:0]        ret_ready;
  logic [3:0][7:0]   ret_tag;
  logic [3:0][127:0] ret_data;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_hdr = {req3_hdr, req2_hdr, req1_hdr, req0_hdr};
  assign req_desc = {req3_desc, req2_desc, req1_desc, req0_desc};
  assign req_tag = {req3_tag, req2_tag, req1_tag, req0_tag};
  assign req_u = {req3_u, req2_u, req1_u, req0_u};
  assign req_v = {req3_v, req2_v, req1_v, req0_v};
  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready;
  assign ret_ready = {ret3_ready, ret2_ready, ret1_ready, ret0_ready};
  assign {ret3_valid, ret2_valid, ret1_valid, ret0_valid} = ret_valid;
  assign {ret3_tag, ret2_tag, ret1_tag, ret0_tag} = ret_tag;
  assign {ret3_data, ret2_data, ret1_data, ret0_data} = ret_data;

  // INGRESS
  logic [3:0]       in_write;
  logic [3:0][3:0]  in_seq;
  logic [3:0]       head_valid;
  logic [3:0]       head_hdr;
  logic [3:0][2:0]  head_desc;
  logic [3:0][7:0]  head_tag;
  logic [3:0][95:0] head_u;
  logic [3:0][95:0] head_v;
  logic [3:0][3:0]  head_seq;
  logic [3:0]       head_pop;

  for (genvar n = 0; n < 4; n++) begin : g_ingress
    tmu_ingress u_ingress (
      .clk        (clk),
      .rst_q1     (rst_q1),
      .rst_q2     (rst_q2[0]),
      .checks_on  (checks_on),
      .test_mode  (test_mode),
      .req_valid  (req_valid[n]),
      .req_ready  (req_ready[n]),
      .req_hdr    (req_hdr[n]),
      .req_desc   (req_desc[n]),
      .req_tag    (req_tag[n]),
      .req_u      (req_u[n]),
      .req_v      (req_v[n]),
      .in_write   (in_write[n]),
      .in_seq     (in_seq[n]),
      .head_valid (head_valid[n]),
      .head_hdr   (head_hdr[n]),
      .head_desc  (head_desc[n]),
      .head_tag   (head_tag[n]),
      .head_u     (head_u[n]),
      .head_v     (head_v[n]),
      .head_seq   (head_seq[n]),
      .head_pop   (head_pop[n])
    );
  end

  // ARB
  logic             fe_hold;
  logic             launch_hold;
  logic             id_free_valid;
  logic [3:0]       id_free;
  logic             arb_lookup;
  logic             arb_write;
  logic [2:0]       arb_desc;
  logic [3:0]       arb_id;
  logic [95:0]      arb_u;
  logic [95:0]      arb_v;
  logic [3:0]       req_wr_valid;
  logic [3:0][3:0]  req_wr_id;
  logic [3:0][7:0]  req_wr_tag;

  tmu_arb u_arb (
    .clk           (clk),
    .rst_q2        (rst_q2[0]),
    .checks_on     (checks_on),
    .test_mode     (test_mode),
    .stall_q       (stall_q[0]),
    .phase_q       (phase_q),
    .fe_hold       (fe_hold),
    .launch_hold   (launch_hold),
    .id_free_valid (id_free_valid),
    .id_free       (id_free),
    .in_write      (in_write),
    .in_seq        (in_seq),
    .head_valid    (head_valid),
    .head_hdr      (head_hdr),
    .head_desc     (head_desc),
    .head_tag      (head_tag),
    .head_u        (head_u),
    .head_v        (head_v),
    .head_seq      (head_seq),
    .head_pop      (head_pop),
    .arb_lookup    (arb_lookup),
    .arb_write     (arb_write),
    .arb_desc      (arb_desc),
    .arb_id        (arb_id),
    .arb_u         (arb_u),
    .arb_v         (arb_v),
    .req_wr_valid  (req_wr_valid),
    .req_wr_id     (req_wr_id),
    .req_wr_tag    (req_wr_tag)
  );

  // DSC
  logic             dsc_valid;
  logic [3:0]       dsc_id;
  logic [3:0][23:0] dsc_u;
  logic [3:0][23:0] dsc_v;
  logic [3:0][3:0]  dsc_log2_width;
  logic [3:0][3:0]  dsc_log2_height;
  logic [3:0]       dsc_clamp_u;
  logic [3:0]       dsc_clamp_v;
  logic [33:0]      dsc_base;
  logic [3:0]       dsc_base_log2_width;

  tmu_desc u_desc (
    .clk                 (clk),
    .rst_q2              (rst_q2[0]),
    .checks_on           (checks_on),
    .test_mode           (test_mode),
    .stall_q             (stall_q[0]),
    .fe_hold             (fe_hold),
    .arb_lookup          (arb_lookup),
    .arb_write           (arb_write),
    .arb_desc            (arb_desc),
    .arb_id              (arb_id),
    .arb_u               (arb_u),
    .arb_v               (arb_v),
    .dsc_valid           (dsc_valid),
    .dsc_id              (dsc_id),
    .dsc_u               (dsc_u),
    .dsc_v               (dsc_v),
    .dsc_log2_width      (dsc_log2_width),
    .dsc_log2_height     (dsc_log2_height),
    .dsc_clamp_u         (dsc_clamp_u),
    .dsc_clamp_v         (dsc_clamp_v),
    .dsc_base            (dsc_base),
    .dsc_base_log2_width (dsc_base_log2_width)
  );

  // AG1
  logic [3:0][11:0] ag1_x0;
  logic [3:0][11:0] ag1_x1;
  logic [3:0][11:0] ag1_y0;
  logic [3:0][11:0] ag1_y1;
  logic [3:0][7:0]  ag1_wx;
  logic [3:0][7:0]  ag1_wy;

  for (genvar p = 0; p < 4; p++) begin : g_addr_px
    tmu_addr_px u_addr_px (
      .clk         (clk),
      .test_mode   (test_mode),
      .stall_q     (stall_q[0]),
      .fe_hold     (fe_hold),
      .in_valid    (dsc_valid),
      .u           (dsc_u[p]),
      .v           (dsc_v[p]),
      .log2_width  (dsc_log2_width[p]),
      .log2_height (dsc_log2_height[p]),
      .clamp_u     (dsc_clamp_u[p]),
      .clamp_v     (dsc_clamp_v[p]),
      .x0          (ag1_x0[p]),
      .x1          (ag1_x1[p]),
      .y0          (ag1_y0[p]),
      .y1          (ag1_y1[p]),
      .wx          (ag1_wx[p]),
      .wy          (ag1_wy[p])
    );
  end

  // AG2
  logic             split_busy;
  logic             ag_busy;
  logic             tag_rd;
  logic [5:0]       tag_set_a;
  logic [5:0]       tag_set_b;
  logic             lk_valid;
  logic [3:0]       lk_id;
  logic             lk_split;
  logic [3:0]       lk_pix;
  logic [3:0]       lk_line_used;
  logic [3:0][33:0] lk_line;
  logic [3:0][1:0]  lk_x0;
  logic [3:0][1:0]  lk_x1;
  logic [3:0][1:0]  lk_y0;
  logic [3:0][1:0]  lk_y1;
  logic [3:0]       lk_cs0;
  logic [3:0]       lk_cs1;
  logic [3:0]       lk_rs0;
  logic [3:0]       lk_rs1;
  logic [3:0][7:0]  lk_wx;
  logic [3:0][7:0]  lk_wy;
  logic [1:0]       lk_conflict;

  tmu_addr u_addr (
    .clk                 (clk),
    .rst_q2              (rst_q2[0]),
    .checks_on           (checks_on),
    .test_mode           (test_mode),
    .stall_q             (stall_q[0]),
    .phase_q             (phase_q),
    .split_busy          (split_busy),
    .fe_hold             (fe_hold),
    .ag_busy             (ag_busy),
    .dsc_valid           (dsc_valid),
    .dsc_id              (dsc_id),
    .dsc_base            (dsc_base),
    .dsc_base_log2_width (dsc_base_log2_width),
    .ag1_x0              (ag1_x0),
    .ag1_x1              (ag1_x1),
    .ag1_y0              (ag1_y0),
    .ag1_y1              (ag1_y1),
    .ag1_wx              (ag1_wx),
    .ag1_wy              (ag1_wy),
    .tag_rd              (tag_rd),
    .tag_set_a           (tag_set_a),
    .tag_set_b           (tag_set_b),
    .lk_valid            (lk_valid),
    .lk_id               (lk_id),
    .lk_split            (lk_split),
    .lk_pix              (lk_pix),
    .lk_line_used        (lk_line_used),
    .lk_line             (lk_line),
    .lk_x0               (lk_x0),
    .lk_x1               (lk_x1),
    .lk_y0               (lk_y0),
    .lk_y1               (lk_y1),
    .lk_cs0              (lk_cs0),
    .lk_cs1              (lk_cs1),
    .lk_rs0              (lk_rs0),
    .lk_rs1              (lk_rs1),
    .lk_wx               (lk_wx),
    .lk_wy               (lk_wy),
    .lk_conflict         (lk_conflict)
  );

  // TAG AND TCMP
  logic                 install_c1;
  logic                 install_c2;
  logic [5:0]           install_set;
  logic                 install_way;
  logic [27:0]          install_tag;
  logic [5:0]           victim_set;
  logic                 victim_ok;
  logic                 victim_way;
  logic                 prot_settled;
  logic                 tc_wait;
  logic [3:0]           tc_maymiss;
  logic                 tc_step;
  logic                 tc_valid;
  logic                 tc_miss;
  logic [3:0]           tc_slot_miss;
  logic [3:0][33:0]     tc_line;
  logic [3:0][3:0]      tc_need;
  logic [3:0][3:0][1:0] tc_slot;
  logic [3:0][3:0]      tc_row;
  logic [3:0][3:0]      tc_hit_word;
  logic [3:0]           tc_id;
  logic                 tc_split;
  logic [3:0]           tc_pix;
  logic [3:0][5:0]      tc_texsel;
  logic [3:0][15:0]     tc_weight;
  logic [3:0]           pass0_need;
  logic [3:0][7:0]      pass0_addr;
  logic [3:0]           pass0_second_need;
  logic [3:0][7:0]      pass0_second_addr;
  logic [3:0]           pass1_need;
  logic [3:0][7:0]      pass1_addr;
  logic [3:0]           pass1_second_need;
  logic [3:0][7:0]      pass1_second_addr;

  tmu_tag u_tag (
    .clk               (clk),
    .checks_on         (checks_on),
    .rst_q2            (rst_q2[1]),
    .test_mode         (test_mode),
    .stall_q           (stall_q[1]),
    .phase_q           (phase_q),
    .tag_rd            (tag_rd),
    .tag_set_a         (tag_set_a),
    .tag_set_b         (tag_set_b),
    .lk_valid          (lk_valid),
    .lk_id             (lk_id),
    .lk_split          (lk_split),
    .lk_pix            (lk_pix),
    .lk_line_used      (lk_line_used),
    .lk_line           (lk_line),
    .lk_x0             (lk_x0),
    .lk_x1             (lk_x1),
    .lk_y0             (lk_y0),
    .lk_y1             (lk_y1),
    .lk_cs0            (lk_cs0),
    .lk_cs1            (lk_cs1),
    .lk_rs0            (lk_rs0),
    .lk_rs1            (lk_rs1),
    .lk_wx             (lk_wx),
    .lk_wy             (lk_wy),
    .lk_conflict       (lk_conflict),
    .install_c1        (install_c1),
    .install_c2        (install_c2),
    .install_set       (install_set),
    .install_way       (install_way),
    .install_tag       (install_tag),
    .victim_set        (victim_set),
    .victim_ok         (victim_ok),
    .victim_way        (victim_way),
    .prot_settled      (prot_settled),
    .tc_wait           (tc_wait),
    .tc_maymiss        (tc_maymiss),
    .tc_step           (tc_step),
    .tc_valid          (tc_valid),
    .tc_miss           (tc_miss),
    .tc_slot_miss      (tc_slot_miss),
    .tc_line           (tc_line),
    .tc_need           (tc_need),
    .tc_slot           (tc_slot),
    .tc_row            (tc_row),
    .tc_hit_word       (tc_hit_word),
    .tc_id             (tc_id),
    .tc_split          (tc_split),
    .tc_pix            (tc_pix),
    .tc_texsel         (tc_texsel),
    .tc_weight         (tc_weight),
    .pass0_need        (pass0_need),
    .pass0_addr        (pass0_addr),
    .pass0_second_need (pass0_second_need),
    .pass0_second_addr (pass0_second_addr),
    .pass1_need        (pass1_need),
    .pass1_addr        (pass1_addr),
    .pass1_second_need (pass1_second_need),
    .pass1_second_addr (pass1_second_addr)
  );

  // MISS PATH
  logic [3:0][2:0]      slot_mt;
  logic                 mt_short;
  logic                 bank_conflict;
  logic                 bank_busy_next;
  logic                 install_hold;
  logic                 install_busy;
  logic                 install_we;
  logic [7:0]           install_row;
  logic [3:0][63:0]     install_data;
  logic                 capture_valid;
  logic [2:0]           capture_mt;
  logic                 capture_beat;
  logic [3:0][63:0]     capture_word;
  logic                  hit_wr_valid;

  tmu_miss u_miss (
    .clk             (clk),
    .checks_on       (checks_on),
    .rst_q1          (rst_q1),
    .rst_q2          (rst_q2[4]),
    .test_mode       (test_mode),
    .stall_q         (stall_q[4]),
    .phase_q         (phase_q),
    .tc_step         (tc_step),
    .tc_valid        (tc_valid),
    .tc_line         (tc_line),
    .tc_slot_miss    (tc_slot_miss),
    .tc_maymiss      (tc_maymiss),
    .slot_mt         (slot_mt),
    .mt_short        (mt_short),
    .bank_conflict   (bank_conflict),
    .bank_busy_next  (bank_busy_next),
    .tag_rd          (tag_rd),
    .install_hold    (install_hold),
    .install_busy    (install_busy),
    .victim_set      (victim_set),
    .victim_ok       (victim_ok),
    .victim_way      (victim_way),
    .prot_settled    (prot_settled),
    .install_c1      (install_c1),
    .install_c2      (install_c2),
    .install_set     (install_set),
    .install_way     (install_way),
    .install_tag     (install_tag),
    .install_we      (install_we),
    .install_row     (install_row),
    .install_data    (install_data),
    .hit_wr_busy     (hit_wr_valid),
    .capture_valid   (capture_valid),
    .capture_mt      (capture_mt),
    .capture_beat    (capture_beat),
    .capture_word    (capture_word),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_data   (fill_rsp_data),
    .fill_rsp_credit (fill_rsp_credit)
  );

  // PENDING BUFFER
  logic                  pend_avail;
  logic                  pend_busy;
  logic                  pend_alloc;
  logic [2:0]            pend_entry;
  logic                  pend_launch;
  logic                  pend_parity;
  logic [2:0]            hit_wr_entry;
  logic [3:0][3:0]       hit_wr_mask;
  logic [3:0][63:0]      hit_wr_data;
  logic                  launch_parity;
  logic                  launch_pass;
  logic [1:0][3:0][63:0] launch_word;
  logic [1:0][5:0]       launch_texsel;
  logic [1:0][15:0]      launch_weight;
  logic [1:0][3:0]       launch_id;
  logic [1:0]            launch_split;
  logic [1:0][3:0]       launch_pix;

  tmu_pend #(
    .PendDepth (PendDepth)
  ) u_pend (
    .clk           (clk),
    .checks_on     (checks_on),
    .rst_q2        (rst_q2[4]),
    .test_mode     (test_mode),
    .stall_q       (stall_q[4]),
    .phase_q       (phase_q),
    .tc_step       (tc_step),
    .tc_valid      (tc_valid),
    .tc_miss       (tc_miss),
    .tc_slot_miss  (tc_slot_miss),
    .tc_need       (tc_need),
    .tc_slot       (tc_slot),
    .tc_row        (tc_row),
    .tc_id         (tc_id),
    .tc_split      (tc_split),
    .tc_pix        (tc_pix),
    .tc_texsel     (tc_texsel),
    .tc_weight     (tc_weight),
    .slot_mt       (slot_mt),
    .pend_avail    (pend_avail),
    .pend_alloc    (pend_alloc),
    .pend_entry    (pend_entry),
    .pend_launch   (pend_launch),
    .pend_parity   (pend_parity),
    .hit_wr_valid  (hit_wr_valid),
    .hit_wr_entry  (hit_wr_entry),
    .hit_wr_mask   (hit_wr_mask),
    .hit_wr_data   (hit_wr_data),
    .capture_valid (capture_valid),
    .capture_mt    (capture_mt),
    .capture_beat  (capture_beat),
    .capture_word  (capture_word),
    .launch_parity (launch_parity),
    .launch_pass   (launch_pass),
    .launch_word   (launch_word),
    .launch_texsel (launch_texsel),
    .launch_weight (launch_weight),
    .launch_id     (launch_id),
    .launch_split  (launch_split),
    .launch_pix    (launch_pix),
    .launch_hold   (launch_hold),
    .pend_busy     (pend_busy)
  );

  // BANKS
  logic                  fh_en0;
  logic                  fv_en0;
  logic                  fh_en1;
  logic                  fv_en1;
  logic [1:0][3:0][63:0] lane0_word;
  logic [1:0][3:0][3:0]  lane0_select;
  logic [1:0][1:0]       lane0_half;
  logic [1:0][15:0]      lane0_weight;
  logic [1:0][3:0][63:0] lane1_word;
  logic [1:0][3:0][3:0]  lane1_select;
  logic [1:0][1:0]       lane1_half;
  logic [1:0][15:0]      lane1_weight;
  logic                  fh_valid;
  logic [3:0]            fh_id;
  logic                  fh_split;
  logic [3:0]            fh_pix;
  logic                  bank_busy;

  tmu_bank u_bank (
    .clk               (clk),
    .checks_on         (checks_on),
    .rst_q2            (rst_q2[2]),
    .test_mode         (test_mode),
    .stall_q           (stall_q[3:2]),
    .phase_q           (phase_q),
    .tc_valid          (tc_valid),
    .tc_miss           (tc_miss),
    .tc_need           (tc_need),
    .tc_hit_word       (tc_hit_word),
    .tc_id             (tc_id),
    .tc_split          (tc_split),
    .tc_pix            (tc_pix),
    .tc_texsel         (tc_texsel),
    .tc_weight         (tc_weight),
    .pass0_need        (pass0_need),
    .pass0_addr        (pass0_addr),
    .pass0_second_need (pass0_second_need),
    .pass0_second_addr (pass0_second_addr),
    .pass1_need        (pass1_need),
    .pass1_addr        (pass1_addr),
    .pass1_second_need (pass1_second_need),
    .pass1_second_addr (pass1_second_addr),
    .pend_alloc        (pend_alloc),
    .pend_entry        (pend_entry),
    .pend_launch       (pend_launch),
    .pend_parity       (pend_parity),
    .launch_parity     (launch_parity),
    .launch_pass       (launch_pass),
    .launch_word       (launch_word),
    .launch_texsel     (launch_texsel),
    .launch_weight     (launch_weight),
    .launch_id         (launch_id),
    .launch_split      (launch_split),
    .launch_pix        (launch_pix),
    .hit_wr_valid      (hit_wr_valid),
    .hit_wr_entry      (hit_wr_entry),
    .hit_wr_mask       (hit_wr_mask),
    .hit_wr_data       (hit_wr_data),
    .install_we        (install_we),
    .install_row       (install_row),
    .install_data      (install_data),
    .bank_conflict     (bank_conflict),
    .bank_busy_next    (bank_busy_next),
    .fh_en0            (fh_en0),
    .fv_en0            (fv_en0),
    .fh_en1            (fh_en1),
    .fv_en1            (fv_en1),
    .lane0_word        (lane0_word),
    .lane0_select      (lane0_select),
    .lane0_half        (lane0_half),
    .lane0_weight      (lane0_weight),
    .lane1_word        (lane1_word),
    .lane1_select      (lane1_select),
    .lane1_half        (lane1_half),
    .lane1_weight      (lane1_weight),
    .fh_valid          (fh_valid),
    .fh_id             (fh_id),
    .fh_split          (fh_split),
    .fh_pix            (fh_pix),
    .bank_busy         (bank_busy)
  );

  // CROSSBAR AND FILTER LANES
  // Lane 0 takes pixels 0 and 1, lane 1 pixels 2 and 3.
  logic [1:0][1:0][3:0][63:0] lane_word;
  logic [1:0][1:0][3:0][3:0] lane_select;
  logic [1:0][1:0][1:0]       lane_half;
  logic [1:0][1:0][15:0]      lane_weight;
  logic [1:0]                 lane_fh_en;
  logic [1:0]                 lane_fv_en;
  logic [1:0][1:0][31:0]      lane_color;

  assign lane_word = {lane1_word, lane0_word};
  assign lane_select = {lane1_select, lane0_select};
  assign lane_half = {lane1_half, lane0_half};
  assign lane_weight = {lane1_weight, lane0_weight};
  assign lane_fh_en = {fh_en1, fh_en0};
  assign lane_fv_en = {fv_en1, fv_en0};

  for (genvar q = 0; q < 2; q++) begin : g_lane
    logic [1:0][7:0]       wx;
    logic [1:0][7:0]       wy;
    logic [1:0][3:0][31:0] texel;

    for (genvar k = 0; k < 2; k++) begin : g_pixel
      assign wx[k] = lane_weight[q][k][7:0];
      assign wy[k] = lane_weight[q][k][15:8];
    end

    tmu_xbar u_xbar (
      .word   (lane_word[q]),
      .select (lane_select[q]),
      .half   (lane_half[q]),
      .texel  (texel)
    );

    tmu_filt u_filt (
      .clk       (clk),
      .test_mode (test_mode),
      .fh_en     (lane_fh_en[q]),
      .fv_en     (lane_fv_en[q]),
      .texel     (texel),
      .wx        (wx),
      .wy        (wy),
      .color     (lane_color[q])
    );
  end

  // RETURN
  logic       ret_closed;
  logic [3:0] ret_need;
  logic       ret_busy;

  tmu_ret u_ret (
    .clk           (clk),
    .checks_on     (checks_on),
    .rst_q1        (rst_q1),
    .rst_q2        (rst_q2[5]),
    .test_mode     (test_mode),
    .stall_q       (stall_q[5]),
    .phase_q       (phase_q),
    .fh_valid      (fh_valid),
    .fh_id         (fh_id),
    .fh_split      (fh_split),
    .fh_pix        (fh_pix),
    .color0        (lane_color[0]),
    .color1        (lane_color[1]),
    .req_wr_valid  (req_wr_valid),
    .req_wr_id     (req_wr_id),
    .req_wr_tag    (req_wr_tag),
    .lk_valid      (lk_valid),
    .lk_split      (lk_split),
    .split_busy    (split_busy),
    .ret_ready     (ret_ready),
    .ret_valid     (ret_valid),
    .ret_tag       (ret_tag),
    .ret_data      (ret_data),
    .id_free_valid (id_free_valid),
    .id_free       (id_free),
    .ret_closed    (ret_closed),
    .ret_need      (ret_need),
    .ret_busy      (ret_busy)
  );

  // STALL
  logic pipe_empty;

  assign pipe_empty = ~(|head_valid) & ~arb_lookup & ~arb_write & ~dsc_valid & ~ag_busy & ~split_busy
                    & ~tc_valid & ~bank_busy & ~ret_busy & ~pend_busy & ~install_busy;

  tmu_stall #(
    .Copies (6)
  ) u_stall (
    .clk           (clk),
    .rst_q2        (rst_q2),
    .tcmp_wait     (tc_wait),
    .pend_avail    (pend_avail),
    .mt_short      (mt_short),
    .bank_conflict (bank_conflict),
    .install_hold  (install_hold),
    .ret_closed    (ret_closed),
    .ret_need      (ret_need),
    .ret_ready     (ret_ready),
    .pipe_empty    (pipe_empty),
    .stall_q       (stall_q),
    .phase_q       (phase_q)
  );

  // PASS-THROUGH
  tmu_pt u_pt (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
