source flow/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $libs(SS) {
    read_liberty $lib
}
read_def $build_dir/final/$design.def
read_spef $build_dir/final/$design.spef

# the port budgets take their reference pins from the extracted clock tree at the slow
# corner alone, as sign-off does when it times setup
set clock_tree_built 1
read_sdc constraints/facc.sdc

write_sdc -no_timestamp $::env(VIEW_FILE)
