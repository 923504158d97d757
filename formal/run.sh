#!/usr/bin/env bash
# Prove the counter pipeline properties
set -euo pipefail

cd "$(dirname "$0")"
build=${FORMAL_BUILD:-../build/formal}
mkdir -p "$build"

# Each task with the status it must end in. The last three run on deliberately
# weakened inputs and must fail on the named property, or the proofs show nothing.
tasks=(write_back:PASS meet:PASS firmware:PASS
       unpaced_bad:FAIL:no_update_behind_write_back install_bad:FAIL:meet_never noreset_bad:FAIL:request_held_in_counter)

failed=0
for entry in "${tasks[@]}"; do
  IFS=: read -r task want property <<< "$entry"
  log="$build/$task.log"
  start=$(date +%s.%N)
  sby -f -d "$build/$task" ctr_pipeline.sby "$task" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # take the status from the task's own summary line
  got=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -1)
  [ -n "$got" ] || got=ERROR
  if [ "$got" = "$want" ] && { [ -z "$property" ] || grep -q "failed assertion .*\\.$property at" "$log"; }; then
    verdict=ok
  else
    verdict=MISS
    failed=$((failed + 1))
  fi
  printf '%-12s %-5s want %-5s %s  %6.2f s\n' "$task" "$got" "$want" "$verdict" "$seconds"
  grep -e 'successful proof' -e 'reached cover' -e 'failed assertion' "$log" \
    | sed -e 's/^.*summary: */    /' -e 's/ step [0-9]*$//' | sort -u || true
done

if [ "$failed" -eq 0 ]; then
  echo "FORMAL PASS"
else
  echo "FORMAL FAIL: $failed tasks ended otherwise"
  exit 1
fi
