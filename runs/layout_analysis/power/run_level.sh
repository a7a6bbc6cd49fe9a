#!/bin/bash
# One level's power session as sign-off's power check: run_level.sh BUILD LEVEL NAME
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$(realpath "$1")
out=$(realpath -m "${ANALYSIS_OUT:-$root/build/layout_analysis/power}")/$3
mkdir -p $out

cd $root
FLOW_LEVEL=$2 FLOW_OUT=$build/$2 FLOW_THREADS=2 FLOW_SDC=constraints/$2.sdc SIGNOFF_MODE=func \
  SPLIT_OUT=$out /usr/bin/time -v openroad -exit -no_init $here/power_level.tcl > $out/$2.log 2>&1
