# ======================================================================
# b0_database.tcl
# B0 database from the incrementally routed design
# ======================================================================

source [file join [file dirname [info script]] route_load.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# 8_eco.def is the connected design with the touched nets routed
read_def $run_dir/8_eco.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Attributes
# ----------------------------------------------------------------------

# DEF keeps neither dont_touch nor properties. Names keep their
# backslashes, so lines are split rather than read as lists.
set attributes [open $run_dir/8_connect_attributes.txt]
while {[gets $attributes line] >= 0} {
    lassign [split $line " "] kind name change
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 214 "b0_database: no instance $name in the routed design"
    }
    if {$kind eq "dont_touch"} {
        $inst setDoNotTouch 1
    } else {
        odb::dbStringProperty_create $inst b0_change $change
    }
}
close $attributes

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file $report_dir/8_eco_antenna.rpt

write_checkpoint 8_eco
