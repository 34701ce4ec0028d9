source flow/config.tcl

# the joined DEF as a database, for the last stage
set eco_dir $::env(ECO_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/join/$design.def
write_db $eco_dir/join/$design.odb
