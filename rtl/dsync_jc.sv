// -----------------------------------------------------------------------------
// dsync_jc.sv  Justification control check, Cm decode, lane tables
// -----------------------------------------------------------------------------
module dsync_jc #(
  parameter int NUM_CHAN = 4
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          rst_n,

  input  logic                          beat_valid,
  input  logic                          beat_fp,
  input  logic [2:0]                    beat_chan,
  // JC4 to JC6 bits 2:0 are reserved and not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]                   beat_jc,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                          jc_event,
  output logic [2:0]                    jc_chan,
  output logic                          jc_crc8_err,
  output logic                          jc_crc5_err,
  output logic [13:0]                   jc_cm_next,
  output logic                          jc_cm_ok,
  output logic [9:0]                    jc_cnd,
  output logic [NUM_CHAN-1:0][13:0]     cur_cm,
  output logic [NUM_CHAN-1:0][9:0]      cur_cnd,

  output logic                          tbl_write,
  output logic [2:0]                    tbl_chan,
  output logic [3:0]                    tbl_lane,
  output logic [13:0]                   tbl_bias,
  output logic [4:0]                    tbl_quot,
  output logic [13:0]                   tbl_cm
);

  localparam int          CHAN_BITS   = $clog2(NUM_CHAN);
  localparam logic [13:0] FRAME_BYTES = 14'd15232;
  localparam logic [13:0] LANE_BIAS   = 14'd1152;
  localparam logic [7:0]  CRC8_POLY   = 8'h0D;
  localparam logic [4:0]  CRC5_POLY   = 5'h03;

  // Check stage
  logic                         check_event;
  logic [2:0]                   check_chan;
  logic                         check_crc8_ok;
  logic                         check_crc5_ok;
  logic [13:0]                  check_cfield;
  logic                         check_inc;
  logic                         check_dec;
  logic [9:0]                   check_cnd;
  logic                         check_clk;

  // Decode stage
  logic [NUM_CHAN-1:0][13:0]    next_cm;
  logic [NUM_CHAN-1:0]          next_ok;
  logic [13:0]                  prev_cm;
  logic                         prev_ok;
  logic [13:0]                  prev_inc;
  logic [13:0]                  prev_dec;
  logic [13:0]                  decode_cm;
  logic                         decode_ok;
  logic                         decode_err;
  logic                         result_clk;

  // Table builder
  logic [NUM_CHAN-1:0]          pending;
  logic [NUM_CHAN-1:0]          pending_set;
  logic [NUM_CHAN-1:0]          grant;
  logic                         busy;
  logic [2:0]                   build_chan;
  logic [3:0]                   build_lane;
  logic [13:0]                  build_cm;
  logic [13:0]                  build_wrap;
  logic [13:0]                  build_acc;
  logic [4:0]                   build_quot;
  logic [14:0]                  acc_sum;
  logic [13:0]                  acc_wrapped;
  logic [13:0]                  acc_next;
  logic [4:0]                   quot_next;
  logic [2:0]                   start_chan;
  logic [13:0]                  start_cm;
  logic                         start_clk;
  logic                         step_clk;

  // ---------------------------------------------------------------------------
  // CRC
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] crc8(input logic [15:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? CRC8_POLY : 8'h00);
    end
    crc8 = crc;
  endfunction

  function automatic logic [4:0] crc5(input logic [9:0] bits);
    logic [4:0] crc;
    logic       feedback;
    crc = '0;
    for (int i = 9; i >= 0; i--) begin
      feedback = crc[4] ^ bits[i];
      crc      = {crc[3:0], 1'b0} ^ (feedback ? CRC5_POLY : 5'h00);
    end
    crc5 = crc;
  endfunction

  // ---------------------------------------------------------------------------
  // Check stage (S1)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_event <= 1'b0;
    end else begin
      check_event <= beat_valid && beat_fp;
    end
  end

  // JC1 in [47:40], JC2 in [39:32], ..., JC6 in [7:0]
  dsync_cgate u_check_gate (
    .clk     (clk),
    .en      ((beat_valid && beat_fp) || !rst_n),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_chan    <= '0;
      check_crc8_ok <= 1'b0;
      check_crc5_ok <= 1'b0;
      check_cfield  <= '0;
      check_inc     <= 1'b0;
      check_dec     <= 1'b0;
      check_cnd     <= '0;
    end else begin
      check_chan    <= beat_chan;
      check_crc8_ok <= crc8(beat_jc[47:32]) == beat_jc[31:24];
      check_crc5_ok <= crc5({beat_jc[23:19], beat_jc[15:11]}) == beat_jc[7:3];
      check_cfield  <= beat_jc[47:34];
      check_inc     <= beat_jc[33];
      check_dec     <= beat_jc[32];
      check_cnd     <= {beat_jc[23:19], beat_jc[15:11]};
    end
  end

  // ---------------------------------------------------------------------------
  // Decode stage (S2)
  // ---------------------------------------------------------------------------

  // The Cm accepted at the previous frame pulse governs the frame starting now
  assign prev_cm  = next_cm[CHAN_BITS'(check_chan)];
  assign prev_ok  = next_ok[CHAN_BITS'(check_chan)];
  assign prev_inc = prev_cm + 14'd1;
  assign prev_dec = prev_cm - 14'd1;

  // A JC that fails its check, or that would step Cm outside 0 to 15232,
  // leaves Cm as it was and counts as a CRC-8 error. Increment and decrement
  // of a Cm that is not yet known leave it unknown, and an unknown Cm is 0.
  always_comb begin
    decode_cm  = prev_cm;
    decode_ok  = prev_ok;
    decode_err = 1'b0;
    if (!check_crc8_ok || (check_inc && check_dec)) begin
      decode_err = 1'b1;
    end else if (check_inc) begin
      if (prev_ok && prev_cm == FRAME_BYTES) begin
        decode_err = 1'b1;
      end else if (prev_ok) begin
        decode_cm = prev_inc;
      end
    end else if (check_dec) begin
      if (prev_ok && prev_cm == 14'd0) begin
        decode_err = 1'b1;
      end else if (prev_ok) begin
        decode_cm = prev_dec;
      end
    end else if (check_cfield > FRAME_BYTES) begin
      decode_err = 1'b1;
    end else begin
      decode_cm = check_cfield;
      decode_ok = 1'b1;
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jc_event <= 1'b0;
    end else begin
      jc_event <= check_event;
    end
  end

  dsync_cgate u_result_gate (
    .clk     (clk),
    .en      (check_event || !rst_n),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      jc_chan     <= '0;
      jc_crc8_err <= 1'b0;
      jc_crc5_err <= 1'b0;
      jc_cm_next  <= '0;
      jc_cm_ok    <= 1'b0;
      jc_cnd      <= '0;
    end else begin
      jc_chan     <= check_chan;
      jc_crc8_err <= decode_err;
      jc_crc5_err <= !check_crc5_ok;
      jc_cm_next  <= decode_cm;
      jc_cm_ok    <= decode_ok;
      jc_cnd      <= check_cnd;
    end
  end

  // Channel state
  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_chan
    logic hit;
    logic cm_clk;
    logic cur_cnd_clk;

    assign hit            = check_event && check_chan == 3'(c);
    assign pending_set[c] = hit;

    dsync_cgate u_cm_gate (
      .clk     (clk),
      .en      (hit || !rst_n),
      .test_en (scan_en),
      .gclk    (cm_clk)
    );

    dsync_cgate u_cur_cnd_gate (
      .clk     (clk),
      .en      ((hit && check_crc5_ok) || !rst_n),
      .test_en (scan_en),
      .gclk    (cur_cnd_clk)
    );

    always_ff @(posedge cm_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_cm[c] <= '0;
        next_ok[c] <= 1'b0;
        cur_cm[c]  <= '0;
      end else begin
        next_cm[c] <= decode_cm;
        next_ok[c] <= decode_ok;
        cur_cm[c]  <= prev_cm;
      end
    end

    always_ff @(posedge cur_cnd_clk or negedge rst_n) begin
      if (!rst_n) begin
        cur_cnd[c] <= '0;
      end else begin
        cur_cnd[c] <= check_cnd;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane table builder
  // ---------------------------------------------------------------------------

  // Every frame pulse queues its channel, and the builder takes the lowest
  // queued channel when idle. A table takes 17 cycles, so even with every
  // channel queued it is written long before the channel's next frame pulse,
  // which is at least 952 cycles away.
  always_comb begin
    grant = '0;
    for (int c = NUM_CHAN - 1; c >= 0; c--) begin
      if (pending[c]) begin
        grant    = '0;
        grant[c] = !busy;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~grant) | pending_set;
    end
  end

  // The accumulator holds k Cm mod 15232 plus the lane bias, so bit 14 of the
  // sum marks the wrap; build_wrap is Cm - 15232 modulo 2^14.
  assign acc_sum     = {1'b0, build_acc} + {1'b0, build_cm};
  assign acc_wrapped = build_acc + build_wrap;
  assign acc_next    = acc_sum[14] ? acc_wrapped : acc_sum[13:0];
  assign quot_next   = build_quot + {4'd0, acc_sum[14]};

  // Channel and Cm at the start of a table
  always_comb begin
    start_chan = '0;
    start_cm   = '0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (grant[c]) begin
        start_chan = 3'(c);
        start_cm   = next_cm[c];
      end
    end
  end

  dsync_cgate u_start_gate (
    .clk     (clk),
    .en      ((|grant) || !rst_n),
    .test_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      build_chan <= '0;
      build_cm   <= '0;
      build_wrap <= '0;
    end else begin
      build_chan <= start_chan;
      build_cm   <= start_cm;
      build_wrap <= start_cm - FRAME_BYTES;
    end
  end

  // Lane steps
  dsync_cgate u_step_gate (
    .clk     (clk),
    .en      ((|grant || busy) || !rst_n),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      build_lane <= '0;
      build_acc  <= '0;
      build_quot <= '0;
    end else if (|grant) begin
      busy       <= 1'b1;
      build_lane <= '0;
      build_acc  <= LANE_BIAS;
      build_quot <= '0;
    end else begin
      busy       <= build_lane != 4'd15;
      build_lane <= build_lane + 4'd1;
      build_acc  <= acc_next;
      build_quot <= quot_next;
    end
  end

  // Table writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_write <= 1'b0;
      tbl_chan  <= '0;
      tbl_lane  <= '0;
      tbl_bias  <= '0;
      tbl_quot  <= '0;
      tbl_cm    <= '0;
    end else begin
      tbl_write <= busy;
      tbl_chan  <= build_chan;
      tbl_lane  <= build_lane;
      tbl_bias  <= acc_next;
      tbl_quot  <= quot_next;
      tbl_cm    <= build_cm;
    end
  end

endmodule
