#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/scripts/proofs
work=$root/build/proofs
broken=

fail() {
  printf '%-5s %-22s %s\n' FAIL proofs "$*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --broken) broken=$2; shift 2 ;;
    *) fail "unknown argument $1 (--broken CASE)" ;;
  esac
done

for tool in yosys yosys-abc python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# PROOFS
# Each proof is a miter of the RTL and its mutant in the surroundings that
# the argument needs, whose output is high where their outputs differ.
declare -A files top expected
files[16]="rtl/reset_sync.sv rtl/sync_bit.sv rtl/gray_sync.sv MUTANTS/sync_bit_lost.sv MUTANTS/gray_sync_lost.sv"
files[112]="tb/cell_models.v rtl/clock_gate.sv rtl/reset_sync.sv rtl/clock_recovery.sv MUTANTS/clock_recovery_lost.sv"
proofs="16 112"
case $broken in
  '')     ;;
  reader) proofs=16 ;;
  update) proofs=112 ;;
  *) fail "unknown broken case $broken (reader, update)" ;;
esac
[ -z "$broken" ] || work=$work/broken-$broken

rm -rf "$work"
mkdir -p "$work"
python3 "$here/mutate.py" "$root/rtl" "$work/mutants" $broken || fail "the mutants cannot be written"

status=0
for proof in $proofs; do
  folder=$work/mutant_$proof
  mkdir -p "$folder"
  sources=$(echo "${files[$proof]}" | sed -e "s#MUTANTS/#$work/mutants/#g" -e "s#\(^\| \)\(rtl\|tb\)/#\1$root/\2/#g")

  # MODEL
  # Zero start, the clocks and the asynchronous resets as inputs of one
  # global clock, and the miter's differ output as the only AIG output.
  cat > "$folder/model.ys" <<YS
read_slang --ignore-assertions --top miter_$proof $sources $here/miter_$proof.sv
prep -top miter_$proof
setundef -zero -init
flatten
clk2fflogic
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
  timeout 600 yosys-abc -c "read_aiger $folder/miter.aig; print_stats; strash; &get; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500" \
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
