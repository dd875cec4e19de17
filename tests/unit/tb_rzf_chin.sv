// Channel-in unit test

`timescale 1ps/100fs

module tb_rzf_chin;
  import rzf_pkg::*;

  localparam int MAX_SUBBANDS = 40;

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
  logic                   ready_q = 1'b1;
  logic                   chin_valid = 1'b0;
  logic                   chin_ready;
  logic [47:0]            chin_data = '0;
  logic                   job_start;
  logic [15:0]            job_count = '0;
  logic [15:0]            remaining;
  logic                   busy;
  logic                   lambda_bind;
  logic                   seq_idle;
  logic                   sub_taken;
  logic                   sub_loaded;
  logic                   sub_half;
  logic [LANES-1:0]       wr_valid;
  logic [LANES-1:0][7:0]  wr_addr;
  logic [LANES-1:0][47:0] wr_data;
  logic [LANES-1:0]       wr_done;

  rzf_chin dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .ready_q    (ready_q),
    .chin_valid (chin_valid),
    .chin_ready (chin_ready),
    .chin_data  (chin_data),
    .job_start  (job_start),
    .job_count  (job_count),
    .remaining  (remaining),
    .busy       (busy),
    .lambda_bind(lambda_bind),
    .seq_idle   (seq_idle),
    .sub_taken  (sub_taken),
    .sub_loaded (sub_loaded),
    .sub_half   (sub_half),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_done    (wr_done)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("%0.1f ns: error: %s", $realtime / 1000.0, what);
  endtask

  // ready_q as registered by weight-out, from a random ready pattern
  logic ready_random = 1'b0;

  always @(posedge clk) begin
    ready_q <= ready_random ? rnd(4) != 0 : 1'b1;
  end

  // frozen units: freeze register and clock gates forced on in reset
  logic frozen = 1'b0;
  logic clocked;
  logic clocked_prev = 1'b0;

  assign clocked = !frozen || rst;

  always @(posedge clk) begin
    frozen       <= !ready_q && !rst;
    clocked_prev <= clocked;
  end

  // lane stubs: write buffer, SRAM and qualified wr_done
  logic [47:0]      sram[LANES][256];
  logic [8+48-1:0]  buffer[LANES][8];
  int               buffer_head[LANES];
  int               buffer_count[LANES];
  int               buffer_wait[LANES];
  logic [LANES-1:0] done_reg = '0;
  int               lane_delay = 0;
  int               pushes = 0;
  int               writes = 0;

  // take and write times of every beat, for the latency figure
  realtime          take_time[LANES][256];
  realtime          latency_min = 1.0e9;
  realtime          latency_max = 0.0;
  logic             measure = 1'b0;

  assign wr_done = done_reg & {LANES{clocked_prev}};

  always @(posedge clk) begin
    if (clocked) begin
      for (int l = 0; l < LANES; l++) begin
        if (rst) begin
          buffer_count[l] = 0;
          buffer_head[l]  = 0;
          done_reg[l] <= 1'b0;
        end else begin
          done_reg[l] <= 1'b0;
          if (buffer_count[l] != 0) begin
            if (buffer_wait[l] > 0)
              buffer_wait[l]--;
            else if (lane_delay == 0 || rnd(2) == 1) begin
              logic [55:0] entry;
              entry = buffer[l][buffer_head[l]];
              buffer_head[l]  = (buffer_head[l] + 1) % 8;
              buffer_count[l] = buffer_count[l] - 1;
              sram[l][entry[55:48]] = entry[47:0];
              writes++;
              if (measure) begin
                realtime latency;
                latency = $realtime - take_time[l][entry[55:48]];
                latency_min = latency < latency_min ? latency : latency_min;
                latency_max = latency > latency_max ? latency : latency_max;
              end
              done_reg[l] <= 1'b1;
              buffer_wait[l] = lane_delay == 0 ? 0 : rnd(lane_delay + 1);
            end
          end
          if (wr_valid[l]) begin
            if (buffer_count[l] == 0)
              buffer_wait[l] = lane_delay == 0 ? 0 : rnd(lane_delay + 1);
            if (buffer_count[l] >= WRITE_DEPTH)
              fail($sformatf("lane %0d write buffer overflow", l));
            else begin
              buffer[l][(buffer_head[l] + buffer_count[l]) % 8] = {wr_addr[l], wr_data[l]};
              buffer_count[l] = buffer_count[l] + 1;
            end
            pushes++;
          end
        end
      end
    end
  end

  // channel data of every source subband, and the loaded ones in order
  logic [47:0] beat_data[MAX_SUBBANDS][SUBBAND_BEATS];
  int          loaded_ids[$];
  int          loaded = 0;
  int          computed = 0;
  int          expected_half = 0;

  // sequencer stub: takes a loaded subband when idle, busy for a while
  logic seq_idle_reg = 1'b1;
  logic taken_reg = 1'b0;
  int   seq_left = 0;
  int   seq_elapsed = 0;
  int   seq_half = 0;
  int   seq_id = 0;
  int   seq_min = 300;
  int   seq_spread = 1200;

  assign seq_idle  = seq_idle_reg;
  assign sub_taken = taken_reg & clocked_prev;

  task automatic check_half(input int s, input int half, input bit last_only);
    for (int b = 0; b < SUBBAND_BEATS; b++) begin
      int l;
      int word;
      if (last_only && b != SUBBAND_BEATS - 1)
        continue;
      l = b / HALF_WORDS;
      word = half * HALF_WORDS + b % HALF_WORDS;
      if (sram[l][word] !== beat_data[s][b]) begin
        fail($sformatf("subband %0d beat %0d: lane %0d word %0d holds %h, expected %h",
                       s, b, l, word, sram[l][word], beat_data[s][b]));
        break;
      end
    end
  endtask

  always @(posedge clk) begin
    if (clocked) begin
      if (rst) begin
        seq_idle_reg <= 1'b1;
        taken_reg    <= 1'b0;
        seq_left     = 0;
        loaded_ids.delete();
      end else begin
        taken_reg <= 1'b0;
        if (seq_idle_reg && sub_loaded) begin
          if (loaded_ids.size() == 0)
            fail("sequencer took a subband that was not loaded");
          else
            seq_id = loaded_ids.pop_front();
          if (int'(sub_half) != expected_half)
            fail($sformatf("subband %0d in half %0d, expected %0d", seq_id, sub_half, expected_half));
          seq_idle_reg <= 1'b0;
          taken_reg    <= 1'b1;
          seq_half     = sub_half;
          seq_left     = seq_min + rnd(seq_spread);
          seq_elapsed  = 0;
          expected_half = 1 - expected_half;
        end else if (!seq_idle_reg) begin
          seq_left--;
          seq_elapsed++;
          if (seq_elapsed == 254)
            check_half(seq_id, seq_half, 1);
          if (seq_left == 0) begin
            check_half(seq_id, seq_half, 0);
            computed++;
            seq_idle_reg <= 1'b1;
          end
        end
      end
    end
  end

  // Check the port and keep the remaining count, then move the source on.
  // Both share one block so that each sees the beat index of the edge.
  int   source_beat = 0;
  int   source_sub = 0;
  int   valid_percent = 100;
  logic source_on = 1'b0;
  int   model_remaining = 0;
  int   first_beats = 0;
  int   last_beats = 0;
  int   binds = 0;
  logic bind_due = 1'b0;
  logic loaded_due = 1'b0;
  int   taken_beats = 0;
  int   since_first = 0;
  int   held_last = 0;

  always @(posedge clk) begin
    since_first++;
    if (rst) begin
      model_remaining = 0;
      bind_due   = 1'b0;
      loaded_due = 1'b0;
      chin_valid <= 1'b0;
      if (source_beat != 0) begin
        source_beat = 0;
        source_sub++;
      end
    end else begin
      if (bind_due && lambda_bind !== 1'b1)
        fail("no λ bind in the cycle after beat 511");
      if (!bind_due && lambda_bind === 1'b1)
        fail("λ bind without beat 511");
      if (lambda_bind === 1'b1)
        binds++;
      if (loaded_due && sub_loaded !== 1'b1)
        fail("sub_loaded low in the cycle after beat 511");
      bind_due   = 1'b0;
      loaded_due = 1'b0;

      if (chin_valid && !chin_ready && source_beat == SUBBAND_BEATS - 1)
        held_last++;

      if (chin_valid && chin_ready) begin
        take_time[source_beat / HALF_WORDS][(loaded % 2) * HALF_WORDS + source_beat % HALF_WORDS] = $realtime;
        taken_beats++;
        if (source_beat == 0) begin
          first_beats++;
          since_first = 0;
          if (model_remaining == 0)
            fail("first beat taken with remaining 0");
          model_remaining--;
        end
        if (source_beat == SUBBAND_BEATS - 1) begin
          last_beats++;
          if (!seq_idle || sub_loaded)
            fail("beat 511 taken while a subband computes or waits");
          bind_due   = 1'b1;
          loaded_due = 1'b1;
          loaded++;
          loaded_ids.push_back(source_sub);
        end
      end

      if (job_start)
        model_remaining = job_count;

      // source, holding each beat until it is taken
      if (!(chin_valid && !chin_ready)) begin
        if (chin_valid && chin_ready) begin
          source_beat++;
          if (source_beat == SUBBAND_BEATS) begin
            source_beat = 0;
            source_sub++;
          end
        end
        if (source_on && rnd(100) < valid_percent) begin
          chin_valid <= 1'b1;
          chin_data  <= beat_data[source_sub][source_beat];
          if (bad != 0 && source_sub == 1 && source_beat == 300)
            chin_data <= beat_data[source_sub][source_beat] ^ 48'h0000_0400_0000;
        end else
          chin_valid <= 1'b0;
      end
    end
  end

  // SUBBANDS write as the register unit gives it, a one-cycle pulse, or
  // armed to meet the next first beat at its edge
  logic job_pulse = 1'b0;
  logic arm_first = 1'b0;

  assign job_start = job_pulse | (arm_first & chin_valid & chin_ready & (source_beat == 0));

  task automatic write_subbands(input int n);
    job_count <= 16'(n);
    job_pulse <= 1'b1;
    @(posedge clk);
    job_pulse <= 1'b0;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_computed(input int n, input int limit);
    int k;
    k = 0;
    while (computed < n && k < limit) begin
      @(posedge clk);
      k++;
    end
    if (computed < n)
      fail($sformatf("%0d of %0d subbands computed", computed, n));
  endtask

  // remaining follows a first beat one edge later
  task automatic check_remaining(input string when);
    wait_cycles(3);
    while (since_first < 2)
      @(posedge clk);
    if (int'(remaining) != model_remaining)
      fail($sformatf("remaining %0d %s, expected %0d", remaining, when, model_remaining));
  endtask

  task automatic check_idle(input string when);
    wait_cycles(20);
    if (busy !== 1'b0 || remaining !== 16'd0 || sub_loaded !== 1'b0)
      fail($sformatf("busy %b remaining %0d sub_loaded %b %s", busy, remaining, sub_loaded, when));
    if (dut.credit != {LANES{2'(WRITE_DEPTH)}})
      fail($sformatf("credits %h %s", dut.credit, when));
  endtask

  initial begin
    int   start_cycle;
    int   cycle;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bad=%d", bad));
    if (bad != 0)
      $display("tb_rzf_chin: seed %0d, one corrupted channel beat", seed);
    else
      $display("tb_rzf_chin: seed %0d", seed);
    for (int s = 0; s < MAX_SUBBANDS; s++)
      for (int b = 0; b < SUBBAND_BEATS; b++)
        beat_data[s][b] = {$random(seed), $random(seed)};

    // reset, then no beat before a job
    repeat (10) @(posedge clk);
    core_rst_n <= 1'b1;
    source_on = 1'b1;
    wait_cycles(60);
    if (taken_beats != 0)
      fail("beat taken before SUBBANDS was written");
    $display("no beat taken before a job");

    // fast lanes and a high ready: latency and load rate
    $display("job of 2, ready high, lanes write at once, long subbands");
    seq_min    = 2500;
    seq_spread = 2000;
    measure = 1'b1;
    start_cycle = 0;
    fork
      begin
        cycle = 0;
        while (last_beats < 1) begin
          @(posedge clk);
          cycle++;
        end
      end
      write_subbands(2);
    join
    measure = 1'b0;
    $display("  beat to SRAM write %0.0f to %0.0f cycles, first subband loaded in %0d cycles",
             latency_min / 1017.2, latency_max / 1017.2, cycle);
    check_remaining("during a job of 2");
    wait_computed(computed + 2, 40000);
    check_idle("after a job of 2");

    // random ready, lane delays and source gaps
    $display("job of 3, random ready, lane delays and source gaps");
    ready_random  = 1'b1;
    lane_delay    = 6;
    valid_percent = 60;
    seq_min       = 300;
    seq_spread    = 4000;
    write_subbands(3);
    wait_computed(computed + 3, 120000);
    check_idle("after a job of 3");

    // SUBBANDS write during a load
    $display("SUBBANDS write of 2 during a load");
    write_subbands(1);
    while (source_beat < 200)
      @(posedge clk);
    write_subbands(2);
    if (busy !== 1'b1)
      fail("busy low during a load");
    check_remaining("after a write during a load");
    wait_computed(computed + 3, 100000);
    check_idle("after a write during a load");

    // SUBBANDS write at the edge of a first beat
    $display("SUBBANDS write at a first beat");
    ready_random  = 1'b0;
    valid_percent = 100;
    start_cycle = first_beats;
    write_subbands(2);
    while (first_beats < start_cycle + 1)
      @(posedge clk);
    job_count <= 16'd3;
    arm_first = 1'b1;
    while (first_beats < start_cycle + 2)
      @(posedge clk);
    arm_first = 1'b0;
    check_remaining("after a write at a first beat");
    if (model_remaining != 3)
      fail($sformatf("model remaining %0d after a write at a first beat", model_remaining));
    wait_computed(computed + 5, 100000);
    check_idle("after a write at a first beat");

    // SUBBANDS write of 0 during a load
    $display("SUBBANDS write of 0 during a load");
    ready_random  = 1'b1;
    valid_percent = 80;
    start_cycle = loaded;
    write_subbands(4);
    while (source_beat < 100)
      @(posedge clk);
    write_subbands(0);
    wait_computed(computed + 1, 40000);
    wait_cycles(3000);
    if (loaded != start_cycle + 1)
      fail($sformatf("%0d subbands loaded after a write of 0, expected 1", loaded - start_cycle));
    check_idle("after a write of 0");

    // core reset during a load
    $display("core reset during a load");
    write_subbands(3);
    wait_computed(computed + 1, 40000);
    while (source_beat < 250)
      @(posedge clk);
    core_rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    repeat (8) begin
      @(posedge clk);
      if (chin_ready !== 1'b0)
        fail("chin_ready high during the core reset");
    end
    core_rst_n <= 1'b1;
    wait_cycles(4);
    expected_half = 0;
    if (sub_loaded !== 1'b0 || busy !== 1'b0 || remaining !== 16'd0)
      fail("state left after the core reset");
    write_subbands(2);
    wait_computed(computed + 2, 60000);
    check_idle("after a core reset");

    $display("%0d subbands loaded and checked, %0d beats taken, %0d writes, %0d binds",
             computed, taken_beats, writes, binds);
    $display("beat 511 held for %0d cycles in all", held_last);
    if (held_last == 0)
      fail("beat 511 was never held");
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
