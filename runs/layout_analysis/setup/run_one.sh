#!/bin/bash
# One SS timing session on a routed database: run_one.sh NAME BUILD LEVEL DB SPEF flow|signoff [CORNERS]
set -e
name=$1 build=$(realpath "$2") level=$3 db=$4 spef=$5 timing=$6 corners=${7:-ss}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(realpath -m "${ANALYSIS_OUT:-$root/build/layout_analysis/setup}")
script=$here/${SETUP_SCRIPT:-worst_setup.tcl}
mkdir -p $out/logs $out/reports/$name

cd $root
env FLOW_LEVEL=$level FLOW_OUT=$build/$level FLOW_THREADS=2 FLOW_CORNERS="$corners" \
  FLOW_SDC=constraints/$level.sdc SIGNOFF_MODE=func FLOW_HOME=${FLOW_HOME:?FLOW_HOME must name the flow installation} \
  SETUP_DB=$build/$level/$db SETUP_SPEF=$build/$level/$spef SETUP_TIMING=$timing \
  SETUP_REPORT=$out/reports/$name \
  /usr/bin/time -v openroad -exit -no_init -no_splash $script > $out/logs/$name.log 2>&1
