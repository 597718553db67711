# ---------------------------------------------------------------------------
# sdc_port_unknown.sh : functional SDC naming a port the slice lacks
# ---------------------------------------------------------------------------
# rule: SDC func

set -e
sdc=$1/qpc_slice_func.sdc
cp "$(readlink -f "$sdc")" "$sdc.edit"
echo 'set_input_delay 100 -clock clk [get_ports tx_req_vaild]' >> "$sdc.edit"
mv "$sdc.edit" "$sdc"
