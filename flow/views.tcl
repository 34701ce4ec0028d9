# one corner a session, because with several loaded a view takes the slow corner's
# clock-to-output times
set view_corner $::env(VIEW_CORNER)

# the typical corner serves the views alone
source flow/config.tcl
set libs(TT) [string map {_SS_ _TT_} $libs(SS)]

set corners [list $view_corner]
set previous_stage final
set parasitics_stage final
set clock_tree_built 1
set sdc_file $::env(VIEW_SDC)
source flow/setup.tcl

write_timing_model -library_name ${design}_$view_corner $::env(VIEW_FILE)
