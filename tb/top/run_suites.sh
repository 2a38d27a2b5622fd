#!/bin/bash
# Runs testbench suites on each SKU: run_suites.sh BUILD_DIR "SKUS" "SUITES" JOBS
# TB_ARGS holds extra plusargs for every run. With TB_COVER_DIR set, each run
# writes its coverage there.
set -u
export TB_ARGS=${TB_ARGS:-} TB_COVER_DIR=${TB_COVER_DIR:-}
dir=$1; skus=$2; suites=$3; jobs=${4:-4}
mkdir -p "$dir/logs"

run_one() {
  local dir=$1 sku=$2 suite=$3 seed=
  # a suite written NAME/SEED runs with that seed
  case $suite in
    */*) seed=${suite#*/}; suite=${suite%/*} ;;
  esac
  local log=$dir/logs/$sku-$suite${seed:+-s$seed}.log
  local binary=$dir/sku$sku/Vtb_top
  if [ ! -x "$binary" ]; then
    echo "no testbench binary for SKU $sku" > "$log"
    echo "FAIL $sku $suite (does not build)"
    return
  fi
  local start=$SECONDS
  # shellcheck disable=SC2086
  timeout 1800 "$binary" +suite="$suite" ${seed:++seed=$seed} $TB_ARGS \
    ${TB_COVER_DIR:++verilator+coverage+file+$TB_COVER_DIR/$sku-$suite${seed:+-s$seed}.dat} > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -q "^suite $suite, SKU $sku: PASS" "$log"; then
    echo "PASS $sku $suite${seed:+/$seed} ($((SECONDS - start)) s)"
  else
    echo "FAIL $sku $suite${seed:+/$seed} (exit $code, $((SECONDS - start)) s, see $log)"
    grep -m 5 -E "ERROR|%Error|%Fatal|Assertion" "$log" | sed 's/^/    /'
  fi
}
export -f run_one

# a suite written as B:name runs on that SKU only
for sku in $skus; do
  for suite in $suites; do
    case $suite in
      *:*) [ "${suite%%:*}" = "$sku" ] && echo "$sku ${suite#*:}" ;;
      *) echo "$sku $suite" ;;
    esac
  done
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "$2"' "$dir" | tee "$dir/logs/summary.txt"

passed=$(grep -c '^PASS' "$dir/logs/summary.txt")
failed=$(grep -c '^FAIL' "$dir/logs/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
