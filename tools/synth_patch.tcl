# Synthesis of an ECO's patch module for gatesyn
#
# gatesyn tools/synth_patch.tcl OUT_DIR TOP SDC RTL_FILE...

set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# Read the slow corner as the block's synthesis does, LVT first
foreach flavour {LVT RVT SLVT} {
  read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz]
}

# Bar the cells that the block's synthesis bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Keep every register as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n}

read_rtl -top $top $rtl_files
link_design
read_sdc $sdc_file

synthesize
report_results
write_netlist $out_dir/$top.v
puts "synth_patch: wrote $out_dir/$top.v"
