# SETTINGS OF ANOTHER BUILD
# What a build other than release 1.0's changes (its folders, netlist,
# constraints, tree and threshold settings) comes from the environment,
# and each default is release 1.0's value.
proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set filler_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# Decaps come in every threshold, as the fillers do. The placer gives each
# gap the threshold of the cell on its left, so with RVT decaps alone the
# gaps after LVT and SLVT cells would take plain fillers. The three have
# the same capacitance within 2% and leak a few pA each at TT. The table
# holds each cell's capacitance, simulated on the kit's models.
set decap_cells [concat {*}[lmap vt {R L SL} {lmap size {10 6 4 2 1} {string cat DECAPx $size _ASAP7_75t_ $vt}}]]

# MACROS
set bank_sram fakeram_256x64
set buffer_sram [flow_setting BUFFER_SRAM fakeregfile_64x64]
set buffer_orientations [flow_setting BUFFER_ORIENTATIONS R0]  ;# column by column from the west
set macro_lefs [list $platform/lef/$bank_sram.lef $platform/lef/$buffer_sram.lef]
set macro_libs [list $lib_dir/$bank_sram.lib $lib_dir/$buffer_sram.lib]
set macro_halo 2.16                    ;# eight rows, so no short row piece is left beside a macro

# DESIGN
set top orne_vmu
set netlist [flow_setting FLOW_NETLIST build/syn/orne_vmu.synth.v]
set synchronizer_list [flow_setting FLOW_SYNCHRONIZERS build/syn/synchronizers.txt]
set func_sdc [flow_setting FUNC_SDC constraints/orne_vmu_func.sdc]
set results [flow_setting FLOW_RESULTS build/pnr]
set reports $results/reports
set decap_table $results/decap_capacitance.txt
file mkdir $reports

# FLOPS
# The scan twin of the only flop that synthesis may use; the synchronizer
# flops of these modules stay plain and out of the chains.
set plain_flop DFFHQNx1_ASAP7_75t_R
set scan_flop SDFHx1_ASAP7_75t_R
set scan_chains 26
set chain_order [flow_setting CHAIN_ORDER location]  ;# location, gate, nearest or window (see flow/scan_stitch.tcl)
set chain_window [flow_setting CHAIN_WINDOW 40]      ;# um of a stripe's height, for CHAIN_ORDER window
set cfg_chain 25
set unscanned_modules {u_clk_reset_sync u_cfg_reset_sync *u_enable_sync *u_clk_reset_sync *u_ack_sync *u_req_sync}

# SPARE CELLS
# Islands of unused cells for later metal-only changes, inserted after
# global placement where a build sets SPARE_CELLS (releases 1.0 to 1.2 have
# none). Their names begin with spare_prefix, and the figures of the
# function's cells leave them out.
set spare_cells [flow_setting SPARE_CELLS 0]
set spare_prefix spare_

# At a 10 um pitch about five islands reach every point of the stall
# counters' region, so rounding each type up per island costs little.
set spare_pitch 10.0                   ;# um, staggered grid of island centres
set spare_reach 20.0                   ;# um from a change to the spares it uses
set spare_spread 3.0                   ;# um that legalization may move an island's cells
set spare_margin [flow_setting SPARE_MARGIN 0]  ;# spares of each type in reach beyond the case, none in release 1.3
set spare_plan [flow_setting SPARE_PLAN ""]     ;# islands of a released slot (centres and mix), none before release 2.1

# Sizing case: the four 32-bit stall counters made to saturate at all
# ones. Each counter takes eight AND4 on its bits and two on those eight,
# a NAND2 for not-saturated, an AND2 into its enable, an inverter for
# polarity, and a registered flag whose flop, having no reset, needs an
# AND2 as reset gate. The METAL field moves on its own tie pairs and takes
# no spare. The kit's NAND4 and NOR4 are barred sizes, so the detect uses
# AND4x1.
set spare_case {
  AND4x1_ASAP7_75t_R  40
  AND2x2_ASAP7_75t_R  8
  NAND2x1_ASAP7_75t_R 4
  INVx1_ASAP7_75t_R   4
}
set spare_case_flops 4

