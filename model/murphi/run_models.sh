#!/bin/sh
# Check the reference cache models

set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-build/murphi}
time_limit=300
mkdir -p "$build_dir"

failures=0

fail() {
  echo "FAIL $*"
  failures=$((failures + 1))
}

# Generate and compile one verifier
build() {
  name=$1_v$2
  sed "s/^  VARIANT: 0;/  VARIANT: $2;/" "$source_dir/$1.m" > "$build_dir/$name.m"
  if ! grep -q "^  VARIANT: $2;" "$build_dir/$name.m"; then
    echo "no VARIANT constant in $1.m"
    return 1
  fi
  rumur --quiet --threads "$3" --colour off --set-capacity 1073741824 --pack-state off \
    --output "$build_dir/$name.c" "$build_dir/$name.m" < /dev/null || return 1
  ${CC:-cc} -std=gnu11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread < /dev/null
}

# Run one verifier under the time limit, return its exit code
run() {
  name=$1_v$2
  start=$(date +%s)
  timeout "$time_limit" "$build_dir/$name" < /dev/null > "$build_dir/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build_dir/$name.log")
  return $code
}

if ! command -v rumur > /dev/null; then
  echo "FAIL rumur is not installed"
  exit 1
fi

# Check the design
for model in cache_messages cache_pipeline; do
  echo "checking $model"
  if ! build "$model" 0 4; then
    fail "$model does not build"
    continue
  fi
  run "$model" 0
  code=$?
  if [ "$code" -eq 124 ]; then
    fail "$model did not finish in $time_limit s"
  elif [ "$code" -ne 0 ] || ! grep -q "No error found" "$build_dir/${model}_v0.log"; then
    fail "$model, see $build_dir/${model}_v0.log"
    grep -A2 "error trace for the error\|not hit" "$build_dir/${model}_v0.log"
  else
    echo "pass $model: $states states, no error, $seconds s"
  fi
done

# Check that every rejected variant fails for its reason
while read -r model variant message; do
  echo "checking $model variant $variant"
  if ! build "$model" "$variant" 1; then
    fail "$model variant $variant does not build"
    continue
  fi
  run "$model" "$variant"
  code=$?
  if [ "$code" -eq 124 ]; then
    fail "$model variant $variant did not finish in $time_limit s"
  elif [ "$code" -eq 0 ] || ! grep -qF "$message" "$build_dir/${model}_v$variant.log"; then
    fail "$model variant $variant did not fail with: $message"
  else
    echo "pass $model variant $variant fails after $states states: $message"
  fi
done <<'EOF'
cache_messages 1 fill write into the reading tile's window
cache_messages 2 invariant "pass reads the memory's data for its window" failed
cache_messages 3 invariant "valid collocated motion is the memory's" failed
cache_messages 4 collocated beat after the store was cleared
cache_messages 5 read beat on an ID with no read outstanding
cache_messages 6 last beat flag out of place
cache_pipeline 1 line requested into the reading tile's window
cache_pipeline 2 pass reads data that are not the memory's for its window
cache_pipeline 3 fill data is not the memory's for the line's tag
cache_pipeline 4 pass read and fill write on one single-port bank
EOF

if [ "$failures" -ne 0 ]; then
  echo "MODEL FAIL ($failures)"
  exit 1
fi
echo "MODEL PASS"
