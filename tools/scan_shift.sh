#!/bin/sh
# =============================================================================
# scan_shift.sh : scan shift simulation of a netlist in poppy
# =============================================================================
# Usage: scan_shift.sh LEVEL OUT NETLIST... (cell Liberty in SCAN_CELL_LIBS)
set -e
level=$1
out=$2
shift 2
mkdir -p "$out"

# Cell models from Liberty
libs=""
for lib in $SCAN_CELL_LIBS; do
  libs="$libs --lib $lib"
done
test -n "$libs" || { echo "FAIL scan shift of $level: no cell Liberty given"; exit 1; }
gatesyn models $libs -o "$out/cells.v" > "$out/models.log" 2>&1 \
  || { tail -5 "$out/models.log"; echo "FAIL scan shift of $level: no cell models"; exit 1; }

# Clock gates get the latch model, one copy per master in the netlists
: > "$out/clock_gates.sv"
for gate in $(cat "$@" | grep -oE '^ *ICG[A-Za-z0-9_]+' | tr -d ' ' | sort -u); do
  sed "s/ICG_CELL/$gate/" checks/scan_clock_gate.sv >> "$out/clock_gates.sv"
done

# Scan flops on chains: every SDFH but the spares whose scan input is still
# tied, partitions counted per copy
flops=0
for netlist in "$@"; do
  count=$(awk '/^ *SDFH/ { inst = $2; block = "" }
    inst != "" { block = block $0 }
    inst != "" && /;/ { if (inst !~ /^\\?spare_/ || block !~ /\.SI\(spare_[0-9]+_low\)/) n++; inst = "" }
    END { print n + 0 }' "$netlist")
  copies=1
  if [ "$level" = meter_top ] && grep -q '^module meter_partition' "$netlist"; then
    copies=4
  fi
  flops=$((flops + copies * count))
done
echo "scan flops in the netlists: $flops"

# Build and run
poppy verilate --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module "scan_shift_${level#meter_}_tb" \
  --Mdir "$out/obj" -o scan_shift \
  "$out/cells.v" "$out/clock_gates.sv" rtl/macro/*.sv "$@" \
  checks/scan_shift_checker.sv "checks/scan_shift_${level#meter_}_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL scan shift of $level: the bench does not build"; exit 1; }
status=0
"$out/obj/scan_shift" +flops=$flops +verilator+rand+reset+2 > "$out/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|SCAN)' "$out/run.log" || tail -5 "$out/run.log"
test $status -eq 0 && grep -q '^SCAN SHIFT PASS' "$out/run.log"
