#!/bin/bash
# =============================================================================
# xcheck.sh : four-state simulation of meter_top from power-up
# =============================================================================
# Usage: tools/xcheck.sh [RTL_DIR] [WORK_DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${2:-$root/build/xcheck}
mkdir -p "$work"

# Clock gate cell model
# The kit's Verilog model takes its inputs through timing-check nets that
# stay unknown without delays, so a plain latch and AND stand in for it.
cat > "$work/clock_gate_cell.sv" <<'EOF'
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# File list
{
  echo "$rtl/meter_pkg.sv"
  ls "$rtl"/macro/*.sv "$rtl"/common/*.sv
  ls "$rtl"/partition/*.sv
  ls "$rtl"/top/*.sv
  echo "$work/clock_gate_cell.sv"
  echo "$root/tb/meter_xcheck_tb.sv"
} > "$work/files.f"

# Four states, every variable starts unknown
set +e
poppy sim -f "$work/files.f" --top meter_xcheck_tb --seed 1 > "$work/xcheck.log" 2>&1
status=$?
set -e

grep -E "BENCH|four-state" "$work/xcheck.log" || true
if [ $status -ne 0 ] || [ "$(grep -v '^\s*$' "$work/xcheck.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "xcheck: FAIL (simulator exit $status, log $work/xcheck.log)"
  exit 1
fi
echo "xcheck: PASS"
