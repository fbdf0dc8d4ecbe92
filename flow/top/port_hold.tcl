# Hold repair of the slices' port pins that the timing repair leaves short, pin by pin
#
# Every near-memory pin of slices 0 and 1 has a positive window (setup at the slow corner plus
# hold at the fast one, at least +6.8 ps) once the tree is in SLVT, but the pins whose hold is
# short keep 34 to 48 ps of setup (run top-66: hold -14.8 ps at the fast corner on near_rd_data[5]
# of slice 0, with 41.8 ps of setup). The timing repair leaves them alone, since the feedthroughs'
# nets are held from it. Each pass below is followed by routing and extraction, so the second
# pass works on the wires of the first.

# Least slack of one pin over setup at WC and hold at WC and BC, in ps
# (paths to the pin, or with -through for a slice output)
proc pin_window_slacks {pin {side -to}} {
    set values {}
    foreach {corner delay} {WC max BC min WC min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay $side $pin] 0]
        lappend values [expr {$path eq "" ? 1e6 : [$path slack] * 1e12}]
    }
    return $values
}

# Each hold-short pin's port buffer gets the cell that leaves the pin the most of its least slack,
# among the buffer sizes, threshold voltages and hold buffers given. A delay buffer of its own in
# front of the slice pin could not stand beside the port buffer: the near band under the slice is
# full, and legalizing moved such buffers up to 200 um away (run top-67, setup -842.6 ps). The port
# buffer keeps its place up to legalizing, and its two nets are routed again.
# sides is "hold" for pins whose hold is short, or "both" for pins whose setup or hold is
proc resize_short_port_buffers {margin cells {sides hold}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set changed 0
    set tried 0
    for {set index 0} {$index < 8} {incr index} {
        set slice [$block findInst u_slice_$index]
        foreach iterm [$slice getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL" || ![regexp {^(near|host|far)_} $name]} continue
            # An input's buffer drives the pin; an output's drives the port from it
            set inst ""
            if {[$iterm isInputSignal]} {
                set side -to
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL"} { set inst [$driver getInst] }
            } elseif {[$iterm isOutputSignal]} {
                set side -through
                set loads {}
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isInputSignal]} { lappend loads [$other getInst] }
                }
                if {[llength $loads] == 1} { set inst [lindex $loads 0] }
            } else continue
            if {$inst eq ""} continue
            set pin [get_pins u_slice_$index/$name]
            lassign [pin_window_slacks $pin $side] setup hold_fast hold_slow
            set hold [expr {min($hold_fast, $hold_slow)}]
            set short [expr {$sides eq "both" ? min($setup, $hold) : $hold}]
            if {$short >= $margin || $setup + $hold < $margin} continue
            set master [$inst getMaster]
            if {![regexp {^(BUF|HB)} [$master getName]]} continue
            incr tried
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set best [list [expr {min($setup, $hold)}] $master]
            # "vt" offers the buffer's own threshold voltage twins, which keep its footprint
            if {$cells eq "vt"} {
                if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} continue
                set candidates [list ${stem}SL ${stem}L ${stem}R]
            } else {
                set candidates $cells
            }
            foreach cell $candidates {
                set twin [$db findMaster $cell]
                if {$twin eq "NULL" || $twin eq $master} continue
                $inst swapMaster $twin
                set least [tcl::mathfunc::min {*}[pin_window_slacks $pin $side]]
                if {$least > [lindex $best 0] + 0.3} { set best [list $least $twin] }
            }
            $inst swapMaster [lindex $best 1]
            $inst setDoNotTouch $held
            if {[lindex $best 1] ne $master} { incr changed }
        }
    }
    puts "Port buffers: $changed of $tried slice pins short on $sides given another cell"
    return $changed
}

# Endpoints short of setup whose paths carry hold buffers: each such buffer gets the threshold
# voltage twin that leaves the endpoint the most of its least slack, footprints and wires kept
# The ports stage of run top-73 left two of slice 0's response paths into the west relay 1.2 and
# 1.4 ps short of setup at the slow corner in sign-off, behind three RVT hold buffers that add
# 113 ps there.
proc balance_hold_buffers {margin} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set changed 0
    set ends 0
    foreach path [find_timing_paths -corner WC -path_delay max -group_path_count 500 \
            -endpoint_path_count 1 -slack_max $margin] {
        set end [get_property $path endpoint]
        if {[$end is_top_level_port]} continue
        incr ends
        set buffers {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || ![string match hold* [$inst getName]]} continue
            lappend buffers $inst
        }
        foreach inst $buffers {
            set master [$inst getMaster]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} continue
            set best [list [tcl::mathfunc::min {*}[pin_window_slacks $end]] $master]
            foreach twin_vt {SL L R} {
                set twin [$db findMaster $stem$twin_vt]
                if {$twin eq "NULL" || $twin eq $master} continue
                $inst swapMaster $twin
                set least [tcl::mathfunc::min {*}[pin_window_slacks $end]]
                if {$least > [lindex $best 0] + 0.3} { set best [list $least $twin] }
            }
            $inst swapMaster [lindex $best 1]
            if {[lindex $best 1] ne $master} { incr changed }
        }
    }
    puts "Hold buffers: $changed given another threshold voltage on $ends endpoints short of setup"
    return $changed
}
