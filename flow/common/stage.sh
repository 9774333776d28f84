#!/usr/bin/env bash
# ============================================================================
# stage.sh : rerun a flow stage only when its inputs' content changed
# ============================================================================
#
# stage.sh STAMP "INPUT FILES" COMMAND...
# The stamp holds the hash of the inputs' content; a stage whose stamp is
# missing or differs runs again, and its stamp is written only on success.
# Dates are not used, because a fresh checkout dates every file anew.
# Under make -n the stage says whether it would run and writes no stamp.

set -euo pipefail

stamp=$1
inputs=$2
shift 2

for file in $inputs; do
    [ -f "$file" ] || { echo "stage: input $file is missing"; exit 1; }
done

# Input names
# Each input is hashed under a name that holds no clone or build folder
# path: build/ and the path inside the build folder (the folder that holds
# the stamps folder), the path inside the repository, or else the base
# name alone. A build folder copied to another clone then matches its
# stamps there. Names given relative to the repository hash as before.
repository=$(cd "$(dirname "$0")/../.." && pwd -P)
build=$(mkdir -p "$(dirname "$stamp")" && cd "$(dirname "$stamp")/.." && pwd -P)

input_name() {
    local path
    path=$(realpath "$1")
    case $path in
        "$build"/*)      echo "build/${path#"$build"/}" ;;
        "$repository"/*) echo "${path#"$repository"/}" ;;
        *)               basename "$path" ;;
    esac
}

hash=$( (for file in $inputs; do input_name "$file"; cat "$file"; done) | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "stage: $(basename "$stamp") is up to date"
    exit 0
fi

# Dry run
# make runs a line that calls \$(MAKE) even under -n, and the stage would
# then stamp a step that only printed its commands.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags == *n* ]]; then
    echo "stage: $(basename "$stamp") would run"
    "$@"
    exit 0
fi

rm -f "$stamp"
"$@"
echo "$hash" > "$stamp"
