#!/usr/bin/env bash
# Build test: each grade's settings are its own however make is started
#
# make signoff starts one make run for each grade from a run without a grade,
# which exports its own settings. Each grade must still build with its own,
# as when it is made alone: its tree with its own skew bound
# (CTS_MAX_SKEW_PS), and every make variable as in a run of its own.

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=${OUT_DIR:-$root/build/tree_bounds}
mkdir -p "$out"
status=0

# Both runs start from the same bare environment, so that what differs is
# what the outer make run exports
bare=(env -i "PATH=$PATH" "HOME=${HOME:-/tmp}")
for name in FLOW_HOME PDK_ROOT PDK PYTHON_EXE TMPDIR; do
  [ -n "${!name:-}" ] && bare+=("$name=${!name}")
done

# Values of the variables, less make's own and the test's
variables() {
  grep -vE '^(MAKE|MAKEFLAGS|MAKELEVEL|MFLAGS|MAKEOVERRIDES|MAKE_COMMAND|NESTED_GRADE|NESTED_ARGS)=' "$1"
}

for grade in "" 1ghz 1ghz_lp; do
  label=${grade:-850}
  alone=$("${bare[@]}" make -s --no-print-directory GRADE="$grade" tree-bounds 2>&1)
  nested=$("${bare[@]}" make -s --no-print-directory grade-nested NESTED_GRADE="$grade" NESTED_ARGS="-s tree-bounds" 2>&1)
  skew=$(sed -n 's/^skew \([0-9.]*\) bounds .*/\1/p' <<< "$alone")
  if [ -z "$skew" ]; then
    echo "tree_bounds: $label: FAIL, no bounds printed: $alone"
    status=1
    continue
  fi
  for run in alone nested; do
    line=${!run}
    if grep -qE -- "^skew $skew bounds -max_skew $skew( |\$)" <<< "$line"; then
      echo "tree_bounds: $label $run: pass, $line"
    else
      echo "tree_bounds: $label $run: FAIL, skew bound $skew but: $line"
      status=1
    fi
  done

  "${bare[@]}" make -s --no-print-directory GRADE="$grade" make-vars > "$out/alone_$label.txt" 2>&1
  "${bare[@]}" make -s --no-print-directory grade-nested NESTED_GRADE="$grade" NESTED_ARGS="-s make-vars" \
    > "$out/nested_$label.txt" 2>&1
  variables "$out/alone_$label.txt" > "$out/alone_$label.vars"
  variables "$out/nested_$label.txt" > "$out/nested_$label.vars"
  count=$(wc -l < "$out/alone_$label.vars")
  if [ "$count" -lt 100 ]; then
    echo "tree_bounds: $label variables: FAIL, only $count variables printed ($out/alone_$label.txt)"
    status=1
  elif diff "$out/alone_$label.vars" "$out/nested_$label.vars" > "$out/$label.diff"; then
    echo "tree_bounds: $label variables: pass, $count values equal"
  else
    echo "tree_bounds: $label variables: FAIL, started from another make run:"
    sed 's/^/  /' "$out/$label.diff" | head -20
    status=1
  fi
done

if [ $status -eq 0 ]; then echo "tree_bounds: PASS"; else echo "tree_bounds: FAIL"; fi
exit $status
