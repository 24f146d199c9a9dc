// -----------------------------------------------------------------------------
// dsync_trs.sv  SDI descrambler, EAV search and line length
// -----------------------------------------------------------------------------

module dsync_trs (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        running,

    input  logic        pair_valid,
    input  logic [39:0] pair_data,

    output logic        eav,
    output logic [15:0] line_length
);

    logic         previous_bit;
    logic [8:0]   scrambled_history;
    logic [39:0]  scrambled;
    logic [48:0]  scrambled_wide;
    logic [39:0]  descrambled_next;
    logic [39:0]  descrambled;
    logic         descrambled_valid;

    logic [65:0]  history;
    logic [105:0] window;
    logic [39:0]  match;
    logic         found;

    logic [15:0]  pair_count;
    logic         eav_seen;

    // NRZI decode, bit 0 first in time
    assign scrambled[0] = pair_data[0] ^ previous_bit;

    for (genvar k = 1; k < 40; k++) begin : g_nrzi
        assign scrambled[k] = pair_data[k] ^ pair_data[k - 1];
    end

    // Descrambler x^9 + x^4 + 1
    assign scrambled_wide = {scrambled, scrambled_history};

    for (genvar k = 0; k < 40; k++) begin : g_descramble
        assign descrambled_next[k] = scrambled_wide[k + 9] ^ scrambled_wide[k + 5] ^ scrambled_wide[k];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_bit      <= 1'b0;
            scrambled_history <= 9'd0;
            descrambled       <= 40'd0;
            descrambled_valid <= 1'b0;
        end else if (!running) begin
            previous_bit      <= 1'b0;
            scrambled_history <= 9'd0;
            descrambled_valid <= 1'b0;
        end else begin
            descrambled_valid <= pair_valid;
            if (pair_valid) begin
                previous_bit      <= pair_data[39];
                scrambled_history <= scrambled[39:31];
                descrambled       <= descrambled_next;
            end
        end
    end

    // TRS at every bit offset: 20 ones, 40 zeros, H six bits into XYZ
    assign window = {descrambled, history};

    for (genvar p = 0; p < 40; p++) begin : g_match
        assign match[p] = (&window[p +: 20]) & ~(|window[p + 20 +: 40]) & window[p + 66];
    end

    assign found = |match;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 66'd0;
            eav     <= 1'b0;
        end else if (!running) begin
            history <= 66'd0;
            eav     <= 1'b0;
        end else begin
            eav <= descrambled_valid & found;
            if (descrambled_valid) begin
                history <= window[105:40];
            end
        end
    end

    // Pairs from one EAV to the next
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count  <= 16'd0;
            eav_seen    <= 1'b0;
            line_length <= 16'd0;
        end else if (!running) begin
            pair_count  <= 16'd0;
            eav_seen    <= 1'b0;
        end else if (descrambled_valid) begin
            if (found) begin
                pair_count <= 16'd0;
                eav_seen   <= 1'b1;
                if (eav_seen) begin
                    line_length <= pair_count + 16'd1;
                end
            end else if (pair_count != 16'hFFFF) begin
                pair_count <= pair_count + 16'd1;
            end
        end
    end

endmodule
