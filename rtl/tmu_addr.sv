// Line addresses, split sequencer, bank conflicts and tag set addresses of a lookup.
module tmu_addr (
  input  logic             clk,
  input  logic             rst_q2,
  input  logic             checks_on,
  input  logic             test_mode,
  input  logic             stall_q,
  input  logic             phase_q,
  input  logic             split_busy,
  output logic             fe_hold,
  output logic             ag_busy,      // AG1, AG2 or the split sequencer holds a lookup

  // DSC output register, lookup fields
  input  logic             dsc_valid,
  input  logic [3:0]       dsc_id,
  input  logic [33:0]      dsc_base,
  input  logic [3:0]       dsc_base_log2_width,

  // AG1 output registers of the pixel units
  input  logic [3:0][11:0] ag1_x0,
  input  logic [3:0][11:0] ag1_x1,
  input  logic [3:0][11:0] ag1_y0,
  input  logic [3:0][11:0] ag1_y1,
  input  logic [3:0][7:0]  ag1_wx,
  input  logic [3:0][7:0]  ag1_wy,

  // tag reads
  output logic             tag_rd,
  output logic [5:0]       tag_set_a,
  output logic [5:0]       tag_set_b,

  // lookup bundle, valid in AG2 phase 1
  output logic             lk_valid,
  output logic [3:0]       lk_id,
  output logic             lk_split,
  output logic [3:0]       lk_pix,
  output logic [3:0]       lk_line_used,
  output logic [3:0][33:0] lk_line,
  output logic [3:0][1:0]  lk_x0,
  output logic [3:0][1:0]  lk_x1,
  output logic [3:0][1:0]  lk_y0,
  output logic [3:0][1:0]  lk_y1,
  output logic [3:0]       lk_cs0,
  output logic [3:0]       lk_cs1,
  output logic [3:0]       lk_rs0,
  output logic [3:0]       lk_rs1,
  output logic [3:0][7:0]  lk_wx,
  output logic [3:0][7:0]  lk_wy,
  output logic [1:0]       lk_conflict
);

  logic fe_advance;
  logic ag2_load;       // end of AG2 phase 0
  logic slot_end;       // end of AG2 phase 1

  assign fe_advance = ~stall_q & ~fe_hold;
  assign ag2_load = ~stall_q & ~phase_q;
  assign slot_end = ~stall_q & phase_q;

  // AG1 LOOKUP FIELDS
  // The pixel data of a quad stays in the AG1 registers while its sub-lookups run,
  // because the front end is held until the last one has left phase 0.
  logic        ag1_valid_q;
  logic        ag1_clk;
  logic [3:0]  ag1_id_q;
  logic [33:0] ag1_base_q;
  logic [3:0]  ag1_row_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      ag1_valid_q <= 1'b0;
    end else if (fe_advance) begin
      ag1_valid_q <= dsc_valid;
    end
  end

  tmu_icg u_ag1_icg (
    .clk       (clk),
    .en        (fe_advance & dsc_valid),
    .test_mode (test_mode),
    .gclk      (ag1_clk)
  );

  always_ff @(posedge ag1_clk) begin
    ag1_id_q <= dsc_id;
    ag1_base_q <= dsc_base;
    ag1_row_shift_q <= dsc_base_log2_width > 4'd2 ? dsc_base_log2_width - 4'd2 : 4'd0;
  end

  // SPLIT SEQUENCER
  logic       split_q;        // the quad in AG1 is issued as single-pixel lookups
  logic       sub_active_q;   // a sub-lookup occupies this slot
  logic [1:0] sub_q;          // its pixel
  logic       split_found;
  logic       normal;
  logic       active;

  assign normal = ag1_valid_q & ~split_q;
  assign active = normal | sub_active_q;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      split_q <= 1'b0;
      sub_active_q <= 1'b0;
      sub_q <= 2'd0;
    end else if (ag2_load) begin
      if (normal && split_found) begin
        split_q <= 1'b1;
      end
    end else if (slot_end) begin
      if (sub_active_q) begin
        sub_q <= sub_q + 2'd1;
        if (sub_q == 2'd3) begin
          sub_active_q <= 1'b0;
          split_q <= 1'b0;
        end
      end else if (split_q && !split_busy) begin
        sub_active_q <= 1'b1;
        sub_q <= 2'd0;
      end
    end
  end

  // The hold spans whole slots, so the front end resumes in step with the phase.
  assign fe_hold = split_q & ~(sub_active_q & (sub_q == 2'd3) & phase_q);

  // PIXEL SOURCE
  // A sub-lookup copies its pixel into every position, so one datapath serves both kinds.
  logic [3:0][11:0] src_x0;
  logic [3:0][11:0] src_x1;
  logic [3:0][11:0] src_y0;
  logic [3:0][11:0] src_y1;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      src_x0[p] = sub_active_q ? ag1_x0[sub_q] : ag1_x0[p];
      src_x1[p] = sub_active_q ? ag1_x1[sub_q] : ag1_x1[p];
      src_y0[p] = sub_active_q ? ag1_y0[sub_q] : ag1_y0[p];
      src_y1[p] = sub_active_q ? ag1_y1[sub_q] : ag1_y1[p];
    end
  end

  // TILE COLUMNS AND ROWS
  // Column A is the tile column of pixel 0's x0, and column B the first other one in
  // pixel order. Rows are chosen the same way.
  logic [7:0][9:0] column;
  logic [7:0][9:0] row;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      column[2*p] = src_x0[p][11:2];
      column[2*p+1] = src_x1[p][11:2];
      row[2*p] = src_y0[p][11:2];
      row[2*p+1] = src_y1[p][11:2];
    end
  end

  function automatic logic [9:0] second_value(input logic [7:0][9:0] value);
    logic found;
    found = 1'b0;
    second_value = value[0];
    for (int k = 1; k < 8; k++) begin
      if (!found && value[k] != value[0]) begin
        found = 1'b1;
        second_value = value[k];
      end
    end
  endfunction

  function automatic logic more_than_two(input logic [7:0][9:0] value, input logic [9:0] other);
    more_than_two = 1'b0;
    for (int k = 1; k < 8; k++) begin
      if (value[k] != value[0] && value[k] != other) begin
        more_than_two = 1'b1;
      end
    end
  endfunction

  logic [9:0] column_a;
  logic [9:0] column_b;
  logic [9:0] row_a;
  logic [9:0] row_b;

  assign column_a = column[0];
  assign column_b = second_value(column);
  assign row_a = row[0];
  assign row_b = second_value(row);
  assign split_found = more_than_two(column, column_b) | more_than_two(row, row_b);

  // LINE ADDRESSES
  // TW is a power of two and a tile column is below TW, so ty * TW + tx needs no adder.
  logic [19:0] offset_a;
  logic [19:0] offset_b;
  logic [3:0][33:0] line;

  assign offset_a = {10'h000, row_a} << ag1_row_shift_q;
  assign offset_b = {10'h000, row_b} << ag1_row_shift_q;

  assign line[0] = ag1_base_q + {14'h0000, offset_a | {10'h000, column_a}};
  assign line[1] = ag1_base_q + {14'h0000, offset_a | {10'h000, column_b}};
  assign line[2] = ag1_base_q + {14'h0000, offset_b | {10'h000, column_a}};
  assign line[3] = ag1_base_q + {14'h0000, offset_b | {10'h000, column_b}};

  function automatic logic [5:0] set_of(input logic [10:0] low);
    set_of = low[5:0] ^ {low[10:6], 1'b0};
  endfunction

  // TEXEL SELECTS AND LINE USE
  logic [3:0] cs0;
  logic [3:0] cs1;
  logic [3:0] rs0;
  logic [3:0] rs1;
  logic [3:0] line_used;

  always_comb begin
    line_used = 4'b0000;
    for (int p = 0; p < 4; p++) begin
      cs0[p] = column[2*p] != column_a;
      cs1[p] = column[2*p+1] != column_a;
      rs0[p] = row[2*p] != row_a;
      rs1[p] = row[2*p+1] != row_a;
      line_used[{rs0[p], cs0[p]}] = 1'b1;
      line_used[{rs0[p], cs1[p]}] = 1'b1;
      line_used[{rs1[p], cs0[p]}] = 1'b1;
      line_used[{rs1[p], cs1[p]}] = 1'b1;
    end
  end

  // BANK CONFLICTS
  // Bank {y[0], x[1]} holds one word per (line slot, y[1]). The two pixels of a pass
  // conflict where both use a bank and need different words there.
  logic [3:0][3:0]      bank_used;   // [pixel][bank]
  logic [3:0][3:0][2:0] bank_word;   // [pixel][bank]: {rs, cs, y[1]}
  logic [1:0]           conflict;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      bank_used[p] = 4'b0000;
      bank_word[p] = '0;
      bank_used[p][{src_y0[p][0], src_x0[p][1]}] = 1'b1;
      bank_word[p][{src_y0[p][0], src_x0[p][1]}] = {rs0[p], cs0[p], src_y0[p][1]};
      bank_used[p][{src_y0[p][0], src_x1[p][1]}] = 1'b1;
      bank_word[p][{src_y0[p][0], src_x1[p][1]}] = {rs0[p], cs1[p], src_y0[p][1]};
      bank_used[p][{src_y1[p][0], src_x0[p][1]}] = 1'b1;
      bank_word[p][{src_y1[p][0], src_x0[p][1]}] = {rs1[p], cs0[p], src_y1[p][1]};
      bank_used[p][{src_y1[p][0], src_x1[p][1]}] = 1'b1;
      bank_word[p][{src_y1[p][0], src_x1[p][1]}] = {rs1[p], cs1[p], src_y1[p][1]};
    end
    for (int pass = 0; pass < 2; pass++) begin
      conflict[pass] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (bank_used[2*pass][b] && bank_used[2*pass+1][b] && bank_word[2*pass][b] != bank_word[2*pass+1][b]) begin
          conflict[pass] = 1'b1;
        end
      end
    end
  end

  // AG2 REGISTERS
  logic valid_q;
  logic ag2_clk;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      valid_q <= 1'b0;
    end else if (ag2_load) begin
      valid_q <= sub_active_q | (normal & ~split_found);
    end
  end

  tmu_icg u_ag2_icg (
    .clk       (clk),
    .en        (ag2_load & active),
    .test_mode (test_mode),
    .gclk      (ag2_clk)
  );

  logic [3:0]       id_q;
  logic             split_sub_q;
  logic [3:0]       pix_q;
  logic [3:0]       line_used_q;
  logic [3:0][33:0] line_q;
  logic [3:0][1:0]  x0_q;
  logic [3:0][1:0]  x1_q;
  logic [3:0][1:0]  y0_q;
  logic [3:0][1:0]  y1_q;
  logic [3:0]       cs0_q;
  logic [3:0]       cs1_q;
  logic [3:0]       rs0_q;
  logic [3:0]       rs1_q;
  logic [3:0][7:0]  wx_q;
  logic [3:0][7:0]  wy_q;
  logic [1:0]       conflict_q;

  always_ff @(posedge ag2_clk) begin
    id_q <= ag1_id_q;
    split_sub_q <= sub_active_q;
    pix_q <= sub_active_q ? 4'b0001 << sub_q : 4'b1111;
    line_used_q <= line_used;
    line_q <= line;
    for (int p = 0; p < 4; p++) begin
      x0_q[p] <= src_x0[p][1:0];
      x1_q[p] <= src_x1[p][1:0];
      y0_q[p] <= src_y0[p][1:0];
      y1_q[p] <= src_y1[p][1:0];
    end
    cs0_q <= cs0;
    cs1_q <= cs1;
    rs0_q <= rs0;
    rs1_q <= rs1;
    wx_q <= ag1_wx;
    wy_q <= ag1_wy;
    conflict_q <= conflict;
  end

  // TAG READS
  // Lines 0 and 1 are read straight from AG1 in phase 0, lines 2 and 3 from AG2 in phase 1.
  // A quad found to need a split wastes its phase 0 read and leaves its slot empty.
  assign tag_rd = phase_q ? valid_q : active;
  assign tag_set_a = phase_q ? set_of(line_q[2][10:0]) : set_of(line[0][10:0]);
  assign tag_set_b = phase_q ? set_of(line_q[3][10:0]) : set_of(line[1][10:0]);

  // A split quad leaves AG1 empty while its sub-lookups wait for their slots, so the
  // sequencer keeps the phase running until the last one has entered AG2.
  assign ag_busy = ag1_valid_q | valid_q | split_q;

  // BUNDLE
  assign lk_valid = valid_q & phase_q;
  assign lk_id = id_q;
  assign lk_split = split_sub_q;
  assign lk_pix = pix_q;
  assign lk_line_used = line_used_q;
  assign lk_line = line_q;
  assign lk_x0 = x0_q;
  assign lk_x1 = x1_q;
  assign lk_y0 = y0_q;
  assign lk_y1 = y1_q;
  assign lk_cs0 = cs0_q;
  assign lk_cs1 = cs1_q;
  assign lk_rs0 = rs0_q;
  assign lk_rs1 = rs1_q;
  assign lk_wx = wx_q;
  assign lk_wy = wy_q;
  assign lk_conflict = conflict_q;

  // CHECKS
  // Lookups reach DSC in phase 1 and AG2 in phase 0, whenever the front end moves.
  always_ff @(posedge clk) begin
    if (checks_on && fe_advance) begin
      assert (!(dsc_valid && !phase_q));
      assert (!(ag1_valid_q && phase_q));
    end
  end

endmodule
