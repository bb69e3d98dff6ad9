#!/usr/bin/env bash
# Four-state reset check of realgar_msu. Compiles tb/reset_x_tb.sv with the
# SRAM models and the given RTL in Icarus Verilog, runs it, and compares the
# bench's list of outputs with the output ports of the top, so that an output
# added to the top cannot go unchecked.
#
# Usage: checks/reset_x.sh WORK_FOLDER RTL_FILE...
#
# The top is the RTL file named realgar_msu.v. The script writes
# compile.log, simulation.log and ports.diff into WORK_FOLDER and exits 0
# only when the simulation ends with its PASS line and the two lists of
# outputs agree. A missing tool or file, a failed compilation, a crash or a
# time-out (RESET_X_TIMEOUT seconds, 300 by default) is a failure.
set -euo pipefail

bench=tb/reset_x_tb.sv
models=(tb/models/fakeram7_64x21.v tb/models/fakeram7_256x32.v)
timeout_seconds=${RESET_X_TIMEOUT:-300}

fail() {
  echo "reset x: fail: $*"
  exit 1
}

if [ $# -lt 2 ]; then
  fail "usage: $0 WORK_FOLDER RTL_FILE..."
fi
work=$1
shift
rtl=("$@")

for tool in iverilog vvp timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$bench" "${models[@]}" "${rtl[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done
top=
for file in "${rtl[@]}"; do
  if [ "$(basename "$file")" = realgar_msu.v ]; then
    top=$file
  fi
done
[ -n "$top" ] || fail "realgar_msu.v is not among the RTL files"

mkdir -p "$work"
rm -f "$work/reset_x.vvp" "$work/compile.log" "$work/simulation.log" "$work/ports.diff"

# Compilation
if ! iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" "$bench" "${models[@]}" "${rtl[@]}" \
    > "$work/compile.log" 2>&1; then
  fail "compilation failed, see $work/compile.log"
fi

# Simulation
status=0
timeout "$timeout_seconds" vvp -n "$work/reset_x.vvp" > "$work/simulation.log" 2>&1 || status=$?

# The results of the bench, without its notes
grep -e '^reset_x_tb: case [0-9]*[: ]' "$work/simulation.log" | grep -v -e ': note: ' || true
grep -e '^reset_x_tb: \(PASS\|FAIL\|error\)' "$work/simulation.log" || true

problems=0

# Outputs of the top (name and width) against the outputs the bench lists
awk '$1 == "output" {
  name = $NF
  sub(/[,;]$/, "", name)
  width = 1
  if (match($0, /\[[0-9]+:[0-9]+\]/)) {
    split(substr($0, RSTART + 1, RLENGTH - 2), range, ":")
    width = range[1] - range[2] + 1
  } else if (index($0, "[") > 0) {
    width = "unknown"
  }
  print name, width
}' "$top" | sort > "$work/ports_rtl.txt"
sed -n 's/^reset_x_tb: output \([^ ]*\) \([0-9]*\) .*/\1 \2/p' "$work/simulation.log" | sort > "$work/ports_bench.txt"
if [ ! -s "$work/ports_rtl.txt" ]; then
  echo "reset x: fail: no output ports found in $top"
  problems=$((problems + 1))
elif [ ! -s "$work/ports_bench.txt" ]; then
  echo "reset x: fail: the simulation did not list the outputs"
  problems=$((problems + 1))
elif ! diff "$work/ports_rtl.txt" "$work/ports_bench.txt" > "$work/ports.diff"; then
  echo "reset x: fail: the outputs listed by the bench differ from those of $top (< top, > bench):"
  cat "$work/ports.diff"
  problems=$((problems + 1))
else
  echo "reset x: the bench lists all $(wc -l < "$work/ports_rtl.txt") outputs of $top"
fi

# Simulation result
if [ "$status" -eq 124 ]; then
  echo "reset x: fail: the simulation took more than $timeout_seconds s, see $work/simulation.log"
  problems=$((problems + 1))
elif grep -q -e '^reset_x_tb: FAIL: ' "$work/simulation.log"; then
  echo "reset x: fail: unknown control outputs after reset, see $work/simulation.log"
  problems=$((problems + 1))
elif [ "$status" -ne 0 ] || ! grep -q -e '^reset_x_tb: PASS: ' "$work/simulation.log"; then
  echo "reset x: fail: the simulation ended without a result (exit status $status), see $work/simulation.log"
  problems=$((problems + 1))
fi

if [ "$problems" -ne 0 ]; then
  exit 1
fi
echo "reset x: pass"
