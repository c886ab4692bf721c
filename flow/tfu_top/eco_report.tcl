# ============================================================================
# eco_report.tcl : slack of one mode and corner after the repair
# ============================================================================

source [file join [file dirname [info script]] eco_read.tcl]

report_eco_slack final
report_check_types -max_slew -max_capacitance -violators
