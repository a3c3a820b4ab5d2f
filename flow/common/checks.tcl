# Flow stops for faults that must not reach the next stage

# Every input and output has its delays, every register its clock, and no
# endpoint is left untimed.
proc check_constraints {} {
    if {![check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops]} {
        error "constraints leave ports, registers or endpoints untimed"
    }
}

# Every cell's supply pins are on a supply net, and each supply net is one
# connected grid.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are open, such as [lrange $open 0 3]"
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} { check_power_grid -net [$net getName] }
    }
}
