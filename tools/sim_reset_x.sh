#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# sim_reset_x.sh  Four-state check of the outputs after reset in Poppy
# -----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
exec tools/sim_x.sh dsync_tb +test=reset_x "$@"
