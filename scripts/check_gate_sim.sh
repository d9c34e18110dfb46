# Calabar-ORS gate simulation set-up, sourced by the scan and X checks

# Map the cells of $netlist to the kit's models and compile them with a
# simulation top into an Icarus image, failing through the caller's fail.
# The kit ships RVT models only, and the three flavours share one function.
compile_gate_netlist() {
    local top=$1 bench=$2 image=$3
    local models=$FLOW_HOME/platforms/asap7/verilog/stdcell
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g; s/^( *)SDFHx1_ASAP7_75t_R /\1ors_delayed_scan_flop /' \
        "$netlist" > "$work/netlist.v"
    iverilog -g2012 -o "$image" -s "$top" "$bench" tb/ors_gate_models.v "$work/netlist.v" \
        rtl/models/*.v "$models"/asap7sc7p5t_*.v "$models/empty.v" > "$work/compile.log" 2>&1 \
        || { tail -20 "$work/compile.log"; fail "the netlist does not compile, see $work/compile.log"; }
}
