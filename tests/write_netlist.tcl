read_db $::env(NETLIST_DB)

# Cells without a signal pin (tap, fill and decap) are left out, as the flow
# leaves them out of 6_final.v.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical_only [$master getName]
        }
    }
}
puts "cells left out: [lsort $physical_only]"

write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