# Hold repair by metal alone: a rewired bank SRAM input at FF needs four
# BUFx2 in series by the spare-reach check's estimate. The HB delay cells
# come only in barred sizes.
set spare_delay_cell BUFx2_ASAP7_75t_R
set spare_hold_buffers 4
set spare_long_buffer BUFx4_ASAP7_75t_R  ;# for one long rewired net an island
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# PLACEMENT
set place_density [flow_setting PLACE_DENSITY 0.60]

# CLOCK TREE
# LVT buffers on RVT flops keep the insertion under 400 ps at SS.
set clock_buffers [flow_setting CLOCK_BUFFERS {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
set clock_root_buffer [flow_setting CLOCK_ROOT_BUFFER BUFx16f_ASAP7_75t_L]
set clock_wire_layer M5
set clock_max_skew [flow_setting CLOCK_MAX_SKEW 30]   ;# ps, the tree's own and a reserve for routing, under the 40 ps target
set clock_root_delay [flow_setting CLOCK_ROOT_DELAY ""]  ;# buffers ahead of the tree's root, none in release 1.0
set clock_root_cell [flow_setting CLOCK_ROOT_CELL ""]  ;# cell given to the clk root once the tree is built, the builder's own in release 1.0
set clock_gate_placement [flow_setting CLOCK_GATE_PLACEMENT ""]  ;# median to move each clock gate to its sinks, none in release 1.0
set clock_tree_options [flow_setting CLOCK_TREE_OPTIONS ""]  ;# further options of the tree builder
set clock_leaf_slew [flow_setting CLOCK_LEAF_SLEW ""]  ;# ps at SS that the leaves aim at, the libraries' pace in release 1.0
set hold_margin 5                      ;# ps at every corner, for the step from estimated to extracted wires
set setup_margin [flow_setting SETUP_MARGIN ""]  ;# ps that setup repair aims past 0, none in release 1.0
set setup_repair_options [expr {$setup_margin eq "" ? {} : [list -setup_margin $setup_margin]}]
set hold_setup_margin [flow_setting HOLD_SETUP_MARGIN ""]  ;# ps of setup that hold repair keeps, none in release 1.0
set hold_repair_options [expr {$hold_setup_margin eq "" ? {} : [list -setup_margin $hold_setup_margin]}]

# THRESHOLDS
# Release 1.0 takes the thresholds that synthesis and repair chose. A build
# that sets VT_SWAP_SLACK also moves the cells of its near-critical paths
# down a threshold after each setup repair (threshold_swap below).
set vt_swap_slack [flow_setting VT_SWAP_SLACK ""]          ;# ps at SS
set vt_swap_max_slvt [flow_setting VT_SWAP_MAX_SLVT 20.0]   ;# percent of cells, under the 25% limit
set sram_clock_pins {clk wclk rclk}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set reserved_m7_pitch 0.192            ;# three M7 tracks; the third is left to the node top's buses

# POWER RECOVERY
# A build that sets RECOVER_POWER sizes cells down and moves them up a
# threshold on global routes once setup and hold are repaired, while
# setup at SS keeps recover_power_slack (power_recovery below).
set recover_power [flow_setting RECOVER_POWER ""]             ;# percent of the cells with slack, none in release 1.0
set recover_power_slack [flow_setting RECOVER_POWER_SLACK 0]  ;# ps at SS

# ECO
# Most nets keep sign-off's own parasitics, and only those that the ECO
# touches are estimated, so its margins are below the routing stage's.
# A build can raise the hold margin to the routing stage's plus that
# estimate, where ends sit between the two after extraction.
set eco_setup_margin [flow_setting ECO_SETUP_MARGIN 2]  ;# ps
set eco_hold_margin [flow_setting ECO_HOLD_MARGIN 2]   ;# ps
set eco_parasitics [flow_setting ECO_PARASITICS build/signoff/eco_input/parasitics]

# BUMPS
# Four columns and three rows at 50 um, centred on the die, VDD where
# column plus row is even.
set bump_pitch 50.0
set bump_columns 4
set bump_rows 3
set bump_pad 16.0                      ;# pad side over which a bump feeds the M9 straps

# CORNERS
proc corner_libraries {pvt} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
  }
  return $files
}

