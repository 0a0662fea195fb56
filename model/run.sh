#!/bin/bash
set -u

# SETUP
model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${1:-$model_dir/../build/model}
threads=${MODEL_THREADS:-2}
time_limit=300
mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
failures=0

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found (the Debian package rumur provides rumur)"
    exit 1
  fi
done

# Builds one verifier from a model with some switches changed, runs it and
# leaves its output in NAME.log. Sets status to pass, error, timeout or broken.
check() {
  local name=$1 model=$2 edits=$3
  local source=$build_dir/$name.m
  seconds=0
  states=""
  cp "$model_dir/$model" "$source"
  local edit
  for edit in $edits; do
    local key=${edit%%=*} value=${edit#*=}
    if ! grep -q "^  $key: " "$source"; then
      status=broken
      echo "switch $key not found in $model" > "$build_dir/$name.log"
      return
    fi
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$source"
  done
  if ! rumur --quiet --deadlock-detection stuck --threads "$threads" --colour off \
       --output "$build_dir/$name.c" "$source" > "$build_dir/$name.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >> "$build_dir/$name.log" 2>&1; then
    status=broken
    seconds=0
    return
  fi
  local start=$SECONDS
  timeout $time_limit "$build_dir/$name" >> "$build_dir/$name.log" 2>&1
  local code=$?
  seconds=$((SECONDS - start))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build_dir/$name.log" | tail -1 | tr -d '\t')
  if [ $code -eq 124 ]; then
    status=timeout
  elif [ $code -eq 0 ] && grep -q 'No error found' "$build_dir/$name.log"; then
    status=pass
  elif grep -q 'error(s) found' "$build_dir/$name.log"; then
    status=error
  else
    status=broken
  fi
}

# The model must find no error.
must_pass() {
  local name=$1 model=$2 edits=${3:-}
  check "$name" "$model" "$edits"
  if [ "$status" = pass ]; then
    printf '%-38s pass              %6s s  %s\n' "$name" "$seconds" "$states"
  else
    printf '%-38s FAIL (%s)  %6s s  see %s.log\n' "$name" "$status" "$seconds" "$name"
    failures=$((failures + 1))
  fi
}

# The model must stop on one of the expected errors.
must_fail() {
  local name=$1 model=$2 edits=$3 expected=$4
  check "$name" "$model" "$edits"
  local found
  found=$(grep -Eo "$expected" "$build_dir/$name.log" | head -1)
  if [ "$status" = error ] && [ -n "$found" ]; then
    printf '%-38s fails as expected  %6s s  %s\n' "$name" "$seconds" "$found"
  else
    printf '%-38s FAIL (%s, expected: %s)  %6s s  see %s.log\n' \
      "$name" "$status" "$expected" "$seconds" "$name"
    failures=$((failures + 1))
  fi
}

# MESSAGES
must_pass messages trs_messages.m
must_fail messages_abort_without_completion trs_messages.m \
  "ABORT_COMPLETION=1" "deadlock"
must_fail messages_abort_done_by_tracker trs_messages.m \
  "ABORT_COMPLETION=2" "released the tag's new owner"
must_fail messages_words_during_flush trs_messages.m \
  "FLUSH_HOLDS_LANES=false" "word for a record that is not open on this lane|deadlock"

# CONTEXT PIPELINE
must_pass ctx_pipe trs_ctx_pipe.m
must_pass ctx_pipe_full_rate trs_ctx_pipe.m "FULL_RATE_ONLY=true SEGMENTS=9"
must_fail ctx_pipe_no_landed_window trs_ctx_pipe.m \
  "LANDED_WINDOW=0" "stale [a-z ]+ at [a-zA-Z ]+"
must_fail ctx_pipe_no_landed_window_full_rate trs_ctx_pipe.m \
  "LANDED_WINDOW=0 FULL_RATE_ONLY=true SEGMENTS=9" "stale [a-z ]+ at [a-zA-Z ]+"
must_fail ctx_pipe_landed_window_1 trs_ctx_pipe.m \
  "LANDED_WINDOW=1" "stale [a-z ]+ at (the loop input|steer)"
must_fail ctx_pipe_landed_window_2 trs_ctx_pipe.m \
  "LANDED_WINDOW=2" "stale [a-z ]+ at steer"
must_fail ctx_pipe_no_write_stall trs_ctx_pipe.m \
  "WRITE_STALL=false" "write buffer overflow"
must_fail ctx_pipe_loop_stall_front_only trs_ctx_pipe.m \
  "LOOP_STALL=1" "stale [a-z ]+ at [a-zA-Z ]+"
must_fail ctx_pipe_config_sequence_at_loop trs_ctx_pipe.m \
  "CONFIG_SEQUENCE_AT_CHECK=false" "stale expected sequence at the TCP check"

# RESULT
if [ $failures -ne 0 ]; then
  echo "models: $failures check(s) failed, logs in $build_dir"
  exit 1
fi
echo "models: all checks gave the expected result, logs in $build_dir"
