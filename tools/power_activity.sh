#!/bin/sh
# =============================================================================
# power_activity.sh : switching activity of a netlist from poppy, as SAIF
# =============================================================================
# Usage: power_activity.sh OUT BENCH_TOP "BENCH_FILES" "PLUSARGS" NETLIST...
# (cell Liberty in POWER_CELL_LIBS)
set -e
out=$1
bench=$2
bench_files=$3
plusargs=$4
shift 4
mkdir -p "$out"
rm -f "$out/activity.saif" "$out/raw.saif" "$out/window.txt"

for netlist in "$@"; do
  test -s "$netlist" || { echo "FAIL activity of $bench: netlist $netlist can't be read"; exit 1; }
done

# Cell models from Liberty
libs=""
for lib in $POWER_CELL_LIBS; do
  libs="$libs --lib $lib"
done
test -n "$libs" || { echo "FAIL activity of $bench: no cell Liberty given"; exit 1; }
gatesyn models $libs -o "$out/cells.v" > "$out/models.log" 2>&1 \
  || { tail -5 "$out/models.log"; echo "FAIL activity of $bench: no cell models"; exit 1; }

# Clock gates get the latch model, one copy per master in the netlists
: > "$out/clock_gates.sv"
for gate in $(cat "$@" | grep -oE '^ *ICG[A-Za-z0-9_]+' | tr -d ' ' | sort -u); do
  sed "s/ICG_CELL/$gate/" checks/scan_clock_gate.sv >> "$out/clock_gates.sv"
done

# Build and run
poppy verilate --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --trace-saif --trace-underscore --top-module "$bench" \
  --Mdir "$out/obj" -o power_bench \
  "$out/cells.v" "$out/clock_gates.sv" rtl/macro/*.sv "$@" $bench_files > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL activity of $bench: the bench does not build"; exit 1; }
status=0
(cd "$out" && ./obj/power_bench $plusargs +verilator+rand+reset+2 > run.log 2>&1) || status=$?
grep -E '^(PASS|FAIL|BENCH|POWER)' "$out/run.log" || tail -5 "$out/run.log"
test $status -eq 0 || { echo "FAIL activity of $bench: the run ended with status $status"; exit 1; }
if grep -q '^BENCH FAIL' "$out/run.log"; then
  echo "FAIL activity of $bench: the bench failed"
  exit 1
fi

# The window opens at the bench's $dumpvars, but the SAIF counts its DURATION
# and the T0 of every net from time zero. Both are cut back to the window
# here, which leaves the toggle counts as written.
start=$(sed -n 's/^POWER WINDOW FROM \([0-9]*\) ps$/\1/p' "$out/run.log" | tail -1)
test -n "$start" || { echo "FAIL activity of $bench: the bench printed no window"; exit 1; }
mv "$out/activity.saif" "$out/raw.saif" 2>/dev/null \
  || { echo "FAIL activity of $bench: no SAIF written"; exit 1; }
grep -q '^(TIMESCALE 1ps)' "$out/raw.saif" \
  || { echo "FAIL activity of $bench: the SAIF is not in picoseconds"; exit 1; }
awk -v start="$start" '
  /^\(DURATION [0-9]+\)/ { duration = $2 + 0; printf "(DURATION %d)\n", duration - start; next }
  /\(T0 [0-9]+\)/ { match($0, /\(T0 [0-9]+\)/); t0 = substr($0, RSTART + 4, RLENGTH - 5) - start;
    if (t0 < 0) { print "negative T0 after the cut: " $0 > "/dev/stderr"; exit 1 }
    $0 = substr($0, 1, RSTART - 1) "(T0 " t0 ")" substr($0, RSTART + RLENGTH) }
  { print }' "$out/raw.saif" > "$out/activity.saif" \
  || { echo "FAIL activity of $bench: the SAIF window can't be cut"; exit 1; }
window="from $start ps, $(sed -n 's/^(DURATION \([0-9]*\))/\1/p' "$out/activity.saif") ps long"
echo "$window" > "$out/window.txt"
echo "window $window"
rm -f "$out/raw.saif"