# The routing and ECO stages of a build with power recovery also time TT,
# so that hold is repaired at every corner after the recovery. The timer
# takes a corner only before its first library is read.
set typical_timed 0
proc read_views {{typical 0}} {
  global tech_lef cell_lefs macro_lefs macro_libs typical_timed
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  set corners {slow SS fast FF}
  if {$typical} {
    lappend corners typical TT
  }
  set typical_timed $typical
  define_corners {*}[dict keys $corners]
  dict for {corner pvt} $corners {
    foreach lib [concat [corner_libraries $pvt] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_flow_dont_use {} {
  # The kit's own bar on the smallest cells, which crowd pin access, and
  # no new flops, latches or clock gates from repair.
  # Clock inverters stay on clock nets, so that scan enables and other
  # data trees are built of buffers and inverters alone.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* CKINV*}
}

# FIGURES
# Cells exclude taps, decaps, fill, macros and spares. Utilization is the
# plan's (cells and macros over the core), with the sign-off one (taps in)
# beside it. Spares are counted apart, with their share of the rows.
proc place_figures {} {
  global tap_cell spare_prefix
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set spares 0
  set spare_area 0.0
  array set vt_count {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_cell} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    } elseif {[string match $spare_prefix* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      regexp {_([A-Z]+)$} [$master getName] -> vt
      incr vt_count($vt)
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set figures [list \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    utilization_with_taps_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
    slvt_pct [format %.1f [expr {100.0 * $vt_count(SL) / $cells}]] \
    lvt_pct [format %.1f [expr {100.0 * $vt_count(L) / $cells}]]]
  if {$spares > 0} {
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    lappend figures \
      spare_cells $spares \
      spare_area_um2 [format %.1f $spare_area] \
      spare_share_pct [format %.2f [expr {100.0 * $spare_area / $row_area}]]
  }
  return $figures
}

# THRESHOLD SWAP
# Every cell on a setup path within vt_swap_slack of failing at SS moves one
# threshold down, RVT to LVT and LVT to SLVT while SLVT stays within
# vt_swap_max_slvt percent of the cells. The kit's thresholds share each
# footprint, so no cell moves and utilization stays as it was. Flops, clock
# gates and the clock tree keep their thresholds, so that the tree's arrival
# stays as built. Hold repair must follow, since faster cells also shorten
# the hold paths through them.
proc threshold_swap {stage wires} {
  global vt_swap_slack vt_swap_max_slvt reports
  if {$vt_swap_slack eq ""} {
    return {}
  }
  set block [ord::get_db_block]
  set db [ord::get_db]
  set figures [place_figures]
  set cells [dict get $figures cells]
  set slvt_room [expr {int($vt_swap_max_slvt * $cells / 100.0) - round([dict get $figures slvt_pct] * $cells / 100.0)}]
  set before [worst_slack -max -scene slow]
  set paths [find_timing_paths -path_delay max -scenes slow -slack_max $vt_swap_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  array set seen {}
  set to_lvt 0
  set to_slvt 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if {$inst eq "NULL"} continue
      set name [$inst getName]
      if {[info exists seen($name)]} continue
      set seen($name) 1
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|TAPCELL)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} continue
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} continue
      if {$vt eq "R"} {
        set target ${base}L
      } elseif {$slvt_room > 0} {
        set target ${base}SL
      } else {
        continue
      }
      set new_master [$db findMaster $target]
      if {$new_master eq "NULL"} continue
      $inst swapMaster $new_master
      if {$vt eq "R"} {
        incr to_lvt
      } else {
        incr to_slvt
        incr slvt_room -1
      }
    }
  }
  estimate_parasitics -$wires
  set after [worst_slack -max -scene slow]
  set report [open $reports/${stage}_threshold_swap.txt w]
  puts $report [format "threshold swap, %s: %d ends within %.0f ps at SS, %d cells RVT to LVT, %d LVT to SLVT, worst setup %.1f ps before, %.1f ps after" \
    $stage [llength $paths] $vt_swap_slack $to_lvt $to_slvt $before $after]
  close $report
  return [list swap_ends [llength $paths] swap_to_lvt $to_lvt swap_to_slvt $to_slvt]
}

