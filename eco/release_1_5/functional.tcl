# EDIT OF RELEASE 1.1
# The release 1.1 edit script runs unchanged but for the prefix of the cells and nets it creates, so
# that every object of this ECO is named for release 1.5, and one step after it reads the patch. It
# finds the block's setup by its own path.
set edit_script [file normalize [file join [file dirname [file normalize [info script]]] .. release_1_1 functional.tcl]]
set handle [open $edit_script]
set edit_text [read $handle]
close $handle
set anchor "source \$patch_file\n"
if {[llength [regexp -all -inline -indices -- [string map {$ \\$} $anchor] $edit_text]] != 1} {
    error "the edit script reads its patch other than once"
}
set repair "estimate_parasitics -placement\nrepair_design\n"
if {[llength [regexp -all -inline -indices -- $repair $edit_text]] != 1} {
    error "the edit script repairs other than once"
}
set edit_text [string map [list eco11 eco15 $anchor "${anchor}open_reset_leaves \$patch\n" \
    $repair "estimate_parasitics -placement\nhold_other_nets \$touched_nets\nrepair_design\nrelease_other_nets\n"] $edit_text]

# RESET LEAVES
# The grade's reset leaf nets are dont_touch. Those that the patch connects new registers to are
# opened for the edit and closed again before the database is written.
set opened_nets {}
proc open_reset_leaves {patch} {
    global opened_nets
    dict for {name entry} [dict get $patch new_registers] {
        dict for {pin place} [dict get $entry pins] {
            if {![dict exists $place layout]} {
                continue
            }
            set net [[ord::get_db_block] findNet [regsub -all {([][])} [dict get $place layout] {\\\1}]]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
                lappend opened_nets $net
                puts "reset leaf: [$net getName] opened for $name $pin"
            }
        }
    }
}

# REPAIR OF THE CHANGED NETS ONLY
# Design repair would also buffer nets that the patch does not touch, such as an upper net of the core
# reset tree ahead of reset pins, which lies on the shift-mode reset bound. Every other net is held
# for the repair and let go after it.
set held_nets {}
proc hold_other_nets {touched} {
    global held_nets
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    puts "repair: [llength $held_nets] nets held, [dict size $touched] changed nets open"
}

proc release_other_nets {} {
    global held_nets
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    set held_nets {}
}

info script $edit_script
eval $edit_text

# ROUTED DATABASE
# The edit routes the new and changed nets, so its database is the routed start of the grade's repair.
foreach net $opened_nets {
    $net setDoNotTouch 1
}
write_db $results/5_route.odb
write_def $results/5_route.def
