# Top scan stitching by odb

# Name the clock port behind a flop's clock pin, through clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc output_net {block inst pin_name label} {
    set output [$inst findITerm $pin_name]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $label]
        $output connect $net
    }
    return $net
}

# Put the top's scan flops at the heads of the slices' chains, pclk flops first
# Chain c runs from scan_in[c] through a run of top flops, west to east, into scan_in[c mod 4] of
# slice c / 4. A synchronizer's first stage is always followed by its own second stage, so that it
# feeds nothing but that flop. A lock-up latch on pclk sits where the chain passes from pclk to clk.
proc stitch_top_chains {chain_count chains_per_slice lockup_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Collect the scan flops by clock, as units that keep synchronizer pairs together
    set units {pclk {} clk {}}
    set seconds {}
    set clock_of {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set source [clock_source [$inst findITerm CLK]]
        if {$source ni {clk pclk}} { error "scan: $name is clocked from '$source'" }
        dict set clock_of $name $source
        if {[regexp {_sync\.q} $name]} {
            dict set seconds $name $inst
            continue
        }
        dict lappend units $source [list [centre_x $inst] $inst]
    }
    set total 0
    set queue {}
    foreach source {pclk clk} {
        foreach unit [lsort -integer -index 0 [dict get $units $source]] {
            set inst [lindex $unit 1]
            set members [list $inst]
            set name [$inst getName]
            if {[regexp {_sync\.stage} $name]} {
                set partner [regsub {_sync\.stage} $name {_sync.q}]
                if {![dict exists $seconds $partner]} { error "scan: no second stage $partner for $name" }
                lappend members [dict get $seconds $partner]
                dict unset seconds $partner
            }
            lappend queue $members
            incr total [llength $members]
        }
    }
    if {[dict size $seconds]} { error "scan: second stages without a first: [dict keys $seconds]" }

    # Deal the units out in order, about the same count to every chain
    set per_chain [expr {($total + $chain_count - 1) / $chain_count}]
    set chains [lrepeat $chain_count {}]
    set chain 0
    foreach members $queue {
        if {[llength [lindex $chains $chain]] >= $per_chain && $chain < $chain_count - 1} { incr chain }
        lset chains $chain [concat [lindex $chains $chain] $members]
    }

    # Thread each chain between its scan input and the slice's chain head
    set lockup [$db findMaster $lockup_master]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set slice [$block findInst u_slice_[expr {$chain / $chains_per_slice}]]
        set head [$slice findITerm "scan_in\[[expr {$chain % $chains_per_slice}]\]"]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        $head disconnect
        set previous_clock ""
        set previous_flop ""
        foreach inst [lindex $chains $chain] {
            set clock [dict get $clock_of [$inst getName]]
            if {$previous_clock eq "pclk" && $clock eq "clk"} {
                set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
                set box [$previous_flop getBBox]
                $latch setLocation [$box xMin] [$box yMin]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $previous
                [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
                set previous [output_net $block $latch Q scan_lockup_${chain}_q]
                puts "Scan: lock-up latch [$latch getName] after [$previous_flop getName]"
            }
            [$inst findITerm SI] connect $previous
            set previous [output_net $block $inst QN scan_chain${chain}_[$inst getId]]
            set previous_clock $clock
            set previous_flop $inst
        }
        $head connect $previous
        puts "Scan: chain $chain has [llength [lindex $chains $chain]] top flops ahead of [$slice getName] [[$head getMTerm] getName]"
    }
}
