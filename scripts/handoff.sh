#!/usr/bin/env bash
# Hand-off of both levels from their final databases
# usage: scripts/handoff.sh [commit-views], with the settings of make handoff
# and optionally TOP_GDS, a top GDS streamed apart from TOP_DIR's database
set -euo pipefail

partition=bin_partition
top=sardine_bin
corners="slow typ fast"
openroad=${OPENROAD:-openroad -no_init -no_splash -exit -threads ${THREADS:-4}}

fail() {
    echo "handoff: $*" >&2
    exit 1
}

need() {
    local file
    for file in "$@"; do
        [[ -f $file ]] || fail "no $file"
    done
}

# The stamp beside a level's views lists the checksum of each file that
# they were written from.
written_from() {
    local stamp=$1 file=$2
    grep -q "^$(md5sum < "$file" | cut -c1-32) " "$stamp" ||
        fail "$stamp does not list $file as it is now, so the views come from another database"
}

partition_views="$VIEWS_DIR/$partition.lef"
top_views="$TOP_VIEWS_DIR/$top.lef"
for corner in $corners; do
    partition_views+=" $VIEWS_DIR/${partition}_$corner.lib"
    top_views+=" $TOP_VIEWS_DIR/${top}_$corner.lib"
done

# Inputs
need "$BUILD_DIR/6_final.odb" "$TOP_DIR/6_final.odb" $partition_views $top_views
need "$VIEWS_DIR/partition_db.txt" "$TOP_VIEWS_DIR/top_db.txt"
written_from "$VIEWS_DIR/partition_db.txt" "$BUILD_DIR/6_final.odb"
written_from "$TOP_VIEWS_DIR/top_db.txt" "$TOP_DIR/6_final.odb"
for corner in $corners; do
    written_from "$TOP_VIEWS_DIR/top_db.txt" "$VIEWS_DIR/${partition}_$corner.lib"
done

# Views to commit, for sign-off's rebuilt check
if [[ ${1:-} == commit-views ]]; then
    committed=${COMMITTED_VIEWS_DIR:?}
    mkdir -p "$committed/$partition" "$committed/$top"
    cp $partition_views "$committed/$partition/"
    cp $top_views "$committed/$top/"
    ls -l "$committed/$partition" "$committed/$top"
    exit 0
fi

[[ -n ${HANDOFF_RUN:-} ]] || fail "name the run that made the databases with HANDOFF_RUN, such as HANDOFF_RUN=route-19"
need "$BUILD_DIR/6_final.gds" "$BUILD_DIR/reports/scan_chains.txt"
top_gds=${TOP_GDS:-$TOP_DIR/6_final.gds}
need "$top_gds" "$TOP_DIR/reports/scan_chains.txt"
need flow/scripts/mem_setup.tcl "$MEM_DIR/shapes.txt"

commit=$(git rev-parse HEAD)
if [[ -n $(git status --porcelain) ]]; then
    commit+=-dirty
fi

# A folder that holds anything but an earlier hand-off is never emptied.
out=${HANDOFF_DIR:?}
out=${out%/}
if [[ -d $out && -n $(ls -A "$out") && ! -f $out/MANIFEST.tsv ]]; then
    fail "$out holds files and no MANIFEST.tsv, so it is not emptied"
fi
rm -rf "$out"
logs=$out.logs
rm -rf "$logs"
mkdir -p "$out/$partition" "$out/$top" "$out/memory" "$logs"

# One OpenROAD session for each view
session() {
    local design=$1 build=$2 view=$3 script=$4
    shift 4
    echo "handoff: $design $view"
    env DESIGN=$design BUILD_DIR=$build HANDOFF_OUT=$out/$design VIEW=$view "$@" \
        $openroad -log "$logs/${design}_$view.log" "$script" > "$logs/${design}_$view.out" 2>&1 ||
        fail "$design $view stopped, see $logs/${design}_$view.log"
}

# Partition
cp "$BUILD_DIR/6_final.gds" "$out/$partition/$partition.gds"
session $partition "$BUILD_DIR" physical flow/scripts/handoff_views.tcl
session $partition "$BUILD_DIR" func flow/scripts/handoff_views.tcl
session $partition "$BUILD_DIR" shift flow/scripts/handoff_views.tcl
session $partition "$BUILD_DIR" notes flow/scripts/handoff_notes.tcl
cp $partition_views "$out/$partition/"

# Top
cp "$top_gds" "$out/$top/$top.gds"
session $top "$TOP_DIR" physical flow/scripts/handoff_views.tcl
session $top "$TOP_DIR" func flow/scripts/handoff_views.tcl VIEWS_DIR="$VIEWS_DIR"
session $top "$TOP_DIR" shift flow/scripts/handoff_views.tcl VIEWS_DIR="$VIEWS_DIR"
session $top "$TOP_DIR" notes flow/scripts/handoff_notes.tcl BLOCK_CHAINS="$out/$partition/scan_chains.txt"
cp $top_views "$out/$top/"

for design in $partition $top; do
    files="$design.gds $design.def $design.v $design.lvs.v $design.lef ${design}_func.sdc ${design}_shift.sdc"
    files+=" scan_chains.txt power_grid.txt"
    for corner in $corners; do
        files+=" ${design}_$corner.spef ${design}_$corner.lib"
    done
    for file in $files; do
        [[ -s $out/$design/$file ]] || fail "no $out/$design/$file after the sessions"
    done
done

# The top's GDS must hold the partition's layout as delivered, and both
# must hold the SRAMs of the memory set-up.
macros=$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$out/$partition/$partition.v" | sort -u)
[[ -n $macros ]] || fail "no SRAM in the partition's netlist"
python3 scripts/handoff_compare.py contains "$out/$top/$top.gds" "$out/$partition/$partition.gds" > "$logs/gds_cells.txt" ||
    fail "the top's GDS does not hold the partition's GDS as it is, see $logs/gds_cells.txt"
for gds in "$out/$partition/$partition.gds" "$out/$top/$top.gds"; do
    python3 scripts/handoff_compare.py contains "$gds" $(for macro in $macros; do echo "$MEM_DIR/$macro.gds"; done) \
        --cells $macros >> "$logs/gds_cells.txt" || fail "$gds does not hold the SRAMs of $MEM_DIR, see $logs/gds_cells.txt"
done

# Memory set-up and the views it makes
cp flow/scripts/mem_setup.tcl "$out/memory/"
{
    echo "# Run-time SRAM views written by mem_setup.tcl into $MEM_DIR (make mem), from the kit's sg13g2_sram"
    echo "# used: a view of a shape that $partition instances, or a core model that the kit's Verilog includes"
    printf "file\tbytes\tsha256\tused\n"
    for path in "$MEM_DIR"/*; do
        name=$(basename "$path")
        used=-
        for macro in $macros; do
            [[ $name == "$macro".* || $name == "${macro}"_*.lib ]] && used=yes
        done
        [[ $name == *_core_behavioral* ]] && used=model
        printf "%s\t%s\t%s\t%s\n" "$name" "$(stat -c %s "$path")" "$(sha256sum < "$path" | cut -c1-64)" $used
    done
} > "$out/memory/views.txt"

python3 scripts/handoff_compare.py manifest "$out" --run "$HANDOFF_RUN" --commit "$commit"
echo "handoff: $out from $BUILD_DIR and $TOP_DIR, run $HANDOFF_RUN, commit $commit"
