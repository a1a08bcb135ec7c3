#!/bin/bash
# -----------------------------------------------------------------------------
# check_floorplan_cases.sh  Floorplan check against spoiled databases
# -----------------------------------------------------------------------------

# Each case in tests/cases/floorplan spoils one property of a copy of the
# placed database. The check must fail on the item that the case is named
# after.
set -u

work=$BLOCK_DIR/check_cases
mkdir -p "$work"
passed=0
failed=0

for case in tests/cases/floorplan/*.tcl; do
    item=$(basename "$case" .tcl)
    cat > "$work/$item.apply.tcl" <<TCL
read_db $ODB
source flow/ports.tcl
source $case
write_db $work/$item.odb
TCL
    if ! openroad -no_init -no_splash -exit "$work/$item.apply.tcl" > "$work/$item.apply.log" 2>&1 \
        || [ ! -s "$work/$item.odb" ]; then
        echo "case $item: could not be applied, see $work/$item.apply.log"
        failed=$((failed + 1))
        continue
    fi
    ODB=$work/$item.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
        > "$work/$item.check.log" 2>&1
    status=$?
    if [ $status -eq 1 ] && grep -q "^FAIL $item:" "$work/$item.check.log"; then
        echo "case $item: rejected ($(grep "^FAIL $item:" "$work/$item.check.log" | cut -c1-200))"
        passed=$((passed + 1))
    else
        echo "case $item: NOT rejected on its item (exit $status), see $work/$item.check.log"
        failed=$((failed + 1))
    fi
    rm -f "$work/$item.odb"
done

echo "check_floorplan_cases: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
