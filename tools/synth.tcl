# gatesyn script; flow.mk passes the sources, parameters and output paths through the environment

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM

# slow corner, every Vt, macros' views last because the first file sets the time unit
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeregfile_64x64.lib

# flops without a scan twin, latches, scan flops (swapped in after the floorplan) and the
# platform's weak cells stay out; clock gates come only from the RTL's own wrapper
set_dont_use $::env(SYNTH_DONT_USE)

set_thread_count $::env(SYNTH_THREADS)

# registers keep their RTL names and polarity, so the equivalence check and the RTL check pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {[info exists ::env(TRACKER_DEPTH)] && $::env(TRACKER_DEPTH) ne ""} {
  lappend parameters -parameter TRACKER_DEPTH=$::env(TRACKER_DEPTH)
}
read_rtl -top $::env(DESIGN_NAME) {*}$parameters {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Spare cells stay although nothing reads them and their clock gates are always enabled, and so do the
# revision ties with their nets into the ID read, although they are constant.
set spare_cells [get_cells {gen_spare_*.u_spare.*}]
set revision_cells [get_cells {u_cfg.u_revision.*}]
set revision_nets [get_nets {u_cfg.u_revision.revision[*]}]
if {[llength $spare_cells] == 0 || [llength $revision_cells] != 16 || [llength $revision_nets] != 8} {
  error "[llength $spare_cells] spare cells, [llength $revision_cells] revision cells and [llength $revision_nets] revision nets found"
}
set_dont_touch [concat $spare_cells $revision_cells]
set_dont_touch $revision_nets

if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}

report_results
report_cell_usage -flat
write_netlist $::env(SYNTH_NETLIST)
