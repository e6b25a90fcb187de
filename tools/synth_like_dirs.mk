# Synthesis of the functional ECO for a level whose constraints source files from more folders
# (SYNTH_SDC_DIRS), such as the speed grade's.
SYNTH_LIKE_DIRS = gatesyn tools/synth_like_dirs.tcl
