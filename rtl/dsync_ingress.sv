// -----------------------------------------------------------------------------
// dsync_ingress.sv  Payload port registers and channel range check
// -----------------------------------------------------------------------------
module dsync_ingress #(
  parameter int NUM_CHAN = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 pl_valid,
  input  logic                 pl_fp,
  input  logic [2:0]           pl_chan,
  input  logic [127:0]         pl_data,
  input  logic [47:0]          pl_jc,

  output logic                 beat_valid,
  output logic                 beat_fp,
  output logic [2:0]           beat_chan,
  output logic [127:0]         beat_data,
  output logic [47:0]          beat_jc,
  output logic                 drop
);

  localparam logic [3:0] CHAN_LIMIT = 4'(NUM_CHAN);

  logic port_valid;
  logic chan_ok;

  // Port registers, reset holds off every beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      beat_fp    <= 1'b0;
      beat_chan  <= '0;
      beat_data  <= '0;
      beat_jc    <= '0;
    end else begin
      port_valid <= pl_valid;
      beat_fp    <= pl_fp;
      beat_chan  <= pl_chan;
      beat_data  <= pl_data;
      beat_jc    <= pl_jc;
    end
  end

  // Channel range
  assign chan_ok    = {1'b0, beat_chan} < CHAN_LIMIT;
  assign beat_valid = port_valid && chan_ok;

  // Drop pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= port_valid && !chan_ok;
    end
  end

endmodule
