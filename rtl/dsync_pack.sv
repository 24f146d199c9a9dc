// -----------------------------------------------------------------------------
// dsync_pack.sv  Byte residue and word packer for one channel
// -----------------------------------------------------------------------------

module dsync_pack #(
    parameter int CHAN = 0
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         rst_n,

    input  logic         bus_valid,
    input  logic [2:0]   bus_chan,
    input  logic         bus_fp,
    input  logic [13:0]  bus_cm,
    input  logic [4:0]   bus_count,
    input  logic [127:0] bus_data,

    input  logic         rate_valid,
    input  logic         restart,

    output logic         writing,
    output logic         lost,
    output logic [4:0]   accept_count,
    output logic [1:0]   write_valid,
    output logic [9:0]   write_word,
    output logic [7:0]   write_second,
    output logic [3:0]   write_bank,
    output logic [63:0]  write_data0,
    output logic [63:0]  write_data1,

    output logic         frame_pulse,
    output logic [13:0]  frame_cm,
    output logic [15:0]  frame_bytes
);

    localparam logic [2:0] CHAN_ID = 3'(CHAN);

    logic         beat_match;
    logic         cm_known;
    logic         start;
    logic         stop;
    logic         accept;
    logic [183:0] combine;
    logic [4:0]   combine_count;
    logic [2:0]   residue_count;
    logic [55:0]  residue;
    logic [183:0] residue_wide;
    logic [183:0] aligned;
    logic [183:0] combine_next;
    logic [4:0]   count_take;
    logic [4:0]   count_next;
    logic [9:0]   word_pointer;
    logic [9:0]   word_second;
    logic [3:0]   word_bank;
    logic [1:0]   word_step;
    logic [5:0]   frame_low;
    logic [10:0]  frame_high;
    logic [11:0]  frame_high_next;
    logic [15:0]  frame_take;
    logic         combine_load;
    logic         word_load;
    logic         cm_load;
    logic         bytes_load;
    logic         combine_clk;
    logic         word_clk;
    logic         cm_clk;
    logic         bytes_clk;

    // Beat selection
    assign beat_match   = bus_valid & (bus_chan == CHAN_ID);
    assign cm_known     = bus_cm != 14'd0;
    assign start        = beat_match & bus_fp & cm_known & rate_valid & ~writing & ~restart;
    assign stop         = restart | ~rate_valid | (beat_match & ~cm_known);
    assign accept       = beat_match & (writing | start) & ~stop;
    assign accept_count = accept ? bus_count : 5'd0;

    // A writing channel stopped by a loss of rate valid or by a beat with Cm unknown or 0, and not
    // by the restart of an overflow or underflow (release 1.2)
    assign lost         = writing & ~restart & (~rate_valid | (beat_match & ~cm_known));

    // Complete words
    assign write_valid[0] = combine_count[4] | combine_count[3];
    assign write_valid[1] = combine_count[4];
    assign write_word     = word_pointer;
    assign write_second   = word_second[9:2];
    assign write_bank     = word_bank;
    assign write_data0    = combine[183:120];
    assign write_data1    = combine[119:56];

    // Residue behind the complete words
    assign residue_count = combine_count[2:0];

    always_comb begin
        case (combine_count[4:3])
            2'd0:    residue = combine[183:128];
            2'd1:    residue = combine[119:64];
            default: residue = combine[55:0];
        endcase
    end

    // Residue first, then the new bytes
    assign residue_wide = {residue, 128'd0};
    assign aligned      = {bus_data, 56'd0} >> {residue_count, 3'b000};

    // Counts are summed from the beat's count alone, so that bus_cm and the channel match only select.
    assign count_take   = {2'b00, residue_count} + bus_count;
    assign count_next   = accept ? count_take : {2'b00, residue_count};

    always_comb begin
        for (int i = 0; i < 23; i++) begin
            if (i < int'(residue_count)) begin
                combine_next[183 - 8 * i -: 8] = residue_wide[183 - 8 * i -: 8];
            end else begin
                combine_next[183 - 8 * i -: 8] = aligned[183 - 8 * i -: 8];
            end
        end
    end

    // Bytes of the current frame
    // The low 5 bits take the beat's count, and the high 11 bits are incremented beside them.
    assign frame_low       = {1'b0, frame_bytes[4:0]} + {1'b0, bus_count};
    assign frame_high      = frame_bytes[15:5];
    assign frame_high_next = {1'b0, frame_high} + 12'd1;
    assign frame_take      = ~frame_low[5]        ? {frame_high, frame_low[4:0]}
                           : frame_high_next[11] ? 16'hFFFF
                           :                       {frame_high_next[10:0], frame_low[4:0]};

    // Word pointer, its successor and its bank kept ahead for the line buffer
    assign word_step = combine_count[4:3];

    // Load conditions
    assign combine_load = ~stop & (accept | write_valid[0]);
    assign word_load    = stop | write_valid[0];
    assign cm_load      = accept & bus_fp;
    assign bytes_load   = stop | accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing       <= 1'b0;
            combine_count <= 5'd0;
            frame_pulse   <= 1'b0;
        end else if (stop) begin
            writing       <= 1'b0;
            combine_count <= 5'd0;
            frame_pulse   <= 1'b0;
        end else begin
            if (start) begin
                writing <= 1'b1;
            end
            combine_count <= count_next;
            frame_pulse   <= accept & bus_fp;
        end
    end

    // Combining register
    dsync_cgate u_combine_gate (
        .clk     (clk),
        .en      (combine_load || !rst_n),
        .test_en (scan_en),
        .gclk    (combine_clk)
    );

    always_ff @(posedge combine_clk or negedge rst_n) begin
        if (!rst_n) begin
            combine <= 184'd0;
        end else begin
            combine <= combine_next;
        end
    end

    // Word pointers, clocked on a stop or a completed word
    dsync_cgate u_word_gate (
        .clk     (clk),
        .en      (word_load || !rst_n),
        .test_en (scan_en),
        .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_pointer <= 10'd0;
            word_second  <= 10'd1;
            word_bank    <= 4'b0001;
        end else if (stop) begin
            word_pointer <= 10'd0;
            word_second  <= 10'd1;
            word_bank    <= 4'b0001;
        end else begin
            word_pointer <= word_pointer + {8'd0, word_step};
            word_second  <= word_second + {8'd0, word_step};
            case (word_step)
                2'd1:    word_bank <= {word_bank[2:0], word_bank[3]};
                default: word_bank <= {word_bank[1:0], word_bank[3:2]};
            endcase
        end
    end

    // Frame Cm
    dsync_cgate u_cm_gate (
        .clk     (clk),
        .en      (cm_load || !rst_n),
        .test_en (scan_en),
        .gclk    (cm_clk)
    );

    always_ff @(posedge cm_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_cm <= 14'd0;
        end else begin
            frame_cm <= bus_cm;
        end
    end

    // Frame bytes
    dsync_cgate u_bytes_gate (
        .clk     (clk),
        .en      (bytes_load || !rst_n),
        .test_en (scan_en),
        .gclk    (bytes_clk)
    );

    always_ff @(posedge bytes_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_bytes <= 16'd0;
        end else if (stop) begin
            frame_bytes <= 16'd0;
        end else if (bus_fp) begin
            frame_bytes <= {11'd0, bus_count};
        end else begin
            frame_bytes <= frame_take;
        end
    end

endmodule
