#!/usr/bin/env bash
# usage: signoff_all.sh OUT ITEM... [--wave ITEM...]... [--if-defined ITEM...]
# every item is a make goal, run by $SIGNOFF_MAKE with its log in OUT/logs.
# The items of one wave run side by side, and a wave starts when the one before
# it has ended; the items after --if-defined join the last wave. ITEM@N runs
# the goal with NUM_CORES=N, so that a wave's threads can be shared out.
set -u
out=$1
shift
read -ra runner <<< "${SIGNOFF_MAKE:-make --no-print-directory}"
mkdir -p "$out/logs"
rm -f "$out/summary.txt" "$out"/logs/*.status

# items, each with its wave number
items=()
waves=()
optional=()
wave=1
list=items
for word in "$@"; do
  if [ "$word" = --if-defined ]; then
    list=optional
  elif [ "$word" = --wave ]; then
    [ ${#items[@]} -eq 0 ] || wave=$((wave + 1))
  elif [ $list = items ]; then
    items+=("$word")
    waves+=("$wave")
  else
    optional+=("$word")
  fi
done

# goals that another make file adds later are looked up in make's own database;
# a name that is only a prerequisite there has no rule. If the database cannot
# be read, the items run and fail.
rules=$(make -pRrq --no-print-directory 2>/dev/null |
  awk '/^# Not a target:/ { skip = 1; next } /^[^#[:space:]][^=]*:/ && !skip { sub(/:.*/, ""); print } { skip = 0 }')
skipped=()
for item in "${optional[@]}"; do
  if [ -z "$rules" ] || grep -qxF "${item%@*}" <<< "$rules"; then
    items+=("$item")
    waves+=("$wave")
  else
    skipped+=("$item")
  fi
done

# run
# each item writes its exit status and minutes beside its log
run_item() {
  local item=$1 goal=${1%@*} log=$out/logs/${1%@*}.log start=$SECONDS status
  local cores=()
  [ "$goal" = "$item" ] || cores=("NUM_CORES=${item##*@}")
  echo "signoff: $goal, log $log"
  "${runner[@]}" "$goal" "${cores[@]}" > "$log" 2>&1
  status=$?
  echo "$status $(( (SECONDS - start + 59) / 60 ))" > "$out/logs/$goal.status"
  echo "signoff: $goal ended, exit $status"
}
for ((w = 1; w <= wave; w++)); do
  pids=()
  for i in "${!items[@]}"; do
    if [ "${waves[$i]}" = $w ]; then
      run_item "${items[$i]}" &
      pids+=($!)
    fi
  done
  [ ${#pids[@]} -eq 0 ] || wait "${pids[@]}"
done

# The command exits 0 on SIGNOFF OPEN and PARTIAL, so its items are judged by
# the last verdict line, and a run without one fails. An item that left no
# status failed.
results=()
verdicts=()
for item in "${items[@]}"; do
  item=${item%@*}
  log=$out/logs/$item.log
  read -r status minutes < "$out/logs/$item.status" 2>/dev/null || { status=-; minutes=-; }
  result=PASS
  [ "$status" = 0 ] || result=FAIL
  if [[ $item == signoff-* ]]; then
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" 2>/dev/null | tail -1)
    case $verdict in
      "SIGNOFF PASS"*) ;;
      "SIGNOFF OPEN"*) [ "$status" = 0 ] && result=OPEN ;;
      "SIGNOFF PARTIAL"*) [ "$status" = 0 ] && result=PARTIAL ;;
      "") result=FAIL; verdict="$item: no verdict line in its log" ;;
      *) result=FAIL ;;
    esac
    verdicts+=("$verdict")
  fi
  echo "signoff: $item $result (exit $status, $minutes min)"
  results+=("$item|$result|$status|$minutes|$log")
done

# summary
# own items that fail are marked when signoff/pending lists them under their name
failed=0
{
  printf '%-26s %-8s %-5s %-8s %-8s %s\n' item result exit minutes pending log
  for row in "${results[@]}"; do
    IFS='|' read -r item result status minutes log <<< "$row"
    pending=-
    if [ "$result" != PASS ] && grep -qE "^$item[[:space:]]" signoff/pending 2>/dev/null; then
      pending=listed
    fi
    [ "$result" = PASS ] || failed=$((failed + 1))
    printf '%-26s %-8s %-5s %-8s %-8s %s\n' "$item" "$result" "$status" "$minutes" "$pending" "$log"
  done
  for item in "${skipped[@]}"; do
    printf '%-26s %-8s %-5s %-8s %-8s %s\n' "$item" SKIP - - - "not run, no make rule for it"
  done
  if [ ${#verdicts[@]} -gt 0 ]; then
    echo
    printf '%s\n' "${verdicts[@]}"
  fi
  echo
  if [ $failed -eq 0 ]; then
    echo "signoff: all ${#results[@]} items passed"
  else
    echo "signoff: $failed of ${#results[@]} items did not pass"
  fi
} > "$out/summary.txt"
cat "$out/summary.txt"
[ $failed -eq 0 ]
