#!/bin/bash
set -euo pipefail

netlist=$1
folder=$2
inputs=$folder/in
rm -rf "$inputs"
mkdir -p "$inputs"

# REFERENCE
# A netlist with stitched chains drives scan_out, which the RTL ties low, so both sides lose it.
remove_ports=()
if [ -n "${EQUIV_SCAN:-}" ]; then
  remove_ports=(--remove-port scan_out)
fi
blackboxes=()
for module in ${EQUIV_BLACKBOXES:-}; do
  blackboxes+=(--blackbox "$module")
done
libraries=()
for library in $EQUIV_LIBS; do
  libraries+=(--lib "$library")
done
$EQUIV_SYNTH ref --top "$EQUIV_TOP" "${libraries[@]}" "${blackboxes[@]}" "${remove_ports[@]}" \
  --threads "$EQUIV_THREADS" --findings "$inputs/findings.txt" -o "$inputs/ref.v" $EQUIV_RTL \
  > "$folder/ref.log" 2>&1 || { tail -n 20 "$folder/ref.log"; exit 1; }

# NETLIST
if [ -n "${EQUIV_SCAN:-}" ]; then
  python3 "$(dirname "$0")/drop_ports.py" --top "$EQUIV_TOP" --port scan_out "$netlist" "$inputs/net.v"
else
  cp "$netlist" "$inputs/net.v"
fi
cp -r "$EQUIV_STAGES" "$inputs/stages"

# JOB
quoted() {
  local items=() item
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $EQUIV_CLOCKS)"
  # With two clocks the pulse guard must be off, so glitches and crossings go unchecked here
  if [ "$(wc -w <<< "$EQUIV_CLOCKS")" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "${EQUIV_SCAN:-}" ]; then
    echo "constants: {scan_en: 0, scan_mode: 0}"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_WALL"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$folder/job.yaml"
