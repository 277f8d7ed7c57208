#!/bin/sh
# The ECO repair must act on the ECO's hold paths once the hold uncertainty is raised.
# Arguments: FINAL_DEF CELLS NETS SDC OUT_DIR [MARGIN_PS, 60 unless given]
# Environment: TNR_REPAIR_LEFS, TNR_REPAIR_LIBS (fast corner), TNR_REPAIR_RCX, PLATFORM_DIR,
# and OPENROAD_EXE, the flow's executable, for the router
final=$1
cells=$2
nets=$3
sdc=$4
out=$5
margin=${6:-60}
threads=${NUM_CORES:-4}
for name in TNR_REPAIR_LEFS TNR_REPAIR_LIBS TNR_REPAIR_RCX PLATFORM_DIR OPENROAD_EXE; do
	if eval "test -z \"\$$name\""; then
		echo "ECO repair case: $name is not set"
		exit 1
	fi
done
rm -rf "$out"
mkdir -p "$out"

fail() {
	echo "ECO repair case: $1"
	exit 1
}

# Constraints with the hold uncertainty raised
awk -v margin="$margin" '/^set_clock_uncertainty -hold / { $3 += margin; raised++ } { print }
	END { exit raised != 1 }' "$sdc" > "$out/strict.sdc" \
	|| fail "$sdc has no single hold uncertainty to raise"

repair() {
	TNR_REPAIR_CORNER=fast TNR_REPAIR_DEF=$1 TNR_REPAIR_SDC=$out/strict.sdc TNR_REPAIR_CELLS=$2 \
		TNR_REPAIR_NETS=$3 TNR_REPAIR_OUT_DEF=$out/repaired_$4.def TNR_REPAIR_OUT_NETS=$out/repair_$4.nets \
		TNR_REPAIR_OUT_CELLS=$out/cells_$4.txt TNR_REPAIR_REPORT=$out/repair.rpt \
		openroad -exit -no_splash -threads "$threads" flow/eco_repair.tcl > "$out/repair_$4.log" 2>&1 \
		|| { tail -5 "$out/repair_$4.log"; fail "the repair session failed"; }
}

# Repair
repair "$final" "$cells" "$nets" before
grep '^ECO repair' "$out/repair_before.log"
test -s "$out/repair_before.nets" && test -s "$out/repaired_before.def" || fail "the repair changed nothing"
sed -n '/^COMPONENTS /,/^END COMPONENTS/p' "$final" > "$out/components_final.txt"
sed -n '/^COMPONENTS /,/^END COMPONENTS/p' "$out/repaired_before.def" > "$out/components_repaired.txt"
cmp -s "$out/components_final.txt" "$out/components_repaired.txt" || fail "the repair added, moved or resized cells"

# Routing of the changed nets
TNR_ECO_LEFS=$TNR_REPAIR_LEFS TNR_ECO_PATCHED_DEF=$out/repaired_before.def TNR_ECO_NETS=$out/repair_before.nets \
	TNR_ECO_MIN_LAYER=${TNR_ECO_MIN_LAYER:-M2} TNR_ECO_MAX_LAYER=${TNR_ECO_MAX_LAYER:-M5} NUM_CORES=$threads \
	TNR_ECO_DRC=$out/route_drc.rpt TNR_ECO_ROUTED_DEF=$out/routed.def \
	"$OPENROAD_EXE" -exit -no_splash -threads "$threads" flow/eco_route.tcl > "$out/route.log" 2>&1 \
	|| { tail -5 "$out/route.log"; fail "the routing session failed"; }
test -f "$out/route_drc.rpt" || fail "the router wrote no violation report"
test ! -s "$out/route_drc.rpt" || fail "the routing left violations: $out/route_drc.rpt"
python3 flow/eco_splice.py "$out/repaired_before.def" "$out/routed.def" "$out/repair_before.nets" \
	--out "$out/final.def" > "$out/splice.log" || fail "the splice failed"

# Slack after routing
sort -u "$nets" "$out/repair_before.nets" > "$out/nets_after.txt"
repair "$out/final.def" "$out/cells_before.txt" "$out/nets_after.txt" after
grep '^ECO repair' "$out/repair_after.log"
grep -q ' 0 paths below zero, nothing changed$' "$out/repair_after.log" \
	|| fail "hold paths through the ECO are still below zero after routing"
echo "ECO repair case: $(wc -l < "$out/repair_before.nets") nets rerouted clean, no hold path of the ECO below zero"
