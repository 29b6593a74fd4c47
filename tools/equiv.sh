#!/usr/bin/env bash
# Equivalence of a layout netlist against the RTL
set -euo pipefail

: "${EQUIV_TOP:?}" "${EQUIV_RTL_LIST:?}" "${EQUIV_NETLIST:?}" "${EQUIV_STAGES:?}" "${EQUIV_DIR:?}"
macros="${EQUIV_MACROS:-}"
blackboxes="${EQUIV_BLACKBOXES:-}"
clocks="${EQUIV_CLOCKS:-clk}"
constants="${EQUIV_CONSTANTS:-}"
removed="${EQUIV_REMOVE_PORTS:-}"
ignored="${EQUIV_IGNORED_CELLS:-}"
wall="${EQUIV_WALL_S:-3600}"
threads="${THREADS:-4}"
root=$(pwd)

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

echo "equiv: libraries"
mapfile -t libraries < <(MACROS="$macros" tclsh <<'TCL'
source flow/common/kit.tcl
foreach file [concat [kit_liberty SS] [kit_macro_liberty $::env(MACROS)]] { puts $file }
TCL
)
mapfile -t sources < <(grep -v '^\s*#' "$EQUIV_RTL_LIST" | sed '/^\s*$/d' | sed "s|^\([^/]\)|$root/\1|")

echo "equiv: reference of $EQUIV_TOP"
arguments=(--top "$EQUIV_TOP" -o "$work/in/reference.v" --findings "$work/reference.findings")
for file in "${libraries[@]}"; do arguments+=(--lib "$file"); done
for box in $blackboxes; do arguments+=(--blackbox "$box"); done
for port in $removed; do arguments+=(--remove-port "$port"); done
for define in ${EQUIV_DEFINES:-}; do arguments+=(-D "$define"); done
gatesyn ref "${arguments[@]}" --threads "$threads" "${sources[@]}" > "$work/reference.log" 2>&1 || {
    tail -20 "$work/reference.log"; exit 1; }

echo "equiv: netlist without $removed"
python3 - "$EQUIV_NETLIST" "$work/in/netlist.v" $removed <<'PY'
import re, sys
source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    head = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
    names = [name.strip() for name in head.group(1).split(',')]
    if port not in names:
        sys.exit(f'equiv: {port} is not a port of {source}')
    names.remove(port)
    text = text[:head.start(1)] + ', '.join(names) + text[head.end(1):]
    text, count = re.subn(r'\boutput(\s*\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;', r'wire\1 ' + port + ';', text)
    if count != 1:
        sys.exit(f'equiv: no output declaration of {port}')
open(target, 'w').write(text)
PY
cp -r "$(realpath "$EQUIV_STAGES")" "$work/in/stages"

# With more than one clock the checker gives no answer unless its control
# rule is off, so glitches on clocks and resets are left unchecked there.
control=""
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    control="control_rule: off"
fi

quote() { local out="" item; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }
sed -e "s|@TOP@|$EQUIV_TOP|g" \
    -e "s|@LIBERTY@|$(quote "${libraries[@]}")|" \
    -e "s|@CLOCKS@|$(quote $clocks)|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@IGNORED@|$(quote $ignored)|" \
    -e "s|@WALL@|$wall|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@CONTROL@|$control|" \
    tools/equiv_job.yaml.in > "$work/job.yaml"

echo "equiv: checking in $work"
cd "$work"
status=0
eqcheck --config job.yaml > check.log 2>&1 || status=$?
tail -5 check.log
case $status in
    0) echo "equiv: PASS $EQUIV_TOP" ;;
    1) echo "equiv: FAIL $EQUIV_TOP, not equivalent" ;;
    *) echo "equiv: FAIL $EQUIV_TOP, no answer (exit $status)" ;;
esac
exit $status
