// -----------------------------------------------------------------------------
// dsync_reset_skew_tb.sv  Reset arrival skew across the ring crossings
// -----------------------------------------------------------------------------

// A reset pin of one domain reaches the flops that depend on it through
// paths of different delay, which a zero-delay run cannot show. At each
// moment that the reset_ring_skew and reset_core_skew runs announce, this
// wrapper models the slower path by holding one flop, or the status of the
// header that leaves the node, at its value from before the pin fell.
module dsync_reset_skew_tb;

    localparam real HOLD        = 0.3;
    localparam real RING_PERIOD = 40.0;

    dsync_tb bench ();

    // +skew_bad makes every case fail on any design: the write strobe is
    // forced at the clk_core edge ahead of the ring reset, or the read is
    // answered done with its data beats cleared. It serves only to show that
    // the checks fail.
    bit          bad;
    int          moments;
    logic [15:0] header_sent;

    function automatic void wrapper_fail(string message);
        $error("%s", message);
        bench.fail(message);
    endfunction

    function automatic bit at_edge(realtime expected);
        return $realtime - expected < 0.0005 && expected - $realtime < 0.0005;
    endfunction

    // -------------------------------------------------------------------------
    // Ring reset: one flop of the write handshake's core half cleared late
    // -------------------------------------------------------------------------

    task automatic ring_moment();
        int round;
        round = bench.skew_round;

        if (bad) begin
            #(bench.skew_edge - bench.period - HOLD - $realtime);
            force bench.dut.u_ring.u_regbank.wr_ack = 1'b0;
            #(2.0 * HOLD);
            release bench.dut.u_ring.u_regbank.wr_ack;
            $display("round %0d: wr_ack forced to 0 across the clk_core edge at %0.3f ns, ahead of the ring reset",
                     round, bench.skew_edge - bench.period);
            return;
        end

        // pre-reset values of an odd number of writes
        #(bench.skew_fall - 0.001 - $realtime);
        if (bench.dut.u_ring.u_regbank.wr_req_sync !== 1'b1 || bench.dut.u_ring.u_regbank.wr_ack !== 1'b1)
            wrapper_fail($sformatf("round %0d: wr_req_sync %b and wr_ack %b before the ring reset, 1 and 1 expected",
                                   round, bench.dut.u_ring.u_regbank.wr_req_sync, bench.dut.u_ring.u_regbank.wr_ack));
        if (round == 0)
            force bench.dut.u_ring.u_regbank.wr_req_sync = 1'b1;
        else
            force bench.dut.u_ring.u_regbank.wr_ack = 1'b1;

        @(posedge bench.clk_core);
        if (!at_edge(bench.skew_edge))
            wrapper_fail($sformatf("round %0d: clk_core edge at %0.3f ns, expected at %0.3f ns", round, $realtime,
                                   bench.skew_edge));
        if (bench.rst_ring_n !== 1'b0)
            wrapper_fail($sformatf("round %0d: rst_ring_n not low at the clk_core edge", round));
        #(HOLD);
        if (round == 0)
            release bench.dut.u_ring.u_regbank.wr_req_sync;
        else
            release bench.dut.u_ring.u_regbank.wr_ack;
        $display("round %0d: %s held at 1 from %0.3f to %0.3f ns, the ring reset falling at %0.3f ns", round,
                 round == 0 ? "wr_req_sync" : "wr_ack", bench.skew_fall - 0.001, $realtime, bench.skew_fall);
    endtask

    // -------------------------------------------------------------------------
    // Core reset: the header's status taken from before the fall
    // -------------------------------------------------------------------------

    task automatic core_moment();
        logic [3:0]  earlier;
        logic [15:0] header;

        #(bench.skew_fall - 0.001 - $realtime);
        earlier = bench.dut.u_ring.answer;
        if (earlier !== 4'd1)
            wrapper_fail($sformatf("answer %0d before the core reset fell, 1 expected", earlier));

        @(posedge bench.clk_ring);
        if (!at_edge(bench.skew_edge))
            wrapper_fail($sformatf("clk_ring edge at %0.3f ns, expected at %0.3f ns", $realtime, bench.skew_edge));
        #(0.001);
        header = bench.dut.u_ring.ring_out_data;
        if (header[15:8] != 8'h41)
            wrapper_fail($sformatf("ring_out_data %04h after the edge, not the header of the read", header));
        if (bad) begin
            force bench.dut.u_ring.read_value = 32'd0;
            earlier = 4'd1;
        end
        header_sent = {header[15:4], earlier};
        force bench.dut.u_ring.ring_out_data = header_sent;
        $display("header %04h left the node as %04h, the core reset falling at %0.3f ns", header, header_sent,
                 bench.skew_fall);

        #(RING_PERIOD - 0.101);
        release bench.dut.u_ring.ring_out_data;
        if (bad) begin
            #(2.0 * RING_PERIOD + 0.2);
            release bench.dut.u_ring.read_value;
        end
    endtask

    // -------------------------------------------------------------------------
    // Moments
    // -------------------------------------------------------------------------

    initial begin
        bad     = $test$plusargs("skew_bad");
        moments = 0;
        #1;
        if (bench.test != "reset_ring_skew" && bench.test != "reset_core_skew")
            wrapper_fail($sformatf("test %s announces no reset skew", bench.test));
        forever begin
            @(bench.skew_count);
            moments = moments + 1;
            if (bench.test == "reset_ring_skew")
                ring_moment();
            else
                core_moment();
        end
    end

    final begin
        if (moments != (bench.test == "reset_ring_skew" ? 2 : 1))
            $error("test %s: %0d reset skew moments modelled", bench.test, moments);
    end

endmodule
