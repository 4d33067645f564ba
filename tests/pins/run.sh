#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/flow/eco.odb}
out=${2:-build/checks/pins}
compare=scripts/compare_pins.tcl
table=scripts/pin_table.tcl
variant=tests/pins/variant.tcl

fail() {
  echo "pins: $*" >&2
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
[ -f "$design" ] || fail "$design not found"
rm -rf "$out"
mkdir -p "$out"

# copies of the design with one fault each, and a B0-like outline
for kind in west_moved north_swapped layer_changed pin_removed pin_off_edge b0_like; do
  $variant $kind "$design" "$out/$kind.odb" > "$out/$kind.variant.log" 2>&1 && [ -s "$out/$kind.odb" ] \
    || fail "no $kind copy of $design, see $out/$kind.variant.log"
  grep '^variant:' "$out/$kind.variant.log"
done
echo "not a database" > "$out/unreadable.odb"

# Each case gives the B0 database, the exit status and the expected
# pins_missing, pins_moved and north_order_errors. Status 2 means the
# comparison could not run and prints no figures.
misses=0
while read -r case other status missing moved order; do
  $compare "$design" "$other" > "$out/$case.log" 2>&1
  got_status=$?
  got=$(for figure in pins_missing pins_moved north_order_errors; do
    awk -v name=$figure '$1 == "FIGURE" && $2 == name { print $3 }' "$out/$case.log" | paste -sd, -
  done | paste -sd' ' -)
  expected="$missing $moved $order"
  if [ "$status" -eq 2 ]; then
    expected=none
    [ "$got" = "  " ] && got=none
  fi
  if [ "$got_status" -eq "$status" ] && [ "$got" = "$expected" ]; then
    verdict=ok
  else
    verdict=MISS
    misses=$((misses + 1))
  fi
  printf '%-14s status %s (expected %s), figures %-6s (expected %s)  %s\n' \
    "$case" "$got_status" "$status" "$got" "$expected" $verdict
  grep -v '^FIGURE \|^compare_pins: \(A0 \|PASS\|FAIL\)' "$out/$case.log" | head -4 | sed 's/^/    /'
done <<CASES
self           $design                 0 0 0 0
west_moved     $out/west_moved.odb     1 0 1 0
north_swapped  $out/north_swapped.odb  1 0 0 2
layer_changed  $out/layer_changed.odb  1 0 1 1
pin_removed    $out/pin_removed.odb    1 1 0 0
b0_like        $out/b0_like.odb        0 0 0 0
pin_off_edge   $out/pin_off_edge.odb   2 - - -
absent         $out/absent.odb         2 - - -
unreadable     $out/unreadable.odb     2 - - -
CASES

# pin tables of the design and of the B0-like copy, one row per pin and supply strap
for name in design b0_like; do
  source_db=$design
  [ $name = b0_like ] && source_db=$out/b0_like.odb
  $table "$source_db" "$out/$name.pins.csv" > "$out/$name.table.log" 2>&1 || fail "no pin table of $source_db"
  grep '^pin_table:' "$out/$name.table.log"
done
if $table "$out/pin_off_edge.odb" "$out/pin_off_edge.pins.csv" > "$out/pin_off_edge.table.log" 2>&1; then
  echo "pin_table of a pin on no edge passed  MISS"
  misses=$((misses + 1))
else
  echo "pin_table of a pin on no edge failed  ok"
fi

[ $misses -eq 0 ] || fail "$misses cases not as expected"
echo "PINS PASS"
