source scripts/check_common.tcl
set corner [input POWER_SPLIT_CORNER TT]
set layout [input POWER_SPLIT_LAYOUT build/r20/pnr/7_eco.def]
set parasitics [input POWER_SPLIT_PARASITICS ""]   ;# a SPEF file, or placement to estimate
set activity_file [input POWER_SPLIT_ACTIVITY ""]
set port_sdc [input POWER_SPLIT_PORTS ""]
set work [input POWER_SPLIT_WORK build/r20/power_split/work]
set parts [input POWER_SPLIT_PARTS all]             ;# all, or leakage for a corner's leakage alone
file mkdir $work

proc fail {message} {
  puts "power split: $message"
  exit 1
}

foreach {name file} [list layout $layout activity $activity_file "port constraints" $port_sdc] {
  if {$file eq "" || ![file readable $file]} {
    fail "no $name file ($file)"
  }
}

# VIEWS
source flow/settings.tcl

# The SRAM views give read data as an edge arc from the clock, on which
# the timer counts no switching at the read-data pins. Their copies here
# give it as a plain arc, as sign-off's power check takes it.
suppress_message STA 1212
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach lib $macro_libs {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set copy $work/[file rootname [file tail $lib]]_$corner.lib
  set channel [open $copy w]
  puts -nonewline $channel [string map {"timing_type : rising_edge;" "timing_type : combinational;"} $text]
  close $channel
  read_liberty $copy
}
set macro_cells [list $bank_sram $buffer_sram]
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]

# PARASITICS
# Sign-off's extraction of the final layout, or the placer's estimate.
# The stage DEFs hold no global routes, so placement is the estimate for
# every stage. Leakage alone needs neither.
if {$parts eq "all"} {
  if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  } else {
    if {$parasitics eq "" || ![file readable $parasitics]} {
      fail "no parasitics file ($parasitics)"
    }
    set channel [open $parasitics]
    set divider /
    while {[gets $channel line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $parasitics
    sta::set_path_divider /
  }
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_sdc

# WORKLOAD ACTIVITY
# Each line of the workload's file gives one pin's toggle rate (per second)
# and duty, keyed by its instance and pin joined with a dot. The lines that
# apply the table at its end are sign-off's own, and are skipped.
set activity [dict create]
set channel [open $activity_file]
set line_number 0
set tail 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {$tail || [string trim $line] eq ""} continue
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
    regsub -all {\\(.)} $key {\1} key
    if {![string is double -strict $rate] || ![string is double -strict $duty]} {
      fail "$activity_file:$line_number: unparsed activity \"$line\""
    }
    dict set activity $key [list $rate $duty]
  } elseif {[string match "foreach *" $line] && [dict size $activity] > 0} {
    set tail 1
  } else {
    fail "$activity_file:$line_number: unparsed line \"[string range $line 0 80]\""
  }
}
close $channel
if {[dict size $activity] == 0} {
  fail "no pin activity in $activity_file"
}
if {!$tail} {
  fail "$activity_file ends before its table is applied, so it is cut short"
}

# A placed stage has no tree, and the timer gives flop clock pins on a
# net driven by a port an activity of its own unless a clock is defined
# there. In an estimate each clock port gets a clock at the workload's
# rate, which annotated pins behind clock gates keep their own against.
set estimated [expr {$parasitics eq "placement"}]
if {$estimated} {
  foreach port {clk cfg_clk} {
    if {![dict exists $activity $port]} {
      fail "no activity for the clock port $port"
    }
    create_clock -name $port -period [expr {2e9 / [lindex [dict get $activity $port] 0]}] [get_ports $port]
  }
}

proc pin_key {pin} {
  string map {\\ {} / .} [get_full_name $pin]
}

foreach port [get_ports *] {
  set key [pin_key $port]
  if {[dict exists $activity $key]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $key]
  }
}