# POWER RECOVERY
# Cells with setup slack to spare at SS are sized down or moved up a
# threshold until recover_power_slack is left, and a setup repair follows
# wherever the recovery took more. Hold is then repaired again at SS, TT
# and FF in both modes. The cells between ld_ready and the clock gate
# enables that it reaches (the output skid's) keep their sizes and nets
# during the recovery: ld_ready arrives late, and hold buffers on that net
# cost those gates 40 ps in release 2.0's closure.
proc power_recovery {wires} {
  global recover_power recover_power_slack hold_margin hold_repair_options reports
  if {$recover_power eq ""} {
    return {}
  }

  # KEPT CELLS
  set ready [get_ports ld_ready]
  set enables {}
  foreach pin [get_fanout -from $ready -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match ICG* [get_property $cell ref_name]]} {
      lappend enables $pin
    }
  }
  require {[llength $enables] > 0} "ld_ready reaches no clock gate enable"
  set passed {}
  foreach cell [all_registers -cells] {
    dict set passed [get_full_name $cell] 1
  }
  set feeding {}
  foreach cell [get_fanin -to $enables -only_cells -flat] {
    dict set feeding [get_full_name $cell] 1
  }
  set kept {}
  foreach cell [get_fanout -from $ready -only_cells -flat] {
    set name [get_full_name $cell]
    if {$name ne "" && [dict exists $feeding $name] && ![dict exists $passed $name] \
        && ![string match ICG* [get_property $cell ref_name]]} {
      lappend kept $cell
    }
  }
  require {[llength $kept] > 0} "no cell lies between ld_ready and the clock gate enables"
  set kept_nets [get_nets -of_objects [get_pins -of_objects $kept]]
  set_dont_touch $kept
  set_dont_touch $kept_nets
  set list [open $reports/route_recovery_kept.txt w]
  foreach cell $kept {
    puts $list "[get_full_name $cell] [get_property $cell ref_name]"
  }
  close $list

  # BEFORE
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  set before [recovery_figures before]

  # RECOVERY
  repair_timing -recover_power $recover_power -setup_margin $recover_power_slack
  set recovered_setup [worst_slack -max -scene slow]
  if {$recovered_setup < min($recover_power_slack, [dict get $before before_setup_ps])} {
    repair_timing -setup -setup_margin $recover_power_slack
  }
  unset_dont_touch $kept
  unset_dont_touch $kept_nets
  estimate_parasitics -$wires
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

  # CELLS CHANGED
  # Sizes are compared by width, since every size of a cell has the height
  # of a row. A cell that keeps its width moves by threshold alone.
  set db [ord::get_db]
  set changes {down 0 up 0 same 0 threshold_up 0 threshold_down 0 added 0}
  set list [open $reports/route_recovery_cells.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![info exists master_before($name)]} {
      dict incr changes added
      puts $list "added $name [$master getName]"
      continue
    }
    if {[$master getName] eq $master_before($name)} continue
    regexp {^(.*)_([A-Z]+)$} $master_before($name) -> old_base old_vt
    regexp {^(.*)_([A-Z]+)$} [$master getName] -> new_base new_vt
    if {$old_base eq $new_base} {
      set kind [expr {[string length $new_vt] < [string length $old_vt] || ($old_vt eq "L" && $new_vt eq "R") ? "threshold_up" : "threshold_down"}]
    } else {
      set width_before [[$db findMaster $master_before($name)] getWidth]
      set kind [expr {[$master getWidth] < $width_before ? "down" : ([$master getWidth] > $width_before ? "up" : "same")}]
    }
    dict incr changes $kind
    puts $list "$kind $name $master_before($name) [$master getName]"
  }
  close $list
  set after [recovery_figures after]
  set figures [list recovery_kept_cells [llength $kept] recovery_setup_ps [format %.1f $recovered_setup]]
  dict for {kind count} $changes {
    lappend figures recovery_${kind} $count
  }
  return [concat $figures $before $after]
}

