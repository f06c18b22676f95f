source $env(BLOCK_DIR)/setup.tcl
source [file join [file dirname [info script]] common.tcl]

# the session runs with -gui under a virtual display, where an error would leave it waiting, so every error ends it
if {[catch {
    read_db [stage_file $env(STAGE)]
    set image [file join $build_dir $env(STAGE) reports $env(STAGE).png]
    file mkdir [file dirname $image]
    file delete $image

    # spare groups highlighted, since at this scale a group is a few pixels wide; selection needs the GUI
    select -type Inst -name spare_* -highlight 0
    gui::clear_selections

    # cells and macros without the straps and rails that would cover them, over the die alone
    set die [[ord::get_db_block] getDieArea]
    save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width 1600 \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
} message]} {
    fail $message
}
if {![file exists $image]} {
    fail "no picture written to $image"
}
exit
