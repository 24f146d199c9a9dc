// -----------------------------------------------------------------------------
// dsync_linebuf.sv  Four-bank line buffer with fill accounting
// -----------------------------------------------------------------------------

module dsync_linebuf (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        restart,

    input  logic        writing,
    input  logic [4:0]  accept_count,
    input  logic [1:0]  write_valid,
    input  logic [9:0]  write_word,
    input  logic [7:0]  write_second,
    input  logic [3:0]  write_bank,
    input  logic [63:0] write_data0,
    input  logic [63:0] write_data1,

    input  logic [13:0] cfg_target,
    input  logic        fetch_enable,

    output logic        fetch,
    output logic        read_valid,
    output logic [63:0] read_data,
    output logic        reading,
    output logic [13:0] fill,
    output logic        overflow
);

    localparam logic [14:0] FILL_LIMIT = 15'd8128;

    logic [3:0]  first_bank;
    logic [3:0]  second_bank;
    logic [3:0]  bank_write;
    logic [3:0]  bank_fetch;
    logic [9:0]  read_word;
    logic [3:0]  read_bank;
    logic        word_ready;
    logic [14:0] fill_count;
    logic [14:0] fill_base;
    logic        counting;
    logic [4:0]  entered;
    logic        fetched;

    logic [3:0]  sram_men;
    logic [3:0]  sram_wen;
    logic [3:0]  sram_ren;
    logic [7:0]  sram_addr    [4];
    logic [63:0] sram_din     [4];
    logic [63:0] sram_dout    [4];
    logic [63:0] dout_capture [4];

    logic        stage1_valid;
    logic [1:0]  stage1_bank;
    logic        stage2_valid;
    logic [1:0]  stage2_bank;
    logic        stage3_valid;
    logic [1:0]  stage3_bank;

    // Banks written this cycle, from the bank of the first word kept by the packer
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            first_bank[b]  = write_valid[0] & write_bank[b];
            second_bank[b] = write_valid[1] & write_bank[(b + 3) % 4];
            bank_write[b]  = first_bank[b] | second_bank[b];
        end
    end

    // Read takes its bank only when no write uses it
    assign word_ready = read_word != write_word;
    assign fetch      = reading & fetch_enable & word_ready & ~|(bank_write & read_bank);
    assign bank_fetch = {4{fetch}} & read_bank;

    // SRAM input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 4; b++) begin
                sram_men[b] <= 1'b0;
                sram_wen[b] <= 1'b0;
                sram_ren[b] <= 1'b0;
            end
        end else begin
            for (int b = 0; b < 4; b++) begin
                sram_men[b] <= bank_write[b] | bank_fetch[b];
                sram_wen[b] <= bank_write[b];
                sram_ren[b] <= bank_fetch[b];
            end
        end
    end

    // Address and write data per bank
    for (genvar b = 0; b < 4; b++) begin : g_input
        logic address_clk;
        logic data_clk;

        dsync_cgate u_address_gate (
            .clk     (clk),
            .en      ((bank_write[b] | bank_fetch[b]) || !rst_n),
            .test_en (scan_en),
            .gclk    (address_clk)
        );
        dsync_cgate u_data_gate (
            .clk     (clk),
            .en      (bank_write[b] || !rst_n),
            .test_en (scan_en),
            .gclk    (data_clk)
        );

        always_ff @(posedge address_clk or negedge rst_n) begin
            if (!rst_n) begin
                sram_addr[b] <= 8'd0;
            end else if (first_bank[b]) begin
                sram_addr[b] <= write_word[9:2];
            end else if (second_bank[b]) begin
                sram_addr[b] <= write_second;
            end else begin
                sram_addr[b] <= read_word[9:2];
            end
        end

        always_ff @(posedge data_clk or negedge rst_n) begin
            if (!rst_n) begin
                sram_din[b] <= 64'd0;
            end else if (first_bank[b]) begin
                sram_din[b] <= write_data0;
            end else begin
                sram_din[b] <= write_data1;
            end
        end
    end

    // Banks
    for (genvar b = 0; b < 4; b++) begin : g_bank
        dsync_sram bank (
            .clk  (clk),
            .men  (sram_men[b]),
            .wen  (sram_wen[b]),
            .ren  (sram_ren[b]),
            .addr (sram_addr[b]),
            .din  (sram_din[b]),
            .dout (sram_dout[b])
        );
    end

    // The macro's clock to DOUT takes most of the period, so DOUT goes
    // straight into these registers every cycle without an enable.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 4; b++) begin
                dout_capture[b] <= 64'd0;
            end
        end else begin
            for (int b = 0; b < 4; b++) begin
                dout_capture[b] <= sram_dout[b];
            end
        end
    end

    // Read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_bank  <= 2'd0;
            stage2_valid <= 1'b0;
            stage2_bank  <= 2'd0;
            stage3_valid <= 1'b0;
            stage3_bank  <= 2'd0;
        end else begin
            stage1_valid <= fetch;
            stage1_bank  <= read_word[1:0];
            stage2_valid <= stage1_valid & reading;
            stage2_bank  <= stage1_bank;
            stage3_valid <= stage2_valid & reading;
            stage3_bank  <= stage2_bank;
        end
    end

    assign read_valid = stage3_valid & reading;
    assign read_data  = dout_capture[stage3_bank];

    // Fill from the increments registered one cycle before, so fill lags
    // the bytes by one cycle and is cleared one cycle after a stop.
    assign fill_base = counting ? fill_count : 15'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counting   <= 1'b0;
            entered    <= 5'd0;
            fetched    <= 1'b0;
            fill_count <= 15'd0;
        end else begin
            counting   <= writing & ~restart;
            entered    <= restart ? 5'd0 : accept_count;
            fetched    <= fetch & writing & ~restart;
            fill_count <= fill_base + {10'd0, entered} - {11'd0, fetched, 3'b000};
        end
    end

    // Read pointer and its bank
    logic pointer_clk;

    dsync_cgate u_pointer_gate (
        .clk     (clk),
        .en      ((restart | ~writing | fetch) || !rst_n),
        .test_en (scan_en),
        .gclk    (pointer_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
        end else if (restart | ~writing) begin
            reading <= 1'b0;
        end else if (fill_count >= {1'b0, cfg_target}) begin
            reading <= 1'b1;
        end
    end

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 10'd0;
            read_bank <= 4'b0001;
        end else if (restart | ~writing) begin
            read_word <= 10'd0;
            read_bank <= 4'b0001;
        end else begin
            read_word <= read_word + 10'd1;
            read_bank <= {read_bank[2:0], read_bank[3]};
        end
    end

    // Overflow armed from the start of writing
    assign fill     = fill_count[14] ? 14'h3FFF : fill_count[13:0];
    assign overflow = counting & (fill_count > FILL_LIMIT);

endmodule
