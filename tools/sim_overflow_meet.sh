#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# sim_overflow_meet.sh  Overflow run with its last case watched in Poppy
# -----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
exec tools/sim_x.sh dsync_overflow_meet_tb +test=overflow "$@"
