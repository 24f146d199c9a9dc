// -----------------------------------------------------------------------------
// dsync_regbank.sv  Core-side register bank, write apply and snapshot capture
// -----------------------------------------------------------------------------
module dsync_regbank #(
  parameter int NUM_CHAN = 4,
  parameter int WORDS    = (NUM_CHAN + 1) * 16
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          rst_n,
  input  logic                          ring_up,

  input  logic                          wr_req,
  input  logic [15:0]                   wr_addr,
  input  logic [31:0]                   wr_data,
  output logic                          wr_ack,

  input  logic                          snap_req,
  output logic                          snap_ack,
  output logic [WORDS-1:0][31:0]        snap_bank,

  input  logic                          drop,
  input  logic                          jc_event,
  input  logic [2:0]                    jc_chan,
  input  logic                          jc_crc8_err,
  input  logic                          jc_crc5_err,
  input  logic [NUM_CHAN-1:0][13:0]     cur_cm,
  input  logic [NUM_CHAN-1:0][9:0]      cur_cnd,
  input  logic [NUM_CHAN-1:0]           rate_valid,
  input  logic [NUM_CHAN-1:0][1:0]      rate_code,
  input  logic [NUM_CHAN-1:0][63:0]     chan_status,
  input  logic [NUM_CHAN-1:0][31:0]     chan_freq,
  input  logic                          clamped,
  input  logic                          sw_held,

  output logic [NUM_CHAN-1:0]           cfg_chan_en,
  output logic                          cfg_sw_iso,
  output logic                          cfg_sw_rst,
  output logic [NUM_CHAN-1:0][2:0]      cfg_rate_log2,
  output logic [NUM_CHAN-1:0]           cfg_preset_en,
  output logic [NUM_CHAN-1:0][1:0]      cfg_preset_code,
  output logic [NUM_CHAN-1:0][3:0][13:0] cfg_win_lo,
  output logic [NUM_CHAN-1:0][3:0][13:0] cfg_win_hi,
  output logic [NUM_CHAN-1:0][13:0]     cfg_target,
  output logic [NUM_CHAN-1:0][15:0]     cfg_gain,
  output logic [NUM_CHAN-1:0][31:0]     cfg_lockwin,
  output logic [NUM_CHAN-1:0][2:0]      clr_sticky,
  output logic [NUM_CHAN-1:0]           clr_lost
);

  localparam int FIRST_SW = NUM_CHAN - NUM_CHAN / 2;
  localparam int PAGES    = NUM_CHAN + 1;

  localparam logic [31:0] ID_VALUE       = 32'h4453_0000 + 32'(NUM_CHAN);
  localparam logic [13:0] TARGET_RESET   = 14'd4096;
  localparam logic [15:0] GAIN_RESET     = 16'h7AFE;
  localparam logic [31:0] LOCKWIN_RESET  = 32'h0400_0100;
  localparam logic [2:0]  LOG2_RESET     = 3'd2;

  // mean Cm per rate in thousandths of a byte
  // Each channel has 1/NUM_CHAN of the beats, so a frame lasts 952 * NUM_CHAN cycles at 155 MHz.
  localparam int MEAN_3G      = 2280194 * NUM_CHAN;
  localparam int MEAN_3G_1001 = 2277916 * NUM_CHAN;
  localparam int MEAN_HD      = 1140097 * NUM_CHAN;
  localparam int MEAN_HD_1001 = 1138958 * NUM_CHAN;
  localparam int GAP_3G       = MEAN_3G - MEAN_3G_1001;
  localparam int GAP_HD       = MEAN_HD - MEAN_HD_1001;

  // rate windows: half the gap either side of each mean
  localparam int LO_0 = (MEAN_3G - GAP_3G / 2) / 1000 + 1;
  localparam int HI_0 = (MEAN_3G + GAP_3G / 2) / 1000;
  localparam int LO_1 = (MEAN_3G_1001 - GAP_3G / 2) / 1000 + 1;
  localparam int HI_1 = (MEAN_3G_1001 + GAP_3G / 2) / 1000;
  localparam int LO_2 = (MEAN_HD - GAP_HD / 2) / 1000 + 1;
  localparam int HI_2 = (MEAN_HD + GAP_HD / 2) / 1000;
  localparam int LO_3 = (MEAN_HD_1001 - GAP_HD / 2) / 1000 + 1;
  localparam int HI_3 = (MEAN_HD_1001 + GAP_HD / 2) / 1000;

  // code 3 down to 0
  localparam logic [55:0] WIN_LO_RESET = {14'(LO_3), 14'(LO_2), 14'(LO_1), 14'(LO_0)};
  localparam logic [55:0] WIN_HI_RESET = {14'(HI_3), 14'(HI_2), 14'(HI_1), 14'(HI_0)};

  logic                    link_up;
  logic                    wr_req_sync;
  logic                    snap_req_sync;
  logic                    snap_seen;
  logic [PAGES-1:0]        snap_take;
  logic                    wr_pulse;
  logic [7:0]              wr_page;
  logic [7:0]              wr_index;
  logic                    wr_global;

  logic [31:0]             scratch;
  logic [15:0]             drops;
  logic [NUM_CHAN-1:0]     crc8_flag;
  logic [NUM_CHAN-1:0]     crc5_flag;
  logic [NUM_CHAN-1:0][15:0] crc8_count;
  logic [NUM_CHAN-1:0][15:0] crc5_count;
  logic [NUM_CHAN-1:0]     crc8_hit;
  logic [NUM_CHAN-1:0]     crc5_hit;

  logic [NUM_CHAN-1:0][4:0]  stage_flags;
  logic [NUM_CHAN-1:0]       stage_lost;
  logic [NUM_CHAN-1:0][13:0] stage_fill;
  logic [NUM_CHAN-1:0][15:0] stage_length;
  logic [NUM_CHAN-1:0][15:0] stage_restarts;
  logic [NUM_CHAN-1:0][31:0] stage_freq;
  logic [NUM_CHAN-1:0][13:0] stage_cm;
  logic [NUM_CHAN-1:0][9:0]  stage_cnd;
  logic [NUM_CHAN-1:0]       stage_rate_valid;
  logic [NUM_CHAN-1:0][1:0]  stage_rate_code;
  logic                      stage_clamped;
  logic                      stage_held;

  logic [WORDS-1:0][31:0]  readable;

  // Link state. ring_up is the ring reset released in clk_core and asserted asynchronously; it is taken
  // once more here, so that every strobe below sees a ring reset at a clk_core edge, one cycle before
  // the request toggle that the ring reset clears can pass the synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= ring_up;
    end
  end

  // write crossing
  // The request synchronizer and the acknowledge have no reset: they follow the ring's toggle in every
  // state, so a reset of either domain leaves them equal, with no difference to apply afterwards. A
  // toggle that they follow while the link is down (a write lost in a core reset, or the return of the
  // toggle to 0 in a ring reset) applies nothing.
  dsync_sync #(.WIDTH(1)) u_wr_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (wr_req),
    .q     (wr_req_sync)
  );

  always_ff @(posedge clk) begin
    wr_ack <= wr_req_sync;
  end

  assign wr_pulse  = (wr_req_sync ^ wr_ack) && link_up;
  assign wr_page   = wr_addr[15:8];
  assign wr_index  = wr_addr[7:0];
  assign wr_global = wr_pulse && wr_page == 8'h00;

  // global registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_chan_en <= '0;
      cfg_sw_iso  <= 1'b1;
      cfg_sw_rst  <= 1'b1;
    end else if (wr_global && wr_index == 8'h01) begin
      cfg_chan_en <= wr_data[NUM_CHAN-1:0];
      cfg_sw_iso  <= wr_data[8];
      cfg_sw_rst  <= wr_data[9];
    end
  end

  logic scratch_clk;

  dsync_cgate u_scratch_gate (
    .clk     (clk),
    .en      ((wr_global && wr_index == 8'h04) || !rst_n),
    .test_en (scan_en),
    .gclk    (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= wr_data;
    end
  end

  // drop counter
  logic drops_clk;

  dsync_cgate u_drops_gate (
    .clk     (clk),
    .en      ((drop && drops != 16'hFFFF) || !rst_n),
    .test_en (scan_en),
    .gclk    (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      drops <= drops + 16'd1;
    end
  end

  // channel registers
  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_chan
    logic wr_chan;
    logic clear_crc8;
    logic clear_crc5;

    assign wr_chan    = wr_pulse && wr_page == 8'(8'h10 + c);
    assign clear_crc8 = wr_chan && wr_index == 8'h08 && wr_data[3];
    assign clear_crc5 = wr_chan && wr_index == 8'h08 && wr_data[4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_rate_log2[c]   <= LOG2_RESET;
        cfg_preset_en[c]   <= 1'b0;
        cfg_preset_code[c] <= 2'd0;
      end else if (wr_chan && wr_index == 8'h00) begin
        cfg_rate_log2[c]   <= wr_data[2:0];
        cfg_preset_en[c]   <= wr_data[4];
        cfg_preset_code[c] <= wr_data[6:5];
      end
    end

    // Settings with non-zero defaults also clock while in reset. A reset held from time zero has no
    // edge, so a two-state simulation would otherwise leave them at 0 until their first write.
    logic target_clk;
    logic gain_clk;
    logic lockwin_clk;

    dsync_cgate u_target_gate (
      .clk     (clk),
      .en      ((wr_chan && wr_index == 8'h01) || !rst_n),
      .test_en (scan_en),
      .gclk    (target_clk)
    );

    dsync_cgate u_gain_gate (
      .clk     (clk),
      .en      ((wr_chan && wr_index == 8'h02) || !rst_n),
      .test_en (scan_en),
      .gclk    (gain_clk)
    );

    dsync_cgate u_lockwin_gate (
      .clk     (clk),
      .en      ((wr_chan && wr_index == 8'h03) || !rst_n),
      .test_en (scan_en),
      .gclk    (lockwin_clk)
    );

    always_ff @(posedge target_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_target[c] <= TARGET_RESET;
      end else begin
        cfg_target[c] <= wr_data[13:0];
      end
    end

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_gain[c] <= GAIN_RESET;
      end else begin
        cfg_gain[c] <= wr_data[15:0];
      end
    end

    always_ff @(posedge lockwin_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_lockwin[c] <= LOCKWIN_RESET;
      end else begin
        cfg_lockwin[c] <= wr_data;
      end
    end

    // rate windows, one address each
    for (genvar k = 0; k < 4; k++) begin : g_window
      logic window_clk;

      dsync_cgate u_window_gate (
        .clk     (clk),
        .en      ((wr_chan && wr_index == 8'(8'h04 + k)) || !rst_n),
        .test_en (scan_en),
        .gclk    (window_clk)
      );

      always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
          cfg_win_lo[c][k] <= WIN_LO_RESET[14 * k +: 14];
          cfg_win_hi[c][k] <= WIN_HI_RESET[14 * k +: 14];
        end else begin
          cfg_win_lo[c][k] <= wr_data[13:0];
          cfg_win_hi[c][k] <= wr_data[29:16];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clr_sticky[c] <= '0;
      end else if (wr_chan && wr_index == 8'h08) begin
        clr_sticky[c] <= wr_data[2:0];
      end else begin
        clr_sticky[c] <= '0;
      end
    end

    // STATUS[5], stopped without a flag, cleared by a write of 1 (release 1.2)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clr_lost[c] <= 1'b0;
      end else begin
        clr_lost[c] <= wr_chan && wr_index == 8'h08 && wr_data[5];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_lost[c] <= 1'b0;
      end else begin
        stage_lost[c] <= chan_status[c][5];
      end
    end

    // JC errors registered per channel ahead of the flags and counters
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        crc8_hit[c] <= 1'b0;
        crc5_hit[c] <= 1'b0;
      end else begin
        crc8_hit[c] <= jc_event && jc_chan == 3'(c) && jc_crc8_err;
        crc5_hit[c] <= jc_event && jc_chan == 3'(c) && jc_crc5_err;
      end
    end

    // A new error in the cycle of a clear is kept
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        crc8_flag[c] <= 1'b0;
        crc5_flag[c] <= 1'b0;
      end else begin
        if (crc8_hit[c]) begin
          crc8_flag[c] <= 1'b1;
        end else if (clear_crc8) begin
          crc8_flag[c] <= 1'b0;
        end
        if (crc5_hit[c]) begin
          crc5_flag[c] <= 1'b1;
        end else if (clear_crc5) begin
          crc5_flag[c] <= 1'b0;
        end
      end
    end

    // error counters
    logic crc8_count_clk;
    logic crc5_count_clk;

    dsync_cgate u_crc8_count_gate (
      .clk     (clk),
      .en      ((crc8_hit[c] && crc8_count[c] != 16'hFFFF) || !rst_n),
      .test_en (scan_en),
      .gclk    (crc8_count_clk)
    );

    dsync_cgate u_crc5_count_gate (
      .clk     (clk),
      .en      ((crc5_hit[c] && crc5_count[c] != 16'hFFFF) || !rst_n),
      .test_en (scan_en),
      .gclk    (crc5_count_clk)
    );

    always_ff @(posedge crc8_count_clk or negedge rst_n) begin
      if (!rst_n) begin
        crc8_count[c] <= '0;
      end else begin
        crc8_count[c] <= crc8_count[c] + 16'd1;
      end
    end

    always_ff @(posedge crc5_count_clk or negedge rst_n) begin
      if (!rst_n) begin
        crc5_count[c] <= '0;
      end else begin
        crc5_count[c] <= crc5_count[c] + 16'd1;
      end
    end

    // Sources from outside the bank staged beside the channel, so that the capture only selects
    // between registers and the snapshot bank can stand at the ring copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_flags[c]      <= '0;
        stage_fill[c]       <= '0;
        stage_length[c]     <= '0;
        stage_restarts[c]   <= '0;
        stage_freq[c]       <= '0;
        stage_cm[c]         <= '0;
        stage_cnd[c]        <= '0;
        stage_rate_valid[c] <= 1'b0;
        stage_rate_code[c]  <= '0;
      end else begin
        stage_flags[c]      <= chan_status[c][4:0];
        stage_fill[c]       <= chan_status[c][29:16];
        stage_length[c]     <= chan_status[c][47:32];
        stage_restarts[c]   <= chan_status[c][63:48];
        stage_freq[c]       <= chan_freq[c];
        stage_cm[c]         <= cur_cm[c];
        stage_cnd[c]        <= cur_cnd[c];
        stage_rate_valid[c] <= rate_valid[c];
        stage_rate_code[c]  <= rate_code[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_clamped <= 1'b0;
      stage_held    <= 1'b0;
    end else begin
      stage_clamped <= clamped;
      stage_held    <= sw_held;
    end
  end

  // readable values, word = page slot * 16 + index
  always_comb begin
    readable = '0;

    readable[0]       = ID_VALUE;
    readable[1][7:0]  = 8'(cfg_chan_en);
    readable[1][8]    = cfg_sw_iso;
    readable[1][9]    = cfg_sw_rst;
    readable[2][0]    = stage_clamped;
    readable[2][1]    = stage_held;
    readable[3][15:0] = drops;
    readable[4]       = scratch;

    for (int c = 0; c < NUM_CHAN; c++) begin
      readable[16 * c + 16][2:0]   = cfg_rate_log2[c];
      readable[16 * c + 16][4]     = cfg_preset_en[c];
      readable[16 * c + 16][6:5]   = cfg_preset_code[c];
      readable[16 * c + 17][13:0]  = cfg_target[c];
      readable[16 * c + 18][15:0]  = cfg_gain[c];
      readable[16 * c + 19]        = cfg_lockwin[c];
      for (int k = 0; k < 4; k++) begin
        readable[16 * c + 20 + k][13:0]  = cfg_win_lo[c][k];
        readable[16 * c + 20 + k][29:16] = cfg_win_hi[c][k];
      end
      readable[16 * c + 24][2:0]   = stage_flags[c][2:0];
      readable[16 * c + 24][3]     = crc8_flag[c];
      readable[16 * c + 24][4]     = crc5_flag[c];
      readable[16 * c + 24][5]     = stage_lost[c];
      readable[16 * c + 24][9:8]   = stage_flags[c][4:3];
      readable[16 * c + 24][10]    = stage_rate_valid[c];
      readable[16 * c + 24][12:11] = stage_rate_code[c];
      readable[16 * c + 24][16]    = c >= FIRST_SW && stage_clamped;
      readable[16 * c + 25][13:0]  = stage_cm[c];
      readable[16 * c + 25][25:16] = stage_cnd[c];
      readable[16 * c + 26][13:0]  = stage_fill[c];
      readable[16 * c + 26][31:16] = stage_length[c];
      readable[16 * c + 27]        = stage_freq[c];
      readable[16 * c + 28][15:0]  = crc8_count[c];
      readable[16 * c + 28][31:16] = crc5_count[c];
      readable[16 * c + 29][15:0]  = stage_restarts[c];
    end
  end

  // snapshot capture
  // As for writes, the request synchronizer and its follower have no reset, and the capture needs the
  // link up. A request followed while the link is down is acknowledged without a capture, and the ring
  // side does not take that copy as fresh.
  dsync_sync #(.WIDTH(1)) u_snap_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  always_ff @(posedge clk) begin
    snap_seen <= snap_req_sync;
    snap_ack  <= snap_seen;
  end

  // The capture strobe is a register, one copy per page, and the acknowledge toggles at the capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_take <= '0;
    end else begin
      snap_take <= {PAGES{(snap_req_sync ^ snap_seen) && link_up}};
    end
  end

  // The bank holds from one capture to the next request, which the ring side sends only after its copy
  for (genvar p = 0; p < PAGES; p++) begin : g_page
    logic snap_bank_clk;

    dsync_cgate u_snap_bank_gate (
      .clk     (clk),
      .en      (snap_take[p] || !rst_n),
      .test_en (scan_en),
      .gclk    (snap_bank_clk)
    );

    always_ff @(posedge snap_bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        snap_bank[16 * p +: 16] <= '0;
      end else begin
        snap_bank[16 * p +: 16] <= readable[16 * p +: 16];
      end
    end
  end

endmodule
