#!/bin/bash
# Sign-off's rtl check on the flow's stage databases and on copies of the
# global-route database whose logic is unchanged (like pins exchanged, gate
# clones taken out), sign-off's equiv between such netlists, and its
# gatesim (the bench on the netlist) on the global-route database; then
# the rtl check on two failing databases with one input port more held at
# 0 in the random runs (axi_awvalid: no register writes, so no BIST start;
# cmd_valid: no commands). Writes the
# check's result lines to runs/r27_rtl_random.txt. Needs the flow's
# databases from 1_synth to 5_1_global_route in build/flow. Six checks run
# side by side; the whole probe takes about 30 minutes. REPORT_ONLY=1
# writes the report again from the logs of an earlier probe.
#
#   bash runs/probes/rtl_random.sh
set -euo pipefail

PROBE=build/probes
REPORT=runs/r27_rtl_random.txt
CONFIG=runs/probes/rtl_on_database.toml
mkdir -p $PROBE
for stage in 1_synth 4_1_scan 4_2_cts_tree 4_2_cts 5_1_global_route; do
  test -f build/flow/$stage.odb || { echo "rtl_random: build/flow/$stage.odb is missing"; exit 1; }
done

variants="undo_none undo_all undo_0_2 undo_3_5 undo_6_8 undo_9_10 undo_0_10 undo_11_last
  wide_1 wide_2 wide_3 wide_4 narrow_1 narrow_2 narrow_3 narrow_4"

openroad_run() {
  openroad -no_init -exit -threads 1 "$@" > /dev/null
}

if [ "${REPORT_ONLY:-0}" != 1 ]; then
# The exchanges between the tree stage and global route, from the netlists
# that sign-off writes out of each database
rtl_check() {
  local name=$1 db=$2
  signoff run $CONFIG -D db=$db --only rtl --out build/signoff/probe_$name > $PROBE/$name.log 2>&1 || true
}
rtl_check cts flow/4_2_cts &
rtl_check global_route flow/5_1_global_route &
wait
python3 runs/probes/pin_changes.py build/signoff/probe_cts/layout/final.v \
  build/signoff/probe_global_route/layout/final.v --exchanges $PROBE/exchanges.txt > $PROBE/pin_changes.txt
count=$(wc -l < $PROBE/exchanges.txt)
last=$((count - 1))

# Copies of the global-route database
undo() {
  IN=build/flow/5_1_global_route.odb OUT=$PROBE/$1.odb CHANGES=$PROBE/exchanges.txt CHOSEN=$2 \
    openroad_run runs/probes/undo_pin_changes.tcl
}
swap() {
  IN=build/flow/5_1_global_route.odb OUT=$PROBE/$1.odb SEED=$2 SHARE=0.3 PINS=$3 \
    openroad_run runs/probes/swap_like_pins.tcl
}
undo undo_none ""
undo undo_all "$(seq -s, 0 $last)"
undo undo_0_2 0,1,2
undo undo_3_5 3,4,5
undo undo_6_8 6,7,8
undo undo_9_10 9,10
undo undo_0_10 "$(seq -s, 0 10)"
undo undo_11_last "$(seq -s, 11 $last)"
for seed in 1 2 3 4; do
  swap wide_$seed $seed wide
  swap narrow_$seed $seed narrow
done

checks="synth:flow/1_synth scan:flow/4_1_scan cts_tree:flow/4_2_cts_tree"
for variant in $variants; do
  checks="$checks $variant:probes/$variant"
done
running=0
for check in $checks; do
  rtl_check ${check%%:*} ${check#*:} &
  running=$((running + 1))
  if [ $running -ge 6 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# equiv: the global-route netlist against the tree stage's and against wide_1's
equiv_check() {
  signoff run $CONFIG -D db=flow/5_1_global_route -D synth=$2 --only equiv \
    --out build/signoff/probe_equiv_$1 > $PROBE/equiv_$1.log 2>&1 || true
}
equiv_check cts build/signoff/probe_cts/layout/final.v &
equiv_check wide_1 build/signoff/probe_wide_1/layout/final.v &
signoff run $CONFIG -D db=flow/5_1_global_route --only gatesim \
  --out build/signoff/probe_gatesim > $PROBE/gatesim.log 2>&1 || true &
wait

# The rtl check with one more input port held at 0
for port in axi_awvalid cmd_valid; do
  sed "s/hold = { scan_en = 0, scan_mode = 0 }/hold = { scan_en = 0, scan_mode = 0, $port = 0 }/" \
    $CONFIG > $PROBE/hold_$port.toml
  grep -q "$port = 0" $PROBE/hold_$port.toml || { echo "rtl_random: no hold line in $CONFIG"; exit 1; }
  for check in global_route:flow/5_1_global_route wide_4:probes/wide_4; do
    signoff run $PROBE/hold_$port.toml -D db=${check#*:} --only rtl \
      --out build/signoff/probe_hold_${port}_${check%%:*} > $PROBE/hold_${port}_${check%%:*}.log 2>&1 || true &
  done
done
wait
fi
test -s $PROBE/exchanges.txt || { echo "rtl_random: $PROBE/exchanges.txt is missing"; exit 1; }
count=$(wc -l < $PROBE/exchanges.txt)

result() {
  local line
  line=$(grep -h -E '^(PASS|FAIL|ERROR) +(rtl|equiv|gatesim)' $PROBE/$1.log || true)
  if [ -z "$line" ]; then
    echo "rtl_random: no result line in $PROBE/$1.log" >&2
    exit 1
  fi
  printf '%-14s %s\n' "$1" "$line"
  grep -h -E '^ +fail ' $PROBE/$1.log | sed 's/^ */               /' || true
}
{
  echo "# Written by runs/probes/rtl_random.sh: sign-off's rtl check (signoff run"
  echo "# $CONFIG --only rtl) on the flow's stage databases of the"
  echo "# build and on copies of its global-route database whose logic is unchanged,"
  echo "# sign-off's equiv between the global-route netlist and two others, and"
  echo "# its gatesim (the bench on the synthesized and global-route netlists)."
  echo "# undo_*: gate clones taken out and the numbered like-pin exchanges of"
  echo "# $PROBE/exchanges.txt undone ($count exchanges between the tree stage and"
  echo "# global route); wide_N and narrow_N: swap_like_pins.tcl with seed N."
  echo
  test -s $PROBE/pin_changes.txt || { echo "rtl_random: $PROBE/pin_changes.txt is missing" >&2; exit 1; }
  sed -n '/^pins with another driver/,$p' $PROBE/pin_changes.txt
  echo "exchanges, numbered for undo_*:"
  awk '{ printf "  %2d %s %s %s\n", NR - 1, $1, $2, $3 }' $PROBE/exchanges.txt
  echo
  for name in synth scan cts_tree cts global_route $variants; do
    result $name
  done
  echo
  result equiv_cts
  result equiv_wide_1
  result gatesim
  echo
  for port in axi_awvalid cmd_valid; do
    result hold_${port}_global_route
    result hold_${port}_wide_4
  done
} > $REPORT
cat $REPORT
