# Flow settings of Straubing-DRE

# Paths
set repo_dir [file normalize [file dirname [info script]]/..]
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
} else {
  set build_dir $repo_dir/build/dre
}
set reports_dir $build_dir/reports
file mkdir $reports_dir
set sdc_dir $repo_dir/constraints
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}

# Threads
set flow_threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set flow_threads $::env(FLOW_THREADS)
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count $flow_threads
}

# Physical views, technology first. LVT is the primary flavour, which gives
# the taps, ties and fillers.
set vt_tag L
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x128.lef

# Liberty by corner, every flavour, then the SRAM. The SRAM has a typical view
# only, which serves every corner and is derated in the SDC.
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {slow SS typical TT fast FF} {
  set lib_files($corner) {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend lib_files($corner) $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
    }
    lappend lib_files($corner) $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    lappend lib_files($corner) $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  lappend lib_files($corner) $lib_dir/fakeram_256x128.lib
}

# Routing layers. M8 and M9 carry supply only.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Read the slow and fast corners. Stages that start from a database take the
# LEFs from it.
proc read_libraries {} {
  global lib_files
  # Quiet the kit's known Liberty warnings (arcs from output pins, and the
  # SRAM read into both corners)
  suppress_message STA 1212
  suppress_message STA 1140
  suppress_message STA 1111
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $lib_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read constraint files, failing on any name that matches nothing
proc read_sdc_files {files} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set log [utl::teeStringEnd]
  if {[regexp {WARNING STA-\d+[^\n]*} $log warning]} {
    error "constraints: $warning"
  }
}

# Read the implementation constraints
proc read_flow_sdc {} {
  global sdc_dir
  read_sdc_files [list $sdc_dir/flow.sdc $sdc_dir/dre.sdc $sdc_dir/repair.sdc]
}

# Fail on an unconstrained endpoint, a loop or a clock problem. check_setup
# returns 1 when it finds nothing.
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "constraints: check_setup found unconstrained or badly clocked logic"
  }
}

# Fail on a supply pin without a net or a grid in pieces
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] has no net"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supply: $open supply pins are unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Wire parasitics before extraction
proc set_parasitics {} {
  global platform_dir min_routing_layer max_routing_layer min_clock_layer
  source $platform_dir/setRC.tcl
  # Estimate clock wires on M5, where the tree runs, instead of the
  # platform's average of 51 ohm/um
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
}

# Reserve part of each routing layer for the detailed router. M2 and M3
# carry the pin access in the cell rows, where the first detailed route of run
# r04 left two thirds of its violations on M2, while M7 was 2.6% used: reserve
# more of the lower layers, so that longer nets climb. On run r04's clock tree
# these values took 25% of the demand off M2 for 0.7% more wire, and 0.55 on
# M2 with 0.45 on M3 did not converge in global routing. GRT_ADJUST (layer
# value ...) replaces the list for a trial at global route.
proc set_routing_adjustments {} {
  set adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
  if {[info exists ::env(GRT_ADJUST)]} {
    set adjustments $::env(GRT_ADJUST)
  }
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  puts "Global route layer adjustments: $adjustments"
}

# Repair slew and capacitance with a margin
# Estimates before routing understate the routed wire, so that 780 pins of
# run r05 routed over the slew limit of 0.32 ns after repair had passed them
# (see the plan, Timing closure). Global route takes 30%: on run r11 a net
# of 28 loads read 255.7 ps there, under the 20% margin's 256 ps, and 334 ps
# once routed.
proc repair_electrical {{margin 20}} {
  repair_design -slew_margin $margin -cap_margin $margin
}

# Cells kept from repair. The HB delay cells, which the xp pattern catches,
# are freed only for hold repair.
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
}

# Keep one site free on each side of every cell at legalization, so that
# neighbours' pins are not reached on M2 side by side. The first detailed route
# of run r04 left two thirds of its 39,621 violations on M2 in the cell rows.
# On run r04's placement the padding moved cells by 0.1 um on average and
# added 0.6% of wirelength. Global placement is left unpadded.
proc set_flow_padding {} {
  set_placement_padding -global -left 1 -right 1
}

# Run time and peak memory of this session
set stage_start_ms [clock milliseconds]
proc report_stage_usage {stage} {
  global reports_dir stage_start_ms
  set peak_kb 0
  set status [open /proc/[pid]/status]
  while {[gets $status line] >= 0} {
    if {[regexp {^VmHWM:\s+(\d+)} $line -> peak_kb]} break
  }
  close $status
  set seconds [expr {([clock milliseconds] - $stage_start_ms) / 1000.0}]
  set line [format "%-12s %7.0f s %7.0f MB" $stage $seconds [expr {$peak_kb / 1024.0}]]
  puts "usage: $line"
  set log [open $reports_dir/usage.txt a]
  puts $log $line
  close $log
}

# Threshold flavour share of the standard cells, taps and fillers aside
proc report_vt_share {stage} {
  global reports_dir
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set line [format "%-10s %6d cells  LVT %5.1f%%  RVT %5.1f%%  SLVT %5.1f%%" $stage $total \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
  puts "vt: $line"
  set log [open $reports_dir/vt_share.txt a]
  puts $log $line
  close $log
}

# Layout picture without the supply grid
proc save_layout_image {file} {
  save_image -width 1600 -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} -display_option {{Shape Types/Routing/*} false} $file
}
