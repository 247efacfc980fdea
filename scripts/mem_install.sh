#!/usr/bin/env bash
# Memory set-up into OUT_DIR, safe beside other builds
# usage: scripts/mem_install.sh OUT_DIR
#
# Builds that start side by side (make signoff runs the four-state
# simulation beside synthesis) would each delete and copy the same folder,
# so the set-up takes a lock, writes a folder of its own and puts it in
# place only when it differs from the one there. The views that another
# build may be reading are then never deleted under it.
set -eu
out=${1:?usage: scripts/mem_install.sh OUT_DIR}

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram" ]; then
    echo "mem: no SRAM views at \$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram (PDK_ROOT='${PDK_ROOT:-}')" >&2
    exit 1
fi

mkdir -p "$(dirname "$out")"
exec 9> "$out.lock"
flock 9

rm -rf "$out.new"
tclsh flow/scripts/mem_setup.tcl "$out.new"
if [ -f "$out/shapes.txt" ] && diff -rq "$out.new" "$out" > /dev/null 2>&1; then
    rm -rf "$out.new"
    echo "mem: $out is up to date"
else
    rm -rf "$out"
    mv "$out.new" "$out"
    echo "mem: views written to $out"
fi
