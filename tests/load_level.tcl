# SESSION
set level_build $::env(LEVEL_BUILD)
set level [file tail $level_build]
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set root $::env(PROJECT_ROOT)
set chan_build [file join [file dirname $level_build] txcal_chan]
set checks [file join [file dirname $level_build] checks]
file mkdir $checks

if {$corner ni {SS FF}} {
  error "CORNER must be SS or FF, not $corner"
}
if {$mode ni {func shift}} {
  error "MODE must be func or shift, not $mode"
}
if {$level ni {txcal txcal_chan}} {
  error "$level_build is no level of this design"
}

# LIBRARIES
# All three thresholds at the one corner. The SRAMs have a typical view only, which the SDC derates
# by 10%.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach library [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$library
  }
}
if {$level eq "txcal"} {
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# NETLISTS AND PARASITICS
# At the top, every partition copy is linked to the partition's own routed netlist and gets the
# partition's parasitics under its instance name, so the design is timed flat.
set inputs [list $level_build/final.v $level_build/final.spef]
if {$level eq "txcal"} {
  lappend inputs $chan_build/final.v $chan_build/final.spef
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    error "missing routed result $file"
  }
}

if {$level eq "txcal"} {
  read_verilog $chan_build/final.v
}
read_verilog $level_build/final.v
link_design $level
read_spef $level_build/final.spef

set partition_copies {}
if {$level eq "txcal"} {
  foreach instance [get_cells -filter "ref_name == txcal_chan" *] {
    lappend partition_copies [get_full_name $instance]
  }
  if {[llength $partition_copies] != 4} {
    error "expected four partition copies at the top, found [llength $partition_copies]"
  }
  foreach instance $partition_copies {
    read_spef -path $instance $chan_build/final.spef
  }
}

# A wrong path or a netlist that does not match its SPEF leaves nets without parasitics, and timing
# would then look better than the layout. More than 1% of the cells unannotated stops the run.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
set cell_count [llength [get_cells -hierarchical *]]
if {$unannotated > 0.01 * $cell_count} {
  error "$unannotated drivers of $cell_count cells have no parasitics"
}

# CONSTRAINTS
# The SDC runs at global level and sets variables of its own (period, lane, partitions and more),
# so the checks keep other names for what they use after it.
set ::clock_tree_built 1
read_sdc $root/constraints/$level.$mode.sdc

# In the flat run the partitions are no longer blocks, so their cells get the same 5% derate as
# the top's instead of the reduced share that the top's SDC gives the partition instances.
if {[llength $partition_copies]} {
  set_timing_derate -early -cell_delay 0.95 [get_cells $partition_copies]
  set_timing_derate -late -cell_delay 1.05 [get_cells $partition_copies]
}
set notes [list "parasitics: $unannotated drivers unannotated of $cell_count cells"]
if {[llength $partition_copies]} {
  lappend notes "partitions: [join $partition_copies {, }] linked to the partition's netlist and parasitics," \
    "with 5% early and late cell derates in place of the SDC's share for the block view"
}

# REPORT HELPERS
proc ps {value} {
  format %.1f $value
}

# figure KEY NAME VALUE RELATION LIMIT: one line that tests/judge.sh holds to its limit
proc figure {key name value relation limit} {
  set value [expr {[string is double -strict $value] ? [format %.2f $value] : "none"}]
  format "figure %s %s %s %s %s" $key $name $value $relation $limit
}
