#!/bin/bash
# Layout tool session for the checks: tools/pnr.sh SCRIPT.tcl
set -euo pipefail

exec laypnr -threads "${PNR_THREADS:-4}" -no_splash -exit "$@"
