# Scan insertion by odb

# Name the scan flop that replaces a plain one, or nothing
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
        return SDFHx${size}_ASAP7_75t_$flavour
    }
    if {[regexp {^DFFLQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
        return SDFLx${size}_ASAP7_75t_$flavour
    }
    return ""
}

proc port_net {block port_name} {
    set term [$block findBTerm $port_name]
    if {$term eq "NULL"} { error "no port $port_name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $term connect $net
    }
    return $net
}

# Replace each flop by its scan twin under the same name, scan enable from the port
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $block scan_en]
    set flops {}
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin ne ""} { lappend flops [list $inst $twin] }
    }
    foreach pair $flops {
        lassign $pair inst twin
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $enable
    }
    puts "Scan: swapped [llength $flops] flops"
}

# Order one group of flops as a snake through bands of rows, downwards or upwards
proc snake_order {flops band downwards} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor($y / $band))}]
        if {$downwards} { set row [expr {-$row}] }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Stitch the scan flops into chains by place, scan_in[k] to scan_out[k]
# Each chain takes a strip of the core, down its west half and up its east half, so it
# starts and ends near the north edge where its pins are.
proc stitch_scan_chains {chain_count chain_limit} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
    set flops [lsort -real -index 1 $flops]
    set total [llength $flops]
    set per_chain [expr {($total + $chain_count - 1) / $chain_count}]
    if {$per_chain > $chain_limit} {
        puts "Warning: scan: $total flops make chains of $per_chain, over the limit of $chain_limit"
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat \
            [snake_order [lrange $strip 0 [expr {$half - 1}]] 5.4 1] \
            [snake_order [lrange $strip $half end] 5.4 0]]

        # Keep a synchronizer's first stage off the end of the chain
        set last [lindex $order end]
        if {[string match -nocase *sync* [$last getName]]} {
            set order [linsert [lrange $order 0 end-1] 0 $last]
        }

        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
                $output connect $previous
            }
        }

        # Hand scan_out[k] from its tie to the last flop
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_term getNet]
        $out_term disconnect
        $out_term connect $previous
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set readers 0
            foreach iterm [$old_net getITerms] { if {[$iterm isInputSignal]} { incr readers } }
            if {$readers == 0} {
                foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old_net
            }
        }
        puts "Scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}
