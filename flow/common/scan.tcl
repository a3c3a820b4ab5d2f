# Scan insertion by database edits, for any level

# The kit's scan flop SDFH has the pins of DFFHQN plus SE and SI, and the
# same inverted output, so a swap keeps the function. SDFH has no reset
# pins, so the design resets synchronously only.
# Registers whose names match a pattern of exclude stay as they are, such
# as the first stages of synchronizers.
proc scan_swap {enable_port {exclude {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_port_net $enable_port]

    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        set plain [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]
        if {!$plain && ![regexp {^(DFF|DHL|DLL|SDFL)} $master]} continue
        if {[scan_matches $name $exclude]} {
            lappend kept $name
            continue
        }
        if {!$plain} { error "scan: $name is a $master, which has no scan twin" }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} { error "scan: no SDFHx${drive}_ASAP7_75t_$vt for $name" }

        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    global_connect
    utl::report "scan: $swapped registers swapped, [llength $kept] kept as they are"
    foreach name $kept { utl::report "scan: kept $name" }
    return $swapped
}

# Stitches every scan flop of a clock into chains, in the order of a
# serpentine over horizontal bands that starts at the band nearest the
# first scan input. Each chain is a list {clock_port scan_ins scan_outs};
# a clock with several inputs is cut into that many chains of equal length.
# The chain file lists each chain's flops from its input on. Every flop
# inverts in shift, as SDFH has only the inverted output.
proc scan_stitch {chains chain_file {band 2.16}} {
    set block [ord::get_db_block]
    set domains [scan_domains]

    set out [open $chain_file w]
    foreach chain $chains {
        lassign $chain clock ins outs
        if {[llength $ins] != [llength $outs]} { error "scan: $clock has [llength $ins] inputs and [llength $outs] outputs" }
        if {![dict exists $domains $clock]} { error "scan: no scan flop is clocked from $clock" }

        set flops [scan_order_by_branch [dict get $domains $clock] [lindex $ins 0] $band]
        dict unset domains $clock
        set count [llength $ins]
        set length [expr {([llength $flops] + $count - 1) / $count}]

        for {set index 0} {$index < $count} {incr index} {
            set piece [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
            set from [scan_input_net [lindex $ins $index]]
            foreach inst $piece {
                [$inst findITerm SI] connect $from
                set from [[$inst findITerm QN] getNet]
            }
            scan_output_net [lindex $outs $index] $from
            puts $out "chain [lindex $ins $index] [lindex $outs $index] [llength $piece]"
            foreach inst $piece { puts $out [string map {\\ {}} [$inst getName]] }
            utl::report "scan: [lindex $ins $index] to [lindex $outs $index], [llength $piece] flops"
        }
    }
    close $out
    global_connect

    if {[dict size $domains]} {
        error "scan: no chain for the flops clocked from [dict keys $domains]"
    }
}

proc scan_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc scan_port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

# {clock_port {flop ..}} for every scan flop
proc scan_domains {} {
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend domains [scan_clock_port [[$inst findITerm CLK] getNet]] $inst
    }
    return $domains
}

# Walks back from a clock pin's net through buffers, inverters and clock
# gates to the port that drives it.
proc scan_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set through [$cell findITerm CLK]
        if {$through eq "NULL"} {
            set inputs {}
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
            if {[llength $inputs] != 1} { return "" }
            set through [lindex $inputs 0]
        }
        set net [$through getNet]
    }
    return ""
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

