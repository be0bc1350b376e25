# Converter supply current density check

# The converter draws 14 mA at 1.2 V from VDDA and returns it on VSSA. Each
# net is held to the DC current limits of the technology LEF, which gives
# mA per um of width for wires and mA per cut for vias.
#
# The drop analysis is used only when its largest segment current carries
# the whole 14 mA. It lays a feed's nodes on one line along the preferred
# direction, so on a short feed over the converter's pin the source and the
# load meet at one node and the feed shows no current. The check then takes
# the bound: the whole current through the narrowest side of every wire and
# through the fewest cuts of every via, which can only overstate the density.

set current_ma 14.0
set supply_volts 1.2

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc fail {message} {
    puts "FAIL vdda_em: $message"
    exit 1
}

if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
    fail "CHECK_ODB is not set"
}
set odb_file $::env(CHECK_ODB)
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) :
    "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"}]
set work_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set wrong [expr {[info exists ::env(CHECK_WRONG)] && $::env(CHECK_WRONG)}]
foreach file [list $odb_file $tech_lef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
file mkdir $work_dir

# Read the DC current limits of every layer from the technology LEF
puts "vdda_em: reading limits from $tech_lef"
set stream [open $tech_lef]
set limits [dict create]
set layer ""
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set type ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> value]} {
        set type $value
    } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set limits $layer [list $type $value]
    } elseif {[regexp {^\s*DCCURRENTDENSITY} $line]} {
        fail "cannot parse \"[string trim $line]\" in layer $layer"
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
        set layer ""
    }
}
close $stream
if {![dict size $limits]} {
    fail "no DCCURRENTDENSITY in $tech_lef"
}
dict for {name entry} $limits {
    lassign $entry type value
    puts [format "vdda_em: limit %-10s %-8s %6.2f %s" $name $type $value [expr {$type eq "CUT" ? "mA per cut" : "mA/um"}]]
}

puts "vdda_em: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
    fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "rch_top"} {
    fail "database does not hold rch_top"
}
set die [$block getDieArea]
set converter [$block findInst u_conv]
if {$converter eq "NULL"} {
    fail "no converter instance u_conv"
}

# Delete the VDDA wires, which must stop the check
if {$wrong} {
    set net [$block findNet VDDA]
    if {$net ne "NULL"} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
    puts "vdda_em: CHECK_WRONG deletes the VDDA special wires"
}

# Gather each net's wires and vias, and check the feed's topology
set shapes [dict create]
foreach net_name {VDDA VSSA} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
    }
    set wires {}
    set vias {}
    set at_edge 0
    foreach wire [$net getSWires] {
        foreach sbox [$wire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set cuts [dict create]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        dict incr cuts [$layer getName]
                    }
                }
                dict for {cut_layer count} $cuts {
                    lappend vias [list $cut_layer $count [$sbox xMin] [$sbox yMin]]
                }
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            set width [expr {min([$sbox getDX], [$sbox getDY])}]
            lappend wires [list $layer $width [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {$layer eq "TopMetal2" && [$sbox yMin] == [$die yMin]} {
                set at_edge 1
            }
        }
    }
    if {![llength $wires]} {
        fail "$net_name has no special wires"
    }
    if {[$net getWire] ne "NULL"} {
        fail "$net_name has signal routing, which this check does not model"
    }
    if {!$at_edge} {
        fail "no $net_name wire on TopMetal2 reaches the south die edge"
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {$sinks ne [list "u_conv/$net_name"]} {
        fail "$net_name reaches [llength $sinks] pins, not only u_conv/$net_name: [lrange $sinks 0 3]"
    }
    if {![llength [$net getBTerms]]} {
        fail "$net_name has no pin at the die edge"
    }
    puts "vdda_em: $net_name has [llength $wires] wires and [llength $vias] vias, fed at the south edge, only u_conv/$net_name on it"
    dict set shapes $net_name [list $wires $vias]
}

