#!/bin/sh
# Equivalence of a level's netlist with its RTL, driven by flow/equiv.mk
set -e

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job runs in the real folder with its inputs in in/.
out=$(realpath -m "${EQUIV_OUT:?}")
rm -rf "$out"
mkdir -p "$out/in"
cp "$EQUIV_NETLIST" "$out/in/net.v"

# Reference
lib_options=""
for lib in $EQUIV_LIBS; do
    lib_options="$lib_options --lib $lib"
done
box_options=""
for box in $EQUIV_BLACKBOX; do
    box_options="$box_options --blackbox $box"
done
port_options=""
for port in $EQUIV_REMOVE_PORTS; do
    port_options="$port_options --remove-port $port"
done
gatesyn ref --top "$EQUIV_TOP" $lib_options $box_options $port_options \
    --ignore-assertions --threads "${THREADS:-4}" \
    -o "$out/in/ref.v" --findings "$out/in/ref.findings" $EQUIV_RTL > "$out/ref.log" 2>&1 \
    || { cat "$out/ref.log"; echo "FAIL: no reference for $EQUIV_TOP"; exit 1; }

# Box pins held low
# EQUIV_TIED_PINS names box inputs (MODULE/PIN) that the layout feeds from
# other sources than the RTL and that the box reads only in a mode that the
# constants hold off. They are tied to 0 in both designs.
for tied in $EQUIV_TIED_PINS; do
    for design in ref net; do
        python3 "${EQUIV_TIE_SCRIPT:?}" --netlist "$out/in/$design.v" --stub "$out/in/ref.v.boxes" \
            --pin "$tied" --out "$out/in/$design.tied.v" \
            || { echo "FAIL: $tied not tied in the $design netlist"; exit 1; }
        mv "$out/in/$design.tied.v" "$out/in/$design.v"
    done
done

# Reference findings
# The job keeps golden_x free, so the netlist has to agree whatever value an
# x of the reference takes. An x that the design never reaches can still
# stall the proof, as the tile's read-out did, so any x finding fails here
# and the RTL has to be mended instead.
[ -f "$out/in/ref.findings" ] || { echo "FAIL: no findings for $EQUIV_TOP, see $out/ref.log"; exit 1; }
x_findings=$(grep "^\(x\|z\|undriven\|full_case\|parallel_case\) \|^warning .*gives x" "$out/in/ref.findings" || true)
if [ -n "$x_findings" ]; then
    echo "$x_findings" | sed 's/^/reference finding: /'
    echo "FAIL: the reference of $EQUIV_TOP holds x, see $out/in/ref.findings"
    exit 1
fi

# Hints
# The synthesis stages instantiate the black boxes without defining them,
# and eqcheck then skips every stage. Each stage gets the box ports appended.
hints=""
if [ -d "$EQUIV_HINTS" ] && [ -n "$EQUIV_BLACKBOX" ]; then
    mkdir -p "$out/in/hints"
    for file in "$EQUIV_HINTS"/*; do
        case $file in
            *.v) cat "$file" "$out/in/ref.v.boxes" > "$out/in/hints/${file##*/}" ;;
            *) cp "$file" "$out/in/hints/" ;;
        esac
    done
    hints=in/hints
elif [ -d "$EQUIV_HINTS" ]; then
    hints=$(realpath "$EQUIV_HINTS")
fi

# Job
quoted_list() {
    printf "["
    separator=""
    for item in "$@"; do
        printf "%s'%s'" "$separator" "$item"
        separator=", "
    done
    printf "]"
}
pairs_map() {
    printf "{"
    separator=""
    for pair in "$@"; do
        printf "%s%s: %s" "$separator" "${pair%%=*}" "${pair#*=}"
        separator=", "
    done
    printf "}"
}
real_libs=""
for lib in $EQUIV_LIBS; do
    real_libs="$real_libs $(realpath "$lib")"
done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: $(quoted_list $real_libs)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted_list $EQUIV_CLOCKS)"
    if [ -n "$EQUIV_CONSTANTS" ]; then
        echo "constants: $(pairs_map $EQUIV_CONSTANTS)"
    fi
    echo "reset: $(pairs_map $EQUIV_RESET)"
    echo "reset_cycles: $EQUIV_RESET_CYCLES"
    if [ -n "$hints" ]; then
        echo "hints: ['$hints']"
    fi
    echo "report_json: 'report.json'"
    echo "log_file: 'checker.log'"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: $EQUIV_WALL_S"
} > "$out/job.yaml"

# Check
# Exit 2 (no answer) can hide a real fault, so only 0 passes.
cd "$out"
start=$(date +%s)
status=0
eqcheck --config job.yaml > checker.out 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep "Verdict:" checker.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true
case $status in
    0) echo "PASS: $EQUIV_TOP equals its RTL ($seconds s)" ;;
    1) echo "FAIL: $EQUIV_TOP differs from its RTL ($seconds s), see $out/checker.out" ;;
    2) echo "FAIL: $EQUIV_TOP gave no answer ($seconds s), see $out/checker.out" ;;
    *) echo "FAIL: $EQUIV_TOP was not checked (exit $status), see $out/checker.out" ;;
esac
exit $status
