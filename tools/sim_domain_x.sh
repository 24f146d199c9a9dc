#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# sim_domain_x.sh  Four-state power-down and power-up run in Poppy
# -----------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
exec tools/sim_x.sh dsync_domain_x_tb +test=domain "$@"
