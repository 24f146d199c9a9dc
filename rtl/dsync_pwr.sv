// -----------------------------------------------------------------------------
// dsync_pwr.sv  Resets, channel clock gates and domain clamp control
// -----------------------------------------------------------------------------
module dsync_pwr #(
  parameter int NUM_CHAN = 4
) (
  input  logic                clk_core,
  input  logic                clk_ring,
  input  logic                rst_core_n,
  input  logic                rst_ring_n,
  input  logic                test_mode,
  input  logic                scan_en,

  input  logic [NUM_CHAN-1:0] chan_en,
  input  logic                sw_iso,
  input  logic                sw_rst,

  output logic                core_rst_n,
  output logic                ring_rst_n,
  output logic                ring_up,
  output logic                core_ready,

  output logic [NUM_CHAN-1:0] chan_clk,
  output logic [NUM_CHAN-1:0] chan_rst_n,
  output logic [NUM_CHAN-1:NUM_CHAN-NUM_CHAN/2] clamp_pass,
  output logic                clamped,
  output logic                sw_held
);

  localparam int FIRST_SW = NUM_CHAN - NUM_CHAN / 2;
  localparam int SEQ_LAST = 3;

  logic                ring_in_core_n;
  logic                core_in_ring_n;
  logic [NUM_CHAN-1:FIRST_SW] pass_q;
  logic [NUM_CHAN-1:0] gate_en;
  logic [NUM_CHAN-1:0] chan_rst_q;

  // reset synchronizers
  dsync_rsync u_core_rsync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dsync_rsync u_ring_rsync (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  dsync_rsync u_ring_in_core_rsync (
    .clk       (clk_core),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_in_core_n)
  );

  dsync_rsync u_core_in_ring_rsync (
    .clk       (clk_ring),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_in_ring_n)
  );

  // Each domain learns of the other's reset through these, which the ring node and the register bank
  // register once more before use, and no flop of one domain is reset by the other's reset.
  assign ring_up    = ring_in_core_n;
  assign core_ready = core_in_ring_n;

  // Clamp enable, one register per switched channel so that each drives only its own channel's clamps.
  // They hold the same value and must not be merged.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_q <= '0;
    end else begin
      pass_q <= {(NUM_CHAN - FIRST_SW){!sw_iso}};
    end
  end

  for (genvar c = FIRST_SW; c < NUM_CHAN; c++) begin : g_pass
    assign clamp_pass[c] = pass_q[c] | test_mode;
  end

  assign clamped = !clamp_pass[FIRST_SW];

  // channel reset and clock gate sequence
  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_seq
    logic       request;
    logic       request_q;
    logic [1:0] count;

    if (c >= FIRST_SW) begin : g_switched
      assign request = !chan_en[c] | sw_rst;
    end else begin : g_always_on
      assign request = !chan_en[c];
    end

    // Reset is asserted with the clock running and the gate closes 4 cycles later.
    // Release runs the other way round.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        request_q     <= 1'b1;
        count         <= '0;
        gate_en[c]    <= 1'b0;
        chan_rst_q[c] <= 1'b0;
      end else begin
        request_q <= request;
        if (!gate_en[c]) begin
          count <= '0;
          if (!request) begin
            gate_en[c] <= 1'b1;
          end
        end else if (chan_rst_q[c]) begin
          count <= '0;
          if (request) begin
            chan_rst_q[c] <= 1'b0;
          end
        end else if (request != request_q) begin
          count <= '0;
        end else if (count == 2'(SEQ_LAST)) begin
          count <= '0;
          if (request) begin
            gate_en[c] <= 1'b0;
          end else begin
            chan_rst_q[c] <= 1'b1;
          end
        end else begin
          count <= count + 2'd1;
        end
      end
    end

    dsync_cgate u_cgate (
      .clk     (clk_core),
      .en      (gate_en[c]),
      .test_en (scan_en),
      .gclk    (chan_clk[c])
    );

    assign chan_rst_n[c] = test_mode ? rst_core_n : chan_rst_q[c];
  end

  // domain state
  always_comb begin
    sw_held = sw_rst;
    for (int c = FIRST_SW; c < NUM_CHAN; c++) begin
      sw_held = sw_held & !chan_rst_q[c];
    end
  end

endmodule
