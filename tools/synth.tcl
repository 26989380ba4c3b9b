# ============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ============================================================================
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR SDC BLACKBOXES SOURCES...

set level      [lindex $argv 0]
set out_dir    [lindex $argv 1]
set sdc_file   [lindex $argv 2]
set blackboxes [lindex $argv 3]
set sources    [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================
# LVT comes first, so that flip-flops and clock buffers default to it; the
# SRAMs come last, since the first file sets the units.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef       $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef       $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef       $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef       $lef_dir/fakeram_256x64.lef
read_lef       $lef_dir/fakeram_256x128.lef
read_lef       $lef_dir/fakeram7_64x256.lef

# Cells left out
# DFFHQx4 has no scan twin, and scan cells and clock gates are placed by
# the layout scripts and the RTL alone. Flip-flops stay LVT, and SLVT is
# kept for timing repair in layout.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFF*_ASAP7_75t_R
  *_ASAP7_75t_SL
}

# ============================================================================
# Design
# ============================================================================
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $level {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Synthesis
# ============================================================================
file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist $out_dir/$level.v

report_results           > $out_dir/results.txt
report_cell_usage        > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate          > $out_dir/estimate.txt
