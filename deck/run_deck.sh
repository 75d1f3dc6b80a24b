#!/usr/bin/env bash
# Abutment deck runner

set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)

fail() {
    echo "run_deck: error: $*" >&2
    exit 1
}

# check the arguments
[ $# -eq 3 ] || [ $# -eq 4 ] || fail "usage: run_deck.sh GDS TOP OUT.tsv [DECK]"
gds=$1
top=$2
out=$3
deck=${4:-$here/asap7_abutment.drc}
[ -f "$gds" ] || fail "no layout file $gds"
[ -f "$deck" ] || fail "no deck $deck"
[ -n "$top" ] || fail "no top cell given"
command -v klayout >/dev/null || fail "klayout is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
out_dir=$(dirname "$out")
[ -d "$out_dir" ] || fail "no folder $out_dir for $out"

work=$(mktemp -d "${TMPDIR:-/tmp}/run_deck.XXXXXX")
trap 'rm -rf "$work"' EXIT

# run the deck in batch mode
echo "run_deck: $(basename "$deck") on $gds (top $top)"
start=$(date +%s)
if ! klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd top_cell="$top" -rd report="$work/markers.lyrdb" \
        >"$work/deck.log" 2>&1; then
    sed 's/^/run_deck:   /' "$work/deck.log" >&2
    fail "the deck stopped with an error"
fi
sed 's/^/run_deck:   /' "$work/deck.log"
grep -q "^ERROR" "$work/deck.log" && fail "the deck log reports an error"
[ -s "$work/markers.lyrdb" ] || fail "the deck wrote no report"
echo "run_deck: deck finished in $(( $(date +%s) - start )) s"

# convert the report and move it into place
python3 "$here/markers_tsv.py" "$work/markers.lyrdb" "$deck" "$gds" "$top" "$work/markers.tsv"
mv "$work/markers.tsv" "$out"
echo "run_deck: wrote $out"
