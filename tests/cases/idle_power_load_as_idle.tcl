# The full-load activity stands in for the idle window's, so idle power is
# full load and the check must refuse it.
set ::env(IDLE_POWER_VCD) $::env(IDLE_POWER_LOAD_VCD)
source scripts/idle_power.tcl
