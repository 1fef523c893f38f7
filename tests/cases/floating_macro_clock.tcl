set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    break
  }
}

# One register file's read clock left off the tree, as if the flow had not hung it back on after the tree
set pin [$inst findITerm rclk]
$pin disconnect
puts "damaged [string map {\\ {}} [$inst getName]]/rclk"

file mkdir build/checks
write_db build/checks/floating_macro_clock.odb
