#!/usr/bin/env bash
# the routed check must fail on a slice layout with one net's routing removed
set -u
cd "$(dirname "$0")/.."
case_folder=build/cases/unrouted
rm -rf "$case_folder"
python3 tests/cases/drop_route.py build/cru_slice "$case_folder" || exit 1
if python3 scripts/check_routed.py cru_slice "$case_folder" > "$case_folder.log"; then
  echo "the routed check passed a layout with an unrouted net"
  exit 1
fi
grep -q "1 unrouted nets" "$case_folder.log" || { cat "$case_folder.log"; exit 1; }
echo "routed check failed on the unrouted net, as it must"
