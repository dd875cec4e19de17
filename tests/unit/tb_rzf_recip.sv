// Reciprocal unit test

`timescale 1ns / 1ps

module tb_rzf_recip;

  localparam int WIDTH = rzf_pkg::ACC_WIDTH;
  localparam int QUOT_WIDTH = rzf_pkg::QUOT_WIDTH;
  localparam int RECIP_LATENCY = rzf_pkg::RECIP_LATENCY;
  localparam int CASES_MAX = 8192;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  ready_q = 1'b1;
  logic                  start = 1'b0;
  logic [WIDTH-1:0]      num = '0;
  logic [WIDTH-1:0]      den = '0;
  logic                  kind = 1'b0;
  logic                  done;
  logic [QUOT_WIDTH-1:0] quot;

  rzf_recip dut (
    .clk    (clk),
    .rst    (rst),
    .scan_en(1'b0),
    .ready_q(ready_q),
    .start  (start),
    .num    (num),
    .den    (den),
    .kind   (kind),
    .done   (done),
    .quot   (quot)
  );

  always #0.5 clk = !clk;

  // One case a line: kind, N, D and the quotient padded to 20 bits
  logic [103:0] cases [CASES_MAX];
  int           case_count = 0;
  int           errors = 0;
  int           freeze_percent = 10;

  // The bench acts on falling edges and mirrors the unit's freeze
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

  // Expect done exactly RECIP_LATENCY clocked cycles after the cycle of start
  task automatic run_case(input int index);
    int cycles;
    kind <= cases[index][100];
    num <= cases[index][99:60];
    den <= cases[index][59:20];
    start <= 1'b1;
    do begin
      @(negedge clk);
    end while (!tb_clock_on);
    start <= 1'b0;
    cycles = 1;
    while (1) begin
      @(negedge clk);
      if (!tb_clock_on) begin
        continue;
      end
      cycles++;
      if (done || cycles > RECIP_LATENCY + 8) begin
        break;
      end
    end
    if (!done || cycles != RECIP_LATENCY) begin
      $display("ERROR: case %0d done after %0d cycles, expected %0d", index, cycles, RECIP_LATENCY);
      errors++;
    end else if (quot !== cases[index][17:0]) begin
      if (errors < 10) begin
        $display("ERROR: case %0d kind %0d N %h D %h: quotient %h, expected %h", index, cases[index][100],
                 cases[index][99:60], cases[index][59:20], quot, cases[index][17:0]);
      end
      errors++;
    end
  endtask

  initial begin
    #5000000;
    $fatal(1, "FAIL: time-out at %0t", $time);
  end

  initial begin
    string path;
    int seed;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/quot/quot.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int index = 0; index < CASES_MAX; index++) begin
      cases[index] = '1;
    end
    $readmemh(path, cases);
    // Unread lines keep kind 15
    while (case_count < CASES_MAX && cases[case_count][103:100] <= 4'd1) begin
      case_count++;
    end
    $display("tb_rzf_recip: %0d cases from %s, latency %0d, seed %0d", case_count, path, RECIP_LATENCY, seed);
    if (case_count == 0) begin
      $fatal(1, "FAIL: no cases read");
    end

    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);

    // Each case back to back with the last done, or after a gap
    for (int index = 0; index < case_count; index++) begin
      freeze_percent = (index % 1000 < 500) ? 10 : 0;
      if ($urandom % 4 == 0) begin
        repeat ($urandom_range(1, 5)) @(negedge clk);
      end
      run_case(index);
      if ((index + 1) % 500 == 0) begin
        $display("case %0d: errors %0d", index + 1, errors);
        $fflush;
      end
    end

    if (errors == 0) begin
      $display("tb_rzf_recip: %0d cases checked", case_count);
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
