#!/bin/sh
# One clock-tree session at SS: run.sh BUILD LEVEL MODE [NAME], data in NAME (default data) of the output folder
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$(realpath "$1") || exit 1
level=$2
mode=$3
name=${4:-data}
out=$(realpath -m "${ANALYSIS_OUT:-$root/build/layout_analysis/clock}")
mkdir -p $out/logs

# Shift reads the cell views with the clock gate opened in place of the corner's own
corners=ss
if [ "$mode" = shift ]; then
  corners=
fi
cd $root || exit 1
env FLOW_HOME=${FLOW_HOME:?FLOW_HOME must name the flow installation} FLOW_LEVEL=$level FLOW_OUT=$build/$level \
  FLOW_THREADS=2 FLOW_CORNERS=$corners CLOCK_CORNER=ss \
  FLOW_SDC=constraints/$level.sdc SIGNOFF_MODE=$mode CLOCK_DATA=$out/$name \
  openroad -exit -no_init $here/${CLOCK_SCRIPT:-clock_tree.tcl} > $out/logs/${name}_${level}_$mode.log 2>&1
