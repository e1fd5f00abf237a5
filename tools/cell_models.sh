#!/usr/bin/env bash
# usage: tools/cell_models.sh OUT LIBERTY...
# models without delays; clock gates get none and are written by the caller
set -euo pipefail
out=$1
shift
exec gatesyn models $(printf -- '--lib %s ' "$@") -o "$out"
