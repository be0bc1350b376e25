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

# Find where each chain enters the level's own registers: its input port in
# a bank, and at the top the output of the bank chain that it runs through
# first, so that stitching never rewires a bank's scan_in pin
proc scan_chain_source {block chain} {
    if {$::env(RCH_SCAN_LEVEL) eq "bank"} {
        return [list port [$block findBTerm "scan_in\[$chain\]"]]
    }
    set bank [expr {$chain / 4}]
    set bank_chain [expr {$chain % 4}]
    set inst [$block findInst "u_bank$bank"]
    return [list pin [$inst findITerm "scan_out\[$bank_chain\]"]]
}

proc scan_source_x {source} {
    lassign $source kind term
    if {$kind eq "port"} {
        return [lindex [$term getFirstPinLocation] 1]
    }
    lassign [$term getAvgXY] found x y
    return $x
}

# Give the west segments to the chains whose sources lie furthest west
set sources {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [scan_chain_source $block $chain]
    lappend sources [list $chain [scan_source_x $source] $source]
}
set sources [lsort -integer -index 1 $sources]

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

# Find the port's own output buffer, if the flow has put one on it
proc scan_port_driver {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [$master getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return ""
}

set enable_net [[$block findBTerm scan_en] getNet]
set stitched 0
foreach entry $sources segment $segments {
    lassign $entry chain source_x source
    lassign $source source_kind source_term

    # Move a synchronizer stage away from the chain's last place
    if {[scan_is_sync_stage [lindex $segment end]]} {
        set moved [lindex $segment end]
        set segment [linsert [lrange $segment 0 end-1] 0 $moved]
    }

    # Feed the first flop from the chain's input port through a buffer, or
    # at the top from the bank chain's output
    if {$source_kind eq "port"} {
        set source_net [scan_port_buffer $block "scan_in_buffer_$chain" [$source_term getNet] \
            [scan_port_location $source_term]]
    } else {
        set source_net [$source_term getNet]
        if {$source_net eq "NULL"} {
            error "scan_stitch: [[$source_term getInst] getName]/[[$source_term getMTerm] getName] drives no net"
        }
    }
    foreach inst $segment {
        scan_connect [$inst findITerm SCD] $source_net
        scan_connect [$inst findITerm SCE] $enable_net
        set source_net [scan_q_net $block $inst]
        incr stitched
    }

    # Join the last flop to the output port, through the port's own buffer
    # where it has one, and drop a tie cell left without loads
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set port_buffer [scan_port_driver $out_port]
    if {$port_buffer ne ""} {
        set old_net [$port_buffer getNet]
        scan_connect $port_buffer $source_net
    } else {
        set old_net [$out_port getNet]
        set source_net [scan_port_buffer $block "scan_out_buffer_$chain" $source_net [scan_port_location $out_port]]
        $out_port disconnect
        $out_port connect $source_net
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
