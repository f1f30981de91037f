// Tag memories, hold registers, compare and bank row addresses of the lookup pipeline.
module tmu_tag (
  input  logic                 clk,
  input  logic                 rst_q2,
  input  logic                 test_mode,
  input  logic                 checks_on,
  input  logic                 stall_q,
  input  logic                 phase_q,

  // TAG READ REQUEST
  input  logic                 tag_rd,
  input  logic [5:0]           tag_set_a,
  input  logic [5:0]           tag_set_b,

  // LOOKUP FROM AG2
  input  logic                 lk_valid,
  input  logic [3:0]           lk_id,
  input  logic                 lk_split,
  input  logic [3:0]           lk_pix,
  input  logic [3:0]           lk_line_used,
  input  logic [3:0][33:0]     lk_line,
  input  logic [3:0][1:0]      lk_x0,
  input  logic [3:0][1:0]      lk_x1,
  input  logic [3:0][1:0]      lk_y0,
  input  logic [3:0][1:0]      lk_y1,
  input  logic [3:0]           lk_cs0,
  input  logic [3:0]           lk_cs1,
  input  logic [3:0]           lk_rs0,
  input  logic [3:0]           lk_rs1,
  input  logic [3:0][7:0]      lk_wx,
  input  logic [3:0][7:0]      lk_wy,
  input  logic [1:0]           lk_conflict,

  // INSTALL
  input  logic                 install_c1,
  input  logic                 install_c2,
  input  logic [5:0]           install_set,
  input  logic                 install_way,
  input  logic [27:0]          install_tag,
  input  logic [5:0]           victim_set,
  output logic                 victim_ok,
  output logic                 victim_way,
  output logic                 prot_settled,

  // STALL PREDICTION
  output logic                 tc_wait,
  output logic [3:0]           tc_maymiss,

  // TCMP RESULT
  output logic                 tc_step,
  output logic                 tc_valid,
  output logic                 tc_miss,
  output logic [3:0]           tc_slot_miss,
  output logic [3:0][33:0]     tc_line,
  output logic [3:0][3:0]      tc_need,      // [pixel][bank]
  output logic [3:0][3:0][1:0] tc_slot,      // [pixel][bank] line slot of the word
  output logic [3:0][3:0]      tc_row,       // [pixel][bank] y[1] of the word
  output logic [3:0][3:0]      tc_hit_word,  // [pixel][bank] word of a line that hit
  output logic [3:0]           tc_id,
  output logic                 tc_split,
  output logic [3:0]           tc_pix,
  output logic [3:0][5:0]      tc_texsel,    // [pixel] {y1[0], y0[0], x1[1:0], x0[1:0]}
  output logic [3:0][15:0]     tc_weight,    // [pixel] {wy, wx}

  // BANK READS
  output logic [3:0]           pass0_need,
  output logic [3:0][7:0]      pass0_addr,
  output logic [3:0]           pass0_second_need,
  output logic [3:0][7:0]      pass0_second_addr,
  output logic [3:0]           pass1_need,
  output logic [3:0][7:0]      pass1_addr,
  output logic [3:0]           pass1_second_need,
  output logic [3:0][7:0]      pass1_second_addr
);

  // TCMP STAGE REGISTER
  logic                 step;
  logic                 tcmp_clk;
  logic                 tcmp_valid_q;
  logic [3:0]           tcmp_id_q;
  logic                 tcmp_split_q;
  logic [3:0]           tcmp_pix_q;
  logic [3:0]           tcmp_used_q;
  logic [3:0][33:0]     tcmp_line_q;
  logic [3:0][1:0]      tcmp_x0_q;
  logic [3:0][1:0]      tcmp_x1_q;
  logic [3:0][1:0]      tcmp_y0_q;
  logic [3:0][1:0]      tcmp_y1_q;
  logic [3:0]           tcmp_cs0_q;
  logic [3:0]           tcmp_cs1_q;
  logic [3:0]           tcmp_rs0_q;
  logic [3:0]           tcmp_rs1_q;
  logic [3:0][7:0]      tcmp_wx_q;
  logic [3:0][7:0]      tcmp_wy_q;
  logic [1:0]           tcmp_conflict_q;

  // AG2 phase 1 and TCMP phase 1 leave together.
  assign step = phase_q & ~stall_q;

  tmu_icg u_tcmp_icg (
    .clk       (clk),
    .en        (step),
    .test_mode (test_mode),
    .gclk      (tcmp_clk)
  );

  always_ff @(posedge tcmp_clk) begin
    tcmp_id_q <= lk_id;
    tcmp_split_q <= lk_split;
    tcmp_pix_q <= lk_pix;
    tcmp_used_q <= lk_line_used;
    tcmp_line_q <= lk_line;
    tcmp_x0_q <= lk_x0;
    tcmp_x1_q <= lk_x1;
    tcmp_y0_q <= lk_y0;
    tcmp_y1_q <= lk_y1;
    tcmp_cs0_q <= lk_cs0;
    tcmp_cs1_q <= lk_cs1;
    tcmp_rs0_q <= lk_rs0;
    tcmp_rs1_q <= lk_rs1;
    tcmp_wx_q <= lk_wx;
    tcmp_wy_q <= lk_wy;
    tcmp_conflict_q <= lk_conflict;
  end

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      tcmp_valid_q <= 1'b0;
    end else if (step) begin
      tcmp_valid_q <= lk_valid;
    end
  end

  // LINE SETS AND TAGS
  // Sets are formed before the stage register, so that the bank rows and the valid bits
  // of the compare start from flops.
  logic [3:0][5:0]  lk_set;
  logic [3:0][5:0]  tcmp_set;
  logic [3:0][27:0] tcmp_tag;
  logic [3:0]       install_match;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lk_set[s] = lk_line[s][5:0] ^ {lk_line[s][10:6], 1'b0};
      tcmp_tag[s] = tcmp_line_q[s][33:6];
      install_match[s] = tcmp_set[s] == install_set;
    end
  end

  always_ff @(posedge tcmp_clk) begin
    tcmp_set <= lk_set;
  end

  // TAG MACROS
  // Copy A reads line slots 0 and 2 and copy B slots 1 and 3, indexed [copy][way].
  logic                  read_go;
  logic [1:0][1:0]       mem_ce;
  logic [1:0][1:0]       mem_we;
  logic [1:0][5:0]       mem_addr;
  logic [1:0][1:0][27:0] mem_rd;

  assign read_go = tag_rd & ~stall_q;
  assign mem_addr[0] = install_c2 ? install_set : tag_set_a;
  assign mem_addr[1] = install_c2 ? install_set : tag_set_b;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar w = 0; w < 2; w++) begin : g_way
      assign mem_we[c][w] = install_c2 & (install_way == w[0]);
      assign mem_ce[c][w] = read_go | mem_we[c][w];

      tmu_sram_tag u_mem (
        .clk     (clk),
        .ce_in   (mem_ce[c][w]),
        .we_in   (mem_we[c][w]),
        .addr_in (mem_addr[c]),
        .wd_in   (install_tag),
        .rd_out  (mem_rd[c][w])
      );
    end
  end

  // HOLD REGISTERS
  // One per phase, caught at the edge after the read whatever the stall. A tag written by
  // an install is forwarded into every held read of that set, so a held read is never stale.
  logic                       rd_q;
  logic                       rd_phase_q;
  logic [1:0][1:0][5:0]       hold_set_q;  // [phase][copy]
  logic [1:0][1:0][1:0][27:0] hold_q;      // [phase][copy][way]

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      rd_q <= 1'b0;
    end else begin
      rd_q <= read_go;
    end
    rd_phase_q <= phase_q;
  end

  always_ff @(posedge clk) begin
    for (int ph = 0; ph < 2; ph++) begin
      if (read_go && (phase_q == ph[0])) begin
        hold_set_q[ph][0] <= tag_set_a;
        hold_set_q[ph][1] <= tag_set_b;
      end
      for (int c = 0; c < 2; c++) begin
        for (int w = 0; w < 2; w++) begin
          if (install_c2 && (hold_set_q[ph][c] == install_set) && (install_way == w[0])) begin
            hold_q[ph][c][w] <= install_tag;
          end else if (rd_q && (rd_phase_q == ph[0])) begin
            hold_q[ph][c][w] <= mem_rd[c][w];
          end
        end
      end
    end
  end

  // VALID BITS AND LRU
  logic [63:0][1:0] valid_q;
  logic [63:0]      mru_q;

  // VALID BITS OF THE TCMP LINES
  // A copy of the valid bits of each line's set, kept as the installs change them, so the
  // compare does not read through the 64-entry array.
  logic [3:0][1:0] tcmp_valid_bits_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 2; w++) begin
        logic [5:0] set_next;
        logic       bit_next;
        set_next = step ? lk_set[s] : tcmp_set[s];
        bit_next = step ? valid_q[lk_set[s]][w] : tcmp_valid_bits_q[s][w];
        if ((set_next == install_set) && (install_way == w[0]) && install_c1) begin
          bit_next = 1'b0;
        end
        if ((set_next == install_set) && (install_way == w[0]) && install_c2) begin
          bit_next = 1'b1;
        end
        tcmp_valid_bits_q[s][w] <= bit_next;
      end
    end
  end

  // COMPARE
  // Slots 0 and 1 compare in phase 0, slots 2 and 3 in phase 1. An install in progress is
  // forwarded, so the victim reads invalid during C1 and the new line valid during C2.
  logic [3:0][1:0] cmp_hit_way;
  logic [3:0]      cmp_hit;
  logic [3:0]      cmp_way;

  logic [3:0] install_equal;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      install_equal[s] = install_tag == tcmp_tag[s];
      for (int w = 0; w < 2; w++) begin
        logic fwd;
        logic valid_eff;
        logic tag_equal;
        fwd = install_match[s] & (install_way == w[0]);
        valid_eff = (tcmp_valid_bits_q[s][w] & ~(install_c1 & fwd)) | (install_c2 & fwd);
        tag_equal = (install_c2 && fwd) ? install_equal[s] : (hold_q[s >> 1][s & 1][w] == tcmp_tag[s]);
        cmp_hit_way[s][w] = valid_eff & tag_equal;
      end
      cmp_hit[s] = |cmp_hit_way[s];
      cmp_way[s] = cmp_hit_way[s][1];
    end
  end

  // REGISTERED RESULTS
  // Results are kept once compared, so that a lookup frozen in TCMP holds finished compares.
  // Each install in C2 turns a kept miss of its line into a hit.
  logic [3:0] kept_hit_q;
  logic [3:0] kept_way_q;
  logic       known01_q;
  logic       known23_q;
  logic [3:0] known;
  logic [3:0] c2_match;

  assign known = {known23_q, known23_q, known01_q, known01_q};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      c2_match[s] = install_c2 & install_match[s] & install_equal[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q2 || step) begin
      known01_q <= 1'b0;
      known23_q <= 1'b0;
    end else if (tcmp_valid_q) begin
      if (!phase_q) begin
        known01_q <= 1'b1;
      end else begin
        known23_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (known[s] && c2_match[s]) begin
        kept_hit_q[s] <= 1'b1;
        kept_way_q[s] <= install_way;
      end else if (!known[s] && (phase_q == s[1])) begin
        kept_hit_q[s] <= cmp_hit[s];
        kept_way_q[s] <= cmp_way[s];
      end
    end
  end

  // HIT AND MISS AT THE STEP
  logic [3:0] hit;
  logic [3:0] way;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      hit[s] = known[s] ? kept_hit_q[s] : cmp_hit[s];
      way[s] = known[s] ? kept_way_q[s] : cmp_way[s];
    end
  end

  assign tc_step = step;
  assign tc_valid = tcmp_valid_q;
  assign tc_line = tcmp_line_q;
  assign tc_slot_miss = tcmp_used_q & ~hit;
  assign tc_miss = tcmp_valid_q & (|tc_slot_miss);

  // STALL PREDICTION
  // The lookup is in phase 1 next cycle when phase 0 moves on or phase 1 stays frozen.
  logic next_phase1;

  assign next_phase1 = stall_q ? phase_q : ~phase_q;
  assign tc_maymiss = tcmp_used_q & ~(known & kept_hit_q);
  assign tc_wait = tcmp_valid_q & next_phase1 & (|tc_maymiss);

  // WORDS OF EACH PIXEL
  // Bank b = {y[0], x[1]} holds at most one word of a pixel footprint.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        logic x_from0;
        logic x_from1;
        logic y_from0;
        logic y_from1;
        logic col;
        logic row;
        x_from0 = tcmp_x0_q[p][1] == b[0];
        x_from1 = tcmp_x1_q[p][1] == b[0];
        y_from0 = tcmp_y0_q[p][0] == b[1];
        y_from1 = tcmp_y1_q[p][0] == b[1];
        col = x_from0 ? tcmp_cs0_q[p] : tcmp_cs1_q[p];
        row = y_from0 ? tcmp_rs0_q[p] : tcmp_rs1_q[p];
        tc_need[p][b] = tcmp_valid_q & tcmp_pix_q[p] & (x_from0 | x_from1) & (y_from0 | y_from1);
        tc_slot[p][b] = {row, col};
        tc_row[p][b] = y_from0 ? tcmp_y0_q[p][1] : tcmp_y1_q[p][1];
        tc_hit_word[p][b] = tc_need[p][b] & hit[tc_slot[p][b]];
      end
    end
  end

  assign tc_id = tcmp_id_q;
  assign tc_split = tcmp_split_q;
  assign tc_pix = tcmp_pix_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tc_texsel[p] = {tcmp_y1_q[p][0], tcmp_y0_q[p][0], tcmp_x1_q[p], tcmp_x0_q[p]};
      tc_weight[p] = {tcmp_wy_q[p], tcmp_wx_q[p]};
    end
  end

  // BANK ROWS
  // The first read of a bank serves the even pixel of the pass, or the odd one alone. A
  // second read is needed when both pixels want different rows of the bank.
  function automatic logic [7:0] row_addr(input logic [3:0] slot_way, input logic [3:0][5:0] set,
                                          input logic [1:0] slot, input logic j);
    row_addr = {slot_way[slot], set[slot], j};
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int q = 0; q < 2; q++) begin
        logic        even_need;
        logic        odd_need;
        logic [2:0]  even_word;
        logic [2:0]  odd_word;
        logic [2:0]  first_word;
        logic        second;
        logic [7:0]  first_addr;
        logic [7:0]  second_addr;
        even_need = tc_need[2 * q][b];
        odd_need = tc_need[2 * q + 1][b];
        even_word = {tc_slot[2 * q][b], tc_row[2 * q][b]};
        odd_word = {tc_slot[2 * q + 1][b], tc_row[2 * q + 1][b]};
        first_word = even_need ? even_word : odd_word;
        second = even_need & odd_need & (even_word != odd_word);
        first_addr = row_addr(way, tcmp_set, first_word[2:1], first_word[0]);
        second_addr = row_addr(way, tcmp_set, odd_word[2:1], odd_word[0]);
        if (q == 0) begin
          pass0_need[b] = even_need | odd_need;
          pass0_addr[b] = first_addr;
          pass0_second_need[b] = second;
          pass0_second_addr[b] = second_addr;
        end else begin
          pass1_need[b] = even_need | odd_need;
          pass1_addr[b] = first_addr;
          pass1_second_need[b] = second;
          pass1_second_addr[b] = second_addr;
        end
      end
    end
  end

  // BANK SLOT HITS
  // Kept for the victim choice until the slot leaves BANK, with the last bank read behind it.
  logic             bank_valid_q;
  logic [3:0]       bank_hit_q;
  logic [3:0]       bank_way_q;
  logic [3:0][5:0]  bank_set_q;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      bank_valid_q <= 1'b0;
    end else if (step) begin
      bank_valid_q <= tcmp_valid_q;
    end
    if (step) begin
      bank_hit_q <= tcmp_used_q & hit;
      bank_way_q <= way;
      bank_set_q <= tcmp_set;
    end
  end

  // VICTIM
  // A way is protected while a lookup between TCMP and BANK has hit it. A compare whose
  // result is kept at the end of this cycle protects both ways of its set.
  logic [1:0] protect;
  logic [1:0] victim_valid;
  logic       victim_mru;
  logic       fresh01;
  logic       fresh23;

  assign fresh01 = tcmp_valid_q & ~phase_q & ~known01_q;
  assign fresh23 = tcmp_valid_q & phase_q & ~known23_q;
  assign prot_settled = ~fresh01 & ~fresh23;

  always_comb begin
    protect = 2'b00;
    for (int s = 0; s < 4; s++) begin
      if (tcmp_valid_q && tcmp_used_q[s] && (tcmp_set[s] == victim_set)) begin
        if (known[s] && kept_hit_q[s]) begin
          protect[kept_way_q[s]] = 1'b1;
        end
        if ((s < 2) ? fresh01 : fresh23) begin
          protect = 2'b11;
        end
      end
      if (bank_valid_q && bank_hit_q[s] && (bank_set_q[s] == victim_set)) begin
        protect[bank_way_q[s]] = 1'b1;
      end
    end
  end

  assign victim_valid = valid_q[victim_set];
  assign victim_mru = mru_q[victim_set];
  assign victim_ok = ~(protect[0] & protect[1]);

  always_comb begin
    if (!protect[0] && !victim_valid[0]) begin
      victim_way = 1'b0;
    end else if (!protect[1] && !victim_valid[1]) begin
      victim_way = 1'b1;
    end else if (!protect[~victim_mru]) begin
      victim_way = ~victim_mru;
    end else begin
      victim_way = victim_mru;
    end
  end

  // VALID AND LRU UPDATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (!rst_q2) begin
        valid_q[i] <= 2'b00;
      end else if (install_set == i[5:0]) begin
        if (install_c1) begin
          valid_q[i][install_way] <= 1'b0;
        end
        if (install_c2) begin
          valid_q[i][install_way] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (install_c2 && (install_set == i[5:0])) begin
        mru_q[i] <= install_way;
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (step && tcmp_valid_q && tcmp_used_q[s] && hit[s] && (tcmp_set[s] == i[5:0])) begin
            mru_q[i] <= way[s];
          end
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(read_go && install_c2));
      for (int s = 0; s < 4; s++) begin
        if (tcmp_valid_q && tcmp_used_q[s]) begin
          assert (tcmp_valid_bits_q[s] == valid_q[tcmp_set[s]]);
        end
        if (tcmp_valid_q && tcmp_used_q[s] && (phase_q == s[1])) begin
          assert (!(cmp_hit_way[s][0] && cmp_hit_way[s][1]));
        end
        if (tcmp_valid_q && tcmp_used_q[s] && known[s] && kept_hit_q[s] && install_c1) begin
          assert (!((tcmp_set[s] == install_set) && (kept_way_q[s] == install_way)));
        end
      end
      if (step && tcmp_valid_q) begin
        assert (tcmp_conflict_q == {|pass1_second_need, |pass0_second_need});
      end
    end
  end

endmodule
