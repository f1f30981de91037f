// Descriptor table, written and read in pipeline order, with the broadcast copies.
module tmu_desc (
  input  logic             clk,
  input  logic             rst_q2,
  input  logic             checks_on,
  input  logic             test_mode,
  input  logic             stall_q,
  input  logic             fe_hold,

  // ARB output register
  input  logic             arb_lookup,
  input  logic             arb_write,
  input  logic [2:0]       arb_desc,
  input  logic [3:0]       arb_id,
  input  logic [95:0]      arb_u,
  input  logic [95:0]      arb_v,

  // DSC output register, one descriptor copy per pixel unit
  output logic             dsc_valid,
  output logic [3:0]       dsc_id,
  output logic [3:0][23:0] dsc_u,
  output logic [3:0][23:0] dsc_v,
  output logic [3:0][3:0]  dsc_log2_width,
  output logic [3:0][3:0]  dsc_log2_height,
  output logic [3:0]       dsc_clamp_u,
  output logic [3:0]       dsc_clamp_v,

  // copy for the line addresses
  output logic [33:0]      dsc_base,
  output logic [3:0]       dsc_base_log2_width
);

  typedef struct packed {
    logic [33:0] base;
    logic [3:0]  log2_width;
    logic [3:0]  log2_height;
    logic        clamp_u;
    logic        clamp_v;
  } desc_t;

  logic advance;
  assign advance = ~stall_q & ~fe_hold;

  // WRITE FIELDS
  // Sizes above 4096 are stored as 4096, so every later stage sees log2 values up to 12.
  function automatic logic [3:0] limit_log2(input logic [3:0] value);
    limit_log2 = value > 4'd12 ? 4'd12 : value;
  endfunction

  desc_t fields;

  assign fields.base = arb_u[33:0];
  assign fields.log2_width = limit_log2(arb_u[37:34]);
  assign fields.log2_height = limit_log2(arb_u[41:38]);
  assign fields.clamp_u = arb_u[42];
  assign fields.clamp_v = arb_u[43];

  // TABLE
  desc_t [7:0] table_q;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic  entry_clk;
    desc_t entry_q;

    tmu_icg u_icg (
      .clk       (clk),
      .en        (~rst_q2 | (advance & arb_write & (arb_desc == 3'(entry)))),
      .test_mode (test_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_q2) begin
        entry_q <= '0;
      end else begin
        entry_q <= fields;
      end
    end

    assign table_q[entry] = entry_q;
  end

  desc_t selected;
  assign selected = table_q[arb_desc];

  // DSC OUTPUT REGISTER
  logic valid_q;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      valid_q <= 1'b0;
    end else if (advance) begin
      valid_q <= arb_lookup;
    end
  end

  logic out_clk;

  tmu_icg u_out_icg (
    .clk       (clk),
    .en        (advance & arb_lookup),
    .test_mode (test_mode),
    .gclk      (out_clk)
  );

  // The copies are equal by design and must stay apart, one beside each pixel unit.
  logic [3:0]       id_q;
  logic [3:0][23:0] u_q;
  logic [3:0][23:0] v_q;
  logic [3:0][3:0]  log2_width_q;
  logic [3:0][3:0]  log2_height_q;
  logic [3:0]       clamp_u_q;
  logic [3:0]       clamp_v_q;
  logic [33:0]      base_q;
  logic [3:0]       base_log2_width_q;

  always_ff @(posedge out_clk) begin
    id_q <= arb_id;
    u_q <= arb_u;
    v_q <= arb_v;
    for (int pixel = 0; pixel < 4; pixel++) begin
      log2_width_q[pixel] <= selected.log2_width;
      log2_height_q[pixel] <= selected.log2_height;
      clamp_u_q[pixel] <= selected.clamp_u;
      clamp_v_q[pixel] <= selected.clamp_v;
    end
    base_q <= selected.base;
    base_log2_width_q <= selected.log2_width;
  end

  assign dsc_valid = valid_q;
  assign dsc_id = id_q;
  assign dsc_u = u_q;
  assign dsc_v = v_q;
  assign dsc_log2_width = log2_width_q;
  assign dsc_log2_height = log2_height_q;
  assign dsc_clamp_u = clamp_u_q;
  assign dsc_clamp_v = clamp_v_q;
  assign dsc_base = base_q;
  assign dsc_base_log2_width = base_log2_width_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(arb_lookup && arb_write));
    end
  end

endmodule
