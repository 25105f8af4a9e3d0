#!/usr/bin/env bash
# Self-test of flow/open_nets.sh: it lists the open nets of a log that names them, and fails on each bad input.
set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0
expect() {
    local want=$1
    shift
    if "$@" > "$work/out.txt" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        echo "open_nets test: $want as expected: ${*:2}"
    else
        echo "open_nets test: expected $want, got $got: ${*:2}"
        cat "$work/out.txt"
        failures=$((failures + 1))
    fi
}
printf 'x\nError: checkConnectivity break, net dma_tag[8]\nObjs not visited:\nError: checkConnectivity break, net s_axis_tdata[106]\n' > "$work/open.log"
printf '[INFO DRT-0198] Complete detail routing.\n' > "$work/clean.log"
echo open > "$work/open.txt"
echo clean > "$work/clean.txt"
echo maybe > "$work/other.txt"
expect pass flow/open_nets.sh "$work/open.log" "$work/open.txt" "$work/list1"
if [ "$(cat "$work/list1" 2>/dev/null)" != "$(printf 'dma_tag[8]\ns_axis_tdata[106]')" ]; then
    echo "open_nets test: the list is not the two nets of the log"
    failures=$((failures + 1))
fi
expect pass flow/open_nets.sh "$work/clean.log" "$work/clean.txt" "$work/list2"
if [ -s "$work/list2" ]; then
    echo "open_nets test: a clean session gave a list that is not empty"
    failures=$((failures + 1))
fi
expect fail flow/open_nets.sh "$work/open.log" "$work/clean.txt" "$work/list3"
expect fail flow/open_nets.sh "$work/clean.log" "$work/open.txt" "$work/list4"
expect fail flow/open_nets.sh "$work/clean.log" "$work/other.txt" "$work/list5"
expect fail flow/open_nets.sh "$work/missing.log" "$work/clean.txt" "$work/list6"
expect fail flow/open_nets.sh "$work/clean.log" "$work/missing.txt" "$work/list7"
echo "open_nets test: $failures failures"
[ "$failures" -eq 0 ]
