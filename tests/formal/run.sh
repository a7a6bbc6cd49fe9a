#!/usr/bin/env bash
# Equivalence proofs of mutant survivors, see README.rst
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/formal"
out="${TMPDIR:-/tmp}/manuka-formal"
bad=0
names=()

while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=1 ;;
    --out) out="$2"; shift ;;
    *) names+=("$1") ;;
  esac
  shift
done

if [ ${#names[@]} -eq 0 ]; then
  for dir in "$here"/*/; do
    [ -f "$dir/settings" ] && names+=("$(basename "$dir")")
  done
fi

passed=0
failed=0
for name in "${names[@]}"; do
  proof="$here/$name"
  work="$out/$name"
  [ $bad -eq 1 ] && work="$out/$name.bad"
  rm -rf "$work"
  mkdir -p "$work/mutant"

  TOP=""
  SOURCES=()
  LIBRARIES=()
  CUT=()
  LOOSE=()
  SEPARATE=()
  FUNCTIONS=()
  PARAMETERS=()
  ROOT_CLOCK=""
  DEPTH=2
  BAD_DEPTH=""
  ENGINE="smtbmc yices"
  MEMORIES=map
  source "$proof/settings"
  mode=prove
  memory_pass=memory_map
  if [ "$MEMORIES" = arrays ]; then
    memory_pass="memory -nomap"
  fi
  if [ $bad -eq 1 ] && [ -n "$BAD_DEPTH" ]; then
    mode=bmc
    DEPTH=$BAD_DEPTH
  fi

  # Original sources, flat
  for path in "${SOURCES[@]}" "${LIBRARIES[@]}"; do
    cp "$root/$path" "$work/"
  done

  # Mutated copy, with its modules renamed by the patch. A folder without a
  # mutant patch proves properties of the module alone, and its bad patch
  # changes the module itself.
  mutants=()
  if [ -f "$proof/mutant.patch" ]; then
    targets=($(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$proof/mutant.patch"))
    for target in "${targets[@]}"; do
      mkdir -p "$work/mutant/$(dirname "$target")"
      cp "$root/$target" "$work/mutant/$target"
    done
    patch -s -p1 -d "$work/mutant" < "$proof/mutant.patch"
    if [ $bad -eq 1 ]; then
      patch -s -p1 -d "$work/mutant" < "$proof/bad.patch"
    fi
    for target in "${targets[@]}"; do
      mutants+=("$(basename "$target" .sv)_mutant.sv")
      cp "$work/mutant/$target" "$work/${mutants[-1]}"
    done
    copies=("$TOP" "${TOP}_mutant")
    tops="--top $TOP --top ${TOP}_mutant"
  else
    if [ $bad -eq 1 ]; then
      targets=($(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$proof/bad.patch"))
      for target in "${targets[@]}"; do
        mkdir -p "$work/mutant/$(dirname "$target")"
        cp "$root/$target" "$work/mutant/$target"
      done
      patch -s -p1 -d "$work/mutant" < "$proof/bad.patch"
      for target in "${targets[@]}"; do
        cp "$work/mutant/$target" "$work/$(basename "$target")"
      done
    fi
    copies=("$TOP")
    tops="--top $TOP"
  fi

  # Both copies flattened, the listed submodules cut out, registers exposed
  {
    for path in "${LIBRARIES[@]}"; do
      echo "read_verilog -sv -lib $(basename "$path")"
    done
    echo -n "read_slang $tops --ignore-assertions --keep-hierarchy"
    for setting in "${PARAMETERS[@]}"; do
      echo -n " -G $setting"
    done
    for path in "${SOURCES[@]}"; do
      echo -n " $(basename "$path")"
    done
    if [ ${#mutants[@]} -gt 0 ]; then
      echo " ${mutants[*]}"
    else
      echo
    fi
    echo "setattr -mod -unset top"
    for module in "${CUT[@]}"; do
      echo "blackbox $module"
    done
    echo "proc"
    echo "chformal -remove"
    echo "opt_clean"
    echo "flatten"
    echo "memory -nomap"
    echo "memory_map"
    echo "opt_clean"
    # Registers behind a clock gate load only while its enable is high. The
    # clock mark that formalff leaves is removed, because SBY's own formalff
    # pass stops on it, and the zero start is set before SBY optimizes a
    # register with a constant next value away.
    if [ -n "$ROOT_CLOCK" ]; then
      echo "dffunmap"
      for module in "${copies[@]}"; do
        echo "techmap -map $here/gated_dff.v $module/t:\$dff $module/w:$ROOT_CLOCK %x:+[CLK] $module/t:\$dff %i %d"
      done
      echo "formalff -clk2ff"
      wires=()
      for module in "${copies[@]}"; do
        wires+=("$module/w:*")
      done
      echo "setattr -unset replaced_by_gclk ${wires[*]}"
      echo "setundef -zero -init ${copies[*]}"
      echo "opt_clean"
    fi
    for module in "${CUT[@]}"; do
      cells=()
      for copy in "${copies[@]}"; do
        cells+=("$copy/t:$module")
      done
      echo "expose -evert -sep _ ${cells[*]}"
    done
    echo "expose -dff -sep _ ${copies[*]}"
    echo "write_rtlil prepared.il"
    echo "write_json prepared.json"
  } > "$work/prepare.ys"

  cat > "$work/proof.sby" <<SBY
[options]
mode $mode
depth $DEPTH

[engines]
$ENGINE

[script]
read_rtlil prepared.il
read -formal miter.sv
prep -top miter
flatten
$memory_pass
techmap
opt -fast
setundef -zero -init
setundef -zero

[files]
prepared.il
miter.sv
SBY

  start=$SECONDS
  status="no status"
  if (cd "$work" && yosys -q -l prepare.log prepare.ys > /dev/null 2>&1) &&
     python3 "$here/miter.py" "$work/prepared.json" "${copies[@]}" "$proof/check.sv" --loose "${LOOSE[@]}" --separate "${SEPARATE[@]}" --function "${FUNCTIONS[@]}" > "$work/miter.sv"; then
    (cd "$work" && sby -f proof.sby > sby.log 2>&1) || true
    status="$(cat "$work/proof/status" 2>/dev/null || echo 'no status')"
  else
    status="preparation failed"
  fi

  if [[ "$status" == PASS* ]]; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($status, $((SECONDS - start)) s, log $work/sby.log)"
    failed=$((failed + 1))
  fi
done

echo "formal proofs: $passed passed, $failed failed"
[ $failed -eq 0 ]