# Worst setup at SS and hold in every scene, the ten worst ends at SS and
# FF, the cell area and the logic's leakage at each corner timed
proc recovery_figures {label} {
  global reports typical_timed
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $reports/route_recovery_setup_$label.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $reports/route_recovery_hold_$label.txt
  set figures [list \
    ${label}_setup_ps [format %.1f [worst_slack -max -scene slow]] \
    ${label}_hold_ps [format %.1f [worst_slack -min]] \
    ${label}_cell_area_um2 [dict get [place_figures] cell_area_um2]]
  set corners {slow SS fast FF}
  if {$typical_timed} {
    lappend corners typical TT
  }
  foreach {scene corner} $corners {
    set file $reports/route_recovery_power_${corner}_$label.txt
    report_power -scene $scene -digits 6 > $file
    set channel [open $file]
    set rows {}
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(Macro|Total)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group leakage]} {
        dict set rows $group $leakage
      }
    }
    close $channel
    require {[dict exists $rows Total] && [dict exists $rows Macro]} "no leakage in $file"
    lappend figures ${label}_leakage_${corner}_uw [format %.2f [expr {([dict get $rows Total] - [dict get $rows Macro]) * 1e6}]]
  }
  return $figures
}

# Global routing overflow, from the totals line of its log.
proc global_route_overflow {log} {
  tee -quiet -file $log {global_route -allow_congestion -verbose}
  set channel [open $log]
  set overflow ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  close $channel
  require {$overflow ne ""} "no overflow total in $log"
  return $overflow
}

# FILL
# One call takes every cell, because the placer stops on a gap that its
# cells cannot close. It takes the widest cell that fits first, so decaps
# fill each gap and plain fillers only its last few sites.
proc fill_rows {} {
  global decap_cells filler_cells
  filler_placement [concat $decap_cells $filler_cells]
  global_connect
  return [fill_figures]
}

# Decap and filler counts, and the decaps' capacitance from the table
proc fill_figures {} {
  global decap_cells filler_cells decap_table
  set channel [open $decap_table]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+) ([0-9.]+) [0-9.]+$} $line -> cell value]} {
      set capacitance($cell) $value
    }
  }
  close $channel
  foreach cell $decap_cells {
    require {[info exists capacitance($cell)]} "no capacitance for $cell in $decap_table"
  }
  set decaps 0
  set fillers 0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $decap_cells} {
      incr decaps
      set total [expr {$total + $capacitance($name)}]
    } elseif {$name in $filler_cells} {
      incr fillers
    }
  }
  require {$decaps > 0} "no decap cell was placed"
  require {$fillers > 0} "no filler cell was placed"
  return [list decaps $decaps decap_capacitance_pf [format %.1f [expr {$total / 1000.0}]] fillers $fillers]
}

# CHECKS
# Each stops the flow with an error naming what failed.
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "check failed: $message"
  }
}

proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_by_index $found]
}

# Instances sort by the first number in their names (bank 0 to 6, buffer 0 to 3).
proc name_index {inst} {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    error "no index in macro name [$inst getName]"
  }
  return [scan $index %d]
}

proc compare_by_index {a b} {
  expr {[name_index $a] - [name_index $b]}
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  require {[llength $macros] == 11} "expected 11 macros, found [llength $macros]"
  foreach inst $macros {
    set name [$inst getName]
    require {[$inst isFixed]} "$name is not fixed"
    require {[$inst getOrient] in {R0 MY}} "$name is at [$inst getOrient], not R0 or MY"
    set box [$inst getBBox]
    require {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name lies outside the core"
    set grid [[$block getTech] getManufacturingGrid]
    lassign [$inst getOrigin] x y
    require {$x % $grid == 0 && $y % $grid == 0} "$name is off the manufacturing grid"
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      set apart [expr {[$box xMax] <= [$obox xMin] || [$obox xMax] <= [$box xMin] || [$box yMax] <= [$obox yMin] || [$obox yMax] <= [$box yMin]}]
      require {$apart} "$name overlaps [$other getName]"
    }
    check_pins_on_track $inst
  }
  return [llength $macros]
}

# Every signal pin of a macro must sit on an M4 track.
proc check_pins_on_track {inst} {
  set block [ord::get_db_block]
  set m4 [[$block getTech] findLayer M4]
  set grid [$block findTrackGrid $m4]
  set origin [lindex [$grid getGridPatternY 0] 0]
  set step [lindex [$grid getGridPatternY 0] 2]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    require {($y - $origin) % $step == 0} "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
  }
}

