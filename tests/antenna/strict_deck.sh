#!/usr/bin/env bash
# Writes the strict antenna deck to standard output, made at run time from the kit's antenna deck
# (directory in $1): a diode no longer lifts a gate to the with-diode limit, and each layer's metal
# counts unless a diode, a driver's diffusion included, joins the gate on that layer or below.
# Fails if the kit's deck no longer holds each changed line exactly once.
set -euo pipefail
decks=$1
deck=$decks/antenna.drc
test -f "$deck" || { echo "strict_deck: no $deck" >&2; exit 1; }
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})'; do
  count=$(grep -cF "$pattern" "$deck" || true)
  test "$count" -eq 1 || { echo "strict_deck: '$pattern' found $count times in $deck" >&2; exit 1; }
done
count=$(grep -c '^ *script_dir = ' "$deck" || true)
test "$count" -eq 1 || { echo "strict_deck: script_dir set $count times in $deck" >&2; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$deck"
