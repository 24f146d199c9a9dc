// -----------------------------------------------------------------------------
// dsync_chan.sv  One client channel from bus to serializer
// -----------------------------------------------------------------------------

module dsync_chan #(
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
    input  logic [1:0]   rate_code,

    input  logic [13:0]  cfg_target,
    input  logic [15:0]  cfg_gain,
    input  logic [31:0]  cfg_lockwin,
    input  logic [2:0]   clr_sticky,
    input  logic         clr_lost,

    output logic         ser_valid,
    output logic [39:0]  ser_data,
    output logic [31:0]  ser_freq,
    output logic [63:0]  status
);

    logic        restart;
    logic        writing;
    logic        lost;
    logic [4:0]  accept_count;
    logic [1:0]  write_valid;
    logic [9:0]  write_word;
    logic [7:0]  write_second;
    logic [3:0]  write_bank;
    logic [63:0] write_data0;
    logic [63:0] write_data1;
    logic        frame_pulse;
    logic [13:0] frame_cm;
    logic [15:0] frame_bytes;

    logic        fetch_enable;
    logic        fetch;
    logic        read_valid;
    logic [63:0] read_data;
    logic        reading;
    logic [13:0] fill;
    logic        overflow;

    logic        running;
    logic        underflow;
    logic [31:0] frequency;

    logic        eav;
    logic [15:0] line_length;
    logic        locked;
    logic        lock_lost;

    // Write port
    dsync_pack #(
        .CHAN (CHAN)
    ) pack (
        .clk          (clk),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .bus_valid    (bus_valid),
        .bus_chan     (bus_chan),
        .bus_fp       (bus_fp),
        .bus_cm       (bus_cm),
        .bus_count    (bus_count),
        .bus_data     (bus_data),
        .rate_valid   (rate_valid),
        .restart      (restart),
        .writing      (writing),
        .lost         (lost),
        .accept_count (accept_count),
        .write_valid  (write_valid),
        .write_word   (write_word),
        .write_second (write_second),
        .write_bank   (write_bank),
        .write_data0  (write_data0),
        .write_data1  (write_data1),
        .frame_pulse  (frame_pulse),
        .frame_cm     (frame_cm),
        .frame_bytes  (frame_bytes)
    );

    // Line buffer
    dsync_linebuf linebuf (
        .clk          (clk),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .restart      (restart),
        .writing      (writing),
        .accept_count (accept_count),
        .write_valid  (write_valid),
        .write_word   (write_word),
        .write_second (write_second),
        .write_bank   (write_bank),
        .write_data0  (write_data0),
        .write_data1  (write_data1),
        .cfg_target   (cfg_target),
        .fetch_enable (fetch_enable),
        .fetch        (fetch),
        .read_valid   (read_valid),
        .read_data    (read_data),
        .reading      (reading),
        .fill         (fill),
        .overflow     (overflow)
    );

    // Output
    dsync_readout readout (
        .clk          (clk),
        .scan_en      (scan_en),
        .rst_n        (rst_n),
        .restart      (restart),
        .reading      (reading),
        .fetch        (fetch),
        .read_valid   (read_valid),
        .read_data    (read_data),
        .frequency    (frequency),
        .fetch_enable (fetch_enable),
        .running      (running),
        .underflow    (underflow),
        .ser_valid    (ser_valid),
        .ser_data     (ser_data),
        .ser_freq     (ser_freq)
    );

    // Line timing from the output stream
    dsync_trs trs (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .running     (running),
        .pair_valid  (ser_valid),
        .pair_data   (ser_data),
        .eav         (eav),
        .line_length (line_length)
    );

    // Jitter filter
    dsync_loop loop (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .writing     (writing),
        .running     (running),
        .rate_valid  (rate_valid),
        .rate_code   (rate_code),
        .frame_pulse (frame_pulse),
        .frame_cm    (frame_cm),
        .frame_bytes (frame_bytes),
        .fill        (fill),
        .eav         (eav),
        .cfg_target  (cfg_target),
        .cfg_gain    (cfg_gain),
        .cfg_lockwin (cfg_lockwin),
        .frequency   (frequency),
        .locked      (locked),
        .lock_lost   (lock_lost)
    );

    // Status
    dsync_status status_block (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .overflow    (overflow),
        .underflow   (underflow),
        .lock_lost   (lock_lost),
        .clr_sticky  (clr_sticky),
        .lost        (lost),
        .clr_lost    (clr_lost),
        .running     (running),
        .locked      (locked),
        .fill        (fill),
        .line_length (line_length),
        .restart     (restart),
        .status      (status)
    );

endmodule
