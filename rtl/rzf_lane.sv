// Lane datapath

module rzf_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ready_q,

  input  logic [1:0]  ctl_op,
  input  logic [7:0]  ctl_count,
  input  logic        ctl_half,
  input  logic [31:0] bcast,

  output logic        part_valid,
  output logic [79:0] part_even,
  output logic [79:0] part_odd,

  output logic        w_valid,
  output logic [31:0] w_data,

  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data,
  output logic        wr_done
);

  localparam int WRITE_DEPTH = rzf_pkg::WRITE_DEPTH;
  localparam int H_WIDTH = rzf_pkg::H_WIDTH;
  localparam int V_WIDTH = rzf_pkg::V_WIDTH;
  localparam int ACC_WIDTH = rzf_pkg::ACC_WIDTH;

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_PHASE1 = 2'd1;
  localparam logic [1:0] OP_PHASE2 = 2'd2;
  localparam logic [1:0] OP_MAPPING = 2'd3;

  localparam int POINTER_WIDTH = (WRITE_DEPTH > 1) ? $clog2(WRITE_DEPTH) : 1;
  localparam int FILL_WIDTH = $clog2(WRITE_DEPTH + 1);

  localparam int PRODUCT_WIDTH = H_WIDTH + 6;
  localparam int SUM_WIDTH = H_WIDTH + V_WIDTH + 1;

  localparam int HIGH_WIDTH = ACC_WIDTH - 11;

  // Carry of round to nearest, ties away from zero, at bit 11
  function automatic logic round_carry(input logic [ACC_WIDTH-1:0] value);
    round_carry = value[10] && (!value[ACC_WIDTH-1] || (value[9:0] != '0));
  endfunction

  // Add the rounding carry and saturate to Q2.14
  function automatic logic [V_WIDTH-1:0] saturate(input logic [HIGH_WIDTH-1:0] high, input logic carry);
    logic [V_WIDTH-1:0] sum;
    logic [HIGH_WIDTH-V_WIDTH:0] upper;
    sum = high[V_WIDTH-1:0] + V_WIDTH'(carry);
    upper = high[HIGH_WIDTH-1:V_WIDTH-1];
    if (!high[HIGH_WIDTH-1] && (upper != '0 || (carry && high[V_WIDTH-2:0] == '1))) begin
      saturate = {1'b0, {(V_WIDTH-1){1'b1}}};
    end else if (high[HIGH_WIDTH-1] && upper != '1) begin
      saturate = {1'b1, {(V_WIDTH-1){1'b0}}};
    end else begin
      saturate = sum;
    end
  endfunction

  // Freeze and clock gates
  logic freeze;
  logic clock_on;
  logic clocked;
  logic lane_clk;
  logic sram_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      freeze <= 1'b0;
    end else begin
      freeze <= !ready_q;
    end
  end

  assign clock_on = !freeze || rst;

  always_ff @(posedge clk) begin
    clocked <= clock_on;
  end

  rzf_clock_gate u_lane_gate (
    .clk    (clk),
    .en     (clock_on),
    .scan_en(scan_en),
    .gclk   (lane_clk)
  );

  rzf_clock_gate u_sram_gate (
    .clk    (clk),
    .en     (clock_on),
    .scan_en(scan_en),
    .gclk   (sram_clk)
  );

  // Input registers
  logic [1:0]  in_op;
  logic [7:0]  in_count;
  logic        in_half;
  logic [31:0] bcast_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      in_op <= OP_IDLE;
    end else begin
      in_op <= ctl_op;
    end
  end

  always_ff @(posedge lane_clk) begin
    in_count <= ctl_count;
    in_half <= ctl_half;
    bcast_q <= bcast;
  end

  // Channel write buffer
  logic [47:0]              buffer_data [WRITE_DEPTH];
  logic [7:0]               buffer_addr [WRITE_DEPTH];
  logic [POINTER_WIDTH-1:0] buffer_head;
  logic [POINTER_WIDTH-1:0] buffer_tail;
  logic [FILL_WIDTH-1:0]    buffer_fill;
  logic                     write_done;
  logic                     write_take;

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(WRITE_DEPTH - 1)) begin
      next_pointer = '0;
    end else begin
      next_pointer = pointer + 1'b1;
    end
  endfunction

  // SRAM port, a read at even counts and a write in any other clocked cycle
  logic        read_request;
  logic [6:0]  read_word;
  logic        write_grant;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wd;
  // Bits 63:48 of a channel word are zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_rd;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_request = (in_op != OP_IDLE) && !in_count[0];
  assign read_word = (in_op == OP_PHASE2) ? {in_count[4:1], in_count[7:5]} : in_count[7:1];
  assign write_grant = (buffer_fill != '0) && !read_request && clock_on;

  assign sram_ce = read_request || write_grant;
  assign sram_we = write_grant;
  assign sram_addr = write_grant ? buffer_addr[buffer_head] : {in_half, read_word};
  assign sram_wd = {16'b0, buffer_data[buffer_head]};

  rzf_sram_256x64 u_sram (
    .clk    (sram_clk),
    .ce_in  (sram_ce),
    .we_in  (sram_we),
    .addr_in(sram_addr),
    .wd_in  (sram_wd),
    .rd_out (sram_rd)
  );

  // Take a held write only at a clocked edge, as channel-in holds it while frozen
  assign write_take = wr_valid && clock_on;

  always_ff @(posedge clk) begin
    if (write_take) begin
      buffer_data[buffer_tail] <= wr_data;
      buffer_addr[buffer_tail] <= wr_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_fill <= '0;
      write_done <= 1'b0;
    end else begin
      if (write_take) begin
        buffer_tail <= next_pointer(buffer_tail);
      end
      if (write_grant) begin
        buffer_head <= next_pointer(buffer_head);
      end
      buffer_fill <= buffer_fill + FILL_WIDTH'(write_take) - FILL_WIDTH'(write_grant);
      write_done <= write_grant;
    end
  end

  assign wr_done = write_done;

  // Check the SRAM port and the write buffer
  always_ff @(posedge clk) begin
    if (!rst && clock_on) begin
      assert (!(sram_we && (in_op != OP_IDLE) && !in_count[0]))
        else $error("rzf_lane: channel SRAM read and written in one cycle");
    end
    if (!rst && write_take) begin
      assert (buffer_fill < FILL_WIDTH'(WRITE_DEPTH) || write_grant)
        else $error("rzf_lane: channel write buffer overflow");
    end
  end

  // Read register, loaded only in the cycle after a read
  logic [1:0]  s1_op;
  logic [7:0]  s1_count;
  logic        s1_read;
  logic        capture;
  logic [1:0]  s2_op;
  logic [7:0]  s2_count;
  logic [47:0] word;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s1_op <= OP_IDLE;
      s1_read <= 1'b0;
      s2_op <= OP_IDLE;
    end else begin
      s1_op <= in_op;
      s1_read <= sram_ce && !sram_we;
      s2_op <= s1_op;
    end
  end

  assign capture = (s1_op != OP_IDLE) && !s1_count[0];

  always_ff @(posedge lane_clk) begin
    s1_count <= in_count;
    s2_count <= s1_count;
    if (capture) begin
      word <= sram_rd[47:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst) begin
      assert (capture == s1_read)
        else $error("rzf_lane: channel word capture does not match the read one cycle earlier");
    end
  end

  // Operand stage, conj(H) or H chosen by the signs of the imaginary part
  logic [23:0]             element;
  logic signed [11:0]      element_real;
  logic signed [12:0]      element_imag;
  logic signed [12:0]      element_imag_negated;
  logic                    conjugate;
  logic [31:0]             vector;
  logic [31:0]             q_store [16];

  logic signed [11:0]      op_h_real;
  logic signed [12:0]      op_h_real_term;
  logic signed [12:0]      op_h_imag_term;
  logic [15:0]             op_v_real;
  logic [15:0]             op_v_imag;
  logic                    op_valid;
  logic                    op_odd;
  logic                    op_clear;
  logic                    op_last;
  logic [1:0]              op_kind;
  logic [3:0]              op_antenna;

  assign element = s2_count[0] ? word[47:24] : word[23:0];
  assign element_real = element[11:0];
  assign element_imag = 13'(signed'(element[23:12]));
  assign element_imag_negated = -element_imag;
  assign conjugate = (s2_op != OP_PHASE2);
  assign vector = (s2_op == OP_PHASE2) ? q_store[s2_count[4:1]] : bcast_q;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= (s2_op != OP_IDLE);
    end
  end

  always_ff @(posedge lane_clk) begin
    op_h_real <= element_real;
    op_h_real_term <= conjugate ? element_imag : element_imag_negated;
    op_h_imag_term <= conjugate ? element_imag_negated : element_imag;
    op_v_real <= vector[15:0];
    op_v_imag <= vector[31:16];
    op_odd <= (s2_op == OP_PHASE2) && s2_count[0];
    op_kind <= s2_op;
    op_antenna <= s2_count[7:4];
    if (s2_op == OP_PHASE2) begin
      op_clear <= (s2_count[4:1] == 4'd0);
      op_last <= (s2_count[4:0] == 5'd31);
    end else begin
      op_clear <= (s2_count[3:0] == 4'd0);
      op_last <= (s2_count[3:0] == 4'd15);
    end
  end

  // Multiplier stage 1, twelve partial products on 6-bit slices of the vector part
  logic signed [6:0] v_real_slice [3];
  logic signed [6:0] v_imag_slice [3];

  logic signed [PRODUCT_WIDTH-1:0] m1_real_a [3];
  logic signed [PRODUCT_WIDTH-1:0] m1_real_b [3];
  logic signed [PRODUCT_WIDTH-1:0] m1_imag_a [3];
  logic signed [PRODUCT_WIDTH-1:0] m1_imag_b [3];
  logic                            m1_valid;
  logic                            m1_odd;
  logic                            m1_clear;
  logic                            m1_last;
  logic [1:0]                      m1_kind;
  logic [3:0]                      m1_antenna;

  assign v_real_slice[0] = signed'({1'b0, op_v_real[5:0]});
  assign v_real_slice[1] = signed'({1'b0, op_v_real[11:6]});
  assign v_real_slice[2] = 7'(signed'(op_v_real[15:12]));
  assign v_imag_slice[0] = signed'({1'b0, op_v_imag[5:0]});
  assign v_imag_slice[1] = signed'({1'b0, op_v_imag[11:6]});
  assign v_imag_slice[2] = 7'(signed'(op_v_imag[15:12]));

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= op_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int i = 0; i < 3; i++) begin
      m1_real_a[i] <= PRODUCT_WIDTH'(op_h_real) * PRODUCT_WIDTH'(v_real_slice[i]);
      m1_real_b[i] <= PRODUCT_WIDTH'(op_h_real_term) * PRODUCT_WIDTH'(v_imag_slice[i]);
      m1_imag_a[i] <= PRODUCT_WIDTH'(op_h_real) * PRODUCT_WIDTH'(v_imag_slice[i]);
      m1_imag_b[i] <= PRODUCT_WIDTH'(op_h_imag_term) * PRODUCT_WIDTH'(v_real_slice[i]);
    end
    m1_odd <= op_odd;
    m1_clear <= op_clear;
    m1_last <= op_last;
    m1_kind <= op_kind;
    m1_antenna <= op_antenna;
  end

  // Multiplier stage 2, the four real products
  logic signed [SUM_WIDTH-2:0] m2_real_a;
  logic signed [SUM_WIDTH-2:0] m2_real_b;
  logic signed [SUM_WIDTH-2:0] m2_imag_a;
  logic signed [SUM_WIDTH-2:0] m2_imag_b;
  logic                        m2_valid;
  logic                        m2_odd;
  logic                        m2_clear;
  logic                        m2_last;
  logic [1:0]                  m2_kind;
  logic [3:0]                  m2_antenna;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    m2_real_a <= ((SUM_WIDTH-1)'(m1_real_a[2]) <<< 12) + ((SUM_WIDTH-1)'(m1_real_a[1]) <<< 6) + (SUM_WIDTH-1)'(m1_real_a[0]);
    m2_real_b <= ((SUM_WIDTH-1)'(m1_real_b[2]) <<< 12) + ((SUM_WIDTH-1)'(m1_real_b[1]) <<< 6) + (SUM_WIDTH-1)'(m1_real_b[0]);
    m2_imag_a <= ((SUM_WIDTH-1)'(m1_imag_a[2]) <<< 12) + ((SUM_WIDTH-1)'(m1_imag_a[1]) <<< 6) + (SUM_WIDTH-1)'(m1_imag_a[0]);
    m2_imag_b <= ((SUM_WIDTH-1)'(m1_imag_b[2]) <<< 12) + ((SUM_WIDTH-1)'(m1_imag_b[1]) <<< 6) + (SUM_WIDTH-1)'(m1_imag_b[0]);
    m2_odd <= m1_odd;
    m2_clear <= m1_clear;
    m2_last <= m1_last;
    m2_kind <= m1_kind;
    m2_antenna <= m1_antenna;
  end

  // Multiplier stage 3, real and imaginary sums
  logic signed [SUM_WIDTH-1:0] m3_real;
  logic signed [SUM_WIDTH-1:0] m3_imag;
  logic                        m3_valid;
  logic                        m3_odd;
  logic                        m3_clear;
  logic                        m3_last;
  logic [1:0]                  m3_kind;
  logic [3:0]                  m3_antenna;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    m3_real <= SUM_WIDTH'(m2_real_a) + SUM_WIDTH'(m2_real_b);
    m3_imag <= SUM_WIDTH'(m2_imag_a) + SUM_WIDTH'(m2_imag_b);
    m3_odd <= m2_odd;
    m3_clear <= m2_clear;
    m3_last <= m2_last;
    m3_kind <= m2_kind;
    m3_antenna <= m2_antenna;
  end

  // Accumulators, even layers (and phase 1 and mapping) and odd layers
  logic [ACC_WIDTH-1:0] acc_even_real;
  logic [ACC_WIDTH-1:0] acc_even_imag;
  logic [ACC_WIDTH-1:0] acc_odd_real;
  logic [ACC_WIDTH-1:0] acc_odd_imag;
  logic [ACC_WIDTH-1:0] addend_real;
  logic [ACC_WIDTH-1:0] addend_imag;
  logic                 acc_done;
  logic                 part_done;
  logic [1:0]           acc_kind;
  logic [3:0]           acc_antenna;

  assign addend_real = ACC_WIDTH'(m3_real);
  assign addend_imag = ACC_WIDTH'(m3_imag);

  always_ff @(posedge lane_clk) begin
    if (m3_valid && !m3_odd) begin
      acc_even_real <= (m3_clear ? '0 : acc_even_real) + addend_real;
      acc_even_imag <= (m3_clear ? '0 : acc_even_imag) + addend_imag;
    end
    if (m3_valid && m3_odd) begin
      acc_odd_real <= (m3_clear ? '0 : acc_odd_real) + addend_real;
      acc_odd_imag <= (m3_clear ? '0 : acc_odd_imag) + addend_imag;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      acc_done <= 1'b0;
      part_done <= 1'b0;
    end else begin
      acc_done <= m3_valid && m3_last && (m3_kind != OP_PHASE2);
      part_done <= m3_valid && m3_last && (m3_kind == OP_PHASE2);
    end
  end

  always_ff @(posedge lane_clk) begin
    acc_kind <= m3_kind;
    acc_antenna <= m3_antenna;
  end

  assign part_valid = part_done;
  assign part_even = {acc_even_imag, acc_even_real};
  assign part_odd = {acc_odd_imag, acc_odd_real};

  // Narrowing into the q store or to weight-out, rounding then saturation
  logic [HIGH_WIDTH-1:0] round_real;
  logic [HIGH_WIDTH-1:0] round_imag;
  logic                  round_carry_real;
  logic                  round_carry_imag;
  logic                  round_store;
  logic                  round_weight;
  logic [3:0]            round_antenna;
  logic [31:0]           narrowed;
  logic                  store_valid;
  logic                  weight_valid;
  logic [3:0]            store_antenna;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      round_store <= 1'b0;
      round_weight <= 1'b0;
      store_valid <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      round_store <= acc_done && (acc_kind == OP_PHASE1);
      round_weight <= acc_done && (acc_kind == OP_MAPPING);
      store_valid <= round_store;
      weight_valid <= round_weight;
    end
  end

  always_ff @(posedge lane_clk) begin
    round_antenna <= acc_antenna;
    store_antenna <= round_antenna;
    if (acc_done) begin
      round_real <= acc_even_real[ACC_WIDTH-1:11];
      round_imag <= acc_even_imag[ACC_WIDTH-1:11];
      round_carry_real <= round_carry(acc_even_real);
      round_carry_imag <= round_carry(acc_even_imag);
    end
    if (round_store || round_weight) begin
      narrowed <= {saturate(round_imag, round_carry_imag), saturate(round_real, round_carry_real)};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (store_valid) begin
      q_store[store_antenna] <= narrowed;
    end
  end

  // Count a held weight only at the edge that loaded it
  assign w_valid = weight_valid && clocked;
  assign w_data = narrowed;

endmodule
