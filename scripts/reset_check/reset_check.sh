#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/scripts/reset_check
work=
rtl=$root/rtl
netlist=
broken=

fail() {
  printf '%-5s %-22s %s\n' FAIL reset_check "$*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -ms "$2"); shift 2 ;;
    --rtl)     rtl=$(realpath -ms "$2"); shift 2 ;;
    --work)    work=$(realpath -ms "$2"); shift 2 ;;
    --broken)  broken=$2; shift 2 ;;
    *) fail "unknown argument $1 (--netlist FILE, --rtl DIR, --work DIR, --broken CASE)" ;;
  esac
done
if [ -z "$work" ]; then
  work=$root/build/resetcheck
  [ -z "$netlist" ] || work=$work/netlist
fi

# TOOLS AND KIT
for tool in yosys iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams="RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
       RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist"
sram_files=()
for sram in $srams; do
  sram_files+=("$sram_dir/$sram.v")
done
sram_files+=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
             "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${sram_files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

# BROKEN INPUTS
# Each case removes one reset from a copy of the RTL. Without it the read
# pointer stays unknown and reaches sdi_out_valid through the empty flag, and
# tready keeps its unknown start value for as long as the core reset is held.
case $broken in
  '') ;;
  read-pointer)
    broken_file=sdi_fifo.sv
    broken_line="rd_ptr  <= '0;"
    broken_output=sdi_out_valid ;;
  tready)
    broken_file=rx_path.sv
    broken_line="s_tready <= 1'b0;"
    broken_output="mac_a_tready in reset" ;;
  *) fail "unknown broken case $broken (read-pointer, tready)" ;;
esac

if [ -n "$broken" ]; then
  [ -z "$netlist" ] || fail "--broken works on the RTL only"
  work=$work/broken-$broken
  rm -rf "$work/rtl"
  mkdir -p "$work/rtl"
  cp "$rtl"/*.sv "$work/rtl/"
  [ "$(grep -cF "$broken_line" "$work/rtl/$broken_file")" = 1 ] \
    || fail "no single line '$broken_line' in $broken_file"
  grep -vF "$broken_line" "$rtl/$broken_file" > "$work/rtl/$broken_file"
  rtl=$work/rtl
fi
mkdir -p "$work"

# CONVERSION
# No opt pass runs, so reset-less registers keep their unknown start. Parallel
# multiplexers are split into ?: trees because write_verilog gives them casez
# functions that take the default for an unknown select. hierarchy is left out
# because it would drop the probe.
start=$(date +%s)
sources=()
if [ -z "$netlist" ]; then
  [ -f "$rtl/iprx_pkg.sv" ] || fail "missing $rtl/iprx_pkg.sv"
  rtl_files=("$rtl/iprx_pkg.sv")
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/iprx_pkg.sv" ] || rtl_files+=("$file")
  done
  sram_libs=()
  for sram in $srams; do
    sram_libs+=("$sram_dir/$sram.v")
  done
  if ! yosys -q -l "$work/convert.log" -p "
      read_verilog -lib -DFUNCTIONAL ${sram_libs[*]}
      read_verilog -lib -sv $root/tb/cell_models.v
      read_slang --ignore-assertions --top iprx --top x_probe ${rtl_files[*]} $here/x_probe.sv
      proc
      pmuxtree
      bwmuxmap
      write_verilog -noattr $work/iprx_rtl.v" >/dev/null 2>&1; then
    grep -m 5 -i error "$work/convert.log"
    fail "yosys conversion failed, see $work/convert.log"
  fi
  if grep -nE '^ *initial\b' "$work/iprx_rtl.v" | head -3 | grep .; then
    fail "converted RTL starts registers at a value"
  fi
  sources=(-DX_PROBE "$work/iprx_rtl.v" "$root/tb/cell_models.v")
  mode="RTL from $rtl"
else
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  for file in sg13g2_stdcell.v sg13g2_udp.v; do
    [ -f "$cell_dir/$file" ] || fail "missing $cell_dir/$file"
  done
  sources=("$netlist" "$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v")
  mode="netlist $netlist"
fi

# SIMULATION
if ! iverilog -g2012 -DFUNCTIONAL -o "$work/reset_check.vvp" -s reset_check_tb \
    "$here/reset_check_tb.v" "${sources[@]}" "${sram_files[@]}" > "$work/compile.log" 2>&1; then
  grep -m 10 -i error "$work/compile.log"
  fail "iverilog failed, see $work/compile.log"
fi
timeout 300 vvp -n "$work/reset_check.vvp" > "$work/sim.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

grep -E '^(PASS|FAIL|INFO) ' "$work/sim.log"
verdict=$(grep -E '^(PASS|FAIL) +reset_check ' "$work/sim.log")
[ $status = 0 ] || fail "simulation exited with $status after ${elapsed}s, see $work/sim.log"
[ -n "$verdict" ] || fail "simulation ended without a verdict, see $work/sim.log"
echo "$mode, $(iverilog -V 2>&1 | sed -n '1s/ (.*//p'), ${elapsed}s"

# A broken case passes only when the check fails on the output that the
# removed reset drives, so a tool error never counts as the expected failure.
if [ -n "$broken" ]; then
  if [[ $verdict == FAIL* ]] && grep -qE "^FAIL +$broken_output +'h[0-9a-f]*[xXzZ]" "$work/sim.log"; then
    printf '%-5s %-22s %s\n' PASS "broken $broken" "check fails on $broken_output without '$broken_line'"
    exit 0
  fi
  printf '%-5s %-22s %s\n' FAIL "broken $broken" "check did not fail on an unknown $broken_output"
  exit 1
fi
[[ $verdict == PASS* ]]
