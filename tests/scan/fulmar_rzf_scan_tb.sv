// Gate-level scan shift test

`timescale 1ns/1ps

module fulmar_rzf_scan_tb;

  localparam real PERIOD = 10.0;
  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int EXTRA_PATTERN = 100;
  localparam int TAIL = 64;
  localparam int MAX_EDGES = 40000;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         chin_ready;
  wire         wout_valid;
  wire  [63:0] wout_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  fulmar_rzf dut (
    .core_clk  (core_clk),
    .cfg_clk   (cfg_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n (1'b1),
    .chin_valid(1'b0),
    .chin_ready(chin_ready),
    .chin_data (48'd0),
    .wout_valid(wout_valid),
    .wout_ready(1'b1),
    .wout_data (wout_data),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks at 100 MHz, cfg_clk a quarter period late, so that a flop
  // of the other domain in a chain would pass data one edge early
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Per chain: a flush of zeros as long as the chain, then a pseudo-random
  // pattern longer than the chain, then zeros until the pattern is out
  int   length  [CHAINS];
  int   flush   [CHAINS];
  int   stream  [CHAINS];
  int   edges   [CHAINS];
  logic sent     [CHAINS * MAX_EDGES];
  logic observed [CHAINS * MAX_EDGES];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic prepare(int chain);
    logic [31:0] state;
    state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    flush[chain] = length[chain];
    stream[chain] = flush[chain] + length[chain] + EXTRA_PATTERN;
    edges[chain] = stream[chain] + length[chain] + TAIL;
    if (edges[chain] >= MAX_EDGES) $fatal(1, "scan-shift: chain %0d is too long for the testbench", chain);
    for (int position = 0; position < MAX_EDGES; position++) begin
      state = xorshift(state);
      sent[chain * MAX_EDGES + position] = (position >= flush[chain] && position < stream[chain]) ? state[0] : 1'b0;
      observed[chain * MAX_EDGES + position] = 1'bx;
    end
  endtask

  // Record scan_out after edge k and drive the bit that edge k + 1 takes
  task automatic shift(int first, int last, bit on_cfg_clk);
    int most = 0;
    for (int chain = first; chain <= last; chain++) most = edges[chain] > most ? edges[chain] : most;
    for (int edge_count = 1; edge_count <= most; edge_count++) begin
      if (on_cfg_clk) @(negedge cfg_clk);
      else @(negedge core_clk);
      for (int chain = first; chain <= last; chain++) begin
        if (edge_count <= edges[chain]) begin
          observed[chain * MAX_EDGES + edge_count] = scan_out[chain];
          scan_in[chain] = sent[chain * MAX_EDGES + edge_count];
        end
      end
    end
  endtask

  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int early_unknown [CHAINS];
  int latency    [CHAINS];

  function automatic logic expected(int chain, int position, int lag);
    return sent[chain * MAX_EDGES + position] ^ logic'(lag % 2);
  endfunction

  // Smallest lag at which the whole pattern appears at scan_out
  function automatic int find_latency(int chain);
    int found;
    int position;
    found = -1;
    for (int lag = 1; lag <= length[chain] + TAIL && found < 0; lag++) begin
      position = flush[chain];
      while (position < stream[chain]
             && observed[chain * MAX_EDGES + position + lag] === expected(chain, position, lag)) position++;
      if (position == stream[chain]) found = lag;
    end
    return found;
  endfunction

  int failures;

  initial begin
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1)
        $fatal(1, "scan-shift: no +length%0d given", chain);
      length[chain] = given;
      prepare(chain);
      scan_in[chain] = sent[chain * MAX_EDGES + 0];
    end
    // Raise scan_en after time 0, because a clock gate latch model that
    // misses the time-0 update would stay X until its inputs change
    #(PERIOD / 10);
    scan_en = 1'b1;
    $display("scan-shift: scan_en 1, both clocks at 100 MHz, flush then a pattern %0d bits longer than each chain",
             EXTRA_PATTERN);

    fork
      shift(0, CORE_CHAINS - 1, 1'b0);
      shift(CORE_CHAINS, CHAINS - 1, 1'b1);
    join
    $display("scan-shift: shifting done at %0.1f ns", $realtime);

    // Check every bit from the first flush bit on
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int edge_count = 1; edge_count <= edges[chain]; edge_count++) begin
        logic value;
        value = observed[chain * MAX_EDGES + edge_count];
        if (edge_count < length[chain]) begin
          if ($isunknown(value)) early_unknown[chain]++;
        end else if (edge_count - length[chain] < stream[chain]) begin
          if ($isunknown(value)) unknown[chain]++;
          if (value !== expected(chain, edge_count - length[chain], length[chain])) mismatches[chain]++;
        end
      end
      latency[chain] = find_latency(chain);
    end

    $display("scan-shift: %5s %-8s %6s %6s %6s %7s %10s %6s %10s", "chain", "clock", "length", "flush",
             "shifts", "pattern", "seen after", "X/Z", "mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: %5d %-8s %6d %6d %6d %7d %10d %6d %10d", chain,
               chain < CORE_CHAINS ? "core_clk" : "cfg_clk", length[chain], flush[chain], edges[chain],
               stream[chain] - flush[chain], latency[chain], unknown[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || unknown[chain] > 0 || latency[chain] != length[chain]) begin
        $display("scan-shift: FAIL chain %0d: %0d mismatches, %0d X or Z after the flush, pattern after %0d cycles, expected %0d",
                 chain, mismatches[chain], unknown[chain], latency[chain], length[chain]);
        failures++;
      end
    end
    $display("scan-shift: info X or Z at scan_out before the flush arrived: %0d, %0d, %0d, %0d, %0d, %0d, %0d, %0d",
             early_unknown[0], early_unknown[1], early_unknown[2], early_unknown[3], early_unknown[4],
             early_unknown[5], early_unknown[6], early_unknown[7]);

    if (failures > 0) $fatal(1, "scan-shift: FAIL, %0d chains", failures);
    $display("scan-shift: PASS");
    $finish;
  end

endmodule
