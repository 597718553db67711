# ---------------------------------------------------------------------------
# spef_net_unknown.sh : slow SPEF with one net the netlist lacks
# ---------------------------------------------------------------------------
# rule: SPEF slow

set -e
spef=$1/qpc_slice_slow.spef
sed '0,/^\*1 \(.*\)$/s//*1 \1_renamed/' "$(readlink -f "$spef")" > "$spef.edit"
mv "$spef.edit" "$spef"
grep -q '^\*1 .*_renamed$' "$spef"
