#!/usr/bin/env bash
# mutant_seeds.sh MUTANTS_DIR ROOT FIRST LAST MUTANT... runs one test of the main bench (TEST, random
# unless the environment names another) with each seed
# from FIRST to LAST on the mutated bench of a sign-off run's mutants folder (MUTANTS_DIR, whose
# bench0/obj/bench sign-off built), once without a mutant and once with each MUTANT, from the checkout
# ROOT that the run used. One line a seed: the seed, then for "none" and each mutant whether the run
# passed (1) or was caught (0). A run that passes without a mutant is required: a seed whose clean run
# fails stops the script, since its catches would mean nothing.
set -euo pipefail
[ $# -ge 5 ] || { echo "usage: mutant_seeds.sh MUTANTS_DIR ROOT FIRST LAST MUTANT..." >&2; exit 2; }
bench="$1/bench0/obj/bench"
root="$2"
first="$3"
last="$4"
test="${TEST:-random}"
shift 4
[ -x "$bench" ] || { echo "mutant_seeds.sh: no mutated bench at $bench" >&2; exit 2; }
cd "$root"

# run SEED [MUTANT] prints 1 when the run ends with BENCH PASS, else 0.
run() {
  local mutant=()
  [ $# -gt 1 ] && mutant=("+signoff_mutant=$2")
  if timeout 48 "$bench" +verilator+seed+1 +verilator+rand+reset+1 "+test=$test" "+seed=$1" \
       +period_ns=0.943 "${mutant[@]}" 2>&1 | grep -v '^- ' | tail -1 | grep -qx 'BENCH PASS'; then
    echo 1
  else
    echo 0
  fi
}

for seed in $(seq "$first" "$last"); do
  clean=$(run "$seed")
  [ "$clean" = 1 ] || { echo "mutant_seeds.sh: seed $seed fails without a mutant" >&2; exit 1; }
  line="$seed none:1"
  for mutant in "$@"; do
    line="$line $mutant:$(run "$seed" "$mutant")"
  done
  echo "$line"
done
