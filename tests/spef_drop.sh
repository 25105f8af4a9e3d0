#!/usr/bin/env bash
# Self-test of flow/spef_drop.py: it drops the listed nets' sections from a SPEF file, keeps the rest
# unchanged, and fails on each bad input.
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
        echo "spef_drop test: $want as expected: ${*:2}"
    else
        echo "spef_drop test: expected $want, got $got: ${*:2}"
        cat "$work/out.txt"
        failures=$((failures + 1))
    fi
}
# A small SPEF as OpenROAD writes it: a name map, then one section a net, by index or by name.
cat > "$work/good.spef" <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*BUS_DELIMITER []

*NAME_MAP
*1 n_a
*2 dma_data\[280\]
*3 u_x\.y\[0\]\.z
*4 inst_b

*PORTS
p_in I

*D_NET *1 0.001
*CONN
*I *4:A I
*CAP
1 *1:1 0.001
*END

*D_NET *2 0.002
*CONN
*I *4:B I
*CAP
1 *2:1 0.002
*END

*D_NET *3 0.003
*CONN
*I *4:C I
*CAP
1 *3:1 0.003
*END

*D_NET p_in 0.004
*CONN
*P p_in I
*CAP
1 p_in:1 0.004
*END
SPEF
printf 'dma_data[280]\nu_x.y[0].z\np_in\nnot_extracted\n' > "$work/nets.txt"
expect pass flow/spef_drop.py "$work/good.spef" "$work/nets.txt" "$work/out1.spef"
if [ "$(grep '^\*D_NET' "$work/out1.spef" 2>/dev/null)" != "*D_NET *1 0.001" ]; then
    echo "spef_drop test: the output does not hold exactly the one net that was not listed"
    failures=$((failures + 1))
fi
if ! grep -q "3 of 4 listed nets dropped from 4" "$work/out.txt"; then
    echo "spef_drop test: the count is not 3 of 4 dropped from 4"
    failures=$((failures + 1))
fi
# The database spells a bus bit's net with escaped brackets (getName gives 'dma_data\[280\]'), as the
# ECO's list of nets without wires does: those names must drop the same sections.
printf '%s\n' 'dma_data\[280\]' 'u_x.y\[0\].z' > "$work/nets_db.txt"
expect pass flow/spef_drop.py "$work/good.spef" "$work/nets_db.txt" "$work/out3.spef"
if [ "$(grep '^\*D_NET' "$work/out3.spef" 2>/dev/null | tr '\n' ' ')" != "*D_NET *1 0.001 *D_NET p_in 0.004 " ]; then
    echo "spef_drop test: names spelled as the database spells them did not drop their sections"
    failures=$((failures + 1))
fi
: > "$work/none.txt"
expect pass flow/spef_drop.py "$work/good.spef" "$work/none.txt" "$work/out2.spef"
if ! cmp -s "$work/good.spef" "$work/out2.spef"; then
    echo "spef_drop test: an empty list changed the file"
    failures=$((failures + 1))
fi
grep -v '^\*NAME_MAP' "$work/good.spef" > "$work/nomap.spef"
head -n 22 "$work/good.spef" > "$work/cut.spef"
grep -v '^\*END' "$work/good.spef" > "$work/noend.spef"
sed -n '1,12p' "$work/good.spef" > "$work/nonet.spef"
expect fail flow/spef_drop.py "$work/nomap.spef" "$work/nets.txt" "$work/out3.spef"
expect fail flow/spef_drop.py "$work/cut.spef" "$work/nets.txt" "$work/out4.spef"
expect fail flow/spef_drop.py "$work/noend.spef" "$work/nets.txt" "$work/out5.spef"
expect fail flow/spef_drop.py "$work/nonet.spef" "$work/nets.txt" "$work/out6.spef"
expect fail flow/spef_drop.py "$work/missing.spef" "$work/nets.txt" "$work/out7.spef"
expect fail flow/spef_drop.py "$work/good.spef" "$work/missing.txt" "$work/out8.spef"
echo "spef_drop test: $failures failures"
[ "$failures" -eq 0 ]
