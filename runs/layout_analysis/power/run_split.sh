#!/bin/bash
# One flat power session: run_split.sh BUILD WINDOW NAME, tables and log in NAME of the output folder
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$(realpath "$1")
out=$(realpath -m "${ANALYSIS_OUT:-$root/build/layout_analysis/power}")/$3
mkdir -p $out

cd $root
SPLIT_BUILD=$build SPLIT_WINDOW=$2 SPLIT_OUT=$out /usr/bin/time -v sta -no_init -exit \
  $here/power_split.tcl > $out/$2.log 2>&1
