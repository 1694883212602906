#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit_top}
here=$root/tests/unit/top

# UNIT_SRC is the root of the RTL under test, such as the patched copy of a release
source_root=$root
if [ -n "${UNIT_SRC:-}" ]; then
  if ! source_root=$(cd "$UNIT_SRC" && pwd); then
    echo "FAIL: no RTL root at $UNIT_SRC"
    exit 1
  fi
fi

# --negative builds each bench with one wrong expectation, which must fail
negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi
benches=${*:-"t1_distributor_tb t1_merger_tb t1_ring_node_tb"}

sources_t1_distributor_tb="rtl/t1_reset_sync.sv rtl/t1_distributor.sv"
sources_t1_merger_tb="rtl/t1_merger.sv"
sources_t1_ring_node_tb="rtl/t1_sync.sv rtl/t1_reset_sync.sv rtl/t1_ring_core.sv rtl/t1_ring_node.sv"
sources_t1_ring_node_eco1_tb="$sources_t1_ring_node_tb"
sources_t1_distributor_ready_tb="rtl/t1_reset_sync.sv rtl/t1_clock_gate.sv rtl/t1_distributor.sv"
sources_t1_crossing_timing_tb="$sources_t1_ring_node_tb"

# Models from the repository itself, such as the kit's clock gate cell
models_t1_distributor_ready_tb="tests/unit/coder/clock_gate_cell_model.sv"

# The ring node benches run in well under a second, so their C++ is built
# without optimization, which halves the build.
unoptimized="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0"
options_t1_ring_node_tb=$unoptimized
options_t1_ring_node_eco1_tb=$unoptimized

passed=0
failed=0
for bench in $benches; do
  sources_name=sources_$bench
  if [ -z "${!sources_name:-}" ] || [ ! -f "$here/$bench.sv" ]; then
    echo "$bench: FAIL (no such bench)"
    failed=$((failed + 1))
    continue
  fi
  sources=""
  for file in ${!sources_name}; do
    sources="$sources $source_root/$file"
  done
  models_name=models_$bench
  for file in ${!models_name:-}; do
    sources="$sources $root/$file"
  done

  options_name=options_$bench
  options=${!options_name:-}

  folder=$build/$bench
  defines=""
  if [ $negative -eq 1 ]; then
    folder=$build/${bench}_negative
    defines="-DWRONG_EXPECTATION"
  fi
  mkdir -p "$folder"

  if ! verilator --binary --timing -j 2 -Wno-fatal $options $defines --top-module "$bench" -I"$here" \
      -Mdir "$folder" $sources "$here/$bench.sv" > "$folder/build.log" 2>&1; then
    echo "$bench: FAIL (build, see $folder/build.log)"
    failed=$((failed + 1))
    continue
  fi

  "$folder/V$bench" > "$folder/run.log" 2>&1
  status=$?
  tail -n 3 "$folder/run.log"

  if [ $negative -eq 0 ] && [ $status -eq 0 ] && grep -q "^UNIT PASS" "$folder/run.log"; then
    echo "$bench: pass"
    passed=$((passed + 1))
  elif [ $negative -eq 1 ] && [ $status -ne 0 ] && ! grep -q "^UNIT PASS" "$folder/run.log"; then
    echo "$bench: failed as it must with a wrong expectation"
    passed=$((passed + 1))
  else
    grep "^FAIL case" "$folder/run.log"
    echo "$bench: FAIL (exit $status, see $folder/run.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
