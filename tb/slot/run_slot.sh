#!/bin/bash
# Runs slot scenarios and planted faults: run_slot.sh BUILD_DIR "SKUS" "SCENARIOS" "FAULTS" JOBS
set -u
dir=$1; skus=$2; scenarios=$3; faults=$4; jobs=${5:-4}
mkdir -p "$dir/slot-logs"

# A scenario passes when the bench reports PASS. A planted fault passes
# only when the bench fails with the error that the fault's check gives.
# A scenario written as name@n runs with seed n, otherwise with seed 1.
run_one() {
  local dir=$1 sku=$2 scenario=${3%@*} fault=$4
  local seed=1
  [[ $3 == *@* ]] && seed=${3#*@}
  local name=$sku-$scenario-$seed${fault:+-$fault}
  local log=$dir/slot-logs/$name.log
  local binary=$dir/slot$sku/Vslot_tb_top
  if [ ! -x "$binary" ]; then
    echo "FAIL $name (no testbench binary)"
    return
  fi
  timeout 900 "$binary" +scenario="$scenario" +seed=$seed ${fault:++fault=$fault} > "$log" 2>&1
  local code=$?
  if [ -z "$fault" ]; then
    if [ $code -eq 0 ] && grep -q "^scenario $scenario, SKU $sku: PASS" "$log"; then
      echo "PASS $name"
    else
      echo "FAIL $name (exit $code, see $log)"
      grep -m 4 '^ERROR' "$log" | sed 's/^/    /'
    fi
  else
    local pattern
    case $fault in
      data|rsp_data) pattern='byte [0-9]+ is [0-9a-f]{2}, expected' ;;
      epoch)         pattern='written with epoch' ;;
      addr)          pattern='outside every chunk in flight|is [0-9a-f]{2}, expected|with epoch' ;;
      rd_addr)       pattern='read of double word [0-9a-f]+(,| with)' ;;
      rd_be)         pattern='enables lanes' ;;
      hkey)          pattern='prep returned a wrong H' ;;
      result)        pattern='result prep|result link|result with no job|did not finish' ;;
      reset_ready)   pattern='job_ready high during reset' ;;
      hold)          pattern='withdrawn or changed before it was taken' ;;
      link)          pattern='ring write carries link' ;;
      early)         pattern='result before [0-9]+ of [0-9]+ bytes were written' ;;
      *)             pattern='no pattern for this fault' ;;
    esac
    local caught
    caught=$(grep -m 1 -E "^ERROR.*($pattern)" "$log")
    if [ $code -eq 1 ] && [ -n "$caught" ]; then
      echo "PASS $name (caught: ${caught:0:110})"
    else
      echo "FAIL $name (planted fault not caught, exit $code, see $log)"
    fi
  fi
}
export -f run_one

{
  for sku in $skus; do
    for scenario in $scenarios; do echo "$sku $scenario"; done
    # a fault written as name:scenario runs on that scenario, otherwise on ready
    for fault in $faults; do
      case $fault in
        *:*) echo "$sku ${fault#*:} ${fault%%:*}" ;;
        *) echo "$sku ready $fault" ;;
      esac
    done
  done
} | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "$2" "${3:-}"' "$dir" | tee "$dir/slot-logs/summary.txt"

passed=$(grep -c '^PASS' "$dir/slot-logs/summary.txt")
failed=$(grep -c '^FAIL' "$dir/slot-logs/summary.txt")
echo "slot-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
