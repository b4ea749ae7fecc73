#!/bin/bash
# ====================================================================
# run.sh
# Wrong RTL copies that the release 1.3 bench must fail
# ====================================================================

set -u
cd "$(dirname "$0")/../.."

SOURCE=build/eco3/src
ECO1_SOURCE=build/eco1/src
WRONG=build/eco3/wrong
LIMITS=signoff/golay_sync_eco3.limits.toml
JOBS=${SIGNOFF_JOBS:-4}

# --------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------

if [ ! -f "$SOURCE/patched" ]; then
    echo "ERROR no patched 1.3 sources in $SOURCE (make eco3-src)"
    exit 1
fi
if [ ! -f "$ECO1_SOURCE/patched" ]; then
    echo "ERROR no patched 1.1 sources in $ECO1_SOURCE (make eco1-src)"
    exit 1
fi
make_folder() {
    python3 -c 'import os, sys; os.makedirs(sys.argv[1], exist_ok=True)' "$1"
}
make_folder "$WRONG"

# --------------------------------------------------------------------
# One copy
# --------------------------------------------------------------------

# Writes the sign-off configuration of a copy whose design file is in
# its folder.
write_config() {
    local folder=$1
    printf '%s\n' \
        "include = \"$LIMITS\"" \
        "design  = \"$folder/design.json\"" \
        "name    = \"golay_sync_eco3_${folder##*/}\"" \
        "" \
        "[[macro]]" \
        "name  = \"fakeregfile_128x64\"" \
        "model = [\"models/fakeregfile_128x64.v\"]" \
        > "$folder/signoff.toml"
}

# Runs the bench on a copy and prints one line. The design check must
# pass and the bench must build and fail in at least one run.
judge() {
    local name=$1
    local folder=$WRONG/$name
    signoff run "$folder/signoff.toml" --only design,bench --out "$folder/out" -j "$JOBS" \
        > "$folder/signoff.log" 2>&1
    python3 - "$name" "$folder/out/report.json" <<'EOF'
import json
import sys

name, path = sys.argv[1], sys.argv[2]
try:
    with open(path) as handle:
        checks = json.load(handle)["checks"]
except (OSError, ValueError, KeyError):
    print(f"ERROR  {name}: no sign-off report")
    sys.exit(2)

design = checks.get("design", {}).get("status")
bench = checks.get("bench", {})
runs = [item for item in bench.get("items", []) if item["name"].startswith("run/")]
failed = [item for item in runs if item["status"] != "pass"]
caught = [item for item in failed if "BENCH FAIL" in item.get("text", "")]

if design != "pass" or not runs or len(caught) != len(failed):
    print(f"ERROR  {name}: design {design}, {len(runs)} runs, {len(failed) - len(caught)} failed without a bench verdict")
    sys.exit(2)
if not failed:
    print(f"PASSED {name}: every run passed")
    sys.exit(1)
first = caught[0]["text"].split(" (core cycle")[0]
print(f"CAUGHT {name}: {len(failed)} of {len(runs)} runs fail, {caught[0]['name']}: {first}")
EOF
}

# --------------------------------------------------------------------
# Copies
# --------------------------------------------------------------------

wrong=0
errors=0

count() {
    case $1 in
        0) ;;
        1) wrong=$((wrong + 1)) ;;
        *) errors=$((errors + 1)) ;;
    esac
}

# Names on the command line run those copies alone.
NAMES=" $* "
wanted() {
    [ "$NAMES" = "  " ] || [[ "$NAMES" == *" $1 "* ]]
}

for patch_file in tests/eco3_wrong/*.patch; do
    name=${patch_file##*/}
    name=${name%.patch}
    wanted "$name" || continue
    folder=$WRONG/$name

    # The copy is made over any earlier one, so that the patch meets
    # fresh sources.
    cp -rT "$SOURCE" "$folder"
    if ! patch -p1 -s -d "$folder" < "$patch_file"; then
        echo "ERROR  $name: the patch does not apply"
        errors=$((errors + 1))
        continue
    fi
    sed "s#$SOURCE/#$folder/#g" eco/eco3/design.json > "$folder/design.json"
    write_config "$folder"
    judge "$name"
    status=$?

    # A fault that no port shows, such as a missing reset of a register
    # that is cleared again before it is read, is left to the four-state
    # reset run, which checks the new registers after reset.
    if [ $status -eq 1 ]; then
        env SOURCES="$folder/rtl/*.v" REGISTERS=tests/reset_x/registers_eco3.sv \
            tests/reset_x/run.sh > "$folder/reset_x.log" 2>&1
        if grep -q '^BENCH FAIL' build/reset_x/reset_x.log; then
            echo "CAUGHT $name: the bench passes, the four-state reset run fails: $(grep -m 1 '^ERROR' build/reset_x/reset_x.log)"
            status=0
        fi
    fi
    count $status
done

# The 1.1 bench on the 1.3 RTL
name=eco1_bench
folder=$WRONG/$name
if wanted "$name"; then
    make_folder "$folder"
    sed -e "s#$SOURCE/tb/#$ECO1_SOURCE/tb/#g" -e "s#$SOURCE/tests/#$ECO1_SOURCE/tests/#g" \
        eco/eco3/design.json > "$folder/design.json"
    write_config "$folder"
    judge "$name"
    count $?
fi

echo "$wrong wrong copies passed, $errors could not run"
[ $wrong -eq 0 ] && [ $errors -eq 0 ]
