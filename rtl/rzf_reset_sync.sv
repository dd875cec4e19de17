// Reset synchronizer

module rzf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  // Plain flops without an asynchronous reset, because the scan flops have
  // none. The reset is asserted and released two to three edges after the pin.
  rzf_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (~rst_n),
    .q  (rst)
  );

endmodule
