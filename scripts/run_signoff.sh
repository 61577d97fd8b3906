#!/bin/bash
# Whole sign-off: rebuild, the sign-off command on each level, then the project's own checks
set -u
: "${MAKE:=make --no-print-directory}" "${SIGNOFF_BUILD:?}" "${SIGNOFF_CONFIGS:?}" "${LOGS:?}" "${JOBS:=4}"
: "${RELEASE=--release}" "${RUNS:=3}"
mkdir -p "$LOGS"
rm -f "$LOGS"/*.verdict
summary=()
failed=0
start=$(date +%s)

note() {
  summary+=("$(printf '%-34s %s' "$1" "$2")")
  echo "signoff: $1: $2 ($(( ($(date +%s) - start) / 60 )) min)"
}

# Keep a verdict in a file, since the runs below are background jobs
verdict_file() {
  printf '%s\n' "$2" > "$LOGS/$1.verdict"
  echo "signoff: $1: $2 ($(( ($(date +%s) - start) / 60 )) min)"
}

# Rebuild every level to its final layout
echo "signoff: building $SIGNOFF_BUILD, log in $LOGS/build.log"
if $MAKE $SIGNOFF_BUILD > "$LOGS/build.log" 2>&1; then
  note build pass
else
  tail -20 "$LOGS/build.log"
  note build FAIL
  failed=1
fi

# Run the sign-off command on one configuration
run_config() {
  local config=$1 log=$LOGS/$1.log status verdict
  echo "signoff: signoff/$config.toml, log in $log"
  signoff run "signoff/$config.toml" -j "$JOBS" $RELEASE > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -1)
  # The verdict line goes on after the word: "SIGNOFF PASS asu_lane: 27 passed; ..."
  if [ $status -eq 0 ] && [ "${verdict%% *}" = "SIGNOFF" ] && [ "$(echo "$verdict" | cut -d' ' -f2)" = "PASS" ]; then
    verdict_file "$config" pass
  else
    verdict_file "$config" "FAIL (${verdict:-no verdict}, exit status $status)"
  fi
}

# Run configurations side by side, at most RUNS at once with JOBS each
run_side_by_side() {
  local config
  for config in "$@"; do
    while [ "$(jobs -rp | wc -l)" -ge "$RUNS" ]; do
      wait -n
    done
    run_config "$config" &
  done
  wait
}

# Partitions first, the longest first, because each top reads its partitions' reports
partitions=()
tops=()
for config in $SIGNOFF_CONFIGS; do
  case $config in
    asu_pool*) partitions=("$config" "${partitions[@]}") ;;
    asu_lane*) partitions+=("$config") ;;
    *) tops+=("$config") ;;
  esac
done
run_side_by_side "${partitions[@]}"
run_side_by_side "${tops[@]}"
for config in $SIGNOFF_CONFIGS; do
  verdict=$(cat "$LOGS/$config.verdict" 2>/dev/null || echo "FAIL (no verdict written)")
  summary+=("$(printf '%-34s %s' "$config" "$verdict")")
  [ "$verdict" = pass ] || failed=1
done

# Run the project's own checks, every one whatever the others gave, each
# revision in a job of its own: revision A's, then those of revisions B and C
# when their configurations are run. The reserve is revision A's alone, since
# the later revisions spend it, and the failing cases do not depend on the
# revision.
own_checks() {
  local revision=$1 check log
  shift
  for check in "$@"; do
    log=$LOGS/${check}_rev$revision.log
    echo "signoff: $check, revision $revision, log in $log"
    if $MAKE "$check" REVISION="$revision" > "$log" 2>&1; then
      verdict_file "${check}_rev$revision" pass
    else
      grep -E "FAIL" "$log" | head -20
      verdict_file "${check}_rev$revision" FAIL
    fi
  done
}
checks_A="check-timing check-reset check-reset-structure check-scan check-spares check-targets check-reserve check-correlation check-handoff-sdc check-cases"
checks_B="check-timing check-reset check-reset-structure check-scan check-spares check-targets check-correlation check-handoff-sdc"
checks_C="check-timing check-reset check-reset-structure check-scan check-spares check-targets check-correlation check-handoff-sdc"
revisions=A
case " $SIGNOFF_CONFIGS " in *_revb*) revisions="$revisions B" ;; esac
case " $SIGNOFF_CONFIGS " in *_revc*) revisions="$revisions C" ;; esac
for revision in $revisions; do
  checks=checks_$revision
  own_checks "$revision" ${!checks} &
done
wait
for revision in $revisions; do
  checks=checks_$revision
  for check in ${!checks}; do
    verdict=$(cat "$LOGS/${check}_rev$revision.verdict" 2>/dev/null || echo "FAIL (no verdict written)")
    summary+=("$(printf '%-34s %s' "$check, revision $revision" "$verdict")")
    [ "$verdict" = pass ] || failed=1
  done
done

echo
echo "signoff summary ($(( ($(date +%s) - start) / 60 )) min)"
printf '%s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "signoff: FAIL"
  exit 1
fi
echo "signoff: PASS"
