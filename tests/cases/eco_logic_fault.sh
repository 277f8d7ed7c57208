#!/bin/sh
# The ECO patch check must reject a patch whose first gate has its type flipped.
# Arguments: BASE_NETLIST NEW_NETLIST OUT_DIR LIBERTY...
base=$1
new=$2
out=$3
shift 3
mkdir -p "$out"
if python3 flow/eco_logic.py --base "$base" --new "$new" --liberty "$@" --out "$out" --fault flip \
	> "$out/eco_logic_fault.log" 2>&1; then
	echo "ECO patch check passed a patch with a flipped gate"
	exit 1
fi
if ! grep -q 'MISMATCH' "$out/eco_logic_fault.log"; then
	echo "ECO patch check failed without naming a mismatch:"
	tail -5 "$out/eco_logic_fault.log"
	exit 1
fi
echo "ECO patch check rejected the flipped gate:"
grep -E '^fault|MISMATCH|self-check' "$out/eco_logic_fault.log"
