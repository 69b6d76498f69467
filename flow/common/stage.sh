#!/bin/sh
# Runs a flow stage unless the content of its inputs and its command are those
# of its last good run: stage.sh STAMP INPUT... -- COMMAND...
set -e
stamp=$1
shift
inputs=
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ "$#" -eq 0 ]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "stage.sh: input $input is missing" >&2
        exit 1
    fi
done
digest=$( { for input in $inputs; do sha256sum "$input"; done; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage $(basename "$stamp" .sha256): inputs unchanged, kept"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$digest" > "$stamp"
