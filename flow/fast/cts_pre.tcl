# the grade's setup margin for the repair after the tree, then the frozen design's hook
set ::env(SETUP_SLACK_MARGIN) $::env(GRADE_SETUP_MARGIN)
source $::env(LAYOUT_SCRIPTS)/cts_pre.tcl
