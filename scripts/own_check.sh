#!/bin/bash
# Own check against the open items

# Run one of the project's own checks, named by its key in tb/pending. A miss that
# the file lists counts as open, and a pass that it still lists counts as a failure, so
# that no row outlives its miss.
key=$1
shift
pending=${PENDING:-tb/pending}
if [ ! -f "$pending" ]; then
  echo "own check $key: FAIL, $pending is missing"
  exit 1
fi
listed=no
if grep -qE "^$key[[:space:]]" "$pending"; then
  listed=yes
fi

# Run the check
echo "own check $key: running $*"
if "$@"; then
  if [ $listed = yes ]; then
    echo "own check $key: FAIL, the check passes but $pending still lists it"
    exit 1
  fi
  echo "own check $key: PASS"
  exit 0
fi
if [ $listed = yes ]; then
  echo "own check $key: OPEN, the miss is listed in $pending"
  exit 0
fi
echo "own check $key: FAIL"
exit 1
