#!/usr/bin/env bash
# Murphi models of the bank

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work="$root/build/murphi"
threads=4
limit=300
models="wcc_msg wcc_pipe"

if ! command -v rumur >/dev/null; then
  echo "FAIL rumur is not installed (apt-get install rumur)"
  exit 1
fi
mkdir -p "$work"

# Build one verifier from a model file
build() {
  local source=$1
  local name=$2
  echo "build $name"
  rumur --quiet --threads "$threads" --set-capacity 1073741824 \
    --output "$work/$name.c" "$source" || return 1
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
}

# Run one verifier under the time limit, keeping its log
check() {
  local name=$1
  local start
  local status
  echo "run $name (limit ${limit}s, $threads threads)"
  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  echo "  exit $status after $(( $(date +%s) - start ))s"
  grep -E "states, .* rules fired" "$work/$name.log" | sed 's/^[[:space:]]*/  /'
  return $status
}

# List the fault switches of a model
switches() {
  sed -n 's/^  \([A-Z_]*\) : false;.*/\1/p' "$here/$1.m"
}

failures=0

# Turn on each fault switch alone, which the checker must catch
if [ "${1:-}" = "broken" ]; then
  for model in $models; do
    for switch in $(switches "$model"); do
      name="${model}_${switch,,}"
      sed "s/^  $switch : false;/  $switch : true;/" "$here/$model.m" > "$work/$name.m"
      if ! build "$work/$name.m" "$name"; then
        echo "FAIL $name does not build"
        failures=$((failures + 1))
        continue
      fi
      check "$name"
      status=$?
      if [ "$status" -eq 124 ]; then
        echo "FAIL $name ran past ${limit}s"
        failures=$((failures + 1))
      elif [ "$status" -ne 0 ] && grep -q "error(s) found" "$work/$name.log"; then
        grep -m1 -A2 "following is the error trace" "$work/$name.log" \
          | grep -v -e "following is" -e "^[[:space:]]*$" \
          | sed 's/^[[:space:]]*/  caught: /'
        echo "PASS $name is caught"
      else
        echo "FAIL $name is not caught"
        failures=$((failures + 1))
      fi
    done
  done
else

  # Check the real rules with two slots, then with one, where a miss can
  # find every slot taken
  for model in $models; do
    for slots in 2 1; do
      name="${model}_two_slots"
      if [ "$slots" -eq 1 ]; then
        name="${model}_one_slot"
      fi
      sed "s/^  SLOT_COUNT : 2;/  SLOT_COUNT : $slots;/" "$here/$model.m" > "$work/$name.m"
      if ! build "$work/$name.m" "$name"; then
        echo "FAIL $name does not build"
        failures=$((failures + 1))
        continue
      fi
      check "$name"
      status=$?
      if [ "$status" -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
        echo "PASS $name"
      elif [ "$status" -eq 124 ]; then
        echo "FAIL $name ran past ${limit}s"
        failures=$((failures + 1))
      else
        echo "FAIL $name, see $work/$name.log"
        failures=$((failures + 1))
      fi
    done
  done
fi

if [ "$failures" -ne 0 ]; then
  echo "MODEL FAIL ($failures)"
  exit 1
fi
echo "MODEL PASS"
