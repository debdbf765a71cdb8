#!/bin/sh
# Builds and runs the periphery and top tests in the folder given as the first argument.
# A second argument names an RTL folder to test in place of rtl/, such as the
# ECO revision's patched copy, where the request path and register benches do
# not apply, since they expect the base revision's ingress ports and CONTROL.
# TESTS limits the run to the benches it names, and NUM_BANKS gives the bank
# counts of the cancel cascade bench (8 and 4 unless set).
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(mkdir -p "${1:?build folder}" && cd "$1" && pwd)
rtl=$(cd "${2:-$root/rtl}" && pwd)
cd "$root"
design=$(ls "$rtl"/*.sv | grep -v '/crs_pkg.sv$')

# run_as LABEL OPTIONS BENCH FILES...
run_as() {
  label=$1
  options=$2
  name=$3
  shift 3
  case " ${TESTS:-$name} " in
    *" $name "*) ;;
    *) return 0 ;;
  esac
  verilator --binary --timing -Wno-fatal -Wno-lint -j 4 --top-module "$name" $options \
    -Mdir "$build/$label" "$rtl/crs_pkg.sv" "$@" "tests/cases/top/$name.sv" > "$build/$label.build.log" 2>&1 \
    || { tail -20 "$build/$label.build.log"; exit 1; }
  for seed in 1 2 3; do
    "$build/$label/V$name" +verilator+seed+$seed +verilator+rand+reset+2 > "$build/$label.$seed.log" 2>&1 || true
    result=$(grep -E '^(PASS|FAIL)' "$build/$label.$seed.log" || echo "FAIL (no result)")
    echo "$label seed $seed: $result"
    case $result in
      PASS*) ;;
      *) status=1 ;;
    esac
  done
}

run() {
  run_as "$1" "" "$@"
}

status=0

run tb_request_path "$rtl/crs_fifo.sv" "$rtl/crs_skid_buffer.sv" "$rtl/crs_ingress.sv" "$rtl/crs_ack_stage.sv" "$rtl/crs_ack_merge.sv"
run tb_egress "$rtl/crs_skid_buffer.sv" "$rtl/crs_egress_stage.sv" "$rtl/crs_egress_lane.sv" "$rtl/crs_egress.sv"
run tb_egress_row "$rtl/crs_skid_buffer.sv" "$rtl/crs_egress_stage.sv" "$rtl/crs_egress_lane.sv" "$rtl/crs_egress.sv"
run tb_register "$rtl/crs_sync.sv" "$rtl/crs_reset_sync.sv" "$rtl/crs_reg_front.sv" "$rtl/crs_regfile.sv" tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
run tb_top_smoke $design tb/models/*.sv
run tb_top_latency $design tb/models/*.sv
run tb_top_due $design tb/models/*.sv
run tb_sweep_unlink $design tb/models/*.sv
for banks in ${NUM_BANKS:-8 4}; do
  run_as "tb_cancel_cascade_$banks" "-GNUM_BANKS=$banks" tb_cancel_cascade $design tb/models/*.sv
done
exit $status
