# ======================================================================
# input_drivers.tcl
# Every cell input and loaded net has a driver
# ======================================================================

read_db $::env(INPUT_DRIVERS_ODB)
set block [ord::get_db_block]

# Loaded nets without a driver
set loaded 0
set undriven {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$loads > 0} {
        incr loaded
        if {$drivers == 0} {
            lappend undriven [$net getName]
        }
    }
}

# Input pins on no net
set inputs 0
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        incr inputs
        if {[$iterm getNet] eq "NULL"} {
            lappend open [$inst getName]/[$mterm getName]
        }
    }
}

foreach name [lrange $undriven 0 19] {
    puts "undriven net: $name"
}
foreach name [lrange $open 0 19] {
    puts "open input: $name"
}
puts "input_drivers: $inputs input pins, $loaded loaded nets,\
      [llength $undriven] undriven nets, [llength $open] open inputs"
if {$inputs == 0 || $loaded == 0 || [llength $undriven] || [llength $open]} {
    utl::error FLW 220 "input_drivers: FAIL"
}
puts "input_drivers: PASS"
