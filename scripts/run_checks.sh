#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : run named checks side by side, report each and a total
# ============================================================================
# Usage: run_checks.sh [--cores N] LOG_DIR STEP [STEP ...]
# A step is NAME=COMMAND or NAME:THREADS[:AFTER,AFTER...]=COMMAND. Steps
# start in the order given, each once the steps it comes after have passed
# and its threads fit into the cores left. A later step never starts ahead
# of an earlier one that is ready and waits for cores. A step without a
# thread count takes every core, so such steps run one at a time. A step
# that comes after a failed one is not run and counts as failed. The last
# line is the usual 'N passed, N failed' summary, and the exit code is 1 if
# any check failed.

cores=$(nproc)
if [ "$1" = "--cores" ]; then
  cores=$2
  shift 2
fi
log_dir=$1
shift
mkdir -p "$log_dir"

# Steps
names=()
declare -A command threads after state started
for entry in "$@"; do
  header=${entry%%=*}
  IFS=: read -r name count prerequisites <<< "$header"
  if [ -n "${state[$name]}" ]; then
    echo "run_checks: step $name given twice"
    exit 2
  fi
  names+=("$name")
  command[$name]=${entry#*=}
  threads[$name]=${count:-$cores}
  if [ "${threads[$name]}" -gt "$cores" ]; then
    threads[$name]=$cores
  fi
  after[$name]=${prerequisites//,/ }
  state[$name]=waiting
done

for name in "${names[@]}"; do
  for prerequisite in ${after[$name]}; do
    if [ -z "${state[$prerequisite]}" ]; then
      echo "run_checks: $name comes after $prerequisite, which is no step"
      exit 2
    fi
  done
done

passed=0
failed=0
failures=()
free=$cores
declare -A process_step
begin=$(date +%s)

# Result of one step, printed as a block once it ends
finish() {
  local name=$1 result=$2 note=$3
  state[$name]=$result
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
  echo "=== $name: ${command[$name]}"
  if [ -n "$note" ]; then
    echo "$note"
  else
    if [ "$result" = FAIL ]; then
      tail -25 "$log_dir/$name.log"
    fi
    if grep -q '^SIGNOFF ' "$log_dir/$name.log"; then
      grep -E '^(SIGNOFF|PASS|FAIL|OPEN) ' "$log_dir/$name.log" | tail -8
    elif [ "$result" = PASS ]; then
      tail -2 "$log_dir/$name.log"
    fi
  fi
  echo "=== $name: $result in $(( $(date +%s) - ${started[$name]:-$(date +%s)} )) s"
}

# Scheduler
while :; do
  for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    ready=1
    for prerequisite in ${after[$name]}; do
      case ${state[$prerequisite]} in
        PASS) ;;
        FAIL) ready=0; finish "$name" FAIL "not run: $prerequisite failed"; break ;;
        *) ready=0 ;;
      esac
    done
    # A ready step that does not fit holds back every step after it
    if [ $ready -eq 1 ] && [ "${threads[$name]}" -gt $free ]; then
      break
    fi
    if [ $ready -eq 1 ]; then
      free=$((free - threads[$name]))
      state[$name]=running
      started[$name]=$(date +%s)
      echo "--- $name: started on ${threads[$name]} of $cores cores at $(( started[$name] - begin )) s"
      bash -c "${command[$name]}" > "$log_dir/$name.log" 2>&1 < /dev/null &
      process_step[$!]=$name
    fi
  done

  [ ${#process_step[@]} -eq 0 ] && break
  wait -n -p process
  status=$?
  name=${process_step[$process]}
  unset "process_step[$process]"
  free=$((free + threads[$name]))
  if [ "$status" -eq 0 ]; then
    finish "$name" PASS
  else
    finish "$name" FAIL
  fi
done

# A step still waiting here had a prerequisite that never ran
for name in "${names[@]}"; do
  if [ "${state[$name]}" = waiting ]; then
    finish "$name" FAIL "not run: its prerequisites did not finish"
  fi
done

echo "all steps in $(( $(date +%s) - begin )) s"
if [ "$failed" -ne 0 ]; then
  echo "failed checks: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
