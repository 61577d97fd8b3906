#!/bin/bash
# Cone of a change mapped onto spare cells

set -euo pipefail
cone=$1
masters=$2
netlist=$3
constraints=${4:-}

# Bar every cell of the libraries but the spares' own masters, and time the cone by its constraints where given
allowed=" $(tr '\n' ' ' < "$masters") "
options=()
for lib in $SPARE_LIBS; do
    options+=(--lib "$lib")
done
for cell in $(zcat -f $SPARE_LIBS | sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p' | sort -u); do
    case "$allowed" in
        *" $cell "*) ;;
        *) options+=(--dont-use "$cell") ;;
    esac
done
echo "spare cone: $(wc -w < "$masters") masters allowed, $(( (${#options[@]} - $(wc -w <<< "$SPARE_LIBS") * 2) / 2 )) barred"
if [ -n "$constraints" ]; then
    options+=(--sdc "$constraints")
fi
gatesyn --top spare_cone "${options[@]}" -o "$netlist" "$cone"
