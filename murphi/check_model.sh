#!/bin/sh
# Murphi model run

set -u

model=$1
out_dir=$2
name=$3
expect=$4
shift 4

threads=${MURPHI_THREADS:-2}
time_limit=${MURPHI_TIME_LIMIT:-300}

fail() {
    echo "model $name: FAIL: $*"
    echo "$name FAIL $*" >> "$out_dir/summary.txt"
    exit 1
}

command -v rumur > /dev/null || fail "rumur not found (apt-get install rumur)"
command -v cc > /dev/null || fail "no C compiler"
mkdir -p "$out_dir"

# Set the constants of this run
source_file=$out_dir/$name.m
cp "$model" "$source_file" || fail "cannot copy $model"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: " "$source_file" || fail "no constant $constant in $model"
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
    grep -q "^  $constant: $value;" "$source_file" || fail "could not set $constant"
done

# Generate and compile the verifier
echo "model $name: generating ($threads threads) $*"
rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$out_dir/$name.c" "$source_file" || fail "rumur rejected $source_file"
cc -std=c11 -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread \
    || fail "verifier did not compile"

# Run it under the time limit
echo "model $name: checking, limit $time_limit s"
log=$out_dir/$name.log
start=$(date +%s)
timeout "$time_limit" "$out_dir/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "ran past $time_limit s"

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
[ -n "$states" ] || fail "no state count in $log"

if [ "$expect" = pass ]; then
    [ $status -eq 0 ] || fail "verifier exit $status, see $log"
    grep -q "No error found" "$log" || fail "no verdict in $log"
    result=pass
else
    [ $status -ne 0 ] || fail "expected a violation of \"$expect\", none found"
    grep -A 2 "error trace for the error" "$log" | grep -q -F "$expect" \
        || fail "violated another property than \"$expect\", see $log"
    steps=$(grep -c '^Rule ' "$log")
    result="counterexample in $steps steps"
fi

echo "model $name: $result, $states states, $seconds s"
echo "$name $result, $states states, $seconds s" >> "$out_dir/summary.txt"
