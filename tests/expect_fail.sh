#!/usr/bin/env bash
# ============================================================================
# expect_fail.sh : a check must fail, and say why, on a bad input
# ============================================================================
#
# expect_fail.sh LOG "PATTERN" COMMAND...

log=$1
pattern=$2
shift 2

if "$@" > "$log" 2>&1; then
    echo "expect_fail: '$*' passed on a bad input (log $log)"
    exit 1
fi
if ! grep -q -- "$pattern" "$log"; then
    echo "expect_fail: '$*' failed without '$pattern' (log $log)"
    exit 1
fi
echo "expect_fail: failed as expected with '$pattern'"
