#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# sim_reset_skew.sh  Reset skew across the ring crossings in Poppy
# -----------------------------------------------------------------------------
# Usage: tools/sim_reset_skew.sh TEST PLUSARGS...
set -euo pipefail

cd "$(dirname "$0")/.."
test="$1"
shift

export DSYNC_RUN="${DSYNC_RUN:-$test}"
exec tools/sim_x.sh dsync_reset_skew_tb +test="$test" "$@"
