#!/bin/bash
set -euo pipefail

top=$1
parameters=$2
netlist=$(realpath "$3")
hints=$(realpath "$4")
clocks=$6
template=$(realpath "$(dirname "$0")/job.yaml.in")

# eqcheck refuses a path through a link, and inputs in its own folder.
mkdir -p "$5"
folder=$(realpath "$5")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"

# REFERENCE
libraries=()
for library in $CELL_LIBS $MACRO_LIBS; do
  libraries+=(--lib "$library")
done
overrides=()
for parameter in $parameters; do
  overrides+=(-G "$parameter")
done
gatesyn ref --top "$top" "${overrides[@]}" "${libraries[@]}" \
  --findings "$folder/in/reference.findings" -o "$folder/in/reference.v" $RTL_FILES \
  > "$folder/reference.log" 2>&1 || { tail -20 "$folder/reference.log"; exit 4; }

# Where the reference holds x (a read past an end, say), the netlist may
# take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/reference.findings"; then
  golden_x=dont_care
fi

# NETLIST AND HINTS
cp "$netlist" "$folder/in/netlist.v"
cp -r "$hints" "$folder/in/hints"

# JOB
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBRARIES@|$(quoted $CELL_LIBS $MACRO_LIBS)|" \
    -e "s|@CLOCKS@|$(quoted $clocks)|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@RESET@|$EQUIV_RESET|" \
    -e "s|@RESET_CYCLES@|$EQUIV_RESET_CYCLES|" \
    "$template" > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
