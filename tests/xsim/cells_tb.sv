// Cell model check: scan flop, flop, clock gate and ties

`timescale 1ns/1ps

module cells_tb;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic se = 1'b0;
  logic si = 1'b0;
  logic ena = 1'b0;
  logic gate_se = 1'b0;
  wire  scan_qn;
  wire  plain_qn;
  wire  gclk;
  wire  high;
  wire  low;
  int   failures = 0;

  SDFHx1_ASAP7_75t_L scan_flop (.CLK(clk), .D(d), .SE(se), .SI(si), .QN(scan_qn));
  DFFHQNx1_ASAP7_75t_L plain_flop (.CLK(clk), .D(d), .QN(plain_qn));
  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk), .ENA(ena), .SE(gate_se), .GCLK(gclk));
  TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  TIELOx1_ASAP7_75t_L tie_low (.L(low));

  task automatic expect_value(string what, logic actual, logic wanted);
    if (actual !== wanted) begin
      $display("cells: FAIL %s is %b, expected %b", what, actual, wanted);
      failures++;
    end
  endtask

  task automatic pulse;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    #1;
  endtask

  initial begin
    #1;
    expect_value("scan flop QN at power-up", scan_qn, 1'bx);
    expect_value("flop QN at power-up", plain_qn, 1'bx);
    expect_value("TIEHI", high, 1'b1);
    expect_value("TIELO", low, 1'b0);

    // Scan mux: D when SE is 0, SI when SE is 1, QN inverted
    for (int code = 0; code < 8; code++) begin
      {d, se, si} = code[2:0];
      pulse();
      expect_value($sformatf("scan flop QN at D=%b SE=%b SI=%b", d, se, si), scan_qn, ~(se ? si : d));
      expect_value($sformatf("flop QN at D=%b", d), plain_qn, ~d);
      d = ~d;
      si = ~si;
      #1;
      expect_value("scan flop QN with no clock edge", scan_qn, ~(se ? ~si : ~d));
    end

    // Unknown select with different data gives X, with equal data the value
    d = 1'b0;
    se = 1'bx;
    si = 1'b1;
    pulse();
    expect_value("scan flop QN with SE unknown and D != SI", scan_qn, 1'bx);
    d = 1'b1;
    pulse();
    expect_value("scan flop QN with SE unknown and D == SI", scan_qn, 1'b0);

    // Clock gate: enable latched while the clock is low
    ena = 1'b0;
    gate_se = 1'b0;
    #1 clk = 1'b1;
    #0.1 expect_value("GCLK with ENA and SE low", gclk, 1'b0);
    #1 clk = 1'b0;
    ena = 1'b1;
    #1 clk = 1'b1;
    #0.1 expect_value("GCLK with ENA high", gclk, 1'b1);
    ena = 1'b0;
    #0.1 expect_value("GCLK after ENA falls in the high phase", gclk, 1'b1);
    #1 clk = 1'b0;
    #0.1 expect_value("GCLK in the low phase", gclk, 1'b0);
    gate_se = 1'b1;
    #1 clk = 1'b1;
    #0.1 expect_value("GCLK with SE high", gclk, 1'b1);
    #1 clk = 1'b0;
    gate_se = 1'b0;
    #1 clk = 1'b1;
    ena = 1'b1;
    #0.1 expect_value("GCLK after ENA rises in the high phase", gclk, 1'b0);
    #1 clk = 1'b0;

    if (failures > 0) $fatal(1, "cells: FAIL, %0d checks", failures);
    $display("cells: PASS, SDFHx1, DFFHQNx1, ICGx1, TIEHIx1 and TIELOx1 models behave as the cells");
    $finish;
  end

endmodule
