// Weight-out port

module rzf_wout
  import rzf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // weight-out port
  output logic                               wout_valid,
  input  logic                               wout_ready,
  output logic [4*V_WIDTH-1:0]               wout_data,
  output logic                               ready_q,

  // lane weights
  input  logic [LANES-1:0]                   w_valid,
  input  logic [LANES-1:0][2*V_WIDTH-1:0]    w_data,

  // job and status
  input  logic                               job_start,
  output logic [14:0]                        completed,
  output logic                               busy
);

  localparam int WEIGHT_BITS = 2 * V_WIDTH;
  localparam int BEAT_BITS   = $clog2(SUBBAND_BEATS);
  localparam int PAIRS       = LANES / 2;
  localparam int PAIR_BITS   = PAIRS > 1 ? $clog2(PAIRS) : 1;
  localparam int HOLD_DEPTH  = 2;
  localparam int FIFO_DEPTH  = 2;
  localparam int FIFO_BITS   = $clog2(FIFO_DEPTH);

  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(SUBBAND_BEATS - 1);

  // Only the clock gates use scan_en, and this unit has none.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // register ready for the freeze registers
  always_ff @(posedge clk) begin
    ready_q <= wout_ready;
  end

  // pipeline the weights, two stages a lane
  logic [LANES-1:0]                  valid_stage1;
  logic [LANES-1:0]                  valid_stage2;
  logic [LANES-1:0][WEIGHT_BITS-1:0] data_stage1;
  logic [LANES-1:0][WEIGHT_BITS-1:0] data_stage2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage1 <= '0;
      valid_stage2 <= '0;
    end else begin
      valid_stage1 <= w_valid;
      valid_stage2 <= valid_stage1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_stage
    always_ff @(posedge clk) begin
      if (w_valid[l])
        data_stage1[l] <= w_data[l];

      if (valid_stage1[l])
        data_stage2[l] <= data_stage1[l];
    end
  end

  // Pair the lanes' weights into beats. Each lane's weights wait in a short
  // queue, so that lanes a few cycles apart still pair up in order.
  logic [PAIR_BITS-1:0]                              pair;
  logic [LANES-1:0][1:0]                             hold_count;
  logic [LANES-1:0][HOLD_DEPTH-1:0][WEIGHT_BITS-1:0] hold_data;
  logic [PAIRS-1:0]                                  pair_ready;
  logic [PAIRS-1:0][2*WEIGHT_BITS-1:0]               pair_beat;
  logic                                              emit;
  logic [2*WEIGHT_BITS-1:0]                          emit_beat;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign pair_ready[p] = (hold_count[2*p] != '0) && (hold_count[2*p+1] != '0);
    assign pair_beat[p]  = {hold_data[2*p+1][0], hold_data[2*p][0]};
  end

  assign emit      = pair_ready[pair];
  assign emit_beat = pair_beat[pair];

  always_ff @(posedge clk) begin
    if (rst)
      pair <= '0;
    else if (emit)
      pair <= (pair == PAIR_BITS'(PAIRS - 1)) ? '0 : pair + 1'b1;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_hold
    logic push;
    logic pop;

    assign push = valid_stage2[l];
    assign pop  = emit & (pair == PAIR_BITS'(l / 2));

    always_ff @(posedge clk) begin
      if (rst)
        hold_count[l] <= '0;
      else
        hold_count[l] <= hold_count[l] + 2'(push) - 2'(pop);
    end

    always_ff @(posedge clk) begin
      if (pop)
        hold_data[l][0] <= hold_data[l][1];

      if (push) begin
        if (hold_count[l] == 2'(pop))
          hold_data[l][0] <= data_stage2[l];
        else
          hold_data[l][1] <= data_stage2[l];
      end
    end

    // check the pairing queue
    always @(posedge clk) begin
      if (!rst)
        assert (!(push && !pop && hold_count[l] == 2'(HOLD_DEPTH)))
          else $error("rzf_wout: lane %0d weight queue overflow", l);
    end
  end

  // Skid buffer. The lanes give one weight each (two beats) every 16 clocked
  // cycles, and every clocked cycle needs a high ready two edges earlier, so
  // the previous beats have left when the next two arrive. The output
  // register takes the first and at most the second waits here. The second
  // entry is a spare for lanes whose weights arrive a few cycles apart.
  logic [FIFO_DEPTH-1:0][2*WEIGHT_BITS-1:0] fifo_data;
  logic [FIFO_BITS-1:0]                     fifo_write;
  logic [FIFO_BITS-1:0]                     fifo_read;
  logic [FIFO_BITS:0]                       fifo_count;
  logic                                     out_load;
  logic                                     fifo_pop;

  // The pin, not ready_q, drives the output register's load enable.
  assign out_load = wout_ready | ~wout_valid;
  assign fifo_pop = out_load & (fifo_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      wout_valid <= 1'b0;
    end else begin
      fifo_write <= fifo_write + FIFO_BITS'(emit);
      fifo_read  <= fifo_read + FIFO_BITS'(fifo_pop);
      fifo_count <= fifo_count + (FIFO_BITS+1)'(emit) - (FIFO_BITS+1)'(fifo_pop);

      if (out_load)
        wout_valid <= fifo_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit)
      fifo_data[fifo_write] <= emit_beat;

    if (fifo_pop)
      wout_data <= fifo_data[fifo_read];
  end

  // check the skid buffer
  always @(posedge clk) begin
    if (!rst)
      assert (!(emit && !fifo_pop && fifo_count == (FIFO_BITS+1)'(FIFO_DEPTH)))
        else $error("rzf_wout: skid buffer overflow, a beat is lost");
  end

  // Count transferred beats one edge late, off the pin. A subband completing
  // at the edge of a SUBBANDS write is not counted (job_seen drops it).
  logic                 transfer;
  logic                 job_seen;
  logic [BEAT_BITS-1:0] beat;
  logic [BEAT_BITS-1:0] beat_next;

  assign beat_next = beat + BEAT_BITS'(transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer  <= 1'b0;
      job_seen  <= 1'b0;
      beat      <= '0;
      completed <= '0;
    end else begin
      transfer <= wout_valid & wout_ready;
      job_seen <= job_start;
      beat     <= beat_next;

      if (job_start)
        completed <= '0;
      else if (transfer && beat == LAST_BEAT && !job_seen)
        completed <= completed + 1'b1;
    end
  end

  // Busy counts from a subband's first weight in the pipeline to its last
  // transferred beat. The sequencer's busy level covers the time before its
  // first weight arrives. Busy uses the beat count after this edge, so that
  // it falls at the same edge at which completed counts the last beat.
  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else
      busy <= (beat_next != '0) | (|valid_stage1) | (|valid_stage2)
            | (hold_count != '0) | (fifo_count != '0) | wout_valid;
  end

endmodule
