# Lightship-JCE synthesis with gatesyn: gatesyn tools/synth.tcl OUT THREADS SDC_HELPER RTL..
# SYNTH_DEFINES holds the level's defines, NAME=VALUE separated by spaces
lassign $argv out threads helper
set sources [lrange $argv 3 end]
set_thread_count $threads

# SS libraries, RVT and LVT; the SRAMs last, since the first file sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

# Wires of the process
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells the platform bars
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Only flops that the scan swap can replace (DFFHQNx1 to x3 by SDFHx1 to x3), no latches
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDFH* SDFL*}

# Clock gates come from the RTL only
set_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers keep their RTL names and polarity, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells stay grouped by unit for the counts, the netlist is written flat
set_keep_hierarchy -all -across

# Defines of the level's design description (the caster count), one flag each
set defines {}
foreach define [split [string trim $::env(SYNTH_DEFINES)]] {
    if {$define ne ""} {lappend defines -define $define}
}
read_rtl -top jce_top -ignore_assertions {*}$defines $sources
read_sdc -read_dir [file dirname $helper] constraints/jce_func.sdc

# Port budgets count from the mean clock arrival at the registers, as sign-off
# times them. A zero network latency stops gatesyn from moving port delays by
# the depth of its estimated tree (inputs gaining it, outputs losing it).
set_clock_latency 0 [all_clocks]

# The resets are asynchronous in the constraints, and gatesyn then builds the
# scan_mode bypass as a glitch-free mux whose consensus term leaves a structural
# path from the reset pin to every flop in functional mode. Without their
# exceptions they are plain timed inputs, and the bypass is a bare AND-OR that
# the crossing check can follow.
unset_path_exceptions -from [get_ports {core_rst_n reg_rst_n}]

file mkdir $out

# High effort also builds at medium and keeps the better. On release 1.8's RTL
# it left 176 um2 less area than medium, with an estimate 88 ps nearer the clock.
synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10000 -format end -slack_max 0 > $out/endpoints.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/jce_top.v
file copy -force constraints/jce_func.sdc $out/jce_top.sdc
