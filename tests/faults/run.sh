#!/usr/bin/env bash
# Planted fault run

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
work=$(realpath -m "${FAULTS_WORK:-$root/build/faults}")
jobs=${FAULTS_JOBS:-2}
minutes=${FAULTS_MINUTES:-30}
only=${FAULTS_IDS:-}
cd "$root" || exit 2
begin=$(date +%s)

say() {
    echo "faults: $*"
}

# Read the table
table=$(tclsh tests/faults/faults.tcl rows) || exit 2
ids=()
declare -A file operator check
while IFS=$'\t' read -r id row_file row_operator row_check status line; do
    if [ -n "$only" ] && [[ " $only " != *" $id "* ]]; then
        continue
    fi
    if [ "$status" != active ]; then
        say "$id not run: $status"
        continue
    fi
    ids+=("$id")
    file[$id]=$row_file
    operator[$id]=$row_operator
    check[$id]=$row_check
done <<<"$table"
for id in $only; do
    if ! grep -q "^$id	" <<<"$table"; then
        say "error: the table has no row $id"
        exit 1
    fi
done
if [ ${#ids[@]} -eq 0 ]; then
    say "error: the table has no active row${only:+ among $only}"
    exit 1
fi
checks=$(printf '%s\n' "${check[@]}" | sort -u)
say "${#ids[@]} faults${only:+ of $only}, checks: $(echo $checks), $jobs at a time, logs in $work"

rm -rf "$work"
mkdir -p "$work"

# Take one snapshot of the source tree, so that every copy holds the same files while the tree is edited
snapshot=$work/source.tar
git ls-files -z -co --exclude-standard | tar --null --ignore-failed-read -T - -cf "$snapshot" 2>/dev/null

# Copy the snapshot, with a plain build folder of its own
copy_tree() {
    mkdir -p "$1/build"
    tar -xf "$snapshot" -C "$1"
}

# Run one check in a tree; a unit check names the test files after the colon
# With a fourth argument of 1, a unit check is stopped at its first failed test and returns 1. It runs in a session
# of its own, so that every process of the run, the tool's child sessions included, ends with it.
run_check() {
    local tree=$1 name=$2 log=$3 stop_early=${4:-0}
    case $name in
        unit:*)
            local stems=${name#unit:} session pid
            (cd "$tree" && exec setsid bash -c 'echo $$ >"$0"; exec "$@"' "$log.session" \
                timeout "${minutes}m" tclsh tests/run.tcl -j 2 ${stems//,/ }) >"$log" 2>&1 &
            pid=$!
            while [ "$stop_early" = 1 ] && kill -0 $pid 2>/dev/null; do
                if grep -E '^FAIL ' "$log" | grep -qv 'known miss\]$'; then
                    session=$(cat "$log.session")
                    if [ -n "$session" ]; then
                        pkill -TERM -s "$session"
                        sleep 5
                        pkill -KILL -s "$session"
                    fi
                    wait $pid
                    echo "faults: stopped at the first failed test" >>"$log"
                    return 1
                fi
                sleep 2
            done
            wait $pid ;;
        *)
            timeout "${minutes}m" make --no-print-directory -C "$tree" "$name" FAULTS_MAIN="$root" >"$log" 2>&1 ;;
    esac
}

# Run the checks on a clean copy first, because a check that fails there catches nothing
clean_job() {
    local name=$1 slug=${1//[^A-Za-z0-9]/_} start=$SECONDS status
    copy_tree "$work/clean_$slug"
    run_check "$work/clean_$slug" "$name" "$work/clean_$slug.log"
    status=$?
    echo "$status" >"$work/clean_$slug.part"
    mv "$work/clean_$slug.part" "$work/clean_$slug.status"
    if [ "$status" -eq 0 ]; then
        say "clean copy passes $name ($((SECONDS - start)) s)"
    else
        say "clean copy FAILS $name with status $status ($((SECONDS - start)) s); see $work/clean_$slug.log"
    fi
}

fault_job() {
    local id=$1 tree=$work/$1 start=$SECONDS status
    if [ "$(cat "$work/clean_${check[$id]//[^A-Za-z0-9]/_}.status")" != 0 ]; then
        say "$id not run: ${check[$id]} fails on the clean copy"
        return
    fi
    copy_tree "$tree"
    if ! tclsh tests/faults/faults.tcl apply "$id" "$tree" >"$work/$id.log" 2>&1; then
        echo "apply" >"$work/$id.status"
        say "$id ERROR: the fault could not be planted: $(tail -1 "$work/$id.log")"
        return
    fi
    run_check "$tree" "${check[$id]}" "$work/$id.check.log" 1
    status=$?
    echo "$status" >"$work/$id.status"
    local first
    first=$(grep -E '^FAIL ' "$work/$id.check.log" | grep -v 'known miss\]$' | head -1 | cut -d ' ' -f 2)
    first=${first%:}
    case $status in
        0) say "$id MISSED: ${check[$id]} passes with ${operator[$id]} in ${file[$id]} ($((SECONDS - start)) s)" ;;
        124) say "$id caught: ${check[$id]} timed out after $minutes min with ${operator[$id]} in ${file[$id]}" ;;
        *) say "$id caught: ${check[$id]} fails with ${operator[$id]} in ${file[$id]} ($((SECONDS - start)) s${first:+, first at $first})" ;;
    esac
}

throttle() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
}

# Start each fault as soon as its own check has passed on the clean copy
for name in $checks; do
    throttle
    clean_job "$name" &
done
pending=("${ids[@]}")
while [ ${#pending[@]} -gt 0 ]; do
    throttle
    pick=-1
    for index in "${!pending[@]}"; do
        if [ -f "$work/clean_${check[${pending[$index]}]//[^A-Za-z0-9]/_}.status" ]; then
            pick=$index
            break
        fi
    done
    if [ $pick -lt 0 ]; then
        # Stop when no job is left that could still write a clean verdict
        [ "$(jobs -rp | wc -l)" -eq 0 ] && break
        sleep 2
        continue
    fi
    fault_job "${pending[$pick]}" &
    unset "pending[$pick]"
    pending=("${pending[@]}")
done
wait

# Sum up: a fault counts only where its check passed on the clean copy
caught=0
missed=0
errors=0
for id in "${ids[@]}"; do
    slug=${check[$id]//[^A-Za-z0-9]/_}
    clean=$(cat "$work/clean_$slug.status" 2>/dev/null || echo none)
    status=$(cat "$work/$id.status" 2>/dev/null || echo none)
    if [ "$clean" != 0 ]; then
        say "$id not judged: ${check[$id]} does not pass on the clean copy"
        errors=$((errors + 1))
    elif [ "$status" = apply ] || [ "$status" = none ]; then
        errors=$((errors + 1))
    elif [ "$status" = 0 ]; then
        missed=$((missed + 1))
    else
        caught=$((caught + 1))
    fi
done
say "$caught caught, $missed missed, $errors not judged, in $(($(date +%s) - begin)) s"
[ $missed -eq 0 ] && [ $errors -eq 0 ]
