#!/bin/bash
# Sign-off's rtl check on the global-route and repaired-tree databases of
# another checkout's build, and on four copies of its global-route
# database with the like pins of wider gates exchanged (swap_like_pins.tcl,
# PINS=wide, seeds 1 to 4). Run from this checkout's root; CHECKOUT is the
# other checkout's root, whose build/flow holds 4_2_cts.odb and
# 5_1_global_route.odb, and whose RTL the check compares with. Writes the
# result lines to REPORT. REPORT_ONLY=1 writes the report again from the
# logs of an earlier run.
#
#   CHECKOUT=/path/to/clone REPORT=runs/NAME.txt bash runs/probes/rtl_random_other.sh
set -euo pipefail

probes=$(pwd)/runs/probes
: "${CHECKOUT:?CHECKOUT must name the root of the other checkout}"
: "${REPORT:?REPORT must name the report file}"
case $REPORT in
  /*) report=$REPORT ;;
  *) report=$(pwd)/$REPORT ;;
esac
cd "$CHECKOUT"
mkdir -p build/probes
names="global_route cts wide_1 wide_2 wide_3 wide_4"

if [ "${REPORT_ONLY:-0}" != 1 ]; then
  for stage in 4_2_cts 5_1_global_route; do
    test -f build/flow/$stage.odb || { echo "rtl_random_other: build/flow/$stage.odb is missing"; exit 1; }
  done
  cp $probes/rtl_on_database.toml build/probes/
  for seed in 1 2 3 4; do
    IN=build/flow/5_1_global_route.odb OUT=build/probes/wide_$seed.odb SEED=$seed SHARE=0.3 PINS=wide \
      openroad -no_init -exit -threads 1 $probes/swap_like_pins.tcl > /dev/null
  done
  for check in global_route:flow/5_1_global_route cts:flow/4_2_cts wide_1:probes/wide_1 \
               wide_2:probes/wide_2 wide_3:probes/wide_3 wide_4:probes/wide_4; do
    signoff run build/probes/rtl_on_database.toml -D db=${check#*:} --only rtl \
      --out build/signoff/probe_${check%%:*} > build/probes/${check%%:*}.log 2>&1 || true &
  done
  wait
fi

{
  echo "# Written by runs/probes/rtl_random_other.sh: sign-off's rtl check on the"
  echo "# build of the checkout at commit $(git rev-parse --short HEAD), on its repaired"
  echo "# clock trees (cts), its global-route database and four copies of that with"
  echo "# the like pins of wider gates exchanged (wide_N: seed N)."
  echo
  for name in $names; do
    line=$(grep -h -E '^(PASS|FAIL|ERROR) +rtl' build/probes/$name.log || true)
    if [ -z "$line" ]; then
      echo "rtl_random_other: no result line in build/probes/$name.log" >&2
      exit 1
    fi
    printf '%-14s %s\n' "$name" "$line"
    grep -h -E '^ +fail ' build/probes/$name.log | sed 's/^ */               /' || true
  done
} > "$report"
cat "$report"
