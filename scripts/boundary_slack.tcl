# Worst slack through each class of tile boundary pins, for comparing the
# lane timed on the tile's views with flat timing

proc boundary_slack {file} {
    set classes {
        map_o {map_o*} td_o {td_o*} dec_o {dec_o*} err_o {err_o*} cc_data_o {cc_data_o*}
        mon_o {mon_level_o* mon_bin_o*} td_i {td_i*} ov_i {ov_i*} hyp_i {hyp_i*} x_i {x_i*}
    }
    set out [open $file w]
    puts $out "# class setup hold (ps), worst over the twelve tiles"
    dict for {class patterns} $classes {
        set pins {}
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet "gen_tiles*/$pattern"]
        }
        if {![llength $pins]} { error "boundary slack: no tile pin of class $class" }
        set figures {}
        foreach delay {max min} {
            set path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
            if {![llength $path]} { error "boundary slack: no $delay path through $class" }
            lappend figures [format %.1f [get_property [lindex $path 0] slack]]
        }
        puts $out "$class [join $figures { }]"
    }
    close $out
}
