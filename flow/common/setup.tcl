# ============================================================================
# setup.tcl
# Kit views, wire models and flow settings
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
# Layout stages time the slow and fast corners together, so that hold is
# repaired at both. A view is written in a session of one corner.
if {![info exists ::flow_corners]} {
    set ::flow_corners {slow fast}
}

set flow_threads 8
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------

# A stage that starts from a saved database already holds the LEF views.
set vt_tags   {L R SL}
set cell_lefs [lmap vt $vt_tags { string cat $platform_dir/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef

if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}

define_corners {*}$::flow_corners
foreach corner $::flow_corners {
    set corner_tag [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {LVT RVT SLVT} {
        # The kit also ships a later RVT FF view of SIMPLE, which would
        # load those cells twice; each group is taken at its own release.
        foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release.lib*]
        }
    }
}

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------

# The smallest drives crowd pin access, scan flops come only from the swap and
# clock gates only from the RTL. Flops without a scan twin are barred as in
# synthesis.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL* DFFASRHQN*}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers M2-M6
set clock_layers  M4-M6

source $platform_dir/setRC.tcl

# The kit's clock wire figure is an average that overstates the tree's
# resistance. The tree is routed on M4 to M6, so its estimate follows M5.
set_wire_rc -clock -layer M5