# Run the drop analysis with the converter as the only load and a source
# on the middle of each die-edge pin
set tech [[ord::get_db] getTech]
set_pdnsim_inst_power -inst u_conv -power [expr {$current_ma * 1e-3 * $supply_volts}]
set analysis [dict create]
foreach {net_name volts} [list VDDA $supply_volts VSSA 0.0] {
    set net [$block findNet $net_name]
    set source_file [file join $work_dir $net_name.vsrc]
    set em_file [file join $work_dir ${net_name}_em.csv]
    set stream [open $source_file w]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $stream [format "%.3f,%.3f,%.3f,%.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [microns [$box yMin]] [microns [$box getDX]] $volts]
            }
        }
    }
    close $stream
    file delete $em_file
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    if {[catch {analyze_power_grid -net $net_name -vsrc $source_file -enable_em -em_outfile $em_file} message]} {
        puts "vdda_em: $net_name drop analysis did not run: $message"
        continue
    }
    if {![file readable $em_file]} {
        puts "vdda_em: $net_name drop analysis wrote no $em_file"
        continue
    }

    # Keep the largest segment current of each layer, a via under its cut layer
    set stream [open $em_file]
    gets $stream
    set worst [dict create]
    set largest 0.0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
            close $stream
            fail "cannot parse \"$line\" in $em_file"
        }
        lassign $fields layer0 - - layer1 - - amperes
        set milliamperes [expr {abs($amperes) * 1e3}]
        set layer $layer0
        if {$layer0 ne $layer1} {
            set upper [$tech findLayer $layer1]
            set lower [$tech findLayer $layer0]
            if {[$upper getRoutingLevel] < [$lower getRoutingLevel]} {
                set lower $upper
            }
            set layer [[$lower getUpperLayer] getName]
        }
        if {![dict exists $worst $layer] || $milliamperes > [dict get $worst $layer]} {
            dict set worst $layer $milliamperes
        }
        set largest [expr {max($largest, $milliamperes)}]
    }
    close $stream
    if {$largest < 0.99 * $current_ma} {
        puts [format "vdda_em: %s drop analysis carries at most %.3g mA of %.1f mA through its segments, so the bound is used" \
            $net_name $largest $current_ma]
        continue
    }
    puts [format "vdda_em: %s drop analysis carries %.2f mA" $net_name $largest]
    dict set analysis $net_name $worst
}

# Compare each layer's worst density with its limit
set failures 0
foreach net_name {VDDA VSSA} {
    lassign [dict get $shapes $net_name] wires vias

    # Find the narrowest wire and the fewest cuts of each layer
    set narrowest [dict create]
    foreach wire $wires {
        lassign $wire layer width
        if {![dict exists $narrowest $layer] || $width < [dict get $narrowest $layer]} {
            dict set narrowest $layer $width
        }
    }
    foreach via $vias {
        lassign $via layer cuts
        if {![dict exists $narrowest $layer] || $cuts < [dict get $narrowest $layer]} {
            dict set narrowest $layer $cuts
        }
    }

    dict for {layer size} $narrowest {
        if {![dict exists $limits $layer]} {
            fail "no DCCURRENTDENSITY for $layer"
        }
        lassign [dict get $limits $layer] type limit
        # Take the bound for a layer that the drop analysis did not model
        set layer_current $current_ma
        set method "bound"
        if {[dict exists $analysis $net_name $layer]} {
            set layer_current [dict get $analysis $net_name $layer]
            set method "drop analysis"
        }
        if {$type eq "CUT"} {
            set density [expr {$layer_current / $size}]
            set unit "mA per cut"
            set where "$size cuts"
        } else {
            set density [expr {$layer_current / [microns $size]}]
            set unit "mA/um"
            set where [format "%.2f um wide" [microns $size]]
        }
        set verdict [expr {$density <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        puts [format "%s vdda_em: %s %-10s %.2f mA over %s, %.3f %s, limit %.2f (%s)" \
            $verdict $net_name $layer $layer_current $where $density $unit $limit $method]
    }
}

if {$failures} {
    puts "FAIL vdda_em: $failures layers over their limit"
    exit 1
}
puts "PASS vdda_em: VDDA and VSSA within the technology LEF's DC current limits"
exit 0
