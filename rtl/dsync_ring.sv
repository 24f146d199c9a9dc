// -----------------------------------------------------------------------------
// dsync_ring.sv  Register ring node and its crossings to the core
// -----------------------------------------------------------------------------
module dsync_ring #(
  parameter int          NUM_CHAN  = 4,
  parameter logic [5:0]  RING_NODE = 6'd1
) (
  input  logic                          clk_ring,
  input  logic                          ring_rst_n,
  input  logic                          core_ready,

  input  logic                          clk_core,
  input  logic                          scan_en,
  input  logic                          core_rst_n,
  input  logic                          ring_up,

  input  logic                          ring_in_valid,
  input  logic                          ring_in_sop,
  input  logic [15:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic                          ring_out_sop,
  output logic [15:0]                   ring_out_data,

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

  localparam int PAGES = NUM_CHAN + 1;
  localparam int WORDS = PAGES * 16;

  // header commands and answers
  localparam logic [1:0] CMD_READ       = 2'b01;
  localparam logic [1:0] CMD_WRITE      = 2'b10;
  localparam logic [3:0] ST_NONE        = 4'd0;
  localparam logic [3:0] ST_DONE        = 4'd1;
  localparam logic [3:0] ST_RETRY       = 4'd2;
  localparam logic [3:0] ST_NOT_READY   = 4'd3;
  localparam logic [3:0] ST_NO_REGISTER = 4'd4;

  logic                   ready;
  logic                   s1_valid;
  logic                   s1_sop;
  logic [15:0]            s1_data;

  logic [1:0]             hdr_cmd;
  logic                   hdr_hit;
  logic [7:0]             addr_page;
  logic [7:0]             addr_index;
  logic [2:0]             addr_slot;
  logic                   addr_known;
  logic [3:0]             answer;
  logic [31:0]            lookup;

  logic                   op_read;
  logic                   op_write;
  logic [1:0]             op_beat;
  logic                   beat_ok;
  logic [31:0]            read_value;

  logic                   wr_req;
  logic [15:0]            wr_addr;
  logic [31:0]            wr_data;
  logic                   wr_ack;
  logic                   wr_ack_sync;
  logic                   wr_busy;
  logic                   post;

  logic                   snap_req;
  logic                   snap_ack;
  logic                   snap_ack_sync;
  logic                   snap_seen;
  logic                   snap_copy;
  logic                   snap_issue;
  logic                   snap_clean;
  logic                   fresh;
  logic [WORDS-1:0][31:0] snap_bank;
  logic [WORDS-1:0][31:0] copy_bank;

  // Core state. core_ready is the core reset released in clk_ring and asserted asynchronously; it is
  // taken once more here, so that the answer below is decided from clk_ring registers alone and a core
  // reset reaches it at a clk_ring edge, never between the header and the data beats' registers.
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= core_ready;
    end
  end

  // input stage
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      s1_valid <= 1'b0;
      s1_sop   <= 1'b0;
      s1_data  <= '0;
    end else begin
      s1_valid <= ring_in_valid;
      s1_sop   <= ring_in_sop;
      s1_data  <= ring_in_data;
    end
  end

  // The answer is decided while the header is in the input stage and the address beat is on the pins,
  // so that it leaves with the header two cycles after arrival.
  assign hdr_cmd = s1_data[15:14];
  assign hdr_hit = s1_valid
                && s1_sop
                && s1_data[13:8] == RING_NODE
                && s1_data[3:0] == ST_NONE
                && (hdr_cmd == CMD_READ || hdr_cmd == CMD_WRITE)
                && ring_in_valid
                && !ring_in_sop;

  // address decode
  assign addr_page  = ring_in_data[15:8];
  assign addr_index = ring_in_data[7:0];

  always_comb begin
    addr_slot  = '0;
    addr_known = 1'b0;
    if (addr_page == 8'h00) begin
      addr_known = addr_index <= 8'h04;
    end
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (addr_page == 8'(8'h10 + c)) begin
        addr_slot  = 3'(c + 1);
        addr_known = addr_index <= 8'h0D;
      end
    end
  end

  always_comb begin
    lookup = '0;
    for (int w = 0; w < WORDS; w++) begin
      if ({addr_slot, addr_index[3:0]} == 7'(w)) begin
        lookup = copy_bank[w];
      end
    end
  end

  assign wr_busy = wr_req ^ wr_ack_sync;

  always_comb begin
    if (!addr_known) begin
      answer = ST_NO_REGISTER;
    end else if (!ready) begin
      answer = ST_NOT_READY;
    end else if (hdr_cmd == CMD_READ) begin
      answer = fresh ? ST_DONE : ST_RETRY;
    end else begin
      answer = wr_busy ? ST_RETRY : ST_DONE;
    end
  end

  assign post = hdr_hit && hdr_cmd == CMD_WRITE && answer == ST_DONE;

  // packet tracking
  assign beat_ok = s1_valid && !s1_sop;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      op_read  <= 1'b0;
      op_write <= 1'b0;
      op_beat  <= '0;
    end else if (hdr_hit) begin
      op_read  <= hdr_cmd == CMD_READ;
      op_write <= post;
      op_beat  <= 2'd1;
    end else if (!beat_ok || op_beat == 2'd3) begin
      op_read  <= 1'b0;
      op_write <= 1'b0;
      op_beat  <= '0;
    end else if (op_read || op_write) begin
      op_beat  <= op_beat + 2'd1;
    end
  end

  // read answer
  logic read_value_clk;

  dsync_cgate u_read_value_gate (
    .clk     (clk_ring),
    .en      (hdr_hit || !ring_rst_n),
    .test_en (scan_en),
    .gclk    (read_value_clk)
  );

  always_ff @(posedge read_value_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_value <= '0;
    end else begin
      read_value <= hdr_cmd == CMD_READ && answer == ST_DONE ? lookup : '0;
    end
  end

  // output stage
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= s1_valid;
      ring_out_sop   <= s1_sop;
      if (hdr_hit) begin
        ring_out_data <= {s1_data[15:4], answer};
      end else if (op_read && beat_ok && op_beat == 2'd2) begin
        ring_out_data <= read_value[31:16];
      end else if (op_read && beat_ok && op_beat == 2'd3) begin
        ring_out_data <= read_value[15:0];
      end else begin
        ring_out_data <= s1_data;
      end
    end
  end

  // Address and data hold from the post until the acknowledge. Only a core reset clears them, so a ring
  // reset cannot change them under a write that the core is applying.
  always_ff @(posedge clk_ring or negedge core_ready) begin
    if (!core_ready) begin
      wr_addr <= '0;
    end else if (post) begin
      wr_addr <= ring_in_data;
    end
  end

  logic wr_data_high_clk;
  logic wr_data_low_clk;

  dsync_cgate u_wr_data_high_gate (
    .clk     (clk_ring),
    .en      ((op_write && beat_ok && op_beat == 2'd2) || !core_ready),
    .test_en (scan_en),
    .gclk    (wr_data_high_clk)
  );

  dsync_cgate u_wr_data_low_gate (
    .clk     (clk_ring),
    .en      ((op_write && beat_ok && op_beat == 2'd3) || !core_ready),
    .test_en (scan_en),
    .gclk    (wr_data_low_clk)
  );

  always_ff @(posedge wr_data_high_clk or negedge core_ready) begin
    if (!core_ready) begin
      wr_data[31:16] <= '0;
    end else begin
      wr_data[31:16] <= s1_data;
    end
  end

  always_ff @(posedge wr_data_low_clk or negedge core_ready) begin
    if (!core_ready) begin
      wr_data[15:0] <= '0;
    end else begin
      wr_data[15:0] <= s1_data;
    end
  end

  // write request
  // The ring half of each handshake is reset by the ring reset alone. The core half follows it through a
  // reset of either domain (dsync_regbank), so a core reset leaves no difference to apply afterwards.
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      wr_req <= 1'b0;
    end else if (op_write && beat_ok && op_beat == 2'd3) begin
      wr_req <= !wr_req;
    end
  end

  dsync_sync #(.WIDTH(1)) u_wr_ack_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (wr_ack),
    .q     (wr_ack_sync)
  );

  // snapshot request
  dsync_sync #(.WIDTH(1)) u_snap_ack_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  assign snap_copy  = snap_ack_sync ^ snap_seen;
  assign snap_issue = snap_req == snap_seen && !snap_copy;

  // A snapshot issued while the core is in reset, or overtaken by a core reset, is not clean.
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snap_req   <= 1'b0;
      snap_seen  <= 1'b0;
      snap_clean <= 1'b0;
    end else begin
      snap_seen <= snap_ack_sync;
      if (snap_issue) begin
        snap_req <= !snap_req;
      end
      if (!ready) begin
        snap_clean <= 1'b0;
      end else if (snap_issue) begin
        snap_clean <= !wr_busy && !op_write && !post;
      end else if (post) begin
        snap_clean <= 1'b0;
      end
    end
  end

  // A snapshot is fresh when its capture began after the last posted write had landed and after both
  // resets had ended
  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fresh <= 1'b0;
    end else if (!ready) begin
      fresh <= 1'b0;
    end else if (post) begin
      fresh <= 1'b0;
    end else if (snap_copy) begin
      fresh <= snap_clean;
    end
  end

  // snapshot copy, one gate per page
  for (genvar p = 0; p < PAGES; p++) begin : g_page
    logic copy_bank_clk;

    dsync_cgate u_copy_bank_gate (
      .clk     (clk_ring),
      .en      (snap_copy || !ring_rst_n),
      .test_en (scan_en),
      .gclk    (copy_bank_clk)
    );

    always_ff @(posedge copy_bank_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        copy_bank[16 * p +: 16] <= '0;
      end else begin
        copy_bank[16 * p +: 16] <= snap_bank[16 * p +: 16];
      end
    end
  end

  // core-side register bank
  dsync_regbank #(
    .NUM_CHAN (NUM_CHAN)
  ) u_regbank (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .rst_n           (core_rst_n),
    .ring_up         (ring_up),
    .wr_req          (wr_req),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_ack          (wr_ack),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .snap_bank       (snap_bank),
    .drop            (drop),
    .jc_event        (jc_event),
    .jc_chan         (jc_chan),
    .jc_crc8_err     (jc_crc8_err),
    .jc_crc5_err     (jc_crc5_err),
    .cur_cm          (cur_cm),
    .cur_cnd         (cur_cnd),
    .rate_valid      (rate_valid),
    .rate_code       (rate_code),
    .chan_status     (chan_status),
    .chan_freq       (chan_freq),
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

endmodule
