// Sequencer

module rzf_seq
  import rzf_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       ready_q,

  // channel-in
  input  logic       sub_loaded,
  input  logic       sub_half,
  output logic       sub_taken,
  output logic       seq_idle,
  output logic       busy,

  // lanes
  output logic [1:0] ctl_op,
  output logic [7:0] ctl_count,
  output logic       ctl_half,

  // update unit
  output seq_mode_t  mode,
  output bcast_op_t  bc_op,
  output logic [7:0] bc_addr,
  output logic       win_start,
  output logic       win_final,
  output logic [5:0] win_slot
);

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_SLOTS,
    STAGE_FINAL,
    STAGE_MAP
  } stage_t;

  localparam int SLOTS_LAST = ITERATIONS * LAYERS * SLOT_CYCLES - 1;
  localparam int MAP_LAST = LAYERS * PHASE_CYCLES - 1;

  logic        freeze;
  logic        clocked;
  logic        gclk;

  stage_t      stage;
  logic [14:0] cnt;
  logic        half;
  logic        taken;

  logic [5:0]  slot;
  logic        second;
  logic [7:0]  count;

  logic [1:0]  op_d1;
  logic [7:0]  count_d1;
  logic        half_d1;
  logic [1:0]  op_d2;
  logic [7:0]  count_d2;
  logic        half_d2;

  // gate the clock on freeze
  always_ff @(posedge clk) begin
    freeze <= !ready_q;
    clocked <= !freeze || rst;
  end

  rzf_clock_gate u_gate (
    .clk    (clk),
    .en     (!freeze || rst),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // count slots and phases
  always_ff @(posedge gclk) begin
    if (rst) begin
      stage <= STAGE_IDLE;
      cnt <= '0;
      taken <= 1'b0;
    end else begin
      taken <= 1'b0;
      case (stage)
        STAGE_IDLE: begin
          if (sub_loaded) begin
            stage <= STAGE_SLOTS;
            cnt <= '0;
            taken <= 1'b1;
          end
        end
        STAGE_SLOTS: begin
          if (cnt == 15'(SLOTS_LAST)) begin
            stage <= STAGE_FINAL;
            cnt <= '0;
          end else begin
            cnt <= cnt + 15'd1;
          end
        end
        STAGE_FINAL: begin
          if (cnt == 15'(FINAL_WINDOW - 1)) begin
            stage <= STAGE_MAP;
            cnt <= '0;
          end else begin
            cnt <= cnt + 15'd1;
          end
        end
        default: begin
          if (cnt == 15'(MAP_LAST)) begin
            stage <= STAGE_IDLE;
            cnt <= '0;
          end else begin
            cnt <= cnt + 15'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (stage == STAGE_IDLE && sub_loaded) begin
      half <= sub_half;
    end
  end

  // Take the subband with a pulse that a frozen edge cannot repeat
  assign sub_taken = taken && clocked;
  assign seq_idle = stage == STAGE_IDLE;
  assign busy = stage != STAGE_IDLE;

  assign slot = cnt[14:9];
  assign second = cnt[8];
  assign count = cnt[7:0];

  // request broadcasts and open update windows
  always_ff @(posedge gclk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      bc_op <= BCAST_NONE;
      win_start <= 1'b0;
      win_final <= 1'b0;
      op_d1 <= 2'd0;
    end else begin
      mode <= MODE_IDLE;
      bc_op <= BCAST_NONE;
      win_start <= 1'b0;
      win_final <= 1'b0;
      op_d1 <= 2'd0;
      case (stage)
        STAGE_SLOTS: begin
          if (second) begin
            mode <= MODE_WINDOW;
            win_start <= count == 8'd0;
            op_d1 <= 2'd2;
          end else begin
            mode <= MODE_PHASE1;
            bc_op <= slot[5:4] == 2'd0 ? BCAST_UNIT : BCAST_DIRECTION;
            op_d1 <= 2'd1;
          end
        end
        STAGE_FINAL: begin
          mode <= MODE_WINDOW;
          win_start <= cnt == 15'd0;
          win_final <= 1'b1;
        end
        STAGE_MAP: begin
          mode <= MODE_MAP;
          bc_op <= BCAST_SOLUTION;
          op_d1 <= 2'd3;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    bc_addr <= stage == STAGE_MAP ? {cnt[11:8], count[3:0]} : {slot[3:0], count[3:0]};
    win_slot <= slot;
    count_d1 <= count;
    half_d1 <= half;
  end

  // Delay the lane control by two more cycles, so that the broadcast element
  // read for it reaches the lanes two cycles after the control does.
  always_ff @(posedge gclk) begin
    if (rst) begin
      op_d2 <= 2'd0;
      ctl_op <= 2'd0;
    end else begin
      op_d2 <= op_d1;
      ctl_op <= op_d2;
    end
  end

  always_ff @(posedge gclk) begin
    count_d2 <= count_d1;
    half_d2 <= half_d1;
    ctl_count <= count_d2;
    ctl_half <= half_d2;
  end

endmodule
