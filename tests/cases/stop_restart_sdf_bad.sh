#!/bin/sh
# Usage: stop_restart_sdf_bad.sh and_gate NETLIST BAD_NETLIST AND_MODEL BAD_MODEL
#        stop_restart_sdf_bad.sh gate_open NETLIST BAD_NETLIST
set -e
gate='u_clocks_u_core_gate_u_cell'
case "$1" in
and_gate)
    # The AND gate model takes a name of its own, so that it stands in for
    # the core gate cell only and the kit's model stays in place for the
    # other two.
    sed 's/^module sky130_fd_sc_hd__sdlclkp_4 /module and_clock_gate /' "$4" > "$5"
    grep -q '^module and_clock_gate ' "$5"
    sed "s/^ sky130_fd_sc_hd__sdlclkp_4 $gate / and_clock_gate $gate /" "$2" > "$3"
    test "$(grep -c "^ and_clock_gate $gate " "$3")" = 1
    ;;
gate_open)
    # The core gate's enable is tied high, so clk_core runs through sleep
    sed "/^ sky130_fd_sc_hd__sdlclkp_4 $gate /s/\.GATE([^)]*)/.GATE(1'b1)/" "$2" > "$3"
    test "$(grep -c "^ sky130_fd_sc_hd__sdlclkp_4 $gate (\.GATE(1'b1)," "$3")" = 1
    ;;
*)
    echo "Error: unknown case $1" >&2
    exit 1
    ;;
esac
