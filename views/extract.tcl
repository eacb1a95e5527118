read_db $::env(VIEWS_DB)

# CUT RESISTANCES
# The database keeps the flow's estimates (via3 0.38 and via4 0.006 ohm), so
# every cut layer is set to its resistance per cut before extraction.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
        error "cut layer $layer is missing from the technology"
    }
    puts "cut $layer [$cut getResistance] -> $ohms ohm"
    $cut setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 $::env(VIEWS_RC)
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
