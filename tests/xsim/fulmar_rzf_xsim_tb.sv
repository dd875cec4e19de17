// Gate-level reset test in four states

`timescale 1ns/1ps

module fulmar_rzf_xsim_tb;

  localparam real CORE_PERIOD = 1.0172;
  localparam real CFG_PERIOD = 4.069;
  localparam int RESET_CFG_CYCLES = 12;
  localparam int RUN_CFG_CYCLES = 60;

  // A reset reaches the output registers by the fourth edge of its clock,
  // so the control outputs are checked from the sixth edge on
  localparam int FIRST_CHECKED_EDGE = 6;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        chin_valid = 1'b0;
  logic [47:0] chin_data = '0;
  logic        wout_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  wire         chin_ready;
  wire         wout_valid;
  wire  [63:0] wout_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  fulmar_rzf dut (
    .core_clk  (core_clk),
    .cfg_clk   (cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n (cfg_rst_n),
    .chin_valid(chin_valid),
    .chin_ready(chin_ready),
    .chin_data (chin_data),
    .wout_valid(wout_valid),
    .wout_ready(wout_ready),
    .wout_data (wout_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // Control outputs by phase: 0 in reset, 1 after release
  int  checked [3][2];
  int  unknown [3][2];
  int  high    [3][2];
  real first_unknown [3];
  bit  released = 1'b0;
  int  core_edges = 0;
  int  cfg_edges = 0;

  function automatic void sample(int index, logic value);
    checked[index][released]++;
    if ($isunknown(value)) begin
      unknown[index][released]++;
      if (first_unknown[index] < 0) first_unknown[index] = $realtime;
    end else if (value) begin
      high[index][released]++;
    end
  endfunction

  // Sample on the falling edge, once every register has settled
  always @(negedge core_clk) begin
    if (core_edges >= FIRST_CHECKED_EDGE) begin
      sample(0, chin_ready);
      sample(1, wout_valid);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= FIRST_CHECKED_EDGE) sample(2, reg_ack);
  end

  always @(posedge core_clk) core_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  function automatic int unknown_bits(logic [63:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  string names [3] = '{"chin_ready", "wout_valid", "reg_ack"};
  int failures = 0;

  initial begin
    for (int index = 0; index < 3; index++) first_unknown[index] = -1.0;
    $display("four-state: resets low for %0d cfg_clk cycles, scan_en 0, wout_ready 1, other inputs 0",
             RESET_CFG_CYCLES);

    // Show the power-up state, then hold both resets and release them together
    #(CORE_PERIOD / 4);
    $display("four-state: info before the first clock edge: chin_ready %b, wout_valid %b, reg_ack %b",
             chin_ready, wout_valid, reg_ack);
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #(CFG_PERIOD / 4);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1'b1;
    $display("four-state: resets released at %0.3f ns after %0d core_clk edges", $realtime, core_edges);

    repeat (RUN_CFG_CYCLES) @(posedge cfg_clk);
    #(CFG_PERIOD / 4);
    $display("four-state: stopped at %0.3f ns, %0d core_clk and %0d cfg_clk edges", $realtime, core_edges,
             cfg_edges);

    // Control outputs
    $display("four-state: %-12s %-8s %8s %8s %8s %8s %8s %8s  %s", "output", "kind", "reset", "X/Z", "high",
             "after", "X/Z", "high", "first X/Z");
    for (int index = 0; index < 3; index++) begin
      string first;
      first = "none";
      if (first_unknown[index] >= 0) first = $sformatf("%0.3f ns", first_unknown[index]);
      $display("four-state: %-12s %-8s %8d %8d %8d %8d %8d %8d  %s", names[index], "control",
               checked[index][0], unknown[index][0], high[index][0], checked[index][1], unknown[index][1],
               high[index][1], first);
      if (checked[index][0] == 0 || checked[index][1] == 0) begin
        $display("four-state: FAIL %s was not sampled in both phases", names[index]);
        failures++;
      end
      if (unknown[index][0] + unknown[index][1] > 0) begin
        $display("four-state: FAIL control output %s is X or Z at %0d sampled edges", names[index],
                 unknown[index][0] + unknown[index][1]);
        failures++;
      end
      if (high[index][0] + high[index][1] > 0) begin
        $display("four-state: FAIL control output %s is high with no job and no request", names[index]);
        failures++;
      end
    end

    // Data and scan outputs, for information
    $display("four-state: info data output wout_data has %0d of 64 bits X or Z (wout_valid low)",
             unknown_bits(wout_data, 64));
    $display("four-state: info data output reg_rdata has %0d of 32 bits X or Z (reg_ack low)",
             unknown_bits(64'(reg_rdata), 32));
    $display("four-state: info scan output scan_out has %0d of 8 bits X or Z", unknown_bits(64'(scan_out), 8));

    if (failures > 0) $fatal(1, "four-state: FAIL, %0d failed checks", failures);
    $display("four-state: PASS");
    $finish;
  end

endmodule