# Every signal pin of a cell with a Liberty view counts, clock pins
# included. Unmatched pins take the timer's propagated activity.
set pins 0
set matched 0
set unmatched_names {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set key [pin_key $pin]
    if {[dict exists $activity $key]} {
      sta::set_power_pin_activity $pin {*}[dict get $activity $key]
      incr matched
    } elseif {[llength $unmatched_names] < 20} {
      lappend unmatched_names $key
    }
  }
}
set library [[lindex [get_lib_cells */INVx1_ASAP7_75t_R] 0] liberty_library]
set voltage [[$library default_operating_conditions] voltage]

puts "[clock format [clock seconds] -format %T] activity set"

# CLOCK NETWORK
# Walked from the clock ports through buffers, inverters and clock gates
# down to register and SRAM clock pins. A net ahead of every clock gate is
# a tree net, one behind a gate is a gated net, and each register keeps the
# gate of its branch. Cells are keyed by plain names, since the database
# escapes brackets and the timer's full names do not; the timer finds a
# pin by the database's name.
set clock_cells [dict create]
set tree_nets [dict create]
set gated_nets [dict create]
set register_gate [dict create]
set sram_clock_pins {}
set other_clock_loads {}
set queue {}
foreach port {clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no clock port $port"
  }
  lappend queue [list [$bterm getNet] tree ""]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net class gate
  if {[dict exists $tree_nets [$net getName]] || [dict exists $gated_nets [$net getName]]} continue
  dict set ${class}_nets [$net getName] $gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set key [plain $name]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend sram_clock_pins [list $name $pin $class $gate]
    } elseif {[string match ICG* $master]} {
      dict set clock_cells $key gate
      lappend queue [list [[$inst findITerm GCLK] getNet] gated $name]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      if {$pin eq "CLK"} {
        dict set register_gate $name $gate
      } else {
        lappend other_clock_loads "$name/$pin"
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      dict set clock_cells $key [expr {$class eq "tree" ? "tree" : "branch"}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $class $gate]
        }
      }
    } else {
      lappend other_clock_loads "$name/$pin"
    }
  }
}
if {[dict size $register_gate] == 0} {
  fail "no register clock pin found from the clock ports"
}

# INSTANCES
# Group, the class of the net that each cell drives, and its power at this
# corner. Hold buffers carry the name that hold repair gives them.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain [get_full_name $inst]] 1
}
set scene [sta::cmd_scene]
set table [open $work/instances_$corner.tsv w]
puts $table "instance\tcell\tgroup\tclass\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set name [plain [get_full_name $inst]]
  if {[get_name $cell] in $macro_cells} {
    set group macro
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group register
  } else {
    set group logic
  }
  set class other
  if {[regexp {^hold[0-9]+$} $name]} {
    set class hold
  } elseif {$group eq "clock"} {
    set class [expr {[dict get $clock_cells $name] eq "tree" ? "tree" : "gated"}]
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $table [join [list [plain $name] [get_name $cell] $group $class $internal $switching $leakage] \t]
}
close $table
puts "[clock format [clock seconds] -format %T] instances done"

set summary [open $work/summary_$corner.txt w]
puts $summary "corner $corner"
puts $summary "layout $layout"
puts $summary "parasitics [expr {$parts eq "all" ? $parasitics : "none"}]"
puts $summary "activity $activity_file"
puts $summary "pins $pins"
puts $summary "matched $matched"
puts $summary "voltage $voltage"
puts $summary "clock_cells [dict size $clock_cells]"
puts $summary "tree_nets [dict size $tree_nets]"
puts $summary "gated_nets [dict size $gated_nets]"
puts $summary "clocked_registers [dict size $register_gate]"
puts $summary "registers [dict size $registers]"
puts $summary "sram_clock_pins [llength $sram_clock_pins]"
puts $summary "other_clock_loads [llength $other_clock_loads] [lrange $other_clock_loads 0 9]"
puts $summary "unmatched_examples $unmatched_names"
close $summary
if {$parts eq "leakage"} {
  puts "power split: $corner instances written, $matched of $pins pins matched"
  exit 0
}

