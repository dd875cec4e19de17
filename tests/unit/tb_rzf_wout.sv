// Weight-out unit test

`timescale 1ps/100fs

module tb_rzf_wout;
  import rzf_pkg::*;

  localparam int MAX_SUBBANDS = 12;
  localparam int WEIGHTS = SUBBAND_BEATS * 2 / LANES;

  logic clk = 1'b0;
  int   seed = 1;
  int   bad = 0;

  function automatic int rnd(input int n);
    rnd = $unsigned($random(seed)) % n;
  endfunction

  always #508.6 clk = ~clk;

  // reset pin and synchronizer as in the top
  logic core_rst_n = 1'b0;
  logic rst;

  rzf_reset_sync u_core_reset (
    .clk  (clk),
    .rst_n(core_rst_n),
    .rst  (rst)
  );

  // device
  logic                            wout_valid;
  logic                            wout_ready = 1'b0;
  logic [63:0]                     wout_data;
  logic                            ready_q;
  logic [LANES-1:0]                w_valid;
  logic [LANES-1:0][31:0]          w_data;
  logic                            job_start;
  logic [14:0]                     completed;
  logic                            busy;

  rzf_wout dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .wout_valid(wout_valid),
    .wout_ready(wout_ready),
    .wout_data (wout_data),
    .ready_q   (ready_q),
    .w_valid   (w_valid),
    .w_data    (w_data),
    .job_start (job_start),
    .completed (completed),
    .busy      (busy)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("%0.1f ns: error: %s", $realtime / 1000.0, what);
  endtask

  // Model the frozen lanes: their freeze register takes ~ready_q, and their
  // clock gates are forced on during reset.
  logic frozen = 1'b0;
  logic clocked;
  logic clocked_prev = 1'b0;

  assign clocked = !frozen || rst;

  always @(posedge clk) begin
    frozen       <= !ready_q && !rst;
    clocked_prev <= clocked;
  end

  // lane schedule: weight n of subband s leaves lane l at tick start + 16n + skew
  int          tick = 0;
  int          subbands = 0;
  int          sub_start[MAX_SUBBANDS];
  int          skew[MAX_SUBBANDS][LANES];
  logic [31:0] weight[MAX_SUBBANDS][LANES][WEIGHTS];
  int          burst_sub = -1;
  int          corrupt_sub = -1;

  logic [LANES-1:0]       lane_valid = '0;
  logic [LANES-1:0][31:0] lane_data = '0;

  // subbands do not overlap, so only the latest one started can be due
  function automatic int weight_due(input int l);
    int s;
    int rel;
    int spacing;
    weight_due = -1;
    s = subbands - 1;
    while (s >= 0 && sub_start[s] > tick)
      s--;
    if (s >= 0) begin
      rel = tick - sub_start[s] - skew[s][l];
      spacing = s == burst_sub ? 2 : 16;
      if (rel >= 0 && rel % spacing == 0 && rel / spacing < WEIGHTS)
        weight_due = s * WEIGHTS + rel / spacing;
    end
  endfunction

  always @(posedge clk) begin
    if (clocked) begin
      if (rst) begin
        tick       <= 0;
        lane_valid <= '0;
      end else begin
        tick <= tick + 1;
        for (int l = 0; l < LANES; l++) begin
          int due;
          due = weight_due(l);
          lane_valid[l] <= due >= 0;
          if (due >= 0) begin
            lane_data[l] <= weight[due / WEIGHTS][l][due % WEIGHTS];
            if (due / WEIGHTS == corrupt_sub && l == 2 && due % WEIGHTS == 77)
              lane_data[l] <= weight[due / WEIGHTS][l][due % WEIGHTS] ^ 32'h0001_0000;
          end
        end
      end
    end
  end

  // qualified by the clocked state of the previous cycle
  assign w_valid = lane_valid & {LANES{clocked_prev}};
  assign w_data  = lane_data;

  // expected beats
  logic [63:0] expected[$];
  int          received = 0;
  int          sub_beats = 0;
  int          model_completed = 0;
  logic        same_edge_job = 1'b0;

  task automatic schedule(input int count, input int first_gap);
    int base;
    base = tick + first_gap;
    for (int s = subbands; s < subbands + count; s++) begin
      sub_start[s] = base;
      for (int l = 0; l < LANES; l++) begin
        skew[s][l] = s % 2 == 0 ? 0 : rnd(4);
        for (int n = 0; n < WEIGHTS; n++)
          weight[s][l][n] = $random(seed);
      end
      for (int n = 0; n < WEIGHTS; n++)
        for (int p = 0; p < LANES / 2; p++)
          expected.push_back({weight[s][2*p+1][n], weight[s][2*p][n]});
      base += (s == burst_sub ? 2 * WEIGHTS : 16 * WEIGHTS) + rnd(300);
    end
    subbands += count;
  endtask

  // sink with a changing ready pattern
  int ready_mode = 0;
  int ready_left = 0;
  int low_run = 0;

  always @(posedge clk) begin
    if (ready_left == 0) begin
      ready_mode = rnd(8);
      ready_left = 500 + rnd(3000);
    end
    ready_left--;
    case (ready_mode)
      0:       wout_ready <= 1'b1;
      1:       wout_ready <= rnd(2) == 1;
      2:       wout_ready <= rnd(10) != 0;
      3:       wout_ready <= rnd(10) == 0;
      4: begin
        if (low_run > 0) begin
          low_run--;
          wout_ready <= 1'b0;
        end else if (rnd(100) == 0) begin
          low_run = 20 + rnd(200);
          wout_ready <= 1'b0;
        end else
          wout_ready <= 1'b1;
      end
      5:       wout_ready <= !wout_ready;
      6:       wout_ready <= rnd(3) == 0;
      default: wout_ready <= rnd(4) != 0;
    endcase
  end

  // SUBBANDS write at the edge of a subband's last beat
  assign job_start = same_edge_job && wout_valid && wout_ready && sub_beats == SUBBAND_BEATS - 1;

  // beat checks
  logic        held_valid = 1'b0;
  logic [63:0] held_data = '0;

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && (wout_valid !== 1'b1 || wout_data !== held_data))
        fail("wout_valid or wout_data changed before the beat was transferred");

      if (wout_valid === 1'b1 && wout_ready === 1'b1) begin
        if (expected.size() == 0)
          fail("beat beyond the expected count");
        else begin
          logic [63:0] want;
          want = expected.pop_front();
          if (wout_data !== want)
            fail($sformatf("beat %0d is %h, expected %h", received, wout_data, want));
        end
        received++;
        sub_beats = (sub_beats + 1) % SUBBAND_BEATS;
        if (job_start)
          model_completed = 0;
        else if (sub_beats == 0)
          model_completed++;
      end else if (job_start)
        model_completed = 0;

      held_valid = wout_valid === 1'b1 && wout_ready !== 1'b1;
      held_data  = wout_data;
    end else begin
      held_valid = 1'b0;
    end
  end

  // busy follows the model with a lag of a few edges
  int busy_agree_high = 0;
  int busy_agree_low = 0;

  int emitted = 0;
  int taken = 0;

  always @(posedge clk) begin
    logic active;
    if (!rst)
      emitted += $countones(w_valid);
    if (wout_valid === 1'b1 && wout_ready === 1'b1 && !rst)
      taken++;
    active = sub_beats != 0 || emitted != 2 * taken;
    if (rst) begin
      emitted = 0;
      taken   = 0;
      busy_agree_high = 0;
      busy_agree_low  = 0;
    end else begin
      busy_agree_high = active ? busy_agree_high + 1 : 0;
      busy_agree_low  = active ? 0 : busy_agree_low + 1;
      if (busy_agree_high > 3 && busy !== 1'b1)
        fail("busy low while a subband is in flight");
      if (busy_agree_low > 3 && busy !== 1'b0)
        fail("busy high with no subband in flight");
    end
  end

  // skid buffer use
  int fifo_peak = 0;

  always @(posedge clk) begin
    if (!rst && int'(dut.fifo_count) > fifo_peak)
      fifo_peak = int'(dut.fifo_count);
  end

  task automatic wait_drained(input int limit);
    int n;
    n = 0;
    while (expected.size() != 0 && n < limit && errors == 0) begin
      @(posedge clk);
      n++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d beats missing", expected.size()));
  endtask

  task automatic check_completed(input string when);
    repeat (3) @(posedge clk);
    if (int'(completed) != model_completed)
      fail($sformatf("completed %0d %s, expected %0d", completed, when, model_completed));
    else
      $display("  completed %0d %s", completed, when);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bad=%d", bad));
    if (bad == 1)
      $display("tb_rzf_wout: seed %0d, one corrupted weight", seed);
    else if (bad == 2)
      $display("tb_rzf_wout: seed %0d, weights eight times too fast", seed);
    else
      $display("tb_rzf_wout: seed %0d", seed);
    if (bad == 1)
      corrupt_sub = 1;
    if (bad == 2)
      burst_sub = 2;

    // reset
    repeat (10) @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // subbands under changing ready patterns
    $display("three subbands with random ready");
    schedule(3, 20);
    for (int s = 0; s < 3; s++) begin
      while (received < (s + 1) * SUBBAND_BEATS && errors == 0 && expected.size() != 0)
        @(posedge clk);
      $display("  subband %0d out at %0.1f ns, %0d beats, skid buffer peak %0d", s,
               $realtime / 1000.0, received, fifo_peak);
    end
    wait_drained(200000);
    check_completed("after three subbands");

    // SUBBANDS write at the edge of a last beat
    $display("SUBBANDS write at the last beat of a subband");
    same_edge_job = 1'b1;
    schedule(1, 20);
    wait_drained(100000);
    same_edge_job = 1'b0;
    check_completed("after a write at the last beat");
    schedule(1, 20);
    wait_drained(100000);
    check_completed("after one more subband");

    // nothing beyond the expected beats
    repeat (300) @(posedge clk);
    if (wout_valid !== 1'b0)
      fail("wout_valid high after the last beat");

    // core reset in the middle of a subband
    $display("core reset during a subband");
    schedule(1, 20);
    while (received % SUBBAND_BEATS < 200)
      @(posedge clk);
    core_rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    repeat (8) begin
      @(posedge clk);
      if (wout_valid !== 1'b0)
        fail("wout_valid high during the core reset");
    end
    core_rst_n <= 1'b1;
    expected.delete();
    subbands = 0;
    sub_beats = 0;
    model_completed = 0;
    repeat (4) @(posedge clk);
    if (completed !== 15'd0 || busy !== 1'b0)
      fail("completed or busy not cleared by the core reset");
    schedule(2, 20);
    wait_drained(200000);
    check_completed("after the reset and two subbands");

    $display("%0d beats checked, skid buffer peak %0d of %0d", received, fifo_peak, dut.FIFO_DEPTH);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #400us;
    $display("FAIL: time limit");
    $finish;
  end

endmodule
