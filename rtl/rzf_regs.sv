// Register port and crossing

module rzf_regs
  import rzf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // register port
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // λ and job
  input  logic                    lambda_bind,
  output logic [LAMBDA_WIDTH-1:0] lambda_bound,
  output logic                    job_start,
  output logic [15:0]             job_count,

  // status terms
  input  logic [15:0]             remaining,
  input  logic                    chin_busy,
  input  logic                    seq_busy,
  input  logic [14:0]             completed,
  input  logic                    wout_busy
);

  localparam logic [15:0] ADDR_LAMBDA   = 16'h0000;
  localparam logic [15:0] ADDR_SUBBANDS = 16'h0004;
  localparam logic [15:0] ADDR_STATUS   = 16'h0008;

  // Only the clock gates use scan_en, and this unit has none. Every
  // register is 16 bits wide, so the upper write data is ignored.
  logic unused_scan_en;
  logic [15:0] unused_wdata;
  assign unused_scan_en = scan_en;
  assign unused_wdata   = reg_wdata[31:16];

  // synchronize the cfg reset
  logic cfg_rst;

  rzf_reset_sync u_cfg_reset (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .rst  (cfg_rst)
  );

  // Synchronize the handshake. The cfg reset crosses as well, because it
  // clears the core side of the handshake.
  logic        cross_req;
  logic        cross_ack;
  logic        req_sync;
  logic        ack_sync;
  logic        cfg_rst_core;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [15:0] hold_wdata;
  logic [31:0] core_rdata;

  rzf_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(clk),
    .d  ({cfg_rst, cross_req}),
    .q  ({cfg_rst_core, req_sync})
  );

  rzf_sync #(
    .WIDTH(1)
  ) u_cfg_sync (
    .clk(cfg_clk),
    .d  (cross_ack),
    .q  (ack_sync)
  );

  // run the cfg side
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_REQUEST,
    CFG_RELEASE,
    CFG_ACK
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic       start;

  // A request starts only while the acknowledge is low, so the crossing
  // recovers from a reset of either side. The host is acknowledged after the
  // whole four-phase cycle.
  assign start = (cfg_state == CFG_IDLE) & reg_req & ~ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_state <= CFG_IDLE;
      cross_req <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;

      case (cfg_state)
        CFG_IDLE: begin
          if (start) begin
            cross_req <= 1'b1;
            cfg_state <= CFG_REQUEST;
          end
        end

        CFG_REQUEST: begin
          if (ack_sync) begin
            cross_req <= 1'b0;
            cfg_state <= CFG_RELEASE;
          end
        end

        CFG_RELEASE: begin
          if (!ack_sync) begin
            reg_ack   <= 1'b1;
            reg_rdata <= core_rdata;
            cfg_state <= CFG_ACK;
          end
        end

        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  // hold the request while the core side samples it
  always_ff @(posedge cfg_clk) begin
    if (start && !cfg_rst) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata[15:0];
    end
  end

  // Carry out a request when the core sees it fall, so that a core reset
  // anywhere before that point leaves it pending and it is applied after the
  // reset. The core side of the handshake is therefore cleared by the cfg
  // reset, not by the core reset, and holds while the core is reset.
  logic apply;

  assign apply = cross_ack & ~req_sync & ~rst & ~cfg_rst_core;

  always_ff @(posedge clk) begin
    if (cfg_rst_core)
      cross_ack <= 1'b0;
    else if (!rst) begin
      if (req_sync)
        cross_ack <= 1'b1;
      else if (apply)
        cross_ack <= 1'b0;
    end
  end

  // write the registers
  logic [LAMBDA_WIDTH-1:0] lambda;
  logic                    write_lambda;
  logic                    write_subbands;
  logic                    status_busy;

  assign write_lambda   = apply & hold_we & (hold_addr == ADDR_LAMBDA);
  assign write_subbands = apply & hold_we & (hold_addr == ADDR_SUBBANDS);
  assign status_busy    = (remaining != '0) | chin_busy | seq_busy | wout_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      lambda    <= '0;
      job_count <= '0;
      job_start <= 1'b0;
    end else begin
      job_start <= write_subbands;

      if (write_lambda)
        lambda <= hold_wdata[LAMBDA_WIDTH-1:0];

      if (write_subbands)
        job_count <= hold_wdata;
    end
  end

  // capture the read data, 0 for a write
  always_ff @(posedge clk) begin
    if (apply) begin
      if (hold_we)
        core_rdata <= '0;
      else
        case (hold_addr)
          ADDR_LAMBDA:   core_rdata <= 32'(lambda);
          ADDR_SUBBANDS: core_rdata <= 32'(job_count);
          ADDR_STATUS:   core_rdata <= {status_busy, completed, remaining};
          default:       core_rdata <= '0;
        endcase
    end
  end

  // bind λ, taking a LAMBDA write at the same edge
  always_ff @(posedge clk) begin
    if (lambda_bind && !rst)
      lambda_bound <= write_lambda ? hold_wdata[LAMBDA_WIDTH-1:0] : lambda;
  end

endmodule
