# ============================================================================
# finish.tcl
# Metal-only stage: database, netlist, extraction and margins
# ============================================================================

set level $::env(METAL_LEVEL)
set stage_dir $::env(METAL_DIR)
if {$level eq "top"} {
  source flow/top/load.tcl
  uplevel #0 [list source flow/common/setup.tcl]
  read_lef $::env(TILE_LEF)
  foreach corner $::flow_corners {
    read_liberty -corner $corner $::env(TILE_VIEWS)_$corner.lib
  }
  uplevel #0 [list source flow/top/settings.tcl]
  set stem [file join $stage_dir final]
} else {
  source flow/tile/settings.tcl
  source flow/common/setup.tcl
  set stem [file join $stage_dir idu_tile]
  set sdc constraints/idu_tile_func.sdc
}
source flow/eco/eco_common.tcl
source flow/metal/metal_common.tcl

read_def $stem.def
set block [ord::get_db_block]
eco_index_registers

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------

write_db $stem.odb
write_verilog -remove_cells [lmap vt {L R SL} { string cat TAPCELL_ASAP7_75t_ $vt }] $stem.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef

set ::clock_tree_built 1
if {$level eq "top"} {
  read_constraints
} else {
  read_sdc $sdc
}
foreach corner $::flow_corners {
  read_spef -corner $corner $stem.spef
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# The stage stops below +12 ps of setup on a patched register, and below
# +10 ps of setup or +5 ps of hold anywhere, at either corner.
set failures {}
metal_timing $level "the stage's own extraction"
foreach corner $::flow_corners {
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  if {$setup < 10.0} {
    lappend failures [format "setup %.1f ps at %s, below +10 ps" $setup $corner]
  }
  if {$hold < 5.0} {
    lappend failures [format "hold %.1f ps at %s, below +5 ps" $hold $corner]
  }
}

set file [open [file join $stage_dir registers.tsv]]
set header [split [gets $file] "\t"]
set rows {}
while {[gets $file line] >= 0} {
  lappend rows [split $line "\t"]
}
close $file

set out [open [file join $stage_dir registers_extracted.tsv] w]
puts $out "register\tsetup_slow_ps\tsetup_fast_ps\thold_slow_ps\thold_fast_ps"
foreach row $rows {
  set register [lindex $row 0]
  set pin [get_pins "[[eco_register $register] getName]/D"]
  set figures {}
  foreach kind {max min} {
    foreach corner $::flow_corners {
      set paths [find_timing_paths -to $pin -path_delay $kind -corner $corner -group_path_count 10]
      if {[llength $paths] == 0} {
        error "metal: no $kind path to $register at $corner"
      }
      lappend figures [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    }
  }
  puts $out [join [concat [list $register] [lmap figure $figures {format %.1f $figure}]] "\t"]
  puts [format "metal %s %s: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" $level $register {*}$figures]
  if {[tcl::mathfunc::min {*}[lrange $figures 0 1]] < 12.0} {
    lappend failures "patched register $register below +12 ps of setup"
  }
}
close $out

# ----------------------------------------------------------------------------
# Slew on the changed nets
# ----------------------------------------------------------------------------
# A spare x1 gate loaded beyond its limit needs its net split over more
# spares, which the stage does not do by itself.
set slew_limit $::env(METAL_SLEW_LIMIT_PS)
set file [open [file join $stage_dir changed_nets.txt]]
set changed [split [string trim [read $file]] "\n"]
close $file
set worst_slew 0.0
set worst_net ""
set out [open [file join $stage_dir nets_extracted.tsv] w]
puts $out "net\tloads\tcapacitance_ff\tslew_ps\twire_um"
set dbu [$block getDbUnitsPerMicron]
foreach name $changed {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set slew 0.0
  foreach pin $loads {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  puts $out [format "%s\t%d\t%.2f\t%.1f\t%.2f" $name [llength $loads] \
               [get_property $net capacitance] $slew $length]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_net $name
  }
}
close $out
puts [format "metal %s changed nets: worst transition %.1f ps on %s (limit %s ps)" $level $worst_slew $worst_net $slew_limit]
if {$worst_slew > $slew_limit} {
  lappend failures "transition $worst_slew ps on $worst_net, over $slew_limit ps"
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "metal $level: FAIL, $failure"
  }
  error "metal: the stage misses its margins"
}
puts "metal $level: PASS, every margin of the stage met"
