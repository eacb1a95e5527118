# EXTRACTION FOR THE ECO STAGE
# Run by the ECO stage (flow/eco.tcl) in an openroad process of its own, on
# a copy of the stage's database: extract_parasitics drops the router's
# patch wires from the database that it reads, and a stage that went on
# from its own extraction to write the layout lost them (release-1.2's run:
# 992 met3 minimum-area faults in sign-off's routing check). The routed
# layout is extracted as the final report extracts it: maximum RC rules for
# the slow corner, minimum for the fast one, with the cut resistances that
# go with them. Writes eco_max.spef and eco_min.spef in ECO_EXTRACT_DIR.
read_db $::env(ECO_EXTRACT_DB)
set rule_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach rules {max min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rule_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(ECO_EXTRACT_DIR)/eco_$rules.spef
}
puts "ECO EXTRACTION WRITTEN"
