#!/bin/sh
# The SLVT share check on its own cases
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/slvt
status=0

expect() {
    outcome=$1
    shift
    if python3 "$root/scripts/slvt_share.py" "$@"; then
        result=pass
    else
        result=fail
    fi
    if [ $result = "$outcome" ]; then
        echo "ok: $outcome as expected"
    else
        echo "WRONG: expected $outcome, got $result"
        status=1
    fi
}

expect fail "$cases/over_limit.v"
expect pass "$cases/within_limit.def"
expect fail "$cases/missing.v"
exit $status
