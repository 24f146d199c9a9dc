// -----------------------------------------------------------------------------
// dsync_compact.sv  Data byte compaction and broadcast bus register
// -----------------------------------------------------------------------------
module dsync_compact (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 lane_valid,
  input  logic                 lane_fp,
  input  logic [2:0]           lane_chan,
  input  logic [13:0]          lane_cm,
  input  logic [127:0]         lane_data,
  input  logic [15:0]          lane_flag,
  input  logic [15:0][4:0]     lane_rank,

  output logic                 bus_valid,
  output logic [2:0]           bus_chan,
  output logic                 bus_fp,
  output logic [13:0]          bus_cm,
  output logic [4:0]           bus_count,
  output logic [127:0]         bus_data
);

  logic [15:0][7:0] lane_byte;
  logic [127:0]     packed_data;

  // Lane p holds the byte in [127-8p -: 8]
  for (genvar p = 0; p < 16; p++) begin : g_lane
    assign lane_byte[p] = lane_data[127-8*p -: 8];
  end

  // Slot s takes the data lane whose rank is s + 1, which lies at or after lane s
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic [7:0] slot_byte;

    always_comb begin
      slot_byte = '0;
      for (int p = 0; p < 16; p++) begin
        if (p >= s && lane_flag[p] && lane_rank[p] == 5'(s + 1)) begin
          slot_byte = slot_byte | lane_byte[p];
        end
      end
    end

    assign packed_data[127-8*s -: 8] = slot_byte;
  end

  // Bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_chan  <= '0;
      bus_fp    <= 1'b0;
      bus_cm    <= '0;
      bus_count <= '0;
      bus_data  <= '0;
    end else begin
      bus_valid <= lane_valid;
      bus_chan  <= lane_chan;
      bus_fp    <= lane_fp;
      bus_cm    <= lane_cm;
      bus_count <= lane_rank[15];
      bus_data  <= packed_data;
    end
  end

endmodule
