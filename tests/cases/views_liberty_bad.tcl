# The slow corner's model under the typical corner's name, so that every arc
# of the typical view carries the slow figure.
set source [open $::env(VIEWS_SOURCE_LIB)]
set text [read $source]
close $source
set renamed [regsub {library \(lpm_rtb_ss_100C_1v60\)} $text {library (lpm_rtb_tt_025C_1v80)} text]
if {!$renamed} {
    error "$::env(VIEWS_SOURCE_LIB) is not the slow corner's model"
}
set model [open $::env(VIEWS_BAD_LIB) w]
puts -nonewline $model $text
close $model
