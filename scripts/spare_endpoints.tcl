# ============================================================================
# spare_endpoints.tcl
# Worst slow-corner setup slack of each spare endpoint class
# ============================================================================

# The classes are the registers that a late change is expected to touch.
# Each is timed at its data pin, in the functional mode at the slow corner,
# with the sign-off run's parasitics.

foreach name {SPARE_LEVEL SPARE_TOP SPARE_NETLISTS SPARE_SDC SPARE_TOP_SPEF SPARE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare endpoints: $name is not set"
    }
}
set level      $::env(SPARE_LEVEL)
set top_cell   $::env(SPARE_TOP)
set out_file   $::env(SPARE_OUT)
set top_spef   $::env(SPARE_TOP_SPEF)
set block_cell [expr {[info exists ::env(SPARE_BLOCK)] ? $::env(SPARE_BLOCK) : ""}]
set block_spef [expr {[info exists ::env(SPARE_BLOCK_SPEF)] ? $::env(SPARE_BLOCK_SPEF) : ""}]

set classes [dict get {
    tile {
        d1            {d1_*}
        d1_e1_fields  {d1_class* d1_opcode* d1_size* d1_rd* d1_rn* d1_rm*}
    }
    top {
        counters      {u_config.u_core.u_fused_pairs.count* u_config.u_core.u_cracked.count*}
        apb_read_data {u_config.u_apb.apb_prdata*}
        flow_control  {u_flow.*}
        rename_output {u_rename.*}
    }
} $level]

foreach file [concat $::env(SPARE_NETLISTS) $::env(SPARE_SDC) $top_spef $block_spef] {
    if {![file readable $file]} {
        error "spare endpoints: cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib*]
    }
}

foreach netlist $::env(SPARE_NETLISTS) {
    read_verilog $netlist
}
link_design $top_cell

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each instance of the block takes the block's own file under its path.
if {$block_cell ne ""} {
    set block_instances [lmap cell [get_cells -filter "ref_name == $block_cell" *] { get_full_name $cell }]
    if {![llength $block_instances]} {
        error "spare endpoints: $top_cell holds no instance of $block_cell"
    }
    foreach instance $block_instances {
        read_spef -path $instance $block_spef
    }
}
read_spef $top_spef

# A parasitics file of another build leaves loaded drivers without
# parasitics. Drivers with nothing on their net, such as the spare gates'
# outputs, have none in any build.
proc net_is_loaded {net} {
    set iterator [$net connected_pin_iterator]
    set loaded 0
    while {!$loaded && [$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        set direction [get_property $pin direction]
        set loaded [expr {$direction eq ([get_property $pin is_port] ? "output" : "input")}]
    }
    $iterator finish
    return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts  [dict create]
set listed  [dict create whole 0 partial 0]
set section ""
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $name -> count partial]} {
        set section [expr {$partial eq "" ? "whole" : "partial"}]
        dict set counts $section $count
        continue
    }
    if {$name eq ""} {
        continue
    }
    if {$section eq ""} {
        error "spare endpoints: unread line in the parasitic annotation report: $name"
    }
    dict incr listed $section
    if {$section eq "partial"} {
        incr unannotated
        continue
    }
    set port [get_ports -quiet $name]
    set pin  [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
    if {$pin eq ""} {
        error "spare endpoints: the annotation report names $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [net_is_loaded $net]} {
        incr unannotated
    }
}
if {![dict exists $counts whole]} {
    error "spare endpoints: cannot read the parasitic annotation report"
}
dict for {section count} $counts {
    if {[dict get $listed $section] != $count} {
        error "spare endpoints: read [dict get $listed $section] of $count $section unannotated drivers"
    }
}
puts "spare endpoints: [dict get $counts whole] drivers without parasitics, $unannotated loaded or partly annotated"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(SPARE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set handle [open $out_file.part w]
puts $handle [join {class endpoints constant unconstrained unannotated setup_wns_ps worst_endpoint} \t]
dict for {class patterns} $classes {
    set endpoints 0
    set constant 0
    set unconstrained 0
    set worst ""
    set worst_pin ""
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            if {![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [get_property $cell ref_name]]} {
                continue
            }
            set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
            if {[llength $pin] != 1} {
                error "spare endpoints: register [get_full_name $cell] has no data pin D"
            }
            incr endpoints
            set slack [get_property $pin slack_max]
            if {$slack eq "" || abs($slack) > 1e9} {
                # A data pin held by a tie cell has no path to time.
                set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                set driver_cell ""
                if {[llength $drivers] == 1} {
                    set driver_cell [get_property [get_cells -of_objects $drivers] ref_name]
                }
                if {[string match TIE* $driver_cell]} {
                    incr constant
                } else {
                    incr unconstrained
                    puts "spare endpoints: $class register [get_full_name $cell] has an untimed data pin"
                }
                continue
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin $pin
            }
        }
    }
    if {$worst eq ""} {
        puts $handle [join [list $class $endpoints $constant $unconstrained $unannotated none none] \t]
        puts "spare endpoints: $class has $endpoints registers and no timed data pin"
        continue
    }
    puts $handle [join [list $class $endpoints $constant $unconstrained $unannotated [format %.1f $worst] \
                            [get_full_name $worst_pin]] \t]
    puts [format "spare endpoints: %s %d registers, %d held constant, %d untimed, worst setup %.1f ps at %s" \
              $class $endpoints $constant $unconstrained $worst [get_full_name $worst_pin]]
    report_checks -path_delay max -to $worst_pin -fields {slew cap input_pins} -digits 1
}
close $handle

# A session that stops leaves no table, so the check fails on it.
file rename -force $out_file.part $out_file
