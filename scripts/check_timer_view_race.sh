#!/bin/bash
# Starts 18 Tcl sessions at once, as the hand-off views do, each making the register Liberty
# copy through timer_view of the given flow/common.tcl, and fails if any session fails or the
# copy differs from one made alone.
# Usage: scripts/check_timer_view_race.sh [COMMON_TCL]
set -u
common=${1:-flow/common.tcl}
lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
work=${RACE_DIR:-build/timer_view_race}
[ -f "$lib" ] || { echo "TIMER VIEW RACE FAIL: $lib not found"; exit 1; }
command -v tclsh > /dev/null || { echo "TIMER VIEW RACE FAIL: no tclsh"; exit 1; }
rm -rf "$work" && mkdir -p "$work"
sed -n '/^proc timer_view/,/^}/p' "$common" > "$work/proc.tcl"
grep -q '^proc timer_view' "$work/proc.tcl" || { echo "TIMER VIEW RACE FAIL: no timer_view in $common"; exit 1; }
printf 'source %s\nputs [timer_view $::env(LIB)]\n' "$work/proc.tcl" > "$work/run.tcl"
FLOW_BUILD=$work/alone LIB=$lib tclsh "$work/run.tcl" > "$work/alone.out" 2>&1 \
  || { echo "TIMER VIEW RACE FAIL: the copy made alone failed"; cat "$work/alone.out"; exit 1; }
reference=$(cat "$work/alone.out")
for i in $(seq 18); do
  ( FLOW_BUILD=$work/together LIB=$lib timeout 120 tclsh "$work/run.tcl" > "$work/$i.out" 2>&1
    echo $? > "$work/$i.rc" ) &
done
wait
failed=0
for i in $(seq 18); do
  [ "$(cat "$work/$i.rc" 2>/dev/null)" = 0 ] || { failed=$((failed + 1)); head -n 1 "$work/$i.out"; }
done
copy=$work/together/liberty/$(basename "$lib")
if ! cmp -s "$copy" "$reference"; then
  echo "TIMER VIEW RACE FAIL: the copy made side by side differs from the one made alone"; exit 1
fi
if [ $failed -gt 0 ]; then
  echo "TIMER VIEW RACE FAIL: $failed of 18 sessions failed"; exit 1
fi
echo "TIMER VIEW RACE PASS: 18 sessions side by side, one copy, equal to the one made alone"
