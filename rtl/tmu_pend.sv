// Pending buffer of missed lookups and the two launch registers.
module tmu_pend #(
  parameter int PendDepth = 4
) (
  input  logic                       clk,
  input  logic                       rst_q2,
  input  logic                       test_mode,
  input  logic                       checks_on,
  input  logic                       stall_q,
  input  logic                       phase_q,

  // LOOKUP AT THE TCMP STEP
  input  logic                       tc_step,
  input  logic                       tc_valid,
  input  logic                       tc_miss,
  input  logic [3:0]                 tc_slot_miss,
  input  logic [3:0][3:0]            tc_need,
  input  logic [3:0][3:0][1:0]       tc_slot,
  input  logic [3:0][3:0]            tc_row,
  input  logic [3:0]                 tc_id,
  input  logic                       tc_split,
  input  logic [3:0]                 tc_pix,
  input  logic [3:0][5:0]            tc_texsel,
  input  logic [3:0][15:0]           tc_weight,
  input  logic [3:0][2:0]            slot_mt,  // miss table line of each missing slot

  // ENTRY AND LAUNCH OF THE STEP
  output logic                       pend_avail,
  output logic                       pend_alloc,
  output logic [2:0]                 pend_entry,
  output logic                       pend_launch,
  output logic                       pend_parity,

  // HIT WORDS FROM THE BANKS
  input  logic                       hit_wr_valid,
  input  logic [2:0]                 hit_wr_entry,
  input  logic [3:0][3:0]            hit_wr_mask,
  input  logic [3:0][63:0]           hit_wr_data,

  // CAPTURE FROM THE FILL BUFFER
  input  logic                       capture_valid,
  input  logic [2:0]                 capture_mt,
  input  logic                       capture_beat,
  input  logic [3:0][63:0]           capture_word,  // [bank]

  // LAUNCH REGISTER READ
  input  logic                       launch_parity,
  input  logic                       launch_pass,
  output logic [1:0][3:0][63:0]      launch_word,
  output logic [1:0][5:0]            launch_texsel,
  output logic [1:0][15:0]           launch_weight,
  output logic [1:0][3:0]            launch_id,
  output logic [1:0]                 launch_split,
  output logic [1:0][3:0]            launch_pix,

  output logic                       launch_hold,
  output logic                       pend_busy   // some entry is valid
);

  localparam int N = PendDepth;

  // ENTRY STATE
  logic [N-1:0]                 valid_q;
  logic [N-1:0][15:0]           written_q;    // word {pixel, bank}
  logic [N-1:0][15:0][1:0]      word_slot_q;
  logic [N-1:0][15:0]           word_row_q;
  logic [N-1:0][3:0]            slot_miss_q;
  logic [N-1:0][3:0][2:0]       slot_mt_q;
  logic [N-1:0][3:0]            id_q;
  logic [N-1:0]                 split_q;
  logic [N-1:0][3:0]            pix_q;
  logic [N-1:0][3:0][5:0]       texsel_q;
  logic [N-1:0][3:0][15:0]      weight_q;
  logic [N-1:0][3:0][3:0][63:0] data_q;       // [entry][pixel][bank]
  logic [N-1:0][N-1:0]          older_q;      // [i][j] set when i was taken before j

  // COMPLETE AND OLDEST
  logic [N-1:0] complete;
  logic [N-1:0] oldest;
  logic         any_complete;
  logic         any_free;
  logic [2:0]   free_entry;
  logic [2:0]   launch_entry;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      complete[e] = valid_q[e] & (&written_q[e]);
    end
    for (int e = 0; e < N; e++) begin
      oldest[e] = complete[e];
      for (int f = 0; f < N; f++) begin
        if (complete[f] && older_q[f][e]) begin
          oldest[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    any_free = 1'b0;
    free_entry = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        any_free = 1'b1;
        free_entry = e[2:0];
      end
    end
    launch_entry = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (oldest[e]) begin
        launch_entry = e[2:0];
      end
    end
  end

  assign any_complete = |complete;
  assign pend_avail = any_free | any_complete;

  // STEP
  // A slot that leaves FH free carries the oldest complete entry. A missed lookup takes a free
  // entry, or the entry that leaves in the same step.
  logic       launch;
  logic       alloc;
  logic [2:0] alloc_entry;
  logic       parity_q;

  assign launch = tc_step & (~tc_valid | tc_miss) & any_complete;
  assign alloc = tc_step & tc_valid & tc_miss;
  assign alloc_entry = any_free ? free_entry : launch_entry;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      parity_q <= 1'b0;
    end else if (tc_step) begin
      parity_q <= ~parity_q;
    end
  end

  assign pend_alloc = alloc;
  assign pend_entry = alloc_entry;
  assign pend_launch = launch;
  assign pend_parity = parity_q;

  // WRITE BUS
  // One bus per bank carries either the hit words of a bank read or a captured beat.
  logic [3:0][63:0] write_bus;

  assign write_bus = hit_wr_valid ? hit_wr_data : capture_word;

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_q2) begin
        valid_q[e] <= 1'b0;
      end else if (alloc && (alloc_entry == e[2:0])) begin
        valid_q[e] <= 1'b1;
      end else if (launch && (launch_entry == e[2:0])) begin
        valid_q[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_q2) begin
        older_q[e] <= '0;
      end else if (alloc && (alloc_entry == e[2:0])) begin
        older_q[e] <= '0;
      end else if (alloc) begin
        for (int f = 0; f < N; f++) begin
          if (alloc_entry == f[2:0]) begin
            older_q[e][f] <= valid_q[e] & ~(launch && (launch_entry == e[2:0]));
          end
        end
      end
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic       meta_clk;
    logic       take;
    logic [3:0] slot_waits;

    assign take = alloc & (alloc_entry == e);

    tmu_icg u_meta_icg (
      .clk       (clk),
      .en        (take),
      .test_mode (test_mode),
      .gclk      (meta_clk)
    );

    logic [15:0][1:0]  word_slot_r;
    logic [15:0]       word_row_r;
    logic [3:0]        slot_miss_r;
    logic [3:0][2:0]   slot_mt_r;
    logic [3:0]        id_r;
    logic              split_r;
    logic [3:0]        pix_r;
    logic [3:0][5:0]   texsel_r;
    logic [3:0][15:0]  weight_r;

    always_ff @(posedge meta_clk) begin
      word_slot_r <= tc_slot;
      word_row_r <= tc_row;
      slot_miss_r <= tc_slot_miss;
      slot_mt_r <= slot_mt;
      id_r <= tc_id;
      split_r <= tc_split;
      pix_r <= tc_pix;
      texsel_r <= tc_texsel;
      weight_r <= tc_weight;
    end

    assign word_slot_q[e] = word_slot_r;
    assign word_row_q[e] = word_row_r;
    assign slot_miss_q[e] = slot_miss_r;
    assign slot_mt_q[e] = slot_mt_r;
    assign id_q[e] = id_r;
    assign split_q[e] = split_r;
    assign pix_q[e] = pix_r;
    assign texsel_q[e] = texsel_r;
    assign weight_q[e] = weight_r;

    // WORD WRITES
    // Every needed word is written once, by the bank read of its own pass when its line hit
    // or else by the capture of its line from the fill buffer.
    always_comb begin
      for (int s = 0; s < 4; s++) begin
        slot_waits[s] = capture_valid & slot_miss_q[e][s] & (slot_mt_q[e][s] == capture_mt);
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      for (genvar b = 0; b < 4; b++) begin : g_bank
        localparam int W = 4 * p + b;
        logic bank_we;
        logic capture_we;
        logic word_clk;

        assign bank_we = hit_wr_valid & (hit_wr_entry == e) & hit_wr_mask[p][b];
        assign capture_we = valid_q[e] & ~written_q[e][W] & slot_waits[word_slot_q[e][W]] & (word_row_q[e][W] == capture_beat);

        always_ff @(posedge clk) begin
          if (!rst_q2) begin
            written_q[e][W] <= 1'b1;
          end else if (take) begin
            written_q[e][W] <= ~tc_need[p][b];
          end else if (bank_we || capture_we) begin
            written_q[e][W] <= 1'b1;
          end
        end

        tmu_icg u_word_icg (
          .clk       (clk),
          .en        (bank_we | capture_we),
          .test_mode (test_mode),
          .gclk      (word_clk)
        );

        logic [63:0] word_r;

        always_ff @(posedge word_clk) begin
          word_r <= write_bus[b];
        end

        assign data_q[e][p][b] = word_r;

        // CHECKS
        always_ff @(posedge clk) begin
          if (checks_on) begin
            assert (!(bank_we && capture_we));
            assert (!((bank_we || capture_we) && written_q[e][W]));
            assert (!(take && (bank_we || capture_we)));
          end
        end
      end
    end
  end

  // LAUNCH REGISTERS
  // One per slot parity. The entry leaves for the register of its slot, so a lookup frozen in
  // TCMP can always swap with a complete entry while the slot ahead still holds its own launch.
  logic [1:0][3:0][3:0][63:0] launch_data_q;
  logic [1:0][3:0][5:0]       launch_texsel_q;
  logic [1:0][3:0][15:0]      launch_weight_q;
  logic [1:0][3:0]            launch_id_q;
  logic [1:0]                 launch_split_q;
  logic [1:0][3:0]            launch_pix_q;

  // The oldest complete entry is one-hot, so it selects by AND-OR.
  logic [3:0][3:0][63:0] leave_data;
  logic [3:0][5:0]       leave_texsel;
  logic [3:0][15:0]      leave_weight;
  logic [3:0]            leave_id;
  logic                  leave_split;
  logic [3:0]            leave_pix;

  always_comb begin
    leave_data = '0;
    leave_texsel = '0;
    leave_weight = '0;
    leave_id = '0;
    leave_split = 1'b0;
    leave_pix = '0;
    for (int e = 0; e < N; e++) begin
      if (oldest[e]) begin
        leave_data = leave_data | data_q[e];
        leave_texsel = leave_texsel | texsel_q[e];
        leave_weight = leave_weight | weight_q[e];
        leave_id = leave_id | id_q[e];
        leave_split = leave_split | split_q[e];
        leave_pix = leave_pix | pix_q[e];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_launch
    logic                  launch_clk;
    logic [3:0][3:0][63:0] data_r;
    logic [3:0][5:0]       texsel_r;
    logic [3:0][15:0]      weight_r;
    logic [3:0]            id_r;
    logic                  split_r;
    logic [3:0]            pix_r;

    tmu_icg u_launch_icg (
      .clk       (clk),
      .en        (launch & (parity_q == k)),
      .test_mode (test_mode),
      .gclk      (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
      data_r <= leave_data;
      texsel_r <= leave_texsel;
      weight_r <= leave_weight;
      id_r <= leave_id;
      split_r <= leave_split;
      pix_r <= leave_pix;
    end

    assign launch_data_q[k] = data_r;
    assign launch_texsel_q[k] = texsel_r;
    assign launch_weight_q[k] = weight_r;
    assign launch_id_q[k] = id_r;
    assign launch_split_q[k] = split_r;
    assign launch_pix_q[k] = pix_r;
  end

  assign launch_word = launch_data_q[launch_parity][2 * launch_pass +: 2];
  assign launch_texsel = launch_texsel_q[launch_parity][2 * launch_pass +: 2];
  assign launch_weight = launch_weight_q[launch_parity][2 * launch_pass +: 2];
  assign launch_id = launch_id_q;
  assign launch_split = launch_split_q;
  assign launch_pix = launch_pix_q;

  // LAUNCH HOLD
  // A complete entry that has waited 8 unstalled cycles asks the front end for an empty slot.
  // The request stays up until an unstalled phase 1 cycle, in which the arbiter skips its issue.
  logic [2:0] wait_q;
  logic       hold_q;

  always_ff @(posedge clk) begin
    if (!rst_q2 || launch || !any_complete) begin
      wait_q <= '0;
      hold_q <= 1'b0;
    end else if (hold_q) begin
      if (phase_q && !stall_q) begin
        hold_q <= 1'b0;
        wait_q <= '0;
      end
    end else if (!stall_q) begin
      wait_q <= wait_q + 3'd1;
      if (wait_q == 3'd7) begin
        hold_q <= 1'b1;
      end
    end
  end

  assign launch_hold = hold_q;
  assign pend_busy = |valid_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(alloc && !any_free && !any_complete));
      assert ($onehot0(oldest));
      for (int e = 0; e < N; e++) begin
        assert (!(hit_wr_valid && (hit_wr_entry == e[2:0]) && !valid_q[e]));
      end
      assert (!(hit_wr_valid && ({1'b0, hit_wr_entry} >= 4'(N))));
      assert (!(hit_wr_valid && capture_valid));
    end
  end

endmodule
