# Top constraints for layout

# Read the functional constraints
source [file join [file dirname [info script]] func.sdc]

# Time the memory BIST paths as well
# The functional mode holds BIST off, so the paths that only BIST uses are
# untimed there, and placement and repair never see them. Layout lifts that
# one case analysis, the only difference between the two modes, so that
# every stage times the functional and memory BIST paths together.
unset_case_analysis [get_pins u_mbist_sync?second*/QN]
