#!/usr/bin/env bash
# Lockstep simulation of the RTL against a netlist of the flow. Writes the
# netlist as one flat module of Yosys gates (checks/rtl_lockstep_netlist.tcl),
# compiles it with tb/rtl_lockstep_tb.sv, the SRAM models and the RTL in
# Icarus Verilog, and runs the bench once for each seed, the runs side by
# side.
#
# Usage: checks/rtl_lockstep.sh WORK_FOLDER NETLIST RTL_FILE...
#
# Environment: PLATFORM (the kit's platform folder, default
# $FLOW_HOME/platforms/asap7), LOCKSTEP_SEEDS (default "1 2 3 4"),
# LOCKSTEP_CYCLES (clk cycles of each run, default 20000),
# LOCKSTEP_TIMEOUT (seconds for each step, default 1800) and FAULT (passed
# to the Yosys script, for the check's own test).
#
# Writes netlist.v, yosys.log, compile.log and run_SEED.log into
# WORK_FOLDER, and exits 0 only when every run ends with its PASS line. A
# missing tool or file, a failed step, a crash, a time-out or a run without
# a result is a failure.
set -euo pipefail

bench=tb/rtl_lockstep_tb.sv
models=(tb/models/fakeram7_64x21.v tb/models/fakeram7_256x32.v)
script=checks/rtl_lockstep_netlist.tcl
platform=${PLATFORM:-${FLOW_HOME:-}/platforms/asap7}
seeds=${LOCKSTEP_SEEDS:-1 2 3 4}
cycles=${LOCKSTEP_CYCLES:-20000}
timeout_seconds=${LOCKSTEP_TIMEOUT:-1800}

fail() {
  echo "rtl lockstep: fail: $*"
  exit 1
}

if [ $# -lt 3 ]; then
  fail "usage: $0 WORK_FOLDER NETLIST RTL_FILE..."
fi
work=$1
netlist=$2
shift 2
rtl=("$@")

for tool in yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$bench" "${models[@]}" "$script" tb/models/sim_clock_gate.v "$netlist" "${rtl[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done
[ -d "$platform/lib/NLDM" ] || fail "no Liberty folder in the platform folder '$platform'"
[ -n "$seeds" ] || fail "no seed given"

mkdir -p "$work"
rm -f "$work"/netlist.v "$work"/yosys.log "$work"/compile.log "$work"/lockstep.vvp "$work"/run_*.log

# The netlist as Yosys gates
status=0
NETLIST=$netlist OUT=$work/netlist.v PLATFORM=$platform FAULT=${FAULT:-} \
  timeout "$timeout_seconds" yosys -q -l "$work/yosys.log" -c "$script" > "$work/yosys.out" 2>&1 || status=$?
cat "$work/yosys.out"
if [ "$status" -ne 0 ] || [ ! -s "$work/netlist.v" ]; then
  fail "the netlist was not written (exit status $status), see $work/yosys.log"
fi

# Compilation
status=0
timeout "$timeout_seconds" iverilog -g2012 -s rtl_lockstep_tb -o "$work/lockstep.vvp" \
  "$bench" "${models[@]}" "${rtl[@]}" "$work/netlist.v" > "$work/compile.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  fail "compilation failed (exit status $status), see $work/compile.log"
fi

# One run for each seed, side by side
pids=()
for seed in $seeds; do
  timeout "$timeout_seconds" vvp -n "$work/lockstep.vvp" +seed="$seed" +cycles="$cycles" \
    > "$work/run_$seed.log" 2>&1 &
  pids+=($!)
done

problems=0
index=0
for seed in $seeds; do
  status=0
  wait "${pids[$index]}" || status=$?
  index=$((index + 1))
  log=$work/run_$seed.log
  grep -e '^rtl_lockstep_tb: ' "$log" | head -n 24 || true
  if [ "$status" -eq 124 ]; then
    echo "rtl lockstep: fail: seed $seed took more than $timeout_seconds s, see $log"
    problems=$((problems + 1))
  elif grep -q -e '^rtl_lockstep_tb: FAIL: ' "$log"; then
    echo "rtl lockstep: fail: seed $seed, the netlist differs from the RTL, see $log"
    problems=$((problems + 1))
  elif [ "$status" -ne 0 ] || ! grep -q -e '^rtl_lockstep_tb: PASS: ' "$log"; then
    echo "rtl lockstep: fail: seed $seed ended without a result (exit status $status), see $log"
    problems=$((problems + 1))
  fi
done

if [ "$problems" -ne 0 ]; then
  exit 1
fi
echo "rtl lockstep: pass: $(echo $seeds | wc -w) runs of $cycles cycles"
