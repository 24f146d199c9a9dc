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
    logic         line_end;

    // Load conditions and gated clocks
    logic         decode_load;
    logic         descrambled_load;
    logic         history_load;
    logic         count_load;
    logic         length_load;
    logic         decode_clk;
    logic         descrambled_clk;
    logic         history_clk;
    logic         count_clk;
    logic         length_clk;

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

    assign decode_load      = ~running | pair_valid;
    assign descrambled_load = running & pair_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descrambled_valid <= 1'b0;
        end else if (!running) begin
            descrambled_valid <= 1'b0;
        end else begin
            descrambled_valid <= pair_valid;
        end
    end

    dsync_cgate u_decode_gate (
        .clk     (clk),
        .en      (decode_load || !rst_n),
        .test_en (scan_en),
        .gclk    (decode_clk)
    );

    always_ff @(posedge decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_bit      <= 1'b0;
            scrambled_history <= 9'd0;
        end else if (!running) begin
            previous_bit      <= 1'b0;
            scrambled_history <= 9'd0;
        end else begin
            previous_bit      <= pair_data[39];
            scrambled_history <= scrambled[39:31];
        end
    end

    dsync_cgate u_descrambled_gate (
        .clk     (clk),
        .en      (descrambled_load || !rst_n),
        .test_en (scan_en),
        .gclk    (descrambled_clk)
    );

    always_ff @(posedge descrambled_clk or negedge rst_n) begin
        if (!rst_n) begin
            descrambled <= 40'd0;
        end else begin
            descrambled <= descrambled_next;
        end
    end

    // TRS at every bit offset: 20 ones, 40 zeros, H six bits into XYZ
    assign window = {descrambled, history};

    for (genvar p = 0; p < 40; p++) begin : g_match
        assign match[p] = (&window[p +: 20]) & ~(|window[p + 20 +: 40]) & window[p + 66];
    end

    assign found        = |match;
    assign line_end     = descrambled_valid & found;
    assign history_load = ~running | descrambled_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eav <= 1'b0;
        end else if (!running) begin
            eav <= 1'b0;
        end else begin
            eav <= line_end;
        end
    end

    dsync_cgate u_history_gate (
        .clk     (clk),
        .en      (history_load || !rst_n),
        .test_en (scan_en),
        .gclk    (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 66'd0;
        end else if (!running) begin
            history <= 66'd0;
        end else begin
            history <= window[105:40];
        end
    end

    // Pairs from one EAV to the next
    assign count_load  = ~running | line_end | (descrambled_valid & pair_count != 16'hFFFF);
    assign length_load = running & line_end & eav_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eav_seen <= 1'b0;
        end else if (!running) begin
            eav_seen <= 1'b0;
        end else if (line_end) begin
            eav_seen <= 1'b1;
        end
    end

    dsync_cgate u_count_gate (
        .clk     (clk),
        .en      (count_load || !rst_n),
        .test_en (scan_en),
        .gclk    (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= 16'd0;
        end else if (!running) begin
            pair_count <= 16'd0;
        end else if (found) begin
            pair_count <= 16'd0;
        end else begin
            pair_count <= pair_count + 16'd1;
        end
    end

    dsync_cgate u_length_gate (
        .clk     (clk),
        .en      (length_load || !rst_n),
        .test_en (scan_en),
        .gclk    (length_clk)
    );

    always_ff @(posedge length_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_length <= 16'd0;
        end else begin
            line_length <= pair_count + 16'd1;
        end
    end

endmodule
