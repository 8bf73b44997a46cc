#!/bin/bash
# Arguments: top, file list, then plusargs or library files (-v FILE).
set -uo pipefail
top=$1
files=$2
shift 2
exec poppy sim -f "$files" --top "$top" -nospecify --threads "${SIM_THREADS:-3}" "$@"
