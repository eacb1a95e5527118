# EXTRACTION BY CORNER
# The flow's own extraction uses one nominal rule file for both corners. The
# slow corner is extracted again with the kit's maximum rules and the fast one
# with its minimum rules, with the cut resistances that go with them, so
# that the last slack of the flow is read as sign-off reads it.
set rule_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rule_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/6_final_$rules.spef
}
read_spef -corner slow $::env(RESULTS_DIR)/6_final_max.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final_min.spef

# SLACK BY CORNER
file delete $::env(REPORTS_DIR)/6_corner_slack.rpt
foreach corner {slow fast} {
    foreach side {max min} {
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end \
            >> $::env(REPORTS_DIR)/6_corner_slack.rpt
    }
}
