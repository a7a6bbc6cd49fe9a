#!/bin/bash
# Register clock arrival of release 1.0's flat design, by mode:corner pair (all four unless given)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${RELEASE_1_1_BUILD:?RELEASE_1_1_BUILD must name the build folder of release 1.1}
out=$(realpath -m "${ANALYSIS_OUT:-$root/build/layout_analysis/hold}")
mkdir -p $out/logs $out/liberty

for pair in ${@:-shift:ff shift:ss func:ff func:ss}; do
  mode=${pair%:*}
  corner=${pair#*:}
  (cd $root && FLAT_BUILD=$build FLAT_MODE=$mode FLAT_CORNER=$corner HOLD_THREADS=2 HOLD_LIBERTY=$out/liberty \
    sta -no_init -exit $here/flat_latency.tcl) > $out/logs/latency_${mode}_$corner.log 2>&1
done
