`timescale 1ns/1ps

module xcheck_tb;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic [7:0]   scan_out;
  logic [3:0]   req_valid;
  logic [3:0]   req_ready;
  logic [3:0]   req_hdr;
  logic [2:0]   req_desc [4];
  logic [7:0]   req_tag [4];
  logic [95:0]  req_u [4];
  logic [95:0]  req_v [4];
  logic [3:0]   ret_valid;
  logic [7:0]   ret_tag [4];
  logic [127:0] ret_data [4];
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [39:0]  fill_req_addr;
  logic         fill_rsp_valid;
  logic [255:0] fill_rsp_data;
  logic         fill_rsp_credit;
  logic [287:0] pt_out;

  gelada_tmu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .req0_valid      (req_valid[0]),
    .req0_ready      (req_ready[0]),
    .req0_hdr        (req_hdr[0]),
    .req0_desc       (req_desc[0]),
    .req0_tag        (req_tag[0]),
    .req0_u          (req_u[0]),
    .req0_v          (req_v[0]),
    .ret0_valid      (ret_valid[0]),
    .ret0_ready      (1'b1),
    .ret0_tag        (ret_tag[0]),
    .ret0_data       (ret_data[0]),
    .req1_valid      (req_valid[1]),
    .req1_ready      (req_ready[1]),
    .req1_hdr        (req_hdr[1]),
    .req1_desc       (req_desc[1]),
    .req1_tag        (req_tag[1]),
    .req1_u          (req_u[1]),
    .req1_v          (req_v[1]),
    .ret1_valid      (ret_valid[1]),
    .ret1_ready      (1'b1),
    .ret1_tag        (ret_tag[1]),
    .ret1_data       (ret_data[1]),
    .req2_valid      (req_valid[2]),
    .req2_ready      (req_ready[2]),
    .req2_hdr        (req_hdr[2]),
    .req2_desc       (req_desc[2]),
    .req2_tag        (req_tag[2]),
    .req2_u          (req_u[2]),
    .req2_v          (req_v[2]),
    .ret2_valid      (ret_valid[2]),
    .ret2_ready      (1'b1),
    .ret2_tag        (ret_tag[2]),
    .ret2_data       (ret_data[2]),
    .req3_valid      (req_valid[3]),
    .req3_ready      (req_ready[3]),
    .req3_hdr        (req_hdr[3]),
    .req3_desc       (req_desc[3]),
    .req3_tag        (req_tag[3]),
    .req3_u          (req_u[3]),
    .req3_v          (req_v[3]),
    .ret3_valid      (ret_valid[3]),
    .ret3_ready      (1'b1),
    .ret3_tag        (ret_tag[3]),
    .ret3_data       (ret_data[3]),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_addr   (fill_req_addr),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_data   (fill_rsp_data),
    .fill_rsp_credit (fill_rsp_credit),
    .pt_in           ({9{32'hc0ffee11}}),
    .pt_out          (pt_out)
  );

  // STIMULUS STATE
  int        cycle;
  int        sent [4];
  int        results;
  int        unknown_cycles;
  int        credits;
  int        beat;
  int        wait_cycles;
  bit [33:0] lines [$];

  initial begin
    clk = 0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  // Packet n of port p: a descriptor write first, then quads on two
  // textures so that some lines miss and some hit.
  function automatic void offer(int p);
    int n;
    int x;
    int y;
    n = sent[p];
    req_valid[p] = n < 7;
    req_hdr[p] = (p == 0 && n == 0);
    req_desc[p] = 0;
    req_tag[p] = 8'(n);
    req_u[p] = '0;
    req_v[p] = '0;
    if (req_hdr[p]) begin
      req_u[p][43:0] = {1'b0, 1'b0, 4'd5, 4'd5, 34'h100};
    end else begin
      x = 2 * (n % 3) + p;
      y = n / 2;
      for (int k = 0; k < 4; k++) begin
        req_u[p][24*k +: 24] = 24'(x * 256 + 128 + 40 * k);
        req_v[p][24*k +: 24] = 24'(y * 256 + 128 + 25 * k);
      end
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    rst_n = cycle >= 7;

    // control outputs known once the reset has acted
    if (cycle >= 4) begin
      if ($isunknown({req_ready, ret_valid, fill_req_valid, fill_rsp_credit})) begin
        unknown_cycles++;
        $error("cycle %0d: unknown control output: req_ready %b ret_valid %b fill_req_valid %b fill_rsp_credit %b",
               cycle, req_ready, ret_valid, fill_req_valid, fill_rsp_credit);
      end
      for (int p = 0; p < 4; p++) begin
        if (ret_valid[p] === 1'b1 && $isunknown({ret_tag[p], ret_data[p]})) begin
          $error("cycle %0d: ret%0d result with unknown tag or data", cycle, p);
        end
      end
    end

    // requests after the reset
    for (int p = 0; p < 4; p++) begin
      if (cycle >= 12 && !(p > 0 && sent[0] == 0)) begin
        offer(p);
      end else begin
        req_valid[p] = 0;
        req_hdr[p] = 0;
        req_desc[p] = 0;
        req_tag[p] = 0;
        req_u[p] = '0;
        req_v[p] = '0;
      end
    end

    // fill responder, in order, two beats a line
    fill_req_ready = rst_n;
    fill_rsp_valid = 0;
    fill_rsp_data = '0;
    if (!rst_n) begin
      credits = 4;
      beat = 0;
      wait_cycles = 0;
      lines.delete();
    end else if (lines.size() > 0 && credits > 0) begin
      if (wait_cycles < 3) begin
        wait_cycles++;
      end else begin
        fill_rsp_valid = 1;
        for (int j = 0; j < 32; j++) begin
          fill_rsp_data[8*j +: 8] = 8'(lines[0][7:0] * 7 + 32 * beat + j);
        end
      end
    end

    // the edge at the end of this cycle
    if (cycle >= 4) begin
      for (int p = 0; p < 4; p++) begin
        if (req_valid[p] && req_ready[p] === 1'b1) begin
          sent[p]++;
        end
        if (ret_valid[p] === 1'b1) begin
          results++;
        end
      end
      if (fill_rsp_valid) begin
        credits--;
        beat++;
        if (beat == 2) begin
          beat = 0;
          wait_cycles = 0;
          void'(lines.pop_front());
        end
      end
      if (fill_rsp_credit === 1'b1 && rst_n) begin
        credits++;
      end
      if (fill_req_valid === 1'b1 && fill_req_ready && rst_n) begin
        lines.push_back(fill_req_addr[39:6]);
      end
    end
  end

  initial begin
    cycle = 0;
    results = 0;
    unknown_cycles = 0;
    credits = 4;
    beat = 0;
    wait_cycles = 0;
    rst_n = 0;
    fill_req_ready = 0;
    fill_rsp_valid = 0;
    fill_rsp_data = '0;
    for (int p = 0; p < 4; p++) begin
      sent[p] = 0;
      req_valid[p] = 0;
      req_hdr[p] = 0;
      req_desc[p] = 0;
      req_tag[p] = 0;
      req_u[p] = '0;
      req_v[p] = '0;
    end
    repeat (600) begin
      @(posedge clk);
    end
    if (sent[0] + sent[1] + sent[2] + sent[3] != 28) begin
      $error("only %0d of 28 packets were taken", sent[0] + sent[1] + sent[2] + sent[3]);
    end
    if (results != 27) begin
      $error("%0d results for 27 quads", results);
    end
    $display("xcheck: %0d packets, %0d results, %0d cycles with unknown control outputs",
             sent[0] + sent[1] + sent[2] + sent[3], results, unknown_cycles);
    $finish;
  end

endmodule
