// -----------------------------------------------------------------------------
// dsync_readout.sv  Prefetch, 64-to-40-bit gearbox and pair pacing
// -----------------------------------------------------------------------------

module dsync_readout (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        restart,

    input  logic        reading,
    input  logic        fetch,
    input  logic        read_valid,
    input  logic [63:0] read_data,
    input  logic [31:0] frequency,

    output logic        fetch_enable,
    output logic        running,
    output logic        underflow,

    output logic        ser_valid,
    output logic [39:0] ser_data,
    output logic [31:0] ser_freq
);

    logic [63:0]  prefetch [4];
    logic [1:0]   head;
    logic [1:0]   tail;
    logic [2:0]   stored;
    logic [2:0]   pending;
    logic         load;

    logic [103:0] gear;
    logic [3:0]   level;
    logic         consume;
    logic         short;
    logic         fire;
    logic [3:0]   level_fired;
    logic         load_fired;
    logic         load_kept;
    logic [3:0]   level_after_fired;
    logic [3:0]   level_after_kept;
    logic [3:0]   level_next;
    logic [103:0] shifted;
    logic [143:0] aligned;
    logic [103:0] gear_fired;
    logic [103:0] gear_kept;
    logic [103:0] gear_next;

    logic [15:0]  phase_low;
    logic [15:0]  phase_high;
    logic [15:0]  frequency_high;
    logic         low_carry;
    logic [8:0]   low_lower;
    logic [8:0]   low_upper0;
    logic [8:0]   low_upper1;
    logic [16:0]  low_sum;
    logic [8:0]   high_lower;
    logic [8:0]   high_upper0;
    logic [8:0]   high_upper1;
    logic [16:0]  high_sum;
    logic         pair_due;

    // Prefetch of four words, counting reads in flight: pending = words stored + reads in flight
    assign fetch_enable = reading & ~pending[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head    <= 2'd0;
            tail    <= 2'd0;
            stored  <= 3'd0;
            pending <= 3'd0;
        end else if (restart | ~reading) begin
            head    <= 2'd0;
            tail    <= 2'd0;
            stored  <= 3'd0;
            pending <= 3'd0;
        end else begin
            if (read_valid) begin
                tail <= tail + 2'd1;
            end
            if (load) begin
                head <= head + 2'd1;
            end
            stored  <= stored + {2'd0, read_valid} - {2'd0, load};
            pending <= pending + {2'd0, fetch} - {2'd0, load};
        end
    end

    // Prefetch words
    for (genvar i = 0; i < 4; i++) begin : g_prefetch
        logic word_clk;

        dsync_cgate u_word_gate (
            .clk     (clk),
            .en      ((~restart & reading & read_valid & (tail == 2'(i))) || !rst_n),
            .test_en (scan_en),
            .gclk    (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                prefetch[i] <= 64'd0;
            end else begin
                prefetch[i] <= read_data;
            end
        end
    end

    // Gearbox, level in bytes, first stream bit in bit 103
    assign consume   = pair_due & running;
    assign fire      = consume & ~short;
    assign underflow = consume & short;

    // Both outcomes of the pair decision are formed ahead, so that fire only selects.
    // The head word aligned to the level serves both: after a pair it stands 5 bytes further up.
    assign load_fired        = (stored != 3'd0) & (level_fired <= 4'd5);
    assign load_kept         = (stored != 3'd0) & (level <= 4'd5);
    assign level_after_fired = load_fired ? level_fired + 4'd8 : level_fired;
    assign level_after_kept  = load_kept ? level + 4'd8 : level;
    assign shifted           = {gear[63:0], 40'd0};
    assign aligned           = {prefetch[head], 80'd0} >> {level, 3'b000};

    always_comb begin
        for (int i = 0; i < 13; i++) begin
            if (load_fired && (i >= int'(level_fired))) begin
                gear_fired[103 - 8 * i -: 8] = aligned[103 - 8 * i -: 8];
            end else begin
                gear_fired[103 - 8 * i -: 8] = shifted[103 - 8 * i -: 8];
            end
            if (load_kept && (i >= int'(level))) begin
                gear_kept[103 - 8 * i -: 8] = aligned[143 - 8 * i -: 8];
            end else begin
                gear_kept[103 - 8 * i -: 8] = gear[103 - 8 * i -: 8];
            end
        end
    end

    assign load       = fire ? load_fired : load_kept;
    assign level_next = fire ? level_after_fired : level_after_kept;
    assign gear_next  = fire ? gear_fired : gear_kept;

    // Level after a pair and short flag kept ahead of use
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level       <= 4'd0;
            level_fired <= 4'd0;
            short       <= 1'b1;
        end else if (restart | ~reading) begin
            level       <= 4'd0;
            level_fired <= 4'd0;
            short       <= 1'b1;
        end else begin
            level       <= level_next;
            level_fired <= level_next - 4'd5;
            short       <= level_next < 4'd5;
        end
    end

    // Gearbox register
    logic gear_clk;

    dsync_cgate u_gear_gate (
        .clk     (clk),
        .en      ((~restart & reading & (fire | load_kept)) || !rst_n),
        .test_en (scan_en),
        .gclk    (gear_clk)
    );

    always_ff @(posedge gear_clk or negedge rst_n) begin
        if (!rst_n) begin
            gear <= 104'd0;
        end else begin
            gear <= gear_next;
        end
    end

    // Running once the prefetch is full
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else if (restart | ~reading) begin
            running <= 1'b0;
        end else if (stored == 3'd4) begin
            running <= 1'b1;
        end
    end

    // Pair pacing, high half one cycle behind the low half
    // Each 16-bit half adds in two bytes, the upper byte formed for both carries.
    assign low_lower   = {1'b0, phase_low[7:0]} + {1'b0, ser_freq[7:0]};
    assign low_upper0  = {1'b0, phase_low[15:8]} + {1'b0, ser_freq[15:8]};
    assign low_upper1  = {1'b0, phase_low[15:8]} + {1'b0, ser_freq[15:8]} + 9'd1;
    assign low_sum     = {low_lower[8] ? low_upper1 : low_upper0, low_lower[7:0]};
    assign high_lower  = {1'b0, phase_high[7:0]} + {1'b0, frequency_high[7:0]} + {8'd0, low_carry};
    assign high_upper0 = {1'b0, phase_high[15:8]} + {1'b0, frequency_high[15:8]};
    assign high_upper1 = {1'b0, phase_high[15:8]} + {1'b0, frequency_high[15:8]} + 9'd1;
    assign high_sum    = {high_lower[8] ? high_upper1 : high_upper0, high_lower[7:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_low      <= 16'd0;
            phase_high     <= 16'd0;
            frequency_high <= 16'd0;
            low_carry      <= 1'b0;
            pair_due       <= 1'b0;
        end else if (restart | ~running) begin
            phase_low      <= 16'd0;
            phase_high     <= 16'd0;
            frequency_high <= 16'd0;
            low_carry      <= 1'b0;
            pair_due       <= 1'b0;
        end else begin
            phase_low      <= low_sum[15:0];
            low_carry      <= low_sum[16];
            frequency_high <= ser_freq[31:16];
            phase_high     <= high_sum[15:0];
            pair_due       <= high_sum[16];
        end
    end

    // Output registers, stream bit 0 in ser_data[0]
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ser_valid <= 1'b0;
            ser_data  <= 40'd0;
            ser_freq  <= 32'd0;
        end else begin
            ser_valid <= fire & ~restart;
            ser_freq  <= frequency;
            if (fire) begin
                for (int k = 0; k < 40; k++) begin
                    ser_data[k] <= gear[103 - k];
                end
            end
        end
    end

endmodule
