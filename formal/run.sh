#!/usr/bin/env bash
set -u

source_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${FORMAL_BUILD:-$source_dir/../build/formal}
threads=${FORMAL_THREADS:-4}

name=$1
expect=$2
shift 2

directed=false
source=ring.m
settings=()
covers=()
unreached=()
while [ $# -gt 0 ]; do
    case $1 in
        -d) directed=true ;;
        -m) source=$2; shift ;;
        -s) settings+=("$2"); shift ;;
        -c) covers+=("$2"); shift ;;
        -u) unreached+=("$2"); shift ;;
        *) echo "$name: unknown option $1" >&2; exit 2 ;;
    esac
    shift
done

mkdir -p "$build_dir"
model=$build_dir/$name.m
log=$build_dir/$name.log
result=$build_dir/$name.result

fail() {
    echo "FAIL $name: $*" | tee "$result"
    exit 1
}

# model source
cat "$source_dir/$source" > "$model"
if $directed; then
    cat "$source_dir/directed.m" >> "$model"
    settings=("START_CHOICES 1" "${settings[@]}")
fi
for setting in "${settings[@]}"; do
    constant=${setting%% *}
    value=${setting#* }
    number=$(sed -n "s/^  $value: \([0-9]*\);$/\1/p" "$source_dir/directed.m")
    if [ "$constant" = SCENARIO ] && [ -n "$number" ]; then
        value=$number
    fi
    hits=$(grep -c "^  $constant: .*;$" "$model")
    [ "$hits" = 1 ] || fail "constant $constant found $hits times"
    sed -i "s/^  $constant: .*;$/  $constant: $value;/" "$model"
    grep -q "^  $constant: $value;$" "$model" || fail "could not set $constant"
done

# verifier
# One thread keeps the search order, so a bad variant always reports the
# same first failure.
options=(--threads "$threads")
if [ "$expect" != pass ]; then
    options=(--threads 1)
fi
# Directed runs allocate the seen set up front. With 3 KB states the
# verifier crashed while growing the set.
if $directed; then
    options=(--threads 1 --deadlock-detection off --set-capacity 134217728)
fi
rumur --quiet "${options[@]}" --output "$build_dir/$name.c" "$model" \
    > "$build_dir/$name.rumur" 2>&1 || fail "rumur could not translate the model"
cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
    > "$build_dir/$name.cc" 2>&1 || fail "the verifier did not compile"

start=$(date +%s.%N)
"$build_dir/$name" > "$log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v stop="$(date +%s.%N)" 'BEGIN { print stop - start }')

states=$(sed -n 's/^\t*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules/p' "$log")
[ -n "$states" ] || fail "the verifier did not finish (status $status)"
summary=$(printf '%s, %.1f s' "$states" "$seconds")

# verdict
if [ "$expect" = pass ]; then
    grep -q "error trace" "$log" && \
        fail "$(grep -m1 -A2 'error trace' "$log" | tail -1 | sed 's/^\t*//')"
    for cover in "${unreached[@]}"; do
        grep -q "cover \"$cover\" not hit" "$log" || fail "cover \"$cover\" was hit"
    done
    if ! $directed; then
        missed=$(grep -c 'not hit' "$log")
        [ "$missed" = ${#unreached[@]} ] || fail "$missed covers not hit"
        [ ${#unreached[@]} -gt 0 ] || [ $status = 0 ] || fail "status $status"
        grep -q "Status:" "$log" || fail "no verdict in $log"
    fi
    for cover in "${covers[@]}"; do
        grep -q "cover \"$cover\" hit" "$log" || fail "cover \"$cover\" not hit"
    done
    echo "PASS $name: $summary" | tee "$result"
else
    [ $status != 0 ] || fail "expected \"$expect\" but no error was found"
    found=$(grep -m1 -A2 "error trace" "$log" | tail -1 \
        | sed -e 's/^\t*//' -e 's/^Assertion failed: [^ ]*: //')
    case $found in
        *"$expect"*) echo "PASS $name: fails with \"$expect\", $summary" | tee "$result" ;;
        *) fail "expected \"$expect\", found \"$found\"" ;;
    esac
fi
