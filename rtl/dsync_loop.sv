// -----------------------------------------------------------------------------
// dsync_loop.sv  Fill-driven second-order loop and frequency word
// -----------------------------------------------------------------------------

module dsync_loop (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,

    input  logic        writing,
    input  logic        running,
    input  logic        rate_valid,
    input  logic [1:0]  rate_code,

    input  logic        frame_pulse,
    input  logic [13:0] frame_cm,
    input  logic [15:0] frame_bytes,
    input  logic [13:0] fill,
    input  logic        eav,

    input  logic [13:0] cfg_target,
    input  logic [15:0] cfg_gain,
    input  logic [31:0] cfg_lockwin,

    output logic [31:0] frequency,
    output logic        locked,
    output logic        lock_lost
);

    typedef enum logic [3:0] {
        IDLE,
        MULTIPLY,
        RESOLVE,
        PREPARE,
        DIVIDE,
        QUOTIENT,
        OFFSET,
        ERROR,
        SATURATE,
        INTEGRAL,
        ADD,
        UPDATE
    } step_t;

    localparam logic [39:0] INTEGRAL_MAX = 40'h7F_FFFF_FFFF;
    localparam logic [39:0] INTEGRAL_MIN = 40'h80_0000_0000;

    step_t        step;
    step_t        after;
    logic [4:0]   count;

    logic [15:0]  elapsed;
    logic [18:0]  span;
    logic [2:0]   frames;
    logic         started;
    logic         settled;
    logic         averaged;
    logic [15:0]  average;
    logic [13:0]  cm_current;
    logic         early;
    logic         block_end;
    logic         take;
    logic [15:0]  span_mean;
    logic [15:0]  elapsed_now;
    logic [2:0]   frames_now;
    logic         averaged_now;
    logic [15:0]  average_now;
    logic [13:0]  cm_now;

    logic [31:0]  nominal;
    logic         sample;
    logic         sampled;
    logic         divided;
    logic [13:0]  sample_fill;
    logic [15:0]  sample_bytes;
    logic [14:0]  offset;
    logic [3:0]   kp;
    logic [3:0]   ki;
    logic [15:0]  multiplicand;
    logic [15:0]  product_addend;
    logic [15:0]  product_sum;
    logic [15:0]  product_carry;
    logic [15:0]  partial_carry;
    logic [29:0]  work;
    logic [15:0]  divisor;
    logic [16:0]  remainder;
    logic [17:0]  trial;
    logic [17:0]  divisor_term;
    logic [9:0]   difference_low;
    logic [8:0]   difference_high0;
    logic [8:0]   difference_high1;
    logic [17:0]  difference;
    logic         saturated;
    logic [15:0]  quotient;

    logic [18:0]  error;
    logic [18:0]  magnitude;
    logic [41:0]  error_total;
    logic [41:0]  error_wide;
    logic [39:0]  integral;
    logic [41:0]  total;
    logic [41:0]  addend;
    logic         carry;
    logic [14:0]  digit_sum;
    logic [2:0]   hits;

    logic         average_load;
    logic         cm_load;
    logic         work_low_load;
    logic         work_high_load;
    logic         partial_load;
    logic         fill_load;
    logic         remainder_load;
    logic         error_load;
    logic         integral_load;
    logic         frequency_load;
    logic         total_load;
    logic         addend_load;

    // Nominal frequency words
    always_comb begin
        case (rate_code)
            2'd0:    nominal = 32'h7AA1_DBAA;
            2'd1:    nominal = 32'h7A82_7EDE;
            2'd2:    nominal = 32'h3D50_EDD5;
            default: nominal = 32'h3D41_3F6F;
        endcase
    end

    // Frame timing
    assign elapsed_now = frame_pulse ? 16'd0 : elapsed;
    assign cm_now      = frame_pulse ? frame_cm : cm_current;

    // Mean frame period over blocks of 8 frames
    // The first block also gives the mean after 1, 2 and 4 frames, so the loop can start after one frame.
    assign early        = ~settled & (frames == 3'd0 || frames == 3'd1 || frames == 3'd3);
    assign block_end    = frame_pulse & started & (frames == 3'd7);
    assign take         = block_end | (frame_pulse & started & early);
    assign frames_now   = (frame_pulse & started) ? frames + 3'd1 : frames;
    assign averaged_now = averaged | take;
    assign average_now  = take ? span_mean : average;

    // Span over 1, 2, 4 or 8 frames, saturating at 16 bits
    always_comb begin
        case (frames)
            3'd0:    span_mean = (span[18:16] != 3'd0) ? 16'hFFFF : span[15:0];
            3'd1:    span_mean = (span[18:17] != 2'd0) ? 16'hFFFF : span[16:1];
            3'd3:    span_mean = span[18] ? 16'hFFFF : span[17:2];
            default: span_mean = span[18:3];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed  <= 16'd0;
            span     <= 19'd0;
            frames   <= 3'd0;
            started  <= 1'b0;
            settled  <= 1'b0;
            averaged <= 1'b0;
        end else if (!writing) begin
            elapsed  <= 16'd0;
            span     <= 19'd0;
            frames   <= 3'd0;
            started  <= 1'b0;
            settled  <= 1'b0;
            averaged <= 1'b0;
        end else begin
            started  <= started | frame_pulse;
            settled  <= settled | block_end;
            frames   <= frames_now;
            averaged <= averaged_now;
            if (elapsed_now != 16'hFFFF) begin
                elapsed <= elapsed_now + 16'd1;
            end
            if (frame_pulse & (~started | block_end)) begin
                span <= 19'd1;
            end else if (span != 19'h7FFFF) begin
                span <= span + 19'd1;
            end
        end
    end

    // Mean period
    logic average_clk;

    assign average_load = ~writing | take;

    dsync_cgate u_average_gate (
        .clk     (clk),
        .en      (average_load || !rst_n),
        .test_en (scan_en),
        .gclk    (average_clk)
    );

    always_ff @(posedge average_clk or negedge rst_n) begin
        if (!rst_n) begin
            average <= 16'd0;
        end else if (!writing) begin
            average <= 16'd0;
        end else begin
            average <= span_mean;
        end
    end

    // Cm of the frame
    logic cm_clk;

    assign cm_load = ~writing | frame_pulse;

    dsync_cgate u_cm_gate (
        .clk     (clk),
        .en      (cm_load || !rst_n),
        .test_en (scan_en),
        .gclk    (cm_clk)
    );

    always_ff @(posedge cm_clk or negedge rst_n) begin
        if (!rst_n) begin
            cm_current <= 14'd0;
        end else if (!writing) begin
            cm_current <= 14'd0;
        end else begin
            cm_current <= frame_cm;
        end
    end

    // An EAV that arrives while the previous sample is still in work is skipped.
    assign sample = eav & running & (step == IDLE);

    // Multiplication step in carry-save form: the high half of the product is work[29:14] plus
    // partial_carry, and one full adder per bit takes in the multiplicand.
    assign product_addend = work[0] ? multiplicand : 16'd0;
    assign product_sum    = work[29:14] ^ partial_carry ^ product_addend;
    assign product_carry  = (work[29:14] & partial_carry)
                          | (work[29:14] & product_addend)
                          | (partial_carry & product_addend);

    // Non-restoring division step: the signed remainder's sign chooses add or subtract, and the
    // new sign gives the quotient bit, with no compare ahead of the adder. The high half is formed
    // for both carries from the low half.
    assign trial            = {remainder, work[29]};
    assign divisor_term     = {2'd0, divisor} ^ {18{~remainder[16]}};
    assign difference_low   = {1'b0, trial[8:0]} + {1'b0, divisor_term[8:0]} + {9'd0, ~remainder[16]};
    assign difference_high0 = trial[17:9] + divisor_term[17:9];
    assign difference_high1 = trial[17:9] + divisor_term[17:9] + 9'd1;
    assign difference       = {difference_low[9] ? difference_high1 : difference_high0, difference_low[8:0]};

    // Expected count saturates at 16 bits
    assign quotient = saturated ? 16'hFFFF : work[15:0];

    // Error terms
    assign error_total = {{23{total[18]}}, total[18:0]};
    assign error_wide  = {{23{error[18]}}, error};

    // All wide sums run 14 bits a cycle, lowest digit first, through total.
    assign digit_sum = {1'b0, total[13:0]} + {1'b0, addend[13:0]} + {14'd0, carry};

    // Sample sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step      <= IDLE;
            after     <= IDLE;
            count     <= 5'd0;
            sampled   <= 1'b0;
            offset    <= 15'd0;
            saturated <= 1'b0;
            hits      <= 3'd0;
            locked    <= 1'b0;
            lock_lost <= 1'b0;
        end else if (!running) begin
            step      <= IDLE;
            sampled   <= 1'b0;
            hits      <= 3'd0;
            locked    <= 1'b0;
            lock_lost <= 1'b0;
        end else begin
            lock_lost <= 1'b0;

            // The fill comes from registered counts one cycle behind the bytes. Its offset from
            // the target is registered, ready well before the OFFSET step.
            sampled <= sample;
            offset  <= {1'b0, sample_fill} - {1'b0, cfg_target};

            case (step)
                IDLE: begin
                    if (sample) begin
                        saturated <= 1'b0;
                        count     <= 5'd0;
                        step      <= averaged_now ? MULTIPLY : QUOTIENT;
                    end
                end

                // Cm times elapsed cycles, one multiplier bit a cycle
                MULTIPLY: begin
                    count <= count + 5'd1;
                    if (count == 5'd13) begin
                        count <= 5'd0;
                        step  <= RESOLVE;
                    end
                end

                // Carry-save high half resolved
                RESOLVE: begin
                    step <= PREPARE;
                end

                // A quotient of 16 bits or more shows in the top 14 bits alone,
                // and otherwise they are the remainder before the last 16 bits.
                PREPARE: begin
                    saturated <= {2'd0, work[29:16]} >= divisor;
                    step      <= DIVIDE;
                end

                // Divided by the mean frame period, one quotient bit a cycle
                DIVIDE: begin
                    count <= count + 5'd1;
                    if (count == 5'd15) begin
                        count <= 5'd0;
                        step  <= QUOTIENT;
                    end
                end

                // e = expected - bytes + fill - target
                QUOTIENT: begin
                    after <= OFFSET;
                    step  <= ADD;
                end

                OFFSET: begin
                    after <= ERROR;
                    step  <= ADD;
                end

                // Error, its magnitude and the integral step
                ERROR: begin
                    after <= SATURATE;
                    step  <= ADD;
                end

                // Integral saturates at 40 bits, lock detector, proportional step
                SATURATE: begin
                    if (!locked) begin
                        if (magnitude <= {3'd0, cfg_lockwin[15:0]}) begin
                            hits <= hits + 3'd1;
                            if (hits == 3'd7) begin
                                locked <= 1'b1;
                            end
                        end else begin
                            hits <= 3'd0;
                        end
                    end else if (magnitude > {3'd0, cfg_lockwin[31:16]}) begin
                        locked    <= 1'b0;
                        lock_lost <= 1'b1;
                        hits      <= 3'd0;
                    end
                    after <= INTEGRAL;
                    step  <= ADD;
                end

                INTEGRAL: begin
                    after <= UPDATE;
                    step  <= ADD;
                end

                // Three digits, total and addend shift down
                ADD: begin
                    count <= count + 5'd1;
                    if (count == 5'd2) begin
                        count <= 5'd0;
                        step  <= after;
                    end
                end

                UPDATE: begin
                    step <= IDLE;
                end

                default: begin
                    step <= IDLE;
                end
            endcase
        end
    end

    // Step enables
    // Each group below loads only in the steps of its enable, so the last arm of its choice
    // stands for the one step left (the sample in IDLE, DIVIDE or ADD).
    assign fill_load      = running & sampled;
    assign partial_load   = sample | (running & (step == MULTIPLY));
    assign work_low_load  = sample | (running & (step == MULTIPLY || step == PREPARE || step == DIVIDE));
    assign work_high_load = work_low_load | (running & (step == RESOLVE));
    assign remainder_load = running & (step == PREPARE || step == DIVIDE);
    assign error_load     = running & (step == ERROR);
    assign integral_load  = ~running | (step == SATURATE);
    assign frequency_load = ~running | (step == UPDATE);
    assign total_load     = running & (step == QUOTIENT || step == ERROR || step == SATURATE || step == ADD);
    assign addend_load    = running & (step == QUOTIENT || step == OFFSET || step == ERROR
                                       || step == SATURATE || step == INTEGRAL || step == ADD);

    // Frequency word held within 32 bits
    logic frequency_clk;

    dsync_cgate u_frequency_gate (
        .clk     (clk),
        .en      (frequency_load || !rst_n),
        .test_en (scan_en),
        .gclk    (frequency_clk)
    );

    always_ff @(posedge frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= 32'd0;
        end else if (!running) begin
            frequency <= rate_valid ? nominal : 32'd0;
        end else if (total[41]) begin
            frequency <= 32'd0;
        end else if (total[40:32] != 9'd0) begin
            frequency <= 32'hFFFF_FFFF;
        end else begin
            frequency <= total[31:0];
        end
    end

    // Sample inputs
    logic sample_clk;

    dsync_cgate u_sample_gate (
        .clk     (clk),
        .en      (sample || !rst_n),
        .test_en (scan_en),
        .gclk    (sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_bytes <= 16'd0;
            kp           <= 4'd0;
            ki           <= 4'd0;
            multiplicand <= 16'd0;
            divisor      <= 16'd0;
            divided      <= 1'b0;
        end else begin
            sample_bytes <= frame_bytes;
            kp           <= locked ? cfg_gain[11:8] : cfg_gain[3:0];
            ki           <= locked ? cfg_gain[15:12] : cfg_gain[7:4];
            multiplicand <= elapsed_now;
            divisor      <= average_now;
            divided      <= averaged_now;
        end
    end

    // Fill at the sample
    logic fill_clk;

    dsync_cgate u_fill_gate (
        .clk     (clk),
        .en      (fill_load || !rst_n),
        .test_en (scan_en),
        .gclk    (fill_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_fill <= 14'd0;
        end else begin
            sample_fill <= fill;
        end
    end

    // Partial carries
    logic partial_clk;

    dsync_cgate u_partial_gate (
        .clk     (clk),
        .en      (partial_load || !rst_n),
        .test_en (scan_en),
        .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_carry <= 16'd0;
        end else if (step == MULTIPLY) begin
            partial_carry <= product_carry;
        end else begin
            partial_carry <= 16'd0;
        end
    end

    // Work register, low half
    logic work_low_clk;

    dsync_cgate u_work_low_gate (
        .clk     (clk),
        .en      (work_low_load || !rst_n),
        .test_en (scan_en),
        .gclk    (work_low_clk)
    );

    always_ff @(posedge work_low_clk or negedge rst_n) begin
        if (!rst_n) begin
            work[13:0] <= 14'd0;
        end else begin
            case (step)
                MULTIPLY: work[13:0] <= {product_sum[0], work[13:1]};
                PREPARE:  work[13:0] <= 14'd0;
                DIVIDE:   work[13:0] <= {work[12:0], ~difference[17]};
                default:  work[13:0] <= cm_now;
            endcase
        end
    end

    // Work register, high half
    logic work_high_clk;

    dsync_cgate u_work_high_gate (
        .clk     (clk),
        .en      (work_high_load || !rst_n),
        .test_en (scan_en),
        .gclk    (work_high_clk)
    );

    always_ff @(posedge work_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            work[29:14] <= 16'd0;
        end else begin
            case (step)
                MULTIPLY: work[29:14] <= {1'b0, product_sum[15:1]};
                RESOLVE:  work[29:14] <= work[29:14] + partial_carry;
                PREPARE:  work[29:14] <= work[15:0];
                DIVIDE:   work[29:14] <= work[28:13];
                default:  work[29:14] <= 16'd0;
            endcase
        end
    end

    // Remainder
    logic remainder_clk;

    dsync_cgate u_remainder_gate (
        .clk     (clk),
        .en      (remainder_load || !rst_n),
        .test_en (scan_en),
        .gclk    (remainder_clk)
    );

    always_ff @(posedge remainder_clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 17'd0;
        end else if (step == PREPARE) begin
            remainder <= {3'd0, work[29:16]};
        end else begin
            remainder <= difference[16:0];
        end
    end

    // Error and its magnitude
    logic error_clk;

    dsync_cgate u_error_gate (
        .clk     (clk),
        .en      (error_load || !rst_n),
        .test_en (scan_en),
        .gclk    (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error     <= 19'd0;
            magnitude <= 19'd0;
        end else begin
            error     <= total[18:0];
            magnitude <= total[18] ? 19'd0 - total[18:0] : total[18:0];
        end
    end

    // Integral, saturating at 40 bits
    logic integral_clk;

    dsync_cgate u_integral_gate (
        .clk     (clk),
        .en      (integral_load || !rst_n),
        .test_en (scan_en),
        .gclk    (integral_clk)
    );

    always_ff @(posedge integral_clk or negedge rst_n) begin
        if (!rst_n) begin
            integral <= 40'd0;
        end else if (!running) begin
            integral <= 40'd0;
        end else if (total[41:39] != {3{total[41]}}) begin
            integral <= total[41] ? INTEGRAL_MIN : INTEGRAL_MAX;
        end else begin
            integral <= total[39:0];
        end
    end

    // Sum, shifting down a digit in ADD
    logic total_clk;

    dsync_cgate u_total_gate (
        .clk     (clk),
        .en      (total_load || !rst_n),
        .test_en (scan_en),
        .gclk    (total_clk)
    );

    always_ff @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
            total <= 42'd0;
        end else begin
            case (step)
                QUOTIENT: total <= {26'd0, divided ? quotient : sample_bytes};
                ERROR:    total <= {{2{integral[39]}}, integral};
                SATURATE: total <= {10'd0, nominal};
                default:  total <= {digit_sum[13:0], total[41:14]};
            endcase
        end
    end

    // Addend and digit carry
    logic addend_clk;

    dsync_cgate u_addend_gate (
        .clk     (clk),
        .en      (addend_load || !rst_n),
        .test_en (scan_en),
        .gclk    (addend_clk)
    );

    always_ff @(posedge addend_clk or negedge rst_n) begin
        if (!rst_n) begin
            addend <= 42'd0;
            carry  <= 1'b0;
        end else begin
            case (step)
                QUOTIENT: begin
                    addend <= ~{26'd0, sample_bytes};
                    carry  <= 1'b1;
                end
                OFFSET: begin
                    addend <= {{27{offset[14]}}, offset};
                    carry  <= 1'b0;
                end
                ERROR: begin
                    addend <= error_total <<< ki;
                    carry  <= 1'b0;
                end
                SATURATE: begin
                    addend <= error_wide <<< kp;
                    carry  <= 1'b0;
                end
                INTEGRAL: begin
                    addend <= {{10{integral[39]}}, integral[39:8]};
                    carry  <= 1'b0;
                end
                default: begin
                    addend <= {14'd0, addend[41:14]};
                    carry  <= digit_sum[14];
                end
            endcase
        end
    end

endmodule
