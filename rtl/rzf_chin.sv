// Channel-in port

module rzf_chin
  import rzf_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic                                       ready_q,

  // channel-in port
  input  logic                                       chin_valid,
  output logic                                       chin_ready,
  input  logic [4*H_WIDTH-1:0]                       chin_data,

  // job and status
  input  logic                                       job_start,
  input  logic [15:0]                                job_count,
  output logic [15:0]                                remaining,
  output logic                                       busy,
  output logic                                       lambda_bind,

  // sequencer
  input  logic                                       seq_idle,
  input  logic                                       sub_taken,
  output logic                                       sub_loaded,
  output logic                                       sub_half,

  // lane channel writes
  output logic [LANES-1:0]                           wr_valid,
  output logic [LANES-1:0][$clog2(HALF_WORDS):0]     wr_addr,
  output logic [LANES-1:0][4*H_WIDTH-1:0]            wr_data,
  input  logic [LANES-1:0]                           wr_done
);

  localparam int WORD_BITS   = $clog2(HALF_WORDS);
  localparam int BEAT_BITS   = $clog2(SUBBAND_BEATS);
  localparam int LANE_BITS   = $clog2(LANES);
  localparam int CREDIT_BITS = $clog2(WRITE_DEPTH + 1);
  localparam int DATA_BITS   = 4 * H_WIDTH;

  localparam logic [BEAT_BITS-1:0]   LAST_BEAT   = BEAT_BITS'(SUBBAND_BEATS - 1);
  localparam logic [CREDIT_BITS-1:0] FULL_CREDIT = CREDIT_BITS'(WRITE_DEPTH);

  // Only the clock gates use scan_en, and this unit has none.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // Copy the lanes' freeze register. A lane takes wr_valid only at an edge
  // at which it is clocked, so the write pipeline holds while it is frozen.
  logic frozen;

  always_ff @(posedge clk) begin
    if (rst)
      frozen <= 1'b0;
    else
      frozen <= ~ready_q;
  end

  // take a beat at the port
  logic                   take;
  logic                   in_full;
  logic [DATA_BITS-1:0]   in_data;
  logic [BEAT_BITS-1:0]   beat;
  logic [LANE_BITS-1:0]   in_lane;
  logic                   half;
  logic                   first_taken;

  assign take    = chin_valid & chin_ready;
  assign in_lane = beat[BEAT_BITS-1 -: LANE_BITS];

  // issue to a lane with a free buffer entry
  logic [LANES-1:0][CREDIT_BITS-1:0] credit;
  logic                              issue;

  assign issue = in_full & ~frozen & (credit[in_lane] != '0);

  // compute the next state
  logic                 in_full_next;
  logic [BEAT_BITS-1:0] beat_next;
  logic [15:0]          remaining_next;
  logic                 loaded_next;
  logic                 ready_next;

  // Count a first beat one edge late, off the pin. A first beat taken at the
  // edge of a SUBBANDS write belongs to the old job and is not counted. Beat
  // 511 waits for an idle sequencer with no loaded subband, which also leaves
  // a free half for every first beat.
  always_comb begin
    in_full_next   = take | (in_full & ~issue);
    beat_next      = beat + BEAT_BITS'(issue);
    remaining_next = job_start ? job_count : remaining - 16'(first_taken);
    loaded_next    = (sub_loaded & ~sub_taken) | (take & (beat == LAST_BEAT));

    if (in_full_next)
      ready_next = 1'b0;
    else if (beat_next == '0)
      ready_next = remaining_next != '0;
    else if (beat_next == LAST_BEAT)
      ready_next = seq_idle & ~loaded_next;
    else
      ready_next = 1'b1;
  end

  // update the control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      chin_ready  <= 1'b0;
      in_full     <= 1'b0;
      beat        <= '0;
      half        <= 1'b0;
      remaining   <= '0;
      first_taken <= 1'b0;
      sub_loaded  <= 1'b0;
      sub_half    <= 1'b0;
      lambda_bind <= 1'b0;
      busy        <= 1'b0;
    end else begin
      chin_ready  <= ready_next;
      in_full     <= in_full_next;
      beat        <= beat_next;
      remaining   <= remaining_next;
      first_taken <= take & (beat == '0) & ~job_start;
      sub_loaded  <= loaded_next;
      lambda_bind <= take & (beat == LAST_BEAT);
      busy        <= in_full | (beat != '0) | sub_loaded;

      if (issue && beat == LAST_BEAT)
        half <= ~half;

      if (take && beat == LAST_BEAT)
        sub_half <= half;
    end
  end

  // capture the port data
  always_ff @(posedge clk) begin
    if (!in_full)
      in_data <= chin_data;
  end

  // pipeline the lane writes and count credits
  logic [LANES-1:0]                  stage_valid;
  logic [LANES-1:0][WORD_BITS:0]     stage_addr;
  logic [LANES-1:0][DATA_BITS-1:0]   stage_data;
  logic [LANES-1:0]                  done_stage1;
  logic [LANES-1:0]                  done_stage2;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic pick;

    assign pick = issue & (in_lane == LANE_BITS'(l));

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[l] <= 1'b0;
        wr_valid[l]    <= 1'b0;
        credit[l]      <= FULL_CREDIT;
        done_stage1[l] <= 1'b0;
        done_stage2[l] <= 1'b0;
      end else begin
        if (!frozen) begin
          stage_valid[l] <= pick;
          wr_valid[l]    <= stage_valid[l];
        end

        credit[l]      <= credit[l] - CREDIT_BITS'(pick) + CREDIT_BITS'(done_stage2[l]);
        done_stage1[l] <= wr_done[l];
        done_stage2[l] <= done_stage1[l];
      end
    end

    always_ff @(posedge clk) begin
      if (pick) begin
        stage_addr[l] <= {half, beat[WORD_BITS-1:0]};
        stage_data[l] <= in_data;
      end

      if (!frozen && stage_valid[l]) begin
        wr_addr[l] <= stage_addr[l];
        wr_data[l] <= stage_data[l];
      end
    end

    // check the credit count
    always @(posedge clk) begin
      if (!rst)
        assert (!(done_stage2[l] && !pick && credit[l] == FULL_CREDIT))
          else $error("rzf_chin: lane %0d returned more than %0d credits", l, WRITE_DEPTH);
    end
  end

  // check the sequencer handshake and the job count
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(sub_taken && !sub_loaded))
        else $error("rzf_chin: sub_taken without a loaded subband");
      assert (!(first_taken && !job_start && remaining == '0))
        else $error("rzf_chin: first beat taken with no subband remaining");
    end
  end

endmodule
