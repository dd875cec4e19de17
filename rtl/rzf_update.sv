// Update unit

module rzf_update
  import rzf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      ready_q,

  // bound lambda
  input  logic [LAMBDA_WIDTH-1:0]   lambda,

  // sequencer
  input  seq_mode_t                 mode,
  input  bcast_op_t                 bc_op,
  input  logic [7:0]                bc_addr,
  input  logic                      win_start,
  input  logic                      win_final,
  input  logic [5:0]                win_slot,

  // adder tree
  input  logic                      s_valid,
  input  logic [2*ACC_WIDTH-1:0]    s_even,
  input  logic [2*ACC_WIDTH-1:0]    s_odd,

  // reciprocal
  output logic                      recip_start,
  output logic [ACC_WIDTH-1:0]      recip_num,
  output logic [ACC_WIDTH-1:0]      recip_den,
  output logic                      recip_kind,
  input  logic                      recip_done,
  input  logic [QUOT_WIDTH-1:0]     recip_quot,

  // lanes
  output logic [2*V_WIDTH-1:0]      bcast
);

  localparam int VW = 2 * V_WIDTH;
  localparam int SW = 2 * S_WIDTH;
  localparam int PW = 2 * S_WIDTH;
  localparam logic [VW-1:0] UNIT_ELEMENT = VW'(1 << 14);
  localparam logic [ACC_WIDTH-1:0] RHO_START = ACC_WIDTH'(1) << 28;

  typedef enum logic [2:0] {
    UPD_IDLE,
    UPD_STEP,
    UPD_BETA,
    UPD_DIRECTION,
    UPD_DRAIN
  } upd_state_t;

  // Reduce the partial products of a * b, plus an addend, to a sum word and a
  // carry word with 3:2 compressors, so that the product costs a single
  // carry-propagate add in the next stage. The top bit of b, at b_width - 1,
  // weighs negative.
  function automatic logic [2*PW-1:0] carry_save(input logic signed [18:0] a,
                                                 input logic signed [18:0] b,
                                                 input int b_width,
                                                 input logic [PW-1:0] addend);
    logic [PW-1:0] rows [21];
    logic [PW-1:0] x;
    logic [PW-1:0] y;
    logic [PW-1:0] z;
    int count;
    int next;

    // form the rows, negating the top one as ~a + 1
    for (int i = 0; i < b_width - 1; i++) begin
      rows[i] = b[i] ? PW'(a) << i : '0;
    end
    rows[b_width - 1] = b[b_width - 1] ? PW'(~a) << (b_width - 1) : '0;
    rows[b_width] = PW'(b[b_width - 1]) << (b_width - 1);
    rows[b_width + 1] = addend;
    count = b_width + 2;

    // compress three rows into two until two are left
    while (count > 2) begin
      next = 0;
      for (int j = 0; j + 2 < count; j += 3) begin
        x = rows[j];
        y = rows[j + 1];
        z = rows[j + 2];
        rows[next] = x ^ y ^ z;
        rows[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int j = count - count % 3; j < count; j++) begin
        rows[next] = rows[j];
        next++;
      end
      count = next;
    end
    return {rows[1], rows[0]};
  endfunction

  function automatic logic [V_WIDTH-1:0] saturate_v(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7fff;
    end
    if (value < -32'sd32768) begin
      return 16'h8000;
    end
    return value[V_WIDTH-1:0];
  endfunction

  function automatic logic [S_WIDTH-1:0] saturate_s(input logic signed [31:0] value);
    if (value > 32'sd262143) begin
      return 19'h3ffff;
    end
    if (value < -32'sd262144) begin
      return 19'h40000;
    end
    return value[S_WIDTH-1:0];
  endfunction

  function automatic logic [VW-1:0] unit_element(input logic [3:0] element,
                                                 input logic [3:0] layer);
    return element == layer ? UNIT_ELEMENT : '0;
  endfunction

  logic                   freeze;
  logic                   gate_en;
  logic                   gclk;
  logic                   res_clk;
  logic                   dir_clk;
  logic                   sol_clk;

  // slots
  logic [5:0]             arr_slot;
  logic                   arr_bank;
  logic [5:0]             upd_slot;
  logic                   upd_pending;
  logic                   upd_go;
  logic [1:0]             bank_open;
  logic [1:0]             s_complete;

  // prefetch
  logic                   pf_busy;
  logic [3:0]             pf_count;
  logic [3:0]             pf_layer;
  logic                   pf_unit;
  logic                   pf_bank;
  logic [2:0]             pf_v;
  logic [3:0]             pf_l [3];

  // buffers
  logic [VW-1:0]          pbuf [2][16];
  logic [SW-1:0]          sbuf [2][16];
  logic [VW-1:0]          rbuf [16];
  logic [ACC_WIDTH-1:0]   rho_store [16];

  // s arrival and d
  logic [2:0]             pair;
  logic [2:0]             pair_q;
  logic [2*ACC_WIDTH-1:0] sum_even;
  logic [2*ACC_WIDTH-1:0] sum_odd;
  logic                   step_even;
  logic                   step_odd;
  logic [3:0]             step_layer;
  logic [VW-1:0]          step_p;
  logic signed [16:0]     lambda_s;
  logic                   no_v;
  logic [3:0]             no_layer;
  logic [2*ACC_WIDTH-1:0] no_sum;
  logic [VW-1:0]          no_p;
  logic                   lm_v;
  logic [3:0]             lm_layer;
  logic [2*ACC_WIDTH-1:0] lm_sum;
  logic [VW-1:0]          lm_p;
  logic [2*PW-1:0]        lp_cs_re;
  logic [2*PW-1:0]        lp_cs_im;
  logic                   nm_v;
  logic [3:0]             nm_layer;
  logic [2*ACC_WIDTH-1:0] nm_sum;
  logic [VW-1:0]          nm_p;
  logic signed [32:0]     lp_re;
  logic signed [32:0]     lp_im;
  logic                   n2_v;
  logic [3:0]             n2_layer;
  logic [VW-1:0]          n2_p;
  logic signed [25:0]     n2_up_re;
  logic signed [25:0]     n2_up_im;
  logic signed [25:0]     n2_down_re;
  logic signed [25:0]     n2_down_im;
  logic                   na_v;
  logic [3:0]             na_layer;
  logic [VW-1:0]          na_p;
  logic [S_WIDTH-1:0]     s_re;
  logic [S_WIDTH-1:0]     s_im;
  logic                   pm_v;
  logic [3:0]             pm_layer;
  logic [2*PW-1:0]        pd_cs_re;
  logic [2*PW-1:0]        pd_cs_im;
  logic                   ps_v;
  logic [3:0]             ps_layer;
  logic signed [34:0]     pd_re;
  logic signed [34:0]     pd_im;
  logic                   dm_v;
  logic                   dm_first;
  logic [3:0]             dm_layer;
  logic signed [35:0]     pd_sum;
  logic signed [ACC_WIDTH-1:0] d;
  logic                   d_done;
  logic [ACC_WIDTH-1:0]   rho_alpha;

  // quotients
  logic [QUOT_WIDTH-1:0]  alpha;
  logic [QUOT_WIDTH-1:0]  beta;
  logic                   alpha_ready;
  logic                   beta_ready;
  logic                   recip_busy;
  logic                   recip_beta;
  logic [5:0]             recip_age;
  logic [5:0]             alpha_slot;

  // update engine
  upd_state_t             upd_state;
  logic [4:0]             a_count;
  logic [3:0]             c_count;
  logic [3:0]             upd_layer;
  logic                   upd_bank;
  logic                   upd_read;
  logic [2:0]             a_v;
  logic [3:0]             a_l [3];
  logic                   c_issue;
  logic                   mul_v;
  logic [3:0]             mul_l;
  logic [QUOT_WIDTH-1:0]  o_coef;
  logic signed [18:0]     coef_s;
  logic signed [18:0]     alpha_s;
  logic [VW-1:0]          mul_p;
  logic [SW-1:0]          mul_s;
  logic [VW-1:0]          x_in;
  logic [VW-1:0]          r_in;
  logic                   o_v;
  logic                   o_dir;
  logic [3:0]             o_l;
  logic [VW-1:0]          o_p;
  logic [SW-1:0]          o_s;
  logic [VW-1:0]          o_x;
  logic [VW-1:0]          o_r;
  logic                   pp_v;
  logic                   pp_dir;
  logic [3:0]             pp_l;
  logic [2*PW-1:0]        mp_cs_re;
  logic [2*PW-1:0]        mp_cs_im;
  logic [2*PW-1:0]        ms_cs_re;
  logic [2*PW-1:0]        ms_cs_im;
  logic [VW-1:0]          pp_x;
  logic [VW-1:0]          pp_r;
  logic                   m_v;
  logic                   m_dir;
  logic [3:0]             m_l;
  logic signed [34:0]     mp_re;
  logic signed [34:0]     mp_im;
  logic signed [37:0]     ms_re;
  logic signed [37:0]     ms_im;
  logic [VW-1:0]          m_x;
  logic [VW-1:0]          m_r;
  logic                   exact_v;
  logic                   exact_dir;
  logic [3:0]             exact_l;
  logic signed [21:0]     xa_up_re;
  logic signed [21:0]     xa_up_im;
  logic signed [21:0]     xa_down_re;
  logic signed [21:0]     xa_down_im;
  logic signed [28:0]     ra_up_re;
  logic signed [28:0]     ra_up_im;
  logic signed [28:0]     ra_down_re;
  logic signed [28:0]     ra_down_im;
  logic                   n_v;
  logic                   n_dir;
  logic [3:0]             n_l;
  logic [VW-1:0]          n_x;
  logic [VW-1:0]          n_r;
  logic                   w_v;
  logic [3:0]             w_l;
  logic [VW-1:0]          w_x;
  logic [VW-1:0]          w_r;
  logic                   q_v;
  logic [3:0]             q_l;
  logic [2*PW-1:0]        sq_cs_re;
  logic [2*PW-1:0]        sq_cs_im;
  logic                   sq_v;
  logic [3:0]             sq_l;
  logic [31:0]            sq_re;
  logic [31:0]            sq_im;
  logic                   rs_v;
  logic                   rs_first;
  logic [3:0]             rs_l;
  logic [31:0]            sq_sum;
  logic [ACC_WIDTH-1:0]   rho_acc;
  logic                   rho_done;
  logic [ACC_WIDTH-1:0]   rho_old;

  // SRAM requests
  logic                   dir_bc;
  logic                   dir_pf;
  logic                   dir_wr;
  logic                   sol_bc;
  logic                   sol_rd;
  logic                   sol_wr;
  logic                   res_rd;
  logic                   res_wr;

  // SRAM ports and captures
  logic                   dir_ce;
  logic                   dir_we;
  logic [7:0]             dir_addr;
  logic [VW-1:0]          dir_wd;
  logic [VW-1:0]          dir_rd;
  logic                   sol_ce;
  logic                   sol_we;
  logic [7:0]             sol_addr;
  logic [VW-1:0]          sol_wd;
  logic [VW-1:0]          sol_rd_out;
  logic                   res_ce;
  logic                   res_we;
  logic [7:0]             res_addr;
  logic [VW-1:0]          res_wd;
  logic [VW-1:0]          res_rd_out;
  logic                   dir_rd2;
  logic                   dir_rd3;
  logic                   sol_rd2;
  logic                   sol_rd3;
  logic                   res_rd2;
  logic                   res_rd3;
  logic [VW-1:0]          dir_cap;
  logic [VW-1:0]          sol_cap;
  logic [VW-1:0]          res_cap;

  // broadcast pipeline
  bcast_op_t              bc_op1;
  bcast_op_t              bc_op2;
  bcast_op_t              bc_op3;
  logic [7:0]             bc_addr1;
  logic [7:0]             bc_addr2;
  logic [7:0]             bc_addr3;

  // gate the clocks on freeze
  always_ff @(posedge clk) begin
    freeze <= !ready_q;
  end

  assign gate_en = !freeze || rst;

  rzf_clock_gate u_gate (
    .clk    (clk),
    .en     (gate_en),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  rzf_clock_gate u_gate_residual (
    .clk    (clk),
    .en     (gate_en),
    .scan_en(scan_en),
    .gclk   (res_clk)
  );

  rzf_clock_gate u_gate_direction (
    .clk    (clk),
    .en     (gate_en),
    .scan_en(scan_en),
    .gclk   (dir_clk)
  );

  rzf_clock_gate u_gate_solution (
    .clk    (clk),
    .en     (gate_en),
    .scan_en(scan_en),
    .gclk   (sol_clk)
  );

  // track the slots
  assign arr_bank = arr_slot[0];
  assign upd_go = upd_pending && alpha_ready && upd_state == UPD_IDLE;

  always_ff @(posedge gclk) begin
    if (rst) begin
      arr_slot <= '0;
      upd_slot <= '0;
      upd_pending <= 1'b0;
    end else begin
      if (win_start && !win_final) begin
        arr_slot <= win_slot;
      end
      if (win_start && (win_final || win_slot != 6'd0)) begin
        upd_pending <= 1'b1;
        upd_slot <= arr_slot;
      end else if (upd_go) begin
        upd_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      bank_open <= '0;
      s_complete <= '0;
    end else begin
      if (d_done) begin
        s_complete[arr_bank] <= 1'b1;
      end
      if (upd_go) begin
        bank_open[upd_slot[0]] <= 1'b1;
        s_complete[upd_slot[0]] <= 1'b0;
      end
      if (n_v && n_dir && n_l == 4'd15) begin
        bank_open[upd_bank] <= 1'b0;
      end
    end
  end

  // prefetch p for the slot in phase 2
  assign dir_pf = pf_busy && !pf_unit;

  always_ff @(posedge gclk) begin
    if (rst) begin
      pf_busy <= 1'b0;
      pf_count <= '0;
      pf_v <= '0;
    end else begin
      if (win_start && !win_final) begin
        pf_busy <= 1'b1;
        pf_count <= '0;
      end else if (pf_busy) begin
        pf_busy <= pf_count != 4'd15;
        pf_count <= pf_count + 4'd1;
      end
      pf_v <= {pf_v[1:0], pf_busy};
    end
  end

  always_ff @(posedge gclk) begin
    if (win_start && !win_final) begin
      pf_layer <= win_slot[3:0];
      pf_unit <= win_slot[5:4] == 2'd0;
      pf_bank <= win_slot[0];
    end
    pf_l[0] <= pf_count;
    pf_l[1] <= pf_l[0];
    pf_l[2] <= pf_l[1];
    if (pf_v[2]) begin
      pbuf[pf_bank][pf_l[2]] <= pf_unit ? unit_element(pf_l[2], pf_layer) : dir_cap;
    end
  end

  // take the s pairs from the tree
  always_ff @(posedge gclk) begin
    if (rst) begin
      pair <= '0;
      step_even <= 1'b0;
      step_odd <= 1'b0;
    end else begin
      if (s_valid) begin
        pair <= pair + 3'd1;
      end
      step_even <= s_valid;
      step_odd <= step_even;
    end
  end

  always_ff @(posedge gclk) begin
    if (s_valid) begin
      sum_even <= s_even;
      sum_odd <= s_odd;
      pair_q <= pair;
    end
  end

  assign step_layer = {pair_q, step_odd};
  assign step_p = pbuf[arr_bank][step_layer];
  assign lambda_s = $signed({1'b0, lambda});

  // select one layer
  always_ff @(posedge gclk) begin
    if (rst) begin
      no_v <= 1'b0;
    end else begin
      no_v <= step_even || step_odd;
    end
  end

  always_ff @(posedge gclk) begin
    no_layer <= step_layer;
    no_sum <= step_odd ? sum_odd : sum_even;
    no_p <= step_p;
  end

  // Round to nearest with ties away from zero by forming each sum twice, with
  // the offsets 2^(n-1) and 2^(n-1) - 1, and keeping the second when it is
  // negative. Rounding then needs no carry chain of its own. For N2 the
  // offset 2^17 - 1 rides on lambda p, and the missing 1 fills bit 0 of the
  // shifted tree sum.

  // multiply lambda p
  always_ff @(posedge gclk) begin
    if (rst) begin
      lm_v <= 1'b0;
    end else begin
      lm_v <= no_v;
    end
  end

  always_ff @(posedge gclk) begin
    lm_layer <= no_layer;
    lm_sum <= no_sum;
    lm_p <= no_p;
    lp_cs_re <= carry_save(19'(lambda_s), 19'($signed(no_p[15:0])), V_WIDTH, PW'((1 << 17) - 1));
    lp_cs_im <= carry_save(19'(lambda_s), 19'($signed(no_p[31:16])), V_WIDTH, PW'((1 << 17) - 1));
  end

  // sum lambda p
  always_ff @(posedge gclk) begin
    if (rst) begin
      nm_v <= 1'b0;
    end else begin
      nm_v <= lm_v;
    end
  end

  always_ff @(posedge gclk) begin
    nm_layer <= lm_layer;
    nm_sum <= lm_sum;
    nm_p <= lm_p;
    lp_re <= 33'(lp_cs_re[PW-1:0] + lp_cs_re[2*PW-1:PW]);
    lp_im <= 33'(lp_cs_im[PW-1:0] + lp_cs_im[2*PW-1:PW]);
  end

  // add the tree sum and lambda p (N2)
  always_ff @(posedge gclk) begin
    if (rst) begin
      n2_v <= 1'b0;
    end else begin
      n2_v <= nm_v;
    end
  end

  always_ff @(posedge gclk) begin
    n2_layer <= nm_layer;
    n2_p <= nm_p;
    n2_up_re <= 26'((44'($signed({nm_sum[39:0], 3'b001})) + 44'(lp_re)) >>> 18);
    n2_up_im <= 26'((44'($signed({nm_sum[79:40], 3'b001})) + 44'(lp_im)) >>> 18);
    n2_down_re <= 26'((44'($signed({nm_sum[39:0], 3'b000})) + 44'(lp_re)) >>> 18);
    n2_down_im <= 26'((44'($signed({nm_sum[79:40], 3'b000})) + 44'(lp_im)) >>> 18);
  end

  // round and saturate s (N2)
  always_ff @(posedge gclk) begin
    if (rst) begin
      na_v <= 1'b0;
    end else begin
      na_v <= n2_v;
    end
  end

  always_ff @(posedge gclk) begin
    na_layer <= n2_layer;
    na_p <= n2_p;
    s_re <= saturate_s(32'(n2_down_re[25] ? n2_down_re : n2_up_re));
    s_im <= saturate_s(32'(n2_down_im[25] ? n2_down_im : n2_up_im));
  end

  // store s and multiply p s
  always_ff @(posedge gclk) begin
    if (rst) begin
      pm_v <= 1'b0;
    end else begin
      pm_v <= na_v;
    end
  end

  always_ff @(posedge gclk) begin
    if (na_v) begin
      sbuf[arr_bank][na_layer] <= {s_im, s_re};
    end
    pm_layer <= na_layer;
    pd_cs_re <= carry_save($signed(s_re), 19'($signed(na_p[15:0])), V_WIDTH, '0);
    pd_cs_im <= carry_save($signed(s_im), 19'($signed(na_p[31:16])), V_WIDTH, '0);
  end

  // sum p s
  always_ff @(posedge gclk) begin
    if (rst) begin
      ps_v <= 1'b0;
    end else begin
      ps_v <= pm_v;
    end
  end

  always_ff @(posedge gclk) begin
    ps_layer <= pm_layer;
    pd_re <= 35'(pd_cs_re[PW-1:0] + pd_cs_re[2*PW-1:PW]);
    pd_im <= 35'(pd_cs_im[PW-1:0] + pd_cs_im[2*PW-1:PW]);
  end

  // add the real and imaginary terms of d
  always_ff @(posedge gclk) begin
    if (rst) begin
      dm_v <= 1'b0;
    end else begin
      dm_v <= ps_v;
    end
  end

  always_ff @(posedge gclk) begin
    dm_first <= ps_layer == 4'd0;
    dm_layer <= ps_layer;
    pd_sum <= 36'(pd_re) + 36'(pd_im);
  end

  // accumulate d
  always_ff @(posedge gclk) begin
    if (rst) begin
      d_done <= 1'b0;
    end else begin
      d_done <= dm_v && dm_layer == 4'd15;
    end
  end

  always_ff @(posedge gclk) begin
    if (dm_v) begin
      d <= (dm_first ? '0 : d) + ACC_WIDTH'(pd_sum);
    end
  end

  // run the reciprocal for alpha and beta
  assign rho_alpha = arr_slot[5:4] == 2'd0 ? RHO_START : rho_store[arr_slot[3:0]];
  assign rho_old = upd_read ? rho_store[upd_layer] : RHO_START;

  always_ff @(posedge gclk) begin
    if (rst) begin
      recip_start <= 1'b0;
      recip_busy <= 1'b0;
      recip_age <= '0;
      alpha_ready <= 1'b0;
      beta_ready <= 1'b0;
    end else begin
      recip_start <= 1'b0;
      if (d_done) begin
        if (d > 0) begin
          recip_start <= 1'b1;
          recip_busy <= 1'b1;
          recip_age <= '0;
        end else begin
          alpha_ready <= 1'b1;
        end
      end else if (rho_done) begin
        if (rho_old != '0) begin
          recip_start <= 1'b1;
          recip_busy <= 1'b1;
          recip_age <= '0;
        end else begin
          beta_ready <= 1'b1;
        end
      end
      if (recip_busy) begin
        recip_age <= recip_age + 6'd1;
      end
      if (recip_done) begin
        recip_busy <= 1'b0;
        if (recip_beta) begin
          beta_ready <= 1'b1;
        end else begin
          alpha_ready <= 1'b1;
        end
      end
      if (upd_go) begin
        alpha_ready <= 1'b0;
      end
      if (upd_state == UPD_BETA && beta_ready) begin
        beta_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (d_done) begin
      recip_num <= rho_alpha;
      recip_den <= d;
      recip_kind <= 1'b0;
      recip_beta <= 1'b0;
      alpha_slot <= arr_slot;
      if (d <= 0) begin
        alpha <= '0;
      end
    end else if (rho_done) begin
      recip_num <= rho_acc;
      recip_den <= rho_old;
      recip_kind <= 1'b1;
      recip_beta <= 1'b1;
      if (rho_old == '0) begin
        beta <= '0;
      end
    end
    if (recip_done) begin
      if (recip_beta) begin
        beta <= recip_quot;
      end else begin
        alpha <= recip_quot;
      end
    end
  end

  // step the update engine
  always_ff @(posedge gclk) begin
    if (rst) begin
      upd_state <= UPD_IDLE;
      a_count <= '0;
      c_count <= '0;
    end else begin
      case (upd_state)
        UPD_IDLE: begin
          if (upd_go) begin
            upd_state <= UPD_STEP;
            a_count <= '0;
          end
        end
        UPD_STEP: begin
          a_count <= a_count + 5'd1;
          if (a_count == 5'd31) begin
            upd_state <= UPD_BETA;
          end
        end
        UPD_BETA: begin
          c_count <= '0;
          if (beta_ready) begin
            upd_state <= UPD_DIRECTION;
          end
        end
        UPD_DIRECTION: begin
          c_count <= c_count + 4'd1;
          if (c_count == 4'd15) begin
            upd_state <= UPD_DRAIN;
          end
        end
        default: begin
          if (n_v && n_dir && n_l == 4'd15) begin
            upd_state <= UPD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (upd_go) begin
      upd_layer <= upd_slot[3:0];
      upd_bank <= upd_slot[0];
      upd_read <= upd_slot[5:4] != 2'd0;
    end
  end

  // Step x and r one element every other cycle, so that the reads and the
  // writes of the single-port SRAMs fall in alternate cycles.
  assign sol_rd = upd_state == UPD_STEP && !a_count[0] && upd_read;
  assign res_rd = sol_rd;

  always_ff @(posedge gclk) begin
    if (rst) begin
      a_v <= '0;
    end else begin
      a_v <= {a_v[1:0], upd_state == UPD_STEP && !a_count[0]};
    end
  end

  always_ff @(posedge gclk) begin
    a_l[0] <= a_count[4:1];
    a_l[1] <= a_l[0];
    a_l[2] <= a_l[1];
  end

  // share the multipliers, alpha for x and r, beta for p
  assign c_issue = upd_state == UPD_DIRECTION;
  assign mul_v = a_v[2] || c_issue;
  assign mul_l = c_issue ? c_count : a_l[2];
  assign coef_s = $signed({1'b0, o_coef});
  assign alpha_s = $signed({1'b0, alpha});
  assign mul_p = pbuf[upd_bank][mul_l];
  assign mul_s = sbuf[upd_bank][mul_l];
  assign x_in = upd_read ? sol_cap : '0;
  assign r_in = upd_read ? res_cap : unit_element(mul_l, upd_layer);

  always_ff @(posedge gclk) begin
    if (rst) begin
      o_v <= 1'b0;
    end else begin
      o_v <= mul_v;
    end
  end

  always_ff @(posedge gclk) begin
    o_dir <= c_issue;
    o_coef <= c_issue ? beta : alpha;
    o_l <= mul_l;
    o_p <= mul_p;
    o_s <= mul_s;
    o_x <= c_issue ? rbuf[c_count] : x_in;
    o_r <= r_in;
  end

  // multiply coef p and alpha s
  always_ff @(posedge gclk) begin
    if (rst) begin
      pp_v <= 1'b0;
    end else begin
      pp_v <= o_v;
    end
  end

  always_ff @(posedge gclk) begin
    pp_dir <= o_dir;
    pp_l <= o_l;
    mp_cs_re <= carry_save(coef_s, 19'($signed(o_p[15:0])), V_WIDTH, '0);
    mp_cs_im <= carry_save(coef_s, 19'($signed(o_p[31:16])), V_WIDTH, '0);
    ms_cs_re <= carry_save($signed(o_s[18:0]), alpha_s, S_WIDTH, '0);
    ms_cs_im <= carry_save($signed(o_s[37:19]), alpha_s, S_WIDTH, '0);
    pp_x <= o_x;
    pp_r <= o_r;
  end

  // sum coef p and alpha s
  always_ff @(posedge gclk) begin
    if (rst) begin
      m_v <= 1'b0;
    end else begin
      m_v <= pp_v;
    end
  end

  always_ff @(posedge gclk) begin
    m_dir <= pp_dir;
    m_l <= pp_l;
    mp_re <= 35'(mp_cs_re[PW-1:0] + mp_cs_re[2*PW-1:PW]);
    mp_im <= 35'(mp_cs_im[PW-1:0] + mp_cs_im[2*PW-1:PW]);
    ms_re <= 38'(ms_cs_re[PW-1:0] + ms_cs_re[2*PW-1:PW]);
    ms_im <= 38'(ms_cs_im[PW-1:0] + ms_cs_im[2*PW-1:PW]);
    m_x <= pp_x;
    m_r <= pp_r;
  end

  // add x or r' (N3, N5) and r (N4)
  always_ff @(posedge gclk) begin
    if (rst) begin
      exact_v <= 1'b0;
    end else begin
      exact_v <= m_v;
    end
  end

  always_ff @(posedge gclk) begin
    exact_dir <= m_dir;
    exact_l <= m_l;
    xa_up_re <= 22'((36'($signed({m_x[15:0], 14'h2000})) + 36'(mp_re)) >>> 14);
    xa_up_im <= 22'((36'($signed({m_x[31:16], 14'h2000})) + 36'(mp_im)) >>> 14);
    xa_down_re <= 22'((36'($signed({m_x[15:0], 14'h1fff})) + 36'(mp_re)) >>> 14);
    xa_down_im <= 22'((36'($signed({m_x[31:16], 14'h1fff})) + 36'(mp_im)) >>> 14);
    ra_up_re <= 29'((39'($signed({m_r[15:0], 10'h200})) - 39'(ms_re)) >>> 10);
    ra_up_im <= 29'((39'($signed({m_r[31:16], 10'h200})) - 39'(ms_im)) >>> 10);
    ra_down_re <= 29'((39'($signed({m_r[15:0], 10'h1ff})) - 39'(ms_re)) >>> 10);
    ra_down_im <= 29'((39'($signed({m_r[31:16], 10'h1ff})) - 39'(ms_im)) >>> 10);
  end

  // round and saturate x or p, and r
  always_ff @(posedge gclk) begin
    if (rst) begin
      n_v <= 1'b0;
    end else begin
      n_v <= exact_v;
    end
  end

  always_ff @(posedge gclk) begin
    n_dir <= exact_dir;
    n_l <= exact_l;
    n_x[15:0] <= saturate_v(32'(xa_down_re[21] ? xa_down_re : xa_up_re));
    n_x[31:16] <= saturate_v(32'(xa_down_im[21] ? xa_down_im : xa_up_im));
    n_r[15:0] <= saturate_v(32'(ra_down_re[28] ? ra_down_re : ra_up_re));
    n_r[31:16] <= saturate_v(32'(ra_down_im[28] ? ra_down_im : ra_up_im));
  end

  // Write x and r one cycle later, so that a write never meets a read
  always_ff @(posedge gclk) begin
    if (rst) begin
      w_v <= 1'b0;
    end else begin
      w_v <= n_v && !n_dir;
    end
  end

  always_ff @(posedge gclk) begin
    w_l <= n_l;
    w_x <= n_x;
    w_r <= n_r;
  end

  assign sol_wr = w_v;
  assign res_wr = w_v;
  assign dir_wr = n_v && n_dir;

  // square r'
  always_ff @(posedge gclk) begin
    if (rst) begin
      q_v <= 1'b0;
      sq_v <= 1'b0;
      rs_v <= 1'b0;
      rho_done <= 1'b0;
    end else begin
      q_v <= n_v && !n_dir;
      sq_v <= q_v;
      rs_v <= sq_v;
      rho_done <= rs_v && rs_l == 4'd15;
    end
  end

  always_ff @(posedge gclk) begin
    if (n_v && !n_dir) begin
      rbuf[n_l] <= n_r;
    end
    q_l <= n_l;
    sq_cs_re <= carry_save(19'($signed(n_r[15:0])), 19'($signed(n_r[15:0])), V_WIDTH, '0);
    sq_cs_im <= carry_save(19'($signed(n_r[31:16])), 19'($signed(n_r[31:16])), V_WIDTH, '0);
  end

  // sum the squares
  always_ff @(posedge gclk) begin
    sq_l <= q_l;
    sq_re <= 32'(sq_cs_re[PW-1:0] + sq_cs_re[2*PW-1:PW]);
    sq_im <= 32'(sq_cs_im[PW-1:0] + sq_cs_im[2*PW-1:PW]);
    rs_first <= sq_l == 4'd0;
    rs_l <= sq_l;
    sq_sum <= sq_re + sq_im;
  end

  // accumulate rho
  always_ff @(posedge gclk) begin
    if (rs_v) begin
      rho_acc <= (rs_first ? '0 : rho_acc) + ACC_WIDTH'(sq_sum);
    end
    if (rho_done) begin
      rho_store[upd_layer] <= rho_acc;
    end
  end

  // drive the SRAM ports
  assign dir_bc = bc_op == BCAST_DIRECTION;
  assign sol_bc = bc_op == BCAST_SOLUTION;

  always_ff @(posedge gclk) begin
    if (rst) begin
      dir_ce <= 1'b0;
      dir_we <= 1'b0;
      sol_ce <= 1'b0;
      sol_we <= 1'b0;
      res_ce <= 1'b0;
      res_we <= 1'b0;
    end else begin
      dir_ce <= dir_bc || dir_pf || dir_wr;
      dir_we <= dir_wr;
      sol_ce <= sol_bc || sol_rd || sol_wr;
      sol_we <= sol_wr;
      res_ce <= res_rd || res_wr;
      res_we <= res_wr;
    end
  end

  always_ff @(posedge gclk) begin
    if (dir_wr) begin
      dir_addr <= {upd_layer, n_l};
    end else if (dir_pf) begin
      dir_addr <= {pf_layer, pf_count};
    end else begin
      dir_addr <= bc_addr;
    end
    dir_wd <= n_x;
    if (sol_wr) begin
      sol_addr <= {upd_layer, w_l};
    end else if (sol_rd) begin
      sol_addr <= {upd_layer, a_count[4:1]};
    end else begin
      sol_addr <= bc_addr;
    end
    sol_wd <= w_x;
    res_addr <= res_wr ? {upd_layer, w_l} : {upd_layer, a_count[4:1]};
    res_wd <= w_r;
  end

  rzf_sram_256x32 u_residual (
    .clk    (res_clk),
    .ce_in  (res_ce),
    .we_in  (res_we),
    .addr_in(res_addr),
    .wd_in  (res_wd),
    .rd_out (res_rd_out)
  );

  rzf_sram_256x32 u_direction (
    .clk    (dir_clk),
    .ce_in  (dir_ce),
    .we_in  (dir_we),
    .addr_in(dir_addr),
    .wd_in  (dir_wd),
    .rd_out (dir_rd)
  );

  rzf_sram_256x32 u_solution (
    .clk    (sol_clk),
    .ce_in  (sol_ce),
    .we_in  (sol_we),
    .addr_in(sol_addr),
    .wd_in  (sol_wd),
    .rd_out (sol_rd_out)
  );

  // capture every read in the cycle after it
  always_ff @(posedge gclk) begin
    if (rst) begin
      dir_rd2 <= 1'b0;
      dir_rd3 <= 1'b0;
      sol_rd2 <= 1'b0;
      sol_rd3 <= 1'b0;
      res_rd2 <= 1'b0;
      res_rd3 <= 1'b0;
    end else begin
      dir_rd2 <= dir_ce && !dir_we;
      dir_rd3 <= dir_rd2;
      sol_rd2 <= sol_ce && !sol_we;
      sol_rd3 <= sol_rd2;
      res_rd2 <= res_ce && !res_we;
      res_rd3 <= res_rd2;
    end
  end

  always_ff @(posedge gclk) begin
    if (dir_rd2) begin
      dir_cap <= dir_rd;
    end
    if (sol_rd2) begin
      sol_cap <= sol_rd_out;
    end
    if (res_rd2) begin
      res_cap <= res_rd_out;
    end
  end

  // load the broadcast register
  always_ff @(posedge gclk) begin
    if (rst) begin
      bc_op1 <= BCAST_NONE;
      bc_op2 <= BCAST_NONE;
      bc_op3 <= BCAST_NONE;
    end else begin
      bc_op1 <= bc_op;
      bc_op2 <= bc_op1;
      bc_op3 <= bc_op2;
    end
  end

  always_ff @(posedge gclk) begin
    bc_addr1 <= bc_addr;
    bc_addr2 <= bc_addr1;
    bc_addr3 <= bc_addr2;
    case (bc_op3)
      BCAST_UNIT: begin
        bcast <= unit_element(bc_addr3[3:0], bc_addr3[7:4]);
      end
      BCAST_DIRECTION: begin
        bcast <= dir_cap;
      end
      BCAST_SOLUTION: begin
        bcast <= sol_cap;
      end
      default: begin
      end
    endcase
  end

  // check SRAM use, banks and reciprocal runs
  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert ($countones({dir_bc, dir_pf, dir_wr}) <= 1)
      else $error("direction SRAM has more than one requester");
      assert ($countones({sol_bc, sol_rd, sol_wr}) <= 1)
      else $error("solution SRAM has more than one requester");
      assert ($countones({res_rd, res_wr}) <= 1)
      else $error("residual SRAM has more than one requester");
      assert (mode != MODE_PHASE1 || !(dir_pf || dir_wr))
      else $error("update used the direction SRAM in phase 1");
      assert (mode != MODE_MAP || !(sol_rd || sol_wr))
      else $error("update used the solution SRAM in mapping");
      assert (mode == MODE_WINDOW || !(dir_pf || dir_wr || sol_rd || sol_wr || res_rd || res_wr))
      else $error("update used a vector SRAM outside its windows");
      assert (dir_rd3 == ((bc_op3 == BCAST_DIRECTION) || (pf_v[2] && !pf_unit)))
      else $error("direction SRAM read not captured exactly once");
      assert (!((bc_op3 == BCAST_DIRECTION) && pf_v[2] && !pf_unit))
      else $error("direction SRAM read captured twice");
      assert (sol_rd3 == ((bc_op3 == BCAST_SOLUTION) || (a_v[2] && upd_read)))
      else $error("solution SRAM read not captured exactly once");
      assert (!((bc_op3 == BCAST_SOLUTION) && a_v[2] && upd_read))
      else $error("solution SRAM read captured twice");
      assert (res_rd3 == (a_v[2] && upd_read))
      else $error("residual SRAM read not captured exactly once");
      assert (!upd_go || (!bank_open[upd_slot[0]] && s_complete[upd_slot[0]]))
      else $error("update started before its bank was free and complete");
      assert (!upd_go || alpha_slot == upd_slot)
      else $error("update started with the alpha of another slot");
      assert (!na_v || !bank_open[arr_bank])
      else $error("s written into a bank under update");
      assert (!pf_v[2] || !bank_open[pf_bank])
      else $error("p prefetched into a bank under update");
      assert (!s_valid || !pf_busy)
      else $error("s pair arrived before its p was prefetched");
      assert (!(win_start && !win_final) || pair == 3'd0)
      else $error("s pairs of the previous slot incomplete at a window start");
      assert (!recip_start || recip_den != '0)
      else $error("reciprocal started with a zero denominator");
      assert (!(d_done && rho_done))
      else $error("alpha and beta requested together");
      assert (!((d_done || rho_done) && recip_busy))
      else $error("reciprocal started while busy");
      assert (recip_done == (recip_busy && recip_age == 6'(RECIP_LATENCY)))
      else $error("reciprocal done out of step");
    end
  end

endmodule
