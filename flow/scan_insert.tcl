# SYNCHRONIZERS
# Synthesis lists the instances of the synchronizer modules; their flops
# stay plain and out of the chains.
set channel [open $synchronizer_list]
set synchronizers [split [string trim [read $channel]] "\n"]
close $channel

proc in_synchronizer {name} {
  global synchronizers
  foreach path $synchronizers {
    if {[string first "$path." $name] == 0} {
      return 1
    }
  }
  return 0
}

# SWAP
# Each scan flop takes the plain flop's name and nets; SE joins scan_en,
# SI waits for the stitching after global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $plain_flop} {
    lappend plain_flops $inst
  }
}

set scan_flop_count 0
set unscanned_flop_count 0
foreach inst $plain_flops {
  set name [$inst getName]
  if {[in_synchronizer $name]} {
    incr unscanned_flop_count
    continue
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "$name.replaced"
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr scan_flop_count
}
require {$scan_flop_count > 0} "no flop was swapped"
require {$unscanned_flop_count == 2 * [llength $synchronizers]} \
  "$unscanned_flop_count synchronizer flops for [llength $synchronizers] synchronizers"
