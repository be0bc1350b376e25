# Bank abstract and timing view

# Read one corner only, since with several loaded every view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(ABSTRACT_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the block without the clock port's driver, on extracted parasitics
# once it is routed and on placement estimates before
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_sdc $::env(RCH_SDC)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)

    # Read the extracted wiring back at the corner's capacitance, since
    # extraction alone leaves the timer's nets unannotated. Views written on
    # nominal wires at every corner gave the top a fast-corner clock-to-output
    # up to 0.056 ns later, and slow-corner setup times up to 0.18 ns shorter,
    # than the bank has at sign-off.
    source flow/corner_spef.tcl
    set spef_file $::env(OBJECTS_DIR)/rch_bank_abstract.spef
    write_spef $spef_file
    write_corner_spef $spef_file $corner $::env(OBJECTS_DIR)/rch_bank_abstract_$corner.spef
    read_spef $::env(OBJECTS_DIR)/rch_bank_abstract_$corner.spef
} else {
    read_sdc $::env(RCH_SDC)
    estimate_parasitics -placement
}

# Write the timing view, and the abstract once
puts "writing rch_bank_$corner.lib from $stage"
write_timing_model -library_name rch_bank_$corner $::env(RESULTS_DIR)/rch_bank_$corner.lib
if {$corner ne "slow"} {
    exit
}
puts "writing rch_bank.lef from $stage"
set lef_file $::env(RESULTS_DIR)/rch_bank.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Open Metal5 to the top's routing except over the bank's own straps and
# via pads, its only Metal5 shapes, since its signals stop at Metal4
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu 0.5]
set strap_rects {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set x 0
            set y 0
            set boxes [list $wire]
            if {[$wire isVia]} {
                lassign [$wire getViaXY] x y
                set via [$wire getBlockVia]
                set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$wire getTechVia] getBoxes]}]
            }
            foreach box $boxes {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal5"} {
                    continue
                }
                lappend strap_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                    [ord::dbu_to_microns [expr {$x + [$box xMin] - $clearance}]] [ord::dbu_to_microns [expr {$y + [$box yMin] - $clearance}]] \
                    [ord::dbu_to_microns [expr {$x + [$box xMax] + $clearance}]] [ord::dbu_to_microns [expr {$y + [$box yMax] + $clearance}]]]
            }
        }
    }
}
set stream [open $lef_file]
set lef [read $stream]
close $stream
if {![regsub {(\n    LAYER Metal5 ;\n)(     RECT [^\n]*\n)+} $lef "\\1[join $strap_rects \n]\n" lef]} {
    error "no Metal5 obstruction in $lef_file"
}

# Obstruct the whole outline on Metal1 to Metal4 and TopMetal1, so that no
# top wire enters the bank's margins
set die [$block getDieArea]
set outline [format "     RECT  0 0 %.3f %.3f ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach layer {Metal1 Metal2 Metal3 Metal4 TopMetal1} {
    if {![regsub "(\n    LAYER $layer ;\n)(     RECT \[^\n\]*\n)+" $lef "\\1$outline\n" lef]} {
        error "no $layer obstruction in $lef_file"
    }
}
set stream [open $lef_file w]
puts -nonewline $stream $lef
close $stream
puts "Metal5 obstruction reduced to [llength $strap_rects] strap and via shapes, the rest over the whole outline"
