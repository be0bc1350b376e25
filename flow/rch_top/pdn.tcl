# Top power grid

# Join cell, memory and bank supplies to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Keep the converter on its own supplies
add_global_connection -net VDDA -inst_pattern {^u_conv$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_conv$} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster rch_bank] getWidth]]
set margin_x 20.16

# Rails, TopMetal1 straps over the band and beside the banks, TopMetal2
# straps over the whole die, all fed at the die edge. The TopMetal2 pair
# stands 5.0 um apart: the kit's rule TM2.bR wants that space beside a line
# wider than 5.0 um over a run of more than 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 2.0 -pitch 50.16 -offset 30.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 60.0 -offset 16.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Run one TopMetal1 pair the full height in each side margin and in each
# channel between banks, so that the band and the banks form one grid
set channel_x $::env(RCH_CHANNEL)
set offsets [list 5.0 [expr {$die_width - 15.0}]]
for {set bank 1} {$bank < 4} {incr bank} {
    lappend offsets [expr {$margin_x + $bank * $bank_width + ($bank - 1) * $channel_x + 15.0}]
}
foreach offset $offsets {
    add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 2.0 -pitch 100.0 \
        -offset $offset -number_of_straps 1 -extend_to_boundary
}

# Join the banks' TopMetal1 pins from the TopMetal2 straps
define_pdn_grid -name banks -macro -cells rch_bank -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

# Cross the stores' upright Metal4 supply bars with Metal5 stripes, joined
# to the TopMetal1 straps above
define_pdn_grid -name stores -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid stores -layer Metal5 -width 2.0 -pitch 25.2 -offset 6.0
add_pdn_connect -grid stores -layers {Metal4 Metal5}
add_pdn_connect -grid stores -layers {Metal5 TopMetal1}

# Feed VDDA and VSSA on TopMetal2 from the south edge to the converter's pins
set tech [[ord::get_db] getTech]
set converter [$block findInst u_conv]
foreach {net_name pin_name type} {VDDA VDDA POWER VSSA VSSA GROUND} {
    set net [$block findNet $net_name]
    $net setSpecial
    $net setSigType $type
    set pin_box [[$converter findITerm $pin_name] getBBox]
    set layer [$tech findLayer TopMetal2]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $layer [$pin_box xMin] 0 [$pin_box xMax] [$pin_box yMax] STRIPE
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$pin_box xMin] 0 [$pin_box xMax] [$pin_box yMax]
    $bpin setPlacementStatus FIRM
    puts "$net_name fed on TopMetal2 at x [ord::dbu_to_microns [$pin_box xMin]] to [ord::dbu_to_microns [$pin_box xMax]] um"
}
