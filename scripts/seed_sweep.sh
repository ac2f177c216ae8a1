#!/bin/bash
# seed_sweep.sh BENCH [FIRST LAST] : mean throughput figures of the bench's
# throughput runs over a range of seeds (default 1 to 20).
# BENCH is a compiled bench, such as the one that `signoff run --only bench`
# builds (<out>/bench/obj/bench); it is run from the repository's top. Runs
# go 4 at a time. A run that prints no figure stops the sweep with an error.
set -u
bench=$1; first=${2:-1}; last=${3:-20}
top=$(cd "$(dirname "$0")/.." && pwd)
out=$(mktemp -d)
[ -x "$bench" ] || { echo "seed_sweep: no bench at $bench" >&2; exit 2; }
for test in workload peak mixed joins; do
  for seed in $(seq "$first" "$last"); do
    echo "$test $seed"
  done
done | xargs -P 4 -n 2 sh -c 'cd "$0" && prlimit --stack=1000000000 "$1" +verilator+seed+1 +test=$3 +seed=$4 +period_ns=0.943 > "$2/$3.$4.log" 2>&1; true' "$top" "$bench" "$out"
status=0
for test in workload peak mixed joins; do
  n=0; s=0; r=0; pass=0
  for seed in $(seq "$first" "$last"); do
    log=$out/$test.$seed.log
    st=$(awk '/^FIGURE store_cycles_per_line/{print $3}' "$log")
    rt=$(awk '/^FIGURE return_cycles_per_line/{print $3}' "$log")
    if [ -z "$st" ] || [ -z "$rt" ]; then
      echo "seed_sweep: $test seed $seed printed no figure ($log)" >&2; status=1; continue
    fi
    grep -q "^BENCH PASS" "$log" && pass=$((pass+1))
    n=$((n+1)); s=$(awk -v a="$s" -v b="$st" 'BEGIN{print a+b}'); r=$(awk -v a="$r" -v b="$rt" 'BEGIN{print a+b}')
  done
  [ $n -gt 0 ] && printf "%-9s seeds %d to %d: store %.3f, return %.3f cycles a line (mean of %d), %d passed\n" \
      "$test" "$first" "$last" "$(awk -v a="$s" -v n="$n" 'BEGIN{print a/n}')" "$(awk -v a="$r" -v n="$n" 'BEGIN{print a/n}')" "$n" "$pass"
done
[ $status -eq 0 ] && rm -rf "$out"
exit $status
