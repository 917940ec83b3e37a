#!/bin/sh
# usage: run_check.sh NAME LOG COMMAND...
#
# Runs one of the project's checks and judges its result line, CHECK NAME PASS|FAIL FIGURE LIMIT.
# With CHECK_PENDING_SCOPE set (a release's checks, for example release-3.1), the pending list
# (CHECK_PENDING, tb/pending by default) is read under the key SCOPE/NAME: a check that fails
# with a figure and has a row there is open, printed as CHECK NAME OPEN FIGURE LIMIT with the
# row's reason, and exits 0; a check that passes under a row fails, since the row must go. A
# check that gives no result line, or fails without a figure, fails with or without a row.
# An open check is also appended to CHECK_OPEN_FILE where that is set.
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -v -E '^\[(INFO|WARNING) ' "$log" | grep -v -E "^CHECK $name (PASS|FAIL) "
result=$(grep -E "^CHECK $name (PASS|FAIL) " "$log" | tail -n 1)
if [ -z "$result" ]; then
  echo "CHECK $name FAIL - - (exit $status without a result, see $log)"
  exit 1
fi

key=""
row=""
if [ -n "${CHECK_PENDING_SCOPE:-}" ]; then
  key="$CHECK_PENDING_SCOPE/$name"
  pending=${CHECK_PENDING:-tb/pending}
  if [ ! -f "$pending" ]; then
    echo "CHECK $name FAIL - - (no pending list $pending to read for $key)"
    exit 1
  fi
  hit=$(awk -v key="$key" '$1 == key { line = $0; sub(/^[^ \t]+[ \t]*/, "", line); print "row " line; exit }' "$pending")
  if [ -n "$hit" ]; then
    row=${hit#row }
    if [ -z "$(echo "$row" | tr -d ' \t')" ]; then
      echo "CHECK $name FAIL - - (the pending row $key gives no reason)"
      exit 1
    fi
  fi
fi

# an open check prints its judged line in place of the script's own
[ -n "$row" ] && case "$result" in *" FAIL "*) ;; *) false ;; esac || echo "$result"

case "$result" in
  *" PASS "*)
    if [ "$status" -ne 0 ]; then
      echo "CHECK $name FAIL - - (passed but exited $status, see $log)"
      exit 1
    fi
    if [ -n "$row" ]; then
      echo "CHECK $name FAIL - - (nothing fails under the pending row $key: remove the row)"
      exit 1
    fi
    exit 0 ;;
esac

figure=$(echo "$result" | awk '{ print $4 }')
limit=$(echo "$result" | awk '{ print $5 }')
if [ -n "$row" ]; then
  if [ -n "$figure" ] && [ "$figure" != "-" ]; then
    echo "CHECK $name OPEN $figure $limit [open: $row]"
    [ -z "${CHECK_OPEN_FILE:-}" ] || echo "$key $figure $limit" >> "$CHECK_OPEN_FILE"
    exit 0
  fi
  echo "CHECK $name FAIL $figure $limit (a pending row covers a measured figure only, and this check gave none)"
  exit 1
fi
[ "$status" -ne 0 ] || status=1
exit "$status"
