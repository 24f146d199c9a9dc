#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# sim_x.sh  Four-state testbench run in Poppy
# -----------------------------------------------------------------------------
# Usage: tools/sim_x.sh TOP PLUSARGS...
# DSYNC_DESIGN names another design description, such as the ECO's patched copy
# (build/dsync/eco/design.json), and DSYNC_RUN the run's folder under build/tb/poppy.
set -euo pipefail

cd "$(dirname "$0")/.."
top="$1"
shift

kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
design="${DSYNC_DESIGN:-design.json}"
work="build/tb/poppy/${DSYNC_RUN:-$top}"
mkdir -p "$work"

# kit models, then the design and the bench in the order design.json gives
{
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design"
    if [ "$top" != dsync_tb ]; then
        python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(os.path.dirname(d["bench"]["files"][0]))' "$design" \
          | sed "s|\$|/${top}.sv|"
    fi
} > "$work/files.f"

log="$work/sim.log"
status=0
poppy sim -DFUNCTIONAL --timescale 1ns/1ps --threads 4 -f "$work/files.f" --top "$top" \
    "$@" +period_ns=6.451 > "$log" 2>&1 || status=$?

grep -E "BENCH|FIGURE|VDD_SW" "$log" || true
if [ "$status" -ne 0 ] || [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "$top: four-state run failed, see $log"
    exit 1
fi
echo "$top: four-state run passed"
