#!/bin/bash
# Hold reports of both releases at FF, each level and the flat design in every mode
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
release_1_0=${RELEASE_1_0_BUILD:?RELEASE_1_0_BUILD must name the build folder of release 1.0}
release_1_1=${RELEASE_1_1_BUILD:?RELEASE_1_1_BUILD must name the build folder of release 1.1}
out=$(realpath -m "${ANALYSIS_OUT:-$root/build/layout_analysis/hold}")
mkdir -p $out/reports $out/logs $out/liberty

# The partition's buffer paths are read in func as well as in shift
level() {
  local name=$1 level=$2 level_out=$3 mode=$4
  local buffers=$([ $mode = shift ] || { [ $name = partition ] && [ $mode = func ]; } && echo 1 || echo 0)
  (cd $root && FLOW_LEVEL=$level FLOW_OUT=$level_out FLOW_THREADS=2 SIGNOFF_MODE=$mode HOLD_BUFFER_PATHS=$buffers \
    HOLD_LIBERTY=$out/liberty HOLD_REPORT=$out/reports/${name}_$mode \
    /usr/bin/time -v openroad -exit -no_init $here/hold_paths.tcl) > $out/logs/${name}_$mode.log 2>&1
}

flat() {
  local name=$1 build=$2 mode=$3
  (cd $root && FLAT_BUILD=$build FLAT_MODE=$mode HOLD_THREADS=2 HOLD_LIBERTY=$out/liberty \
    HOLD_REPORT=$out/reports/${name}_$mode /usr/bin/time -v sta -no_init -exit $here/flat_hold.tcl) \
    > $out/logs/${name}_$mode.log 2>&1
}

# Release 1.0's flat design is read from release 1.1's build, whose
# release 1.0 netlists and extraction equal the first build's.
stream_a() {
  for mode in func shift mbist; do level partition tile_renderer $release_1_0/tile_renderer $mode; done
  for mode in shift func mbist; do level top10 manuka_rast $release_1_0/manuka_rast $mode; done
}

stream_b() {
  for mode in shift func mbist; do level top11 manuka_rast $release_1_1/eco/manuka_rast $mode; done
  for mode in shift func mbist; do flat flat10 $release_1_1 $mode; done
  for mode in shift func mbist; do flat flat11 $release_1_1/eco $mode; done
}

case ${1:-all} in
  a) stream_a ;;
  b) stream_b ;;
  all) stream_a & stream_b & wait ;;
esac
