# Scan chain stitching by location

set block [ord::get_db_block]
set chain_count $::env(RCH_SCAN_CHAINS)
set column_width [ord::microns_to_dbu 40.0]

# Collect the scan flops, their clock nets and rough positions
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set clock_net [[$inst findITerm CLK] getNet]
        set domain [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
        lappend flops [list $inst $x $y $domain]
        dict lappend domains $domain $x
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# Keep each gated clock's flops together, west to east by their mean x,
# since a step between branches of the tree costs a hold repair
set domain_order {}
dict for {domain xs} $domains {
    set sum 0
    foreach x $xs {
        set sum [expr {$sum + $x}]
    }
    lappend domain_order [list $domain [expr {$sum / [llength $xs]}]]
}
set rank [dict create]
set index 0
foreach entry [lsort -integer -index 1 $domain_order] {
    dict set rank [lindex $entry 0] $index
    puts [format "scan domain %-24s %5d flops" [lindex $entry 0] [llength [dict get $domains [lindex $entry 0]]]]
    incr index
}

# Order them along columns that snake up and down each domain
set keyed {}
foreach flop $flops {
    lassign $flop inst x y domain
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [dict get $rank $domain] $column $along $inst]
}
set ordered [lsort -integer -index 2 $keyed]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Cut the path into equal segments, west to east
set segments {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set insts {}
    foreach entry [lrange $ordered $first $last] {
        lappend insts [lindex $entry 3]
    }
    lappend segments $insts
}

# Find the chain ends: an output port in a bank, a bank's chain input at the top
proc scan_chain_sink {block chain} {
    if {$::env(RCH_SCAN_LEVEL) eq "bank"} {
        return [list port [$block findBTerm "scan_out\[$chain\]"]]
    }
    set bank [expr {$chain / 4}]
    set bank_chain [expr {$chain % 4}]
    set inst [$block findInst "u_bank$bank"]
    return [list pin [$inst findITerm "scan_in\[$bank_chain\]"]]
}

proc scan_sink_x {sink} {
    lassign $sink kind term
    if {$kind eq "port"} {
        return [lindex [$term getFirstPinLocation] 1]
    }
    return [lindex [[$term getInst] getLocation] 0]
}

# Give the west segments to the chains whose ends lie furthest west
set sinks {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set sink [scan_chain_sink $block $chain]
    lappend sinks [list $chain [scan_sink_x $sink] $sink]
}
set sinks [lsort -integer -index 1 $sinks]

# Keep a synchronizer's first stage off the end of a segment
proc scan_is_sync_stage {inst} {
    return [string match *reset* [$inst getName]]
}

proc scan_q_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $q connect $net
    }
    return $net
}

proc scan_connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Put a buffer between a chain end and its port, as on every other port
proc scan_port_buffer {block name input_net location} {
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set buffer [odb::dbInst_create $block $master $name]
    lassign $location x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    return $output_net
}

proc scan_port_location {bterm} {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
}

set enable_net [[$block findBTerm scan_en] getNet]
set stitched 0
foreach entry $sinks segment $segments {
    lassign $entry chain sink_x sink
    lassign $sink sink_kind sink_term

    # Move a synchronizer stage away from the chain's last place
    if {[scan_is_sync_stage [lindex $segment end]]} {
        set moved [lindex $segment end]
        set segment [linsert [lrange $segment 0 end-1] 0 $moved]
    }

    # Feed the first flop from the chain's input port, or at the top from the
    # net that the port's input buffer drives to the bank
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set source_net [$in_port getNet]
    if {$sink_kind eq "pin" && [$sink_term getNet] ne "NULL"} {
        set source_net [$sink_term getNet]
    } elseif {$sink_kind eq "port"} {
        set source_net [scan_port_buffer $block "scan_in_buffer_$chain" $source_net [scan_port_location $in_port]]
    }
    foreach inst $segment {
        scan_connect [$inst findITerm SCD] $source_net
        scan_connect [$inst findITerm SCE] $enable_net
        set source_net [scan_q_net $block $inst]
        incr stitched
    }

    # Join the last flop to the chain's end, and drop a tie cell left without loads
    set old_net [$sink_term getNet]
    if {$sink_kind eq "port"} {
        set source_net [scan_port_buffer $block "scan_out_buffer_$chain" $source_net [scan_port_location $sink_term]]
        $sink_term disconnect
        $sink_term connect $source_net
    } else {
        scan_connect $sink_term $source_net
    }
    if {$old_net ne "NULL" && $old_net ne $source_net} {
        set loads 0
        set drivers {}
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } else {
                incr loads
            }
        }
        incr loads [llength [$old_net getBTerms]]
        if {$loads == 0} {
            foreach driver $drivers {
                set inst [$driver getInst]
                if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    puts [format "scan chain %2d: %4d flops, last %s" $chain [llength $segment] [[lindex $segment end] getName]]
}
puts "scan_stitch: $stitched flops in $chain_count chains"
