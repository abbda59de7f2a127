#!/bin/sh
# Reader of scripts/tree_antenna.py on written cases (tests/cases/tree_antenna).
# good's two reports are cut from make tree-antenna's reports on run r6's
# final database (one pin of each net); the others are edited copies.
#   good       a region net at 0.874 of its met3 limit (run r6) and a ring
#              clock net, which is reported and not judged: PASS
#   over       the same net at 380 against 400 (0.95): FAIL, over the margin
#   garbled    a ratio without its required ratio: FAIL, report not read
#   wrong_net  the listing names another net than the report: FAIL
#   no_tree    only a net outside the tree: FAIL, nothing to judge
# Each case must end as listed; any other outcome fails this test.
set -u
cases=tests/cases/tree_antenna
status=0
expect() {
  case_name=$1 want=$2 text=$3
  out=$(python3 scripts/tree_antenna.py "$cases/$case_name" 2>&1)
  rc=$?
  if [ "$want" = pass ]; then
    if [ $rc -eq 0 ] && printf '%s\n' "$out" | grep -q '^tree_antenna: PASS$'; then
      echo "tree_antenna_test: $case_name passes, as it must"
    else
      echo "tree_antenna_test: FAIL $case_name should pass (exit $rc)"; printf '%s\n' "$out" | tail -3; status=1
    fi
  else
    if [ $rc -eq 1 ] && printf '%s\n' "$out" | grep -q "^tree_antenna: FAIL .*$text"; then
      echo "tree_antenna_test: $case_name fails, as it must: $(printf '%s\n' "$out" | grep '^tree_antenna: FAIL')"
    else
      echo "tree_antenna_test: FAIL $case_name should fail with '$text' (exit $rc)"; printf '%s\n' "$out" | tail -3; status=1
    fi
  fi
}
expect good pass ""
expect over fail "tree nets at or above 0.9"
expect garbled fail "is not a required ratio"
expect wrong_net fail "is the report of"
expect no_tree fail "no net of the tree"
if [ $status -eq 0 ]; then echo "tree_antenna_test: PASS"; else echo "tree_antenna_test: FAIL"; fi
exit $status
