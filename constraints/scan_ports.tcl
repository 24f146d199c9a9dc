# -----------------------------------------------------------------------------
# scan_ports.tcl  Scan port indices of each clock domain
# -----------------------------------------------------------------------------

# The constraints and the stitching step both read this count. scan_in[0] up to
# scan_in[scan_ring_chains - 1] and the scan_out of the same indices carry the
# clk_ring chains; every higher index carries a clk_core chain.
set scan_ring_chains 4
