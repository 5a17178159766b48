#!/bin/sh
# Fails on a stage log that shows a constraint matching nothing.
#   STA-0363 STA-0366 ... object not found; STA-047x: an exception with an empty list;
#   SDC-002: a command that synthesis dropped.
log=$1
if grep -E 'STA-036[0-9]|STA-047[0-9]|\[SDC-002\]' "$log"; then
    echo "$log: a constraint matches nothing" >&2
    exit 1
fi
exit 0
