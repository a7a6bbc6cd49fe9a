#!/bin/sh
# One session on the top of a build: run_fanout.sh BUILD DATABASE placement|SPEF CLOCKS_BUILT CONTROLS_FREED NAME
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
level_out=$(realpath "$1")/manuka_rast
out=$(realpath -m "${ANALYSIS_OUT:-$root/build/layout_analysis/feed}")
mkdir -p $out

# A SPEF is named in the level's folder, as the database is
parasitics=$3
if [ "$parasitics" != placement ]; then
  parasitics=$level_out/$parasitics
fi

cd $root
FLOW_LEVEL=manuka_rast FLOW_OUT=$level_out FLOW_THREADS=2 FLOW_CORNERS="${FEED_CORNERS:-ss}" \
FLOW_SDC=constraints/manuka_rast.sdc SIGNOFF_MODE=func \
FEED_DB=$level_out/$2 FEED_PARASITICS=$parasitics FEED_CLOCKS=$4 FEED_FREE=$5 \
  openroad -exit -no_init $here/${FEED_SCRIPT:-feed_fanout.tcl} > $out/$6.log 2>&1
