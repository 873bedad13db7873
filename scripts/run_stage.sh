#!/usr/bin/env bash
# Runs one OpenROAD stage of a level, and fails on a constraint that matches nothing
set -euo pipefail
level=$1
stage=$2
script=$3
log=build/$level/logs/$stage.log
mkdir -p "build/$level/logs"

start=$SECONDS
if ! LEVEL=$level openroad -threads "${THREADS:-4}" -no_init -no_splash -exit "$script" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "$level $stage failed, see $log"
    exit 1
fi
if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$' "$log"; then
    echo "$level $stage: a constraint names an object that does not exist, see $log"
    exit 1
fi
echo "$level $stage done in $((SECONDS - start)) s"
