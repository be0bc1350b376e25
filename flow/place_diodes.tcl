# Antenna diodes of the ports and block pins, fixed beside their pins after
# the tap cells and before any other cell is placed (flow/antenna_diodes.tcl)

source flow/antenna_diodes.tcl
set block [ord::get_db_block]
puts "place_diodes: [rch_diode_place_fixed $block] antenna diodes fixed beside ports and block pins"
rch_diode_report $block place_diodes {port block}
puts "place_diodes: the clock source nets and the clock pins of blocks, listed above, take their diodes after the clock tree"
