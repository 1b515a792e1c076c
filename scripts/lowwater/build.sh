#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
work=$root/build/lowwater

fail() {
  printf '%-5s %-22s %s\n' FAIL lowwater_build "$*"
  exit 1
}

for tool in verilator python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files=()
for sram in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
            RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  [ -f "$sram_dir/$sram.v" ] || fail "missing $sram_dir/$sram.v"
  sram_files+=("$sram_dir/$sram.v")
done

# PATCHED BENCH
mkdir -p "$work"
python3 "$root/scripts/lowwater/patch_tb.py" "$work/tb_lw.sv" || fail "tb/iprx_tb.sv no longer takes the low water patch"

# BUILD
# The Verilator command of scripts/bench/run.sh, with the patched bench in
# place of tb/iprx_tb.sv.
rtl=$(python3 -c "
import json
print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))") || fail "cannot read design.json"
rm -rf "$work/obj"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j 3 --Mdir "$work/obj" \
  --top-module iprx_tb -o bench "${sram_files[@]}" "$root/tb/cell_models.v" $rtl \
  "$root/model/iprx_model.sv" "$work/tb_lw.sv" > "$work/build.log" 2>&1 \
  || fail "the bench does not build, see $work/build.log"
[ -x "$work/obj/bench" ] || fail "no $work/obj/bench after the build"
printf '%-5s %-22s %s\n' PASS lowwater_build "$work/obj/bench"
