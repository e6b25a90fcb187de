# EDIT OF RELEASE 1.5
# The release 1.5 edit runs unchanged but for the prefix of the cells and nets it creates, so that
# every object of this ECO is named for release 1.6. It opens the reset leaves that the patch names,
# holds the repair to the changed nets and writes the routed database.
set edit_script [file normalize [file join [file dirname [file normalize [info script]]] .. release_1_5 functional.tcl]]
set handle [open $edit_script]
set edit_text [read $handle]
close $handle
if {[llength [regexp -all -inline -- {eco15} $edit_text]] != 1} {
    error "the release 1.5 edit names its prefix other than once"
}
set edit_text [string map {eco15 eco16} $edit_text]

info script $edit_script
eval $edit_text
