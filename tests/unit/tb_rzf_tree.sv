// Adder tree unit test

`timescale 1ns / 1ps

module tb_rzf_tree;

  localparam int LANES = rzf_pkg::LANES;
  localparam int ACC_WIDTH = rzf_pkg::ACC_WIDTH;
  localparam int TREE_LATENCY = rzf_pkg::TREE_LATENCY;
  localparam int SWEEPS = 2000;

  logic                              clk = 1'b0;
  logic                              rst = 1'b1;
  logic                              ready_q = 1'b1;
  logic [LANES-1:0]                  part_valid = '0;
  logic [LANES-1:0][2*ACC_WIDTH-1:0] part_even = '0;
  logic [LANES-1:0][2*ACC_WIDTH-1:0] part_odd = '0;
  logic                              s_valid;
  logic [2*ACC_WIDTH-1:0]            s_even;
  logic [2*ACC_WIDTH-1:0]            s_odd;

  rzf_tree dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .ready_q   (ready_q),
    .part_valid(part_valid),
    .part_even (part_even),
    .part_odd  (part_odd),
    .s_valid   (s_valid),
    .s_even    (s_even),
    .s_odd     (s_odd)
  );

  always #0.5 clk = !clk;

  int errors = 0;
  int sums_seen = 0;
  int freeze_percent = 10;
  bit corrupt = 1'b0;

  // The bench acts on falling edges and mirrors the tree's freeze
  logic tb_freeze = 1'b0;
  logic tb_clock_on;

  assign tb_clock_on = !tb_freeze || rst;

  always @(negedge clk) begin
    if (rst) begin
      tb_freeze <= 1'b0;
    end else begin
      tb_freeze <= !ready_q;
    end
    ready_q <= ($urandom % 100) >= freeze_percent;
  end

  // Sum of one part over the lanes, wrapping at 40 bits
  function automatic logic [2*ACC_WIDTH-1:0] lane_sum(input logic [LANES-1:0][2*ACC_WIDTH-1:0] parts);
    logic [ACC_WIDTH-1:0] real_sum;
    logic [ACC_WIDTH-1:0] imag_sum;
    real_sum = '0;
    imag_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      real_sum += parts[l][ACC_WIDTH-1:0];
      imag_sum += parts[l][2*ACC_WIDTH-1:ACC_WIDTH];
    end
    return {imag_sum, real_sum};
  endfunction

  // Expected sums, each with the clocked cycle in which it must appear
  logic [2*ACC_WIDTH-1:0] expected_even [$];
  logic [2*ACC_WIDTH-1:0] expected_odd [$];
  int                     expected_cycle [$];
  int                     cycle = 0;

  always @(negedge clk) begin
    if (!rst && tb_clock_on) begin
      cycle++;
      if (s_valid) begin
        sums_seen++;
        if (expected_cycle.size() == 0) begin
          $display("ERROR: unexpected s_valid in cycle %0d", cycle);
          errors++;
        end else begin
          int due;
          logic [2*ACC_WIDTH-1:0] even;
          logic [2*ACC_WIDTH-1:0] odd;
          due = expected_cycle.pop_front();
          even = expected_even.pop_front();
          odd = expected_odd.pop_front();
          if (due != cycle || s_even !== even || s_odd !== odd) begin
            if (errors < 10) begin
              $display("ERROR: cycle %0d sums %h %h, expected %h %h in cycle %0d", cycle, s_even, s_odd, even, odd, due);
            end
            errors++;
          end
        end
      end
    end
  end

  // Random sums, one a lane cycle or with gaps, held while frozen
  task automatic drive_sweep(input bit valid);
    logic [LANES-1:0][2*ACC_WIDTH-1:0] even;
    logic [LANES-1:0][2*ACC_WIDTH-1:0] odd;
    for (int l = 0; l < LANES; l++) begin
      even[l] = {$urandom, $urandom, $urandom};
      odd[l] = {$urandom, $urandom, $urandom};
    end
    part_valid <= valid ? '1 : '0;
    part_even <= even;
    part_odd <= odd;
    do begin
      @(negedge clk);
    end while (!tb_clock_on);
    // Let the monitor count this edge first
    #0.1;
    if (valid) begin
      expected_even.push_back(corrupt ? lane_sum(even) ^ 80'd1 : lane_sum(even));
      expected_odd.push_back(lane_sum(odd));
      expected_cycle.push_back(cycle + TREE_LATENCY - 1);
    end
  endtask

  initial begin
    #1000000;
    $fatal(1, "FAIL: time-out at %0t", $time);
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    corrupt = $test$plusargs("corrupt");
    $display("tb_rzf_tree: seed %0d, latency %0d", seed, TREE_LATENCY);
    if (corrupt) begin
      $display("tb_rzf_tree: expected sums corrupted");
    end

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      freeze_percent = (sweep < SWEEPS / 2) ? 15 : 0;
      drive_sweep(1'b1);
      if ($urandom % 2 == 0) begin
        repeat ($urandom_range(1, 3)) begin
          drive_sweep(1'b0);
        end
      end
      if ((sweep + 1) % 500 == 0) begin
        $display("sweep %0d: sums %0d, errors %0d", sweep + 1, sums_seen, errors);
      end
    end
    part_valid <= '0;
    freeze_percent = 0;
    repeat (TREE_LATENCY + 4) @(negedge clk);

    if (sums_seen != SWEEPS || expected_cycle.size() != 0) begin
      $display("ERROR: %0d sums seen, %0d expected", sums_seen, SWEEPS);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
