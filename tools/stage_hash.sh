#!/usr/bin/env bash
# Stage hashes of an ORFS build
set -euo pipefail

usage="usage: tools/stage_hash.sh restore|current|record WORK_HOME [STAGE] STAGE=FILE,..."
stages=(synth floorplan place cts route finish)
declare -A prefixes=([synth]=1_ [floorplan]=2_ [place]=3_ [cts]=4_ [route]=5_ [finish]=6_)

action=${1:?$usage}
work_home=${2:?$usage}
shift 2
if [[ $action == record || $action == current ]]; then
    recorded=${1:?$usage}
    shift
fi

# Read the inputs that each stage adds to those before it
declare -A inputs=()
for spec in "$@"; do
    inputs[${spec%%=*}]=${spec#*=}
done
hash_file=$work_home/stage_hashes
results=$(find "$work_home/results" -mindepth 3 -maxdepth 3 -type d 2>/dev/null | head -1 || true)

# Chain the hashes, so that a changed input reaches every later stage
declare -A hashes=()
previous=$(printf '%s\n' "${TOOL_VERSIONS:-}" | sha256sum | cut -d' ' -f1)
for stage in "${stages[@]}"; do
    list=()
    IFS=, read -r -a list <<<"${inputs[$stage]:-}"
    digest=$previous
    for file in "${list[@]}"; do
        [[ -z $file ]] && continue
        if [[ ! -f $file ]]; then
            echo "stage_hash: $stage input $file does not exist" >&2
            exit 1
        fi
        digest+=" $(sha256sum "$file" | cut -d' ' -f1) $(basename "$file")"
    done
    previous=$(printf '%s\n' "$digest" | sha256sum | cut -d' ' -f1)
    hashes[$stage]=$previous
done

stored() {
    [[ -f $hash_file ]] && awk -v stage="$1" '$1 == stage { print $2 }' "$hash_file" || true
}

# List a stage's outputs with their dates
stage_files() {
    local prefix=${prefixes[$1]}
    [[ -n $results ]] && find "$results" -maxdepth 1 -type f -name "${prefix}*" -printf '%T@ %p\n'
    find "$work_home/logs" "$work_home/reports" -type f -name "${prefix}*" -printf '%T@ %p\n' 2>/dev/null || true
    if [[ $1 == synth && -n $results ]]; then
        find "$results" -maxdepth 1 -type f \( -name 'mem*.json' -o -name clock_period.txt \) -printf '%T@ %p\n'
    fi
    if [[ $1 == finish ]]; then
        find "$work_home/objects" -type f -name 'klayout*' -printf '%T@ %p\n' 2>/dev/null || true
    fi
    true
}

case $action in
current)
    # Succeed if the stage was built from the inputs of this run
    [[ -f $hash_file.run ]] || exit 1
    wanted=$(awk -v stage="$recorded" '$1 == stage { print $2 }' "$hash_file.run")
    [[ -n $wanted && $(stored "$recorded") == "$wanted" && -n $(stage_files "$recorded") ]]
    ;;
record)
    # Record the hash taken when the run began, since an input may have changed while the stage ran
    if [[ -f $hash_file.run ]]; then
        hashes[$recorded]=$(awk -v stage="$recorded" '$1 == stage { print $2 }' "$hash_file.run")
    fi
    mkdir -p "$work_home"
    touch "$hash_file"
    awk -v stage="$recorded" '$1 != stage' "$hash_file" >"$hash_file.new"
    echo "$recorded ${hashes[$recorded]}" >>"$hash_file.new"
    mv "$hash_file.new" "$hash_file"
    echo "stage_hash: recorded $recorded ${hashes[$recorded]:0:12}"
    ;;
restore)
    mkdir -p "$work_home"
    for stage in "${stages[@]}"; do
        echo "$stage ${hashes[$stage]}"
    done >"$hash_file.run"

    # Find the first stage whose inputs changed
    keep=0
    for stage in "${stages[@]}"; do
        if [[ $(stored "$stage") != "${hashes[$stage]}" ]] || [[ -z $(stage_files "$stage") ]]; then
            break
        fi
        keep=$((keep + 1))
    done

    # Touch the kept outputs in the order they were made, so that make takes them as up to date
    # Steps of one microsecond keep them all in the past of the stages that make will run next.
    now=$(date +%s)
    step=0
    for stage in "${stages[@]:0:keep}"; do
        while read -r _ file; do
            touch -d "@$now.$(printf '%09d' $((step * 1000)))" "$file"
            step=$((step + 1))
        done < <(stage_files "$stage" | sort -n)
        echo "stage_hash: $stage is up to date"
    done

    # Remove what follows, so that make redoes it
    for stage in "${stages[@]:keep}"; do
        stage_files "$stage" | cut -d' ' -f2- | xargs -r rm -f
        echo "stage_hash: $stage will be redone"
    done
    if [[ -f $hash_file ]]; then
        printf '%s\n' "${stages[@]:0:keep}" | awk 'NR == FNR { kept[$1]; next } $1 in kept' - "$hash_file" >"$hash_file.new"
        mv "$hash_file.new" "$hash_file"
    fi
    ;;
*)
    echo "$usage" >&2
    exit 2
    ;;
esac
