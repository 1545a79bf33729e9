# Synthesis for gatesyn
#
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE...

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, LVT first because the first library sets the units and the base flavour
foreach flavour {LVT RVT SLVT} {
  read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz]
}

# Read the SRAM views last, since their unit is the nanosecond
read_liberty [list \
  $platform/lib/NLDM/fakeram7_64x256.lib \
  $platform/lib/NLDM/fakeram7_256x32.lib \
  $platform/lib/NLDM/fakeram_256x128.lib]

# Bar the platform's cells and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Keep the flops in LVT, the base flavour
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Keep every register as written, with the stored value's own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n fabric_rst_n}

# Read the design
read_rtl -top srr $rtl_files
link_design

# Keep the clock gates that the RTL places, enabled or not
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Keep the bank arbiters' grant nets, which the second ECO masks in the routed layout. Without
# this, two of the 24 grants were folded into the logic that reads them, and the ECO could not be
# built equal to its RTL.
set grant_nets [get_nets -hierarchical {u_block_store.bank_grant*}]
puts "synth: [llength $grant_nets] bank grant nets kept"
set_dont_touch $grant_nets

# Constrain
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize, keeping the inner stages that guide the equivalence check
synthesize -stages $out_dir/stages
report_results
report_design_area
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
write_netlist $out_dir/srr.v
puts "synth: wrote $out_dir/srr.v"
