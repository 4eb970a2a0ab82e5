# ======================================================================
# pdn.tcl
# Power grid of oilbird_rsv, rails to M9 mesh
# ======================================================================

source [file join [file dirname [info script]] load.tcl]

open_checkpoint 2_floorplan

proc add_straps {grid straps args} {
    lassign $straps layer width spacing pitch offset
    set spacing_option {}
    if {$spacing ne ""} {
        set spacing_option [list -spacing $spacing]
    }
    add_pdn_stripe -grid $grid -layer $layer -width $width {*}$spacing_option \
        -pitch $pitch -offset $offset {*}$args
}

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Block pins on M9, where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_straps core $rail_straps -followpins
add_straps core [lreplace $rail_straps 0 0 M2] -followpins
add_straps core $m5_straps
add_straps core $m6_straps
add_straps core $m7_straps
add_straps core $m8_straps
add_straps core $m9_straps

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The core M5 straps cross each staging and bitmap macro's M4 supply bars,
# and this grid only drops the vias onto them
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells $staging_macro \
    -halo [lrepeat 4 $macro_halo]

add_pdn_connect -grid macros -layers {M4 M5}

# Tile lists are strapped up to M7 at close pitch. Their grids stop at the
# macro edge in y, since the lists stand closer than two halos apart.
define_pdn_grid -name tile_lists -voltage_domains CORE -macro \
    -cells $tile_list_macro \
    -halo [list $macro_halo 0 $macro_halo 0]

add_straps tile_lists $list_m5_straps
add_straps tile_lists $list_m6_straps
add_straps tile_lists $list_m7_straps

add_pdn_connect -grid tile_lists -layers {M4 M5}
add_pdn_connect -grid tile_lists -layers {M5 M6}
add_pdn_connect -grid tile_lists -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid tile_lists -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_checkpoint 3_pdn
