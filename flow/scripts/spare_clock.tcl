# SPARE FLOPS ON THE TREE
# The tree builder moves each sink's clock pin onto a leaf net, and odb
# refuses that on a dont_touch cell. The spare flops lose the mark for the
# tree and its clock pin repairs, and get it back at the end of them.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_flop_* [$inst getName]] } {
    $inst setDoNotTouch false
    incr spare_flops
  }
}
puts "Released $spare_flops spare flops for the clock tree"
