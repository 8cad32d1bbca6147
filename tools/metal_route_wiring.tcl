# Opens, dead ends and rings by metal alone on the written 1.3.1 layout, by
# laypnr's check_wiring; only faults on changed nets count against the
# metal route.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results/9_r131.odb

set channel [open $results/changed_nets.txt]
set changed [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

tee -quiet -file $reports/metal_route_wiring.txt {check_wiring -verbose}
set channel [open $reports/metal_route_wiring.txt]
set text [read $channel]
close $channel
set faulty [lmap name $changed {expr {[string first $name $text] >= 0 ? $name : [continue]}}]

set channel [open $results/scratch/wiring_figures.txt w]
puts $channel "opens_changed [llength $faulty] $faulty"
close $channel
puts "check_wiring: [llength $faulty] changed nets with wiring faults"
