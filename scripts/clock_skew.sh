#!/usr/bin/env bash
# ------------------------------------------------------------------
# clock_skew.sh : core clock skew at the slow and fast corners
# ------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."

RESULTS=build/flow/results/sky130hd/cluster_splitter/base
DATABASE=$RESULTS/6_final.odb
SPEF=
CORNERS="slow fast"
PENDING=signoff/pending
OUT=build/skew
BROKEN=0

usage() {
    echo "usage: $0 [--db FILE] [--spef FILE] [--corner slow|fast] [--pending FILE] [--out DIR] [--broken]" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case "$1" in
        --db)     DATABASE=${2:?}; shift ;;
        --spef)   SPEF=${2:?}; shift ;;
        --corner) CORNERS=${2:?}; shift ;;
        --pending) PENDING=${2:?}; shift ;;
        --out)    OUT=${2:?}; shift ;;
        --broken) BROKEN=1 ;;
        *)        usage ;;
    esac
    shift
done

# Unless a SPEF is named, a routed database is extracted at each corner
# with that corner's rules (slow: maximum RC, fast: minimum RC), as
# sign-off defines its corners. The flow's own SPEF beside the database is
# nominal RC, which read run r13's slow spread 0.22 ns short.

for file in "$DATABASE" ${SPEF:+"$SPEF"} "$PENDING"; do
    if [ ! -f "$file" ]; then
        echo "CLOCK SKEW FAIL: $file not found"
        exit 1
    fi
done

[ $BROKEN -eq 1 ] && OUT=$OUT/broken
mkdir -p "$OUT"

# ------------------------------------------------------------------
# One session a corner
# ------------------------------------------------------------------

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export SKEW_DB=$DATABASE SKEW_SPEF=$SPEF SKEW_BROKEN=$BROKEN SKEW_OUT=$OUT

# A corner whose spread misses the limit is listed in signoff/pending as
# 'project:clock_skew:CORNER reason'. Its miss is reported and passes, while
# a listed corner that meets the limit fails, so that the row goes with the
# miss. The broken copy ignores the list.
status=0
for corner in $CORNERS; do
    log=$OUT/$corner.log
    SKEW_CORNER=$corner openroad -exit -no_init scripts/clock_skew.tcl > "$log" 2>&1
    result=$?
    awk '/^corner / { shown = 1 } shown || /^(broken copy|parasitics|CLOCK SKEW)/' "$log"
    listed=0
    if [ $BROKEN -eq 0 ] && grep -q "^project:clock_skew:$corner[[:space:]]" "$PENDING"; then
        listed=1
    fi
    if [ $listed -eq 1 ] && grep -q "^CLOCK SKEW PASS $corner" "$log"; then
        echo "CLOCK SKEW FAIL $corner: met, but listed as a miss in $PENDING"
        status=1
    elif [ $listed -eq 1 ] && [ $result -eq 1 ] && grep -q "^CLOCK SKEW FAIL $corner: spread" "$log"; then
        echo "CLOCK SKEW MISS $corner: listed in $PENDING"
    elif ! grep -q "^CLOCK SKEW PASS $corner" "$log"; then
        grep -q "^CLOCK SKEW FAIL" "$log" || { grep -i "error" "$log" | head -5; echo "CLOCK SKEW FAIL $corner: the session ended without a verdict"; }
        status=1
    elif [ $result -ne 0 ]; then
        echo "CLOCK SKEW FAIL $corner: openroad exited with $result"
        status=1
    fi
    echo
done

exit $status