# Every point of every row lies within the limit of a tap in that row.
proc check_taps {limit} {
  global tap_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
      set box [$inst getBBox]
      lappend taps([$box yMin]) [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set worst 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set centers {}
    if {[info exists taps([$box yMin])]} {
      foreach x $taps([$box yMin]) {
        if {$x >= [$box xMin] && $x <= [$box xMax]} {
          lappend centers $x
        }
      }
    }
    require {[llength $centers] > 0} "row [$row getName] has no tap"
    set centers [lsort -integer $centers]
    set reach [expr {max([lindex $centers 0] - [$box xMin], [$box xMax] - [lindex $centers end])}]
    foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
      set reach [expr {max($reach, ($right - $left) / 2)}]
    }
    set worst [expr {max($worst, $reach)}]
  }
  require {$worst <= $limit * $dbu} "a row point lies [expr {double($worst) / $dbu}] um from its nearest tap"
  return [expr {double($worst) / $dbu}]
}

# Every instance has its supply pins on VDD and VSS.
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  require {$open == 0} "$open supply pins are unconnected"
}

# Constraints that name nothing, or that the timer drops, stop the flow.
# Reading them may first link the FF libraries, whose XOR and XNOR cells
# lack a timing group (STA-1122); that is a fault of the views, not of the
# constraints.
proc read_constraints {sdc log} {
  tee -quiet -file $log [list read_sdc $sdc]
  set channel [open $log]
  set faults [lsearch -all -inline -regexp [split [read $channel] "\n"] {^(?!.*STA-1122).*(WARNING|ERROR)}]
  close $channel
  require {[llength $faults] == 0} "[llength $faults] constraint warnings, see $log"
}

# The functional constraints hold the scan inputs at 0, so the paths from
# them into the chains have no hold check there. The shift constraints join
# as a mode of their own, timed at SS and FF, so that hold repair and the
# reports see them too. The functional mode must be named before its
# constraints are read, since the first named mode replaces the default.
set shift_sdc [flow_setting SHIFT_SDC constraints/orne_vmu_shift.sdc]
proc add_shift_mode {} {
  global shift_sdc macro_libs reports typical_timed
  read_sdc -mode shift $shift_sdc
  define_scene shift_slow -mode shift -liberty [concat [corner_libraries SS] $macro_libs]
  define_scene shift_fast -mode shift -liberty [concat [corner_libraries FF] $macro_libs]
  if {$typical_timed} {
    define_scene shift_typical -mode shift -liberty [concat [corner_libraries TT] $macro_libs]
  }
  set_propagated_clock [all_clocks]
}

# Unconstrained endpoints, unclocked registers and loops stop the flow.
# The timer's own check also lists the ends that only a set_max_delay from
# an unclocked port bounds (the reset synchronizers' first flops); those
# are timed, as sign-off counts them, and pass when a path with a slack
# reaches them.
proc check_constraints {file} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set faults {}
  set section ""
  set bounded {}
  foreach line $lines {
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb kind]} {
      set section $kind
      if {![string match "unconstrained endpoint*" $kind]} {
        lappend faults $line
      }
    } elseif {[string match "unconstrained endpoint*" $section] && [regexp {^\s+(\S+)$} $line -> name]} {
      set ends [concat [get_pins -quiet $name] [get_ports -quiet $name]]
      set paths [expr {[llength $ends] ? [find_timing_paths -to $ends -path_delay max] : {}}]
      if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e29} {
        lappend bounded $name
      } else {
        lappend faults "$name is not timed"
      }
    }
  }
  set channel [open $file a]
  foreach name $bounded {
    puts $channel "bounded by an exception alone: $name"
  }
  close $channel
  require {[llength $faults] == 0} "[join [lrange $faults 0 9] {, }], see $file"
}

# STAGE SUMMARY
# Each stage writes its figures as key and value lines; make joins them,
# with each stage's wall time and memory, into reports/summary.txt.
proc stage_summary {stage figures} {
  global reports
  set channel [open $reports/${stage}_summary.txt w]
  puts $channel "stage $stage"
  foreach {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
}

# TOOL HOOKS
# Settings that only the place-and-route tool knows live with the tools;
# PNR_HOOKS names their folder, and a stage without a hook file runs as is.
proc source_tool_hook {stage} {
  if {![info exists ::env(PNR_HOOKS)]} return
  set file [file join $::env(PNR_HOOKS) $stage.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}
