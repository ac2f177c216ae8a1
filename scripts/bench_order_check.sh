#!/bin/bash
# bench_order_check.sh OUT [TEST...] : the bench's stimulus must not depend on
# the order in which the simulator runs the processes that one clock edge
# wakes. The bench is built twice with Verilator, plain and with line
# coverage (which orders the processes otherwise), each named test is run on
# both with seed 1 and +port_trace (PORT lines in the log), and the two traces of every port that
# the bench drives or reads must be equal in every cycle. Default tests: all
# of the sign-off command's bench runs. Exit 1 if a trace differs, 2 if a
# build or run fails or leaves no trace.
set -u
out=$(mkdir -p "$1" && cd "$1" && pwd); shift
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(workload peak mixed joins metadata ordering registers resets bist
                                  "stress +seed=1" "stress +seed=2" "stress +seed=3")
top=$(cd "$(dirname "$0")/.." && pwd)
cd "$top"
# the kit's clock gate, as a latch and an AND, for the RTL's wrapper
cat > "$out/icg.sv" <<'SV'
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic q;
  always_latch if (!CLK) q = ENA | SE;
  assign GCLK = CLK & q;
endmodule
SV
files=$(jq -r '.files[]' design.json) || exit 2
tb="tb/lce_tb_ref_pkg.sv tb/lce_tb_score_pkg.sv tb/lce_tb_slice.sv tb/lce_tb_fabric.sv tb/lce_tb_axil.sv
    tb/lce_tb_tap.sv tb/lce_tb_stalls.sv tb/lce_tb.sv"
build() {  # build VARIANT EXTRA-FLAGS
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique $2 \
      --Mdir "$out/$1" --cc --main --exe --top-module lce_tb -o bench -Itb -Irtl -Isim \
      "$out/icg.sv" sim/*.sv $files $tb > "$out/$1.build.log" 2>&1 &&
  make -s -C "$out/$1" -f Vlce_tb.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/$1.build.log" 2>&1
}
build plain "" & p1=$!
build coverage "--coverage-line" & p2=$!
wait $p1 || { echo "bench_order_check: plain build failed ($out/plain.build.log)"; exit 2; }
wait $p2 || { echo "bench_order_check: coverage build failed ($out/coverage.build.log)"; exit 2; }
status=0
for t in "${tests[@]}"; do
  name=$(echo "$t" | tr -d ' +=')
  for v in plain coverage; do
    (cd "$top" && prlimit --stack=1000000000 "$out/$v/bench" +verilator+seed+1 +test=$t +period_ns=0.943 \
        +port_trace +verilator+coverage+file+"$out/$v.$name.coverage.dat" > "$out/$v.$name.log" 2>&1)
    grep '^PORT ' "$out/$v.$name.log" | cut -c6- > "$out/$v.$name.trace"
    if [ ! -s "$out/$v.$name.trace" ]; then
      echo "bench_order_check: $v build left no trace for $t ($out/$v.$name.log)"; status=2
    fi
  done
  [ $status -eq 2 ] && continue
  first=$(cmp "$out/plain.$name.trace" "$out/coverage.$name.trace" 2>&1 | awk '/differ/{print $NF}')
  if [ -z "$first" ] && cmp -s "$out/plain.$name.trace" "$out/coverage.$name.trace"; then
    echo "same    $t: $(wc -l < "$out/plain.$name.trace") cycles"
  else
    cyc=$(sed -n "${first:-1}p" "$out/plain.$name.trace" | awk '{print $1}')
    echo "DIFFER  $t: first in cycle ${cyc:-?} (line ${first:-EOF})"
    [ $status -eq 0 ] && status=1
  fi
done
[ $status -eq 0 ] && echo "BENCH ORDER PASS" || echo "BENCH ORDER FAIL"
exit $status
