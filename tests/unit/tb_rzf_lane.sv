// Lane unit test

`timescale 1ns / 1ps

module tb_rzf_lane;

  localparam int WRITE_DEPTH = rzf_pkg::WRITE_DEPTH;
  localparam int ROUNDS = 12;

  // Lane cycles from a ctl at the lane's input to part_valid and to w_valid
  localparam int PART_LATENCY = 8;
  localparam int WEIGHT_LATENCY = 10;

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_PHASE1 = 2'd1;
  localparam logic [1:0] OP_PHASE2 = 2'd2;
  localparam logic [1:0] OP_MAPPING = 2'd3;

  typedef struct packed {
    logic [1:0]  op;
    logic [7:0]  count;
    logic        half;
    logic [31:0] element;
  } step_t;

  typedef struct packed {
    logic [7:0]  addr;
    logic [47:0] data;
  } write_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        ready_q = 1'b1;
  logic [1:0]  ctl_op = OP_IDLE;
  logic [7:0]  ctl_count = '0;
  logic        ctl_half = 1'b0;
  logic [31:0] bcast = '0;
  logic        part_valid;
  logic [79:0] part_even;
  logic [79:0] part_odd;
  logic        w_valid;
  logic [31:0] w_data;
  logic        wr_valid = 1'b0;
  logic [7:0]  wr_addr = '0;
  logic [47:0] wr_data = '0;
  logic        wr_done;

  rzf_lane dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .ready_q   (ready_q),
    .ctl_op    (ctl_op),
    .ctl_count (ctl_count),
    .ctl_half  (ctl_half),
    .bcast     (bcast),
    .part_valid(part_valid),
    .part_even (part_even),
    .part_odd  (part_odd),
    .w_valid   (w_valid),
    .w_data    (w_data),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_done   (wr_done)
  );

  always #0.5 clk = !clk;

  // Reference arithmetic
  function automatic longint round_shift(input longint value, input int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    if (value >= 0) begin
      return (value + half) >>> shift;
    end
    return -((-value + half) >>> shift);
  endfunction

  int ties = 0;
  int saturations = 0;

  function automatic logic [15:0] narrow(input longint value);
    longint result;
    if ((value & 2047) == 1024) begin
      ties++;
    end
    result = round_shift(value, 11);
    if (result > 32767) begin
      saturations++;
      result = 32767;
    end else if (result < -32768) begin
      saturations++;
      result = -32768;
    end
    return 16'(result);
  endfunction

  function automatic longint sext16(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint sext12(input logic [11:0] value);
    return longint'(signed'(value));
  endfunction

  // Test data of one round
  logic [11:0] h_real [16][16];
  logic [11:0] h_imag [16][16];
  logic [11:0] next_real [16][16];
  logic [11:0] next_imag [16][16];
  logic [15:0] q_real [16];
  logic [15:0] q_imag [16];

  int mode;
  int freeze_percent = 0;
  int errors = 0;
  bit corrupt = 1'b0;

  function automatic logic [11:0] random_h(input int kind);
    case (kind)
      0: return 12'($urandom);
      1: return 12'($signed($urandom_range(0, 512)) - 256);
      default: return 12'($signed($urandom_range(0, 4)) - 2);
    endcase
  endfunction

  function automatic logic [15:0] random_v(input int kind);
    case (kind)
      0: return 16'($urandom);
      1: return 16'($signed($urandom_range(0, 16384)) - 8192);
      default: return 16'(($signed($urandom_range(0, 16)) - 8) * 512);
    endcase
  endfunction

  // The bench acts on falling edges, so that nothing it drives or samples can race the lane.
  // Frozen side of the bench, advancing only at edges that clock the lane
  logic tb_freeze = 1'b0;
  logic tb_clock_on;
  step_t steps [$];
  logic [31:0] element_delay_1 = '0;
  logic [31:0] element_delay_2 = '0;

  assign tb_clock_on = !tb_freeze || rst;

  always @(negedge clk) begin
    if (rst) begin
      tb_freeze <= 1'b0;
    end else begin
      tb_freeze <= !ready_q;
    end
    if (($urandom % 100) < freeze_percent) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // Clocked cycles, counted alike by the driver and each monitor
  int driver_cycle = 0;
  int part_due [$];
  int weight_due [$];

  always @(negedge clk) begin
    if (tb_clock_on) begin
      driver_cycle++;
      if (steps.size() > 0) begin
        step_t step;
        step = steps.pop_front();
        if (step.op == OP_PHASE2 && step.count[4:0] == 5'd31) begin
          part_due.push_back(driver_cycle + PART_LATENCY);
        end
        if (step.op == OP_MAPPING && step.count[3:0] == 4'd15) begin
          weight_due.push_back(driver_cycle + WEIGHT_LATENCY);
        end
        ctl_op <= step.op;
        ctl_count <= step.count;
        ctl_half <= step.half;
        element_delay_1 <= step.element;
      end else begin
        ctl_op <= OP_IDLE;
        ctl_count <= 8'($urandom);
        element_delay_1 <= $urandom;
      end
      element_delay_2 <= element_delay_1;
      bcast <= element_delay_2;
    end
  end

  // Output checks
  logic [79:0] expected_even [$];
  logic [79:0] expected_odd [$];
  logic [31:0] expected_weight [$];
  int parts_seen = 0;
  int weights_seen = 0;

  int part_cycle = 0;
  int weight_cycle = 0;

  always @(negedge clk) begin
    if (tb_clock_on) begin
      part_cycle++;
    end
    if (!rst && tb_clock_on && part_valid) begin
      parts_seen++;
      if (part_due.size() == 0 || part_due.pop_front() != part_cycle) begin
        $display("ERROR: part_valid in lane cycle %0d, not %0d cycles after its last ctl", part_cycle, PART_LATENCY);
        errors++;
      end
      if (expected_even.size() == 0) begin
        $display("ERROR: unexpected part_valid at %0t", $time);
        errors++;
      end else begin
        logic [79:0] even;
        logic [79:0] odd;
        even = expected_even.pop_front();
        odd = expected_odd.pop_front();
        if (part_even !== even || part_odd !== odd) begin
          if (errors < 10) begin
            $display("ERROR: part sums %h %h, expected %h %h", part_even, part_odd, even, odd);
          end
          errors++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (tb_clock_on) begin
      weight_cycle++;
    end
    if (!rst && w_valid) begin
      weights_seen++;
      if (weight_due.size() == 0 || weight_due.pop_front() != weight_cycle) begin
        $display("ERROR: weight in lane cycle %0d, not %0d cycles after the last ctl of its antenna", weight_cycle,
                 WEIGHT_LATENCY);
        errors++;
      end
      if (expected_weight.size() == 0) begin
        $display("ERROR: unexpected w_valid at %0t", $time);
        errors++;
      end else begin
        logic [31:0] weight;
        weight = expected_weight.pop_front();
        if (w_data !== weight) begin
          if (errors < 10) begin
            $display("ERROR: weight %h, expected %h", w_data, weight);
          end
          errors++;
        end
      end
    end
  end

  // Channel writes, held as a level while the lane is frozen, within the outstanding limit
  write_t writes [$];
  int outstanding = 0;
  int writes_sent = 0;
  int writes_done = 0;
  int write_percent = 50;
  bit ignore_limit = 1'b0;

  always @(negedge clk) begin
    logic send;
    send = !rst && tb_clock_on && writes.size() > 0 && (outstanding < WRITE_DEPTH || ignore_limit)
           && ($urandom % 100) < write_percent;
    if (send) begin
      write_t write;
      write = writes.pop_front();
      wr_addr <= write.addr;
      wr_data <= write.data;
      writes_sent++;
    end
    if (tb_clock_on) begin
      wr_valid <= send;
    end
    outstanding <= outstanding + int'(send) - int'(wr_done);
    if (wr_done) begin
      writes_done++;
    end
  end

  // Queue the channel words of next_real and next_imag for one half
  task automatic queue_channel(input logic half);
    for (int a = 0; a < 16; a++) begin
      for (int m = 0; m < 8; m++) begin
        write_t write;
        write.addr = {half, 7'(8 * a + m)};
        write.data = {next_imag[2*m+1][a], next_real[2*m+1][a], next_imag[2*m][a], next_real[2*m][a]};
        if (corrupt && a == 5 && m == 3) begin
          write.data[7] = !write.data[7];
        end
        writes.push_back(write);
      end
    end
  endtask

  task automatic new_channel(input int kind);
    for (int l = 0; l < 16; l++) begin
      for (int a = 0; a < 16; a++) begin
        next_real[l][a] = random_h(kind);
        next_imag[l][a] = random_h(kind);
      end
    end
  endtask

  task automatic take_channel();
    h_real = next_real;
    h_imag = next_imag;
  endtask

  // conj(H[l][a]) v[l] summed over the layers of antenna a
  task automatic conj_sums(input logic [15:0] v_real [16], input logic [15:0] v_imag [16],
                           output longint sum_real [16], output longint sum_imag [16]);
    for (int a = 0; a < 16; a++) begin
      sum_real[a] = 0;
      sum_imag[a] = 0;
      for (int l = 0; l < 16; l++) begin
        sum_real[a] += sext12(h_real[l][a]) * sext16(v_real[l]) + sext12(h_imag[l][a]) * sext16(v_imag[l]);
        sum_imag[a] += sext12(h_real[l][a]) * sext16(v_imag[l]) - sext12(h_imag[l][a]) * sext16(v_real[l]);
      end
    end
  endtask

  task automatic queue_gap();
    int gap;
    gap = ($urandom % 4 == 0) ? $urandom_range(1, 6) : 0;
    for (int i = 0; i < gap; i++) begin
      step_t step;
      step.op = OP_IDLE;
      step.count = 8'($urandom);
      step.half = 1'($urandom);
      step.element = $urandom;
      steps.push_back(step);
    end
  endtask

  // Phase 1, q = N1 of conj(H) p, kept in q_real and q_imag
  task automatic queue_phase1(input logic half, input int kind);
    logic [15:0] p_real [16];
    logic [15:0] p_imag [16];
    longint sum_real [16];
    longint sum_imag [16];
    for (int l = 0; l < 16; l++) begin
      p_real[l] = random_v(kind);
      p_imag[l] = random_v(kind);
    end
    for (int c = 0; c < 256; c++) begin
      step_t step;
      step.op = OP_PHASE1;
      step.count = 8'(c);
      step.half = half;
      step.element = {p_imag[c % 16], p_real[c % 16]};
      steps.push_back(step);
    end
    conj_sums(p_real, p_imag, sum_real, sum_imag);
    for (int a = 0; a < 16; a++) begin
      q_real[a] = narrow(sum_real[a]);
      q_imag[a] = narrow(sum_imag[a]);
    end
  endtask

  // Phase 2, exact sums of H q per layer pair
  task automatic queue_phase2(input logic half);
    for (int c = 0; c < 256; c++) begin
      step_t step;
      step.op = OP_PHASE2;
      step.count = 8'(c);
      step.half = half;
      step.element = $urandom;
      steps.push_back(step);
    end
    for (int m = 0; m < 8; m++) begin
      longint even_real;
      longint even_imag;
      longint odd_real;
      longint odd_imag;
      even_real = 0;
      even_imag = 0;
      odd_real = 0;
      odd_imag = 0;
      for (int a = 0; a < 16; a++) begin
        even_real += sext12(h_real[2*m][a]) * sext16(q_real[a]) - sext12(h_imag[2*m][a]) * sext16(q_imag[a]);
        even_imag += sext12(h_real[2*m][a]) * sext16(q_imag[a]) + sext12(h_imag[2*m][a]) * sext16(q_real[a]);
        odd_real += sext12(h_real[2*m+1][a]) * sext16(q_real[a]) - sext12(h_imag[2*m+1][a]) * sext16(q_imag[a]);
        odd_imag += sext12(h_real[2*m+1][a]) * sext16(q_imag[a]) + sext12(h_imag[2*m+1][a]) * sext16(q_real[a]);
      end
      expected_even.push_back({40'(even_imag), 40'(even_real)});
      expected_odd.push_back({40'(odd_imag), 40'(odd_real)});
    end
  endtask

  // Mapping, w = N6 of conj(H) x
  task automatic queue_mapping(input logic half, input int kind);
    logic [15:0] x_real [16];
    logic [15:0] x_imag [16];
    longint sum_real [16];
    longint sum_imag [16];
    for (int l = 0; l < 16; l++) begin
      x_real[l] = random_v(kind);
      x_imag[l] = random_v(kind);
    end
    for (int c = 0; c < 256; c++) begin
      step_t step;
      step.op = OP_MAPPING;
      step.count = 8'(c);
      step.half = half;
      step.element = {x_imag[c % 16], x_real[c % 16]};
      steps.push_back(step);
    end
    conj_sums(x_real, x_imag, sum_real, sum_imag);
    for (int a = 0; a < 16; a++) begin
      expected_weight.push_back({narrow(sum_imag[a]), narrow(sum_real[a])});
    end
  endtask

  task automatic wait_steps();
    while (steps.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_writes();
    while (writes.size() > 0 || outstanding > 0 || wr_valid) begin
      @(negedge clk);
    end
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 40) begin
      @(negedge clk);
      idle = (expected_even.size() == 0 && expected_weight.size() == 0) ? idle + 1 : 0;
      if (idle == 0 && $time > 1000000) begin
        $display("ERROR: outputs missing at %0t", $time);
        errors++;
        return;
      end
    end
  endtask

  // Stop a hung run
  initial begin
    #2000000;
    $fatal(1, "FAIL: time-out at %0t", $time);
  end

  initial begin
    int seed;
    int kind;
    logic half;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    corrupt = $test$plusargs("corrupt");
    ignore_limit = $test$plusargs("overflow");
    $display("tb_rzf_lane: seed %0d, write depth %0d", seed, WRITE_DEPTH);
    if (corrupt) begin
      $display("tb_rzf_lane: one channel word corrupted on its way into the lane");
    end
    if (ignore_limit) begin
      $display("tb_rzf_lane: channel writes ignore the outstanding limit");
    end

    $fflush;
    repeat (4) @(negedge clk);
    rst <= 1'b0;

    // Load half 0 with the lane idle
    new_channel(0);
    queue_channel(1'b0);
    wait_writes();

    for (int round = 0; round < ROUNDS; round++) begin
      kind = round % 3;
      half = 1'(round % 2);
      freeze_percent = (round % 4 == 3) ? 0 : 5 * (round % 4) + 5;
      write_percent = (round % 5 == 4) ? 100 : 40;
      take_channel();

      // Next channel into the other half while this round runs
      if (round < ROUNDS - 1) begin
        new_channel((round + 1) % 3);
        queue_channel(!half);
      end

      queue_phase1(half, kind);
      queue_phase2(half);
      queue_gap();
      queue_phase1(half, kind);
      queue_phase2(half);
      queue_mapping(half, kind);
      queue_gap();
      queue_mapping(half, kind);
      wait_steps();
      drain();
      wait_writes();
      $display("round %0d: half %0d, data kind %0d, freeze %0d%%, parts %0d, weights %0d, errors %0d",
               round, half, kind, freeze_percent, parts_seen, weights_seen, errors);
      $fflush;
    end

    freeze_percent = 0;
    repeat (20) @(negedge clk);
    if (writes_done != writes_sent) begin
      $display("ERROR: %0d channel writes sent, %0d done", writes_sent, writes_done);
      errors++;
    end
    if (parts_seen != ROUNDS * 16 || weights_seen != ROUNDS * 32) begin
      $display("ERROR: %0d part sums and %0d weights, expected %0d and %0d",
               parts_seen, weights_seen, ROUNDS * 16, ROUNDS * 32);
      errors++;
    end
    $display("tb_rzf_lane: %0d writes, %0d ties, %0d saturations", writes_done, ties, saturations);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
