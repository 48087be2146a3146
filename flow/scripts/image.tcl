# ----------------------------------------------------------------------------
# image.tcl : picture of a level from its DEF
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# About 1,500 pixels along the longer side
set box [[ord::get_db_block] getDieArea]
set longer [expr {max([$box dx], [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set ::image_resolution [expr {$longer / 1500.0}]
gui::show "save_image -resolution $::image_resolution [file normalize $::env(IMAGE)]" false
