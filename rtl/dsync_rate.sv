// -----------------------------------------------------------------------------
// dsync_rate.sv  Client rate detector from averaged Cm
// -----------------------------------------------------------------------------
module dsync_rate #(
  parameter int CHAN = 0
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst_n,

  input  logic                 jc_event,
  input  logic [2:0]           jc_chan,
  input  logic [13:0]          jc_cm_next,
  input  logic                 jc_cm_ok,

  input  logic [2:0]           cfg_rate_log2,
  input  logic                 cfg_preset_en,
  input  logic [1:0]           cfg_preset_code,
  input  logic [3:0][13:0]     cfg_win_lo,
  input  logic [3:0][13:0]     cfg_win_hi,

  output logic                 rate_valid,
  output logic [1:0]           rate_code
);

  logic        take;
  logic        taken;
  logic [13:0] taken_cm;
  logic        check;
  logic        judge;
  logic [2:0]  log2;
  logic [2:0]  count_log2;
  logic [6:0]  frame_goal;
  logic [13:0] cm_low;
  logic [14:0] low_sum;
  logic        cm_carry;
  logic [5:0]  cm_high;
  logic [5:0]  cm_high_next;
  logic [19:0] cm_sum;
  logic [6:0]  frames;
  logic [13:0] cm_mean;
  logic [3:0]  in_window;
  logic        found_valid;
  logic [1:0]  found_code;
  logic        detect_valid;
  logic [1:0]  detect_code;
  logic        decide;
  logic        taken_cm_clk;
  logic        sum_clk;
  logic        mean_clk;

  assign take       = jc_event && jc_chan == 3'(CHAN) && jc_cm_ok;
  // A count ends after 2^L frames under the L in force at its first frame, so the mean is always the sum
  // of 2^L values shifted right by L. A later write to rate_log2 is used from the next count.
  assign log2       = cfg_rate_log2 > 3'd6 ? 3'd6 : cfg_rate_log2;
  assign frame_goal = 7'd1 << count_log2;

  // The event is registered beside the detector before the sum, since the JC outputs reach every
  // detector across the die. The decision comes one cycle later for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  dsync_cgate u_taken_cm_gate (
    .clk     (clk),
    .en      (take || !rst_n),
    .test_en (scan_en),
    .gclk    (taken_cm_clk)
  );

  always_ff @(posedge taken_cm_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_cm <= '0;
    end else begin
      taken_cm <= jc_cm_next;
    end
  end

  // Accumulate in two halves: the low half's carry enters the high half in the check cycle after.
  assign cm_high_next = cm_high + {5'd0, cm_carry};
  assign cm_sum       = {cm_high_next, cm_low};
  assign low_sum      = {1'b0, cm_low} + {1'b0, taken_cm};
  assign decide       = !taken && check && frames >= frame_goal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_carry <= 1'b0;
      cm_high  <= '0;
      check    <= 1'b0;
      judge    <= 1'b0;
    end else begin
      check <= taken;
      judge <= decide;
      if (check) begin
        cm_high  <= cm_high_next;
        cm_carry <= 1'b0;
      end
      if (taken) begin
        cm_carry <= low_sum[14];
      end else if (decide) begin
        cm_high  <= '0;
      end
    end
  end

  // Low half and frame count
  dsync_cgate u_sum_gate (
    .clk     (clk),
    .en      ((taken || decide) || !rst_n),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_low     <= '0;
      frames     <= '0;
      count_log2 <= '0;
    end else if (taken) begin
      cm_low <= low_sum[13:0];
      frames <= frames + 7'd1;
      if (frames == 7'd0) begin
        count_log2 <= log2;
      end
    end else begin
      cm_low <= '0;
      frames <= '0;
    end
  end

  dsync_cgate u_mean_gate (
    .clk     (clk),
    .en      (decide || !rst_n),
    .test_en (scan_en),
    .gclk    (mean_clk)
  );

  always_ff @(posedge mean_clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_mean <= '0;
    end else begin
      cm_mean <= 14'(cm_sum >> count_log2);
    end
  end

  // Windows, lowest code first
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      in_window[w] = cm_mean >= cfg_win_lo[w] && cm_mean <= cfg_win_hi[w];
    end
  end

  always_comb begin
    found_code = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (in_window[w]) begin
        found_code = 2'(w);
      end
    end
  end

  assign found_valid = |in_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
      detect_code  <= '0;
    end else if (judge) begin
      detect_valid <= found_valid;
      detect_code  <= found_code;
    end
  end

  // Preset overrides the detector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
      rate_code  <= '0;
    end else begin
      rate_valid <= cfg_preset_en || detect_valid;
      rate_code  <= cfg_preset_en ? cfg_preset_code : detect_code;
    end
  end

endmodule
