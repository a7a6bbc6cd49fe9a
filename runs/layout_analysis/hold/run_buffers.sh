#!/bin/bash
# Hold buffers and cell area of every stage's database of both releases
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
release_1_0=${RELEASE_1_0_BUILD:?RELEASE_1_0_BUILD must name the build folder of release 1.0}
release_1_1=${RELEASE_1_1_BUILD:?RELEASE_1_1_BUILD must name the build folder of release 1.1}
out=$(realpath -m "${ANALYSIS_OUT:-$root/build/layout_analysis/hold}")
mkdir -p $out/reports $out/logs

databases=""
for stage in 4_cts 5_grt 5_route 6_final; do databases="$databases partition:$stage=$release_1_0/tile_renderer/$stage.odb"; done
for stage in 4_cts 5_grt 5_route 5_eco 6_final; do databases="$databases top10:$stage=$release_1_0/manuka_rast/$stage.odb"; done
for stage in 4_cts 5_grt; do databases="$databases top10p:$stage=$release_1_1/manuka_rast/$stage.odb"; done
for stage in 5_route 5_eco 6_final; do databases="$databases top11:$stage=$release_1_1/eco/manuka_rast/$stage.odb"; done
cd $root && HOLD_DATABASES="$databases" HOLD_TABLE=$out/reports/stages.tsv \
  openroad -exit -no_init -threads 1 $here/hold_buffers.tcl > $out/logs/stages.log 2>&1
