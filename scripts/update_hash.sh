#!/bin/sh
# Content stamp for make

# Rewrite the stamp only when the hash of the inputs changes, so that make
# sees a new date only after a real change.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$( (for file in "$@"; do echo "$file"; cat "$file"; done) | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
    echo "inputs changed: $stamp"
fi
