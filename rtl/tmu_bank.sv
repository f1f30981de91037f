// Data bank reads and writes, pass word registers and the feed of both filter lanes.
module tmu_bank (
  input  logic                  clk,
  input  logic                  rst_q2,
  input  logic                  test_mode,
  input  logic                  checks_on,
  input  logic [1:0]            stall_q,  // 0 west banks and control, 1 east banks
  input  logic                  phase_q,

  // LOOKUP AT THE TCMP STEP
  input  logic                  tc_valid,
  input  logic                  tc_miss,
  input  logic [3:0][3:0]       tc_need,
  input  logic [3:0][3:0]       tc_hit_word,
  input  logic [3:0]            tc_id,
  input  logic                  tc_split,
  input  logic [3:0]            tc_pix,
  input  logic [3:0][5:0]       tc_texsel,
  input  logic [3:0][15:0]      tc_weight,
  input  logic [3:0]            pass0_need,
  input  logic [3:0][7:0]       pass0_addr,
  input  logic [3:0]            pass0_second_need,
  input  logic [3:0][7:0]       pass0_second_addr,
  input  logic [3:0]            pass1_need,
  input  logic [3:0][7:0]       pass1_addr,
  input  logic [3:0]            pass1_second_need,
  input  logic [3:0][7:0]       pass1_second_addr,

  // PENDING ENTRY AND LAUNCH AT THE TCMP STEP
  input  logic                  pend_alloc,
  input  logic [2:0]            pend_entry,
  input  logic                  pend_launch,
  input  logic                  pend_parity,

  // LAUNCH REGISTER READ
  output logic                  launch_parity,
  output logic                  launch_pass,
  input  logic [1:0][3:0][63:0] launch_word,    // [pixel of the pass][bank]
  input  logic [1:0][5:0]       launch_texsel,
  input  logic [1:0][15:0]      launch_weight,
  input  logic [1:0][3:0]       launch_id,      // [parity]
  input  logic [1:0]            launch_split,
  input  logic [1:0][3:0]       launch_pix,

  // HIT WORDS INTO THE PENDING ENTRY
  output logic                  hit_wr_valid,
  output logic [2:0]            hit_wr_entry,
  output logic [3:0][3:0]       hit_wr_mask,  // [pixel][bank]
  output logic [3:0][63:0]      hit_wr_data,  // [bank]

  // INSTALL
  input  logic                  install_we,
  input  logic [7:0]            install_row,
  input  logic [3:0][63:0]      install_data,

  // STALL AND INSTALL SUPPORT
  output logic                  bank_conflict,
  output logic                  bank_busy_next,

  // FILTER LANES
  output logic                  fh_en0,
  output logic                  fv_en0,
  output logic                  fh_en1,
  output logic                  fv_en1,
  output logic [1:0][3:0][63:0] lane0_word,
  output logic [1:0][3:0][3:0]  lane0_select,  // [pixel][texel][bank], one-hot
  output logic [1:0][1:0]       lane0_half,    // [pixel]: x0[0], x1[0]
  output logic [1:0][15:0]      lane0_weight,
  output logic [1:0][3:0][63:0] lane1_word,
  output logic [1:0][3:0][3:0]  lane1_select,
  output logic [1:0][1:0]       lane1_half,
  output logic [1:0][15:0]      lane1_weight,

  // RESULT IN FH
  output logic                  fh_valid,
  output logic [3:0]            fh_id,
  output logic                  fh_split,
  output logic [3:0]            fh_pix,
  output logic                  bank_busy      // BANK or FH holds a lookup or a launch
);

  logic step;
  logic step_b0;

  assign step = phase_q & ~stall_q[0];
  assign step_b0 = ~phase_q & ~stall_q[0];

  // BANK STAGE REGISTER
  logic                bank_clk;
  logic                bank_look_q;    // a lookup reads the banks
  logic                bank_hit_q;     // that lookup goes on to FH
  logic                bank_miss_q;    // that lookup waits in a pending entry
  logic                bank_launch_q;  // a pending entry goes on to FH
  logic                bank_parity_q;
  logic [2:0]          bank_entry_q;
  logic [3:0][3:0]     bank_need_q;
  logic [3:0][3:0]     bank_hit_word_q;
  logic [3:0]          bank_pass0_second_need_q;
  logic [3:0][7:0]     bank_pass0_second_addr_q;
  logic [3:0]          bank_pass1_need_q;
  logic [3:0][7:0]     bank_pass1_addr_q;
  logic [3:0]          bank_pass1_second_need_q;
  logic [3:0][7:0]     bank_pass1_second_addr_q;
  logic [3:0]          bank_id_q;
  logic                bank_split_q;
  logic [3:0]          bank_pix_q;
  logic [3:0][5:0]     bank_texsel_q;
  logic [3:0][15:0]    bank_weight_q;

  tmu_icg u_bank_icg (
    .clk       (clk),
    .en        (step),
    .test_mode (test_mode),
    .gclk      (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_parity_q <= pend_parity;
    bank_entry_q <= pend_entry;
    bank_need_q <= tc_need;
    bank_hit_word_q <= tc_hit_word;
    bank_pass0_second_need_q <= pass0_second_need;
    bank_pass0_second_addr_q <= pass0_second_addr;
    bank_pass1_need_q <= pass1_need;
    bank_pass1_addr_q <= pass1_addr;
    bank_pass1_second_need_q <= pass1_second_need;
    bank_pass1_second_addr_q <= pass1_second_addr;
    bank_id_q <= tc_id;
    bank_split_q <= tc_split;
    bank_pix_q <= tc_pix;
    bank_texsel_q <= tc_texsel;
    bank_weight_q <= tc_weight;
  end

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      bank_look_q <= 1'b0;
      bank_hit_q <= 1'b0;
      bank_miss_q <= 1'b0;
      bank_launch_q <= 1'b0;
    end else if (step) begin
      bank_look_q <= tc_valid;
      bank_hit_q <= tc_valid & ~tc_miss;
      bank_miss_q <= pend_alloc;
      bank_launch_q <= pend_launch;
    end
  end

  // READ SEQUENCE
  // first0 and first1 mark the cycle in which the first read of a pass returns. A pass with
  // a second read has the stall in that cycle, and the second read is issued from here.
  logic first0_q;
  logic second0_q;
  logic first1_q;
  logic second1_q;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      first0_q <= 1'b0;
      second0_q <= 1'b0;
      first1_q <= 1'b0;
      second1_q <= 1'b0;
    end else begin
      first0_q <= step & (tc_valid | pend_launch);
      second0_q <= first0_q & bank_look_q & (|bank_pass0_second_need_q);
      first1_q <= step_b0 & (bank_look_q | bank_launch_q);
      second1_q <= first1_q & bank_look_q & (|bank_pass1_second_need_q);
    end
  end

  assign bank_conflict = (step & (|pass0_second_need)) | (step_b0 & bank_look_q & (|bank_pass1_second_need_q));

  // Reads of the next cycle if it is not stalled, for the install sequencer.
  always_comb begin
    if (stall_q[0]) begin
      bank_busy_next = phase_q ? (|pass0_need) : (bank_look_q & (|bank_pass1_need_q));
    end else begin
      bank_busy_next = phase_q ? (|pass1_need) : (|pass0_need);
    end
  end

  // BANK MACROS
  logic [3:0]       mem_ce;
  logic [3:0][7:0]  mem_addr;
  logic [3:0][63:0] mem_rd;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic stall_b;
    logic go0;
    logic go0_second;
    logic go1;
    logic go1_second;

    assign stall_b = stall_q[b >> 1];
    assign go0 = phase_q & ~stall_b & pass0_need[b];
    assign go0_second = first0_q & bank_look_q & bank_pass0_second_need_q[b];
    assign go1 = ~phase_q & ~stall_b & bank_look_q & bank_pass1_need_q[b];
    assign go1_second = first1_q & bank_look_q & bank_pass1_second_need_q[b];
    assign mem_ce[b] = install_we | go0 | go0_second | go1 | go1_second;

    always_comb begin
      if (install_we) begin
        mem_addr[b] = install_row;
      end else if (go0) begin
        mem_addr[b] = pass0_addr[b];
      end else if (go0_second) begin
        mem_addr[b] = bank_pass0_second_addr_q[b];
      end else if (go1_second) begin
        mem_addr[b] = bank_pass1_second_addr_q[b];
      end else begin
        mem_addr[b] = bank_pass1_addr_q[b];
      end
    end

    tmu_sram_bank u_mem (
      .clk     (clk),
      .ce_in   (mem_ce[b]),
      .we_in   (install_we),
      .addr_in (mem_addr[b]),
      .wd_in   (install_data[b]),
      .rd_out  (mem_rd[b])
    );
  end

  // HIT WORDS OF A MISSED LOOKUP
  // The words of lines that hit go straight from the macros into the pending entry.
  always_comb begin
    hit_wr_mask = '0;
    for (int b = 0; b < 4; b++) begin
      if (first0_q) begin
        hit_wr_mask[0][b] = bank_hit_word_q[0][b];
        hit_wr_mask[1][b] = bank_hit_word_q[1][b] & ~bank_pass0_second_need_q[b];
      end
      if (second0_q) begin
        hit_wr_mask[1][b] = bank_hit_word_q[1][b] & bank_pass0_second_need_q[b];
      end
      if (first1_q) begin
        hit_wr_mask[2][b] = bank_hit_word_q[2][b];
        hit_wr_mask[3][b] = bank_hit_word_q[3][b] & ~bank_pass1_second_need_q[b];
      end
      if (second1_q) begin
        hit_wr_mask[3][b] = bank_hit_word_q[3][b] & bank_pass1_second_need_q[b];
      end
    end
  end

  assign hit_wr_valid = bank_miss_q & (|hit_wr_mask);
  assign hit_wr_entry = bank_entry_q;
  assign hit_wr_data = mem_rd;

  // LAUNCH REGISTER SELECT
  assign launch_parity = bank_parity_q;
  assign launch_pass = first1_q;

  // PASS WORD REGISTERS
  // word_q[pass][pixel of the pass][bank]. A launch loads the pending entry words in place
  // of the macro data, in the same cycles.
  logic [1:0][1:0][3:0][63:0] word_q;
  logic [1:0][1:0][3:0]       word_en;
  logic [1:0]                 first;
  logic [1:0]                 second;
  logic [1:0][3:0]            second_need;

  assign first = {first1_q, first0_q};
  assign second = {second1_q, second0_q};
  assign second_need = {bank_pass1_second_need_q, bank_pass0_second_need_q};

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int b = 0; b < 4; b++) begin
        word_en[q][0][b] = first[q] & (bank_launch_q | (bank_hit_q & bank_need_q[2 * q][b]));
        word_en[q][1][b] = (first[q] & (bank_launch_q | (bank_hit_q & bank_need_q[2 * q + 1][b] & ~second_need[q][b])))
                         | (second[q] & bank_hit_q & second_need[q][b]);
      end
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_pass
    for (genvar k = 0; k < 2; k++) begin : g_pixel
      for (genvar b = 0; b < 4; b++) begin : g_word
        logic word_clk;

        tmu_icg u_word_icg (
          .clk       (clk),
          .en        (word_en[q][k][b]),
          .test_mode (test_mode),
          .gclk      (word_clk)
        );

        logic [63:0] word_r;

        always_ff @(posedge word_clk) begin
          word_r <= bank_launch_q ? launch_word[k][b] : mem_rd[b];
        end

        assign word_q[q][k][b] = word_r;
      end
    end
  end

  // LANE SIDEBAND
  // The texel selects are decoded here into one-hot banks, so that the crossbar behind
  // the register is a single AND-OR.
  logic [1:0]                 side_en;
  logic [1:0][1:0][3:0][3:0]  side_select_q;  // [pass][pixel of the pass][texel][bank]
  logic [1:0][1:0][1:0]       side_half_q;
  logic [1:0][1:0][15:0]      side_weight_q;

  // Texel (x, y) is in bank {y[0], x[1]}.
  function automatic logic [3:0][3:0] texel_banks(input logic y1_odd, input logic y0_odd,
                                                  input logic x1_high, input logic x0_high);
    texel_banks[0] = 4'b0001 << {y0_odd, x0_high};
    texel_banks[1] = 4'b0001 << {y0_odd, x1_high};
    texel_banks[2] = 4'b0001 << {y1_odd, x0_high};
    texel_banks[3] = 4'b0001 << {y1_odd, x1_high};
  endfunction

  assign side_en = first & {2{bank_launch_q | bank_hit_q}};

  for (genvar q = 0; q < 2; q++) begin : g_side
    logic side_clk;

    tmu_icg u_side_icg (
      .clk       (clk),
      .en        (side_en[q]),
      .test_mode (test_mode),
      .gclk      (side_clk)
    );

    logic [1:0][5:0]       texsel;
    logic [1:0][3:0][3:0]  select_r;
    logic [1:0][1:0]       half_r;
    logic [1:0][15:0]      weight_r;

    assign texsel = bank_launch_q ? launch_texsel : bank_texsel_q[2 * q +: 2];

    always_ff @(posedge side_clk) begin
      for (int k = 0; k < 2; k++) begin
        select_r[k] <= texel_banks(texsel[k][5], texsel[k][4], texsel[k][3], texsel[k][1]);
        half_r[k] <= {texsel[k][2], texsel[k][0]};
      end
      weight_r <= bank_launch_q ? launch_weight : bank_weight_q[2 * q +: 2];
    end

    assign side_select_q[q] = select_r;
    assign side_half_q[q] = half_r;
    assign side_weight_q[q] = weight_r;
  end

  // FH STAGE REGISTER
  logic       fh_valid_q;
  logic [3:0] fh_id_q;
  logic       fh_split_q;
  logic [3:0] fh_pix_q;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      fh_valid_q <= 1'b0;
    end else if (step) begin
      fh_valid_q <= bank_hit_q | bank_launch_q;
    end
    if (step) begin
      fh_id_q <= bank_launch_q ? launch_id[bank_parity_q] : bank_id_q;
      fh_split_q <= bank_launch_q ? launch_split[bank_parity_q] : bank_split_q;
      fh_pix_q <= bank_launch_q ? launch_pix[bank_parity_q] : bank_pix_q;
    end
  end

  assign fh_valid = fh_valid_q;
  assign fh_id = fh_id_q;
  assign fh_split = fh_split_q;
  assign fh_pix = fh_pix_q;
  assign bank_busy = bank_look_q | bank_launch_q | fh_valid_q;

  // LANES
  // Lane 0 filters pass 0 while the slot is in BANK phase 1, lane 1 filters pass 1 one cycle later.
  assign fh_en0 = step & (bank_hit_q | bank_launch_q);
  assign fv_en0 = step_b0 & fh_valid_q;
  assign fh_en1 = step_b0 & fh_valid_q;
  assign fv_en1 = step & fh_valid_q;

  assign lane0_word = word_q[0];
  assign lane0_select = side_select_q[0];
  assign lane0_half = side_half_q[0];
  assign lane0_weight = side_weight_q[0];
  assign lane1_word = word_q[1];
  assign lane1_select = side_select_q[1];
  assign lane1_half = side_half_q[1];
  assign lane1_weight = side_weight_q[1];

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(stall_q[0] != stall_q[1]));
      for (int b = 0; b < 4; b++) begin
        assert (!(install_we && phase_q && !stall_q[0] && pass0_need[b]));
        assert (!(install_we && !phase_q && !stall_q[0] && bank_look_q && bank_pass1_need_q[b]));
      end
      assert (!(install_we && first0_q && bank_look_q && (|bank_pass0_second_need_q)));
      assert (!(install_we && first1_q && bank_look_q && (|bank_pass1_second_need_q)));
      assert (!(first0_q && bank_look_q && (|bank_pass0_second_need_q) && !stall_q[0]));
      assert (!(first1_q && bank_look_q && (|bank_pass1_second_need_q) && !stall_q[0]));
    end
  end

endmodule
