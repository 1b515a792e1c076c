#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/scripts/proofs
work=$root/build/proofs
broken=
chosen=

fail() {
  printf '%-5s %-22s %s\n' FAIL proofs "$*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --broken) broken=$2; shift 2 ;;
    [0-9]*) chosen="$chosen $1"; shift ;;
    *) fail "unknown argument $1 (--broken CASE or mutant numbers)" ;;
  esac
done

for tool in yosys yosys-abc python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -d "$sram" ] || fail "no SRAM models in $sram"

# PROOFS
# Each proof is a miter of the RTL and its mutant in the surroundings that
# the argument needs, whose output is high where their outputs differ.
declare -A files cuts
files[16]="rtl/reset_sync.sv rtl/sync_bit.sv rtl/gray_sync.sv MUTANTS/sync_bit_lost.sv MUTANTS/gray_sync_lost.sv"
files[112]="tb/cell_models.v rtl/clock_gate.sv rtl/reset_sync.sv rtl/clock_recovery.sv MUTANTS/clock_recovery_lost.sv"
files[34]="tb/cell_models.v SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v rtl/iprx_pkg.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sram_256x32.sv
  rtl/sram_256x16.sv rtl/slot_search.sv rtl/slot_pool.sv rtl/landing_queue.sv rtl/fec_table.sv rtl/merge_tables.sv
  rtl/merge.sv MUTANTS/merge_tables_lost.sv MUTANTS/merge_lost.sv"

# Mutant 34 is bounded to the arrival log and the skew logic. The log read
# request, its arrival time and the log SRAM's read data become free inputs
# shared by both copies. read_slang keeps the kit's SRAM models, which are
# cell definitions, as black boxes, and the cut removes them.
cuts[34]="cutpoint -undef -blackbox
cutpoint -undef w:u_kept.table_log_read w:u_kept.table_log w:u_lost.table_log_read w:u_lost.table_log
connect -nomap -unset u_kept.table_log_read
connect -nomap -unset u_kept.table_log
connect -nomap -unset u_kept.u_tables.log_rdata
connect -nomap -unset u_lost.table_log_read
connect -nomap -unset u_lost.table_log
connect -nomap -unset u_lost.u_tables.log_rdata
connect -nomap -set u_lost.table_log_read u_kept.table_log_read
connect -nomap -set u_lost.table_log u_kept.table_log
connect -nomap -set u_lost.u_tables.log_rdata u_kept.u_tables.log_rdata
setundef -undriven -anyseq
check -assert"

# CLOCKS
# Mutant 34's model makes each latch-based clock gate an ideal enable of the
# flops behind it, which is exact because every flop runs on clk, and lets the
# asynchronous resets act in the cycle they assert in. One AIG frame is then
# one clock cycle, where clk2fflogic takes several, too many for induction.
# The selects stop the model if a latch or a flop off the rising edge of clk
# is left.
declare -A before_cuts clocking
clocking[34]="formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-none r:CLK_POLARITY=0
select -assert-none r:CLK_POLARITY w:clk %co1:+[CLK] %d
async2sync"

# The gate latch's closed branch is undefined; resolve it to the open branch
# before the cut makes undefined bits free inputs, or the enable would be free
# while clk is high. declockgate skips a gate held open, so its constant latch
# is dropped before the zero start gives it an initial value.
before_cuts[34]="opt_expr -mux_undef
opt_dff t:\$dlatch
opt_expr"

proofs=${chosen:-16 112 34}
case $broken in
  '')      ;;
  reader)  proofs=16 ;;
  update)  proofs=112 ;;
  capture) proofs=34 ;;
  *) fail "unknown broken case $broken (reader, update, capture)" ;;
esac
[ -z "$broken" ] || work=$work/broken-$broken

rm -rf "$work"
mkdir -p "$work"
python3 "$here/mutate.py" "$root/rtl" "$work/mutants" $broken || fail "the mutants cannot be written"

status=0
for proof in $proofs; do
  folder=$work/mutant_$proof
  mkdir -p "$folder"
  [ -n "${files[$proof]:-}" ] || fail "no proof for mutant $proof"
  sources=$(echo ${files[$proof]} | sed -e "s#MUTANTS/#$work/mutants/#g" -e "s#SRAM/#$sram/#g" \
    -e "s#\(^\| \)\(rtl\|tb\)/#\1$root/\2/#g")

  # MODEL
  # Zero start, the clocks and the asynchronous resets as inputs of one
  # global clock, and the miter's differ output as the only AIG output.
  cat > "$folder/model.ys" <<YS
read_slang --ignore-assertions --top miter_$proof $sources $here/miter_$proof.sv
prep -top miter_$proof
${before_cuts[$proof]:-}
${cuts[$proof]:-}
setundef -zero -init
flatten
${clocking[$proof]:-clk2fflogic}
formalff -setundef -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit $folder/miter.aig
YS
  yosys -q -l "$folder/model.log" -s "$folder/model.ys" >/dev/null 2>&1 \
    || fail "mutant $proof: yosys cannot build the model, see $folder/model.log"

  # PROOF
  # Signal correspondence between the two copies, then induction. Only
  # "Networks are equivalent" is a proof; a limit or a time-out is not.
  ( cd "$folder" && timeout 600 yosys-abc -c "read_aiger miter.aig; print_stats; strash; &get; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500" ) \
    > "$folder/abc.log" 2>&1
  if grep -q "^Networks are equivalent" "$folder/abc.log"; then
    printf '%-5s %-22s %s\n' PASS "mutant $proof" "changes no output ($(grep -o 'Time = *[0-9.]* sec' "$folder/abc.log" | tail -1))"
  elif grep -qi "NOT EQUIVALENT" "$folder/abc.log"; then
    printf '%-5s %-22s %s\n' FAIL "mutant $proof" "outputs differ, see $folder/abc.log"
    status=2
  else
    printf '%-5s %-22s %s\n' FAIL "mutant $proof" "undecided, see $folder/abc.log"
    status=1
  fi
done

# A broken case passes only on a counterexample, never on an undecided proof.
if [ -n "$broken" ]; then
  if [ $status = 2 ]; then
    printf '%-5s %-22s %s\n' PASS "broken $broken" "the proof finds the outputs differ"
    exit 0
  fi
  printf '%-5s %-22s %s\n' FAIL "broken $broken" "the proof did not find a difference"
  exit 1
fi
exit $status
