#!/usr/bin/env bash
# ============================================================================
# stage.sh : rerun a flow stage only when its inputs' content changed
# ============================================================================
#
# stage.sh STAMP "INPUT FILES" COMMAND...
# The stamp holds the hash of the inputs' content; a stage whose stamp is
# missing or differs runs again, and its stamp is written only on success.
# Dates are not used, because a fresh checkout dates every file anew.

set -euo pipefail

stamp=$1
inputs=$2
shift 2

for file in $inputs; do
    [ -f "$file" ] || { echo "stage: input $file is missing"; exit 1; }
done

hash=$( (for file in $inputs; do echo "$file"; cat "$file"; done) | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "stage: $(basename "$stamp") is up to date"
    exit 0
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
