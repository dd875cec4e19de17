// Reciprocal and quotient

module rzf_recip (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            ready_q,

  input  logic                            start,
  input  logic [rzf_pkg::ACC_WIDTH-1:0]   num,
  input  logic [rzf_pkg::ACC_WIDTH-1:0]   den,
  input  logic                            kind,

  output logic                            done,
  output logic [rzf_pkg::QUOT_WIDTH-1:0]  quot
);

  localparam int WIDTH = rzf_pkg::ACC_WIDTH;
  localparam int QUOT_WIDTH = rzf_pkg::QUOT_WIDTH;
  localparam int RECIP_LATENCY = rzf_pkg::RECIP_LATENCY;

  // Quotient bits 18 down to 0 of 2^57 / D, the product N R and its shifted form
  localparam int RATIO_BITS = QUOT_WIDTH + 1;
  localparam int PRODUCT_WIDTH = WIDTH + QUOT_WIDTH;
  localparam int KEEP_WIDTH = QUOT_WIDTH + 1;

  // Schedule, counted in clocked cycles after the cycle of start
  localparam int STEP_NORMALIZE = 0;
  localparam int STEP_DIVIDE_FIRST = 1;
  localparam int STEP_DIVIDE_LAST = STEP_DIVIDE_FIRST + RATIO_BITS - 1;
  localparam int STEP_ACCUMULATE_LAST = STEP_DIVIDE_LAST + 1;
  localparam int STEP_SHIFT = STEP_ACCUMULATE_LAST + 1;
  localparam int STEP_ROUND = STEP_SHIFT + 1;
  localparam int CORE_LATENCY = STEP_ROUND + 2;

  // Freeze and clock gate
  logic freeze;
  logic clock_on;
  logic recip_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      freeze <= 1'b0;
    end else begin
      freeze <= !ready_q;
    end
  end

  assign clock_on = !freeze || rst;

  rzf_clock_gate u_gate (
    .clk    (clk),
    .en     (clock_on),
    .scan_en(scan_en),
    .gclk   (recip_clk)
  );

  // Step counter
  logic       busy;
  logic [4:0] step;

  always_ff @(posedge recip_clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != 5'(STEP_ROUND));
      step <= step + 1'b1;
    end
  end

  // Operands
  logic [WIDTH-1:0] numerator;
  logic [WIDTH-1:0] denominator;
  logic             beta;

  always_ff @(posedge recip_clk) begin
    if (start) begin
      numerator <= num;
      denominator <= den;
      beta <= kind;
    end
  end

  // Normalize D to [2^39, 2^40), counting the leading zeros z = 39 - e
  logic [WIDTH-1:0] aligned [7];
  logic [5:0]       zeros;
  logic [5:0]       shift_next;

  assign aligned[0] = denominator;

  for (genvar level = 0; level < 6; level++) begin : g_normalize
    localparam int SPAN = 32 >> level;

    assign zeros[5-level] = (aligned[level][WIDTH-1 -: SPAN] == '0);
    assign aligned[level+1] = zeros[5-level] ? (aligned[level] << SPAN) : aligned[level];
  end

  // Shift of N R by e + k - 1, which is 45 - z for alpha and 41 - z for beta
  assign shift_next = (beta ? 6'd41 : 6'd45) - zeros;

  // Restoring division of 2^57 by the aligned D, one quotient bit a cycle
  logic [WIDTH-1:0] divisor;
  logic [WIDTH:0]   remainder;
  logic [WIDTH+1:0] difference;
  logic             ratio_bit;
  logic [5:0]       shift;

  assign difference = {1'b0, remainder} - {2'b00, divisor};

  always_ff @(posedge recip_clk) begin
    if (busy && step == 5'(STEP_NORMALIZE)) begin
      divisor <= aligned[6];
      shift <= shift_next;
      remainder <= (WIDTH + 1)'(1) << (WIDTH - 1);
    end else if (busy && step <= 5'(STEP_DIVIDE_LAST)) begin
      ratio_bit <= !difference[WIDTH+1];
      if (!difference[WIDTH+1]) begin
        remainder <= {difference[WIDTH-1:0], 1'b0};
      end else begin
        remainder <= {remainder[WIDTH-1:0], 1'b0};
      end
    end
  end

  // Accumulate N R one cycle behind the quotient bits. With Q the 19-bit
  // ratio, R = (Q + 1) >> 1 and N R = N (Q >> 1) + N Q[0], so the last
  // bit is added without the doubling.
  logic [PRODUCT_WIDTH-1:0] product;
  logic [PRODUCT_WIDTH-1:0] addend;

  assign addend = ratio_bit ? PRODUCT_WIDTH'(numerator) : '0;

  always_ff @(posedge recip_clk) begin
    if (busy && step == 5'(STEP_NORMALIZE)) begin
      product <= '0;
    end else if (busy && step > 5'(STEP_DIVIDE_FIRST) && step < 5'(STEP_ACCUMULATE_LAST)) begin
      product <= {product[PRODUCT_WIDTH-2:0], 1'b0} + addend;
    end else if (busy && step == 5'(STEP_ACCUMULATE_LAST)) begin
      product <= product + addend;
    end
  end

  // Shift, keeping the rounding bit in bit 0, and note what lies above it
  logic [PRODUCT_WIDTH-1:0] shifted;
  logic [KEEP_WIDTH-1:0]    kept;
  logic                     overflow;

  assign shifted = product >> shift;

  always_ff @(posedge recip_clk) begin
    if (busy && step == 5'(STEP_SHIFT)) begin
      kept <= shifted[KEEP_WIDTH-1:0];
      overflow <= (shifted[PRODUCT_WIDTH-1:KEEP_WIDTH] != '0);
    end
  end

  // Round half up and clamp to 18 bits
  logic                  core_done;
  logic [QUOT_WIDTH-1:0] core_quot;

  always_ff @(posedge recip_clk) begin
    if (rst) begin
      core_done <= 1'b0;
    end else begin
      core_done <= busy && (step == 5'(STEP_ROUND));
    end
  end

  always_ff @(posedge recip_clk) begin
    if (busy && step == 5'(STEP_ROUND)) begin
      if (overflow || kept == '1) begin
        core_quot <= '1;
      end else begin
        core_quot <= QUOT_WIDTH'((kept + 1'b1) >> 1);
      end
    end
  end

  // Pad to RECIP_LATENCY
  logic [RECIP_LATENCY-CORE_LATENCY:0]                 delay_done;
  logic [RECIP_LATENCY-CORE_LATENCY:0][QUOT_WIDTH-1:0] delay_quot;

  assign delay_done[0] = core_done;
  assign delay_quot[0] = core_quot;

  for (genvar stage = 1; stage <= RECIP_LATENCY - CORE_LATENCY; stage++) begin : g_delay
    always_ff @(posedge recip_clk) begin
      if (rst) begin
        delay_done[stage] <= 1'b0;
      end else begin
        delay_done[stage] <= delay_done[stage-1];
      end
    end

    always_ff @(posedge recip_clk) begin
      delay_quot[stage] <= delay_quot[stage-1];
    end
  end

  assign done = delay_done[RECIP_LATENCY-CORE_LATENCY];
  assign quot = delay_quot[RECIP_LATENCY-CORE_LATENCY];

  // Check the use of the unit
  always_ff @(posedge recip_clk) begin
    if (!rst && start) begin
      assert (!busy)
        else $error("rzf_recip: start while busy");
      assert (den != '0)
        else $error("rzf_recip: start with a zero denominator");
    end
  end

endmodule
