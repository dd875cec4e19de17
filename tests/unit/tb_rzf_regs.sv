// Register port unit test

`timescale 1ps/100fs

module tb_rzf_regs;
  import rzf_pkg::*;

  // clocks, the cfg edges jittered to sweep the crossing phases
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   seed = 1;
  int   bad = 0;

  function automatic int rnd(input int n);
    rnd = $unsigned($random(seed)) % n;
  endfunction

  always #508.6 clk = ~clk;

  initial begin
    #1700;
    forever begin
      #(2034.5 + (rnd(401) - 200));
      cfg_clk = ~cfg_clk;
    end
  end

  // resets
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic rst;

  rzf_reset_sync u_core_reset (
    .clk  (clk),
    .rst_n(core_rst_n),
    .rst  (rst)
  );

  // device
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        lambda_bind;
  logic [15:0] lambda_bound;
  logic        job_start;
  logic [15:0] job_count;
  logic [15:0] remaining = '0;
  logic        chin_busy = 1'b0;
  logic        seq_busy = 1'b0;
  logic [14:0] completed = '0;
  logic        wout_busy = 1'b0;

  rzf_regs dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .lambda_bind (lambda_bind),
    .lambda_bound(lambda_bound),
    .job_start   (job_start),
    .job_count   (job_count),
    .remaining   (remaining),
    .chin_busy   (chin_busy),
    .seq_busy    (seq_busy),
    .completed   (completed),
    .wout_busy   (wout_busy)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("%0.1f ns: error: %s", $realtime / 1000.0, what);
  endtask

  // status inputs, changed at random in the core domain
  logic status_random = 1'b0;

  always @(posedge clk) begin
    if (status_random && rnd(3) == 0) begin
      remaining <= rnd(4) == 0 ? 16'd0 : 16'(rnd(65536));
      completed <= 15'(rnd(32768));
      chin_busy <= rnd(2) == 1;
      seq_busy  <= rnd(2) == 1;
      wout_busy <= rnd(2) == 1;
    end
  end

  function automatic logic [31:0] status_word();
    status_word = {(remaining != 0) | chin_busy | seq_busy | wout_busy, completed, remaining};
  endfunction

  // Remember every STATUS value the core could sample during a request.
  logic        in_flight = 1'b0;
  logic [31:0] status_seen[$];

  always @(posedge clk) begin
    if (in_flight)
      status_seen.push_back(status_word());
  end

  // register model
  logic [15:0] model_lambda = '0;
  logic [15:0] model_subbands = '0;
  logic [15:0] pending_lambda = '0;
  logic        lambda_pending = 1'b0;

  // λ bind pulses, random or at the edge of a LAMBDA write
  logic bind_random = 1'b0;
  logic bind_on_write = 1'b0;
  logic bind_pulse = 1'b0;
  int   binds = 0;

  assign lambda_bind = bind_on_write ? dut.write_lambda : bind_pulse;

  always @(posedge clk) begin
    bind_pulse <= bind_random && !rst && rnd(40) == 0;
  end

  always @(posedge clk) begin
    if (lambda_bind && !rst) begin
      logic [15:0] expected_old;
      logic [15:0] expected_new;
      binds++;
      expected_old = model_lambda;
      expected_new = lambda_pending ? pending_lambda : model_lambda;
      @(negedge clk);
      if (bind_on_write) begin
        if (lambda_bound !== expected_new)
          fail($sformatf("bound %h at a LAMBDA write edge, expected the new %h", lambda_bound, expected_new));
      end else if (lambda_bound !== expected_old && lambda_bound !== expected_new)
        fail($sformatf("bound %h, expected %h or %h", lambda_bound, expected_old, expected_new));
    end
  end

  // job pulses
  int          job_pulses = 0;
  logic [15:0] last_job_count = '0;

  always @(posedge clk) begin
    if (job_start === 1'b1) begin
      job_pulses++;
      last_job_count = job_count;
    end
  end

  // Check the acknowledge mid-cycle, so that the host's own updates at the
  // edge cannot race the check. A request dropped at a cfg reset opens a
  // window in which a late acknowledge is allowed.
  logic drop_window = 1'b0;
  logic ack_last = 1'b0;
  int   acks = 0;

  always @(negedge cfg_clk) begin
    if (reg_ack === 1'b1) begin
      acks++;
      if (reg_req !== 1'b1 && !drop_window)
        fail("reg_ack without a request");
      if (ack_last)
        fail("reg_ack high for two cycles");
    end
    ack_last = reg_ack === 1'b1;
  end

  // host access, called just after a cfg_clk edge
  task automatic access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int cycles);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    in_flight = 1'b1;
    status_seen.delete();
    if (we && addr == 16'h0000) begin
      pending_lambda = wdata[15:0];
      lambda_pending = 1'b1;
    end
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("no acknowledge for %s of %h", we ? "write" : "read", addr));
        break;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    in_flight = 1'b0;
    if (we && addr == 16'h0000)
      model_lambda = wdata[15:0];
    if (we && addr == 16'h0004)
      model_subbands = wdata[15:0];
    lambda_pending = 1'b0;
  endtask

  function automatic logic [31:0] expected_read(input logic [15:0] addr);
    case (addr)
      16'h0000: expected_read = {16'h0, model_lambda};
      16'h0004: expected_read = {16'h0, model_subbands};
      default:  expected_read = '0;
    endcase
  endfunction

  // checked access
  int max_cycles = 0;
  int min_cycles = 1000;

  task automatic check_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    int          cycles;
    int          pulses_before;
    logic [31:0] sent;
    pulses_before = job_pulses;
    sent = wdata;
    if (bad != 0 && we && addr == 16'h0000 && wdata[15:0] == 16'hABCD)
      sent = wdata ^ 32'h0000_0100;
    access(we, addr, sent, rdata, cycles);
    if (we && addr == 16'h0000)
      model_lambda = wdata[15:0];
    max_cycles = cycles > max_cycles ? cycles : max_cycles;
    min_cycles = cycles < min_cycles ? cycles : min_cycles;
    if (we) begin
      if (rdata !== 32'h0)
        fail($sformatf("write to %h returned %h", addr, rdata));
    end else if (addr == 16'h0008) begin
      bit found = 0;
      foreach (status_seen[i])
        if (status_seen[i] === rdata)
          found = 1;
      if (!found)
        fail($sformatf("STATUS read %h, not a value held during the request", rdata));
    end else if (rdata !== expected_read(addr))
      fail($sformatf("read %h returned %h, expected %h", addr, rdata, expected_read(addr)));
    repeat (2) @(posedge clk);
    if (we && addr == 16'h0004) begin
      if (job_pulses != pulses_before + 1)
        fail($sformatf("SUBBANDS write gave %0d job pulses", job_pulses - pulses_before));
      else if (last_job_count !== wdata[15:0])
        fail($sformatf("job count %h, expected %h", last_job_count, wdata[15:0]));
    end else if (job_pulses != pulses_before)
      fail("job pulse without a SUBBANDS write");
  endtask

  task automatic idle_cfg(input int n);
    repeat (n) @(posedge cfg_clk);
  endtask

  // Pull the cfg reset. reg_ack is low after the third edge, the first at
  // which the synchronized reset is high, so the host sees it low from the
  // fourth edge on.
  task automatic cfg_reset(input int cycles);
    cfg_rst_n <= 1'b0;
    repeat (3) @(posedge cfg_clk);
    repeat (cycles) begin
      @(posedge cfg_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack high during the cfg reset");
    end
    cfg_rst_n <= 1'b1;
  endtask

  logic [15:0] lambda_before;
  logic [31:0] rdata;
  int          cycles;
  int          acks_before;

  initial begin
    logic [15:0] addr_list[0:9];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bad=%d", bad));
    if (bad != 0)
      $display("tb_rzf_regs: seed %0d, corrupted write data", seed);
    else
      $display("tb_rzf_regs: seed %0d", seed);

    // reset both sides
    repeat (12) @(posedge clk);
    core_rst_n <= 1'b1;
    cfg_rst_n  <= 1'b1;
    idle_cfg(6);

    // registers after reset
    $display("reset values");
    check_access(0, 16'h0000, 0);
    check_access(0, 16'h0004, 0);
    check_access(0, 16'h0008, 0);

    // directed writes and reads
    $display("directed writes and reads");
    check_access(1, 16'h0000, 32'h1234_ABCD);
    check_access(0, 16'h0000, 0);
    check_access(1, 16'h0004, 32'hFFFF_0005);
    check_access(0, 16'h0004, 0);
    check_access(1, 16'h0008, 32'hFFFF_FFFF);
    remaining <= 16'd3;
    completed <= 15'd17;
    wout_busy <= 1'b1;
    check_access(0, 16'h0008, 0);
    remaining <= 16'd0;
    completed <= 15'h7FFF;
    wout_busy <= 1'b0;
    check_access(0, 16'h0008, 0);
    seq_busy <= 1'b1;
    check_access(0, 16'h0008, 0);
    seq_busy <= 1'b0;
    foreach (addr_list[i])
      addr_list[i] = 16'h0;
    addr_list[0] = 16'h000C;
    addr_list[1] = 16'h0010;
    addr_list[2] = 16'hFFFC;
    addr_list[3] = 16'h0001;
    addr_list[4] = 16'h0002;
    addr_list[5] = 16'h0005;
    addr_list[6] = 16'h8000;
    addr_list[7] = 16'h0100;
    addr_list[8] = 16'h0009;
    addr_list[9] = 16'h0404;
    foreach (addr_list[i]) begin
      check_access(1, addr_list[i], 32'hDEAD_BEEF);
      check_access(0, addr_list[i], 0);
    end
    check_access(0, 16'h0000, 0);
    check_access(0, 16'h0004, 0);
    $display("request takes %0d to %0d cfg cycles, reg_req to reg_ack", min_cycles, max_cycles);

    // back-to-back random requests
    $display("random requests");
    status_random = 1'b1;
    bind_random   = 1'b1;
    for (int n = 0; n < 400; n++) begin
      logic        we;
      logic [15:0] addr;
      we = rnd(2) == 1;
      case (rnd(5))
        0, 1:    addr = 16'h0000;
        2:       addr = 16'h0004;
        3:       addr = 16'h0008;
        default: addr = 16'(rnd(65536));
      endcase
      check_access(we, addr, $random(seed));
      if (rnd(2) == 1)
        idle_cfg(rnd(4));
    end
    status_random = 1'b0;
    bind_random   = 1'b0;
    $display("%0d binds checked, request takes %0d to %0d cfg cycles", binds, min_cycles, max_cycles);

    // λ bound at the edge of a LAMBDA write
    $display("bind at a LAMBDA write");
    bind_on_write = 1'b1;
    check_access(1, 16'h0000, 32'h0000_1111);
    check_access(1, 16'h0000, 32'h0000_2222);
    bind_on_write = 1'b0;
    if (lambda_bound !== 16'h2222)
      fail($sformatf("lambda_bound %h after binds at writes", lambda_bound));

    // core reset during a write, at several points of the request
    for (int k = 0; k < 9; k++) begin
      logic [15:0] value;
      logic        ack_in_reset;
      value = 16'h5A00 + 16'(k);
      $display("core reset %0d cfg cycles into a LAMBDA write", k);
      check_access(1, 16'h0004, 32'h0000_0009);
      ack_in_reset = 1'b0;
      fork
        access(1, 16'h0000, {16'h0, value}, rdata, cycles);
        begin
          idle_cfg(k);
          core_rst_n <= 1'b0;
          repeat (10) @(posedge clk);
          core_rst_n <= 1'b1;
        end
        begin
          wait (core_rst_n === 1'b0);
          while (core_rst_n !== 1'b1 || rst !== 1'b0) begin
            @(posedge cfg_clk);
            if (reg_ack === 1'b1 && rst === 1'b1)
              ack_in_reset = 1'b1;
          end
        end
      join
      if (ack_in_reset && k < 3)
        fail("write acknowledged while the core was in reset");
      model_subbands = 16'h0;
      check_access(0, 16'h0004, 0);
      lambda_before = model_lambda;
      model_lambda = 16'h0;
      access(0, 16'h0000, 0, rdata, cycles);
      if (k < 3 && rdata !== {16'h0, value})
        fail($sformatf("LAMBDA %h after a core reset early in its write, expected %h", rdata, value));
      else if (rdata !== {16'h0, value} && rdata !== 32'h0)
        fail($sformatf("LAMBDA %h after a core reset in its write", rdata));
      else
        $display("  LAMBDA reads %h after %0d cycles", rdata[15:0], cycles);
      model_lambda = rdata[15:0];
    end

    // SUBBANDS write held over a core reset
    $display("core reset during a SUBBANDS write");
    fork
      check_access(1, 16'h0004, 32'h0000_0077);
      begin
        idle_cfg(1);
        core_rst_n <= 1'b0;
        repeat (20) @(posedge clk);
        core_rst_n <= 1'b1;
      end
    join
    check_access(0, 16'h0004, 0);

    // cfg reset during a write, the host abandons it
    for (int k = 0; k < 9; k++) begin
      logic [15:0] value;
      value = 16'hC300 + 16'(k);
      $display("cfg reset %0d cfg cycles into a LAMBDA write, request dropped", k);
      lambda_before = model_lambda;
      acks_before = acks;
      reg_req   <= 1'b1;
      reg_we    <= 1'b1;
      reg_addr  <= 16'h0000;
      reg_wdata <= {16'h0, value};
      idle_cfg(k + 1);
      reg_req <= 1'b0;
      drop_window = 1'b1;
      cfg_reset(4);
      drop_window = 1'b0;
      if (acks != acks_before)
        $display("  acknowledged before the reset took effect");
      acks_before = acks;
      idle_cfg(40);
      if (acks != acks_before)
        fail("abandoned write acknowledged after the reset");
      access(0, 16'h0000, 0, rdata, cycles);
      if (rdata !== {16'h0, value} && rdata !== {16'h0, lambda_before})
        fail($sformatf("LAMBDA %h after an abandoned write", rdata));
      else
        $display("  LAMBDA reads %h (%s)", rdata[15:0], rdata[15:0] == value ? "applied" : "not applied");
      model_lambda = rdata[15:0];
      check_access(1, 16'h0000, 32'h0000_0042);
      check_access(0, 16'h0000, 0);
    end

    // cfg reset with the request held, served after the reset
    $display("cfg reset with the request held");
    acks_before = acks;
    fork
      check_access(1, 16'h0000, 32'h0000_3C3C);
      begin
        idle_cfg(2);
        cfg_reset(4);
      end
    join
    if (acks != acks_before + 1)
      fail($sformatf("%0d acknowledges for a held request", acks - acks_before));
    check_access(0, 16'h0000, 0);

    // both resets together during a read and a write
    for (int k = 0; k < 6; k++) begin
      if (k % 2 == 0)
        $display("both resets %0d cfg cycles into a write", k);
      else
        $display("both resets %0d cfg cycles into a read", k);
      reg_req   <= 1'b1;
      reg_we    <= k % 2 == 0;
      reg_addr  <= 16'h0004;
      reg_wdata <= 32'h0000_0123;
      idle_cfg(k + 1);
      reg_req <= 1'b0;
      core_rst_n <= 1'b0;
      drop_window = 1'b1;
      cfg_reset(5);
      drop_window = 1'b0;
      repeat (4) @(posedge clk);
      core_rst_n <= 1'b1;
      idle_cfg(3);
      model_lambda = 16'h0;
      model_subbands = 16'h0;
      check_access(0, 16'h0000, 0);
      check_access(0, 16'h0004, 0);
      check_access(1, 16'h0000, 32'h0000_0101);
      check_access(0, 16'h0000, 0);
    end

    $display("%0d acknowledges, %0d job pulses, %0d binds", acks, job_pulses, binds);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  // overall time limit
  initial begin
    #200us;
    $display("FAIL: time limit");
    $finish;
  end

endmodule
