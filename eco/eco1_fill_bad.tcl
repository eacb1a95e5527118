# The ECO's final database with one fill cell taken out at the east edge,
# far from every new cell
read_db $::env(FILL_FINAL_DB)
set block [ord::get_db_block]
set east [expr {[[$block getCoreArea] xMax] - 20 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]] && [lindex [$inst getLocation] 0] > $east} {
        odb::dbInst_destroy $inst
        break
    }
}
write_db $::env(FILL_BAD_DB)
