#!/usr/bin/env bash
# Quetzal-MUX Murphi model run

set -u

cd "$(dirname "$0")/../.." || exit 1
build_dir=${MURPHI_BUILD:-build/model/murphi}
threads=${MURPHI_THREADS:-4}
time_limit=300
models=${*:-bank_protocol credit_loop}

# check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur comes with the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$build_dir"

passed=0
failed=0
for model in $models; do
  log="$build_dir/$model.log"
  echo "== $model: generating and compiling the verifier"

  # generate and compile
  if ! rumur --threads "$threads" --pack-state off --output "$build_dir/$model.c" \
       "model/murphi/$model.m" > "$build_dir/$model.rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$build_dir/$model" "$build_dir/$model.c" -lpthread \
       > "$build_dir/$model.cc.log" 2>&1; then
    cat "$build_dir/$model.rumur.log" "$build_dir/$model.cc.log" 2> /dev/null
    echo "FAIL  $model: verifier not built"
    failed=$((failed + 1))
    continue
  fi

  # run with the time limit
  echo "== $model: checking (limit ${time_limit} s, $threads threads, log $log)"
  start=$(date +%s)
  timeout "$time_limit" "$build_dir/$model" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -a -A3 "^Status:" "$log" | grep -a -v "^Status:\|^$" | sed 's/^\s*/   /'
  grep -a "states, .* rules fired" "$log" | sed 's/^\s*/   /'
  if [ "$status" -eq 124 ]; then
    echo "FAIL  $model: ran past ${time_limit} s"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || ! grep -aq "No error found" "$log"; then
    echo "FAIL  $model: exit status $status after ${seconds} s, see $log"
    failed=$((failed + 1))
  else
    echo "pass  $model in ${seconds} s"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