# REGISTERS
# Each register's clock gate and toggle rates at D and CLK.
set table [open $work/registers.tsv w]
puts $table "instance\tgate\td_rate\tclock_rate"
dict for {name gate} $register_gate {
  set d_pin [sta::find_pin $name/D]
  set clock_pin [sta::find_pin $name/CLK]
  if {$d_pin eq "NULL"} continue
  puts $table [join [list [plain $name] [expr {$gate eq "" ? "ungated" : [plain $gate]}] \
    [lindex [get_property $d_pin activity] 0] [lindex [get_property $clock_pin activity] 0]] \t]
}
close $table

# SCAN INPUTS
# Each SI pin is a load on the functional output net of its chain's
# previous flop, directly or through hold buffers that serve it alone. The
# branch is counted where it leaves that net: at the SI pin or at the first
# hold buffer's input. With estimated parasitics the branch wire is taken
# as the distance from that pin to the nearest other pin of the net.
if {$estimated} {
  set wire_cap_per_um [expr {[est::wire_signal_capacitance $scene] * 1e6}]  ;# F/m to pF/um
}
set dbu [$block getDbUnitsPerMicron]
set table [open $work/scan_inputs.tsv w]
puts $table "flop\tnet\tpin\thold_buffers\tpin_cap_pf\trate\tdriver\testimated_wire_pf"
foreach name [dict keys $register_gate] {
  set inst [$block findInst $name]
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set holds 0
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2} break
    set driver_inst [$driver getInst]
    if {![regexp {^hold[0-9]+$} [$driver_inst getName]]} break
    set input [$driver_inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set iterm $input
    incr holds
  }
  set net [$iterm getNet]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set sta_pin [sta::find_pin $pin_name]
  set pin_cap [get_property [$sta_pin liberty_port] capacitance]
  set driver_name port
  set rate 0
  foreach sta_driver [get_pins -quiet -of_objects [sta::find_net [$net getName]] -filter "direction == output"] {
    set driver_name [plain [get_full_name $sta_driver]]
    set rate [lindex [get_property $sta_driver activity] 0]
  }
  if {$driver_name eq "port"} {
    foreach bterm [$net getBTerms] {
      set rate [lindex [get_property [sta::find_port [$bterm getName]] activity] 0]
    }
  }
  set wire 0
  if {$estimated} {
    lassign [$iterm getAvgXY] found x y
    set nearest -1
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [$other getAvgXY] found other_x other_y
      if {!$found} continue
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    set wire [expr {$nearest < 0 ? 0 : double($nearest) / $dbu * $wire_cap_per_um}]
  }
  puts $table [join [list [plain $name] [plain [$net getName]] [plain $pin_name] $holds $pin_cap $rate $driver_name $wire] \t]
}
close $table

# SRAM CLOCK-PIN ENERGY
# The SRAMs' Liberty internal power taken again with their clock pins
# stopped; the difference is what their clock pins draw.
set running [dict create]
set gates [dict create]
foreach entry $sram_clock_pins {
  lassign $entry name pin class gate
  dict set running $name [lindex [sta::instance_power [sta::find_instance $name] $scene] 0]
  dict lappend gates $name "$pin:[expr {$gate eq "" ? "ungated" : [plain $gate]}]"
}
foreach entry $sram_clock_pins {
  lassign $entry name pin
  set clock_pin [sta::find_pin $name/$pin]
  sta::set_power_pin_activity $clock_pin 0 [lindex [get_property $clock_pin activity] 1]
}
set table [open $work/macros.tsv w]
puts $table "instance\tcell\tinternal_w\tclock_pin_w\tgates"
dict for {name internal} $running {
  set inst [sta::find_instance $name]
  set stopped [lindex [sta::instance_power $inst $scene] 0]
  puts $table [join [list [plain $name] [get_name [$inst liberty_cell]] $internal [expr {$internal - $stopped}] [join [dict get $gates $name] " "]] \t]
}
close $table
puts "[clock format [clock seconds] -format %T] SRAM clock pins done"

puts "power split: $corner instances, macros, registers and scan inputs written, $matched of $pins pins matched"
