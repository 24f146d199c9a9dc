// -----------------------------------------------------------------------------
// dsync_readout.sv  Prefetch, 64-to-40-bit gearbox and pair pacing
// -----------------------------------------------------------------------------

module dsync_readout (
    input  logic        clk,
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
    logic [1:0]   in_flight;
    logic [2:0]   pending;
    logic         load;

    logic [103:0] gear;
    logic [3:0]   level;
    logic         consume;
    logic         short;
    logic         fire;
    logic [3:0]   level_fired;
    logic [3:0]   level_after;
    logic [3:0]   level_next;
    logic [103:0] shifted;
    logic [103:0] aligned;
    logic [103:0] gear_next;

    logic [15:0]  phase_low;
    logic [15:0]  phase_high;
    logic [15:0]  frequency_high;
    logic         low_carry;
    logic [16:0]  low_sum;
    logic [16:0]  high_sum;
    logic         pair_due;

    // Prefetch of four words, counting reads in flight
    assign pending      = stored + {1'b0, in_flight};
    assign fetch_enable = reading & (pending < 3'd4);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head      <= 2'd0;
            tail      <= 2'd0;
            stored    <= 3'd0;
            in_flight <= 2'd0;
            for (int i = 0; i < 4; i++) begin
                prefetch[i] <= 64'd0;
            end
        end else if (restart | ~reading) begin
            head      <= 2'd0;
            tail      <= 2'd0;
            stored    <= 3'd0;
            in_flight <= 2'd0;
        end else begin
            if (read_valid) begin
                prefetch[tail] <= read_data;
                tail           <= tail + 2'd1;
            end
            if (load) begin
                head <= head + 2'd1;
            end
            stored    <= stored + {2'd0, read_valid} - {2'd0, load};
            in_flight <= in_flight + {1'b0, fetch} - {1'b0, read_valid};
        end
    end

    // Gearbox, level in bytes, first stream bit in bit 103
    assign consume     = pair_due & running;
    assign fire        = consume & ~short;
    assign underflow   = consume & short;
    assign level_after = fire ? level_fired : level;
    assign level_next  = load ? level_after + 4'd8 : level_after;
    assign load        = (stored != 3'd0) & (level_after <= 4'd5);
    assign shifted     = fire ? {gear[63:0], 40'd0} : gear;
    assign aligned     = {prefetch[head], 40'd0} >> {level_after, 3'b000};

    always_comb begin
        for (int i = 0; i < 13; i++) begin
            if (load && (i >= int'(level_after))) begin
                gear_next[103 - 8 * i -: 8] = aligned[103 - 8 * i -: 8];
            end else begin
                gear_next[103 - 8 * i -: 8] = shifted[103 - 8 * i -: 8];
            end
        end
    end

    // Level after a pair and short flag kept ahead of use
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gear        <= 104'd0;
            level       <= 4'd0;
            level_fired <= 4'd0;
            short       <= 1'b1;
        end else if (restart | ~reading) begin
            level       <= 4'd0;
            level_fired <= 4'd0;
            short       <= 1'b1;
        end else begin
            if (fire | load) begin
                gear <= gear_next;
            end
            level       <= level_next;
            level_fired <= level_next - 4'd5;
            short       <= level_next < 4'd5;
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
    assign low_sum  = {1'b0, phase_low} + {1'b0, ser_freq[15:0]};
    assign high_sum = {1'b0, phase_high} + {1'b0, frequency_high} + {16'd0, low_carry};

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
