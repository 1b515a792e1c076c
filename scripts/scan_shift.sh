#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
helpers=$root/scripts/scan_shift
work_root=${SCAN_SHIFT_WORK:-$root/build/scanshift}
threads=4

four_state=0
selftest=0
while [[ $# -gt 1 ]]; do
  case $1 in
    --four-state) four_state=1 ;;
    --selftest) selftest=1 ;;
    *) echo "FAIL  setup: unknown option $1"; exit 1 ;;
  esac
  shift
done
input=${1:-}

fail() {
  echo "FAIL  $1"
  echo "scan_shift: FAIL, $input"
  exit 1
}

# TOOLS AND FILES
[[ -n $input ]] || fail "setup: usage: scan_shift.sh [--four-state] [--selftest] DATABASE.odb|NETLIST.v"
[[ -f $input ]] || fail "setup: $input not found"
input=$(cd "$(dirname "$input")" && pwd)/$(basename "$input")
tools="yosys verilator python3 timeout"
[[ $input == *.odb ]] && tools="$tools openroad"
[[ $four_state == 1 ]] && tools="$tools iverilog vvp"
for tool in $tools; do
  command -v "$tool" >/dev/null || fail "setup: $tool not on PATH"
done
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for file in "$liberty" "$root/tb/cell_models.v" "$helpers/chains.py" "$helpers/scan_shift_tb.sv"; do
  [[ -f $file ]] || fail "setup: $file not found"
done

name=$(basename "$input")
name=${name%.*}
work=$work_root/$name
[[ $input == "$work"/* ]] && work=${work}_netlist
rm -rf "$work"
mkdir -p "$work"

# NETLIST
if [[ $input == *.odb ]]; then
  netlist=$work/$name.v
  SCAN_SHIFT_DB=$input SCAN_SHIFT_NETLIST=$netlist timeout 600 \
    openroad -no_init -no_splash -threads $threads -exit "$helpers/write_netlist.tcl" > "$work/netlist.log" 2>&1
  status=$?
  [[ $status == 0 && -s $netlist ]] || fail "netlist: openroad could not write $netlist (exit $status, see $work/netlist.log)"
else
  netlist=$input
fi

# CELL MODELS
# Functional models from the Liberty file. The clock gates have no function
# there and are skipped, so the project model stands in for them.
timeout 300 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "models: yosys could not read $liberty (see $work/cells.log)"
models="$work/cells.v $root/tb/cell_models.v"

# SELF-TEST
# Two broken copies of the netlist, each expected to fail on its own chain
# and on no other: a scan enable tied low in chain 3, found only by the
# simulation, and a broken link in chain 5, found by the trace.
if [[ $selftest == 1 ]]; then
  verdict=0
  for case in enable:3 link:5; do
    kind=${case%:*}
    chain=${case#*:}
    broken=$work/${name}_${kind}_$chain.v
    python3 "$helpers/chains.py" mutate "$netlist" --models $models --kind "$kind" --chain "$chain" \
      --output "$broken" || fail "selftest: could not break chain $chain"
    "$root/scripts/scan_shift.sh" "$broken" > "$work/${kind}_$chain.log" 2>&1
    status=$?
    cat "$work/${kind}_$chain.log"
    failed=$(grep -oE '^FAIL  chain [0-9]+' "$work/${kind}_$chain.log" | awk '{print $3}' | xargs)
    passed=$(grep -cE '^PASS  chain [0-9]+' "$work/${kind}_$chain.log")
    if [[ $status != 0 && $failed == "$chain" && $passed == 7 ]]; then
      echo "PASS  selftest $kind: chain $chain fails alone, exit $status"
    else
      echo "FAIL  selftest $kind: expected chain $chain alone to fail, got exit $status, failed chains '$failed', $passed passed"
      verdict=1
    fi
  done
  echo "scan_shift selftest: $([[ $verdict == 0 ]] && echo PASS || echo FAIL)"
  exit $verdict
fi

# CHAINS
python3 "$helpers/chains.py" trace "$netlist" --models $models --stubs "$work/stubs.v" \
  --include "$work/chains.svh" --summary "$work/summary.json" || fail "trace: stopped on $netlist"

# SIMULATION
# The DFG optimizer is switched off because it takes a third of the compile
# time on this netlist, and the simulation runs well under a second anyway.
start=$SECONDS
timeout 900 verilator --binary -j $threads -fno-dfg --timescale 1ns/1ps --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  -Mdir "$work/obj" -I"$work" -o scan_shift_sim \
  $models "$work/stubs.v" "$netlist" "$helpers/scan_shift_tb.sv" > "$work/verilator.log" 2>&1
status=$?
if [[ $status != 0 || ! -x $work/obj/scan_shift_sim ]]; then
  grep -m 5 '%Error' "$work/verilator.log"
  fail "compile: verilator exit $status (see $work/verilator.log)"
fi
echo "compile: $((SECONDS - start)) s"

# Verilator has no X, so every register and latch starts at zero, at one and
# at random values in turn. A state that the flush does not set shows as a
# mismatch in at least one of the three runs.
logs=()
for run in zeros:0 ones:1 random:2; do
  label=${run%:*}
  timeout 300 "$work/obj/scan_shift_sim" +verilator+rand+reset+${run#*:} +verilator+seed+11 \
    > "$work/$label.log" 2>&1
  status=$?
  [[ $status == 0 ]] || echo "simulation: $label run exit $status"
  logs+=("$work/$label.log")
done

if [[ $four_state == 1 ]]; then
  start=$SECONDS
  if timeout 300 iverilog -g2012 -o "$work/icarus.vvp" -I"$work" -s scan_shift_tb \
       $models "$work/stubs.v" "$netlist" "$helpers/scan_shift_tb.sv" > "$work/icarus_build.log" 2>&1; then
    timeout 1200 vvp -n "$work/icarus.vvp" > "$work/four_state.log" 2>&1 || echo "simulation: four-state run failed"
  else
    echo "simulation: iverilog could not compile (see $work/icarus_build.log)" | tee "$work/four_state.log"
  fi
  echo "four-state: $((SECONDS - start)) s"
  logs+=("$work/four_state.log")
fi

# VERDICT
python3 "$helpers/chains.py" report "$work/summary.json" "${logs[@]}"
