#!/usr/bin/env bash
# usage: tools/simulate.sh TOP FILELIST [ARGS]
# four-state, from X; gate netlists run without their specify blocks
set -euo pipefail
exec poppy sim --top "$1" -f "$2" -nospecify --threads 1 --build-threads "${THREADS:-4}" "${@:3}"
