proc env_list { name } {
  if { [info exists ::env($name)] } { return [string trim $::env($name)] }
  return {}
}

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT comes first, so it gives the units, the flops and the clock buffers. SLVT is read but
# barred here; only the layout's repair may use it, under a cap.
read_liberty -dont_use [env_list SYNTH_DONT_USE] {*}[env_list SYNTH_LIBS]
foreach pattern [env_list SYNTH_DONT_USE] {
  if { ![llength [get_lib_cells -quiet $pattern]] } { flow_warning "dont-use pattern $pattern fits no cell" }
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}[env_list SYNTH_CELL_LEFS]
flow_source $::env(SYNTH_RC_TCL)

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# DESIGN RULES
# Registers keep their names and polarity, so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# DESIGN
set rtl_args [list -top $::env(SYNTH_TOP) -ignore_assertions]
foreach module [env_list SYNTH_BLACKBOXES] { lappend rtl_args -blackbox $module }
read_rtl {*}$rtl_args {*}[env_list SYNTH_FILES]

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The lane window is timed against the forwarded clocks' own latency, which exists only once the
# clock tree is built. With ideal clocks every lane bit seems late by its clock-to-output, and
# gatesyn would then relax the core clock for all paths. The lane ports are left out here only;
# layout and sign-off keep the window.
set_false_path -to [get_ports -quiet {tx*_data* tx*_slot tx*_clk}]

# Synthesis aims 40 ps inside the core clock, because placement lost 40 to 55 ps on every full
# stage that synthesis had sized to the period exactly.
set_clock_uncertainty -setup 60 [get_clocks clk]

# Instantiated clock gates stay, also those that are always enabled.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $gates] } { set_dont_touch $gates }

# SYNTHESIS
# The stages guide the equivalence check of this level's later netlists and leave the netlist as
# it is. Without them the placed partition found no proof within ten minutes.
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_stat.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
