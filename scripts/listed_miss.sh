#!/usr/bin/env bash
# usage: scripts/listed_miss.sh KEY COMMAND...
# Runs an own check. A failure passes only as a miss that signoff/pending lists under KEY.
set -uo pipefail

key=$1
shift
"$@"
status=$?
if [ $status -eq 0 ]; then
  exit 0
fi
if grep -qE "^${key}[[:space:]]" signoff/pending 2>/dev/null; then
  echo "LISTED MISS $key (exit $status): $(grep -E "^${key}[[:space:]]" signoff/pending | sed -E 's/^[^[:space:]]+[[:space:]]+//')"
  exit 0
fi
echo "UNLISTED FAILURE $key (exit $status)"
exit $status
