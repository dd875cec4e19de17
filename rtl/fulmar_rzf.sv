// fulmar-rzf top level

module fulmar_rzf
  import rzf_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  cfg_clk,
  input  logic                  core_rst_n,
  input  logic                  cfg_rst_n,

  // channel-in
  input  logic                  chin_valid,
  output logic                  chin_ready,
  input  logic [4*H_WIDTH-1:0]  chin_data,

  // weight-out
  output logic                  wout_valid,
  input  logic                  wout_ready,
  output logic [4*V_WIDTH-1:0]  wout_data,

  // register port
  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // scan
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  localparam int PART_WIDTH = 2 * ACC_WIDTH;
  localparam int VECTOR_WIDTH = 2 * V_WIDTH;
  localparam int WORD_BITS = $clog2(HALF_WORDS) + 1;

  // Check the lane count against the channel SRAM
  if (ANTENNAS % LANES != 0 || HALF_WORDS > 128) begin : g_lane_check
    $error("fulmar_rzf: 64 / LANES antennas must fill at most 128 words a half");
  end

  // The flow stitches the scan chains after synthesis.
  logic [7:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // synchronize the core reset
  logic rst;

  rzf_reset_sync u_core_reset (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .rst  (rst)
  );

  // registers
  logic                    lambda_bind;
  logic [LAMBDA_WIDTH-1:0] lambda_bound;
  logic                    job_start;
  logic [15:0]             job_count;
  logic [15:0]             remaining;
  logic                    chin_busy;
  logic                    seq_busy;
  logic [14:0]             completed;
  logic                    wout_busy;

  rzf_regs u_regs (
    .clk         (core_clk),
    .rst         (rst),
    .scan_en     (scan_en),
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

  // channel-in
  logic                                ready_q;
  logic                                seq_idle;
  logic                                sub_taken;
  logic                                sub_loaded;
  logic                                sub_half;
  logic [LANES-1:0]                    wr_valid;
  logic [LANES-1:0][WORD_BITS-1:0]     wr_addr;
  logic [LANES-1:0][4*H_WIDTH-1:0]     wr_data;
  logic [LANES-1:0]                    wr_done;

  rzf_chin u_chin (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ready_q    (ready_q),
    .chin_valid (chin_valid),
    .chin_ready (chin_ready),
    .chin_data  (chin_data),
    .job_start  (job_start),
    .job_count  (job_count),
    .remaining  (remaining),
    .busy       (chin_busy),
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

  // sequencer
  logic [1:0]        ctl_op;
  logic [7:0]        ctl_count;
  logic              ctl_half;
  seq_mode_t         mode;
  bcast_op_t         bc_op;
  logic [7:0]        bc_addr;
  logic              win_start;
  logic              win_final;
  logic [5:0]        win_slot;

  rzf_seq u_seq (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ready_q   (ready_q),
    .sub_loaded(sub_loaded),
    .sub_half  (sub_half),
    .sub_taken (sub_taken),
    .seq_idle  (seq_idle),
    .busy      (seq_busy),
    .ctl_op    (ctl_op),
    .ctl_count (ctl_count),
    .ctl_half  (ctl_half),
    .mode      (mode),
    .bc_op     (bc_op),
    .bc_addr   (bc_addr),
    .win_start (win_start),
    .win_final (win_final),
    .win_slot  (win_slot)
  );

  // lanes
  logic [VECTOR_WIDTH-1:0]               bcast;
  logic [LANES-1:0]                      part_valid;
  logic [LANES-1:0][PART_WIDTH-1:0]      part_even;
  logic [LANES-1:0][PART_WIDTH-1:0]      part_odd;
  logic [LANES-1:0]                      w_valid;
  logic [LANES-1:0][VECTOR_WIDTH-1:0]    w_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rzf_lane u_lane (
      .clk       (core_clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .ready_q   (ready_q),
      .ctl_op    (ctl_op),
      .ctl_count (ctl_count),
      .ctl_half  (ctl_half),
      .bcast     (bcast),
      .part_valid(part_valid[l]),
      .part_even (part_even[l]),
      .part_odd  (part_odd[l]),
      .w_valid   (w_valid[l]),
      .w_data    (w_data[l]),
      .wr_valid  (wr_valid[l]),
      .wr_addr   (wr_addr[l]),
      .wr_data   (wr_data[l]),
      .wr_done   (wr_done[l])
    );
  end

  // adder tree
  logic                  s_valid;
  logic [PART_WIDTH-1:0] s_even;
  logic [PART_WIDTH-1:0] s_odd;

  rzf_tree u_tree (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ready_q   (ready_q),
    .part_valid(part_valid),
    .part_even (part_even),
    .part_odd  (part_odd),
    .s_valid   (s_valid),
    .s_even    (s_even),
    .s_odd     (s_odd)
  );

  // update unit and reciprocal
  logic                  recip_start;
  logic [ACC_WIDTH-1:0]  recip_num;
  logic [ACC_WIDTH-1:0]  recip_den;
  logic                  recip_kind;
  logic                  recip_done;
  logic [QUOT_WIDTH-1:0] recip_quot;

  rzf_update u_update (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ready_q    (ready_q),
    .lambda     (lambda_bound),
    .mode       (mode),
    .bc_op      (bc_op),
    .bc_addr    (bc_addr),
    .win_start  (win_start),
    .win_final  (win_final),
    .win_slot   (win_slot),
    .s_valid    (s_valid),
    .s_even     (s_even),
    .s_odd      (s_odd),
    .recip_start(recip_start),
    .recip_num  (recip_num),
    .recip_den  (recip_den),
    .recip_kind (recip_kind),
    .recip_done (recip_done),
    .recip_quot (recip_quot),
    .bcast      (bcast)
  );

  rzf_recip u_recip (
    .clk    (core_clk),
    .rst    (rst),
    .scan_en(scan_en),
    .ready_q(ready_q),
    .start  (recip_start),
    .num    (recip_num),
    .den    (recip_den),
    .kind   (recip_kind),
    .done   (recip_done),
    .quot   (recip_quot)
  );

  // weight-out
  rzf_wout u_wout (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .wout_valid(wout_valid),
    .wout_ready(wout_ready),
    .wout_data (wout_data),
    .ready_q   (ready_q),
    .w_valid   (w_valid),
    .w_data    (w_data),
    .job_start (job_start),
    .completed (completed),
    .busy      (wout_busy)
  );

endmodule
