// -----------------------------------------------------------------------------
// dsync_status.sv  Channel sticky flags, restarts and status vector
// -----------------------------------------------------------------------------

module dsync_status (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,

    input  logic        overflow,
    input  logic        underflow,
    input  logic        lock_lost,
    input  logic [2:0]  clr_sticky,
    input  logic        lost,
    input  logic        clr_lost,

    input  logic        running,
    input  logic        locked,
    input  logic [13:0] fill,
    input  logic [15:0] line_length,

    output logic        restart,
    output logic [63:0] status
);

    logic [2:0]  event_set;
    logic [2:0]  sticky;
    logic        lost_sticky;
    logic        error;
    logic [15:0] restarts;

    // Errors are ignored while the restart they caused is in progress.
    assign error        = (overflow | underflow) & ~restart;
    assign event_set[0] = overflow & ~restart;
    assign event_set[1] = underflow & ~restart;
    assign event_set[2] = lock_lost;

    // Sticky flags, a new event wins over its clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky  <= 3'd0;
            restart <= 1'b0;
        end else begin
            sticky  <= event_set | (sticky & ~clr_sticky);
            restart <= error;
        end
    end

    // Restart counter
    logic restarts_clk;

    dsync_cgate u_restarts_gate (
        .clk     (clk),
        .en      ((error && restarts != 16'hFFFF) || !rst_n),
        .test_en (scan_en),
        .gclk    (restarts_clk)
    );

    always_ff @(posedge restarts_clk or negedge rst_n) begin
        if (!rst_n) begin
            restarts <= 16'd0;
        end else begin
            restarts <= restarts + 16'd1;
        end
    end

    // Stop without a flag: loss of rate valid or a beat with Cm unknown or 0 (release 1.2); a new
    // event wins over its clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_sticky <= 1'b0;
        end else begin
            lost_sticky <= lost | (lost_sticky & ~clr_lost);
        end
    end

    // Status vector
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 64'd0;
        end else begin
            status[2:0]   <= sticky;
            status[3]     <= running;
            status[4]     <= locked;
            status[5]     <= lost_sticky;
            status[15:6]  <= 10'd0;
            status[29:16] <= fill;
            status[31:30] <= 2'd0;
            status[47:32] <= line_length;
            status[63:48] <= restarts;
        end
    end

endmodule
