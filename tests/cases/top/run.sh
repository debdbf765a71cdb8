#!/bin/sh
# Builds and runs the periphery and top tests in the folder given as the first argument.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(mkdir -p "${1:?build folder}" && cd "$1" && pwd)
cd "$root"

run() {
  name=$1
  shift
  verilator --binary --timing -Wno-fatal -Wno-lint -j 4 --top-module "$name" \
    -Mdir "$build/$name" rtl/crs_pkg.sv "$@" "tests/cases/top/$name.sv" > "$build/$name.build.log" 2>&1 \
    || { tail -20 "$build/$name.build.log"; exit 1; }
  for seed in 1 2 3; do
    "$build/$name/V$name" +verilator+seed+$seed +verilator+rand+reset+2 > "$build/$name.$seed.log" 2>&1 || true
    result=$(grep -E '^(PASS|FAIL)' "$build/$name.$seed.log" || echo "FAIL (no result)")
    echo "$name seed $seed: $result"
    case $result in
      PASS*) ;;
      *) status=1 ;;
    esac
  done
}

status=0

run tb_request_path rtl/crs_fifo.sv rtl/crs_skid_buffer.sv rtl/crs_ingress.sv rtl/crs_ack_stage.sv rtl/crs_ack_merge.sv
run tb_egress rtl/crs_skid_buffer.sv rtl/crs_egress_stage.sv rtl/crs_egress_lane.sv rtl/crs_egress.sv
run tb_egress_row rtl/crs_skid_buffer.sv rtl/crs_egress_stage.sv rtl/crs_egress_lane.sv rtl/crs_egress.sv
run tb_register rtl/crs_sync.sv rtl/crs_reset_sync.sv rtl/crs_reg_front.sv rtl/crs_regfile.sv tb/models/INVx1_ASAP7_75t_R.sv tb/models/AO22x1_ASAP7_75t_R.sv
run tb_top_smoke $(ls rtl/*.sv | grep -v crs_pkg.sv) tb/models/*.sv
run tb_top_latency $(ls rtl/*.sv | grep -v crs_pkg.sv) tb/models/*.sv
run tb_top_due $(ls rtl/*.sv | grep -v crs_pkg.sv) tb/models/*.sv
exit $status
