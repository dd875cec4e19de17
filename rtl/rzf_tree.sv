// Adder tree

module rzf_tree (
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic                                                 scan_en,
  input  logic                                                 ready_q,

  input  logic [rzf_pkg::LANES-1:0]                            part_valid,
  input  logic [rzf_pkg::LANES-1:0][2*rzf_pkg::ACC_WIDTH-1:0] part_even,
  input  logic [rzf_pkg::LANES-1:0][2*rzf_pkg::ACC_WIDTH-1:0] part_odd,

  output logic                                                 s_valid,
  output logic [2*rzf_pkg::ACC_WIDTH-1:0]                      s_even,
  output logic [2*rzf_pkg::ACC_WIDTH-1:0]                      s_odd
);

  localparam int LANES = rzf_pkg::LANES;
  localparam int ACC_WIDTH = rzf_pkg::ACC_WIDTH;
  localparam int TREE_LATENCY = rzf_pkg::TREE_LATENCY;

  // Freeze and clock gate
  logic freeze;
  logic clock_on;
  logic tree_clk;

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
    .gclk   (tree_clk)
  );

  // Capture the lanes' sums, which come from the corners of the die
  logic                              in_valid;
  logic [LANES-1:0][2*ACC_WIDTH-1:0] in_even;
  logic [LANES-1:0][2*ACC_WIDTH-1:0] in_odd;

  always_ff @(posedge tree_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= part_valid[0];
    end
  end

  always_ff @(posedge tree_clk) begin
    if (part_valid[0]) begin
      in_even <= part_even;
      in_odd <= part_odd;
    end
  end

  always_ff @(posedge tree_clk) begin
    if (!rst) begin
      assert (part_valid == '0 || part_valid == '1)
        else $error("rzf_tree: lanes disagree on part_valid (%b)", part_valid);
    end
  end

  // Add the lanes in two halves, then the halves, each part wrapping at 40 bits
  localparam int HALF = LANES / 2;

  logic [1:0][ACC_WIDTH-1:0] half_even_real;
  logic [1:0][ACC_WIDTH-1:0] half_even_imag;
  logic [1:0][ACC_WIDTH-1:0] half_odd_real;
  logic [1:0][ACC_WIDTH-1:0] half_odd_imag;
  logic [1:0][ACC_WIDTH-1:0] half_even_real_next;
  logic [1:0][ACC_WIDTH-1:0] half_even_imag_next;
  logic [1:0][ACC_WIDTH-1:0] half_odd_real_next;
  logic [1:0][ACC_WIDTH-1:0] half_odd_imag_next;
  logic                      half_valid;

  // Add each pair of lanes with one two-operand adder per part. A running sum
  // from zero becomes a multi-operand add, which synthesis maps to a ripple
  // chain of full adders.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_even_real_next[h] = in_even[h*HALF][ACC_WIDTH-1:0] + in_even[h*HALF+1][ACC_WIDTH-1:0];
      half_even_imag_next[h] = in_even[h*HALF][2*ACC_WIDTH-1:ACC_WIDTH] + in_even[h*HALF+1][2*ACC_WIDTH-1:ACC_WIDTH];
      half_odd_real_next[h] = in_odd[h*HALF][ACC_WIDTH-1:0] + in_odd[h*HALF+1][ACC_WIDTH-1:0];
      half_odd_imag_next[h] = in_odd[h*HALF][2*ACC_WIDTH-1:ACC_WIDTH] + in_odd[h*HALF+1][2*ACC_WIDTH-1:ACC_WIDTH];
    end
  end

  always_ff @(posedge tree_clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= in_valid;
    end
  end

  always_ff @(posedge tree_clk) begin
    if (in_valid) begin
      half_even_real <= half_even_real_next;
      half_even_imag <= half_even_imag_next;
      half_odd_real <= half_odd_real_next;
      half_odd_imag <= half_odd_imag_next;
    end
  end

  logic [ACC_WIDTH-1:0] sum_even_real;
  logic [ACC_WIDTH-1:0] sum_even_imag;
  logic [ACC_WIDTH-1:0] sum_odd_real;
  logic [ACC_WIDTH-1:0] sum_odd_imag;
  logic                 sum_valid;

  always_ff @(posedge tree_clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= half_valid;
    end
  end

  always_ff @(posedge tree_clk) begin
    if (half_valid) begin
      sum_even_real <= half_even_real[0] + half_even_real[1];
      sum_even_imag <= half_even_imag[0] + half_even_imag[1];
      sum_odd_real <= half_odd_real[0] + half_odd_real[1];
      sum_odd_imag <= half_odd_imag[0] + half_odd_imag[1];
    end
  end

  // Pad to TREE_LATENCY
  logic [TREE_LATENCY-3:0]                  delay_valid;
  logic [TREE_LATENCY-3:0][2*ACC_WIDTH-1:0] delay_even;
  logic [TREE_LATENCY-3:0][2*ACC_WIDTH-1:0] delay_odd;

  assign delay_valid[0] = sum_valid;
  assign delay_even[0] = {sum_even_imag, sum_even_real};
  assign delay_odd[0] = {sum_odd_imag, sum_odd_real};

  for (genvar stage = 1; stage < TREE_LATENCY - 2; stage++) begin : g_delay
    always_ff @(posedge tree_clk) begin
      if (rst) begin
        delay_valid[stage] <= 1'b0;
      end else begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end

    always_ff @(posedge tree_clk) begin
      delay_even[stage] <= delay_even[stage-1];
      delay_odd[stage] <= delay_odd[stage-1];
    end
  end

  assign s_valid = delay_valid[TREE_LATENCY-3];
  assign s_even = delay_even[TREE_LATENCY-3];
  assign s_odd = delay_odd[TREE_LATENCY-3];

endmodule
