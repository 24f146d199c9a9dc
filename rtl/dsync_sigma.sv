// -----------------------------------------------------------------------------
// dsync_sigma.sv  Per-channel GMP phase and lane data flags
// -----------------------------------------------------------------------------
module dsync_sigma #(
  parameter int NUM_CHAN = 4
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst_n,

  input  logic                 beat_valid,
  input  logic                 beat_fp,
  input  logic [2:0]           beat_chan,
  input  logic [127:0]         beat_data,

  input  logic                 tbl_write,
  input  logic [2:0]           tbl_chan,
  input  logic [3:0]           tbl_lane,
  input  logic [13:0]          tbl_bias,
  input  logic [4:0]           tbl_quot,
  input  logic [13:0]          tbl_cm,

  output logic                 lane_valid,
  output logic                 lane_fp,
  output logic [2:0]           lane_chan,
  output logic [13:0]          lane_cm,
  output logic [127:0]         lane_data,
  output logic [15:0]          lane_flag,
  output logic [15:0][4:0]     lane_rank
);

  localparam int          CHAN_BITS  = $clog2(NUM_CHAN);
  localparam logic [13:0] LANE_BIAS  = 14'd1152;

  // Lane tables, two banks per channel. Entry p of a table holds
  // (k Cm mod 15232) + 1152 and floor(k Cm / 15232) for k = p + 1.
  logic [NUM_CHAN-1:0][1:0][15:0][13:0] bank_bias;
  logic [NUM_CHAN-1:0][1:0][15:0][4:0]  bank_quot;
  logic [NUM_CHAN-1:0][1:0][13:0]       bank_cm;
  logic [NUM_CHAN-1:0]                  live_bank;
  logic                                 write_bank;
  logic                                 beat_start;

  // Table read
  logic [NUM_CHAN-1:0]                  pick_bank;
  logic [NUM_CHAN-1:0][15:0][13:0]      chan_bias;
  logic [NUM_CHAN-1:0][15:0][4:0]       chan_quot;
  logic [NUM_CHAN-1:0][13:0]            chan_cm;
  logic [15:0][13:0]                    read_bias;
  logic [15:0][4:0]                     read_quot;
  logic [13:0]                          read_cm;
  logic [13:0]                          read_phase;

  // Phase of beat b of a frame is 16 b Cm mod 15232
  logic [NUM_CHAN-1:0][13:0]            phase;
  logic                                 phase_bypass;
  logic [14:0]                          phase_sum;
  logic [13:0]                          phase_plain;
  logic [13:0]                          phase_next;

  // S1 registers
  logic                                 s1_valid;
  logic                                 s1_fp;
  logic [2:0]                           s1_chan;
  logic [13:0]                          s1_cm;
  logic [127:0]                         s1_data;
  logic [13:0]                          s1_phase;
  logic [13:0]                          s1_step;
  logic [15:0][13:0]                    s1_bias;
  logic [15:0][4:0]                     s1_quot;

  // S2 lane logic
  logic [15:0][14:0]                    lane_sum;
  logic [15:0][4:0]                     rank;
  logic [15:0]                          flag;

  // ---------------------------------------------------------------------------
  // Table banks
  // ---------------------------------------------------------------------------

  // A channel flips to its other bank with its frame pulse, and dsync_jc then
  // fills the bank just left for the following frame.
  assign beat_start = beat_valid && beat_fp;
  assign write_bank = ~live_bank[CHAN_BITS'(tbl_chan)];

  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_chan
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live_bank[c] <= 1'b0;
      end else if (beat_start && beat_chan == 3'(c)) begin
        live_bank[c] <= ~live_bank[c];
      end
    end

    // A bank left at reset reads as Cm = 0, so no lane carries data.
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic bank_write;
      logic cm_clk;

      assign bank_write = tbl_write && tbl_chan == 3'(c) && write_bank == 1'(b);

      dsync_cgate u_cm_gate (
        .clk     (clk),
        .en      (bank_write || !rst_n),
        .test_en (scan_en),
        .gclk    (cm_clk)
      );

      always_ff @(posedge cm_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_cm[c][b] <= '0;
        end else begin
          bank_cm[c][b] <= tbl_cm;
        end
      end

      for (genvar p = 0; p < 16; p++) begin : g_entry
        logic entry_write;
        logic entry_clk;

        assign entry_write = bank_write && tbl_lane == 4'(p);

        dsync_cgate u_entry_gate (
          .clk     (clk),
          .en      (entry_write || !rst_n),
          .test_en (scan_en),
          .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
          if (!rst_n) begin
            bank_bias[c][b][p] <= '0;
            bank_quot[c][b][p] <= '0;
          end else begin
            bank_bias[c][b][p] <= tbl_bias;
            bank_quot[c][b][p] <= tbl_quot;
          end
        end
      end
    end

    // The beat with the frame pulse already reads the new bank. An idle beat
    // may pick either bank, since its lanes are discarded.
    assign pick_bank[c] = live_bank[c] ^ beat_fp;
    assign chan_bias[c] = bank_bias[c][pick_bank[c]];
    assign chan_quot[c] = bank_quot[c][pick_bank[c]];
    assign chan_cm[c]   = bank_cm[c][pick_bank[c]];
  end

  // ---------------------------------------------------------------------------
  // S1 context read
  // ---------------------------------------------------------------------------

  // Channel select as AND-OR, so a channel number without a context reads 0
  always_comb begin
    read_bias  = '0;
    read_quot  = '0;
    read_cm    = '0;
    read_phase = '0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (beat_chan == 3'(c)) begin
        read_bias  = read_bias | chan_bias[c];
        read_quot  = read_quot | chan_quot[c];
        read_cm    = read_cm | chan_cm[c];
        read_phase = read_phase | phase[c];
      end
    end
  end

  assign phase_bypass = s1_valid && s1_chan == beat_chan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fp    <= 1'b0;
      s1_chan  <= '0;
      s1_cm    <= '0;
      s1_data  <= '0;
      s1_step  <= '0;
      s1_bias  <= '0;
      s1_quot  <= '0;
    end else begin
      s1_valid <= beat_valid;
      s1_fp    <= beat_start;
      s1_chan  <= beat_chan;
      s1_cm    <= read_cm;
      s1_data  <= beat_data;
      s1_step  <= read_bias[15] - LANE_BIAS;
      s1_bias  <= read_bias;
      s1_quot  <= read_quot;
    end
  end

  // Phase loop with same-channel bypass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_phase <= '0;
    end else if (beat_fp) begin
      s1_phase <= '0;
    end else if (phase_bypass) begin
      s1_phase <= phase_next;
    end else begin
      s1_phase <= read_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // S2 phase update and lane flags
  // ---------------------------------------------------------------------------

  // The bias is 2^14 - 15232, so bit 14 of phase + bias is set exactly when
  // phase + (16 Cm mod 15232) reaches the frame length.
  assign phase_sum   = {1'b0, s1_phase} + {1'b0, s1_bias[15]};
  assign phase_plain = s1_phase + s1_step;
  assign phase_next  = phase_sum[14] ? phase_sum[13:0] : phase_plain;

  // The phase contexts keep their load multiplexer on the ungated clock. Fed
  // straight to their D pins, phase_next gets a buffer inside the phase loop.
  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_phase
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[c] <= '0;
      end else if (s1_valid && s1_chan == 3'(c)) begin
        phase[c] <= phase_next;
      end
    end
  end

  // Data bytes up to each lane: floor(k Cm / 15232) plus the lane's wrap
  for (genvar p = 0; p < 16; p++) begin : g_lane
    assign lane_sum[p] = {1'b0, s1_phase} + {1'b0, s1_bias[p]};
    assign rank[p]     = s1_quot[p] + {4'd0, lane_sum[p][14]};
  end

  // Ranks rise by at most one a lane
  assign flag[0] = rank[0][0];

  for (genvar p = 1; p < 16; p++) begin : g_flag
    assign flag[p] = rank[p][0] ^ rank[p-1][0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_fp    <= 1'b0;
      lane_chan  <= '0;
      lane_cm    <= '0;
      lane_data  <= '0;
      lane_flag  <= '0;
      lane_rank  <= '0;
    end else begin
      lane_valid <= s1_valid;
      lane_fp    <= s1_fp;
      lane_chan  <= s1_chan;
      lane_cm    <= s1_cm;
      lane_data  <= s1_data;
      lane_flag  <= flag;
      lane_rank  <= rank;
    end
  end

endmodule
