# ---------------------------------------------------------------------------
# lef_pin_renamed.sh : slice abstract with one signal pin renamed
# ---------------------------------------------------------------------------
# rule: LEF pins in Liberty

set -e
lef=$1/qpc_slice.lef
sed -e 's/^\(\s*\)PIN tx_req_valid$/\1PIN tx_req_vaild/' -e 's/^\(\s*\)END tx_req_valid$/\1END tx_req_vaild/' \
  "$(readlink -f "$lef")" > "$lef.edit"
mv "$lef.edit" "$lef"
grep -q 'PIN tx_req_vaild$' "$lef"
