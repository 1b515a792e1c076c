#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
broken=${1:-}

fail() {
  printf '%-5s %-22s %s\n' FAIL ring_probe "$*"
  exit 1
}

# The sign-off bench may not reach inside the design, so the check that the
# ring node's request fields hold until the core's access runs here, with
# tb/ring_probe.vh defining IPRX_RING_PROBE ahead of the testbench.
work=$root/build/ringprobe/good
rtl=$root/rtl

# BROKEN COPY
# reset: the ring reset clears the request fields again, as in the frozen RTL.
if [ -n "$broken" ]; then
  [ "$broken" = reset ] || fail "unknown broken case '$broken' (reset)"
  work=$root/build/ringprobe/broken-$broken
  rtl=$work/rtl
  rm -rf "$work"
  mkdir -p "$rtl"
  cp "$root"/rtl/*.sv "$rtl/"
  python3 - "$rtl/ring_node.sv" <<'PY' || fail "the request field block in rtl/ring_node.sv was not found"
import sys
path = sys.argv[1]
text = open(path).read()
old = "  always_ff @(posedge field_clk) begin\n    if (own_request && state == IDLE) begin"
new = ("  always_ff @(posedge field_clk or negedge rst_n) begin\n"
       "    if (!rst_n) begin\n"
       "      tag       <= '0;\n"
       "      reg_write <= 1'b0;\n"
       "      address   <= '0;\n"
       "      reg_wdata <= '0;\n"
       "    end else if (own_request && state == IDLE) begin")
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
fi

rm -rf "$work/obj"
mkdir -p "$work"
"$root/scripts/bench/run.sh" --rtl "$rtl" --work "$work" --with "$root/tb/ring_probe.vh" '+test=ring +and=ring_write'
status=$?
log=$(ls "$work"/test-ring*.log 2>/dev/null | head -1)
[ -n "$log" ] || fail "no log of the ring run in $work"
grep -q "core accesses checked against the request fields" "$log" || fail "the probe did not run, see $log"

if [ -z "$broken" ]; then
  [ $status -eq 0 ] || fail "the ring run with the probe failed, see $log"
  printf '%-5s %-22s %s\n' PASS ring_probe "request fields held until the core's access"
  exit 0
fi
if grep -q "core access with address" "$log"; then
  printf '%-5s %-22s %s\n' PASS "broken $broken" "the probe fails on it"
  exit 0
fi
fail "the probe did not fail on the broken $broken copy, see $log"
