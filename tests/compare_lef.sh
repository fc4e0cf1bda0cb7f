#!/usr/bin/env bash
# Abstract comparison on changed copies
set -u

cd "$(dirname "$0")/.."

CASES=tests/cases/compare_lef
REFERENCE=$CASES/reference.lef
LOG=$(mktemp)
trap 'rm -f "$LOG"' EXIT
BAD=0

# check CASE EXPECTED PIN: EXPECTED is pass or fail; a failure must name PIN
check() {
    local case=$1 expected=$2 pin=$3 status got last
    python3 scripts/compare_lef.py --reference "$REFERENCE" --candidate "$CASES/$case.lef" > "$LOG" 2>&1
    status=$?
    last=$(tail -n 1 "$LOG")
    if [ "$status" = 0 ] && [ "$last" = "compare_lef: PASS" ]; then
        got=pass
    elif [ "$status" != 0 ] && [[ $last =~ ^compare_lef:\ FAIL,\ [0-9]+\ differences$ ]]; then
        if grep -q -F -e "pin $pin " -e "pin $pin:" "$LOG"; then
            got=fail
        else
            got="fail, but not naming pin $pin"
        fi
    else
        got="exit $status with '$last'"
    fi
    echo "compare_lef test: $case expected $expected, got $got"
    if [ "$got" != "$expected" ]; then
        sed 's/^/    /' "$LOG"
        BAD=1
    fi
}

check reference pass -
check moved_pin fail data_out
check renamed_pin fail valid
check moved_strap fail VDD

if [ "$BAD" != 0 ]; then
    echo "compare_lef test: FAIL"
    exit 1
fi
echo "compare_lef test: PASS"
