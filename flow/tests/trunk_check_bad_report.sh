#!/bin/bash
# Test of the trunk check (flow/trunk_check.tcl) on two reports that it must
# not read: a line that is no part of a marker (FLW-0821) and a marker whose
# box names no layer (FLW-0822). Needs a built trunk database.
# usage: flow/tests/trunk_check_bad_report.sh RESULTS_DIR WORK_DIR
# RESULTS_DIR holds 5_2_trunks.odb and 5_1_grt.sdc; WORK_DIR takes the logs.
# Passes when each run fails with its own error code.
set -u
results=$(realpath "$1")
work=$(mkdir -p "$2" && realpath "$2")
root=$(cd "$(dirname "$0")/../.." && pwd)
status=0
for case in "unread_line FLW-0821" "unread_marker FLW-0822"; do
  set -- $case
  mkdir -p "$work/logs" "$work/reports" "$work/objects" "$work/results"
  make --no-print-directory -C "$root" -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/flow/config_backend.mk" WORK_HOME="$work" \
    RESULTS_DIR="$results" LOG_DIR="$work/logs" REPORTS_DIR="$work/reports" \
    OBJECTS_DIR="$work/objects" NUM_CORES=2 SHELL=/bin/bash \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R" \
    run RUN_SCRIPT="$root/flow/tests/trunk_check_bad_report.tcl" RUN_LOG_NAME_STEM="$1" \
    TRUNK_CHECK_IN=5_2_trunks.odb TRUNK_CHECK_OUT="$work/results/$1.odb" \
    TRUNK_CHECK_FOUND="$work/$1_found.txt" BAD_REPORT="$root/flow/tests/$1.rpt" \
    > "$work/$1.out" 2>&1
  rc=$?
  if [ $rc -ne 0 ] && grep -q "ERROR $2" "$work/$1.out" && [ ! -e "$work/results/$1.odb" ]; then
    echo "PASS $1: failed with $(grep -m1 "ERROR $2" "$work/$1.out")"
  else
    echo "FAIL $1: exit $rc, no $2 in $work/$1.out, or a database was written"
    status=1
  fi
done
exit $status
