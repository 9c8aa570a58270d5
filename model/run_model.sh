#!/bin/sh
# Run one Murphi model

set -eu

name=$1
fault=${2:-0}
expected=${3:-}
build=build/model

# Create the build folder behind its link
if [ -L build ]; then
    mkdir -p "$(readlink build)"
fi
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
    echo "model $name: rumur is not installed (Debian package rumur)" >&2
    exit 1
fi

# Derive a broken variant by its fault constant
if [ "$fault" = 0 ]; then
    base=$build/$name
    cp "model/$name.m" "$base.m"
    label="model $name"
else
    base=$build/$name-fault$fault
    label="model $name fault $fault"
    sed "s/^  FAULT: 0;\$/  FAULT: $fault;/" "model/$name.m" > "$base.m"
    if ! grep -q "^  FAULT: $fault;\$" "$base.m"; then
        echo "$label: no FAULT constant to set" >&2
        exit 1
    fi
fi

echo "$label: generating the verifier"
rumur --quiet --threads 1 --deadlock-detection off --pack-state off \
    --output "$base.c" "$base.m"

echo "$label: compiling"
${CC:-cc} -O2 -mcx16 -o "$base" "$base.c" -lpthread

echo "$label: checking"
status=0
"./$base" > "$base.log" 2>&1 || status=$?
summary=$(grep -aE '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in' "$base.log" \
          | sed 's/^[[:space:]]*//' || true)

# Report a clean model, or a broken one that fails as expected
if [ "$fault" = 0 ]; then
    if [ "$status" != 0 ] || ! grep -aq "No error found" "$base.log"; then
        sed -n '/error trace for the error/{n;n;p;q}' "$base.log" >&2
        echo "$label: FAILED, see $base.log" >&2
        exit 1
    fi
    echo "$label: no error, $summary"
else
    if [ "$status" = 0 ] || ! grep -aq "error(s) found" "$base.log"; then
        echo "$label: FAILED, the broken variant passed, see $base.log" >&2
        exit 1
    fi
    if ! grep -aqF "$expected" "$base.log"; then
        sed -n '/error trace for the error/{n;n;p;q}' "$base.log" >&2
        echo "$label: FAILED, expected \"$expected\", see $base.log" >&2
        exit 1
    fi
    echo "$label: fails as expected, $expected, $summary"
fi
