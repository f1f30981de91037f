// Result assembly, requester table and the four return ports.
module tmu_ret (
  input  logic                  clk,
  input  logic                  rst_q1,
  input  logic                  rst_q2,
  input  logic                  test_mode,
  input  logic                  checks_on,
  input  logic                  stall_q,
  input  logic                  phase_q,

  // RESULT IN FH
  input  logic                  fh_valid,
  input  logic [3:0]            fh_id,
  input  logic                  fh_split,
  input  logic [3:0]            fh_pix,
  input  logic [1:0][31:0]      color0,  // pixels 0 and 1
  input  logic [1:0][31:0]      color1,  // pixels 2 and 3

  // REQUESTER TABLE WRITES
  input  logic [3:0]            req_wr_valid,
  input  logic [3:0][3:0]       req_wr_id,
  input  logic [3:0][7:0]       req_wr_tag,

  // SPLIT QUADS
  input  logic                  lk_valid,
  input  logic                  lk_split,
  output logic                  split_busy,

  // RETURN PORTS
  input  logic [3:0]            ret_ready,
  output logic [3:0]            ret_valid,
  output logic [3:0][7:0]       ret_tag,
  output logic [3:0][127:0]     ret_data,

  output logic                  id_free_valid,
  output logic [3:0]            id_free,
  output logic                  ret_closed,
  output logic [3:0]            ret_need,
  output logic                  ret_busy       // RET holds a lookup
);

  logic open;
  logic step;

  assign open = rst_q1 & rst_q2;
  assign step = phase_q & ~stall_q;

  // RET STAGE REGISTER
  logic       stage_valid_q;
  logic [3:0] stage_id_q;
  logic       stage_split_q;
  logic [3:0] stage_pix_q;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      stage_valid_q <= 1'b0;
    end else if (step) begin
      stage_valid_q <= fh_valid;
    end
    if (step) begin
      stage_id_q <= fh_id;
      stage_split_q <= fh_split;
      stage_pix_q <= fh_pix;
    end
  end

  assign ret_busy = stage_valid_q;

  // ASSEMBLY
  // Both lanes hold their colours in RET phase 0. The four lookups of a split quad each add
  // their own pixel, and the last one completes the result.
  logic                consume;
  logic                final_now;
  logic [3:0][31:0]    lanes;
  logic [3:0][31:0]    merged;
  logic [3:0][31:0]    asm_q;
  logic [3:0]          asm_mask_q;
  logic                asm_done;

  assign consume = ~phase_q & ~stall_q & stage_valid_q;
  assign lanes = {color1, color0};
  assign asm_done = &(asm_mask_q | stage_pix_q);
  assign final_now = consume & (~stage_split_q | asm_done);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      merged[p] = (stage_pix_q[p] | ~stage_split_q) ? lanes[p] : asm_q[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      asm_mask_q <= '0;
    end else if (consume && stage_split_q) begin
      asm_mask_q <= asm_done ? 4'b0000 : (asm_mask_q | stage_pix_q);
    end
  end

  logic asm_clk;

  tmu_icg u_asm_icg (
    .clk       (clk),
    .en        (consume & stage_split_q),
    .test_mode (test_mode),
    .gclk      (asm_clk)
  );

  always_ff @(posedge asm_clk) begin
    asm_q <= merged;
  end

  // REQUESTER TABLE
  logic [15:0][3:0]      table_valid_q;  // [id][port]
  logic [15:0][3:0][7:0] table_tag_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int n = 0; n < 4; n++) begin
        if (!rst_q2) begin
          table_valid_q[i][n] <= 1'b0;
        end else if (req_wr_valid[n] && (req_wr_id[n] == i[3:0])) begin
          table_valid_q[i][n] <= 1'b1;
        end else if (final_now && (stage_id_q == i[3:0])) begin
          table_valid_q[i][n] <= 1'b0;
        end
        if (req_wr_valid[n] && (req_wr_id[n] == i[3:0])) begin
          table_tag_q[i][n] <= req_wr_tag[n];
        end
      end
    end
  end

  // WAITING RESULT
  // A result whose requesters were not all ready waits here, and the stall keeps the next
  // result in RET until this one has gone.
  logic              wait_valid_q;
  logic [3:0]        wait_ports_q;
  logic [3:0][7:0]   wait_tags_q;
  logic [127:0]      wait_data_q;
  logic [3:0]        ready;
  logic [3:0]        result_ports;
  logic              wait_go;
  logic              result_go;
  logic              wait_take;

  assign ready = ret_ready & {4{open}};
  assign result_ports = table_valid_q[stage_id_q];
  assign wait_go = wait_valid_q & (&(~wait_ports_q | ready));
  assign result_go = final_now & ~wait_valid_q & (&(~result_ports | ready));
  assign wait_take = final_now & ~result_go;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      wait_valid_q <= 1'b0;
    end else if (wait_take) begin
      wait_valid_q <= 1'b1;
    end else if (wait_go) begin
      wait_valid_q <= 1'b0;
    end
  end

  logic wait_clk;

  // The waiting registers load every final result, also one that leaves at once, because
  // only wait_valid_q makes them count. That keeps ret_ready off the gate's enable.
  tmu_icg u_w_icg (
    .clk       (clk),
    .en        (final_now),
    .test_mode (test_mode),
    .gclk      (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_ports_q <= result_ports;
    wait_tags_q <= table_tag_q[stage_id_q];
    wait_data_q <= merged;
  end

  // RETURN REGISTERS
  // Port registers, outside the stall. Valid is high for the one cycle of delivery.
  logic [3:0]        load;
  logic [3:0]        ret_valid_q;
  logic [3:0][7:0]   ret_tag_q;
  logic [3:0][127:0] ret_data_q;

  logic [3:0]        offer;

  assign load = ({4{wait_go}} & wait_ports_q) | ({4{result_go}} & result_ports);

  // The data and tag registers load every result that a port waits for, ready or not,
  // because they are read only with ret_valid. This keeps ret_ready off the gates'
  // enables, whose clocks arrive well before the port budget's reference.
  assign offer = ({4{wait_valid_q}} & wait_ports_q) | ({4{final_now & ~wait_valid_q}} & result_ports);

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      ret_valid_q <= '0;
    end else begin
      ret_valid_q <= load;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_port
    logic port_clk;

    tmu_icg u_port_icg (
      .clk       (clk),
      .en        (offer[n]),
      .test_mode (test_mode),
      .gclk      (port_clk)
    );

    logic [7:0]   tag_r;
    logic [127:0] data_r;

    // wait_valid_q picks the source, which keeps the ready inputs off the wide data select.
    always_ff @(posedge port_clk) begin
      tag_r <= wait_valid_q ? wait_tags_q[n] : table_tag_q[stage_id_q][n];
      data_r <= wait_valid_q ? wait_data_q : merged;
    end

    assign ret_tag_q[n] = tag_r;
    assign ret_data_q[n] = data_r;
  end

  assign ret_valid = ret_valid_q;
  assign ret_tag = ret_tag_q;
  assign ret_data = ret_data_q;

  // RETURN STALL
  // The result in RET phase 0 next cycle cannot leave while the waiting one stays.
  logic next_consume;
  logic next_final;

  always_comb begin
    if (stall_q) begin
      next_consume = ~phase_q & stage_valid_q;
      next_final = ~stage_split_q | (&(asm_mask_q | stage_pix_q));
    end else begin
      next_consume = phase_q & fh_valid;
      next_final = ~fh_split | (&(asm_mask_q | fh_pix));
    end
  end

  // The stall is next_consume & next_final & wait_valid_q & ~wait_go. It is split here so
  // that the ready inputs enter the stall registers through their own last gates.
  assign ret_need = {4{next_consume & next_final & wait_valid_q}} & wait_ports_q;
  assign ret_closed = |ret_need & ~open;

  // LOOKUP IDS AND SPLIT QUADS
  logic       id_free_valid_q;
  logic [3:0] id_free_q;
  logic       split_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      id_free_valid_q <= 1'b0;
      split_busy_q <= 1'b0;
    end else begin
      id_free_valid_q <= final_now;
      if (lk_valid && lk_split) begin
        split_busy_q <= 1'b1;
      end else if (final_now && stage_split_q) begin
        split_busy_q <= 1'b0;
      end
    end
    if (final_now) begin
      id_free_q <= stage_id_q;
    end
  end

  assign id_free_valid = id_free_valid_q;
  assign id_free = id_free_q;
  assign split_busy = split_busy_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(final_now && wait_valid_q && !wait_go));
      assert (!(final_now && (result_ports == '0)));
    end
  end

endmodule
