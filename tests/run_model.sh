#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cases="$root/tests/cases"

"${PYTHON:-python3}" "$root/model/check_model.py"

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
"${PYTHON:-python3}" "$root/model/gen_cases.py" --out "$scratch"

status=0
for file in "$scratch"/*.hex; do
    name=$(basename "$file")
    if ! cmp -s "$cases/$name" "$scratch/$name"; then
        echo "tests/cases/$name differs from a fresh run of model/gen_cases.py"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "tests/cases matches a fresh run of model/gen_cases.py"
fi
exit $status
