source flow/settings.tcl

# DONT_TOUCH OF THE EDIT
# DEF does not carry dont_touch, so the flags of the edit's own database
# are listed here and set again on the layout read from the spliced DEF.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results/8_edit.odb
set block [ord::get_db_block]

set channel [open $results/scratch/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net [$net getName]"
  }
}
close $channel
