# Converter view read check

set view_dir [file dirname [file normalize [info script]]]
set work_dir [expr {[info exists env(CHECK_DIR)] ? $env(CHECK_DIR) : "."}]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# Read the three timing views
define_corners slow typ fast
foreach corner {slow typ fast} {
    puts "reading rch_conv_$corner.lib"
    if {[catch {read_liberty -corner $corner [file join $view_dir rch_conv_$corner.lib]} message]} {
        fail "rch_conv_$corner.lib: $message"
    }
}

# Read the abstract where the tool has a database
if {[llength [info commands read_lef]]} {
    puts "reading technology LEF and rch_conv.lef"
    read_lef $env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef [file join $view_dir rch_conv.lef]
    set master [[ord::get_db] findMaster rch_conv]
    if {$master eq "NULL"} {
        fail "rch_conv.lef gives no master rch_conv"
    } else {
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        puts "rch_conv is $width x $height um with [llength [$master getMTerms]] pins"
        if {$width != 400.0 || $height != 250.0} {
            fail "outline $width x $height, not 400 x 250"
        }
    }
}

# Time a small netlist through the macro
set netlist [file join $work_dir conv_probe.v]
set stream [open $netlist w]
puts $stream {module conv_probe (clk, d, q);
  input clk;
  input d;
  output q;
  wire [6:0] adc;
  rch_conv u_conv (.clk(clk), .adc_data({adc, q}), .dac_data({d, d, d, d, d, d, d, d, d, d}));
endmodule}
close $stream
read_verilog $netlist
link_design conv_probe
create_clock -name clk -period 8.695 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]

# Hold each corner to its converter figures
set expected {slow {5.65 5.65 0.40} typ {5.65 5.65 0.40} fast {0.16 5.65 0.40}}
foreach corner {slow typ fast} {
    lassign [dict get $expected $corner] adc_change dac_setup dac_hold
    puts "timing a probe netlist at the $corner corner"

    # Read each slack at once, since the next search frees the path
    set adc_change_ns [get_property [find_timing_paths -path_delay min -to [get_ports q] -corner $corner] slack]
    set setup_slack [get_property [find_timing_paths -path_delay max -to [get_pins {u_conv/dac_data[0]}] -corner $corner] slack]
    set hold_slack [get_property [find_timing_paths -path_delay min -to [get_pins {u_conv/dac_data[0]}] -corner $corner] slack]
    set measured [list $adc_change_ns [expr {8.695 - $setup_slack}] [expr {-$hold_slack}]]
    foreach figure {"adc_data output delay" "dac_data setup" "dac_data hold"} \
        value $measured target [list $adc_change $dac_setup $dac_hold] {
        puts [format "  %-26s %6.3f ns (view figure %.2f)" $figure $value $target]
        if {abs($value - $target) > 0.01} {
            fail "$corner $figure is $value, not $target"
        }
    }
}

if {$failures} {
    puts "views check: $failures failures"
    exit 1
}
puts "views check: pass"
exit 0