proc scan_pin_center {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [$bterm getBBox]
    list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

# Chain order by clock branch
# Neighbours on different branches of the tree (behind different clock
# gates, or one gated and one free) see the branches' skew, and such links
# took most of the hold buffers. So each branch is stitched whole, by
# location, before the chain moves on to the branch whose centre lies
# nearest. A branch is the net at the flops' clock pins before the tree.
proc scan_order_by_branch {flops port band} {
    set branches {}
    foreach inst $flops {
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centers {}
    dict for {name members} $branches {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [scan_center $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        dict set centers $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    set here [scan_pin_center $port]
    set order {}
    while {[dict size $branches]} {
        set best ""
        set nearest Inf
        foreach name [lsort [dict keys $branches]] {
            lassign [dict get $centers $name] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$distance < $nearest} {
                set nearest $distance
                set best $name
            }
        }
        set piece [scan_order [dict get $branches $best] $here $band]
        lappend order {*}$piece
        set here [scan_center [lindex $piece end]]
        dict unset branches $best
    }
    utl::report "scan: [llength $order] flops on [dict size $centers] clock branches"
    return $order
}

# Serpentine over horizontal bands, from the band nearest the point start
proc scan_order {flops start band} {
    lassign $start start_x start_y
    set low Inf
    set high -Inf
    set left Inf
    set right -Inf
    foreach inst $flops {
        lassign [scan_center $inst] x y
        set low [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
        set left [expr {min($left, $x)}]
        set right [expr {max($right, $x)}]
    }
    set upward [expr {abs($start_y - $low) <= abs($start_y - $high)}]
    set eastward [expr {abs($start_x - $left) <= abs($start_x - $right)}]

    set bands {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        set level [expr {int(($upward ? $y - $low : $high - $y) / $band)}]
        dict lappend bands $level [list $x [$inst getName] $inst]
    }
    set order {}
    set forward $eastward
    foreach level [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 0 [lsort -index 1 [dict get $bands $level]]]
        if {!$forward} { set row [lreverse $row] }
        foreach entry $row { lappend order [lindex $entry 2] }
        set forward [expr {!$forward}]
    }
    return $order
}

# A buffer of our own at each scan port, so that the port switches only a
# cell beside it. Detailed placement legalizes it.
proc scan_port_buffer {name input output port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    lassign [scan_pin_center $port] x y
    set core [$block getCoreArea]
    set x [expr {min(max([ord::microns_to_dbu $x], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([ord::microns_to_dbu $y], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The chain starts behind a buffer at the scan input. An input buffer that
# the flow put there while the port read nothing is taken as it is.
proc scan_input_net {port} {
    set net [scan_port_net $port]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {![llength $loads]} {
        set base [scan_plain_name $port]
        set chain [odb::dbNet_create [ord::get_db_block] ${base}_chain]
        scan_port_buffer ${base}_buffer $net $chain $port
        return $chain
    }
    if {[llength $loads] == 1} {
        set cell [[lindex $loads 0] getInst]
        set output [[$cell getFirstOutput] getNet]
        if {[string match BUF* [[$cell getMaster] getName]] && [$output getITermCount] == 1} {
            return $output
        }
    }
    error "scan: $port already drives [llength $loads] pins"
}

# The RTL ties a scan output to 0. The port leaves that net, whose tie and
# buffers go if nothing else reads them, and the chain's last flop drives
# the port through a buffer of our own.
proc scan_output_net {port from} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![regexp {^(TIELO|TIEHI|BUF)} [[[$driver getInst] getMaster] getName]]} {
            error "scan: $port is driven by [[$driver getInst] getName], not by a constant"
        }
        $bterm disconnect
        if {[$net getName] eq $port} { $net rename [scan_plain_name $port]_constant }
    }
    while {$net ne "NULL" && [$net getBTermCount] == 0 && [$net getITermCount] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![regexp {^(TIELO|TIEHI|BUF)} [[$cell getMaster] getName]]} break
        set feed "NULL"
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
        }
        foreach iterm [$cell getITerms] { $iterm disconnect }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $feed
    }
    set port_net [odb::dbNet_create $block $port]
    $bterm connect $port_net
    scan_port_buffer [scan_plain_name $port]_buffer $from $port_net $port
}

# scan_in[3] gives scan_in_3, for names of new cells and nets
proc scan_plain_name {port} {
    string trimright [regsub -all {[][]+} $port _] _
}
