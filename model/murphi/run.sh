#!/bin/sh
# ============================================================================
# run.sh    compile and check the pool protocol models
# ============================================================================
#
# run.sh          every model must pass
# run.sh fail     every broken variant must give a counterexample

set -u

mode=${1:-check}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/murphi
limit=300
threads=2
status=0

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "FAIL: $tool not found (install the rumur package)"
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# ============================================================================
# One model: NAME MODEL EXPECT [SIZE=VALUE | SWITCH ...]
# ============================================================================

check() {
  name=$1
  model=$2
  expect=$3
  shift 3

  source=$build/$name.m
  cp "$here/$model.m" "$source" || return 1
  for setting in "$@"; do
    case $setting in
      *=*) key=${setting%%=*}; value=${setting#*=} ;;
      *)   key=$setting; value=true ;;
    esac
    if ! grep -q "^  $key *: " "$source"; then
      echo "FAIL: $name: no constant $key in $model.m"
      return 1
    fi
    sed -i "s/^\(  $key *: \)[^;]*;/\1$value;/" "$source"
  done

  if ! rumur --deadlock-detection stuck --threads $threads --quiet \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL: $name: rumur could not translate the model"
    cat "$build/$name.rumur.log"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "FAIL: $name: the verifier did not compile"
    cat "$build/$name.cc.log"
    return 1
  fi

  start=$(date +%s)
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -m1 'rules fired in' "$build/$name.log" | sed 's/^[[:space:]]*//')

  if [ $code -eq 124 ]; then
    echo "FAIL: $name: over $limit s"
    return 1
  fi

  if [ "$expect" = pass ]; then
    if [ $code -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "PASS: $name: $states ($seconds s)"
      return 0
    fi
    echo "FAIL: $name: see $build/$name.log"
    grep -m3 'failed\|deadlock\|error' "$build/$name.log"
    return 1
  fi

  if [ $code -ne 0 ] && grep -q 'error(s) found' "$build/$name.log"; then
    reason=$(grep -m1 'failed\|deadlock' "$build/$name.log" | sed 's/^[[:space:]]*//')
    echo "PASS: $name fails as expected: $reason"
    return 0
  fi
  echo "FAIL: $name: expected a counterexample, see $build/$name.log"
  return 1
}

# ============================================================================
# Runs
# ============================================================================

case $mode in
  check)
    check pool_messages pool_messages pass || status=1
    check pool_pipeline pool_pipeline pass || status=1
    ;;
  fail)
    check messages_early_free   pool_messages fail EARLY_FREE     || status=1
    check messages_link_always  pool_messages fail LINK_ALWAYS    || status=1
    check messages_early_last   pool_messages fail EARLY_LAST     || status=1
    check messages_answer       pool_messages fail ANSWER_AT_ONCE || status=1
    check messages_reuse        pool_messages fail REUSE_AT_START LINES=3 || status=1
    check pipeline_early_free   pool_pipeline fail EARLY_FREE     || status=1
    check pipeline_link_always  pool_pipeline fail LINK_ALWAYS    || status=1
    check pipeline_pop_bypass   pool_pipeline fail NO_POP_BYPASS  || status=1
    check pipeline_empty_spare  pool_pipeline fail DROP_ON_EMPTY_SPARE || status=1
    ;;
  *)
    echo "usage: run.sh [check | fail]"
    exit 2
    ;;
esac

exit $status
