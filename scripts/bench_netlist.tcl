# Netlist of the top for the bench

yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist $::env(BENCH_NETLIST)

# Box the kit memories, which the bench takes from their own models
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

if {[info exists ::env(TOP_NETLIST)] && $::env(TOP_NETLIST) ne ""} {
  log "bench netlist: cells of $::env(TOP_NETLIST) and $::env(BANK_NETLIST) from the kit's Liberty"

  # Take each cell's function from Liberty. The clock gate has none there, so
  # it and the converter stay boxes for the bench's own models.
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_verilog -lib tb/cells/sg13g2_slgcp_1.v views/rch_conv.v

  # Read both levels and flatten them into one module
  read_verilog $::env(BANK_NETLIST) $::env(TOP_NETLIST)
  hierarchy -check -top rch_top
  setattr -mod -unset keep_hierarchy
  flatten
} else {
  set revision $::env(RCH_LAYOUT_REVISION)
  log "bench netlist: top RTL synthesised at layout revision $revision"

  # Read the top as the flow does, with the bank and the converter as boxes
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top rch_top \
    {*}[lsort [glob rtl/*.sv]] views/rch_conv.v -G LAYOUT_REVISION=$revision \
    --blackboxed-module rch_bank --blackboxed-module rch_conv
  setattr -unset init

  # Map to generic gates in one module
  hierarchy -check -top rch_top
  synth -top rch_top -flatten

  # Drop the bank's local parameters, which the frontend writes on each boxed
  # instance and Verilator refuses as overrides
  foreach name {BANK_PHASES LANE_BITS REPLAY_BITS} {
    setparam -unset $name t:rch_bank
  }
}

# Write the netlist
opt_clean
stat
write_verilog -noattr $netlist
log "bench netlist: written to $netlist"
