// -----------------------------------------------------------------------------
// dsync.sv  GMP demapper and desynchronizer top level
// -----------------------------------------------------------------------------
module dsync #(
  parameter int         NUM_CHAN  = 5,
  parameter int         NUM_SCAN  = 32,
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     clk_ring,
  input  logic                     rst_ring_n,

  input  logic                     pl_valid,
  input  logic                     pl_fp,
  input  logic [2:0]               pl_chan,
  input  logic [127:0]             pl_data,
  input  logic [47:0]              pl_jc,

  output logic [NUM_CHAN-1:0]      ser_valid,
  output logic [40*NUM_CHAN-1:0]   ser_data,
  output logic [32*NUM_CHAN-1:0]   ser_freq,

  input  logic                     ring_in_valid,
  input  logic                     ring_in_sop,
  input  logic [15:0]              ring_in_data,
  output logic                     ring_out_valid,
  output logic                     ring_out_sop,
  output logic [15:0]              ring_out_data,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [NUM_SCAN-1:0]      scan_in,
  output logic [NUM_SCAN-1:0]      scan_out
);

  localparam int FIRST_SW = NUM_CHAN - NUM_CHAN / 2;

  // resets and domain control
  logic                           core_rst_n;
  logic                           ring_rst_n;
  logic                           ring_up;
  logic                           core_ready;
  logic [NUM_CHAN-1:0]            chan_clk;
  logic [NUM_CHAN-1:0]            chan_rst_n;
  logic [NUM_CHAN-1:FIRST_SW]     clamp_pass;
  logic                           clamped;
  logic                           sw_held;

  // front end
  logic                           beat_valid;
  logic                           beat_fp;
  logic [2:0]                     beat_chan;
  logic [127:0]                   beat_data;
  logic [47:0]                    beat_jc;
  logic                           drop;
  logic                           jc_event;
  logic [2:0]                     jc_chan;
  logic                           jc_crc8_err;
  logic                           jc_crc5_err;
  logic [13:0]                    jc_cm_next;
  logic                           jc_cm_ok;
  logic [NUM_CHAN-1:0][13:0]      cur_cm;
  logic [NUM_CHAN-1:0][9:0]       cur_cnd;
  logic                           tbl_write;
  logic [2:0]                     tbl_chan;
  logic [3:0]                     tbl_lane;
  logic [13:0]                    tbl_bias;
  logic [4:0]                     tbl_quot;
  logic [13:0]                    tbl_cm;
  logic                           lane_valid;
  logic                           lane_fp;
  logic [2:0]                     lane_chan;
  logic [13:0]                    lane_cm;
  logic [127:0]                   lane_data;
  logic [15:0]                    lane_flag;
  logic [15:0][4:0]               lane_rank;
  logic                           bus_valid;
  logic [2:0]                     bus_chan;
  logic                           bus_fp;
  logic [13:0]                    bus_cm;
  logic [4:0]                     bus_count;
  logic [127:0]                   bus_data;
  logic [NUM_CHAN-1:0]            rate_valid;
  logic [NUM_CHAN-1:0][1:0]       rate_code;

  // configuration
  logic [NUM_CHAN-1:0]            cfg_chan_en;
  logic                           cfg_sw_iso;
  logic                           cfg_sw_rst;
  logic [NUM_CHAN-1:0][2:0]       cfg_rate_log2;
  logic [NUM_CHAN-1:0]            cfg_preset_en;
  logic [NUM_CHAN-1:0][1:0]       cfg_preset_code;
  logic [NUM_CHAN-1:0][3:0][13:0] cfg_win_lo;
  logic [NUM_CHAN-1:0][3:0][13:0] cfg_win_hi;
  logic [NUM_CHAN-1:0][13:0]      cfg_target;
  logic [NUM_CHAN-1:0][15:0]      cfg_gain;
  logic [NUM_CHAN-1:0][31:0]      cfg_lockwin;
  logic [NUM_CHAN-1:0][2:0]       clr_sticky;
  logic [NUM_CHAN-1:0]            clr_lost;

  // channel outputs, before and after the clamps
  logic [NUM_CHAN-1:0]            chan_valid;
  logic [NUM_CHAN-1:0][39:0]      chan_data;
  logic [NUM_CHAN-1:0][31:0]      chan_freq;
  logic [NUM_CHAN-1:0][63:0]      chan_status;
  logic [NUM_CHAN-1:0][31:0]      freq_out;
  logic [NUM_CHAN-1:0][63:0]      status_out;

  // -----------------------------------------------------------------------------
  // Domain control
  // -----------------------------------------------------------------------------
  dsync_pwr #(
    .NUM_CHAN (NUM_CHAN)
  ) u_pwr (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .chan_en         (cfg_chan_en),
    .sw_iso          (cfg_sw_iso),
    .sw_rst          (cfg_sw_rst),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .ring_up         (ring_up),
    .core_ready      (core_ready),
    .chan_clk        (chan_clk),
    .chan_rst_n      (chan_rst_n),
    .clamp_pass      (clamp_pass),
    .clamped         (clamped),
    .sw_held         (sw_held)
  );

  // -----------------------------------------------------------------------------
  // Front end
  // -----------------------------------------------------------------------------
  dsync_ingress #(
    .NUM_CHAN (NUM_CHAN)
  ) u_ingress (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .pl_valid   (pl_valid),
    .pl_fp      (pl_fp),
    .pl_chan    (pl_chan),
    .pl_data    (pl_data),
    .pl_jc      (pl_jc),
    .beat_valid (beat_valid),
    .beat_fp    (beat_fp),
    .beat_chan  (beat_chan),
    .beat_data  (beat_data),
    .beat_jc    (beat_jc),
    .drop       (drop)
  );

  dsync_jc #(
    .NUM_CHAN (NUM_CHAN)
  ) u_jc (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n),
    .beat_valid  (beat_valid),
    .beat_fp     (beat_fp),
    .beat_chan   (beat_chan),
    .beat_jc     (beat_jc),
    .jc_event    (jc_event),
    .jc_chan     (jc_chan),
    .jc_crc8_err (jc_crc8_err),
    .jc_crc5_err (jc_crc5_err),
    .jc_cm_next  (jc_cm_next),
    .jc_cm_ok    (jc_cm_ok),
    .jc_cnd      (),
    .cur_cm      (cur_cm),
    .cur_cnd     (cur_cnd),
    .tbl_write   (tbl_write),
    .tbl_chan    (tbl_chan),
    .tbl_lane    (tbl_lane),
    .tbl_bias    (tbl_bias),
    .tbl_quot    (tbl_quot),
    .tbl_cm      (tbl_cm)
  );

  dsync_sigma #(
    .NUM_CHAN (NUM_CHAN)
  ) u_sigma (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .rst_n      (core_rst_n),
    .beat_valid (beat_valid),
    .beat_fp    (beat_fp),
    .beat_chan  (beat_chan),
    .beat_data  (beat_data),
    .tbl_write  (tbl_write),
    .tbl_chan   (tbl_chan),
    .tbl_lane   (tbl_lane),
    .tbl_bias   (tbl_bias),
    .tbl_quot   (tbl_quot),
    .tbl_cm     (tbl_cm),
    .lane_valid (lane_valid),
    .lane_fp    (lane_fp),
    .lane_chan  (lane_chan),
    .lane_cm    (lane_cm),
    .lane_data  (lane_data),
    .lane_flag  (lane_flag),
    .lane_rank  (lane_rank)
  );

  dsync_compact u_compact (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .lane_valid (lane_valid),
    .lane_fp    (lane_fp),
    .lane_chan  (lane_chan),
    .lane_cm    (lane_cm),
    .lane_data  (lane_data),
    .lane_flag  (lane_flag),
    .lane_rank  (lane_rank),
    .bus_valid  (bus_valid),
    .bus_chan   (bus_chan),
    .bus_fp     (bus_fp),
    .bus_cm     (bus_cm),
    .bus_count  (bus_count),
    .bus_data   (bus_data)
  );

  for (genvar c = 0; c < NUM_CHAN; c++) begin : gen_rate
    dsync_rate #(
      .CHAN (c)
    ) u_rate (
      .clk             (clk_core),
      .scan_en         (scan_en),
      .rst_n           (core_rst_n),
      .jc_event        (jc_event),
      .jc_chan         (jc_chan),
      .jc_cm_next      (jc_cm_next),
      .jc_cm_ok        (jc_cm_ok),
      .cfg_rate_log2   (cfg_rate_log2[c]),
      .cfg_preset_en   (cfg_preset_en[c]),
      .cfg_preset_code (cfg_preset_code[c]),
      .cfg_win_lo      (cfg_win_lo[c]),
      .cfg_win_hi      (cfg_win_hi[c]),
      .rate_valid      (rate_valid[c]),
      .rate_code       (rate_code[c])
    );
  end

  // -----------------------------------------------------------------------------
  // Channels
  // -----------------------------------------------------------------------------
  // Each channel has its own S4 bus repeater, placed in the channel's tile. The copies hold the same
  // data and must not be merged.
  for (genvar c = 0; c < NUM_CHAN; c++) begin : gen_chan
    logic         rep_valid;
    logic [2:0]   rep_chan;
    logic         rep_fp;
    logic [13:0]  rep_cm;
    logic [4:0]   rep_count;
    logic [127:0] rep_data;

    // S4 repeater
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        rep_valid <= 1'b0;
        rep_chan  <= '0;
        rep_fp    <= 1'b0;
        rep_cm    <= '0;
        rep_count <= '0;
        rep_data  <= '0;
      end else begin
        rep_valid <= bus_valid;
        rep_chan  <= bus_chan;
        rep_fp    <= bus_fp;
        rep_cm    <= bus_cm;
        rep_count <= bus_count;
        rep_data  <= bus_data;
      end
    end

    dsync_chan #(
      .CHAN (c)
    ) u_chan (
      .clk         (chan_clk[c]),
      .scan_en     (scan_en),
      .rst_n       (chan_rst_n[c]),
      .bus_valid   (rep_valid),
      .bus_chan    (rep_chan),
      .bus_fp      (rep_fp),
      .bus_cm      (rep_cm),
      .bus_count   (rep_count),
      .bus_data    (rep_data),
      .rate_valid  (rate_valid[c]),
      .rate_code   (rate_code[c]),
      .cfg_target  (cfg_target[c]),
      .cfg_gain    (cfg_gain[c]),
      .cfg_lockwin (cfg_lockwin[c]),
      .clr_sticky  (clr_sticky[c]),
      .clr_lost    (clr_lost[c]),
      .ser_valid   (chan_valid[c]),
      .ser_data    (chan_data[c]),
      .ser_freq    (chan_freq[c]),
      .status      (chan_status[c])
    );
  end

  // -----------------------------------------------------------------------------
  // Clamps on the switched domain's outputs
  // -----------------------------------------------------------------------------
  for (genvar c = 0; c < NUM_CHAN; c++) begin : gen_out
    if (c < FIRST_SW) begin : g_direct
      assign ser_valid[c]           = chan_valid[c];
      assign ser_data[40*c +: 40]   = chan_data[c];
      assign freq_out[c]            = chan_freq[c];
      assign status_out[c]          = chan_status[c];
    end else begin : g_clamp
      // Only the status fields that the channel drives pass a clamp; the rest are tied to zero here.
      // Each switched channel's clamps have their own enable register in dsync_pwr.
      dsync_clamp #(
        .WIDTH (124)
      ) u_clamp (
        .pass (clamp_pass[c]),
        .d    ({chan_valid[c],
                chan_data[c],
                chan_freq[c],
                chan_status[c][63:32],
                chan_status[c][29:16],
                chan_status[c][4:0]}),
        .q    ({ser_valid[c],
                ser_data[40*c +: 40],
                freq_out[c],
                status_out[c][63:32],
                status_out[c][29:16],
                status_out[c][4:0]})
      );

      // STATUS[5] of release 1.2 has a clamp of its own, so that the clamps above keep their bits
      dsync_clamp #(
        .WIDTH (1)
      ) u_clamp_lost (
        .pass (clamp_pass[c]),
        .d    (chan_status[c][5]),
        .q    (status_out[c][5])
      );

      assign status_out[c][31:30] = '0;
      assign status_out[c][15:6]  = '0;
    end

    assign ser_freq[32*c +: 32] = freq_out[c];
  end

  // -----------------------------------------------------------------------------
  // Register ring
  // -----------------------------------------------------------------------------
  dsync_ring #(
    .NUM_CHAN  (NUM_CHAN),
    .RING_NODE (RING_NODE)
  ) u_ring (
    .clk_ring        (clk_ring),
    .ring_rst_n      (ring_rst_n),
    .core_ready      (core_ready),
    .clk_core        (clk_core),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .ring_up         (ring_up),
    .ring_in_valid   (ring_in_valid),
    .ring_in_sop     (ring_in_sop),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_sop    (ring_out_sop),
    .ring_out_data   (ring_out_data),
    .drop            (drop),
    .jc_event        (jc_event),
    .jc_chan         (jc_chan),
    .jc_crc8_err     (jc_crc8_err),
    .jc_crc5_err     (jc_crc5_err),
    .cur_cm          (cur_cm),
    .cur_cnd         (cur_cnd),
    .rate_valid      (rate_valid),
    .rate_code       (rate_code),
    .chan_status     (status_out),
    .chan_freq       (freq_out),
    .clamped         (clamped),
    .sw_held         (sw_held),
    .cfg_chan_en     (cfg_chan_en),
    .cfg_sw_iso      (cfg_sw_iso),
    .cfg_sw_rst      (cfg_sw_rst),
    .cfg_rate_log2   (cfg_rate_log2),
    .cfg_preset_en   (cfg_preset_en),
    .cfg_preset_code (cfg_preset_code),
    .cfg_win_lo      (cfg_win_lo),
    .cfg_win_hi      (cfg_win_hi),
    .cfg_target      (cfg_target),
    .cfg_gain        (cfg_gain),
    .cfg_lockwin     (cfg_lockwin),
    .clr_sticky      (clr_sticky),
    .clr_lost        (clr_lost)
  );

  // Scan chains are stitched after placement; the ports are tied off until then
  assign scan_out = '0;

endmodule
