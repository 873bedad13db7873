#!/bin/bash
# Writes runs/RUN_excerpts.txt: short excerpts of a recorded run's reports, copied from build/
# and from the make's log, for the record of that run.
#   scripts/excerpts.sh RUN MAKE_LOG [TITLE]
# The release runs are read from build/release/LEVEL.log when they are there. A report that is
# missing, or that a command fails on, is written so, and the script then exits with 1.
set -u
run=${1:?run number}
log=${2:?make log}
title=${3:-"make -j3 THREADS=7 signoff from an empty build folder on a fresh clone"}
out=runs/${run}_excerpts.txt
missing=0

section() { printf '\n== %s\n' "$1"; }
show() {  # show FILE [COMMAND...]: the file through the command, or a line saying it is missing
    local file=$1; shift
    if [[ -s $file ]]; then
        if (($#)); then
            "$@" "$file" || { echo "FAILED: $* $file"; missing=1; }
        else
            cat "$file"
        fi
    else
        echo "MISSING: $file"
        missing=1
    fi
}

{
    echo "Run $run excerpts ($title), copied from build/ and the make log by scripts/excerpts.sh"

    section "sign-off verdicts (build/signoff_LEVEL.log, last line)"
    for level in dir_bank dir_tracker dir_slice; do
        show build/signoff_$level.log tail -n 1
    done

    section "sign-off figures (build/signoff/LEVEL/report.json)"
    for level in dir_bank dir_tracker dir_slice; do
        show build/signoff/$level/report.json python3 scripts/report_figures.py
    done

    section "register files against the registers (build/LEVEL/reports/cts_macro_clocks.rpt, eco_macro_clocks.rpt)"
    for level in dir_bank dir_tracker; do
        echo "-- $level"
        show build/$level/reports/cts_macro_clocks.rpt head -n 4
        show build/$level/reports/eco_macro_clocks.rpt head -n 2
    done

    section "slew stage (build/LEVEL/reports/drv_summary.rpt)"
    for level in dir_bank dir_tracker; do
        echo "-- $level"
        show build/$level/reports/drv_summary.rpt
    done

    section "top feeds (build/dir_slice/reports/eco_feed_swaps.rpt, eco_feeds.rpt)"
    show build/dir_slice/reports/eco_feed_swaps.rpt
    show build/dir_slice/reports/eco_feeds.rpt

    section "clock gate enables (make gate-timing, build/flat/gates.txt)"
    show build/flat/gates.txt

    section "make flat-timing (build/flat/MODE/CORNER/summary.rpt)"
    for mode in func bist shift; do
        for corner in slow fast; do
            show build/flat/$mode/$corner/summary.rpt
        done
    done
    for report in shift/slow/budgets.rpt func/fast/budgets.rpt func/slow/clock.rpt func/fast/clock.rpt; do
        echo "-- build/flat/$report"
        show build/flat/$report
    done

    section "the project's own checks (make log, $log)"
    show "$log" grep -E '^(IR |XCHECK|SCAN |FLAT |GATES? |dir_(bank|tracker|slice): every|make: \*\*\*|exit [0-9]+$)|rejects|fails on|stops on|passes the|is not signed off'

    section "release runs (build/release/LEVEL.log, last line)"
    for level in dir_bank dir_tracker dir_slice; do
        show build/release/$level.log tail -n 1
    done
} > "$out"
echo "wrote $out"
exit $missing
