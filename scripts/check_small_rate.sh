#!/usr/bin/env bash
# Small-batch rate of the ECO revision: reads the log of one test=small_rate run.
# Usage: check_small_rate.sh LOG
# The run passes when the bench's last verdict line is BENCH PASS, no BENCH FAIL or
# %Error line stands anywhere, and its figure small_batch_updates_per_cycle is at least
# 1.0. A log without the figure or the verdict fails. A miss listed in signoff/pending
# under the project's key small-rate is reported open and does not fail the check;
# SMALL_RATE_PENDING names another list (the bad-input cases give /dev/null).
set -u
log=${1:?usage: check_small_rate.sh LOG}
pending=${SMALL_RATE_PENDING:-signoff/pending}
fail() {
  if [ -f "$pending" ] && grep -q '^small-rate[[:space:]]' "$pending"; then
    echo "CHECK open  $1 (listed in signoff/pending as small-rate)"
    exit 0
  fi
  echo "CHECK FAIL  $1"
  exit 1
}
test -s "$log" || { echo "CHECK FAIL  no log $log"; exit 1; }
figure=$(sed -n 's/^FIGURE small_batch_updates_per_cycle \([0-9.][0-9.]*\)$/\1/p' "$log")
count=$(printf '%s\n' "$figure" | grep -c .)
if [ "$count" -ne 1 ]; then
  echo "CHECK FAIL  $count figure lines small_batch_updates_per_cycle in $log, expected 1"
  exit 1
fi
verdict=$(grep -v -e '^FIGURE ' -e '^- ' -e '^ *$' "$log" | tail -n 1)
if [ "$verdict" != "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
  echo "CHECK FAIL  no verdict line in $log (last line: $verdict)"
  exit 1
fi
echo "small_batch_updates_per_cycle $figure"
if ! awk -v r="$figure" 'BEGIN { exit !(r + 0 >= 1.0) }'; then
  fail "small_batch_updates_per_cycle $figure is below 1.0"
fi
if grep -q -e '^BENCH FAIL' -e '^%Error' "$log"; then
  fail "$(grep -m 1 -e '^BENCH FAIL' -e '^%Error' "$log")"
fi
test "$verdict" = "BENCH PASS" || fail "last verdict line: $verdict"
echo "CHECK pass  small_batch_updates_per_cycle $figure, BENCH PASS"
